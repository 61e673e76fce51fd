Repeatable build and layout-independent exceptions
==================================================

Three builds of the inputs of release 1.0.1 gave three layouts (ECO trim buffers 372, 515 and 570;
setup +0.269, +0.324 and +0.370 ns), and sign-off's count of excepted endpoints followed them:
42,115, 42,119, 42,099 and 42,103 in four builds. A fresh clone of 67ddb81 failed ``record`` on
that count (``release_1_0_1.rst``). This record gives the causes, the fixes and two builds of one
commit compared byte for byte.

One netlist
-----------

``insbuf`` took the module's connections in an order that differed from run to run, and the
netlist writer numbered its 1,961 buffers in that order (9 of 23 runs of one commit on this
machine). Each buffer is now renamed after the net that it drives (``flow/synth.tcl``, 2e257e7),
so the numbering follows the sorted net names.

We then read every stage for an order taken from a hash, a pointer, a file listing or thread
timing:

* Synthesis reads the RTL in sorted order (``lsort`` of the listing, or ``RTL`` from make, which
  sorts its wildcard).
* Scan stitching, the tree and the ECO stages walk the database in its own order
  (``getInsts``, ``getITerms``), which follows the input database, and keep what they collect in
  Tcl lists and dicts, which keep insertion order. Ties in the location sorts are kept in that
  order, since ``lsort`` is stable. The Tcl arrays read back with ``array names`` or ``array get``
  only feed a minimum, a maximum or a sorted list.
* Placement, routing, extraction and repair run in OpenROAD at the 6 threads of
  ``flow/config.tcl``.
* The fill sorts its tiles before writing them, and the last GDS copy is written without
  KLayout's time stamps (``flow/gds.tcl``).

No other order was found by reading, and the two builds below agree at every stage. Threads other
than 6 were not tried. The content stamps of ``Makefile`` now name their inputs below the build
folder, so that a copy of a build in another folder remakes only the stages whose inputs changed.

Two builds of one commit
------------------------

``make repeat`` builds the layout twice from empty folders, side by side, and compares the SHA-256
of the final netlist, DEF and GDS and of every stage's output (``scripts/repeat_build.sh``).
``make repeat-selftest`` remakes a copy of the first build with the changed final-stage input of
``tests/cases/repeat_changed_input.patch``, and the compare must reject it.

Two builds of b27d14e (the netlist naming and both constraint changes below), one in the working
checkout and one in a fresh clone, each from an empty build folder and running side by side, gave
``REPEAT PASS``. The compare of ``scripts/repeat_build.sh compare`` read:

.. code-block:: text

   final/lydney_mc.v    a5c3a0281d49a744f2d8f6638b945d0bcb96e5ce3b8fee7b69c9056f2da7c1ac  equal
   final/lydney_mc.def  e30fea4cc8d38d9ca2fea832275a31cacbaadd82b4b6264ca1e98ea4a2099eba  equal
   final/lydney_mc.gds  82f05b775e7e0c08c70e76e3da506af0e1f9dc956ea9d3b1cdf532a9334951eb  equal
   # first stage output that differs: none
   REPEAT PASS: netlist, DEF and GDS are byte-equal

Every stage's database was equal too, from ``synth/lydney_mc.v`` (``da06644e...``) to
``final/lydney_mc.odb`` (``91889c4f...``). The netlist of synthesis alone had been equal in seven
runs of 88f9ed4 before.

That layout was not a good one. Its routed tree reached
``u_core.u_point_buffer.segment_ram.read_data[22]`` at 3.745 ns at the slow corner, 0.5 ns after
the rest of group 2, and the ECO stage then trimmed 8,244 registers with 3,172 buffers (cell area
1.359 mm2 against 1.296 mm2 in release 1.0.1):

.. code-block:: text

   eco: skew round 1, latest 3.745 ns, 8244 registers on 1208 nets before 3.095 ns
   eco: 3172 clock trim buffers

