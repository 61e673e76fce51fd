Release 1.0
===========

Release 1.0 is commit 61373b4. It is not signed off: a fresh clone does not rebuild to the layout
of the release run below, and fails two sign-off items (next section).

A fresh clone
-------------

``make signoff`` of f90faad, which is 61373b4 and its documents, ran in a fresh clone with an empty
build folder, with OpenROAD 26Q2, Yosys 0.69+post and KLayout 0.30.8. The layout built from
synthesis to GDS in about two hours. Workload (a) ended:

.. code-block:: text

   FAIL  clocks       37 of 38 items passed
           fail port_skew/capture/slow_1p08V_125C/core_clk: 0.52138 ns (at most 0.5), u_core.u_host_link.data_q[0]$_DFF_PN0_/CLK at 3.308, mean 2.787; 1 of 55 port registers over
   FAIL  record       24 of 25 items passed
           fail excepted_endpoints: 42115, recorded as 42119 (within 0.02)
   SIGNOFF FAIL lydney_mc-a (not signed off): 28 passed; failed: clocks, record

Every other check of workload (a) passed, DRC and LVS among them (setup +0.340 ns, hold
+0.046 ns, 93.89 mW). Workload (b) failed the same two items and passed the rest (52.91 mW, drop
0.35% on VDD). The own checks, the netlist simulations and the views passed. ``make signoff``
ended ``signoff: 2 steps failed: sign-off, workload a sign-off, workload b``.

The two builds are different layouts. The fresh clone's ECO stage added 51 skew-trim buffers, on
235 registers of 44 nets in its first round, and the layout has 1,310,474 um2 of cells and 2,024
hold buffers. The release run below has 43 trim buffers, 1,310,363 um2 and 2,018 hold buffers. The
release run's clone was built at 74fbab6 and brought forward, so it never showed what the
release commit itself builds to.

``make check-layout`` timed the slow and the fast corner on the typical extraction
(``build/final/lydney_mc.spef``). On each corner's own extraction, with the capacitance scaled as
sign-off scales it, the fresh clone's layout gives:

=====================  =======  =====================  ====================
Figure                 Limit    typical extraction     corner's extraction
=====================  =======  =====================  ====================
insertion, slow        3.5 ns   3.44 ns                3.56 ns, not met
skew, slow             0.8 ns   0.74 ns                0.79 ns
skew, fast             0.8 ns   0.48 ns                0.44 ns
=====================  =======  =====================  ====================

The latest register at the slow corner is ``u_core.g_lane[0].u_lane.final_axis[2]``, behind the
ECO stage's clock slew buffer. These misses stood in ``signoff/pending`` until the layout of
c65599b, which meets them (``signoff_run_c65599b.rst``).

The release run
---------------

``make signoff`` of 61373b4 ran in a clone of the repository with the lock folder beside it. The
clone was made at 74fbab6, and ``make gds`` built every stage there from synthesis; a working
build of the same inputs gave byte-identical stage reports and final DEF
(``signoff_run_74fbab6.rst``). The clone was then brought to ad7786a, whose ECO stage (clock slew
step) remade the ECO, test-mode ECO, final and GDS stages, and then to 61373b4, which changes no
stage input (the sign-off record and two report scripts), so ``make signoff`` remade nothing before
the sign-off runs. The sign-off run of workload (a) took from 16:36 to 17:36 UTC and that of workload (b) from 17:36 to
18:38 UTC, and the whole ``make signoff`` from 16:36:07 to 18:47:28 UTC (2 hours 11 minutes),
ending ``signoff: 0 steps failed``.

Workload (a):

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  clocks       38 of 38 items passed
   PASS  electrical   37 of 37 items passed
   PASS  drc          3 of 3 items passed, 3497 s
   PASS  lvs          24 of 24 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS lydney_mc-a: 30 passed; not applicable: frozen, rebuilt, levels, faults

Workload (b), the scan-shift variant (``-D workload=b``):

.. code-block:: text

   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3532 s
   PASS  record       25 of 25 items passed
   SIGNOFF PASS lydney_mc-b: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

Sign-off timing, workload (a), worst of each mode (``runs/timing_release_1_0.rst`` has every
mode and corner with its worst path):

=======  ===================  =================  =================
Mode     setup, slow (ns)     hold, slow (ns)    hold, fast (ns)
=======  ===================  =================  =================
func     +0.343               +0.234             +0.045
shift    +2.193               +0.180             +0.045
capture  +0.343               +0.180             +0.045
bist     +0.343               +0.249             +0.045
=======  ===================  =================  =================

No endpoint fails in any mode or corner.

================================  ======================================================
Figure                            Release run
================================  ======================================================
power, workload (a)               93.85 mW (typical corner, func, ``test=workload``)
static drop, workload (a)         VDD 0.85% (10.2 mV at a tree buffer at 1,892, 1,698 um); VSS 0.70% (8.37 mV)
power, workload (b)               52.90 mW (typical corner, shift, ``test=shift,seed=7``)
static drop, workload (b)         VDD 0.35% (4.19 mV at ``wire11833``); VSS 0.29% (3.51 mV)
cell area                         1.310 mm2 of standard cells, 57,651 cells after synthesis
wire length                       4.96 m
DRC                               863 KLayout rules and density, no marker
LVS                               24 of 24 items
================================  ======================================================

