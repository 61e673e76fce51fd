# Lydney-MC

Lydney-MC is a six-axis spline interpolation and servo controller chip in IHP SG13G2 at 100 MHz.
A host streams rational cubic B-spline control points into a ring of 1,024 points held in SRAM.
A feedrate planner caps the junction speeds, an interpolator turns the curve into a 25 kHz
setpoint for every axis, and a time-shared servo lane closes the position, velocity and
field-oriented current loops against serial ADCs and absolute encoders and drives 18
center-aligned PWM outputs. The chip is one flat level, `lydney_mc`: a 72-pad ring, the core
`lmc_core` and six SRAM macros, built from SystemVerilog RTL with our own Yosys and OpenROAD Tcl
flow.

**Release 1.1 is signed off: `make signoff` at b231726 ended `SIGNOFF PASS` for both workloads,
every check run, on the release layout of ef9d71f, with `signoff/pending` empty.** It mends four
defects of the release 1.0.2 RTL, each shown by a test that fails on 1.0.2
(`runs/rtl_mends_1_1.rst`): a `host_rst_n` that meets a `host_clk` edge could leave the host
FIFO's write pointer pair inconsistent, `host_rst_n` cleared two scan registers in test mode, the
forward pass broke the jerk limit and could stop for 254 ticks after a clamp, and weights below
1.0 lost the setpoint (every axis 0 at a weight of 2 LSB). The set is now valid 111 cycles after
the tick. Workload (a) is the testbench run `workload`, whose path makes full-buffer backward
passes; workload (b) is the scan shift of the heaviest-ranked pattern, `toggle_01`, ranked at
1,279 flops, the longest chain.

The release layout (ef9d71f, `runs/release_1_1.rst`) was built in the working checkout and from
empty folders in a fresh clone, with the same GDS to the byte. It is a new run from synthesis, not an ECO
of the 1.0.2 database, so no ECO script or metal patch of 1.0.2 is kept. A `close` stage on the routed
database removed the two delay cells that made the first layout miss setup and buffered the SRAM
inputs whose slew was near its limit (`runs/closing_eco_1_1.rst`). The hand-off run
(`SIGNOFF_ARGS=--record make signoff`, 3 hours, in the checkout whose stages were built at
ef9d71f) passed 29 checks on each workload, DRC, LVS, `rtl`, equivalence, crossings, electrical,
slack, bench, gate-level runs, coverage, mutants and goals among them: setup +0.212 ns, hold
+0.063 ns; workload (a) 86.68 mW with a VDD drop of 0.79%, workload (b) 57.63 mW with 0.36%. The
project's own checks beside it ended `signoff: 0 steps failed`. Run again with `--release` on the
same build, each workload ended `SIGNOFF PASS` with 30 checks, `record` among them.

**Earlier releases.** Release 1.0.2 (layout of 28bb8b0) was built twice byte for byte
(`runs/repeatable_build.rst`) and never given its release run. Release 1.0.1 (ca576a3) ended
`signoff: 0 steps failed` in its release run, and a second fresh clone built another layout
(`runs/release_1_0_1.rst`). Release 1.0 (61373b4) did not sign off from a fresh clone
(`runs/release_1_0.rst`). All three have the four RTL defects above.

![Routed layout](runs/routed_layout_1_1.png)

Routed layout of release 1.1 (ef9d71f, `flow/picture.tcl`): cells coloured by unit, the six SRAM macros in
three rows, and the clock trunks up the middle channel. The placed cells by unit against the
planned bands are in `runs/placed_units.png`.

## Targets and results

