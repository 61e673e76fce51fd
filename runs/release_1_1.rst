Release 1.1 layout
==================

The first layout of the release 1.1 RTL (``rtl_mends_1_1.rst``) was built with ``make gds`` at
d6fef5a, in the working checkout at the pinned 6 threads, from synthesis to GDS in 2 hours 20
minutes beside a CI run. It was then judged by the sign-off command in three runs with ``--only``
and by the own checks. DRC, LVS, ``rtl``, coverage and mutants did not run on it, and no release
run (``make signoff`` of a fresh clone) was made, so release 1.1 is not signed off.

==============================  ================================================================
File                            SHA-256 (first 16 hex digits)
==============================  ================================================================
``build/synth/lydney_mc.v``     40b697ee254ac44e
``build/final/lydney_mc.def``   38506cb731469d45
``build/final/lydney_mc.gds``   eb0406fd7b743425
==============================  ================================================================

Scan groups
-----------

The planner grew by about 250 flops, all on group 3, and the first scan stage of the mended RTL
gave chains of 1,238 to 1,375 flops (9.96%), which ``make check-floorplan`` failed in CI. We moved
``lmc_config`` (82 flops) to group 1 and split the axis words 1, 4 and 1 over groups 3, 2 and 1,
from the block counts of that scan stage (``build/scan/chain_order.txt``). The chains are now
1,271 to 1,279 flops (0.63%). ``fault_n`` is driven from ``lmc_config``, so the shift constraints
now time it against group 1's clock. The first sign-off run still timed it against group 3 and
read -7.876 ns on that output, which the constraint change removes.

Sign-off runs
-------------

Workload (a), every check but DRC, LVS, ``rtl``, coverage and mutants, with ``--record``::

   PASS  size         2 of 2 items passed, 14 s
   OPEN  bench        10 of 12 items passed, 37 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  grid         11 of 11 items passed, 190 s
   FAIL  crossings    15 of 16 items passed, 332 s
   FAIL  electrical   33 of 37 items passed, 470 s
   FAIL  slack        72 of 78 items passed, 473 s
   ERROR power        0 of 1 items passed, 669 s
   ERROR ir           0 of 1 items passed, 669 s
   PASS  routing      6 of 6 items passed, 723 s
   PASS  clocks       38 of 38 items passed, 777 s
   OPEN  gatesim      12 of 16 items passed, 1008 s
   OPEN  goals        1 of 4 items passed, 0 s

* ``crossings`` failed on the test-mode entry of ``rst_n`` and ``host_rst_n``: ``test_mode`` now
  masks ``host_rst_n``, so it reaches no register in shift and capture, and the entry names
  ``rst_n`` alone.
* ``slack`` failed at one endpoint in func, capture and bist, -0.034 ns at the slow corner from
  ``u_core.u_planner.state[5]`` to ``u_core.u_planner.u_arith.low[16]``. The path carries a
  0.69 ns ``sg13g2_dlygate4sd3_1`` that the hold repair of a test mode put in the ``eco_test``
  stage. The flow's own report of the final database reads -0.245 ns there.
* ``electrical`` failed on two SRAM data pins, ``point_ram3`` ``A_DIN[60]`` and ``A_DIN[61]``
  at 0.5969 and 0.5962 ns against 0.5952 ns at the slow corner.
* ``power`` and ``ir`` of workload (a), and ``bench``, ``gatesim`` and ``goals``, need the
  ``workload`` run, which fails on the locked compares of release 1.0.2 (``rtl_mends_1_1.rst``).
  All of these stand in ``signoff/pending``.

After the constraint and crossing changes (9a56cf7), a second run of lock, crossings, slack, sdc,
constrained, exceptions, clocks and electrical on the same layout gave crossings 16 of 16 and
the shift output of ``fault_n`` met, and left the one setup endpoint and the two slews open::

   OPEN  electrical   33 of 37 items passed, 234 s
   OPEN  slack        75 of 78 items passed, 236 s
   PASS  crossings    16 of 16 items passed, 275 s
   PASS  clocks       38 of 38 items passed, 474 s
   PASS  sdc          43 of 43 items passed, 475 s
   PASS  constrained  33 of 33 items passed, 476 s

