Lydney-MC specification
=======================

Lydney-MC is a six-axis spline interpolation and servo controller in IHP SG13G2, clocked at 100 MHz.
A host streams rational cubic B-spline control points into a ring of 1,024 entries.
The feedrate planner caps the junction speeds along the buffered path, and the interpolator turns the curve into a position and velocity setpoint for every axis once per 25 kHz carrier period.
Time-shared servo lanes close the position, velocity and field-oriented current loops against six serial current ADCs and six absolute encoders, and drive 18 center-aligned PWM outputs.

The chip is one flat level, ``lydney_mc``, with the pad ring, the core ``lmc_core`` and six SRAM macros timed, powered and signed off together.
The number of servo lanes is the parameter ``LANES`` in ``lmc_pkg`` (1 to 3). Two were planned, and the first synthesis set it to 1.
What is seen at the ports and registers is specified in :doc:`interface`, and the pad order and scan chain map are in :doc:`pinout`.

Data flow
---------

The data moves through the core in one direction, and the floorplan follows it from north to south.

#. The host link samples ``host_data`` on ``host_clk`` and writes bytes into a 16-entry asynchronous FIFO, the only data crossing between the two clocks.
#. The packet decoder pops bytes on ``core_clk``, assembles point and configuration packets, and hands points to the point buffer. Register writes go to ``lmc_config`` and to the lanes, which hold the axis words.
#. The point buffer writes each 256-bit control point across ``point_ram0`` to ``point_ram3`` and its 64-bit segment word into ``segment_ram``, all at the ring write pointer in one cycle.
#. For every new segment the planner's backward pass recomputes the squared junction speeds in ``speed_ram``.
   Once per setpoint tick its forward pass advances along the path with a jerk-limited speed and tells the interpolator which segment and which distance into it.
#. The interpolator reads the four control points of that segment, evaluates position and derivative for six axes, divides by the weight sum and delivers the setpoint set.
#. ``lmc_capture`` reads the ADCs twice and the encoders once per carrier.
   The lanes run the outer loops once per carrier and the current loop after every ADC frame, and send compare values to ``lmc_pwm``.
#. ``lmc_pwm`` loads the new compares at the next carrier peak and drives the 18 output registers at the east pads.

Units
-----

The counts below are for one lane, the built configuration.
They come from a synthesis of the RTL of commit d6fef5a that keeps the hierarchy and maps each unit on its own.
``make unit-cells`` runs it and writes the counts to ``build/unit_cells/unit_cells.rst`` (run record "Cell counts and the lane count").
Each count includes the unit's submodules and leaves out the SRAM macros.
That synthesis totals 66,114 cells, 11% more than the 59,536 logic cells of the flow's flat synthesis of the same commit, which optimizes across the unit boundaries, so the counts give the proportions of the units rather than their exact size.
The flow's synthesis of d6fef5a gives 61,553 cells by the sign-off command's count (run record "Release 1.1 layout"), 10,212 of them flip-flops, within the specification's ceiling of 64,000 cells.

======================  =====  ==========================================================  ======
Module                  Clock  Function                                                    Cells
======================  =====  ==========================================================  ======
``lmc_host_link``       host   pad registers, ``host_ready``, FIFO write side, link reset  620
``lmc_packet_decoder``  core   point and configuration packets, SEQ check                  554
``lmc_config``          core   mode and motion registers, sticky status, ``fault_n``       305
``lmc_point_buffer``    core   ring pointers, memory arbitration, SRAM wrappers            951
``lmc_planner``         core   backward pass, forward pass, jerk-limited profile           8,871
``lmc_interpolator``    core   basis evaluation, weight division, parameter advance        24,618
``lmc_servo_lane``      core   current, velocity and position loops, axis parameter words  26,039
``lmc_capture``         core   ADC and encoder receivers, serial clocks                    1,415
``lmc_pwm``             core   carrier, shadow and active compares, fault shutdown         2,212
``lmc_mbist``           core   March C- through the SRAM BIST ports                        448
``lmc_clock_reset``     both   group clock gates, shift phase, reset synchronizers         81
======================  =====  ==========================================================  ======

The plan estimated about 33,000 cells at two lanes, with 8,000 for each lane and 7,000 for the interpolator.
The first synthesis of each unit came out well above that, and one lane put the core nearest the planned size, so ``LANES`` was set to 1.
The lane and the interpolator are each more than three times their plan.
Their flip-flops alone (4,423 and 3,028) come to about half of their plans, with the 1,152 bits of axis words and the state of six axes in the lane, and the copy of the four control points (896 flip-flops) in the interpolator.
Both units also grew after the first synthesis to meet the 10 ns clock: the lane took a result register and one-hot operand selects, and the interpolator keeps the generate and propagate nets of its prefix adders through ABC (see Setpoint deadline).
The planner grew by 3,215 cells and 272 flip-flops in release 1.1 and is now about three times its plan of 3,000 cells.
The decoder and the BIST controller came out smaller than their plans of 900 and 800 cells.

The plan also kept the servo gains in ``lmc_config``.
The 48 axis words (1,152 bits) are now held in the lanes, which decode the configuration writes themselves, because that takes their 1,152 wires off the macro rows, together with the 1,152 flip-flops that would register them at the lane end (see Channels).
The words were part of the 1,500 cells planned for ``lmc_config``, so that unit came out far smaller than its plan and the lane larger.
``lmc_config`` holds the mode, motion and fault registers only.

Every kit cell that the RTL names sits in one of the wrappers ``lmc_sram_1p``, ``lmc_sram_2p``, ``lmc_clock_gate``, ``lmc_clock_mux`` and ``lmc_sync``, or is a pad instance in ``lydney_mc``.

Memories
--------

==================================  ========================================  ============================================  ==================================
Instance                            Macro                                     Contents                                      Access
==================================  ========================================  ============================================  ==================================
``point_ram0`` to ``point_ram3``    ``RM_IHPSG13_1P_1024x64_c2_bm_bist``      control point bits 64k+63 to 64k of ram k     decoder writes, interpolator reads
``segment_ram``                     ``RM_IHPSG13_1P_1024x64_c2_bm_bist``      segment word (length, DV2, VLIM2)             decoder writes, planner reads
``speed_ram``                       ``RM_IHPSG13_2P_1024x32_c2_bm_bist``      planned squared junction speed                planner, port A read, port B write
==================================  ========================================  ============================================  ==================================

