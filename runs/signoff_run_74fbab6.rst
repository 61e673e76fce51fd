Sign-off run of 74fbab6: clock wires, SRAM read data, test_mode, skew trim
==========================================================================

The closure run of 737f73a (``closure_run.rst``) passed slack, DRC and LVS and left four misses:
clock slew of 401 ps at 7 register clock pins, three electrical classes, and our own skew check at
1.00 ns against 0.8 ns at the slow corner. This run puts one fix at the cause of each into the flow
(commit 7021500) and runs both workloads through the whole sign-off (commit 74fbab6).

Causes and fixes
----------------

Clock slew. The seven pins sat on upper-level nets of the tree (``clknet_5_15__leaf_clock_trunk0_4_net``
and others), which the tree builder had hung straight on a register at the end of a wire of up to
0.9 mm. Measured on the routed database of 737f73a at the slow corner, with the ECO's extraction:

.. code-block:: text

   slew 0.484 u_core.g_lane[0].u_lane.target_position[163]$_DFFE_PN0P_/CLK  clknet_5_15__leaf_clock_trunk0_4_net
   slew 0.472 u_core.g_lane[0].u_lane.target_position[64]$_DFFE_PN0P_/CLK   clknet_5_14__leaf_clock_trunk0_4_net
   slew 0.458 u_core.u_mbist.bist_addr[4]$_DFFE_PN0P_/CLK                   clknet_6_38__leaf_clock_trunk2_4_net_regs
   slew 0.409 u_core.g_lane[0].u_lane.final_axis[2]$_DFF_PN0_/CLK            clknet_6_7__leaf_clock_trunk1_4_net

The tree stage now puts repeaters on every register clock wire longer than 300 um (``flow/cts.tcl``,
LONG CLOCK WIRES TO REGISTERS): 46 repeaters on 30 wires. A first version repeated every clock
wire over 300 um, tree buffers included: 393 repeaters on 248 wires, and the tree stage's latest
register went from 3.02 to 4.23 ns against the 3.5 ns insertion limit. It was stopped in the tree
stage and not kept.

``pad_test_mode/p2c`` at 1.695 ns. The functional constraints hold ``test_mode`` at 0, and
repair_design leaves a constant net alone; the pad drove 16 loads over 2.2 mm (0.55 pF estimated).
The tree stage now frees ``test_mode`` for repair_design, as it already freed the held registers.

SRAM read data up to 81.9 fF against 64 fF. ``point_ram2`` ``A_DOUT[5]`` drove one read register
260 um away; the placement estimate gave 50 fF, the routed wire 82 fF at the slow corner.
repair_design does not buffer a net that a macro drives. The tree stage now puts a ``buf_4`` at the
macro pin of every macro output net that spans more than 100 um: 85 buffers.

Fanout 19 at ``clone_1_clock_trunk0_4``. Timing repair in the tree stage had cloned the last trunk
buffer of group 0. Every ``repair_timing -setup`` after placement now runs with
``-skip_gate_cloning``.

Skew 1.00 ns at the slow corner. The earliest register, ``u_bist_sync.stage1`` at 2.38 ns, hangs on
a level-5 net of group 0 rather than a leaf, and the latest, the lane's ``decoded_axis`` leaf at
3.37 ns, sits at the end of a 420 um wire from its level-6 buffer. The tree stage balances on
placement estimates, which such wires miss by up to 0.12 ns. The ECO stage now trims the skew on
the extracted slow corner before its repair (``flow/eco.tcl``, CLOCK SKEW TRIM): registers more
than 0.7 ns before the latest one get ``buf_8`` stages on their leaf net, at most 8 registers to a
buffer. In this run it found 193 registers on 38 nets, then 16 on 4, and added 43 buffers.

The ECO stage now also uses the lost-wire rule of the test-mode ECO (a net whose pins are unchanged
but whose wire an undone insertion removed is routed again); the rule moved into
``flow/eco_cells.tcl`` for both.

Flow figures
------------

The flow ran from the tree stage in a working build, over the placement of 737f73a, whose inputs
the commit does not change. A clean clone of 74fbab6, built from synthesis with ``make gds``, gave
byte-identical reports at every stage (``cts/figures.rpt``, ``grt/figures.rpt``,
``grt/capture_after.rpt``, ``eco/func_after.rpt``, ``eco_test/capture_after.rpt``,
``eco_test/shift_after.rpt``, ``final/figures.rpt``, ``final/hold.rpt``) and a byte-identical
final DEF.