The layout was built with the constraints of d6fef5a, and the later runs read those of 9a56cf7.
Both ``--record`` runs wrote only some figures to ``runs/signoff.csv``, which would then have
held two layouts, so the file was left at the 1.0.2 layout.

Workload (b), ``power`` and ``ir``: the ``shift`` run of ``toggle_01`` (1,240 rounds, 115 to
49,725 ns) passed both.

Workload (a), ``power`` and ``ir`` in a copy of the tree at 9a56cf7 with the cases remade by
``model/make_cases.py`` and this build folder linked in, passed both: 67.22 mW (clock 29.20,
sequential 34.00, macros 1.66), VDD 0.60% (7.18 mV), VSS 0.51% (6.08 mV). The macro power fell
from 20.14 mW in 1.0.2. The workload path is made of segments of 1 PU, and the backward pass now
holds every junction before such a segment to v2 = 1, so each pass stops early after two
junctions. Over the workload run the model's 1,017 passes processed 2,030 junctions, against
499,598 (up to 999 a pass) with the 1.0.2 model. Workload (a) is therefore no longer the
full-buffer backward pass that the specification asks for, and its path needs segments that the
one-junction-per-tick limit does not bind.

Figures
-------

=====================================  ==============================  ======================
Figure                                 Release 1.0.2 layout (28bb8b0)  Release 1.1 (d6fef5a)
=====================================  ==============================  ======================
setup, worst mode, slow corner         +0.358 ns                       -0.034 ns (1 endpoint)
hold, worst mode and corner            +0.043 ns                       +0.069 ns
port skew, worst                       0.319 ns                        0.278 ns
clock skew (sign-off)                  0.733 ns                        0.613 ns
cells, buffers and ties aside          not recorded here               59,536 (61,553 synth)
cell area                              1.298 mm2                       1.339 mm2
wire length                            4.92 m                          5.28 m
excepted endpoints                     41,789                          42,953
power, workload (b)                    51.52 mW (random fill)          56.51 mW (toggle_01)
VDD drop, workload (b)                 0.34% (4.12 mV)                 0.36% (4.31 mV)
VSS drop, workload (b)                 not recorded here               0.29% (3.50 mV)
=====================================  ==============================  ======================

The shift power rose by 5.0 mW, 9.7%. The ranked pattern changes every scan-in at every shift,
where the random file changed about half of them, and the chains are 3% longer. At 1.25 times
the power the VDD drop of workload (b) is 0.45%, against the 2% of the specification.

Own checks
----------

``make check-layout`` on the final database, each corner on its own extraction: skew 0.65 ns
slow and 0.42 ns fast, insertion 3.23 ns, hold buffers 2.40% of the cell area, chains 1,271 to
1,279 flops (0.63%), ``adc_sclk`` 8.02 ns and ``enc_sclk`` 8.05 ns pad to pad, 0 failed.

``make check-netlist`` on the final netlist ended ``NETSIM FAIL 1 of 6 netlist checks``. Scan with
``host_rst_n`` raised (SCE high at 10,199 scan flops on all 15,380 shift edges), BIST
(``bist_done`` at edge 10,250), the four-state reset and both capture runs (10,199 scan bits and
13 phase controller bits, 0 mismatches, ``host_rst_n`` high and held low) passed. The scan run with
``host_rst_n`` held low gave no result within its 600 s, while four sign-off runs shared the
machine. Run again alone (``scripts/netlist_checks.sh build/final/lydney_mc.v build/netsim_rerun
scan_host_reset``, beside a CI run) it again gave no result within 600 s and wrote no log line.
The scan run with ``host_rst_n`` raised took 490 s under load, so the held-low run may only need
more time (``NETSIM_TIME_LIMIT``) or may hang; which of the two was not found.

Open
----

* The setup miss and the two slew misses need an ECO of the routed database.
* Workload (a) power and drop are not judged on the committed cases, and its path no longer
  makes full-buffer backward passes.
* The held-low scan run of ``make check-netlist`` timed out.
* DRC, LVS, ``rtl``, coverage and mutants did not run on this layout, and neither did the
  self-tests of the own checks or ``make views``.
* The release run in a fresh clone has not been made.