The read path sets the memory timing.
Clock to ``DOUT`` is 7.3 ns for the single-port macro and 7.5 ns for the two-port macro at the slow corner, so every ``DOUT`` goes straight into a register placed at the macro pin edge.
An address presented in cycle 0 gives valid read data in cycle 2.
``A_DLY`` and ``B_DLY`` are tied high, and the byte mask of every write port is all ones.

The single-port macros are never read and written in one cycle because the point buffer grants one access per cycle.
An interpolator read of the point memories always wins, and the decoder write waits.
A decoder write takes ``segment_ram`` from the planner for that cycle, and the planner's read is then refused.
``speed_ram`` has no conflict handling of its own, so the design never relies on it.
The backward pass stops at the junction after the one the forward pass has committed to, and it issues only in cycles in which the forward pass requests nothing.
Its write follows its issue by three cycles, as the forward speed read follows the forward segment read, so a backward write never meets a forward read.
The point buffer adds a second guard: when port A reads the address that port B writes in the same cycle, the macro read is suppressed and the write data is forwarded into the read register.
RTL assertions in ``lmc_sram_2p`` and ``lmc_planner`` check that the macro is never read and written at one address in one cycle.
The outcome of every meeting is listed in :doc:`interface`.

Every memory enable is forced low in shift mode, so the macros never see scan data as an access.
In capture the enables come from scanned registers, so the capture edge can access a macro, and patterns must treat the registers behind ``DOUT`` as unknown.

Clocks
------

======================================  ====================================  ======  ==========================================
Clock                                   Source                                Period  Registers
======================================  ====================================  ======  ==========================================
``core_clk``                            pad ``clk``, south                    10 ns   everything except the host receiver
``host_clk``                            pad ``host_clk``, north               20 ns   host receiver, FIFO write side
``adc_sclk``, ``enc_sclk``              output ports, ``core_clk`` / 4        40 ns   none, serial data is timed against them
``shift_clk0`` to ``shift_clk3``        ``core_clk`` behind group gate g      40 ns   the registers of shift group g
======================================  ====================================  ======  ==========================================

``host_clk`` is asynchronous to ``core_clk``.
The host byte FIFO (Gray pointers) and the reset and request synchronizers are the only crossings.
The serial clocks are outputs of a divide-by-4 register on ``core_clk``, and the receivers sample on ``core_clk`` with an enable at the right phase, so the serial ports add no clock domain.
Each receiver samples on the third core edge after the edge that raised its serial clock, which gives the serial data its 18 ns input delay plus the board round trip.
The constraints carry this as a multicycle path, and two assertions in ``lmc_capture`` check that the ADC and encoder receivers load on exactly that edge and no other.
The serial divider restarts at every ``adc_cnv``, which lets the ADC sample point move in single core cycles.

Every clock carries 0.3 ns setup and 50 ps hold uncertainty and 5% OCV derates.

Four group clock gates (``lmc_clock_gate``) sit at the root of the ``core_clk`` tree and feed ``group_clk[3:0]``.
In functional mode all four are open and the groups are one clock.
In test mode the host domain is clocked from ``group_clk[3]`` through ``lmc_clock_mux``, so one tree serves every scan register.

Resets
------

``rst_n`` and ``host_rst_n`` are active low, asserted asynchronously and released through two-stage synchronizers (``lmc_sync``).

``rst_n`` alone resets the whole chip.
Its assertion clears every register of both domains at once, and the release reaches each domain through that domain's own synchronizer.

* The core synchronizer runs on ``group_clk[0]`` and is followed by two hold registers, so ``core_rst_n`` releases four core edges after ``rst_n`` rises, or five when the first edge misses recovery.
* The hold registers exist because the ``bist_en`` synchronizer leaves reset on the same edge and can resolve one cycle later.
  ``bist_mode`` loads the synchronized ``bist_en`` on every edge while the hold registers are low, so it is settled before the core leaves reset.
* The host domain releases two ``host_clk`` edges after ``rst_n`` rises.
* The ring is emptied, the configuration returns to its reset values, the sticky status is cleared, and the SEQ check accepts any number for the first point.

``host_rst_n`` alone resets the host link and never changes motion, configuration or the ring.

* The pin clears the two stages of ``u_link_reset``, and through them ``host_ready``, at once. These are the only registers that it clears asynchronously.
* ``accept_q`` is the one register that samples the asynchronous fall of ``host_ready``, and it has a whole ``host_clk`` cycle to settle before the write pointer and the FIFO entry gates load from it. The pad registers, the write pointer and the FIFO storage are cleared by ``rst_n`` alone, so a byte already taken is written, the pointer takes one whole step or none, and the core never sees a pointer jump.
* The rest of the host side takes the link reset through a second synchronizer (``u_link_sync``), which asserts on a ``host_clk`` edge. It sees the link reset no sooner than ``accept_q`` sees ``host_ready`` low, so the request is raised at least one ``host_clk`` edge after the last write pointer step.
* The request is synchronized into ``core_clk``. The last pointer step left a whole host cycle earlier through synchronizers of the same depth, so the synchronized write pointer is final when the request is seen. The core side stops popping, sets the read pointer to the synchronized write pointer and drops the decoder's partial packet and a complete point that is waiting for ring space.
  ``PACKET_CUT`` is set when anything was dropped.
* Every core-side effect is synchronous to ``core_clk``, because an asynchronous clear near a core edge can corrupt core registers and the SRAM write that the decoder feeds.
* An acknowledge is synchronized back into ``host_clk``. ``host_ready`` rises only when both link reset synchronizers have been released and the acknowledge has been seen and withdrawn.

Every register that ``rst_n`` clears has an asynchronous reset, the synchronizer stages included, so no clock edge is needed while it is low.
The FIFO pointers of both sides clear together, and the link handshake needs no pulse length because the reset value of its request register starts it.
What does need length are the latches of the clock gates, which have no reset and take their reset-state enable only in a low phase of their clock.
The enables reach their reset values within the 10 ns bound from the pin, and a window that holds a whole low phase at any clock phase is one period plus the low time, 15 ns for ``core_clk`` and 30 ns for ``host_clk``.

    minimum length = 10 ns + 30 ns = 40 ns

``rst_n`` reaches gates on both clocks, so both clocks must run during its pulse.

