Runs
====

One row per run that decided something. Slacks are at the slow corner with 5% derates and
0.3 ns uncertainty: with ideal clocks before the clock tree, and from the sign-off command's
functional mode (maximum RC, worst of its items) in the sign-off rows. Hold is the worst of all
corners. Area is the standard-cell area without macros and pads.

======================  =========  =====================  =========  =========  =========  ========  =====  ==========
Run                     Commit     Stage reached          WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Area (mm2)
======================  =========  =====================  =========  =========  =========  ========  =====  ==========
first_placement (plan)  before     detailed placement     -5.08      -3,777     not run    not run   n/a    1.10
                        a78e9b1
first_placement         before     detailed placement     -1.97      -400       not run    0         n/a    1.10
(restated core)         a78e9b1
bands_one_lane          before     detailed placement     -2.75      -555       not run    not run   n/a    not kept
                        17890ed
first_clock_tree        before     clock tree             -2.48      not kept   -0.75      not run   n/a    not kept
                        17890ed
placement_closure       17890ed    detailed placement     -2.11      -264.7     not run    0         n/a    1.10
placement_closure       aaa7eaf    detailed placement     -0.17      -7.19      not run    0         n/a    1.11
tree_and_route          9e58e3c    global route           -0.132     -0.370     -0.518     0         n/a    1.23
detailed_route          f853d1c    routed, extracted      -1.428     -15.5      -0.079     0         0 (1)  1.23
signoff_f853d1c         f853d1c    sign-off run           -2.259     -54.5      -2.279     0         (2)    1.23
clock_balance (trial)   c07cbc5    global route           -0.071     -0.225     -0.114     0         n/a    1.24
eco_reroute (trial)     bb048f6    ECO, rerouted,         -0.693     -14.5      -0.039     0         0 (1)  1.24
                                   extracted
full_run (run5)         80b8deb    sign-off run           -1.461     -61.2      -0.461     0         (3)    1.25
full_run (run6)         02bbfc8    sign-off run           -0.407     -0.80      -0.611     0         (4)    1.28
eco_incremental         db3e9ab    ECO on the routed      +0.023     0          +0.050     0         0 (1)  1.30
(trial)                            database of 02bbfc8,
                                   flow's estimate
grt, no guide (trial)   ddc1a58    global route, all      -0.416     -1.24      +0.019     0         n/a    1.31
                                   three modes
grt, pad guide (trial)  83a5f1d    global route, all      +0.022     0          +0.050     0         n/a    1.30
                        without    three modes
                        D cut
closure (working        6ddec45    final, flow's corner   +0.106     0          -0.006     0         0 (1)  1.31
build)                             timing
closure_run             737f73a    sign-off run           +0.381     0          +0.045     0         pass   1.31
signoff_run_74fbab6     74fbab6    sign-off run           +0.344     0          +0.045     0         pass   1.31
release_1_0             61373b4    sign-off run           +0.343     0          +0.045     0         pass   1.31
release_1_0 (fresh      f90faad    sign-off run           +0.340     0          +0.046     0         pass   1.31
clone)
clock_tree_margin       c65599b    final, flow's corner   +0.053     0          +0.036     0         0 (1)  1.30
                                   timing
signoff_run_c65599b     c65599b    sign-off run           +0.324     0          +0.035     0         pass   1.30
release_1_0_1 (fresh    ca576a3    sign-off run           +0.370     0          +0.031     0         pass   1.30
clone)
release_1_0_1 (second   67ddb81    sign-off run (a)       +0.269     0          +0.033     0         pass   1.29
fresh clone)                       record failed
repeatable_build        b27d14e    final, flow's corner   +0.033     0          +0.036     0         n/a    1.36
(two builds equal)
repeatable_build        28bb8b0    sign-off run, no DRC   +0.358     0          +0.043     0         n/a    1.30
(two builds equal)                 or LVS, recorded
release_1_1 (first      d6fef5a    sign-off runs without  -0.034     -0.034     +0.069     0         (5)    1.34
layout)                            DRC and LVS
closing_eco_1_1         ef9d71f    close stage on the     +0.253     0          +0.069     0         0 (1)  1.34
(trial)                            d6fef5a layout, sign-
                                   off slack/electrical
release_1_1             ef9d71f    sign-off run (b),      +0.212     0          +0.063     0         pass   1.34
(release layout, two               every check; OPEN on
builds equal)                      pending items only
release_1_1 (hand-off   b231726    make signoff, (a) and  +0.212     0          +0.063     0         pass   1.34
run, committed cases,              (b) every check, on
layout of ef9d71f)                 ef9d71f: SIGNOFF PASS
release_1_1 (release    f56e609    signoff run --release  +0.212     0          +0.063     0         pass   1.34
runs)                              (a) and (b): SIGNOFF
                                   PASS, record 25/25
======================  =========  =====================  =========  =========  =========  ========  =====  ==========

Records: ``first_placement.rst``, ``timing_driven_placement.rst``, ``bands_one_lane.rst``,
``first_clock_tree.rst``, ``global_route.rst``, ``placement_closure.rst``, ``cell_counts.rst``,
``tree_and_route_9e58e3c.rst``, ``detailed_route_f853d1c.rst``, ``signoff_f853d1c.rst``,
``clock_balance.rst``, ``eco_reroute.rst``, ``full_run_02bbfc8.rst``, ``eco_incremental.rst``,
``placement_guide.rst``, ``clock_tree_closure.rst``, ``closure_run.rst``, ``signoff_run_74fbab6.rst``,
``release_1_0.rst``, ``clock_tree_margin.rst``, ``signoff_run_c65599b.rst``, ``release_1_0_1.rst``, ``repeatable_build.rst``, ``rtl_mends_1_1.rst``, ``release_1_1.rst``, ``closing_eco_1_1.rst``. (1) The router's own check;
the kit's DRC deck has not run. (2) No GDS yet. (3) The kit's deck on the GDS of f853d1c and of
run5 found only density misses (GatPoly global, 800 um windows on Metal1 to Metal5). (4) Density
clean; fill squares off the 5 nm grid, fixed in 071562e (see the record). (5) Router 0; the kit's
deck did not run on this layout.

RTL freeze
----------

The RTL of releases 1.0 to 1.0.2 was frozen at commit aaa7eaf. Release 1.1 changes it for four
defects, each shown by a test that fails on the RTL of 1.0.2 (``rtl_mends_1_1.rst``), and the
scan groups were rebalanced for the grown planner at d6fef5a, the last commit that changed
``rtl/``. Every run from ``release_1_1`` on is of that RTL, and a later RTL change needs a reason
from a report, a review or a failing test, recorded here.
