Pinout and scan chains
======================

Lydney-MC has 72 pads: 54 signal pads, five core VDD and five VSS pads, and four IOVDD and four
IOVSS pads. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The pinout is
that of the predecessor part, so the edge of every signal is fixed: host link on the north,
current-sense ADC and encoder ports on the west, gate-driver PWM on the east, and clock, reset
and test pins on the south.

The die is 3,039.36 x 3,039.12 um. Every pad cell is 80 um wide and 180 um deep and stands
140 um inside the die edge. Its 70 um bond pad lies in front of it, between 70 and 140 um from
the die edge, and carries the port's only pin.

Pad order
---------

Positions are counted from the south corners. On the west and east edges position 1 is the pad
next to the south corner and the count runs north. On the south and north edges position 1 is the
pad at the west end and the count runs east. The instance name of a signal pad is ``pad_<port>``,
with the bit index appended for a bus (``pad_pwm_0``). A supply pad is named
``pad_<supply>_<edge>_<n>``, with n counting that supply's pads on the edge in the same direction
from 0. The centre is the pad's centre along its edge, measured from the south-west die corner
(x on the south and north edges, y on the west and east edges). The flow places the pads on a
fixed pitch in the order of ``flow/pads.tcl``, and the centres below are those of the final
database of the run of 02bbfc8.

We pack the west and east signal pads from the south corner, because the capture receivers, the
lanes and the PWM registers they serve sit in the south band. The supply pads of those edges go
above the signal pads, except that the east VDD and VSS sit among the lower PWM pads, next to the
lanes. Even so, the 18 PWM pads reach well past the middle of the east edge, so each PWM output
register is placed at its own pad. The east edge has no I/O supply pads, so its 18 output drivers are fed
through the pad ring, the nearest IOVDD and IOVSS pads being those at the east end of the south
edge.

``clk`` is at position 8 of the south edge, beside the centre line and under the clock root, with
a VDD and VSS pair on each side.

South edge (west to east)

=========  ========================  ==============  ===================  ==============
Position   Instance                  Port            Cell                 Centre, um
=========  ========================  ==============  ===================  ==============
1          ``pad_iovdd_south_0``     IOVDD           sg13g2_IOPadIOVdd    620
2          ``pad_iovss_south_0``     IOVSS           sg13g2_IOPadIOVss    740
3          ``pad_rst_n``             ``rst_n``       sg13g2_IOPadIn       860
4          ``pad_test_mode``         ``test_mode``   sg13g2_IOPadIn       980
5          ``pad_scan_en``           ``scan_en``     sg13g2_IOPadIn       1,100
6          ``pad_vdd_south_0``       VDD             sg13g2_IOPadVdd      1,220
7          ``pad_vss_south_0``       VSS             sg13g2_IOPadVss      1,340
8          ``pad_clk``               ``clk``         sg13g2_IOPadIn       1,460
9          ``pad_vdd_south_1``       VDD             sg13g2_IOPadVdd      1,580
10         ``pad_vss_south_1``       VSS             sg13g2_IOPadVss      1,700
11         ``pad_bist_en``           ``bist_en``     sg13g2_IOPadIn       1,820
12         ``pad_fault_n``           ``fault_n``     sg13g2_IOPadOut16mA  1,940
13         ``pad_bist_done``         ``bist_done``   sg13g2_IOPadOut16mA  2,060
14         ``pad_bist_fail``         ``bist_fail``   sg13g2_IOPadOut16mA  2,180
15         ``pad_iovss_south_1``     IOVSS           sg13g2_IOPadIOVss    2,300
16         ``pad_iovdd_south_1``     IOVDD           sg13g2_IOPadIOVdd    2,420
=========  ========================  ==============  ===================  ==============

West edge (south to north)

=========  ========================  ===============  ===================  ==============
Position   Instance                  Port             Cell                 Centre, um
=========  ========================  ===============  ===================  ==============
1          ``pad_adc_sclk``          ``adc_sclk``     sg13g2_IOPadOut16mA  410
2          ``pad_adc_cnv``           ``adc_cnv``      sg13g2_IOPadOut16mA  500
3 to 8     ``pad_adc_sdo_0`` to 5    ``adc_sdo[0]``   sg13g2_IOPadIn       590 to 1,040
           (ascending)               to ``[5]``
9          ``pad_enc_sclk``          ``enc_sclk``     sg13g2_IOPadOut16mA  1,130
10         ``pad_enc_cs_n``          ``enc_cs_n``     sg13g2_IOPadOut16mA  1,220
11 to 16   ``pad_enc_sdo_0`` to 5    ``enc_sdo[0]``   sg13g2_IOPadIn       1,310 to 1,760
           (ascending)               to ``[5]``
