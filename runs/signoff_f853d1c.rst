First sign-off run of the routed design
=======================================

We ran ``signoff run signoff/lydney_mc.toml -j 6`` on the routed and filled database of commit
f853d1c (the run of ``detailed_route_f853d1c.rst``), before its GDS existed. It took about
7 minutes and ended ``SIGNOFF FAIL``: 14 checks passed (design, size, bench, placement,
antenna, coverage, grid, macros, corners, sdc, exceptions, constrained) and 15 failed.

.. code-block:: text

   ERROR rtl          yosys exited with 1: ... ERROR: Cannot add cell `\clock_root_1' because a
                      signal with the same name was already created
   FAIL  parasitics   42 of 69757 loaded nets have no or partial parasitics: clock_trunk0_5, ...
   FAIL  routing      top_layer: 54 nets above Metal5: adc_cnv on TopMetal2 at 105.000 500.000 um, ...
   FAIL  electrical   slew/func/slow_1p08V_125C: 169 pins over; worst pad_pwm_9/pad 3.749 ns (at most 1.2)
                      capacitance/func/slow_1p08V_125C: 72 pins over; worst pad_adc_cnv/pad 1e+04 fF (at most 2095)
   FAIL  slack        setup/func/slow_1p08V_125C: -2.2586 ns, operation[36] to multiplicand[23]; 173 endpoints
                      hold/func/fast_1p32V_m40C: -0.02549 ns, cfg_adc_lead[9] to start_high[9]; 1 endpoint
                      recovery/shift/slow_1p08V_125C: -0.14926 ns, rst_n to pick_a[25]/RESET_B; 24 endpoints
                      setup/shift/slow_1p08V_125C: -1.0566 ns, scan_en_int to point_ram2 A_BIST_MEN; 39 endpoints
                      hold/shift/slow_1p08V_125C: -1.8832 ns, scan_en to scan_request/D; 21 endpoints
                      hold/capture/slow_1p08V_125C: -2.2794 ns, host_data[5] to deadline_count[4]/SCD; 29 endpoints
   FAIL  clocks       slew/func/typ_1p20V_25C: 1139.2 ps (at most 150), target_velocity[141]/CLK; 6 of 9915 pins

Causes and fixes
----------------

- **Net and cell of one name.** The clock tree script named each trunk buffer and its output
  net alike (``clock_root_1``). OpenROAD accepts that, but a Verilog netlist cannot hold it, so
  every check that reads the netlist stopped (rtl, structure, equiv, crossings, gatesim, power,
  ir), and the SPEF reader dropped the inner nodes of the 42 trunk nets. The tree script now
  names the net ``<buffer>_net``. The clock insertion of 3.26 ns in the previous record came
  from that incomplete SPEF. With the trunk extracted in full, it is 3.54 ns.
- **Ports on TopMetal2.** ``place_bondpad`` puts each port pin on the bond pad's TopMetal2. The
  bond pad carries the same square on Metal2 to Metal5, so the floorplan now moves each signal
  pin to Metal5, and supply pins stay on TopMetal2.
- **Board load on the output pads.** The 10 pF board load of the specification lies above the
  output pad's Liberty limits (2.1 pF and 1.2 ns at the slow corner) but inside its delay tables
  (up to 15 pF). The 26 pad pins are listed under ``[[timing.macro_pin]]`` with that reason. The
  other 143 slew misses at the slow corner are inner nets that the flow timed as passing with
  nominal extraction, while sign-off uses its maximum RC.
- **Setup and hold in the test modes.** The flow repaired timing in functional mode only. The
  shift and capture modes time the scan inputs and ``scan_en`` against the pins, so the data
  arrives 2 ns ahead of the tree's latency and hold fails by up to 2.3 ns, and the reset bypass
  of test mode misses its 10 ns bound by 0.15 ns on a buf_1 chain. A new ECO stage repairs each
  test mode with its own constraints in a session of its own, then the functional mode, and
  routes the design again.
- **Functional setup of -2.26 ns.** The flow's own extraction gave -1.43 ns. The difference is
  the maximum RC of sign-off (capacitance 1.12 times nominal) on the same long wires around
  point_ram2. The ECO stage repairs on the extracted wires with a 0.2 ns margin.

Checks that could not be judged in this run: drc and lvs (no GDS yet), record (no
``runs/signoff.csv``). A second run of the netlist checks on a copy of the database with the
trunk nets renamed passed gatesim (16 of 16), power, ir and parasitics, and showed that
crossings and equiv needed entries: crossings then passed with the entries now in
``signoff/lydney_mc.toml``.
