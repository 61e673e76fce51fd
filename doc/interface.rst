Lydney-MC interface
===================

Lydney-MC is seen from outside through 54 signal pads.
A host writes control points and configuration over a byte link with its own forwarded clock, the chip reads six current ADCs and six encoders over serial ports that it clocks itself, and it drives 18 PWM outputs, a fault output and two BIST status outputs.
Every register in the chip is write-only from the host, so a testbench observes the design through ``host_ready``, the serial port outputs, ``pwm``, ``fault_n`` and the BIST outputs.
The architecture, clocks and floorplan are in :doc:`specification` and the pad order in :doc:`pinout`.

Edges are counted on ``core_clk`` unless another clock is named.
"Edge k" means the k-th rising edge after a reference edge, and a register loaded at edge k shows its new value at the pad after its clock-to-pad delay.

Ports
-----

Inputs are ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA`` into a 10 pF board load.
The value in reset is the pad value while ``rst_n`` is low.

====================  ====  ======  =========  ===================================================================
Port                  Dir   Side    In reset   Function
====================  ====  ======  =========  ===================================================================
``clk``               in    south              core clock, 100 MHz
``rst_n``             in    south              chip reset, active low, asynchronous
``test_mode``         in    south              scan test, static
``scan_en``           in    south              scan shift request, test mode only
``bist_en``           in    south              memory BIST request, static, sampled at reset release
``bist_done``         out   south   0          BIST finished, held until ``rst_n``
``bist_fail``         out   south   0          BIST found a mismatch, held until ``rst_n``
``fault_n``           out   south   1          fault, active low
``host_clk``          in    north              host clock, 50 MHz, asynchronous to ``clk``
``host_rst_n``        in    north              host link reset, active low
``host_valid``        in    north              host offers a byte
``host_data[7:0]``    in    north              host byte
``host_ready``        out   north   0          chip accepts a byte
``adc_sclk``          out   west    0          ADC serial clock, bursts of 32 periods of 40 ns
``adc_cnv``           out   west    0          ADC convert start
``adc_sdo[5:0]``      in    west               ADC data, line a for axis a
``enc_sclk``          out   west    0          encoder serial clock, bursts of 24 periods of 40 ns
``enc_cs_n``          out   west    1          encoder chip select, active low
``enc_sdo[5:0]``      in    west               encoder data, line a for axis a
``pwm[17:0]``         out   east    0          gate drive, ``pwm[3a+p]`` is phase p (U, V, W) of axis a
====================  ====  ======  =========  ===================================================================

In scan shift ``host_data[k]`` is the scan input and ``pwm[k]`` the scan output of chain k (k = 0 to 7).

Port timing
~~~~~~~~~~~

==================================================================  ==========================  ===========================================================
Ports                                                               Modes                       Budget
==================================================================  ==========================  ===========================================================
``host_data``, ``host_valid``                                       func, bist                  valid at most 9 ns after the ``host_clk`` edge
``host_ready``                                                      func, bist                  valid at the pad at most 10 ns after the ``host_clk`` edge
``adc_sdo``, ``enc_sdo``                                            func, bist                  valid at most 18 ns after the serial clock edge at its pad
``pwm``, serial outputs, ``fault_n``, ``bist_done``, ``bist_fail``  func, bist, capture         at most 12 ns from the ``clk`` pad to the output pad
``host_ready``                                                      capture                     at most 12 ns from the ``clk`` pad to the output pad
every port                                                          shift                       20 ns for input and output in the 40 ns group period
``rst_n``, ``host_rst_n``                                           every mode                  asynchronous, 10 ns to their synchronizers
==================================================================  ==========================  ===========================================================

Host link
---------

A byte transfers on a rising ``host_clk`` edge at which ``host_valid`` and ``host_ready`` are both high.
``host_data`` and ``host_valid`` are registered at the pads, and ``host_ready`` is a register on ``host_clk``.
While ``host_ready`` is low the byte on ``host_data`` is not taken, and the host must offer it again.