17         ``pad_vdd_west_0``        VDD              sg13g2_IOPadVdd      1,850
18         ``pad_vss_west_0``        VSS              sg13g2_IOPadVss      1,940
19         ``pad_iovdd_west_0``      IOVDD            sg13g2_IOPadIOVdd    2,030
20         ``pad_iovss_west_0``      IOVSS            sg13g2_IOPadIOVss    2,120
=========  ========================  ===============  ===================  ==============

East edge (south to north)

=========  ========================  ===============  ===================  ==============
Position   Instance                  Port             Cell                 Centre, um
=========  ========================  ===============  ===================  ==============
1 to 3     ``pad_pwm_0`` to 2        ``pwm[0]``       sg13g2_IOPadOut16mA  410 to 590
           (ascending)               to ``[2]``
4          ``pad_vdd_east_0``        VDD              sg13g2_IOPadVdd      680
5          ``pad_vss_east_0``        VSS              sg13g2_IOPadVss      770
6 to 20    ``pad_pwm_3`` to 17       ``pwm[3]``       sg13g2_IOPadOut16mA  860 to 2,120
           (ascending)               to ``[17]``
=========  ========================  ===============  ===================  ==============

North edge (west to east)

=========  ========================  ================  ===================  ==============
Position   Instance                  Port              Cell                 Centre, um
=========  ========================  ================  ===================  ==============
1 to 4     ``pad_host_data_0`` to 3  ``host_data[0]``  sg13g2_IOPadIn       620 to 980
           (ascending)               to ``[3]``
5          ``pad_iovdd_north_0``     IOVDD             sg13g2_IOPadIOVdd    1,100
6          ``pad_vdd_north_0``       VDD               sg13g2_IOPadVdd      1,220
7          ``pad_host_clk``          ``host_clk``      sg13g2_IOPadIn       1,340
8          ``pad_vss_north_0``       VSS               sg13g2_IOPadVss      1,460
9          ``pad_host_valid``        ``host_valid``    sg13g2_IOPadIn       1,580
10         ``pad_host_ready``        ``host_ready``    sg13g2_IOPadOut16mA  1,700
11         ``pad_host_rst_n``        ``host_rst_n``    sg13g2_IOPadIn       1,820
12         ``pad_iovss_north_0``     IOVSS             sg13g2_IOPadIOVss    1,940
13 to 16   ``pad_host_data_4`` to 7  ``host_data[4]``  sg13g2_IOPadIn       2,060 to 2,420
           (ascending)               to ``[7]``
=========  ========================  ================  ===================  ==============

The ranges step by the edge's pitch, 90 um on the west and east edges and 120 um on the south and
north edges.

Scan chains
-----------

There are eight chains in four shift groups, two chains per group. Chain k starts at the
``host_data[k]`` pad input net and ends on the output register of ``pwm[k]``, which drives its pad
directly, so the scan-out needs no multiplexer. The flow splits the registers of a group at their
median x, the west half into chain 2g and the east half into chain 2g + 1, and stitches each half
north to south in strips. The output registers of ``pwm[0]`` to ``pwm[7]`` are clocked by the
group clock of their chain, and every other PWM register by the PWM group clock.

The lengths are those of the scan stage of d6fef5a (``build/scan/chains.txt``). The axis words are
numbered 8a + n for word n of axis a.

=======  =====  ================  ============  =====  ==============================================
Chain    Group  Scan-in pin       Scan-out pin  Flops  Register blocks (one lane)
=======  =====  ================  ============  =====  ==============================================
0        0      ``host_data[0]``  ``pwm[0]``    1,275  capture, lane input registers and held
                                                       setpoints, axis words 6 to 47, core reset
                                                       and ``bist_en`` synchronizers, ``bist_mode``
1        0      ``host_data[1]``  ``pwm[1]``    1,275  as chain 0
2        1      ``host_data[2]``  ``pwm[2]``    1,279  lane sequencer, multiplier and write-back,
                                                       PWM, configuration, axis word 5
3        1      ``host_data[3]``  ``pwm[3]``    1,279  as chain 2
4        2      ``host_data[4]``  ``pwm[4]``    1,272  interpolator, point buffer (SRAM read
                                                       registers included), memory BIST, axis
                                                       words 1 to 4
5        2      ``host_data[5]``  ``pwm[5]``    1,271  as chain 4
6        3      ``host_data[6]``  ``pwm[6]``    1,274  interpolator point store and divider, host
                                                       link (both clock domains), packet decoder,
                                                       planner, axis word 0
7        3      ``host_data[7]``  ``pwm[7]``    1,274  as chain 6
=======  =====  ================  ============  =====  ==============================================

The first register takes the scan-in pin, and the last drives the scan-out pad. The names are the
instance names of the final netlist.

