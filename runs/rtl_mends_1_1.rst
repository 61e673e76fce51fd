RTL mends of release 1.1
========================

Release 1.1 mends four defects of the release 1.0.2 RTL (commit 754c8a8 has that RTL). Each has
a test that fails on 754c8a8 and passes on the mended RTL, and the reference models changed with
the arithmetic, so the planner and interpolator unit benches still hold the RTL to the models bit
for bit. The tests run in ``make unit`` and ``make ci``.

Host link reset race
--------------------

``accept_q`` and ``data_q`` were cleared by the link reset, which follows the ``host_rst_n`` pad
asynchronously, while the write pointer pair and the 16 FIFO entry gates load from them and are
cleared only by the chip reset. A link reset in the setup window of a pointer step let each of
the ten pointer flops and the entry gate decide the step by itself. The pad now clears only the
two stages of ``u_link_reset`` and ``host_ready``. ``accept_q`` and ``data_q`` are cleared by
``rst_n`` alone, ``accept_q`` is the one flop that samples the asynchronous fall of
``host_ready``, and the rest of the link takes the reset from a second synchronizer
(``u_link_sync``), so it asserts on a ``host_clk`` edge.

Zero-delay simulation cannot produce the race, so the test is structural. ``make
check-reset-domains`` reads the RTL as the flow does and walks the flattened netlist:

=======================================  ==============================  ===================
Check                                    754c8a8                         mended RTL
=======================================  ==============================  ===================
registers fed from a ``host_rst_n``      34 (``accept_q`` to both         0 (``accept_q`` is
clear on ``host_clk`` without it         pointers and 16 gate enables,   the one sampling
                                         ``data_q`` to 16 entries)       bit)
resets not from ``rst_n`` in test mode   2 (``u_link_reset`` stages)     0 of 10,156
=======================================  ==============================  ===================

Its four bad cases (``tests/cases/reset_domains_bad_*.sv``) fail and its good case passes.

host_rst_n in test mode
-----------------------

The reset of ``u_link_reset`` had no ``test_mode`` bypass, so a low ``host_rst_n`` held two scan
registers of chain 7 at 0. It is now ``host_rst_n_int & (host_rst_n | test_mode)``. The netlist
scan and capture runs of ``make check-netlist`` now run a second time with ``host_rst_n`` held
low. On netlists written from the scan stage:

==============================  ==============================  ===================
Run, ``host_rst_n`` held low    754c8a8                         mended RTL
==============================  ==============================  ===================
scan                            fails at edge 4,962             passes, 9,903 flops
                                (``pwm[7]`` is 0)
capture                         570 of 9,902 bits differ (540   0 of 9,903 differ
                                on chain 7)
==============================  ==============================  ===================

The bad case ``netlist_scan_host_reset_stage`` fails on the mended netlist.

Forward pass
------------

The old step dropped the acceleration to zero at the target, kept a clamp's cut as a braking
acceleration (which stopped the path for up to 254 ticks while JERK brought it back), and did not
see the one-junction-per-tick limit of short segments ahead. The new step chooses each
acceleration within one JERK of the present one and keeps it only while a jerk-limited brake
still reaches the junction limit, and the backward pass holds every planned v2 to the square of
the next segment's length below 1,024 PU. The longest step is 578 cycles (558 in the unit
cases). ``tests/unit/planner_profile.py`` checks the model and ``tests/unit/planner_profile_tb.sv``
the RTL at every tick against the jerk, acceleration, junction and no-stall rules:

====================================  ====================================  =================
Case                                  754c8a8                               mended RTL
====================================  ====================================  =================
stall after a clamp                   390 ticks at zero speed, 254 in a     passes
                                      row, 405 x JERK
acceleration drop at the target       3.99 x JERK in one tick               passes
junction clamp on a legal path        910.5 x JERK at tick 4,990            passes
random legal paths (model, 200)       all fail                              all pass
short segment two junctions ahead     (new case)                            passes
====================================  ====================================  =================

Without the backward pass's length term, the two short-segment paths still break the jerk limit
(1,446 x JERK at a cut on entering a 1 PU segment), so the term went in with this release. A
seeded search of 4,000 legal paths (``planner_profile.py --random 4000 --seed 5``) passed on the
final model. These rules hold by test on such paths, not by proof.

Small weights
-------------

The weighted basis was ``(weight >> 1) x basis >> 27``, which kept about log2(weight) - 2 bits,
and a weight of 1 or 2 LSB gave a zero weight sum. The four weights of a span now take a common
left shift until the largest has bit 31 set, the weight sum is formed exactly, and each weighted
basis is shifted by what leaves that sum 31 bits wide. The set is valid 111 cycles after the
tick (108 before). ``tests/unit/interpolator_accuracy.py`` compares the model with the exact
rational curve, and ``tests/unit/interpolator_accuracy_tb.sv`` the RTL, against the bound in the
interface's Control point table:

=====================================  ==========================  =====================
Case (worst position error, LSB)       754c8a8                     mended RTL
=====================================  ==========================  =====================
equal weights 2^24                     3.5                         2.73
equal weights 4,096                    9,127                       2.73
equal weights 16                       1.5 million                 2.73
equal weights 2                        38.3 million                2.73
2,000 seeded mixed spans               fail                        0.707 of the bound
=====================================  ==========================  =====================

Top-level cases
---------------

At the time of these runs the top-level cases under ``tests/cases`` came from the lock and held
the compares of the release 1.0.2 model. With the new profile and setpoints,
``model/make_cases.py`` gave other rows, and the ``workload`` and ``planner_edge`` runs failed on
their compares, with coverage and mutants, which need the workload run. A script of that time,
``scripts/remade_cases.sh``, ran the same checks in a copy of the tree with the cases remade by
the model of 2f18dce. Since b231726 the committed cases are that generator's output and the
script is gone (``release_1_1.rst``, last section).

===================  ===============================
File                 rows that differ when remade
===================  ===============================
workload_expect.hex  212 of 247
edge_expect.hex      240 of 247
===================  ===============================

In that copy bench passed 12 of 12 runs (setpoint 111 cycles, ADC to PWM 84), coverage 3 of 3
and mutants 2 of 2. Seven mutants survived: four in ``lmc_planner`` (the clamp after
``arith_done``, the cap flag, the next-junction read wait and the ACCEL or JERK off branch),
which the top-level runs never reach and the locked bench cannot be given, and three that
survived before (``low_previous`` in the lane multiplier, ``speed_ram.read_data`` and
``work_d`` never reset).

``make unit`` on 63bc1b9 passed 48 of 48 runs.

Not checked
-----------

* The metastability margin of ``accept_q`` (about one ``host_clk`` period less its logic) was
  not computed.
* The velocity bound is stated for weight ratios up to 256 only.
* The planner grew from 5,626 to 7,779 cells in a flat synthesis of the unit alone.