Figures are from the release 1.1 layout (`runs/release_1_1.rst`, section "Sign-off on the
committed cases"): sign-off figures from the hand-off run of both workloads at b231726, own
checks from `make check-layout` and `make check-netlist` in the same run. Sign-off timing is with extracted parasitics, maximum RC at the slow corner and
minimum RC at the fast one, and 5% OCV.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, setup | 10 ns | +0.212 ns (func, capture, bist, slow corner) | sign-off `slack` | met |
| Hold | 0 ns | +0.063 ns at the fast corner (capture) | sign-off `slack` | met |
| Setpoint delivery | 128 cycles | 111 cycles | bench `test=workload`, sign-off `goals` | met |
| ADC-to-PWM latency at one lane | 112 cycles | 84 cycles (margin 28) | sign-off `goals` | met |
| Servo lanes | 1 to 3 | 1 | `rtl/lmc_pkg.sv` | met |
| BIST | done, no fail | `bist_done` at edge 10,250 | bench `test=bist` | met |
| Cells | 64,000 | 59,536, buffers and ties aside (61,553 after synthesis) | sign-off `size` | met |
| Die area | 9,240,000 um2 | 9,236,980 um2 (3,039.36 x 3,039.12 um) | sign-off figure | met |
| Core utilization | 52% planned | 54.7% cells and macros | `make check-layout` | report |
| Scan chains | 8, within 5% | 1,271 to 1,279 flops (0.63%) | `make check-layout`, `make check-floorplan` | met |
| Clock skew across groups | 0.8 ns | 0.65 ns slow, 0.38 ns fast, each on its own extraction | `make check-layout` | met |
| Clock insertion from the pad | 3.5 ns | 3.28 ns at the slow corner | `make check-layout` | met |
| Hold buffers | 8% of cell area | 2.57% | `make check-layout` | met |
| Serial clocks pad to pad | 12 ns | 8.02 ns (`adc_sclk`), 8.06 ns (`enc_sclk`) | `make check-layout` | met |
| Clock slew, port skew | 150 ps at typical, 0.5 ns | 93 ps, port skew 0.313 ns at worst | sign-off `clocks` | met |
| Slew, load and fanout | Liberty and SDC | passed, 37 items | sign-off `electrical` | met |
| Static IR drop, workload (a) | 1.6% | VDD 0.79% (9.51 mV), VSS 0.68% (8.17 mV); 86.68 mW, testbench run `workload` | sign-off: `ir`, `power` | met |
| Static IR drop, workload (b) | 1.6% | VDD 0.36% (4.37 mV), VSS 0.30% (3.56 mV); 57.63 mW, scan shift of `toggle_01`, 1,279 rounds | sign-off `-D workload=b`: `ir`, `power` | met |
| Equivalence, structure | proved, none unlisted | passed | sign-off `equiv`, `structure` | met |
| Crossings | every crossing listed | passed, 16 items | sign-off `crossings` | met |
| Routing, antennas, grid | no violation | passed | sign-off `routing`, `antenna`, `grid` | met |
| RTL lint, DRC, LVS | clean, match | passed (DRC 3 items, LVS 24) | sign-off `rtl`, `drc`, `lvs` | met |
| Reset domains of `host_rst_n` | no register decides a link reset by itself | passed | `make check-reset-domains` | met |
| Mutants, coverage | 85% and 70%; 90% | 86.7% and 85%, 7 survivors; lines 95.9%, branches 92.3% | sign-off `mutants`, `coverage` | met |
| Gate simulation | passes | 16 of 16 runs on the synthesized and final netlists | sign-off `gatesim` | met |
| Netlist scan, capture, BIST, reset | bit for bit, no unknown output | 6 of 6 runs passed on the final netlist, scan and capture also with `host_rst_n` held low (10,199 bits, 0 mismatches) | `make check-netlist` | met |
| Record | within 2% of `runs/signoff.csv` | written by the hand-off runs of both workloads (23 figures each) | sign-off `record` | report |

Open on this release (`runs/release_1_1.rst`, section "Open"): the hand-off run used stages built
in the working checkout, which a fresh clone rebuilt byte for byte, rather than a fresh clone end
to end; seven mutants survive, four of them in `lmc_planner` where only its unit bench reaches;
the hold margin is +0.063 ns; the flow times with Liberty 0.1.4 and sign-off with 0.1.3; the
kit's stricter antenna deck was not run.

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
| `scripts/` | the project's own checks, CI, `make signoff` and the cell counts by unit (`make unit-cells`) |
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
database. It took 21 minutes on a clean clone of b231726 with an empty `HOME` (7 passed, 0
failed) beside a sign-off run. The unit testbenches include the forward-pass profile checks and the setpoint
accuracy checks, on the reference models and on the RTL.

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

Flow stages: `make synth floorplan pdn scan place cts grt drt eco eco_test close final gds`. Each stage
writes a database under `build/` and is remade only when the content of its inputs changes.
Placement holds the registers on pad nets at their pads. The tree stage builds trunks to each
scan group with no tree on the pad net, builds `buf_8` leaves, puts one `buf_16` per 400 um on register clock wires longer than 300 um, gives each SRAM a clock buffer of its
own, delays early branches until the groups meet, buffers SRAM read-data nets longer than 100 um
at the macro pin, and frees `test_mode` for the slew repair. The route stage repairs the functional mode, then the shift and capture modes in sessions of
their own. The ECO stage extracts the routed wires as sign-off does (nominal rules, capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one), moves a tree repeater beside its loads or buffers
register clock pins over 0.15 ns of slew, trims the clock skew to 0.65 ns on those parasitics, repairs the functional mode
and reroutes only the nets it changed. The `eco_test` stage does the same for the hold of the
capture and shift modes. The `close` stage makes the last edits on the routed database. It times
each mode at one corner a session, as sign-off does, removes a hold delay cell from a path within
0.1 ns of setup where every mode at both corners keeps 0.15 ns of hold without it, buffers each
SRAM input over 0.55 ns of slew at the pin, and reroutes only the changed nets. The GDS stage streams the database, adds the kit's seal ring, fills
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