The drop maps are ``ir_map_vdd_a.png``, ``ir_map_vss_a.png``, ``ir_map_vdd_b.png`` and
``ir_map_vss_b.png``, drawn by ``scripts/ir_map.py`` from the sign-off command's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of this run (red is each map's worst drop).

Own checks
----------

``make check-layout`` on the final database:

.. code-block:: text

   clock_skew_slow      0.74 ns   0.80 ns          PASS  9750 registers, u_core.u_point_buffer.point_ram0.read_data[40]$_DFF_PN0_/CLK to u_core.g_lane[0].u_lane.final_axis[2]$_DFF_PN0_/CLK
   clock_insertion      3.44 ns   3.50 ns          PASS  clk port to u_core.g_lane[0].u_lane.final_axis[2]$_DFF_PN0_/CLK
   adc_sclk_pad_delay   8.03 ns   12.00 ns         PASS  clk port to adc_sclk through u_core.u_capture.adc_sclk$_DFFE_PN0P_
   enc_sclk_pad_delay   8.13 ns   12.00 ns         PASS  clk port to enc_sclk through u_core.u_capture.enc_sclk$_DFFE_PN0P_
   hold_buffer_area     2.52%     8.00%            PASS  32991 of 1310363 um2 of standard cells, 2018 named hold, 1999 delay cells
   core_utilization     37.1%     none             INFO  cells over 3.536 mm2 free of macros and halos, report only; cells and macros fill 54.1% of the core
   scan_chain_balance   0.32%     5.00%            PASS  8 chains of 1236 to 1240 flops, 9902 scan flops each on one chain
   clock_skew_fast      0.48 ns   0.80 ns          PASS  9750 registers, u_core.u_capture.adc_shift[96]$_DFFE_PN0P_/CLK to u_core.u_interpolator.length[12]$_DFFE_PN0P_/CLK

``make check-netlist`` and the self-tests:

.. code-block:: text

   scan: chain 0 group 0 length 1240: 2489 bits compared at pwm[0], 1241 of them random
   scan: chain 1 group 0 length 1239: 2490 bits compared at pwm[1], 1242 of them random
   scan: chain 2 group 1 length 1238: 2491 bits compared at pwm[2], 1243 of them random
   scan: chain 3 group 1 length 1238: 2491 bits compared at pwm[3], 1243 of them random
   scan: chain 4 group 2 length 1237: 2492 bits compared at pwm[4], 1244 of them random
   scan: chain 5 group 2 length 1237: 2492 bits compared at pwm[5], 1244 of them random
   scan: chain 6 group 3 length 1237: 2492 bits compared at pwm[6], 1244 of them random
   scan: chain 7 group 3 length 1236: 2493 bits compared at pwm[7], 1245 of them random
   NETSIM PASS scan
   bist: bist_done rose at core edge 10250, bist_fail first seen at edge 0 (0 for never), 0 host bytes taken
   NETSIM PASS bist
   bist: 39 s, log in /var/cache/lydney_mc/release/build/netsim/bist/bist.log
   reset: 9001 samples of 26 outputs after the power-up reset
   NETSIM PASS reset
   capture: 9902 scan bits compared, 0 mismatches, 0 unmapped
   capture: 13 unscanned phase controller bits compared by probe, 0 mismatches

The bad inputs of the netlist checks (``make check-netlist-selftest``) each failed as expected.

``make views`` and ``make views-selftest`` passed: every view check (GDS byte for byte, LEF, the
three Liberty models, their order, both netlists, the three SPEF files, the four SDC files), and
each of the six broken copies failed the check that it names (``doc/integration.rst``).

Open items
----------

The release run left nothing in ``signoff/pending``. What else was left is listed here with its
figure.

* Margins. Skew is 0.74 ns at the slow corner against 0.8 ns and insertion 3.44 ns against 3.5 ns,
  both at ``final_axis[2]``, which took a clock slew buffer in the ECO stage. The skew trim works
  on the parasitics of the routed database before the ECO reroutes, and the trimmed window of
  0.7 ns grew to 0.74 ns at the final extraction.
* The ECO stage touches the clock tree: 2 slew buffers and 43 skew-trim buffers on leaf nets. The
  tree stage alone did not meet skew and clock slew, because its balance works on placement
  estimates that long routed clock wires miss by up to 0.12 ns.
* Flow against sign-off. Hold at the fast corner agrees within 16 ps; setup at the slow corner is
  about 0.25 ns more pessimistic in the flow, because the flow reads revision 0.1.4 of the kit's
  standard-cell Liberty and sign-off the platform's revision 0.1.3 (``signoff_run_74fbab6.rst``).
  Aligning them changes every stage from synthesis and has not been run.
* Workload (b)'s recorded figures in ``runs/signoff.csv`` come from a ``--record --only`` run on
  the database of 74fbab6, since its full run there was stopped for want of memory.
* The GDS of two builds of the same inputs differs byte for byte (the DEF is identical); no layout
  XOR of the two has been run.
* The stricter antenna deck of the kit's notes (diodes counted only where a lower metal joins
  them) has not been run on the GDS; the sign-off ``antenna`` check passes.
* One mutant survives (the lost reset of the lane register ``work_d``; see the README).
* The kit's fast Liberty of the SRAMs is characterized at -55 C and stands in for -40 C.