The register hangs 0.9 mm from its tree buffer behind two repeaters of the tree stage. Both
repeater sites, on the horizontal-first path, fell inside a macro's halo, and legalization moved
them 270 and 300 um off the path, so the wire ran down 270 um and back up 730 um
(``wire11828`` at 1514,1971 um, ``clock_repeater_27`` at 1217,1699, ``clock_repeater_28`` at
1087,2433, the register at 1076,2440). The tree stage now takes the vertical-first path where
that leaves fewer sites inside a macro or its halo (28bb8b0): 6 of the 24 long wires turn, 3
repeaters stay blocked, and the latest register at the tree stage moved from 2.96 to 2.84 ns on
placement estimates. The two repeaters now stand at 1525,2281 and 1392,2448 um.

The layout of 28bb8b0 was built in a folder that took the stage outputs of b27d14e up to
placement (their inputs are the same) and ran the tree stage onwards, and a second time in a fresh
clone of 28bb8b0 from an empty build folder. Both at 6 threads:

.. code-block:: text

   final/lydney_mc.v    a61b54e6a4e890b1077dede470a4a9d8e11ed202ec8c642c8ded60c3551dc340  equal
   final/lydney_mc.def  9bfbcc5f8288b53589f837f6708c692565d21f87a20b6c991df47f1e8c4da020  equal
   final/lydney_mc.gds  3be6d139d0f96893b3634a66f5cb5e95c2c221bb833e9b0b6a705a6d687c2932  equal
   # first stage output that differs: none
   REPEAT PASS: netlist, DEF and GDS are byte-equal

Its ECO stage trimmed 617 buffers (latest register 3.392 ns on the routed slow corner), and ``make
check-layout`` gave an insertion of 3.38 ns and skew of 0.66 ns slow and 0.52 ns fast.

The first run of ``make repeat-selftest`` failed: the compare printed ``REPEAT FAIL`` for the
changed build but exited 0, because its verdict was set inside the pipeline into ``tee``. The
group now ends on the verdict, and the second run gave:

.. code-block:: text

   final/lydney_mc.v    a61b54e6a4e8...  49ab241b925a...  DIFFERENT
   final/lydney_mc.def  9bfbcc5f8288...  0a6cadb6d36a...  DIFFERENT
   final/lydney_mc.gds  3be6d139d0f8...  5ba8029f5737...  DIFFERENT
   # first stage output that differs: final/lydney_mc.odb
   REPEAT FAIL: the final netlist, DEF or GDS differ or are missing
   REPEAT SELFTEST PASS: the compare failed on the changed input

A compare of the builds of b27d14e and 28bb8b0 exited 1 and named ``cts/lydney_mc.odb`` as the
first stage that differs, the stage that changed.

Exceptions that follow the layout
---------------------------------

