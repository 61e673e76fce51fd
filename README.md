# Lydney-MC

Lydney-MC is a six-axis spline interpolation and servo controller chip in IHP SG13G2 at 100 MHz.
A host streams rational cubic B-spline control points into a ring of 1,024 points held in SRAM.
A feedrate planner caps the junction speeds, an interpolator turns the curve into a 25 kHz
setpoint for every axis, and a time-shared servo lane closes the position, velocity and
field-oriented current loops against serial ADCs and absolute encoders and drives 18
center-aligned PWM outputs. The chip is one flat level, `lydney_mc`: a 72-pad ring, the core
`lmc_core` and six SRAM macros, built from SystemVerilog RTL with our own Yosys and OpenROAD Tcl
flow.

**Release 1.0.2 is built and recorded, and is not signed off yet.** Its layout is that of
28bb8b0, and the build now repeats. Two builds of 28bb8b0 at the pinned 6 threads, one of them a
fresh clone from an empty build folder, gave byte-equal netlist, DEF and GDS and equal databases
at every stage (GDS SHA-256 `3be6d139...`, `runs/repeatable_build.rst`). The exceptions are now
written on the registers and ports, and covered 41,789 endpoints from global routing to the
final database. `runs/signoff.csv` is recorded from this layout:
sign-off without DRC and LVS passed 23 checks for each workload, with setup +0.358 ns, hold
+0.043 ns, port skew 0.319 ns, 87.19 mW in workload (a) (31.69 mW in the clock network) and
51.52 mW in (b), and every own check passed (insertion 3.38 ns, skew 0.66 ns slow and 0.52 ns
fast). The release run, `make signoff` of the release commit in a fresh clone with DRC and LVS,
has not been made. Until it ends `signoff: 0 steps failed`, 1.0.2 is not signed off.

**Release 1.0.1 (commit ca576a3) does not sign off from every fresh clone.** Its release run,
`make signoff` of ca576a3 in a fresh clone with an empty build folder, ended `signoff: 0 steps
failed`: `SIGNOFF PASS` for workload (a) (30 checks, DRC and LVS among them) and for the workload
(b) variant, and every own check passing with each corner timed on its own extraction. Setup was
+0.370 ns, hold +0.031 ns (capture, fast corner), port skew 0.269 ns at worst, clock insertion
3.32 ns and skew 0.65 ns at the slow corner, power 88.01 mW in workload (a), 32.51 mW of it in the
clock network, and 51.44 mW in (b). A second fresh clone, of 67ddb81 (release 1.0.1 and its
records), built another layout: workload (a) failed `record` on the excepted endpoints, 42,103
against the recorded 42,099, and passed every other check (setup +0.269 ns, hold +0.033 ns,
86.45 mW); its workload (b) run did not end. Both runs are in `runs/release_1_0_1.rst`. The
record now holds the layout of 1.0.2, so the pending row of that miss was removed with it.

**Repeatable build.** Synthesis numbered the 1,961 buffers of `insbuf` in another order in 9 of
23 runs, and placement followed the numbering, so three builds of the inputs of 1.0.1 gave three
layouts. Each buffer is now named after the net that it drives. The reset bounds and the func
scan links had let the count of excepted endpoints follow the layout (antenna diodes on the
reset nets, chain links between the two clocks). Both are now written on the registers
themselves. The tree stage also routes a long register clock wire round the other corner where fewer
of its repeaters then fall in a macro halo. Two displaced repeaters had put one register 0.5 ns
late in the first repeatable layout (`runs/repeatable_build.rst`).

**Release 1.0 (commit 61373b4) is not signed off.** Its own release run passed, but that run was
made in a clone built at 74fbab6 and brought forward. `make signoff` of f90faad (release 1.0 and
its documents) in a fresh clone with an empty build folder ended `signoff: 2 steps failed`. Both
workloads failed the same two sign-off items, and every other check passed:

| Item | Limit | Fresh clone of f90faad | Release run of 1.0 | Release run of 1.0.1 |
|---|---|---|---|---|
| `clocks` port skew, capture, slow corner | 0.5 ns | 0.521 ns at `u_core.u_host_link.data_q[0]` (3.308 ns, mean 2.787 ns) | within the limit | 0.239 ns; 0.269 ns, worst of all modes |
| `record` excepted endpoints | as recorded | 42,115 against 42,119 | 42,119 | 42,099, as recorded |
| clock insertion, slow corner on its own extraction | 3.5 ns | 3.56 ns at `final_axis[2]` | 3.44 ns (typical extraction) | 3.32 ns |
| clock skew, slow corner on its own extraction | 0.8 ns | 0.79 ns | 0.74 ns (typical extraction) | 0.65 ns |
| clock skew, fast corner on its own extraction | 0.8 ns | 0.44 ns | 0.48 ns (typical extraction) | 0.37 ns |