``host_ready`` is high whenever the link is open and the 16-entry byte FIFO has room for one more byte after every byte already written, the byte in the pad register and a transfer at the coming edge.
The host can therefore send a byte at every edge at which it sees ``host_ready`` high, and no byte offered with ``host_ready`` high is ever lost.
The core empties the FIFO at up to one byte per ``core_clk`` cycle while the decoder accepts bytes.
With the FIFO empty and the decoder waiting, the decoder takes a byte in the cycle that starts at the fifth ``core_clk`` edge after the ``host_clk`` edge that transferred it, or at the sixth where the two edges coincide.

The link is closed (``host_ready`` low) while ``rst_n`` or ``host_rst_n`` is low or its release is in progress, and for the whole of BIST.

Packets
-------

Every packet starts with a header byte.
Multi-byte fields are sent least significant byte first.

=========  ======  ================  ================================================================
Packet     Header  Length, bytes     Bytes after the header
=========  ======  ================  ================================================================
point      0x50    42                SEQ, 32 bytes of control point P, 8 bytes of segment word S
config     0x43    6                 ADDR, 4 bytes of DATA
=========  ======  ================  ================================================================

Any other header byte is dropped, sets ``BAD_HEADER``, and the decoder looks for a header in the next byte.
There is no length or checksum field, so a byte lost inside a packet frames the following bytes wrongly until the host resets the link.

Control point
~~~~~~~~~~~~~

==============  ================================================================================
Bits of P       Field
==============  ================================================================================
32a+31 to 32a   coordinate of axis a (a = 0 to 5), signed Q24.8 encoder counts
223 to 192      weight, unsigned Q8.24, nonzero, in any mix. Against the exact curve at the same segment and distance into it, a position is within 5 + (16 + r) D / 2\ :sup:`26` LSB of Q24.8, and a velocity within 2 + q (16 + D / 2\ :sup:`13`) LSB of Q16.8 where r is at most 256 and r D is below 2\ :sup:`31`. D is the largest difference in LSB between one axis's coordinates over the points read, r the ratio of their largest to smallest weight, and q = v / L for the path speed v in PU/tick (``model/make_interpolator_vectors.py --spans 200000``)
239 to 224      knot, stored and not used (the basis is uniform)
255 to 240      flags, stored and not used
==============  ================================================================================

Segment word
~~~~~~~~~~~~

The segment word is sent with the point that completes the segment.
Segment k uses the points at ring addresses k-3 to k, and junction k is its end.

============  =========  ==============================================================================
Bits of S     Field      Meaning
============  =========  ==============================================================================
23 to 0       L          path length in path units (PU), unsigned, at least 1
43 to 24      DV2        squared-speed change in (PU/tick)\ :sup:`2` that the segment allows with zero acceleration at both junctions
63 to 44      VLIM2      squared speed limit in (PU/tick)\ :sup:`2` at junction k
============  =========  ==============================================================================

The host computes DV2 from its own acceleration and jerk limits, and ACCEL and JERK must not be set below them while the segment is buffered.
An exact stop at junction k is requested with VLIM2 = 0.

Sequence numbers
~~~~~~~~~~~~~~~~

* A point whose SEQ equals that of the last point written to the ring is a duplicate. It is dropped with no write and no status.
* Any other SEQ is accepted. If it is not the last SEQ plus one (modulo 256), ``SEQ_GAP`` is set.
* The first point after ``rst_n`` is accepted whatever its SEQ.

Configuration registers
-----------------------

A config packet writes one 32-bit register.
Unused addresses and unused bits are ignored.
The register takes its new value at the second core edge after the cycle in which the decoder takes the last byte of the packet.
The AXIS words are held in the servo lane, which registers the write at its input and decodes the address itself, so an AXIS word takes its value one edge later, at the third edge.
A write while motion or the servo is running is allowed. When each register takes effect in a running chip is listed under When requests meet.