Sign-off counts, for each exception and mode at the slow corner, the endpoint pins of the paths
that the exception matches, and ``excepted_endpoints`` is the sum. We ran ``signoff run
--early`` on the databases of several stages and compared the counts of each exception (the
``covers`` lines of each mode's timing audit). Two exceptions moved.

* The reset bounds (``set_max_delay -from [get_ports {rst_n host_rst_n}]`` and its hold false
  path) had no ``-to``. In shift and capture, ``rst_n`` drives the reset nets directly, so every
  pin on those nets was covered, and global routing puts antenna diodes there: four more
  endpoints in each of the four exceptions between the tree stage (9,917) and global routing
  (9,921), all of them ``ANTENNA_*/A``. The bond pad pins of both reset ports were covered too.
  The count of each build therefore followed the number of diodes on the reset nets. The
  differences between the earlier builds (52, 56, 36 and 40 over the placement count) are all
  multiples of four, as that cause gives. Both bounds now end at ``[all_registers]``.
* In func and bist the crossing bounds between ``host_clk`` and ``core_clk`` covered the scan
  links between a host-side and a core-side register: 64 in func and 63 in bist at this placement,
  against 20 and 12 functional crossings. Which links cross follows the stitching order, which
  follows the rough placement of the scan stage. The scan input checks of every scan flop are now
  disabled in func and bist, where ``scan_en_int`` is held low, in place of those of the eight
  chain heads found behind buffers. The stitching order was the same for the two netlists that we
  placed (the named one and that of 62725b1), so no measured difference came from it.

=========================================  ====================  ===================
Database (early sign-off)                  constraints           excepted endpoints
=========================================  ====================  ===================
scan stage, netlist of 62725b1             2e257e7               42,063
placement, 2e257e7                         2e257e7               42,063
placement, 2e257e7                         scan links (49c9fb4)  41,809
scan stage, netlist of 62725b1             scan links (49c9fb4)  41,809
tree stage, 49c9fb4                        scan links (49c9fb4)  41,809
global route, 49c9fb4                      scan links (49c9fb4)  41,825
global route, 49c9fb4                      both (b27d14e)        41,789
=========================================  ====================  ===================

The sign-off run of the layout of 28bb8b0 (``--only`` every layout check but DRC and LVS,
``--record``) counted 41,789 excepted endpoints, as the early run on the global-routed database
of b27d14e did. The count is now the same from global routing to the final database, and for the
two netlists that we placed. It was recorded in ``runs/signoff.csv`` with the other figures of
that layout.

Every early run above passed ``exceptions``, ``sdc`` and ``constrained``.

Not run
-------

* Builds at other thread counts, and on another machine.
* ``make repeat`` itself: the two builds compared here were started by hand, side by side, with
  the same commands that it runs.
* DRC and LVS of the layout of 28bb8b0, and the full sign-off run of a fresh clone.

Sign-off figures of the layout of 28bb8b0
-----------------------------------------

``signoff run signoff/lydney_mc.toml --only
lock,design,size,bench,structure,placement,antenna,crossings,grid,equiv,parasitics,electrical,slack,corners,macros,exceptions,clocks,sdc,constrained,routing,power,ir,goals
--record``, for workload (a) and then with ``-D workload=b``, on the first build of 28bb8b0. Each
ended ``SIGNOFF PARTIAL ... 23 passed``, with no check failed, and wrote ``runs/signoff.csv``.
DRC, LVS, gate simulation, coverage, mutants and the RTL checks were left out of these runs.
The own checks ran on the same build: ``make check-layout`` (0 failed), ``make check-netlist``
(``NETSIM PASS all``, SCE high at 9,902 scan flops on every one of 14,912 shift edges) and ``make
views`` (0 failed), and their self-tests caught every bad input (``make check-layout-selftest``,
``make check-netlist-selftest`` with 7 bad cases, ``make views-selftest``).

================================  ===========  ==================  ====================  ==============
Figure                            Limit        release run, 1.0.1  fresh clone, 67ddb81  28bb8b0
================================  ===========  ==================  ====================  ==============
setup, slow corner                0 ns         +0.370 ns           +0.269 ns             +0.358 ns
hold, worst (capture, fast)       0 ns         +0.031 ns           +0.033 ns             +0.043 ns
port skew, worst                  0.5 ns       0.269 ns            not kept              0.319 ns
power, workload (a)               none         88.01 mW            86.45 mW              87.19 mW
clock network power, (a)          none         32.51 mW            30.94 mW              31.69 mW
power, workload (b)               none         51.44 mW            50.97 mW              51.52 mW
static drop, (a)                  1.6%         0.81%               0.79%                 0.80%
static drop, (b)                  1.6%         0.33%               0.33%                 0.34%
cell area                         none         1.296 mm2           1.290 mm2             1.298 mm2
excepted endpoints                as recorded  42,099              42,103                41,789
ECO clock trim buffers            none         570                 372                   617
insertion, slow (own extraction)  3.5 ns       3.32 ns             3.35 ns               3.38 ns
clock skew, slow / fast (own)     0.8 ns       0.65 / 0.37 ns      0.66 / 0.49 ns        0.66 / 0.52 ns
hold buffers                      8%           2.49%               2.43%                 2.66%
================================  ===========  ==================  ====================  ==============

The routed layout of 28bb8b0 is ``routed_layout_28bb8b0.png`` (``make build/final/lydney_mc.png``).