The fresh clone of f90faad and the release run were different layouts: the fresh clone's ECO
stage put 51 skew-trim buffers where the release run had 43, with 2,024 hold buffers against 2,018.
`make check-layout` timed both corners on the typical extraction then, so the insertion of 3.44 ns
in the release record is not the slow corner's figure. It now times each corner on its own
extraction. `runs/release_1_0.rst` gives both runs of release 1.0.

**RTL freeze.** The RTL is frozen at commit aaa7eaf, the last commit that changed `rtl/` (the
bench last changed at 7a93d30). Every layout run since then is of that RTL. A later RTL change
needs a reason from a report, a review or a failing test, and is recorded in `runs/`.

![Routed layout](runs/routed_layout.png)

Routed layout of release 1.0.1, from the release run's build (`flow/picture.tcl`): cells coloured by unit, the six SRAM macros in
three rows, and the clock trunks up the middle channel. The placed cells by unit against the
planned bands are in `runs/placed_units.png`.

## Targets and results

Figures are from the release run of 1.0.1 (`runs/release_1_0_1.rst`): sign-off figures from its
two sign-off runs, own checks from its `make check-layout` and `make check-netlist`. The figures of
the 1.0.2 layout, without DRC and LVS, are in `runs/repeatable_build.rst`, and this table takes
them from its release run. Sign-off
timing is with extracted parasitics, maximum RC at the slow corner and minimum RC at the fast one,
and 5% OCV. Timing by mode and corner of the earlier build of c65599b is in
`runs/timing_c65599b.rst`.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, setup | 10 ns | WNS +0.370 ns (func, capture, bist); shift +2.632 ns | sign-off `slack` | met |
| Hold | 0 ns | WNS +0.031 ns at the fast corner (capture), +0.053 ns in the other modes | sign-off `slack` | met |
| Setpoint delivery | 128 cycles | 108 cycles | sign-off `goals`, bench `test=workload` | met |
| ADC-to-PWM latency at one lane | 112 cycles | 84 cycles | sign-off `goals` | met |
| Servo lanes | 1 to 3 | 1 | sign-off `goals` | met |
| BIST | done, no fail | `bist_done` at edge 10,250, `bist_fail` low | bench `test=bist`, `make check-netlist` | met |
| Cells | 64,000 | 57,651 after synthesis, pads and macros included | sign-off `size` | met |
| Die area (goal at RTL freeze) | 9,240,000 um2 | 9,236,980 um2 (3,039.36 x 3,039.12 um) | sign-off `goals` | met |
| Core utilization | 52% planned | 53.8% cells and macros; 36.7% of the core free of macros and halos | sign-off figure, `make check-layout` | report |
| Scan chains | 8, within 5% | 1,236 to 1,240 flops (0.32%); every chain shifts flush and random data on the final netlist | `make check-layout`, `make check-netlist` | met |
| Clock skew across groups | 0.8 ns | 0.65 ns slow, 0.37 ns fast, each on its own extraction | `make check-layout` | met |
| Clock insertion from the pad | 3.5 ns | 3.32 ns at the slow corner on its own extraction | `make check-layout` | met |
| Hold buffers | 8% of cell area | 2.49% | `make check-layout` | met |
| Serial clocks pad to pad | 12 ns | 7.96 ns (`adc_sclk`), 8.06 ns (`enc_sclk`) | `make check-layout` | met |
| Clock slew | 150 ps at typical | within the limit at every clock pin | sign-off `clocks` | met |
| Slew, load and fanout | Liberty and SDC | no pin over | sign-off `electrical` | met |
| Static IR drop, workload (a) | 1.6% | VDD 0.81% (9.66 mV), VSS 0.65% (7.81 mV); power 88.01 mW | sign-off `ir`, `power` | met |
| Static IR drop, workload (b) | 1.6% | VDD 0.33% (4.01 mV), VSS 0.29% (3.45 mV); power 51.44 mW, scan shift of the heaviest-ranked pattern | sign-off `-D workload=b`: `ir`, `power` | met |
| Mutants | 85% of all, 70% of control | 29 of 30 (96.7%), 20 of 20; one survivor (below) | sign-off `mutants` | met |
| Coverage | 90% lines and branches | 98.5% lines, 96.4% branches | sign-off `coverage`, also in CI | met |
| Equivalence, RTL match, gate simulation | proved, passes | passed | sign-off `equiv`, `rtl`, `gatesim` | met |
| Crossings | every crossing listed | passed, 16 items | sign-off `crossings` | met |
| Routing, antennas | no violation | router 0, sign-off `routing` and `antenna` pass | sign-off | met |
| LVS | match | passed, 24 items | sign-off `lvs` | met |
| DRC | kit deck clean, no waiver | passed, 863 rules and density | sign-off `drc` | met |
| Record | within 2% of `runs/signoff.csv` | 25 of 25 items in both release runs of 1.0.1 against the record of c65599b; `runs/signoff.csv` now holds the layout of 28bb8b0 (release 1.0.2), written by `--record` | sign-off `record` | met in 1.0.1 |
| No output unknown after reset | none X or Z | 26 pads known in 9,001 samples | `make check-netlist` (Icarus, four-state) | met |