``host_rst_n`` reaches no clock gate and needs no clock edge while it is low.
``u_link_reset`` holds the link reset until the second ``host_clk`` edge after the pin rises, so ``u_link_sync`` sees it even when ``host_clk`` stands still for the whole pulse, and the flush follows once ``host_clk`` runs.
We require the same 40 ns of it as of ``rst_n``, so one figure holds for both pins.

=================  ==========  ================================================================================
Reset              Minimum     Release after the rising edge of the pin
=================  ==========  ================================================================================
``rst_n``          40 ns       core on the 4th ``core_clk`` edge (5th when the first edge misses recovery), host domain on the 2nd ``host_clk`` edge
``host_rst_n``     40 ns       ``u_link_reset`` on the 2nd ``host_clk`` edge, ``u_link_sync`` on the 4th, then the flush handshake
=================  ==========  ================================================================================

The flush handshake also runs once after every ``rst_n``.
``host_ready`` rises no sooner than the ninth and no later than the 16th ``host_clk`` edge after the later of the two releases, and never sooner than four ``host_clk`` cycles after the read pointer jumps, which gives the synchronized read pointer time to settle.

In test mode every synchronizer is bypassed and ``rst_n`` drives the reset nets directly, so scan data can never reset a register.
``test_mode`` masks the ``host_rst_n`` pin ahead of ``u_link_reset``, whose two stages are scan registers, so ``host_rst_n`` has no effect in test mode.

Modes
-----

=========  =============  ===========  ===========  ===================================================
Mode       ``test_mode``  ``scan_en``  ``bist_en``  Clocking
=========  =============  ===========  ===========  ===================================================
func       0              0            0            ``core_clk``, ``host_clk``, serial clocks
shift      1              1            0            group g pulses on core edges 4n+g
capture    1              0            0            all four groups pulse on one core edge
bist       0              0            1            ``core_clk``, ``lmc_mbist`` owns the macro BIST ports
=========  =============  ===========  ===========  ===================================================

``test_mode`` and ``bist_en`` are static in every mode.
``scan_en`` is held in capture, and in shift it is taken once per four-cycle round, so it has the whole 40 ns group period like the scan-in pins.

Shift phase controller
~~~~~~~~~~~~~~~~~~~~~~

The phase controller (``round_phase``, ``scan_request``, ``phase_state``, ``gate_open[3:0]`` and ``scan_en_int``) runs on an ungated branch at the clock root, ahead of the group gates, because it must step on every core edge.
It is reset by the ``rst_n`` pad directly and is not scanned.
These are the only registers outside the scan chains.
With ``test_mode`` low its next state is its reset state, so it never affects function.

``round_phase`` is a free-running 2-bit counter that steps on every core edge in test mode.
``scan_request`` loads the ``scan_en`` pin only at the edge at which ``round_phase`` steps from 3 to 0, and an assertion in ``lmc_clock_reset`` checks that it holds at every other edge.
This is the proof of the four-cycle path from the ``scan_en`` pin.
A register value set at core edge k opens a gate for the pulse at edge k+1, and the controller acts on ``scan_request`` only at the group 3 pulse that ends a round or when idle.
The group pulses therefore fall at fixed steps of ``round_phase``.

==========================================  ======================================
Edge (``round_phase`` before and after)     Event in shift
==========================================  ======================================
2 to 3                                      group 0 pulses
3 to 0                                      group 1 pulses, ``scan_en`` is sampled
0 to 1                                      group 2 pulses
1 to 2                                      group 3 pulses
==========================================  ======================================

The change from shift to capture runs as follows, where S is the sampling edge at which ``scan_request`` takes ``scan_en`` low.

#. Group 1 still shifts at S, and group 2 at S+1.
#. At S+2 group 3 shifts with ``scan_en_int`` high, and then every gate closes and ``scan_en_int`` falls.
#. At S+3 no group pulses.
#. At S+4 all four groups pulse once. This is the common capture edge, and it is also the next sampling edge.
#. Every gate stays closed until ``scan_en`` is taken high.

The change back starts at a sampling edge T at which ``scan_request`` takes ``scan_en`` high.
``scan_en_int`` rises at T+1, no group pulses at T+2, and group 0 pulses at T+3, group 1 at T+4 and so on.
When the capture edge S+4 takes ``scan_en`` high, shift therefore resumes with group 0 at S+7.
``scan_en_int`` is therefore settled for two core cycles (20 ns) before the capture edge and before the first shift edge.
After ``rst_n`` in test mode the controller is idle with all gates closed and ``round_phase`` at 0.

BIST entry
~~~~~~~~~~

BIST is entered only from reset.
``bist_mode`` is the synchronized ``bist_en`` held from the release of ``core_rst_n`` until the next ``rst_n``.
While it is set the decoder, planner, interpolator and lanes are idle, ``host_ready`` is low, and the PWM is shut down with ``fault_n`` asserted.
``lmc_mbist`` drives ``A_BIST_EN`` from a register and holds every memory enable low for one cycle on each side of its change, as the macro datasheet requires.
The March C- sequence runs on all six macros in parallel in 10,240 operation cycles, and ``bist_done`` rises at the 10,250th core edge after ``rst_n`` rises (10,251st when the first edge misses recovery).
The ring contents are lost, so ``rst_n`` must follow ``bist_done`` before functional use.

Motion
------

Segment k is defined by the control points at ring addresses k-3 to k and by the segment word at address k.
Junction k is the end of segment k.
The first three points after ``rst_n`` complete no segment.

The host computes two squared-speed figures per segment and sends them in the segment word, in squared path units per tick.
DV2 is the squared-speed change that the segment allows under the host's acceleration and jerk limits with zero acceleration at both junctions, and VLIM2 is the limit at the junction at its end.
A bound of the form 2aL is not used, because a jerk-limited profile cannot reach it.
For example, at an acceleration limit of 1000 mm/s\ :sup:`2` and a jerk limit of 100,000 mm/s\ :sup:`3`, the speed that 2aL allows before a 1 mm final segment needs 1.22 mm to stop.
Because both figures are fixed when the point arrives and the backward pass uses no register, a later change of ACCEL, JERK or FEED cannot leave stale junction speeds behind.
ACCEL and JERK must still be at least the limits that the host used for the DV2 of every buffered segment.
With lower values a segment can be too short for the brake that the registers allow, and the final clamp of the forward pass then cuts the speed at its junction.

Backward pass
~~~~~~~~~~~~~

