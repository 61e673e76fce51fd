Release 1.0.1
=============

Release 1.0.1 is commit ca576a3. Its release run, ``make signoff`` of that commit in a fresh
clone with an empty build folder, ended ``signoff: 0 steps failed``, with ``SIGNOFF PASS`` for
workload (a) and for the workload (b) variant, and every own check passing on each corner's own
extraction.

A second fresh clone, of 67ddb81 (release 1.0.1 and its records), did not sign off: its build
was another layout, and workload (a) failed ``record`` on the count of excepted endpoints (below,
"A second fresh clone"). So release 1.0.1 does not sign off from every fresh clone. The miss is
listed in ``signoff/pending`` until release 1.0.2, whose build is to give one layout per commit,
closes it.

Commit ca576a3 is c65599b, whose tree and ECO stages were reworked for clock margin
(``clock_tree_margin.rst``), with the GDS written in a fixed order (90fc633, 098adab), the
sign-off record of c65599b's layout, the emptied pending list, the SCE check of the scan run and
the exception and Liberty notes of ``doc/integration.rst``. Its ``scripts/signoff.sh`` started
workload (b) an hour after (a) and ran the own checks beside them.

The run
-------

The clone was made from ca576a3 at 06:53 UTC on 24 December 2026, with the lock folder beside it,
and ``make signoff`` ran in it from 06:53:27. It printed:

.. code-block:: text

   === tools
   openroad 26Q2
   Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   KLayout 0.30.8
   Icarus Verilog version 13.0 (stable) (v13_0)
   Verilator 5.046 2026-02-28 rev conda-forge build 0
   signoff 1.6d
   PDK_ROOT /opt/pdk, standard-cell Liberty 0.1.4
   commit ca576a3d8032d206c5077bb8de50a7ce9b6ae9c6

The flow and the own checks read the kit's standard-cell Liberty, revision 0.1.4; the sign-off
command reads the platform's, revision 0.1.3 (``doc/integration.rst``). The layout built from
synthesis to GDS by 09:01 (2 hours 8 minutes, with 6 threads in every stage, while a sign-off run
of the working build and a second build shared the machine). Then:

.. code-block:: text

   === sign-off, workload a, from 09:01:14
   SIGNOFF PASS lydney_mc-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === sign-off, workload a: pass at 10:38:53
   === sign-off, workload b, from 10:01:14
   SIGNOFF PASS lydney_mc-b: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === sign-off, workload b: pass at 11:37:18
   === layout figures: pass at 09:02:09
   === layout figures, bad input: pass at 09:04:52
   === netlist simulations: pass at 09:16:10
   === netlist simulations, bad inputs: pass at 09:29:53
   === views: pass at 09:32:38
   === views, bad input: pass at 09:35:25
   signoff: 0 steps failed

Workload (a), every check (lines from its log):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        12 of 12 items passed, 36 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 119 s
   PASS  crossings    16 of 16 items passed, 174 s
   PASS  grid         11 of 11 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 215 s
   PASS  electrical   37 of 37 items passed, 237 s
   PASS  slack        78 of 78 items passed, 251 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  corners      18 of 18 items passed, 252 s
   PASS  macros       11 of 11 items passed, 366 s
   PASS  exceptions   3 of 3 items passed, 511 s
   PASS  clocks       38 of 38 items passed, 511 s
   PASS  sdc          43 of 43 items passed, 518 s
   PASS  constrained  33 of 33 items passed, 520 s
   PASS  gatesim      16 of 16 items passed, 909 s
   PASS  routing      6 of 6 items passed, 955 s
   PASS  power        4 of 4 items passed, 1013 s
   PASS  ir           2 of 2 items passed, 1182 s
   PASS  rtl          6 of 6 items passed, 1345 s
   PASS  mutants      2 of 2 items passed, 1429 s
   PASS  lvs          24 of 24 items passed, 2487 s
   PASS  drc          3 of 3 items passed, 5849 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lydney_mc-a: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC deck ran 863 KLayout rules and the density rules with no marker; 879 markers where the