=======  =========================================================================  ======================================================
Chain    First register                                                             Last register
=======  =========================================================================  ======================================================
0        ``u_core.g_lane[0].u_lane.g_axis_config[2].g_word[0].word[20]$_DFF_PN0_``  ``u_core.u_pwm.g_output[0].output_register$_DFF_PN0_``
1        ``u_core.u_capture.start_high[2]$_DFF_PN1_``                               ``u_core.u_pwm.g_output[1].output_register$_DFF_PN0_``
2        ``u_core.g_lane[0].u_lane.config_address[6]$_DFF_PN0_``                    ``u_core.u_pwm.g_output[2].output_register$_DFF_PN0_``
3        ``u_core.u_pwm.evt_compare_missed$_DFF_PN0_``                              ``u_core.u_pwm.g_output[3].output_register$_DFF_PN0_``
4        ``u_core.u_interpolator.speed[15]$_DFFE_PN0P_``                            ``u_core.u_pwm.g_output[4].output_register$_DFF_PN0_``
5        ``u_core.u_interpolator.deadline_count[4]$_DFFE_PN0P_``                    ``u_core.u_pwm.g_output[5].output_register$_DFF_PN0_``
6        ``u_core.u_planner.u_arith.count[1]$_DFFE_PN0P_``                          ``u_core.u_pwm.g_output[6].output_register$_DFF_PN0_``
7        ``u_core.u_interpolator.u_divider.divisor[9]$_DFFE_PN0P_``                 ``u_core.u_pwm.g_output[7].output_register$_DFF_PN0_``
=======  =========================================================================  ======================================================

The group of each register block is set in ``lmc_core`` alone, so another stitching changes the
first registers and the lengths but not the groups. The 13 phase controller registers in
``lmc_clock_reset`` run on the ungated root branch and are the only registers outside the chains.

Scan test
---------

The tester drives ``clk`` at 100 MHz and holds ``test_mode`` high and ``bist_en`` low from before
the release of ``rst_n`` to the end of the test.

* In test mode the host domain is clocked from group 3, so ``host_clk`` is not used and may stand
  still, and ``host_rst_n`` has no effect.
* ``rst_n`` drives every reset net directly, bypassing the synchronizers, so scan data can never
  reset a register. It must stay high through shift and capture.
* After the release every group clock is stopped. Edges are counted from the release. Edge 1 is
  the first core edge that sees ``rst_n`` high, which is the first edge after the pin rises or the
  second when the first misses recovery, so the tester releases ``rst_n`` soon after a core edge.

Each group pulses once in every four-cycle round, 10 ns after the group before it, so a group
shifts once every 40 ns.

=====  ========  =============================================
Group  Chains    Shift edges
=====  ========  =============================================
0      0, 1      4m + 3
1      2, 3      4m, the sampling edges of ``scan_en``
2      4, 5      4m + 1
3      6, 7      4m + 2
=====  ========  =============================================

* ``scan_en`` is taken only at the sampling edges 4m (m = 1, 2, ...). The tester changes it at
  most 20 ns after a sampling edge, as it does the scan-in pins of group 1, and holds it until the
  next sampling edge, which takes it.
* Shift starts when ``scan_en`` high is taken at a sampling edge T. The internal scan enable
  (``scan_en_int``) rises at T + 1, no group pulses at T + 2, and group 0 pulses first at T + 3.
* Chain k shifts at the edges of group k / 2 (integer division). It takes ``host_data[k]`` at
  those edges and shows its last register on ``pwm[k]``, which changes at no other edge. Each pin
  has 20 ns of the 40 ns group period, so a scan-in must be valid at most 20 ns after the previous
  edge of its group, and a scan-out is valid at most 20 ns after its group's edge.
* A chain of n flops is loaded, and its previous contents unloaded, in n pulses of its group, that
  is in 4n core cycles.
* Capture follows when ``scan_en`` low is taken at a sampling edge S. Group 1 still shifts at S,
  group 2 at S + 1 and group 3 at S + 2, which completes the round, and ``scan_en_int`` falls after
  S + 2. No group pulses at S + 3. All four groups pulse once at S + 4 with ``scan_en_int`` low.
  This is the one common capture edge.
* Every group then stays stopped until ``scan_en`` high is taken. S + 4 is itself a sampling edge,
  so with ``scan_en`` already high there, shift resumes with group 0 at S + 7.

A change of ``scan_en`` between two sampling edges has no effect until the next one, so the start
of shift and the capture edge are both known to the core cycle.

Patterns must respect the following.

* Every pattern loads ``bist_mode`` (``u_core.u_clock_reset.bist_mode``, chain 1) with 0. The
  capture constraints hold it at 0, so a capture with a 1 there is not timed.
* In shift every macro enable, functional and BIST, is forced low, so the macros never see scan
  data as an access. In capture the enables and ``A_BIST_EN`` come from scanned registers, so the
  capture edge can access a macro. The read registers behind ``DOUT`` then capture data that a
  pattern generator must treat as unknown.
* ``host_valid``, ``adc_sdo`` and ``enc_sdo`` are deselected in shift. In capture they and
  ``host_data`` have an input delay of at most 4.5 ns (45% of the period) on ``clk``.