A new segment is seen when the fourth and every later point after ``rst_n`` is written.
One pass runs at a time.
It starts from the newest segment n, sets v2[n] = 0 because the path must be able to stop at its newest junction, and then steps back one junction per cycle while the segment port and ``speed_ram`` port A are free:

    v2[i] = min(VLIM2[i], v2[i+1] + DV2[i+1], L[i+1]^2)

The last term keeps to one junction per tick, since a junction passed at no more than L[i+1] PU per tick leaves the next junction for a later tick.
It applies only where L[i+1] is below 1,024 PU, because from there up its square is above every 20-bit v2.
The square comes from the length register of the step before, so the loop is one add, two compares and one select in a cycle, with the operands fetched ahead in a pipeline.
Segments that arrive during a pass are taken by the next pass, which again starts from the newest.
A pass stops at the first of two points.

* A value comes out equal to the stored one, at or below the newest junction of the previous pass. Junctions above it still hold values from the previous lap of the ring.
* The junction after the one the forward pass has committed to, which is the start junction of the executing segment, has been written.

An exact stop is a junction whose planned v2 is 0, which VLIM2 = 0 gives, because the planner reads only the segment word.

Forward pass
~~~~~~~~~~~~

Once per setpoint tick the forward pass advances along the path with a jerk-limited speed.
It owns the progression (segment and distance into it), retires each segment it leaves behind, and has priority over the backward pass on both memory ports.
FEED, ACCEL, JERK and MOTION_EN are sampled at the tick.
MOTION_EN low sets the feed to zero, so the path brakes and holds wherever it stops, and setting it again resumes.

A step chooses the acceleration of the next tick from the present acceleration and the values one JERK above and one JERK below it, each held within ACCEL x 256.
When FEED is within JERK and ACCEL x 256 of the speed, and within JERK of the speed plus the present acceleration, the acceleration that lands on FEED in this tick is a candidate too.
The step takes the highest candidate that passes the feed test if it also passes the junction test, and otherwise it brakes with the lowest candidate.

* Feed. Ramping the candidate back to zero acceleration, one JERK per tick, must end at or below FEED. After FEED is lowered under the speed that the present ramp still reaches, no candidate passes, so the speed rises above the new FEED before it comes back down to it.
* Junction. After the move of the tick, a brake must still reach the junction limit with zero acceleration before the end of the segment. The brake ramps the acceleration to zero and then runs an S-curve whose ramps change the acceleration by JERK per tick and whose plateau is at most ACCEL x 256. When the speed at the end of the ramp to zero stays within both the junction limit and the next junction's planned speed, a positive acceleration may end its ramp within the next segment instead. A negative candidate whose move stays short of the junction also passes when its ramp back to zero alone takes the speed below the limit.

When the chosen acceleration is negative and ramping it back to zero could end the speed below zero, the step takes the present acceleration instead, or the highest candidate when the present one is negative and could do the same. The estimate of that final speed keeps a margin of two JERK, which covers its rounding.

The junction limit is the planned speed of the junction at the end of the segment, lowered to the length of the next segment in PU per tick.
For a stop junction (v2 = 0, or no next segment) it is a quarter PU per tick.
A stop junction is never passed, and the move ends exactly on it at zero speed.
Otherwise the final clamp cuts a speed above the junction's planned speed, and a move that would pass a second junction, and the next tick goes on from the cut speed with zero acceleration.

On a path that meets the rule of the segment word (:doc:`interface`, Segment word) the presented speed keeps to the following, with the tick that lands on a stop junction left out.

* It changes by at most ACCEL x 256 per tick, and that change changes by at most JERK per tick.
* Every junction is passed with the squared speed at most its planned v2, and at most one junction is passed per tick.
* It is zero only on a stop junction, or where FEED or MOTION_EN brings it to zero.

Because the planned v2 already keeps to one junction per tick, the final clamp is left for paths that break the rule of the segment word and for ACCEL or JERK below the limits that the host used.

The trajectory for a tick goes to the interpolator in the cycle after the tick, and the next step is then computed by a shared sequential add, multiply, divide and square root unit.
A step takes at most 578 cycles on its longest path through the states (558 in the longest planner unit case), plus one cycle for each decoder write that delays one of its two segment reads.
Before the first segment the interpolator is told to hold, and it repeats the previous setpoint set in the cycle after the trajectory.
The exact integer definition of a step is the reference model ``model/planner.py``.

Schedule
--------

The carrier period is 4,000 core cycles (25 kHz, 10 ns resolution).
The carrier peaks are at phases 0 and 2,000, the ADCs are sampled ahead of both, and new compare values load into the active registers at the next peak.
The setpoint tick is the cycle that starts at the edge at which the phase becomes 0.

Setpoint deadline
~~~~~~~~~~~~~~~~~

All six positions and velocities must be delivered within 128 cycles of the setpoint tick.
The interpolator uses one pipelined 32 x 32 multiply-accumulate and a divider that produces two quotient bits per cycle.
Its schedule, counted from the cycle after the tick in which the trajectory arrives, is the following.

==============  ==============================================================
Cycles          Step
==============  ==============================================================
0 to 12         u = s / L
13 to 29        speed / L
13 to 30        powers of u, basis and its slopes
31 to 42        exact weighted basis sum, weighted basis and weighted slope products
43 to 61        weight sum, its normalization and reciprocal
43 to 66        weighted numerators of the six positions
68 to 73        positions
74 to 106       derivative chains and velocities
110             setpoint set valid
==============  ==============================================================

The set is therefore valid 111 cycles after the tick, 17 cycles inside the deadline.
The interpolator unit testbench holds the set to a deadline of exactly 111 cycles and expects an overrun at 110.

The four weights of a segment are shifted left together until the largest has bit 31 set, because a rational B-spline does not change under a common scale of its weights.
The weighted basis products are then summed exactly in the multiply-accumulate, and all four are shifted right by the amount that leaves that sum 31 bits wide.
Scaling all four weights by a power of two therefore gives the same setpoints, and the accuracy is stated with the weight in :doc:`interface`.

Two details of the RTL keep this schedule at 10 ns.
The prefix adders of the multiply-accumulate, the offset and the divider keep the generate and propagate nets of every level (a ``keep`` attribute), because ABC would otherwise fold them into ripple chains of 30 to 40 gates in the flat netlist.
A flow change that drops the attribute brings the ripple chains back.
The divider's operand selects and load enables are decoded one cycle ahead from the next step, so they no longer see the step counter.
The cycle of every operation is in the reference model ``model/interpolator.py``, which the RTL controller follows.
A set that becomes valid within ``SETPOINT_DEADLINE`` cycles after the tick is in time. Otherwise ``SETPOINT_OVERRUN`` is raised in the cycle after the deadline, and the late set is still delivered.

