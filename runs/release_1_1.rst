Release 1.1 layout
==================

The release 1.1 RTL (``rtl_mends_1_1.rst``) was laid out twice. The first layout (d6fef5a) missed
one setup endpoint and two SRAM slews, which the ``close`` stage (``closing_eco_1_1.rst``) now
mends on the routed database. The release layout (ef9d71f, below) was built from placement in the
working checkout and from an empty folder in a fresh clone, byte for byte the same. Its first
sign-off runs ended ``SIGNOFF OPEN``, open only on the items that ran the top-level cases then
committed, which held the compares of release 1.0.2. With the cases of ``model/make_cases.py``
and the workload (b) pattern ranked at 1,279 flops (b231726), ``make signoff`` ended ``SIGNOFF
PASS`` on both workloads with every check (last section).

First layout (d6fef5a)
----------------------

The first layout was built with ``make gds`` at d6fef5a, in the working checkout at the pinned 6
threads, from synthesis to GDS in 2 hours 20 minutes beside a CI run. It was judged by the
sign-off command in three runs with ``--only`` and by the own checks. DRC, LVS, ``rtl``, coverage
and mutants did not run on it.

==============================  ================================================================
File                            SHA-256 (first 16 hex digits)
==============================  ================================================================
``build/synth/lydney_mc.v``     40b697ee254ac44e
``build/final/lydney_mc.def``   38506cb731469d45
``build/final/lydney_mc.gds``   eb0406fd7b743425
==============================  ================================================================

Scan groups
~~~~~~~~~~~

The planner grew by about 250 flops, all on group 3, and the first scan stage of the mended RTL
gave chains of 1,238 to 1,375 flops (9.96%), which ``make check-floorplan`` failed in CI. We moved
``lmc_config`` (82 flops) to group 1 and split the axis words 1, 4 and 1 over groups 3, 2 and 1,
from the block counts of that scan stage (``build/scan/chain_order.txt``). The chains are now
1,271 to 1,279 flops (0.63%). ``fault_n`` is driven from ``lmc_config``, so the shift constraints
now time it against group 1's clock. The first sign-off run still timed it against group 3 and
read -7.876 ns on that output, which the constraint change removes.

Sign-off runs
~~~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~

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

Release layout (ef9d71f)
------------------------

The layout of the ``close`` stage was built with ``make eco_test`` from placement in the working
checkout, since the shift constraints had changed after the first layout (9a56cf7), and then
``make gds`` with the stage in place (its files as committed at ef9d71f; 20 minutes 36 seconds
for ``close``, ``final`` and ``gds``). A fresh clone of 10003d6, whose flow inputs are the same,
built ``make gds`` from empty folders in 2 hours 14 minutes beside it, and every file below, and
the databases of ``eco_test`` and ``close``, came out byte for byte the same.

==============================  ================================================================
File                            SHA-256 (first 16 hex digits), both builds
==============================  ================================================================
``build/synth/lydney_mc.v``     40b697ee254ac44e
``build/final/lydney_mc.v``     8aa498aa03c18c5b
``build/final/lydney_mc.def``   c3f7a85cd32840f5
``build/final/lydney_mc.gds``   1d7919822025d213
==============================  ================================================================

The close stage removed the same two delay cells as in the trial, ``hold13732`` and
``hold13739`` (0.318 ns of fast-corner hold left on their paths without them), and buffered
eight SRAM inputs: ``A_BIST_EN`` of ``point_ram0`` and ``point_ram2``, ``point_ram1``
``A_DIN[62]`` and ``point_ram3`` ``A_DIN[56]``, ``[58]``, ``[60]``, ``[61]`` and ``[62]``. The
incremental route ended with 0 violations and no antenna violation.

