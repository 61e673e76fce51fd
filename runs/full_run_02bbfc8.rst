Full run to GDS and sign-off
============================

``make signoff`` ran from a clean clone of commit 02bbfc8 (the clone was made at 8a41090 and
brought to 02bbfc8 before its GDS stage; the two differ only in ``flow/fill.py``,
``flow/gds.tcl`` and a run record). Synthesis to the filled GDS took 92 minutes at six
threads. The sign-off command then ran in full for workload (a), the variant for workload (b),
and the project's own checks.

Flow figures
------------

The flow's own timing, with its nominal extraction after routing:

==================================  ============  ============  ============
Stage                               setup WNS     hold WNS      hold WNS
                                    slow (ns)     slow (ns)     fast (ns)
==================================  ============  ============  ============
clock tree                          0.000         +0.045        +0.029
route stage, functional repair      +0.002        +0.105        -0.144
  shift session, before / after     +0.826 / +0.557  -2.031 / +0.128  -1.027 / +0.030
  capture session, after            +0.005        +0.099        +0.030
detailed route, extracted           -1.584        +0.003        -0.103
ECO repair (estimate)               +0.165        +0.115        +0.100
ECO rerouted, final, extracted      +0.263        -0.684        -0.249
==================================  ============  ============  ============

Leaving ``sg13g2_buf_1`` out of repair (commit 8a41090) turned the post-ECO result from
-1.06 ns and 590 recovery misses (run5, commit 80b8deb) into +0.26 ns at nominal extraction.
Detailed routing and the ECO's reroute both ended with no router or antenna violation. The
clock tree's balancing pass added 62 buffers, and the tree stage put the registers between
2.45 and 3.10 ns with placement parasitics (the root branch at 2.86 ns).