ADC-to-PWM latency
~~~~~~~~~~~~~~~~~~

The latency runs from the core edge that registers the last ADC bit to the carrier peak edge at which the last axis's compare loads.
Its limit is 4 + 108 / ``LANES`` cycles: 112 at one lane, 58 at two and 40 at three.
Each lane holds one pipelined 24 x 24 multiplier and serves N = 6 / ``LANES`` axes, so the limit is 4 + 18N.

Per axis the current loop issues 12 products: Park 4, the d and q PI loops 4 and inverse Park 4.
The constant products (Clarke, inverse Clarke and the compare scaling) are shift-and-add logic.
The lane interleaves its axes so that the multiplier issues back to back and one axis's additions overlap the next axis's products.

==============  ================  =========================================================
Slots           Step              Products per axis
==============  ================  =========================================================
0 to 4N-1       Park              i\ :sub:`alpha` cos, i\ :sub:`beta` sin, i\ :sub:`beta` cos, i\ :sub:`alpha` sin
4N to 8N-1      d and q PI        KI e\ :sub:`d`, KI e\ :sub:`q`, KP e\ :sub:`d`, KP e\ :sub:`q`
8N to 12N-1     inverse Park      v\ :sub:`d` cos, v\ :sub:`q` sin, v\ :sub:`d` sin, v\ :sub:`q` cos
==============  ================  =========================================================

Axis j takes slots 4j to 4j+3 of each step.
A product passes seven registered stages: issue decode, operand select, Booth partial products and carry-save tree, the low and high halves of the final adder with accumulate, the write-back into the result register, and the write to the axis state.
A result can be selected as an operand six cycles after the operand select that produced it.
The PI products take each integral before its voltage, so that a voltage finds its integral in the result register two slots later.
At N = 2 the tightest dependencies are exactly six slots apart, and the reference model stops with an error if a read would come too early.
Inverse Clarke and compare scaling add one cycle each.
Lane l starts its program l cycles after its input register loads, so two lanes never write the compare bus in one cycle.

The latency then adds up as follows, counted from the last ADC bit at edge C\ :sub:`131` of the frame.

* ``adc_valid`` is registered one edge later.
* ``cmp_valid`` for axis j of lane l comes 8N + 4j + 13 + l cycles after the ``adc_valid`` cycle, which is 12N + 9 + l for the last axis.
* The shadow compare loads one edge after ``cmp_valid``, and the active compare at the next peak edge after that.

This gives 12N + 12 + (``LANES`` - 1) cycles for the last lane.

=========  ====  =======  =====  ======
``LANES``  N     Latency  Limit  Margin
=========  ====  =======  =====  ======
1          6     84       112    28
2          3     49       58     9
3          2     38       40     2
=========  ====  =======  =====  ======

The latency column is the cycle schedule of the reference model (``model/servo.py``).
The RTL unit testbench ``tests/unit/capture_pwm_tb.sv`` gives the same figures: the tightest ADC_LEAD is 215 at one lane (84 cycles), 180 at two (49) and 169 at three (38), and one cycle less raises ``COMPARE_MISSED``.
The chip is built with one lane, where the margin is 28 cycles.
The position and velocity loops and the angle update run in the multiplier's free slots, and a current run blocks them from the cycle its ``adc_valid`` arrives until its last issue.

Both the setpoint time and the ADC-to-PWM latency are measured at the ports.
The testbench run ``workload`` searches ``ADC_LEAD`` and ``SETPOINT_DEADLINE`` for the tightest settings that miss no compare update and raise no overrun, checks that one cycle less fails, and prints them as the figures ``adc_pwm_cycles`` and ``setpoint_cycles`` with ``lanes``.
The sign-off goals hold the largest of them to 128 cycles and to 4 + 108 / ``LANES``.
The figures of the latest run are in the state table of :doc:`integration`.

Floorplan
---------

Core size
~~~~~~~~~

The core is near square at 52% utilization over cells and macros.
The five single-port macros are 784.48 x 336.46 um and the two-port macro 685.49 x 385.37 um, together 1.584 mm\ :sup:`2`.
We first estimated 0.78 mm\ :sup:`2` of cells at two lanes, which gave a core of 2,132 um.
The first synthesis of the complete RTL came out well above that estimate, so ``LANES`` was set to 1 and the outline was restated from the measured area (run record "First placement and the restated core").

* Synthesis at one lane gave 54,022 cells including the 72 pads and six macros, 9,910 of them flip-flops.
* After scan insertion and repair the placed cells covered 1.10 mm\ :sup:`2`, and we allow 10% more for the clock tree and hold repair.

    core area = (1.20 + 1.584) / 0.52 = 5.35 mm\ :sup:`2`, a side of 2,314 um

On the site grid (4,820 sites of 0.48 um, 612 rows of 3.78 um) the core is 2,313.60 x 2,313.36 um.
The later netlist of commit aaa7eaf (57,675 cells) still places at 50% (run record "Placed timing after the interpolator adder fix").

The pad ring sits 140 um inside the die edge, which leaves room for the bond pads and the seal ring, and the pads are 180 um deep.
A further 42.88 um separates the pads from the core, so the die is 2,313.60 + 2 x 362.88 = 3,039.36 um wide (3,039.12 um high).
Between the corner cells each edge offers 2,399 um of pad row.

Bands
~~~~~

The macros form three rows of two, placed so that every pin edge faces the logic that uses it.
They stay in R0 or MX, because their power pins run upright on Metal4 and must be crossed by horizontal Metal5 straps.

=============================================  ==========  ==========================
Band, north to south                           Height, um  Macros
=============================================  ==========  ==========================
host link, decoder, configuration, planner     199.43
halo                                           20
row A                                          385.37      ``segment_ram``, ``speed_ram``, MX, pins up
gap                                            11.30
row B                                          336.46      ``point_ram0``, ``point_ram1``, R0, pins down
halo                                           20
interpolator, point buffer, BIST               402.22
halo                                           20
row C                                          336.46      ``point_ram2``, ``point_ram3``, MX, pins up
halo                                           20
capture, lane, PWM                             562.12
=============================================  ==========  ==========================