=====================  ========================  ===========================================================================  ========
Address                Name                      Bits                                                                         Reset
=====================  ========================  ===========================================================================  ========
0x00                   CONTROL                   [0] MOTION_EN (low holds the feed), [1] SERVO_EN, [2] FAULT_CLEAR            0
0x01                   FAULT_MASK                [4:0] status bits that assert ``fault_n`` and shut the PWM                   0x03
0x02                   SETPOINT_DEADLINE         [7:0] cycles from the setpoint tick to the overrun check                     128
0x03                   ADC_LEAD                  [11:0] cycles from ``adc_cnv`` rising to the compare-load peak               400
0x04                   FEED                      [15:0] commanded path speed, unsigned Q10.6 PU per tick                      0
0x05                   ACCEL                     [15:0] acceleration limit, unsigned, LSB 2\ :sup:`-16` PU/tick\ :sup:`2`     0
0x06                   JERK                      [15:0] jerk limit, unsigned, LSB 2\ :sup:`-24` PU/tick\ :sup:`3`             0
0x10 + 8a + n          AXIS a word n             [23:0] servo parameter n of axis a (a = 0 to 5, n = 0 to 7)                  0
=====================  ========================  ===========================================================================  ========

A write to CONTROL sets MOTION_EN and SERVO_EN from bits 0 and 1 every time, so a fault clear must repeat the enables that are wanted.
FAULT_CLEAR is not stored.
Writing it as 1 clears the sticky status, and an event in the same cycle is kept.

===  ==========  ==========================================================================================
n    Name        Format
===  ==========  ==========================================================================================
0    KP_POS      signed Q8.16, velocity command in counts per tick per count of position error
1    KP_VEL      signed Q8.16, full-scale current per count per tick of velocity error
2    KI_VEL      signed Q8.16, added to the velocity integral once per carrier
3    KP_CUR      signed Q8.16, full-scale voltage per full-scale current error
4    KI_CUR      signed Q8.16, added to the d and q integrals at every ADC frame
5    ELEC        [23:16] pole pairs, unsigned, [15:0] angle offset in 1/65,536 electrical turn
6    IQ_LIMIT    [22:0] unsigned Q2.22 limit of the velocity integral and the q current reference
7    VEL_FF      signed Q8.16 feed-forward gain on the setpoint velocity
===  ==========  ==========================================================================================