The one surviving mutant is a lost reset on the lane register `work_d`. Every current-loop run
writes each word of it six cycles after issue and reads it at least eight cycles later, and the
run counters are reset, so no start state can make the missing reset visible. The sign-off
proof of that timed out, so it stays a survivor.

The run table is in `runs/runs.rst`, and each run that decided something has a record there.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `lmc_pkg.sv` holds `LANES` |
| `tb/` | self-checking top-level testbench (`lydney_mc_tb`) and its port models |
| `tests/unit/` | unit testbenches, run by `make unit` |
| `tests/netlist/` | gate-level testbenches for scan shift, BIST and the four-state reset |
| `tests/cases/` | test inputs written by the project, bad inputs of the own checks, generators' output |
| `model/` | bit-accurate reference models in Python, and the case generators |
| `constraints/` | SDC by mode: func, shift, capture, bist |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the KLayout stream and fill |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks, CI and `make signoff` |
| `doc/` | specification, interface, pin order and chain map, design review, integration notes |
| `runs/` | run table, run records, report excerpts and the layout pictures |

## Building and testing

Tools: Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 (first on `PATH`),
KLayout, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only its `SIGNOFF PASS` counts as signed off.

The test command, which CI runs from a clean clone, is:

    make ci

It runs `signoff run signoff/lydney_mc.toml --only lock,design,bench,coverage,mutants`, the unit
testbenches, the reset-domain check of `host_rst_n` (`make check-reset-domains`), the
shift-pattern ranking self-test, the flow through placement (`make place`),
the floorplan and scan check (`make check-floorplan`) and `signoff run --early` on the placed
database. It took 18 minutes 40 seconds on a clean clone of d6fef5a (7 passed, 0 failed) beside a
layout build. The unit testbenches include the forward-pass profile checks and the setpoint
accuracy checks, on the reference models and on the RTL.

The committed top-level cases come from the sign-off lock and hold the compares of the release
1.0.2 model, so `bench` fails its `workload` and `planner_edge` runs, and `coverage` and `mutants`
with them, under rows of `signoff/pending`. `scripts/remade_cases.sh` copies the committed tree
to `build/remade_cases/tree`, remakes the cases there with `model/make_cases.py` and runs
`signoff run --only bench,coverage,mutants` in the copy (`runs/rtl_mends_1_1.rst`). It is not part
of CI.

The whole hand-off is:

    make signoff

It builds every stage to GDS, runs `signoff run signoff/lydney_mc.toml` in full for workload (a)
and then with `-D workload=b` for the scan-shift workload, and beside them the project's own
checks with their bad-input self-tests and `make views`. It runs every step and exits non-zero
unless all of them pass. The sign-off runs go one after the other: side by side they took more
than the machine's 47 GB. In the release run of 1.0.1, (b) started an hour after (a), and the
machine reached 47.0 GB (4.3 GB of it a router of another build), since each run's sign-off
process holds about 11.3 GB to its end (`runs/release_1_0_1.rst`).