The heights add up to the 2,313.36 um core.
The macro rows, halos and gap take 1,150 um, and the remaining 1,164 um is shared among the three logic bands by their cell area.
With one lane the east half of the south band stays nearly empty while the interpolator band spills into the side channels.
Moving row C down by 120.96 um for one lane emptied the south band further, because the placer drew the lane up into the larger interpolator band, and TNS went from -319 ns to -555 ns (run record "Band heights at one lane").
We therefore keep the heights above, and the empty east half of the south band stays the slot of a second lane.
Rows A and B face away from each other and share an 11.30 um gap, and every edge that faces logic has a 20 um halo.
Row A is as tall as ``speed_ram``. ``segment_ram`` is aligned with it at the bottom, so its pins sit 48.91 um lower.

The macro positions are the ``macro_plan`` of ``flow/config.tcl``, lower-left corners in core coordinates on the site and row grid.
The core origin lies at 362.88, 362.88 um on the die.
The floorplan stage finds each macro by its instance name, places it there as fixed, cuts the rows under it with the 20 um halo, and puts a soft blockage over the middle channel between the two columns.
The floorplan check (``make check-floorplan``) holds the placed macros to these positions and orientations.

===============  ===  =================================  ===========  ========
Instance         Row  Lower-left corner in the core, um  Orientation  Pin edge
===============  ===  =================================  ===========  ========
``segment_ram``  A    342.24, 1,708.56                   MX           north
``speed_ram``    A    1,187.04, 1,708.56                 MX           north
``point_ram0``   B    342.24, 1,360.80                   R0           south
``point_ram1``   B    1,187.04, 1,360.80                 R0           south
``point_ram2``   C    342.24, 582.12                     MX           north
``point_ram3``   C    1,187.04, 582.12                   MX           north
===============  ===  =================================  ===========  ========

The lanes run west to east in the south band, from the capture registers at the west pads to the compare registers at the east pads, so no lane wire crosses a macro.
The 48 axis parameter words (1,152 bits) are used only by the lanes, so each lane decodes the configuration writes and holds the words of its own axes.
Only the 33-bit write port (valid, address and 24 data bits) then crosses the macro rows.

Channels
~~~~~~~~

The macro columns leave 342.24 um on the west side, 60.32 um down the middle and 342.08 um on the east side.
Above ``speed_ram`` the east channel widens to 441.07 um.
Buses that cross a macro row are registered at both ends and run north to south in these channels on Metal2 and Metal4, both vertical at a 0.48 um pitch.
Metal5 is horizontal, and over the macros it carries the grid straps and west-to-east wires only.
Logic is kept out of the middle channel, which carries the clock trunk, but buffers may be placed there.

    tracks = 2 layers x (342.24 + 60.32 + 342.08) um / 0.48 um = 3,102

We keep 20% for the grid via stacks and the clock trunk, which leaves about 2,480 tracks past each macro row.

=========================================================  =====  ============  ======
Crossing bus                                               Wires  Rows A and B  Row C
=========================================================  =====  ============  ======
point write (``pt_wr_point``, valid, ready)                258    258
segment RAM address, enable and read grant                 12     12
ring status and retire                                     12     12
trajectory to the interpolator                             76     76
configuration write port to the lanes                      33     33            33
servo enable, ADC lead, fault state to the south band      15     15            15
compare missed, setpoint tick                              2      2             2
setpoint deadline and overrun                              9      9
setpoints (position, velocity, valid)                      337                  337
BIST address, control, data and read-back                  112    112
scan chains                                                16     16            16
total                                                             545           403
share of 2,480 tracks                                             22%           16%
=========================================================  =====  ============  ======

Rows A and B are crossed by the same buses, so they count once.
The BIST entry counts one address and one data bit shared by all macros, and the read data of ``segment_ram`` and ``speed_ram`` returned to ``lmc_mbist``.
With the axis words in ``lmc_config`` in the north band, row C would carry 1,152 more wires and reach 63%.
The global route reports no overflow on any layer, both for the restated placement (run record "First placement and the restated core") and for the placement of commit aaa7eaf (run record "Placed timing after the interpolator adder fix").

Pads
~~~~

The ring holds 72 pads: 54 signal pads, five core VDD and five VSS pads, and four IOVDD and IOVSS pairs.
Every signal is a ``sg13g2_io`` pad, inputs ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, and every output drives a 10 pF board load.

====== ==== =================================================================================
Side   Pads Signals
====== ==== =================================================================================
north  16   host link, one VDD, VSS, IOVDD and IOVSS
west   20   ADC and encoder ports, one VDD, VSS, IOVDD and IOVSS
east   20   ``pwm[17:0]``, one VDD and VSS
south  16   clock, resets, test and status pins, two each of VDD, VSS, IOVDD and IOVSS
====== ==== =================================================================================

Because 18 PWM pads need at least 1,440 um and the 16 west signal pads 1,280 um, neither set fits in the 1,200 um half edge next to the south band.
The signal pads on the west and east edges are therefore packed from the south corner at a 90 um pitch with the supplies above them, and the east VDD and VSS go among the lower PWM pads next to the lanes.
The north and south pads are spread at a 120 um pitch.
Each PWM output register is placed at its own pad, and the longest pad net is budgeted.
``clk`` is at the middle of the south edge, under the clock root.
The order is written per edge in :doc:`pinout`.

Power grid
----------

The grid has three levels.

=================  ==========  ======================  ==========================================
Layer              Direction   Width and pitch, um     Role
=================  ==========  ======================  ==========================================
TopMetal1          vertical    3.0 at 75.6             core stripes, and a 15 um core ring
TopMetal2          horizontal  3.0 at 75.6             core stripes, and a 15 um core ring
Metal5             horizontal  2.0 at 30               straps over the macro rows only
Metal1             horizontal  0.44, every row         follow-pins of the standard cell rows
=================  ==========  ======================  ==========================================

The ring sits in the gap between the core and the pads and joins the ten core supply pads.
Each net has a stripe every 75.6 um on each top layer, and the VDD and VSS stripes alternate 37.8 um apart.
The Metal5 straps cross the macros' upright Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and rise to TopMetal1.
Each net has a strap every 30 um, which leaves most Metal5 tracks over the macro rows to west-to-east wires.
Signals use Metal2 to Metal5, within the Metal1 to Metal5 that the specification allows.