kit's bond pads meet their I/O cells (Pad.fR) are noted by the command and not counted. The one
surviving mutant is the lost reset of ``work_d`` (README).

Workload (b), the scan-shift variant:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  bench        12 of 12 items passed, 44 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 131 s
   PASS  crossings    16 of 16 items passed, 212 s
   PASS  grid         11 of 11 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  macros       11 of 11 items passed, 311 s
   PASS  parasitics   3 of 3 items passed, 340 s
   PASS  electrical   37 of 37 items passed, 342 s
   PASS  slack        78 of 78 items passed, 350 s
   PASS  corners      18 of 18 items passed, 350 s
   PASS  clocks       38 of 38 items passed, 787 s
   PASS  exceptions   3 of 3 items passed, 873 s
   PASS  routing      6 of 6 items passed, 887 s
   PASS  sdc          43 of 43 items passed, 887 s
   PASS  constrained  33 of 33 items passed, 942 s
   PASS  power        3 of 3 items passed, 942 s
   PASS  gatesim      16 of 16 items passed, 949 s
   PASS  ir           2 of 2 items passed, 1120 s
   PASS  mutants      2 of 2 items passed, 1244 s
   PASS  rtl          6 of 6 items passed, 1256 s
   PASS  lvs          24 of 24 items passed, 2173 s
   PASS  drc          3 of 3 items passed, 5754 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lydney_mc-b: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

Sign-off figures are from this run; the own checks' from ``make check-layout`` in the same run.

==================================  ===========  =====================  ====================
Figure                              Limit        release run, 1.0.1     build of c65599b
                                                 (fresh clone)          (working build)
==================================  ===========  =====================  ====================
setup, slow corner                  0 ns         +0.370 ns              +0.324 ns
hold, worst (capture, fast)         0 ns         +0.031 ns              +0.035 ns
port skew, worst                    0.5 ns       0.269 ns               0.269 ns
clock skew (sign-off)               none         0.695 ns               not kept
power, workload (a)                 none         88.01 mW               87.54 mW
clock network power, (a)            none         32.51 mW               32.04 mW
power, workload (b)                 none         51.44 mW               51.33 mW
static drop VDD, (a)                1.6%         0.81% (9.66 mV)        0.80% (9.6 mV)
static drop VSS, (a)                1.6%         0.65% (7.81 mV)        0.65% (7.8 mV)
static drop VDD, (b)                1.6%         0.33% (4.01 mV)        0.33% (4.0 mV)
cell area                           none         1.296 mm2              1.295 mm2
wire length                         none         4.93 m                 4.93 m
excepted endpoints                  as recorded  42,099                 42,099
ECO clock trim buffers              none         570                    515
clock skew, slow (own extraction)   0.8 ns       0.65 ns                0.70 ns
clock skew, fast (own extraction)   0.8 ns       0.37 ns                0.42 ns
insertion, slow (own extraction)    3.5 ns       3.32 ns                3.38 ns
adc_sclk / enc_sclk pad to pad      12 ns        7.96 / 8.06 ns         7.95 / 8.05 ns
hold buffers                        8%           2.49%                  2.50%
scan chain balance                  5%           0.32%                  0.32%
==================================  ===========  =====================  ====================

The margins inside the specification's limits at this run: insertion 180 ps, skew 150 ps at the
slow corner and 430 ps at the fast one, port skew 231 ps, setup 370 ps, hold 31 ps.

The worst hold is +0.031 ns in capture at the fast corner, from the pad ``host_data[0]`` to the
scan input of ``u_core.g_lane[0].u_lane.g_axis_config[2].g_word[0].word[20]``; in the functional
mode it is +0.053 ns at ``u_core.u_host_link.g_entry[5].entry[4]``.

Own checks in the run: ``make check-layout`` with each corner on its own extraction (lines above);
``make check-netlist`` with ``NETSIM PASS scan: SCE high at 9,902 scan flops on every one of 14,912
shift edges``, BIST done at core edge 10250 with no fail, 26 outputs known in 9,001 samples after
reset, and 9,902 captured bits equal to the RTL's; each self-test caught its bad inputs; ``make
views`` and its self-test passed.