`make repeat` builds the layout twice from empty folders under `build/repeat`, side by side at
the 6 threads of `flow/config.tcl`, and compares the SHA-256 of the final netlist, DEF and GDS and
of every stage's database (`build/repeat/checksums.txt`). It fails when a final file differs, and
names the first stage whose output differs. `make repeat-selftest` remakes a copy of the first
build with the changed input of `tests/cases/repeat_changed_input.patch` (the final stage without
its widest filler), which the compare must reject. Neither runs in CI, since they take two full
builds (`runs/repeatable_build.rst`).

Flow stages: `make synth floorplan pdn scan place cts grt drt eco eco_test final gds`. Each stage
writes a database under `build/` and is remade only when the content of its inputs changes.
Placement holds the registers on pad nets at their pads. The tree stage builds trunks to each
scan group with no tree on the pad net, builds `buf_8` leaves, puts one `buf_16` per 400 um on register clock wires longer than 300 um, gives each SRAM a clock buffer of its
own, delays early branches until the groups meet, buffers SRAM read-data nets longer than 100 um
at the macro pin, and frees `test_mode` for the slew repair. The route stage repairs the functional mode, then the shift and capture modes in sessions of
their own. The ECO stage extracts the routed wires as sign-off does (nominal rules, capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one), moves a tree repeater beside its loads or buffers
register clock pins over 0.15 ns of slew, trims the clock skew to 0.65 ns on those parasitics, repairs the functional mode
and reroutes only the nets it changed. The `eco_test` stage does the same for the hold of the
capture and shift modes. The GDS stage streams the database, adds the kit's seal ring, fills
Activ, GatPoly and Metal1 to Metal5 with `flow/fill.py` and TopMetal with the kit's script.
`make views` writes the hand-off views from the final database (see `doc/integration.rst`).

## Own checks

The sign-off command does not trace scan chains or measure the figures below, so these short
scripts do. Each fails when it cannot run, and each has a self-test that must see it fail on a
bad input.

`make check-layout` times the slow corner on the slow extraction and the fast corner on the fast
one (`build/final/parasitics/slow.spef` and `fast.spef`, written by the final stage with the
capacitance scaled by 1.12 and 0.88 as sign-off scales it), and fails on a SPEF whose scale does
not match its corner. It reads the kit's standard-cell Liberty, revision 0.1.4, as the flow does.
The sign-off command reads the platform's copy, revision 0.1.3.

| Check | Command | Bad inputs |
|---|---|---|
| Scan shift through all 8 chains on the final netlist, flush and random data, all four groups, and SCE high at every scan flop on every shift edge, the proof of the two shift-mode false paths (R1, R2), run once with `host_rst_n` raised with `rst_n` and once with it held low | `make check-netlist` | `tests/cases/netlist_scan_*.edit` |
| BIST on the final netlist (R4) | `make check-netlist` | `tests/cases/netlist_bist_stuck_data_bit.edit` |
| Four-state Icarus run: no output pad unknown after reset | `make check-netlist` | `tests/cases/netlist_reset_unknown_pwm.edit` |
| Shift, one common capture edge, shift out on the final netlist, compared bit by bit with the RTL loaded with the same pattern (S3), run once with `host_rst_n` high and once with it held low on the netlist | `make check-netlist` | `tests/cases/netlist_capture_reset_stage_tied.edit` |
| Reset domains of `host_rst_n` in the RTL, read as synthesis reads it: with `test_mode` low, every register that the pad clears asynchronously feeds, on its own clock, only registers that the pad also clears, the stages of an `lmc_sync`, or a single flop bit, and with `test_mode` high every asynchronous reset comes from `rst_n` alone | `make check-reset-domains` | `tests/cases/reset_domains_bad_*.sv` (and `reset_domains_good_link.sv`, which must pass) |
| Hand-off views against the final database | `make views` | `tests/cases/views_broken.tcl` |
| Skew, insertion, hold-buffer area, utilization, chain balance, serial clocks pad to pad, each corner on its own extraction | `make check-layout` | the placed database; the typical SPEF for the slow corner and the slow SPEF for the fast one; `tests/cases/layout_break_chain.tcl` |
| Pad order against `doc/pinout.rst` | `make check-floorplan` | `tests/cases/pinout_swapped_pads.rst` |
| Shift-pattern ranking for workload (b) | `scripts/rank_shift_patterns.py` | `tests/cases/shift_candidates_bad.txt` |

The scan-pattern ranking cites Test Data Compression and Power Reduction Using Similarity Based
Reordering Technique for Wireless Systems, Section 3.7, for the weighted transition count.