With the kit's sheet resistances (TopMetal1 0.021 ohm/sq, TopMetal2 0.0145 ohm/sq), one net's stripes act as a sheet of 0.021 x 75.6 / 3 = 0.53 ohm/sq upright and 0.0145 x 75.6 / 3 = 0.37 ohm/sq across.
A Metal1 rail between two stripes drops well under 1 mV.
The grid was laid out from these figures, and the sign-off IR analysis of the two workloads is its measure.

The specification limits the static drop on each rail to 2% at 1.25 times the power of each workload.
The grid is resistive and the cells draw their current at a fixed rail voltage, so the drop is proportional to the power, and at 1.25 times the power it is 1.25 times the drop at the power itself.
The sign-off analysis solves the grid at the power that the sign-off power analysis measures for the workload, so its limit there is 2% / 1.25 = 1.6% (``ir_drop_pct`` in ``signoff/lydney_mc.limits.toml``).
The analysis runs at the typical corner's 1.2 V, where 1.6% is 19.2 mV.
The chip is one level, so the whole limit belongs to it.

Two workloads are analysed, both runs of the top-level testbench whose activity the sign-off power check counts over a marked window.

* Workload (a) is a full-buffer backward pass with the interpolator and every lane running, in functional mode. The testbench run ``workload`` sends 1,020 points, 64 before motion starts and the rest while motion and the servo run, so that the backward pass never rests and its last passes walk nearly the whole buffer. The segments are 1 to 7 PU long up to point 44, which the forward pass does not pass in the run, and 1,031 to 2,039 PU from there on, where no passing limit holds a junction. Every new point therefore raises the junctions of all the long segments, and in the reference model (``model/make_cases.py``) the last pass walks 976 junctions and the 1,017 passes walk 476,855 in all. It marks a window of 20 half carriers (400 us).
* Workload (b) is scan shift of the heaviest candidate pattern with random fill, in shift mode, which is ``toggle_01``. The testbench run ``shift`` applies the pattern one byte per round on ``host_data`` and marks its window.

The table gives the results on the release 1.1 layout (commit ef9d71f) from the sign-off runs of both workloads at b231726, on the committed cases (run record "Release 1.1 layout", section "Sign-off on the committed cases").
The power is the sign-off power check's total at the typical corner.
The last column scales the VDD drop to 1.25 times the power, for comparison with the 2% of the specification.

========  =====  ===================================  ========  ===============  ===============  ========================
Workload  Mode   Activity                             Power     Worst drop, VDD  Worst drop, VSS  VDD drop at 1.25 x power
========  =====  ===================================  ========  ===============  ===============  ========================
a         func   testbench run ``workload``, seed 1,  86.68 mW  9.51 mV, 0.79%   8.17 mV, 0.68%   0.99%
                 520,135 to 920,135 ns
b         shift  testbench run ``shift``, seed 7,     57.63 mW  4.37 mV, 0.36%   3.56 mV, 0.30%   0.46%
                 ``toggle_01``, 115 to 51,285 ns
========  =====  ===================================  ========  ===============  ===============  ========================

The candidate shift patterns are ranked by the weighted transition count of their scan-in vectors, since the vector with the highest weighted transitions gives the peak scan-in power (Test Data Compression and Power Reduction Using Similarity Based Reordering Technique for Wireless Systems, Section 3.7).
For a chain vector of length l, with bit 1 shifted in first, each transition between bits j and j+1 is weighted by l - j, and the count of a pattern is the sum over the eight chains.
``scripts/rank_shift_patterns.py`` ranks the candidates in ``tests/cases/shift_candidates.txt`` at 1,279 flops, the longest chain (:doc:`pinout`), and writes the heaviest with its random fill, so the pattern has one round for each shift that loads the longest chain.
``toggle_01`` ranks first with 6,538,248 weighted transitions (``random_fill`` is third with 3,285,812), and ``make shift-pattern`` writes it to ``tests/cases/shift_pattern.hex`` as 1,279 rounds of 0xaa and 0x55 in turn, which changes every chain's scan-in on every shift.
The testbench run ``shift`` shifts that file, and CI checks that the committed file is the ranking's output.

Scan and clock tree
-------------------

The design is full scan with clock gating, inserted by the flow with ``sg13g2_sdfrbpq_1`` flops and ``sg13g2_slgcp_1`` gates.

* Eight chains. Chain k runs from the ``host_data[k]`` pad net to the ``pwm[k]`` output register and belongs to group k / 2.
* The chains must be balanced within 5%. The two chains of a group share its registers, so the four groups must hold equal register counts.
* The plan let the groups follow regions (the two lane sides, the interpolator band and the north band). Whole units were too coarse for that, because the lane alone holds about 4,300 flip-flops against a share of about 2,480, and the first placement gave chains of 216 to 2,357 flops (run record "First placement and the restated core").
* The groups are therefore balanced by register blocks, and ``lmc_core`` alone sets the group of every block. The lane and the interpolator take two group clocks each.

The group of every block, with the resulting chain lengths, is in the chain table of :doc:`pinout`.

* The 48 axis words, taken in address order, make the fine adjustment. Other lane counts need a new assignment.
* Every group now has registers in every band, so each group's tree spans most of the core. This is the cost of the change, and it shows in the clock tree below.
* The flow finds the group of each register by tracing its clock back to a group gate, splits the group at its median x into chain 2g (west) and chain 2g + 1 (east), and stitches each half north to south in strips that end on its PWM register.
* Every scan register and functional clock gate hangs below exactly one group gate. The functional gates take ``scan_en_int`` on their scan enable.
* The output registers of ``pwm[7:0]`` are clocked from the group of their chain, every other PWM register from group 1.
* No chain ends on the first stage of a synchronizer.

One tree serves all four groups.
Its skew must stay within 0.8 ns across all groups, its insertion delay within 3.5 ns from the clock pad, and hold buffers within 8% of the cell area.
The clock pad is at the middle of the south edge and the north band is about 2.3 mm away in the restated core, so the insertion estimated for 2 mm (3.4 to 3.6 ns) already sat at the limit.
``flow/cts.tcl`` therefore builds the top of the tree itself, as a trunk up the middle channel, and leaves only the branches below the trunks to the tree builder.