Sign-off, workload (b), every check, with ``--record`` (``runs/signoff.csv``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   OPEN  coverage     1 of 2 items passed, 44 s
   OPEN  bench        10 of 12 items passed, 44 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  antenna      1 of 1 items passed, 135 s
   PASS  placement    3 of 3 items passed, 150 s
   OPEN  mutants      0 of 1 items passed, 150 s
   PASS  grid         11 of 11 items passed, 217 s
   PASS  parasitics   3 of 3 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  electrical   37 of 37 items passed, 232 s
   PASS  corners      18 of 18 items passed, 242 s
   PASS  slack        78 of 78 items passed, 245 s
   PASS  macros       11 of 11 items passed, 319 s
   PASS  clocks       38 of 38 items passed, 450 s
   PASS  exceptions   3 of 3 items passed, 451 s
   PASS  sdc          43 of 43 items passed, 452 s
   PASS  constrained  33 of 33 items passed, 454 s
   PASS  power        3 of 3 items passed, 713 s
   PASS  routing      6 of 6 items passed, 729 s
   OPEN  gatesim      12 of 16 items passed, 796 s
   PASS  ir           2 of 2 items passed, 1010 s
   PASS  crossings    16 of 16 items passed, 1066 s
   PASS  rtl          6 of 6 items passed, 1153 s
   PASS  lvs          24 of 24 items passed, 2434 s
   PASS  drc          3 of 3 items passed, 5488 s
   OPEN  goals        1 of 4 items passed, 0 s

   SIGNOFF OPEN lydney_mc-b (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals

Every open item is a row of ``signoff/pending``: the ``workload`` and ``planner_edge`` runs of
``bench`` and ``gatesim`` compare against the locked cases of release 1.0.2, and coverage,
mutants and three goals need the ``workload`` run. DRC counted no marker outside the black boxes
(879 markers where a bond pad meets its I/O cell are not counted, as in release 1.0.1).

Sign-off, workload (a), every check, with ``--record``, after (b) on the same build (79 minutes)::

   PASS  drc          3 of 3 items passed, 4712 s
   PASS  lvs          24 of 24 items passed, 2346 s
   PASS  slack        78 of 78 items passed, 233 s
   OPEN  power        0 of 1 items passed, 600 s
   OPEN  ir           0 of 1 items passed, 606 s
   SIGNOFF OPEN lydney_mc-a (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals

Its power and drop items are open for the same reason as ``bench``, under their pending rows.

Workload (a) against cases remade by the model of this commit, with the full-buffer path of
c61c0f2 (``CHECKS=power,ir WORKLOAD=a scripts/remade_cases.sh``, a script removed at b231726)::

   PASS  power        4 of 4 items passed, 546 s
   PASS  ir           2 of 2 items passed, 780 s
   power total pass 86.68 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   ir drop/VDD pass 0.79292 % (at most 1.6), 9.51 mV at wire12348 (1523.76, 2068.17)
   ir drop/VSS pass 0.68117 % (at most 1.6), 8.17 mV at wire12348 (1523.76, 2071.05)

The macro power is 20.14 mW again (1.66 mW on the earlier path), since the backward pass reads
and writes the speed memory through the whole buffer.

Figures
~~~~~~~

=====================================  ===========================  ===========================
Figure                                 First layout (d6fef5a)       Release layout (ef9d71f)
=====================================  ===========================  ===========================
setup, worst mode, slow corner         -0.034 ns (1 endpoint)       +0.212 ns
hold, worst mode and corner            +0.069 ns                    +0.063 ns
port skew, worst                       0.278 ns                     0.313 ns
cells, buffers and ties aside          59,536 (61,553 synth)        59,536 (61,553 synth)
cell area                              1.339 mm2                    1.342 mm2
wire length                            5.28 m                       5.28 m
excepted endpoints                     42,953                       42,953
power, workload (a), remade cases      67.22 mW (short path)        86.68 mW (full-buffer path)
VDD drop, workload (a)                 0.60%                        0.79% (9.51 mV)
power, workload (b)                    56.51 mW                     56.62 mW
VDD drop, workload (b)                 0.36%                        0.36% (4.31 mV)
=====================================  ===========================  ===========================

Own checks on the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make check-layout``: skew 0.65 ns slow and 0.38 ns fast, insertion 3.28 ns, hold buffers
  2.57% of the cell area, chains 1,271 to 1,279 flops (0.63%), ``adc_sclk`` 8.02 ns and
  ``enc_sclk`` 8.06 ns pad to pad, 0 failed. Its self-test failed on every bad input.
* ``make check-netlist``: ``NETSIM PASS all``, 6 of 6. The scan run with ``host_rst_n`` held low
  took 389 s beside the sign-off run, and 476 s alone on the first layout's netlist, where it had
  timed out twice at the old limit of 600 s; the limit is now 1,800 s. Its self-test caught all
  8 bad cases.
* ``make views`` and its self-test: 0 failed, and the broken copy was rejected.
* CI on a clean clone of 7bd2feb with an empty ``HOME``: 7 passed, 0 failed, 16 minutes.

Sign-off on the committed cases (b231726)
------------------------------------------

At b231726 the top-level cases ``tests/cases/workload_*.hex`` and ``edge_*.hex`` are the output of
``model/make_cases.py`` of release 1.1 (the same files as the copies that the earlier runs above
remade), and ``tests/cases/shift_pattern.hex`` is the ranking's output at 1,279 flops, the
longest chain: 1,279 rounds of 0xaa and 0x55. ``toggle_01`` ranks first at that length with
6,538,248 weighted transitions (``random_fill`` third with 3,285,812), where the earlier pattern
had 1,240 rounds, the longest chain of release 1.0.2, and loaded the chains up to 39 shifts
short. Every row of ``signoff/pending`` named a run on the 1.0.2 compares, so the file is empty.
No RTL, constraint or flow input changed: ``make gds`` remade only synthesis, for a comment in
``rtl/lmc_host_link.sv``, and its netlist was the same, so no later stage ran and the GDS is
still ``1d7919822025d213``.

``SIGNOFF_ARGS=--record make signoff`` ran in the working checkout from 00:58 to 04:00 UTC:
workload (a) in 85 minutes, then workload (b) in 95 minutes, with the own checks beside them
(``signoff: 0 steps failed``). Workload (b), every check, with ``--record``::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        12 of 12 items passed, 34 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  antenna      1 of 1 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  grid         11 of 11 items passed, 265 s
   PASS  parasitics   3 of 3 items passed, 271 s
   PASS  electrical   37 of 37 items passed, 279 s
   PASS  corners      18 of 18 items passed, 292 s
   PASS  slack        78 of 78 items passed, 294 s
   PASS  macros       11 of 11 items passed, 456 s
   PASS  clocks       38 of 38 items passed, 576 s
   PASS  exceptions   3 of 3 items passed, 577 s
   PASS  sdc          43 of 43 items passed, 578 s
   PASS  constrained  33 of 33 items passed, 588 s
   PASS  gatesim      16 of 16 items passed, 912 s
   PASS  routing      6 of 6 items passed, 939 s
   PASS  power        3 of 3 items passed, 959 s
   PASS  crossings    16 of 16 items passed, 1041 s
   PASS  ir           2 of 2 items passed, 1184 s
   PASS  rtl          6 of 6 items passed, 1271 s
   PASS  mutants      2 of 2 items passed, 1489 s
   PASS  lvs          24 of 24 items passed, 2461 s
   PASS  drc          3 of 3 items passed, 5476 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lydney_mc-b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Workload (a) passed the same 29 checks (DRC 5,087 s, LVS 2,380 s) and ended
``SIGNOFF PASS lydney_mc-a: 29 passed``. Both runs wrote their figures to ``runs/signoff.csv``.

=====================================  ===================================  ======================
Figure                                 Workload (a)                         Workload (b)
=====================================  ===================================  ======================
activity                               ``workload``, 520,135 to 920,135 ns  ``shift``, 115 to
                                                                            51,285 ns
power, typical corner                  86.68 mW                             57.63 mW
clock, sequential, macros              29.29, 34.24, 20.14 mW               10.25, 22.66, 1.85 mW
VDD drop                               0.79% (9.51 mV)                      0.36% (4.37 mV)
VSS drop                               0.68% (8.17 mV)                      0.30% (3.56 mV)
VDD drop at 1.25 x power               0.99%                                0.46%
setpoint delivery, ADC to PWM          111 and 84 cycles (margin 28)        same bench
mutants (all, control)                 86.7% and 85%, 7 survivors           same
coverage (lines, branches)             95.9% and 92.3%                      same
gate-level runs                        16 of 16                             16 of 16
setup, hold                            +0.212 ns, +0.063 ns                 same
=====================================  ===================================  ======================

The shift power rose from 56.62 mW with 1,240 rounds to 57.63 mW, since the window now covers a
full load of the longest chain (115 to 51,285 ns, against 49,725 ns before); the VDD drop went
from 4.31 to 4.37 mV and the VSS drop from 3.52 to 3.56 mV. The surviving mutants are the seven
listed in ``rtl_mends_1_1.rst``: four in ``lmc_planner`` that the top-level runs never reach, and
``low_previous``, ``speed_ram.read_data`` and ``work_d``.

Own checks in the same run: ``make check-layout`` 0 failed (skew 0.65 ns slow and 0.38 ns fast,
insertion 3.28 ns, hold buffers 2.57%, chains 1,271 to 1,279 flops, ``adc_sclk`` 8.02 ns and
``enc_sclk`` 8.06 ns), its self-test failed on every bad input; ``make check-netlist`` ``NETSIM PASS
all`` (6 of 6), its self-test caught 8 of 8 bad cases; ``make views`` and its self-test passed.

CI on a clean clone of b231726 with an empty ``HOME``, beside the run of workload (a): 7 passed,
0 failed, 21 minutes (the ranking self-test now ranks at 1,279 and still tells the pattern ranked
at 1,000 from the committed one).

Release runs
~~~~~~~~~~~~

With the hand-off run's ``runs/signoff.csv`` in the tree, as committed in f56e609 (whose other
changes are documents), the sign-off command ran once more on each workload with
``--release`` (the release bars: nothing may be open, and ``record`` compares the figures with
``runs/signoff.csv``), each with its own ``--out``, on the same build: (a) from 04:02 to 04:56
UTC, (b) from 04:52 to 05:42 UTC, beside (a)'s LVS. At a release over 10,000 cells the DRC runs
the kit's main rules and leaves out the extra ones, which the hand-off runs had also passed.
Workload (a)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  bench        12 of 12 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 156 s
   PASS  placement    3 of 3 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 260 s
   PASS  grid         11 of 11 items passed, 304 s
   PASS  macros       11 of 11 items passed, 326 s
   PASS  parasitics   3 of 3 items passed, 422 s
   PASS  electrical   37 of 37 items passed, 425 s
   PASS  corners      18 of 18 items passed, 431 s
   PASS  slack        78 of 78 items passed, 432 s
   PASS  clocks       38 of 38 items passed, 965 s
   PASS  exceptions   3 of 3 items passed, 1005 s
   PASS  sdc          43 of 43 items passed, 1011 s
   PASS  constrained  33 of 33 items passed, 1022 s
   PASS  gatesim      16 of 16 items passed, 1065 s
   PASS  routing      6 of 6 items passed, 1103 s
   PASS  power        4 of 4 items passed, 1125 s
   PASS  crossings    16 of 16 items passed, 1282 s
   PASS  ir           2 of 2 items passed, 1330 s
   PASS  rtl          6 of 6 items passed, 1695 s
   PASS  mutants      2 of 2 items passed, 1829 s
   PASS  drc          3 of 3 items passed, 2747 s
   PASS  lvs          24 of 24 items passed, 3218 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lydney_mc-a: 30 passed; not applicable: frozen, rebuilt, levels, faults

Workload (b) passed the same 30 checks (``record`` 25 of 25, DRC 2,783 s, LVS 3,102 s) and ended
``SIGNOFF PASS lydney_mc-b: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

Open
----

* The hand-off run ran in the working checkout on stages built at ef9d71f, not in a fresh clone
  from empty folders. A fresh clone of 10003d6 built the same files byte for byte (above), and the
  flow inputs have not changed since.
* Seven mutants survive (``rtl_mends_1_1.rst``); the four in ``lmc_planner`` are reached only by
  its unit bench, which sign-off's mutants do not run.
* The hold margin is small: +0.063 ns at the fast corner in capture and shift.
* The flow times with the kit's Liberty 0.1.4 and sign-off with the platform's 0.1.3.
* The stricter antenna deck of the kit's notes was not run on this GDS.
* Workload (a)'s path keeps four short segments ahead of the long ones as its margin; if FEED,
  ACCEL or the carrier count change, the motion would depend on when the points land.
