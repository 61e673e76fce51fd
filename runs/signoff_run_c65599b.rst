Sign-off run of c65599b
=======================

The layout of c65599b carries the tree and ECO changes of ``clock_tree_margin.rst``. It was built
twice from empty build folders on one machine, with 6 threads in every stage: in the working
checkout and in a fresh clone. Both builds wrote the same stage reports, the same databases from
the floorplan on, and the same final DEF and netlist. Their GDS files differed in byte order only:
the metal fill's tiling processor handed its tiles in from two threads in no fixed order. 098adab
sorts the tiles. Two GDS runs after that fix gave the same bytes as each other and as the working
build's new GDS, and an XOR of that GDS against the signed-off one (KLayout, every layer) found no
difference.

Tools, as ``make signoff`` now prints them: OpenROAD 26Q2, Yosys 0.69+post (git sha1 v0.69),
KLayout 0.30.8, Icarus Verilog 13.0, Verilator 5.046, signoff 1.6d, standard-cell Liberty 0.1.4 in
``$PDK_ROOT`` for the flow and the own checks.

What ran
--------

In the fresh clone, on its GDS:

* ``signoff run -D workload=a --record``, every check, from 04:17 to 06:08 UTC (the DRC deck
  alone took 6,633 s while the other runs below shared the machine).
* ``signoff run -D workload=b --record --only`` with every check that gives a recorded figure
  (lock, design, bench, size, placement, routing, antenna, power, ir, corners, parasitics, slack,
  clocks, electrical, sdc, constrained, exceptions, goals), from 05:49 UTC, and the same for
  workload (a) into a folder of its own. ``signoff/pending`` was emptied in the clone before these
  two runs.

In the working build, whose final DEF and netlist equal the clone's: ``make check-layout``,
``check-layout-selftest``, ``check-netlist``, ``check-netlist-selftest``, ``views`` and
``views-selftest``.

Results
-------