Global route, after the capture session (``build/grt/capture.log``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          475817        137328           28.86%             0 /  0 /  0
   Metal3          846890        220157           26.00%             0 /  0 /  0
   Metal4         1160780        160740           13.85%             0 /  0 /  0
   Metal5         1445452        143184            9.91%             0 /  0 /  0
   Total          3928939        661409           16.83%             0 /  0 /  0

We did not draw a congestion map: the usage table above and zero overflow on every layer are
all that the run kept.

Sign-off, workload (a)
----------------------

The run took 59 minutes at ``-j 8``, of which the DRC deck took all but a few. It ended
``SIGNOFF FAIL`` with 26 checks passed (among them lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna,
power, ir, lvs, corners, parasitics, sdc, constrained, exceptions, goals and record) and four
failed: slack, clocks, electrical and drc.

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 3540 s
           fail rule/metal1_filler_Offgrid: 516 of '3.1 metal1_filler_Offgrid: metal1_filler layer is Offgrid ...'
           fail rule/metal3_filler_Offgrid: 484 ...   metal4_filler_Offgrid: 440 ...   metal5_filler_Offgrid: 484 ...
   PASS  lvs          24 of 24 items passed, 1276 s
   PASS  record       25 of 25 items passed, 0 s

Every density rule passed with the new fill (GatPoly and all 800 um windows). The off-grid
squares came from ``fill_region`` choosing its own origin; commit 071562e starts the tiles at
the die origin, and a check of the new GDS found none of its fill squares off the 5 nm grid.
``signoff run --only drc`` on the GDS of 071562e, streamed and filled again from the same
database, found no off-grid square and, in the eight of its nine deck parts that had finished
when this was written, no rule broken outside density, but three 800 um windows under 25%: Metal2 at 22.6% in two windows left of point_ram2 and Metal1 at 24.7% in one. A single pass
of 2 um squares on the fixed grid leaves the narrow gaps empty, so the fill now adds 1 um squares
in what the 2 um squares leave. On that GDS the kit's density deck, which we ran by hand and not
through the sign-off command, passes Metal1 and leaves Metal2 at 24.8% and 24.7% in the same two
windows beside point_ram2. The sign-off deck has not run on it.

``runs/signoff.csv`` was written by a second run on the same build with ``--record`` and every
check but drc, lvs and mutants, which ended with the same slack, clocks and electrical misses.
With the rows of ``signoff/pending`` in place, a run of those three checks ends ``OPEN``.

The worst paths (``build/signoff/lydney_mc-a/timing/*/*/setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.40668 ns, u_core.u_interpolator.operation[36]$_DFF_PN0_/Q to
     u_core.u_interpolator.multiplicand[7]$_DFFE_PN0P_/D; 5 of 20728 endpoints miss, by 0.7973 ns in all
   hold/func/slow_1p08V_125C: -0.61056 ns, u_core.u_packet_decoder.body[260]$_DFF_PN0_/Q to
     u_core.u_point_buffer.segment_ram.u_macro/A_DIN[4]; 3 of 20645 endpoints miss
   hold/shift/fast_1p32V_m40C: -0.086296 ns, scan_en to u_core.u_clock_reset.scan_request$_DFFE_PN0P_/D; 1 endpoint
   setup/shift/slow_1p08V_125C: +0.379 ns     hold/bist/fast_1p32V_m40C: +0.088 ns

- The setup misses are the interpolator's operand select, the path of the first routed run.
  With the flow's nominal extraction it has +0.26 ns, and the sign-off's maximum RC (1.12 times
  the capacitance) takes 0.67 ns from it on the long multiplexer wires.
- The hold misses are at three SRAM data inputs of ``segment_ram``, whose Liberty hold time is
  1.06 ns at the slow corner. The ECO's ``repair_design`` put a ``buf_8`` on these nets and the
  full reroute moved the SRAM clock 0.14 ns later than the decoder registers. The ECO saw +0.115 ns
  before the reroute.
- The electrical misses are ten slew pins at the slow corner (the lane's position select,
  3.56 ns against 2.51 ns), 16 pins over 300 fF, and the clock pins of ``point_ram0`` (0.49 ns
  against 0.476 ns at typical). The clock slew miss is five register clock pins at 328 ps
  against 150 ps.

These are the last violations. Fixing them needs an ECO on the routed database that changes
only the few nets involved. Ours routes the whole design again, and that moves the clock tree's
routing and with it the hold of the SRAM inputs, so it is not yet fit for that step.

Power and drop: 93.96 mW for workload (a) at the typical corner (clock tree 38.7 mW, macros
20.1 mW), static drop 9.86 mV (0.82%) on VDD against the limit of 1.6%.

Workload (b), the scan shift of the pattern that ``scripts/rank_shift_patterns.py`` ranks
heaviest (``-D workload=b --only power,ir``): 52.47 mW and a static drop of 3.96 mV (0.33%),
both checks passed (``runs/ir_map_vdd_b.png``).

Own checks
----------

``make signoff`` ran each of our checks on the final layout and netlist, and each self-test:

.. code-block:: text

   clock_skew_slow      0.88 ns   0.80 ns          FAIL  9750 registers, ...target_position[20]/CLK to ...body[291]/CLK
   clock_skew_fast      0.57 ns   0.80 ns          PASS
   clock_insertion      3.34 ns   3.50 ns          PASS  clk port to u_core.u_packet_decoder.body[291]$_DFF_PN0_/CLK
   adc_sclk_pad_delay   8.31 ns   12.00 ns         PASS
   enc_sclk_pad_delay   8.16 ns   12.00 ns         PASS
   hold_buffer_area     3.14%     8.00%            PASS  40131 of 1277381 um2 of standard cells
   core_utilization     36.1%     none             INFO  cells and macros fill 53.5% of the core
   scan_chain_balance   0.32%     5.00%            PASS  8 chains of 1236 to 1240 flops
   NETSIM PASS scan     3728 shifts per group, 2489 to 2493 bits compared at each chain's output
   NETSIM PASS bist     bist_done rose at core edge 10250, bist_fail never
   NETSIM PASS reset    9001 samples of 26 outputs after the power-up reset, none unknown
   NETSIM PASS selftest: 5 bad cases caught
   layout figures, bad input: pass

The clock tree balance brought the insertion from 3.54 to 3.34 ns and the slow-corner skew from
1.29 to 0.88 ns (``clock_balance.rst``). The latest registers are still the packet decoder body
behind its gate, the earliest the lane's target positions. ``make signoff`` ended with two
failed steps: the sign-off run and the layout figures. It took 2 hours 47 minutes from the clean
clone, 92 minutes of it to the GDS.
