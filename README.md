# Lydney-MC

Lydney-MC is a six-axis spline interpolation and servo controller chip in IHP SG13G2 at 100 MHz.
A host streams rational cubic B-spline control points into a ring of 1,024 points held in SRAM.
A feedrate planner caps the junction speeds, an interpolator turns the curve into a 25 kHz
setpoint for every axis, and a time-shared servo lane closes the position, velocity and
field-oriented current loops against serial ADCs and absolute encoders and drives 18
center-aligned PWM outputs. The chip is one flat level, `lydney_mc`: a 72-pad ring, the core
`lmc_core` and six SRAM macros, built from SystemVerilog RTL with our own Yosys and OpenROAD Tcl
flow.

The design is **not signed off**. The closure run (`make signoff` of commit 737f73a in a working
build, record `runs/closure_run.rst`) ended `SIGNOFF FAIL` with 27 checks passing, among them
slack in all four modes (setup +0.381 ns, hold +0.045 ns), DRC, LVS, routing, antennas, power and
IR drop for both workloads. Still failing: clock slew at 7 register clock pins (401 ps against
150 ps), electrical (the `test_mode` pad net, 7 SRAM read-data pins up to 81.9 fF against 64 fF,
one cloned trunk buffer with fanout 19), and our own skew check at the slow corner (1.00 ns
against 0.8 ns). Each miss stands in `signoff/pending` with its figure and cause. The run was not
from a clean clone: its stages up to the ECO were copied from a build whose global-route and ECO
reports a clean clone of 0a560b2 reproduced byte for byte.

**RTL freeze.** The RTL is frozen at commit aaa7eaf, the last commit that changed `rtl/` (the
bench last changed at 7a93d30). Every layout run since then is of that RTL. A later RTL change
needs a reason from a report, a review or a failing test, and is recorded in `runs/`.

![Routed layout](runs/routed_layout.png)

Routed layout of the closure run (`make picture`): cells coloured by unit, the six SRAM macros in
three rows, and the clock trunks up the middle channel. The placed cells by unit against the
planned bands are in `runs/placed_units.png`.

## Targets and results

Figures are from the run of 02bbfc8 (`make signoff` from a clean clone, record
`runs/full_run_02bbfc8.rst`) unless the row says otherwise. Sign-off timing is at the slow
corner with maximum RC and 5% OCV, hold at all three corners.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, setup | 10 ns | WNS -0.407 ns at 5 endpoints (func, capture, bist); shift +0.379 ns | sign-off `slack` | open |
| Hold | 0 ns | -0.611 ns slow, -0.206 ns fast at 2 to 8 SRAM data inputs; -0.086 ns at `scan_en` in shift | sign-off `slack` | open |
| Setpoint delivery | 128 cycles | 108 cycles | sign-off `goals`, bench `test=workload` | met |
| ADC-to-PWM latency at one lane | 112 cycles | 84 cycles | sign-off `goals` | met |
| Servo lanes | 1 to 3 | 1 | sign-off `goals` | met |
| BIST | done, no fail | `bist_done` at edge 10,250, `bist_fail` low | bench `test=bist`, `make check-netlist` | met |
| Cells | 64,000 | 57,651 after synthesis, pads and macros included | sign-off `size` | met |
| Core utilization | 52% planned | 53.5% cells and macros; 36.1% of the core free of macros and halos | sign-off figure, `make check-layout` | report |
| Scan chains | 8, within 5% | 1,236 to 1,240 flops (0.32%); every chain shifts flush and random data on the final netlist | `make check-layout`, `make check-netlist` | met |
| Clock skew across groups | 0.8 ns | 0.88 ns slow, 0.57 ns fast | `make check-layout` | open |
| Clock insertion from the pad | 3.5 ns | 3.34 ns | `make check-layout` | met |
| Hold buffers | 8% of cell area | 3.14% | `make check-layout` | met |
| Serial clocks pad to pad | 12 ns | 8.31 ns (`adc_sclk`), 8.16 ns (`enc_sclk`) | `make check-layout` | met |
| Clock slew | 150 ps at typical | 328 ps at 5 register clock pins | sign-off `clocks` | open |
| Slew and load | Liberty and SDC | 10 slew pins at slow, 16 load pins at slow, `point_ram0` clock pins | sign-off `electrical` | open |
| Static IR drop, workload (a) | 1.6% | 0.82% (9.86 mV); power 93.96 mW | sign-off `ir`, `power` | met |
| Static IR drop, workload (b) | 1.6% | 0.33% (3.96 mV); power 52.47 mW, scan shift of the heaviest-ranked pattern | sign-off `-D workload=b --only power,ir` | met |
| Mutants | 26 of 30, 14 of 20 | passed, one survivor (below) | sign-off `mutants` | met |
| Coverage | 90% lines and branches | passed | sign-off `coverage`, also in CI | met |
| Equivalence, RTL match, gate simulation | proved, passes | passed | sign-off `equiv`, `rtl`, `gatesim` | met |
| Crossings | every crossing listed | passed, 15 items | sign-off `crossings` | met |
| Global-route overflow | 0 | 0 on every layer | `build/grt/capture.log` | met |
| Routing, antennas | no violation | router 0, antenna 0, sign-off `routing` and `antenna` pass | sign-off | met |
| LVS | match | passed, 24 items | sign-off `lvs` | met |
| DRC | kit deck clean | run of 02bbfc8: every density rule met, 1,924 fill squares off the 5 nm grid; same database with the fill of 071562e: on grid, 3 density windows at 22.6 to 24.7% against 25% (`--only drc`, one of its nine deck parts still running at hand-off); with the current fill the kit's density deck (outside sign-off) leaves Metal2 at 24.8% and 24.7% in two windows | sign-off `drc` | open |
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
testbenches, the shift-pattern ranking self-test, the flow through placement (`make place`),
the floorplan and scan check (`make check-floorplan`) and `signoff run --early` on the placed
database. It took about 9 minutes on 15 cores (clean clone of 02bbfc8: 6 passed, 0 failed).