Negative gains are accepted and invert the loop.
The lane arithmetic (24-bit two's complement, saturating, products floored) is defined bit for bit by the reference model ``model/servo.py``, and the motion arithmetic by ``model/planner.py`` and ``model/interpolator.py``.
``model/chip.py`` joins them and gives the compare value of every PWM output for each half carrier from a packet stream and the ADC and encoder data.

Status and fault
----------------

The status bits are sticky and are seen only through ``fault_n``.

===  ==================  ===========================================================================
Bit  Name                Set by
===  ==================  ===========================================================================
0    SETPOINT_OVERRUN    no setpoint set within SETPOINT_DEADLINE cycles of the setpoint tick
1    COMPARE_MISSED      a peak edge at which the outputs are enabled (SERVO_EN set, no fault, no
                         BIST) and some axis has no compare newer than the latest ADC frame, if that
                         frame finished while they were enabled, or no frame finished since the
                         previous peak and they were also enabled at it. The event is in the cycle
                         that starts at the peak edge
2    PACKET_CUT          a link reset that dropped a partial packet, a waiting point or unread bytes
3    BAD_HEADER          a header byte other than 0x50 or 0x43
4    SEQ_GAP             an accepted point whose SEQ is not the last SEQ plus one
===  ==================  ===========================================================================

``fault_n`` is low when a status bit enabled in FAULT_MASK is set, or in BIST.
It falls at the second core edge after the cycle of the event, and a FAULT_MASK write acts on it one cycle after the register changes.
The PWM outputs follow ``fault_n`` low at the next core edge, and the shadow and active compares are cleared at that edge.

ADC frame
---------

Each axis has one two-channel ADC on its own data line, and all six are read in parallel in one frame.
A frame runs before each carrier peak, twice per carrier.
The reference edge C0 is the edge at which ``adc_cnv`` rises, ADC_LEAD cycles before the peak edge.
ADC_LEAD of 0 or above 2,000 acts as 2,000.
With an ADC_LEAD below 134 a frame counts for the peak after its own, so its compares load there and no ``COMPARE_MISSED`` is raised.
From 134 up to one less than the tightest lead (215 at one lane, given in :doc:`specification` under ADC-to-PWM latency), the compares come too late and ``COMPARE_MISSED`` is raised.

=========================  ================================================================
Edge                       Event
=========================  ================================================================
C0                         ``adc_cnv`` rises
C4                         ``adc_cnv`` falls, ``adc_sclk`` rises for bit 0
C4 + 4k                    ``adc_sclk`` rises (k = 0 to 31), the ADC then shifts out bit k
C6 + 4k                    ``adc_sclk`` falls
C7 + 4k                    bit k is registered
C131                       last bit registered
=========================  ================================================================

The 32 bits are I\ :sub:`U` then I\ :sub:`V`, each 16 bits, signed, most significant bit first.
The ADC must present bit k at its pad at most 18 ns after the ``adc_sclk`` edge that it sees.

The ADC-to-PWM latency is counted from C131 to the peak edge at which the last axis's compare loads, so it equals ADC_LEAD - 131 from the tightest lead up, and ADC_LEAD + 1,869 below 134, where the compares load at the following peak.
The specification's limit is 4 + 108 / ``LANES`` cycles, which corresponds to an ADC_LEAD of at most 243 at one lane, 189 at two and 171 at three.

Encoder frame
-------------

All six encoders are read in parallel once per carrier.
The reference edge F0 is the carrier edge of phase 0, the same edge as the setpoint tick.

=========================  ================================================================
Edge                       Event
=========================  ================================================================
F0                         ``enc_cs_n`` falls
F4 + 4k                    ``enc_sclk`` rises (k = 0 to 23), the encoder then shifts out bit k
F6 + 4k                    ``enc_sclk`` falls
F7 + 4k                    bit k is registered
F99                        last bit registered
F100                       ``enc_cs_n`` rises
=========================  ================================================================

The position is 24 bits, unsigned, most significant bit first.
Its low 16 bits are the mechanical angle in 1/65,536 turn, so the encoder must have 2\ :sup:`16` counts per turn.

When idle, ``adc_cnv``, ``adc_sclk`` and ``enc_sclk`` are low and ``enc_cs_n`` is high.
No frame starts in BIST, and a frame start that falls while a frame of the same port is running is ignored.

PWM
---

The carrier phase counts 0 to 3,999 on ``core_clk`` and wraps, so the carrier is 25 kHz.
The triangle count is c = phase for phase below 2,000 and 4,000 - phase otherwise.
The peak edges are the edges at which the phase becomes 0 or 2,000.
The carrier phase is 0 in the first cycle after the core reset releases, and that cycle is no setpoint tick.
The first tick and encoder frame come when the phase next becomes 0.

* A lane's compare value for an axis enters the shadow register one edge after the lane offers it.
* At each peak edge the 18 active compares load from the shadows.
  A compare offered in the cycle just before a peak edge loads at the following peak.
* Each output register loads ``(c < compare)`` for the phase of the cycle before, so an output changes one cycle after the phase that causes it.
* Compare values run from 0 to 2,000.

Each half carrier uses the compares loaded at the peak edge that starts it.
Counting pad cycles from the edge after that peak edge, an output with compare m is high for the first m cycles of a half that starts at count 0, and for the last m - 1 cycles of a half that starts at count 2,000 (none for m = 0).
A steady compare m therefore gives one pulse of 2m - 1 cycles per carrier around the phase 0 peak, and compare 2,000 gives 3,999 high cycles.
The value 1,000 is the zero-voltage compare.

The outputs are low unless SERVO_EN is set and there is no fault.
While they are held low, the shadow and active compares are cleared, so after enabling the outputs stay low until new compares load at a peak.
While SERVO_EN is low or a fault is active, the lanes start no position, velocity or current loop, and hold the velocity, d and q integrals and the q current reference at zero.

Compare updates are checked only at a peak edge at which the outputs are enabled.
An ADC frame counts for the check only if the outputs are enabled in the cycle that starts at its edge C133, one cycle after ``adc_valid``, so outputs enabled later than that and before the peak raise nothing at that peak.
The full condition for ``COMPARE_MISSED`` is given under Status and fault.

BIST at the ports
-----------------

#. Hold ``bist_en`` high and ``test_mode`` low, and pulse ``rst_n``.
   ``bist_en`` is sampled at the release and changes nothing later.
#. ``fault_n`` stays at its reset value 1 for the first four core edges after the release, while the core reset passes its synchronizer and hold stages, and is low from the fifth edge until ``rst_n``. Every PWM output is low, ``host_ready`` stays low and no serial frame starts.
#. The March C- sequence (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) runs on all six macros in parallel, one operation per cycle, in 10,240 operation cycles, with one cycle of every enable low on each side of the change of ``A_BIST_EN``.
#. ``bist_done`` rises once the last read is compared, at the 10,250th core edge after ``rst_n`` rises (the 10,251st when the first edge misses recovery), and holds until ``rst_n``. ``bist_fail`` rises within a few cycles of the first mismatching read and holds until ``rst_n``.
#. Pulse ``rst_n`` with ``bist_en`` low before functional use. The ring contents are lost.

``rst_n`` asserted during the March aborts it, and the memory contents are undefined afterwards.

Scan at the ports
-----------------

Scan test runs with ``test_mode`` high from before the release of ``rst_n``.
The procedure at the pins, with the sampling edges of ``scan_en``, the shift edges of each group and the one common capture edge, is given with the chain map in :doc:`pinout`.

Resets
------

``rst_n`` alone resets the whole chip.
The outputs take their reset values at once, the ring is emptied, the configuration and status return to their reset values, and the next point is accepted whatever its SEQ.
``host_ready`` rises only after both domains have left reset and the link has completed its own reset handshake.

``host_rst_n`` alone resets the host link.

* ``host_ready`` falls at once. A byte may still be taken at the first ``host_clk`` edge after the pin falls, and none is taken after it. Every byte taken is written into the FIFO.
* The core drops every unread byte in the FIFO, the packet being assembled and a complete point waiting for ring space.
* ``PACKET_CUT`` is set whenever something was dropped.
* A point or configuration write that the decoder has already completed is kept.
* The ring, the planner, the configuration and the servo continue undisturbed.
* ``host_ready`` rises once ``host_rst_n`` is high again and the core has acknowledged the flush, and never sooner than four ``host_clk`` cycles after the flush.

Up to 16 FIFO bytes, the decoder's input register and a waiting point can be lost, which may cover more than the last packet.
The host therefore resends from the last point packet that it sent completely, as :doc:`integration` describes.
A completely sent point is 42 bytes, more than the link can hold, so every packet before it has been taken by the decoder.
The resent point is then either a duplicate, dropped with no status, or the next SEQ, written with no ``SEQ_GAP``.

Each reset must be held low for at least 40 ns. ``rst_n`` needs ``clk`` and ``host_clk`` running during its pulse, and ``host_rst_n`` needs no clock while it is low.
``host_ready`` is low at the first eight ``host_clk`` edges after the later of the two releases, which the flush handshake needs (two edges each for the release of the two link reset synchronizers and for the withdrawal of the acknowledge, and one each for the request and ``link_open``), and high by the 16th, except in BIST.
The host may drive ``host_valid`` from the first ``host_clk`` edge after a release, and the first byte is taken at the first edge at which ``host_ready`` is high.

When requests meet
------------------

The tables give the outcome wherever two requests can meet on one address or resource, or state that the order is free.
Cycles are core cycles.

Host link and decoder
~~~~~~~~~~~~~~~~~~~~~

================================================================  ==========================================================================
Situation                                                         Outcome
================================================================  ==========================================================================
host offers a byte with the FIFO full                             ``host_ready`` is low and the byte is not taken
ring full (1,024 points) with a point complete                    the point waits and the decoder stops taking bytes. The chip takes 17 more
                                                                  bytes (16 in the FIFO, one in the decoder's input register) and then
                                                                  holds ``host_ready`` low
configuration packet behind a waiting point                       it waits too. ``host_rst_n`` drops the point and keeps the ring, and the
                                                                  host then sends the configuration first (:doc:`integration`)
point whose SEQ equals that of the last point written             dropped with no ring write and no status
``host_rst_n`` during a packet                                    the packet is dropped and flagged, the ring and motion continue
``host_rst_n`` in the cycle in which a complete point is written  the point is kept, and ``PACKET_CUT`` is set only if other bytes were
                                                                  dropped
``host_rst_n`` and ``rst_n`` together                             ``rst_n`` decides, the result is a chip reset
``host_rst_n`` during BIST                                        the link stays closed until the next ``rst_n``
``host_rst_n`` in test mode                                       no effect
host traffic in BIST                                              refused, ``host_ready`` stays low
``rst_n`` during a packet, frame or BIST                          everything stops at once, the packet is lost and the frame is cut
================================================================  ==========================================================================

Point ring and memories
~~~~~~~~~~~~~~~~~~~~~~~

==================================================================  ==========================================================================
Situation                                                           Outcome
==================================================================  ==========================================================================
decoder write and interpolator read of the point RAMs in one cycle  the read is granted, and the write waits for the first cycle without an
                                                                    interpolator read. The interpolator reads the four points of a set in
                                                                    consecutive cycles, so the write waits at most four cycles
decoder write and interpolator read of one point address            never happens. The decoder writes at the ring write pointer, outside the
                                                                    ring, and the interpolator reads only the four points of the executing
                                                                    segment, which stay in the ring until the segment is retired
point write and retire in one cycle                                 both pointers step, the count is unchanged
retire in the cycle in which the ring is full                       the freed space takes a write from the next cycle
ring empty, or fewer than four points                               the setpoint holds at zero speed, no status
decoder write and planner read of ``segment_ram`` in one cycle      the write is granted, the read is refused and repeated in a later cycle
forward-pass and backward-pass reads in one cycle                   the forward pass is granted. The backward pass issues only in cycles in
                                                                    which the forward pass requests neither port
``speed_ram`` port A read and port B write, one address, one cycle  the read returns the written value, and the macro is written as usual. The
                                                                    planner never does this (assertions in ``lmc_planner`` and
                                                                    ``lmc_sram_2p``), so only the unit testbench reaches it
port B write in cycle n, port A read of that address in n+1         the read returns the new value
port A read in cycle n, port B write of that address in n+1         the read returns the old value
forward read and backward-pass step on one junction                 order free, both values keep the forward pass within the limits
backward pass reaching the executing segment                        it stops at the junction after the one the forward pass has committed to
segment written while a backward pass runs                          the next pass takes it and starts again from the newest segment
setpoint tick while the forward pass still computes its step        never happens, a step takes at most 578 cycles of the 4,000 between
                                                                    ticks, and a cycle more for each refused segment read (assertion in
                                                                    ``lmc_planner``)
setpoint tick while the interpolator still computes a set           never happens, a set is valid 111 cycles after its tick (assertion in
                                                                    ``lmc_interpolator``)
==================================================================  ==========================================================================

Configuration writes while running
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration write lands at the edge given under Configuration registers, and the unit that uses the register then acts as follows.

=========================================================  =========================================================================
Register written                                           Takes effect
=========================================================  =========================================================================
FEED, ACCEL, JERK, MOTION_EN                               at the next setpoint tick, where the planner samples them
SETPOINT_DEADLINE                                          at the next setpoint tick. A value of 0 raises ``SETPOINT_OVERRUN`` at
                                                           every tick
ADC_LEAD                                                   one cycle after the register changes. An ADC frame starts whenever the
                                                           carrier phase reaches the start point of the current value and no ADC
                                                           frame runs, so a write can drop the frame ahead of one peak, which raises
                                                           ``COMPARE_MISSED`` while the servo is enabled, or start a second frame in
                                                           one half carrier
CONTROL with SERVO_EN low                                  the PWM outputs fall at the next edge, and the shadow and active
                                                           compares are cleared
FAULT_MASK                                                 ``fault_n`` follows one cycle after the register changes
AXIS word                                                  a product reads KP_POS, KP_VEL, KI_VEL, KP_CUR, KI_CUR, VEL_FF and the
                                                           pole pairs of ELEC in its operand-select cycle, and IQ_LIMIT and the
                                                           angle offset of ELEC four cycles later, in its write-back cycle (stages
                                                           in :doc:`specification` under ADC-to-PWM latency). Each read takes the
                                                           word as it stands in that cycle, so a run in progress can use the new
                                                           value for its later axes, and the angle product of an axis can take the
                                                           old pole pairs with the new offset
CONTROL with FAULT_CLEAR, and a status event in one cycle  the event is kept
``bist_en`` changed outside reset                          ignored until the next ``rst_n``
=========================================================  =========================================================================

Lanes and PWM
~~~~~~~~~~~~~

=============================================================================  =======================================================================
Situation                                                                      Outcome
=============================================================================  =======================================================================
setpoint set arriving during an outer-loop run                                 the run finishes on the copy that it took at its start, and the new set
                                                                               serves the next run
current-loop products and angle or outer-loop products on the lane multiplier  the current loop is granted, the others wait for free slots
compare offered in the cycle before a peak edge                                it loads at the following peak
compare offered in the cycle after ``adc_valid``                               it enters the shadow register but does not count as newer than that
                                                                               frame for ``COMPARE_MISSED``
ADC or encoder frame start while a frame of the same port runs                 ignored
current run that SERVO_EN low or a fault meets                                 the run goes on to its end, and its compares load if the outputs are
                                                                               enabled again before they arrive. The integrals and the q current
                                                                               reference that its products read are held at zero while the loop is off
outer-loop run that SERVO_EN low or a fault meets                              the run goes on to its end, and the velocity integral and q current
                                                                               reference that it writes stay at zero while the loop is off
current run that starts during an angle update or an outer-loop run            the run reads each axis's angle and q current reference as they stand
                                                                               when it computes that axis's products, so it can find some axes updated
                                                                               and the others not
outputs enabled from edge C132 or C133 of an ADC frame                         the frame counts for the compare check, but the lanes see SERVO_EN and
                                                                               the fault one cycle later than the outputs and start no current run for
                                                                               it, so ``COMPARE_MISSED`` is raised at the peak that the frame counts
                                                                               for
=============================================================================  =======================================================================

BIST and test
~~~~~~~~~~~~~

=========================================  ========================================================================
Situation                                  Outcome
=========================================  ========================================================================
BIST and functional requests to one macro  every functional request is refused while ``bist_mode`` is set, and the
                                           BIST ports are idle outside BIST. ``A_BIST_EN`` changes only with every
                                           enable low in the cycle before and the cycle after
scan shift and the macro ports             every enable, functional and BIST, is forced low
capture edge and the macro ports           the enables come from scanned registers, so the edge can access a macro,
                                           and the read registers behind ``DOUT`` must be treated as unknown
=========================================  ========================================================================