The drop maps ``ir_map_vdd_a.png``, ``ir_map_vss_a.png``, ``ir_map_vdd_b.png`` and
``ir_map_vss_b.png`` are drawn by ``scripts/ir_map.py`` from this run's ``ir/VDD.voltage.csv``
and ``ir/VSS.voltage.csv`` (red is each map's worst drop).

Not the same layout as c65599b's build
--------------------------------------

The clone's layout is not the working build's. Synthesis wrote the same cells and nets, but the
1,961 buffers that ``insbuf`` puts on directly connected nets were numbered in another order, so
placement and everything after it differed (570 clock trim buffers in the ECO stage against 515).
Runs of ``flow/synth.tcl`` of this commit on the same machine gave such a netlist in 9 of 23
(5 of them with one thread in Yosys and in the SystemVerilog reader, which did not help). Both
layouts pass: the record of c65599b's layout holds this one within its limits (25 of 25 items),
and ``runs/signoff.csv`` still holds the figures of c65599b's layout, within the record's 2% of
this one: it has not been written again from the release layout. A change to ``flow/synth.tcl`` that names each of those buffers
after the net it drives gave one netlist in seven runs (commit 88f9ed4). It changes the layout,
and its build did not finish in time for a sign-off run, so it was reverted on main; it is the
first change for the next release.

A second fresh clone
--------------------

A fresh clone of 67ddb81, with the lock folder beside it and an empty build folder, ran ``make
signoff`` with the same tools (OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8, signoff 1.6d).
The layout built to GDS and every own check passed with each corner on its own extraction:
insertion 3.35 ns, skew 0.66 ns slow and 0.49 ns fast, hold buffers 2.43%, chains within 0.32%,
serial clocks 7.96 and 8.07 ns, the netlist simulations with SCE high on every shift edge, and
the views. Workload (a) ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8829 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       24 of 25 items passed, 0 s
           fail excepted_endpoints: 42103, recorded as 42099 (within 0.02)
   SIGNOFF FAIL lydney_mc-a (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other check of (a) passed, LVS and DRC among them, with setup +0.269 ns, hold +0.033 ns,
power 86.45 mW, drop 0.79% and a cell area of 1,290,158 um2. The full run of workload (b) did
not end in that session; ``--only power,ir`` on the same build passed with 50.97 mW and 0.33%
drop. That clone's ECO stage added 372 clock trim buffers (570 in the release run, 515 in the
working build of c65599b), so three builds of one set of inputs gave three layouts, with setup
of +0.269, +0.370 and +0.324 ns. The count of excepted endpoints followed the layout: 42,115
(fresh clone of release 1.0), 42,119 (release run of 1.0), 42,099 (release run of 1.0.1) and
42,103 (this clone). The known cause is the order in which ``insbuf`` numbers its buffers.

Memory
------

Workload (b) started an hour after (a), as ca576a3's ``scripts/signoff.sh`` had it. From 10:30 to
10:38 UTC the machine held 46.6 to 47.0 GB of its 47 GB: the sign-off processes of both runs
(11.3 GB each, to their end), (b)'s LVS and DRC decks, (a)'s last DRC deck and a 4.3 GB router of
another build, which was stopped at 10:32. No process was stopped by the kernel. The script now
runs the two workloads one after the other, the own checks beside them.

Open
----

* A fresh clone of the release does not always build the release layout, and ``record`` then
  fails on the excepted endpoints (42,103 against 42,099, listed in ``signoff/pending``).
* Hold in capture at the fast corner is +0.031 ns (above).
* The ECO stage trims 570 clock buffers; the tree stage balances on placement estimates.
* The flow reads standard-cell Liberty 0.1.4 and sign-off 0.1.3; they are not aligned.
* The stricter antenna deck of the kit's notes has not been run.
* One mutant survives (``work_d``).