* Root. The ``clk`` pad drives the four group gates and the first buffer of the root branch directly, with no tree on its net. The gates sit 8 um apart at the mouth of the middle channel, 15 um above the south edge of the core and straight above the pad, with the 13 phase controller registers beside them. A tree on the pad net put two ``sg13g2_buf_16`` stages (0.27 ns at the slow corner) ahead of every register.
* Trunks. Each group clock runs from its gate up the middle channel and then across to the centre of its sinks, the registers and macros below the gate, found through the functional clock gates and the host clock mux. A centre that falls on a macro row moves into the channel. Every trunk has the same number of ``sg13g2_buf_16`` stages, one per 550 um of the longest trunk plus one, spaced evenly along its path, so the trunks match in stage count whatever their length. A stage costs about 0.12 ns, mostly the buffer's own delay, so the trunks take as few stages as their wires allow. The first stage sits beside the gate, whose own drive is weak.
* Functional clock gates and the host clock mux take the clock ahead of the end of their trunk, so that the deeper branches below them land with the rest. A gate or mux with up to 64 registers below it takes the clock one stage ahead and a larger one three stages ahead, each kind of a group through its own ``sg13g2_buf_16`` driver. The mux's own delay and tree had put the host link's pad registers 0.52 ns after the mean of the port registers in capture.
* Branches. Below the trunks, ``clock_tree_synthesis`` builds a tree on every clock net from ``sg13g2_buf_16`` on the upper levels and ``sg13g2_buf_8`` at the leaves, with leaf clusters of at most 8 sinks within 100 um, because the kit's fanout limit of 8 holds on clock nets too. A leaf drives about 40 fF, where a ``buf_8`` is 12 ps slower than a ``buf_16`` at the slow corner but loads the level above with half the input capacitance. ``repair_clock_nets`` then buffers the long wires between the builder's upper levels.
* Register wires. The builder hangs some registers straight on an upper-level net, at the end of up to 1.2 mm of wire. Every register clock wire longer than 300 um gets one ``sg13g2_buf_16`` repeater for each 400 um of its length, at least one, spaced evenly along its path. Repeaters of ``sg13g2_buf_8`` every 300 um had put the host link's pad register three stages behind its neighbours, and a span of 600 um left 0.28 ns of slew at the slow corner at global route.
* SRAM clock pins. Each SRAM takes its clock from an ``sg13g2_buf_8`` of its own beside its clock pins.
* Balance. The tree builder balances each net's own tree but not the branches of one group against each other. In up to eight rounds, each branch whose registers all arrive more than 0.4 ns before the latest register gets a chain of up to six ``sg13g2_buf_8`` at its head, one for each 0.12 ns of its gap. The balance stops at the host clock mux (run records "Clock tree balance" and "Clock tree and test-mode constraints for closure").
* Root branch. The phase controller must keep step with the groups that it steers, so its registers hang on a delay line of ``sg13g2_buf_16`` stages beside the pad. It starts with as many stages as a trunk and is lengthened until its median latency is within 0.05 ns of the median over all registers.
* Clock nets route on Metal4 and Metal5, since Metal3's resistance per micron is 2.4 times Metal4's. The clock tree stage then repairs setup and hold on the built tree, hold with a 50 ps margin.
* Skew trim. The balance works on placement estimates, which long routed wires miss by up to 0.12 ns. The ECO stage therefore measures every register's clock arrival on the extracted slow corner and gives registers more than 0.65 ns before the latest one ``sg13g2_buf_8`` stages on their leaf net, at most 8 registers to a buffer, before it repairs timing. A trim to 0.7 ns had grown to 0.79 ns at the final extraction.

In test mode the host domain hangs on the trunk of group 3 through ``lmc_clock_mux``.
In functional mode the mux selects the ``host_clk`` pad, and the host receiver's registers take their own branch from the north pad.

The tree of the build of c65599b has four trunk stages per group, 36 register-wire repeaters on 30 wires, 7 SRAM clock buffers, 49 balancing buffers, 17 stages added to the root branch (``build/cts/cts.log``), and from the ECO stage 2 moved repeaters and 515 skew-trim buffers (``build/eco/eco.log``, run record "Clock tree with margin").
Its trunks, with the centres on the die, are the following.

=====  =====  =======================  =========
Group  Sinks  Centre of the sinks, um  Trunk, um
=====  =====  =======================  =========
0      2,479  1,520, 1,019             641
1      2,476  1,520, 1,120             742
2      2,488  1,611, 1,436             1,149
3      2,473  1,520, 2,000             1,622
=====  =====  =======================  =========

The skew, insertion and hold-buffer figures of that build are in the state table of :doc:`integration`.
The first tree, before the early gate feeds, the wire repair and the balancing rounds, missed both limits (run records "First clock tree" and "Clock tree balance").

A group shifts once every 40 ns.
Scan-in uses the host data pads and scan-out the PWM pads, each with 20 ns of the group period.

Sign-off
--------

The level is ``lydney_mc``, configured in ``signoff/lydney_mc.toml``, which includes the locked limits ``signoff/lydney_mc.limits.toml``.

=========  ===================================================================================
Item       Names
=========  ===================================================================================
modes      ``func`` (main), ``shift``, ``capture``, ``bist``
corners    ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
clocks     ``core_clk``, ``host_clk``, ``adc_sclk``, ``enc_sclk``, ``shift_clk0`` to ``shift_clk3``
=========  ===================================================================================

Setup is signed off at the slow corner with OCV and hold also at the fast corner.

The specification's limits are the following.

===========================================  ========================================================
Item                                         Limit
===========================================  ========================================================
core clock                                   10 ns at ``slow_1p08V_125C``
uncertainty                                  0.3 ns setup, 50 ps hold, 5% OCV
host data and valid                          9 ns input delay on ``host_clk``
``host_ready``                               10 ns output delay on ``host_clk`` (func, bist)
ADC and encoder data                         18 ns input delay on the serial clock at its pad
PWM, serial outputs, status outputs          12 ns from clock pad to output pad
``host_ready`` in capture                    12 ns from clock pad to output pad
every port in shift                          20 ns input and output delay in the 40 ns group period
``rst_n``, ``host_rst_n``                    10 ns to their synchronizers
setpoint delivery                            128 cycles after the setpoint tick
ADC-to-PWM latency                           4 + 108 / ``LANES`` cycles
servo lanes                                  1 to 3
scan chains                                  8, balanced within 5%, in 4 groups
clock skew                                   0.8 ns across all groups
clock insertion                              3.5 ns from the pad
hold buffers                                 8% of cell area
utilization                                  52%, near-square core
signal routing                               Metal1 to Metal5
static IR drop                               1.6% per rail at the workload's power
===========================================  ========================================================