The whole hand-off is:

    make signoff

It builds every stage to GDS, runs `signoff run signoff/lydney_mc.toml` in full (workload a),
the variant `-D workload=b --only power,ir` for the scan-shift workload, and the project's own
checks with their bad-input self-tests. It runs every step and exits non-zero unless all of
them pass, so it exits non-zero while the design is open. From a clean clone of 02bbfc8 it took 2 hours 47 minutes on 15 cores, 92 minutes to the GDS
and 59 minutes in the DRC deck, and ended with two failed steps (the sign-off run and the layout
figures).

Flow stages: `make synth floorplan pdn scan place cts grt drt eco eco_test final gds`. Each stage
writes a database under `build/` and is remade only when the content of its inputs changes.
Placement holds the registers on pad nets at their pads. The tree stage builds trunks to each
scan group, gives each SRAM a clock buffer of its own and delays early branches until the groups
meet. The route stage repairs the functional mode, then the shift and capture modes in sessions of
their own. The ECO stage extracts the routed wires as sign-off does (nominal rules, capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one), repairs the functional mode on them
and reroutes only the nets it changed. The `eco_test` stage does the same for the hold of the
capture and shift modes. The GDS stage streams the database, adds the kit's seal ring, fills
Activ, GatPoly and Metal1 to Metal5 with `flow/fill.py` and TopMetal with the kit's script.
`make views` writes the hand-off views from the final database (see `doc/integration.rst`).

## Own checks

The sign-off command does not trace scan chains or measure the figures below, so these short
scripts do. Each fails when it cannot run, and each has a self-test that must see it fail on a
bad input.

| Check | Command | Bad inputs |
|---|---|---|
| Scan shift through all 8 chains on the final netlist, flush and random data, all four groups (R1, R2) | `make check-netlist` | `tests/cases/netlist_scan_*.edit` |
| BIST on the final netlist (R4) | `make check-netlist` | `tests/cases/netlist_bist_stuck_data_bit.edit` |
| Four-state Icarus run: no output pad unknown after reset | `make check-netlist` | `tests/cases/netlist_reset_unknown_pwm.edit` |
| Shift, one common capture edge, shift out on the final netlist, compared bit by bit with the RTL loaded with the same pattern (S3) | `make check-netlist` | `tests/cases/netlist_capture_reset_stage_tied.edit` |
| Hand-off views against the final database | `make views` | `tests/cases/views_broken.tcl` |
| Skew, insertion, hold-buffer area, utilization, chain balance, serial clocks pad to pad | `make check-layout` | the placed database; `tests/cases/layout_break_chain.tcl` |
| Pad order against `doc/pinout.rst` | `make check-floorplan` | `tests/cases/pinout_swapped_pads.rst` |
| Shift-pattern ranking for workload (b) | `scripts/rank_shift_patterns.py` | `tests/cases/shift_candidates_bad.txt` |

The scan-pattern ranking cites Test Data Compression and Power Reduction Using Similarity Based
Reordering Technique for Wireless Systems, Section 3.7, for the weighted transition count.
