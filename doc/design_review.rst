Lydney-MC design review
=======================

The plan was reviewed against the requirements alone, by working concrete cases through it, recomputing its budgets and checking the kit data.
Every fault that could be shown with a failing case is listed below with its fix, and the plan in :doc:`specification` carries the fixes.
The first table holds the review of the plan, the second the review of the later changes to the host link, the planner and the scan controller, and the third the changes of the architecture made since then.
A testbench run is a run of the top-level testbench ``lydney_mc_tb`` with ``+test=`` set to its name, and the unit testbenches are in ``tests/unit/``.
A test marked owed does not exist yet.

The results quoted are from commit 73a9c4d.
The testbench runs were made with ``signoff run signoff/lydney_mc.toml --only bench``, which passed all eight runs, and the unit testbenches with Verilator and ``--assert``, so the RTL assertions were checked as well.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The shift phase counter below group gate 0 steps once, closes its own gate and stops. Group 1 then pulses every cycle and the other groups never shift.
     - high
     - The phase controller and gate enables run on an ungated root branch, are reset by ``rst_n``, are not scanned and count in skew and insertion.
     - ``tests/unit/clock_reset_tb.sv`` (group pulse order in RTL, 45 checks pass at seeds 1 and 2). ``make check-netlist`` shifts a flush and a random pattern through all eight chains of the final netlist, with the group clocks pulsing once each in order 0 to 3 (passed on the routed netlist of f853d1c, 3,728 shifts per group). ``make check-layout`` traces the chains and names the 13 root-branch registers outside them
   * - R2
     - A 0 shifted into the last stage of a reset synchronizer clears every register on its reset net during shift.
     - high
     - In test mode the synchronizers are bypassed and ``rst_n`` drives the reset nets.
     - ``make check-netlist`` (scan): the random pattern passes through the core, BIST and host reset synchronizer stages, chain 1 positions 585 to 589 and 788 to 789 and chain 7 positions 366 and 370, and arrives bit for bit (routed netlist of f853d1c). Its bad case ``netlist_scan_reset_from_chain`` resets one register from the synchronizer without the bypass and fails
   * - R3
     - ``host_rst_n`` clearing the write pointer from Gray 00111 to 00000 changes three bits at once. The core can compute 27 bytes and pop stale entries, and the decoder's half-built packet frames the next packet wrongly.
     - high
     - Both FIFO sides are flushed together and the partial packet is dropped and flagged, with ``host_ready`` low until the core side has finished. Since S1 the write pointer is kept and the core flushes to the stable synchronized pointer.
     - testbench run ``resets`` at seeds 2 and 8 (42 link resets across a point, host offering a byte from the first edge after release), pass. ``tests/unit/host_link_tb.sv`` (every byte position, host clock drifting against the core clock), 1,098 checks pass at seeds 1 to 3
   * - R4
     - ``bist_en`` rising while the interpolator has ``A_MEN`` set breaks the one-cycle rule around ``A_BIST_EN``. March data then reaches the lanes and the PWM, and host writes are lost while the ring pointer advances.
     - high
     - BIST is entered from reset only, the functional units are idle, ``host_ready`` is low, the PWM is shut down and ``A_BIST_EN`` changes with every enable low a cycle each side.
     - testbench run ``bist`` (``bist_done`` at edge 10,250), pass. ``tests/unit/mbist_tb.sv`` for the handover rule and the stuck bits, which the ports cannot inject, passes with no fault and with each of its two stuck bits. ``make check-netlist`` (bist) runs the March on the final netlist: ``bist_done`` at edge 10,250 and ``bist_fail`` low (routed netlist of f853d1c), and its bad case with ``A_BIST_DIN[17]`` stuck at 0 fails at edge 3,083
   * - R5
     - The forward pass reads junction j on port A while a backward pass that does not stop early writes j on port B. The macro has no conflict handling and its model hides it.
     - high
     - The backward pass stops at the junction after the forward pass's committed one and issues only in cycles the forward pass leaves free, so its writes never meet a forward read. An A/B address match also forwards the write data.
     - testbench run ``planner_edge``, ``tests/unit/point_buffer_tb.sv`` (ordering cases) and planner case ``planner_reach_executing`` (1,234 checks), all pass with the RTL assertions in ``lmc_sram_2p`` and ``lmc_planner`` checked. The same-cycle meeting cannot occur in the chip, because the backward pass issues only in cycles the forward pass leaves free, so only the unit testbench reaches the forwarding path
   * - R6
     - 18 cycles per axis back to back gave 59 cycles at two lanes against 58, and one axis's dependency chain 62. The sample point moved in steps of four.
     - high
     - 12 products per axis, constant products by shift-and-add, axes interleaved. The serial divider restarts at ``adc_cnv``. The model gives 84, 49 and 38 cycles at one, two and three lanes.
     - ``model/servo.py`` at one, two and three lanes, ``tests/unit/capture_pwm_tb.sv`` (84, 49 and 38 cycles at one, two and three lanes, rerun at one lane with 346 checks passing), and the figure ``adc_pwm_cycles`` of testbench run ``workload``, 84 cycles against 112 at one lane
   * - R7
     - In capture, 50% of the period leaves 4.7 ns for ``host_ready`` against 5.04 ns of clock-to-Q and pad delay into 10 pF.
     - medium
     - In capture ``host_ready`` takes the 12 ns clock-pad-to-output-pad rule of the other outputs.
     - capture mode in the sign-off run: see ``output_setup/capture`` and ``output_hold/capture`` in the run records
   * - R8
     - 18 PWM pads need 1,440 um and 16 west signal pads 1,280 um, against about 1,245 um in half an edge.
     - medium
     - Signal pads packed from the south corners with supplies above, east supplies among the lower PWM pads, each PWM register at its pad.
     - ``scripts/check_floorplan.tcl`` (pin order against :doc:`pinout`), and the sign-off run's ``output_setup/func`` items, which time every PWM pad path at 12 ns from the clock pad
   * - R9
     - The bands and macro rows added to 2,128 um of the 2,130 um core, leaving no halos, and Metal5 cannot carry north-south buses.
     - medium
     - 20 um halos and a 10 um gap between back-to-back rows. North-south buses run in the side and middle channels on Metal2 and Metal4, with the tracks counted.
     - run record "First placement and the restated core" (global route with no overflow on the restated outline)
   * - R10
     - The clock insertion from the south pad to the north band is estimated at 3.4 to 3.6 ns against 3.5 ns.
     - low
     - A designed trunk up the middle channel on upper metal with strong buffers. The restated core has lengthened the distance to about 2.3 mm, so the risk has grown.
     - run record "First clock tree" (4.00 ns, not met). ``make check-layout`` measures the insertion on the final tree; the figures are in the run records and the README

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``host_rst_n`` asserted close to a ``core_clk`` edge clears core-side registers asynchronously, which can corrupt core registers and an SRAM write that the decoder is feeding.
     - high
     - The request is synchronized into ``core_clk`` and every core-side effect is synchronous. Host writes are blocked at once, and ``host_ready`` stays low until both sides finish.
     - testbench run ``resets`` at seeds 2 and 8 (link reset 0 to 7 core cycles after the last byte of a point, random start state), pass. ``tests/unit/host_link_tb.sv`` at seeds 1 to 3 (every byte position, host clock drifting against the core clock), 1,098 checks pass at each seed
   * - S2
     - Junction speeds from 2aL cannot be met by a jerk-limited profile. At 1000 mm/s\ :sup:`2` and 100,000 mm/s\ :sup:`3` the speed allowed before a 1 mm last segment needs 1.22 mm to stop.
     - high
     - Each segment carries DV2, the squared-speed change achievable under jerk with zero acceleration at both junctions, and the forward pass clamps the speed at every junction to its planned v2.
     - planner cases ``planner_stop_mid`` (1,227 checks) and ``planner_config_change`` (1,333 checks) in ``tests/unit/planner_tb.sv``, and testbench run ``workload``, all pass. Weak: with ACCEL or JERK below what the host assumed for DV2 the profile brakes late and the clamp tick breaks the jerk limit (``planner_config_change`` has seven clamps). The ``workload`` run also found the forward pass stalling after a clamp
   * - S3
     - The change from shift to capture did not clock all groups on one edge.
     - high
     - The phase controller drives its own ``scan_en_int`` and runs a fixed sequence with one common capture edge.
     - ``tests/unit/clock_reset_tb.sv`` (shift ended in each phase of the round, one common capture edge), 45 checks pass at seeds 1 and 2. Not simulated on the final netlist: ``make check-netlist`` shifts only, and leaves the capture edge out
   * - S4
     - After the acceleration limit was lowered, an early-stopping backward pass left junction speeds computed from the old limit.
     - medium
     - DV2 and VLIM2 are per-segment data fixed when the point arrives, so no stored speed depends on a register. ACCEL and JERK below the host's planning limits still brake late, and the junction clamp then cuts the speed, so the host must not lower them under buffered segments.
     - planner case ``planner_config_change`` (ACCEL and JERK lowered during motion) in ``tests/unit/planner_tb.sv``, 1,333 checks pass
   * - S5
     - After a link reset the host cannot tell whether its last point was kept.
     - medium
     - The SEQ number drops a duplicate silently. The host resends its last started packet, and also every packet back to its last completely sent point, because bytes of earlier packets can still be in the FIFO when the link is reset.
     - testbench run ``resets`` at seeds 2 and 8 (42 link resets across point B, resend of A and B with no ``SEQ_GAP`` or ``BAD_HEADER``, then the ring takes exactly its remaining room, with no point lost or doubled), pass
   * - S6
     - A full ring blocks the configuration packet that starts motion, so the chip never drains the ring.
     - medium
     - ``host_rst_n`` is the recovery. It drops the waiting point and keeps the ring, and the host sends the configuration first and then resends the point.
     - testbench run ``ring`` (full ring of 1,024 points, link reset, CONTROL first, resend, motion frees room within 12 carriers), pass

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan kept the servo gains in ``lmc_config`` in the north band. The 48 axis words (1,152 bits) then cross all three macro rows to the lane, which takes row C from 16% to 63% of its channel tracks, and as a crossing bus they need 1,152 more flip-flops at the lane end.
     - medium
     - A change of the plan. The lanes decode the configuration write port and hold the words of their own axes, so only the 33-bit write port crosses the macro rows, with 1,152 fewer flip-flops and wires. An AXIS word loads one edge later than the other registers.
     - ``tests/unit/servo_lane_tb.sv`` (words written through the write port, other addresses and bus noise, 950 checks), and testbench run ``workload`` (every axis word written over the host link, all 18 outputs equal to the model), pass
   * - C2
     - Shift groups that follow regions cannot be balanced, because the lane alone holds about 4,300 flip-flops against a share of 2,480, and the first placement gave chains of 216 to 2,357 flops. Balanced by register blocks in ``lmc_core`` instead, every group spans the whole core, and the first clock tree then reached 4.00 ns of insertion and 3.77 ns of spread against 3.5 ns and 0.8 ns.
     - high
     - The groups are balanced by blocks, which brings the chains to 1,236 to 1,240 flops at commit aaa7eaf. The clock tree has no fix yet and is open.
     - run record "First clock tree" (not met), then "Clock tree balance": long tree wires buffered, large gated branches fed earlier and early branches delayed. ``make check-layout`` measures skew and insertion on the final tree; the figures are in the README, and the miss stays open
   * - C3
     - ``scan_en`` was sampled at every core edge, but a shift input has 20 ns of the 40 ns group period, so the pin could not meet a one-cycle path and the start of shift was uncertain by one core cycle.
     - medium
     - A free-running round counter samples ``scan_en`` once per four-cycle round, at the edge of group 1, so the pin has the whole period and shift starts and ends at a known edge. An assertion in ``lmc_clock_reset`` holds ``scan_request`` between sampling edges.
     - ``tests/unit/clock_reset_tb.sv`` with the assertion checked, 45 checks pass at seeds 1 and 2. The shift constraints time the pin over the four-cycle round with a multicycle path that this assertion proves