=============================================  ==============  ==============
Figure                                         run of 737f73a  run of 74fbab6
=============================================  ==============  ==============
tree stage, latest register, estimate (ns)     3.00            3.02
tree stage, skew buffers                       74              66
global route, latest register (ns)             3.16            3.20
global route, overflow                         0               0
ECO, slow setup before repair (ns)             -0.153          -0.144
ECO, latest register, extracted slow (ns)      3.49            3.47
ECO, skew trim buffers                         none            43
final, flow's slow setup / fast hold (ns)      +0.106/-0.006   +0.088/+0.029
=============================================  ==============  ==============

Own layout figures (``make check-layout`` on the final database of this run):

.. code-block:: text

   clock_skew_slow      0.66 ns   0.80 ns  PASS  9750 registers, u_core.u_point_buffer.point_ram0.read_data[40]$_DFF_PN0_/CLK to u_core.g_lane[0].u_lane.target_position[163]$_DFFE_PN0P_/CLK
   clock_insertion      3.36 ns   3.50 ns  PASS  clk port to u_core.g_lane[0].u_lane.target_position[163]$_DFFE_PN0P_/CLK
   adc_sclk_pad_delay   8.03 ns   12.00 ns PASS
   enc_sclk_pad_delay   8.12 ns   12.00 ns PASS
   hold_buffer_area     2.51%     8.00%    PASS  32861 of 1310213 um2 of standard cells
   scan_chain_balance   0.32%     5.00%    PASS  8 chains of 1236 to 1240 flops
   clock_skew_fast      0.48 ns   0.80 ns  PASS

The latest register is now ``target_position[163]``, one of the registers that took repeaters:
insertion is 0.14 ns inside its limit.

Sign-off
--------

``make signoff`` ran in the working build with ``SIGNOFF_ARGS=--record`` (``build/signoff``).
Workload (a): ``SIGNOFF FAIL``, 27 passed. ``electrical`` failed only on its five pending rows,
under which nothing failed any more; ``clocks`` stayed open on its pending row with 2 of 9,915
register clock pins over the limit:

.. code-block:: text

   OPEN  clocks       34 of 38 items passed
         fail slew/func/typ_1p20V_25C: 209.7 ps (at most 150), u_core.g_lane[0].u_lane.held_position[166]$_DFF_PN0_/CLK; 2 of 9915 pins over
   FAIL  electrical   37 of 42 items passed
         fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   PASS  slack        78 of 78 items passed
   PASS  drc          3 of 3 items passed, 3663 s
   PASS  lvs          24 of 24 items passed
   PASS  ir           2 of 2 items passed   (VDD 0.854 %, 10.2 mV; VSS 0.697 %, 8.37 mV)
   PASS  power        4 of 4 items passed   (93.85 mW)
   N/A   record       23 figures were written to runs/signoff.csv, not compared

On the extracted slow corner the two pins stand at 0.286 ns (``held_position[166]``, on the last
segment of a repeated wire) and 0.258 ns (``final_axis[2]``). Commit f554292 gives every register
clock pin over 0.15 ns at the slow corner a ``buf_8`` in the ECO stage, ahead of the skew trim.
ad7786a empties ``signoff/pending``.

Workload (b) ran side by side with (a) and was stopped by the kernel (out of memory: its sign-off
process held 10 GB while both runs' DRC decks ran); ``make signoff`` now runs the two in turn. Its
recorded figures (52.89 mW) come from ``signoff run -D workload=b --record --only`` with every check
that gives a recorded figure, on the same database.

Flow against sign-off
---------------------

The final stage times each mode in a session of its own on the corner parasitics of the flow's
extraction (``build/final/*.rpt``); sign-off figures are the worst of each mode's items.

=======  ========================  ========================  ========================
Mode     slow setup, flow / s-o    slow hold, flow / s-o     fast hold, flow / s-o
=======  ========================  ========================  ========================
func     +0.088 / +0.344           +0.188 / +0.234           +0.029 / +0.045
shift    +1.670 / +2.176           +0.124 / +0.180           +0.029 / +0.045
capture  +0.088 / +0.344           +0.124 / +0.180           +0.029 / +0.045
bist     +0.088 / +0.344           +0.220 / +0.249           +0.029 / +0.045
=======  ========================  ========================  ========================

Fast hold agrees within 16 ps. Slow setup does not: on the same path (``step[3]`` to
``point_value[26]``) the flow gives +0.088 ns and sign-off +0.365 ns, with the data path 0.28 ns
slower in the flow. A session of the flow with the slow corner alone gives +0.088 ns again, so it
is not the two corners of one session. The Liberty files differ: the flow reads the kit's
``libs.ref`` copy of the standard cells (revision 0.1.4), and sign-off reads the OpenROAD
platform's copy (revision 0.1.3), which differ in 2,592 lines, capacitance ranges among them. The
flow is therefore pessimistic on setup by about 0.25 ns. Reading the platform's Liberty in the flow
would change every stage from synthesis and has not been run.