Workload (a), the full run (lines from its log):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  bench        12 of 12 items passed, 37 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 119 s
   PASS  grid         11 of 11 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  crossings    16 of 16 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  parasitics   3 of 3 items passed, 234 s
   PASS  electrical   37 of 37 items passed, 250 s
   PASS  corners      18 of 18 items passed, 260 s
   PASS  slack        78 of 78 items passed, 260 s
   PASS  macros       11 of 11 items passed, 379 s
   FAIL  clocks       38 of 39 items passed, 521 s
   PASS  exceptions   3 of 3 items passed, 521 s
   PASS  sdc          43 of 43 items passed, 522 s
   PASS  constrained  33 of 33 items passed, 530 s
   PASS  gatesim      16 of 16 items passed, 1071 s
   PASS  routing      6 of 6 items passed, 1085 s
   PASS  power        4 of 4 items passed, 1215 s
   PASS  ir           2 of 2 items passed, 1437 s
   PASS  rtl          6 of 6 items passed, 1560 s
   PASS  mutants      2 of 2 items passed, 1619 s
   PASS  lvs          24 of 24 items passed, 2537 s
   PASS  drc          3 of 3 items passed, 6633 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lydney_mc-a (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, rebuilt, levels, faults

``clocks`` and ``record`` failed on one item each, and only on a row of ``signoff/pending``: the
rows for port skew in capture and for the excepted endpoints, which the layout of f90faad had
missed. Nothing failed under them any more, and the command asks for such a row to be removed.
Every port-skew item passed (worst 0.269 ns against 0.5 ns). Every other check passed, DRC and LVS
among them. With the rows removed, ``clocks`` passed 38 of 38 items in both runs below. This run
is therefore no ``SIGNOFF PASS``, and the layout has no other miss.

Workload (a), checks with recorded figures, and workload (b):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        12 of 12 items passed, 34 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 96 s
   PASS  parasitics   3 of 3 items passed, 450 s
   PASS  electrical   37 of 37 items passed, 450 s
   PASS  slack        78 of 78 items passed, 452 s
   PASS  corners      18 of 18 items passed, 453 s
   PASS  routing      6 of 6 items passed, 547 s
   PASS  clocks       38 of 38 items passed, 718 s
   PASS  exceptions   3 of 3 items passed, 718 s
   PASS  sdc          43 of 43 items passed, 719 s
   PASS  constrained  33 of 33 items passed, 719 s
   PASS  power        4 of 4 items passed, 806 s
   PASS  ir           2 of 2 items passed, 1074 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL lydney_mc-a (not signed off): 18 passed; not applicable: record; not run: coverage, mutants, gatesim, equiv, rtl, structure, crossings

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        12 of 12 items passed, 36 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 105 s
   PASS  parasitics   3 of 3 items passed, 434 s
   PASS  electrical   37 of 37 items passed, 436 s
   PASS  power        3 of 3 items passed, 438 s
   PASS  corners      18 of 18 items passed, 440 s
   PASS  slack        78 of 78 items passed, 441 s
   PASS  routing      6 of 6 items passed, 524 s
   PASS  clocks       38 of 38 items passed, 672 s
   PASS  exceptions   3 of 3 items passed, 672 s
   PASS  sdc          43 of 43 items passed, 673 s
   PASS  constrained  33 of 33 items passed, 674 s
   PASS  ir           2 of 2 items passed, 732 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL lydney_mc-b (not signed off): 18 passed; not applicable: record; not run: coverage, mutants, gatesim, equiv, rtl, structure, crossings

Figures
-------

==================================  ==================  ==================  ================
Figure                              release run of 1.0  fresh clone of      c65599b
                                                        f90faad
==================================  ==================  ==================  ================
setup, slow corner                  +0.343 ns           +0.340 ns           +0.324 ns
hold, fast corner                   +0.045 ns           +0.046 ns           +0.035 ns (capture)
port skew, worst                    within 0.5 ns       0.521 ns            0.269 ns
power, workload (a)                 93.85 mW            93.89 mW            87.54 mW
clock network power, (a)            38.2 mW             not kept            32.04 mW
power, workload (b)                 52.90 mW            52.91 mW            51.33 mW
static drop VDD, (a)                0.85%               not kept            0.80% (9.6 mV)
static drop VSS, (a)                0.70%               not kept            0.65% (7.8 mV)
static drop VDD, (b)                0.35%               0.35%               0.33% (4.0 mV)
cell area                           1.310 mm2           1.310 mm2           1.295 mm2
wire length                         4.96 m              not kept            4.93 m
ECO trim buffers                    43                  51                  515
skew, slow (own extraction)         not measured        0.79 ns             0.70 ns
insertion, slow (own extraction)    not measured        3.56 ns             3.38 ns
==================================  ==================  ==================  ================

Timing by mode and corner is in ``timing_c65599b.rst``. The worst hold is +0.035 ns in capture at
the fast corner, at the host link's ``data_q`` registers, 10 ps less than before. Clock network
power fell by 6.2 mW, from the ``buf_8`` leaves and the two stages taken off the pad net, despite
the 515 trim buffers.

Own checks
----------

``make check-layout``, each corner on its own extraction:

.. code-block:: text

   parasitics           1.12      1.12             PASS  slow corner from slow.spef
   clock_skew_slow      0.70 ns   0.80 ns          PASS  9750 registers, u_core.u_pwm.g_output[5].output_register$_DFF_PN0_/CLK to u_core.g_lane[0].u_lane.decoded_
   clock_insertion      3.38 ns   3.50 ns          PASS  clk port to u_core.g_lane[0].u_lane.decoded_axis[0]$_DFF_PN0_/CLK
   adc_sclk_pad_delay   7.95 ns   12.00 ns         PASS  clk port to adc_sclk through u_core.u_capture.adc_sclk$_DFFE_PN0P_
   enc_sclk_pad_delay   8.05 ns   12.00 ns         PASS  clk port to enc_sclk through u_core.u_capture.enc_sclk$_DFFE_PN0P_
   hold_buffer_area     2.50%     8.00%            PASS  32422 of 1295224 um2 of standard cells, 1985 named hold, 1969 delay cells
   core_utilization     36.6%     none             INFO  cells over 3.536 mm2 free of macros and halos, report only; cells and macros fill 53.8% of the core
   scan_chain_balance   0.32%     5.00%            PASS  8 chains of 1236 to 1240 flops, 9902 scan flops each on one chain
   parasitics           0.88      0.88             PASS  fast corner from fast.spef
   clock_skew_fast      0.42 ns   0.80 ns          PASS  9750 registers, u_core.u_capture.enc_shift[139]$_DFFE_PN0P_/CLK to u_core.g_lane[0].u_lane.decoded_axis[0]

The self-test's five bad inputs each failed as expected, the two new ones among them (the typical
SPEF for the slow corner, the slow SPEF for the fast one). ``make check-netlist`` passed, with

.. code-block:: text

   NETSIM PASS scan: SCE high at 9,902 scan flops on every one of 14,912 shift edges
   bist: bist_done rose at core edge 10250, bist_fail first seen at edge 0 (0 for never), 0 host bytes taken
   reset: 9001 samples of 26 outputs after the power-up reset
   capture: 9902 scan bits compared, 0 mismatches, 0 unmapped

and its self-test caught all seven bad cases. ``make views`` and ``make views-selftest`` passed
(0 failed in each).

Workload (b) in full
--------------------

``signoff run -D workload=b`` with every check ran later on the working build of c65599b (the same
database and GDS as above), from 06:52 to 08:28 UTC on 24 December, while a fresh clone built
beside it. It ended ``SIGNOFF PASS lydney_mc-b: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with ``drc`` 3 of 3 items (5,599 s), ``lvs`` 24 of 24 and ``record`` 25 of 25.

Not run or open
---------------

* The full run of workload (a) on this build failed on the two stale pending rows alone; workload
  (b)'s full run passed (above). ``make signoff`` of the release commit ca576a3 in a fresh clone
  passed both (``release_1_0_1.rst``), on a layout that differs from this one.
* The ECO stage still trims 515 clock buffers (``clock_tree_margin.rst``): the tree stage balances
  on placement estimates, which group 1's routed branch missed by 0.3 ns.
* Hold in capture at the fast corner is +0.035 ns at ``u_core.u_host_link.data_q[3]``.
* The flow reads standard-cell Liberty 0.1.4 and sign-off 0.1.3: the flow's final slow setup is
  +0.053 ns against sign-off's +0.324 ns.
* The two builds ran on one machine. Builds on another machine have not been compared.
* The drop maps in ``runs/`` are still those of the release run of 61373b4.
* The stricter antenna deck of the kit's notes has not been run on this GDS.
