Lydney-MC design review
=======================

The plan was reviewed against the requirements alone, by working concrete cases through it, recomputing its budgets and checking the kit data.
Every fault that could be shown with a failing case is listed below with its fix, and the plan in :doc:`specification` carries the fixes.
The first table holds the review of the plan, the second the review of the later changes to the host link, the planner and the scan controller, and the third the changes of the architecture made since then.
A testbench run is a run of the top-level testbench ``lydney_mc_tb`` with ``+test=`` set to its name, and the unit testbenches are in ``tests/unit/``.
A row that nothing covers says so.

The outcomes are those of the run of 02bbfc8, ``make signoff`` from a clean clone, in which the sign-off command ran the eight testbench runs on the RTL (``bench``) and on the synthesized and final netlists (``gatesim``) and every own check passed but ``make check-layout``, unless a row names the release run of 61373b4 (``runs/release_1_0.rst``), in which workload (a) ended ``SIGNOFF PASS`` with ``bench`` and ``gatesim`` passing.
The unit testbenches ran in CI on commit 90aa321, whose RTL, testbenches and models are those of 02bbfc8, and all 19 unit runs passed.
They are built by Verilator with ``--assert``, so the RTL assertions are checked there.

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
     - ``tests/unit/clock_reset_tb.sv`` at seeds 1 and 2 checks that in test mode the gates stay closed after reset and that in shift group g pulses only on its own edges. ``make check-netlist`` (scan) checks on the final netlist that every group pulses exactly once per round in the order 0 to 3 while a flush and a random pattern pass through all eight chains, and its bad case ``netlist_scan_group_stopped`` fails. ``make check-floorplan`` (``chain_count``) and ``make check-layout`` (``scan_chain_balance``) find every scan flop on exactly one chain. No check of our own covers the rule that the 13 phase controller registers are the only registers outside the chains. The scan stage lists them in ``build/scan/unscanned.txt``, and the chain checks count scan flops only
   * - R2
     - A 0 shifted into the last stage of a reset synchronizer clears every register on its reset net during shift.
     - high
     - In test mode the synchronizers are bypassed and ``rst_n`` drives the reset nets. ``test_mode`` also masks the ``host_rst_n`` pin ahead of the link reset synchronizer, so every scan register is reset by ``rst_n`` alone in test mode.
     - ``make check-netlist`` (scan), in which the random pattern passes through the reset synchronizer stages and arrives bit for bit. In the scan stage of d6fef5a (``build/scan/chain_order.txt``) these are chain 1 positions 421 to 424 (core reset and hold stages) and 1,229 to 1,230 (``bist_en``), and chain 7 positions 369, 376, 380, 382, 407 and 408 (link synchronizer, link reset and host reset stages). Its bad case ``netlist_scan_reset_from_chain`` resets one register from a hold stage without the bypass and fails. ``tests/unit/clock_reset_tb.sv`` checks that in test mode the reset nets follow ``rst_n`` with no synchronizer. ``make check-netlist`` runs scan and capture again with ``host_rst_n`` held low, and chain 7 must still shift and capture bit for bit. Its bad case ``netlist_scan_host_reset_stage`` resets a host reset stage from the pad and fails only in that run. ``make check-reset-domains`` checks in the RTL that with ``test_mode`` high every asynchronous reset depends on ``rst_n`` alone
   * - R3
     - ``host_rst_n`` clearing the write pointer from Gray 00111 to 00000 changes three bits at once. The core can compute 27 bytes and pop stale entries, and the decoder's half-built packet frames the next packet wrongly. A link reset that clears the pad registers in the setup window of a pointer step does the same, because each pointer flop and entry gate then decides the step by itself.
     - high
     - ``host_rst_n`` clears only the link reset stages and ``host_ready``. The write pointer, the FIFO entry gates and the storage load from ``accept_q`` and ``data_q``, which only ``rst_n`` clears, so a link reset at any phase leaves the pointer one whole step or none. The flush request follows through a second synchronizer at least one ``host_clk`` edge after the last pointer step, and the core flushes to the synchronized pointer and drops the partial packet with ``PACKET_CUT``, with ``host_ready`` low until the core side has finished.
     - testbench run ``resets`` at seeds 2 and 8, in which ``host_rst_n`` alone cuts a point after every byte count from 0 to 41, 0 to 7 core cycles after the last byte taken, with the host offering the next point throughout, and ``host_ready`` must stay low at the first eight ``host_clk`` edges after each release. Sign-off ``gatesim`` repeats both runs on the synthesized and final netlists. ``tests/unit/host_link_tb.sv`` at seeds 1 to 3 (every byte position, host clock drifting against the core clock). These are zero-delay simulations, which cannot produce a reset that meets a ``host_clk`` edge. ``make check-reset-domains`` (also in CI) therefore checks the RTL structure: every register that ``host_rst_n`` clears asynchronously may feed, on its own clock, only registers that it also clears, ``lmc_sync`` stages or a single flop bit (``accept_q``), and its bad cases ``tests/cases/reset_domains_bad_*`` fail
   * - R4
     - ``bist_en`` rising while the interpolator has ``A_MEN`` set breaks the one-cycle rule around ``A_BIST_EN``. March data then reaches the lanes and the PWM, and host writes are lost while the ring pointer advances.
     - high
     - BIST is entered from reset only, the functional units are idle, ``host_ready`` is low, the PWM is shut down and ``A_BIST_EN`` changes with every enable low a cycle each side.
     - testbench run ``bist`` checks ``bist_done`` at the specified edge with ``bist_fail`` low, ``fault_n`` and every PWM output low, no host byte taken and no serial frame, then ``rst_n`` and function. ``tests/unit/mbist_tb.sv`` runs with no fault and with each of its two stuck bits, which the ports cannot inject, and checks the handover rule at every change of ``A_BIST_EN``, random functional requests during the March, and ``bist_fail`` for each stuck bit. ``tests/unit/clock_reset_tb.sv`` checks that ``bist_mode`` is set only at a reset release. ``make check-netlist`` (bist) runs the March on the final netlist, and its bad case ``netlist_bist_stuck_data_bit`` fails
   * - R5
     - The forward pass reads junction j on port A while a backward pass that does not stop early writes j on port B. The macro has no conflict handling and its model hides it.
     - high
     - The backward pass stops at the junction after the forward pass's committed one and issues only in cycles the forward pass leaves free, so its writes never meet a forward read. An A/B address match also forwards the write data.
     - testbench run ``planner_edge``, in which new points land at different offsets around the setpoint tick while every backward pass walks down to the executing segment. Planner case ``planner_reach_executing`` in ``tests/unit/planner_tb.sv``, and the speed ordering cases of ``tests/unit/point_buffer_tb.sv`` (one cycle and neighbouring cycles). The unit testbenches check the assertions in ``lmc_sram_2p`` and ``lmc_planner``. The same-cycle meeting cannot occur in the chip, so only the point buffer's unit testbench reaches the forwarding path
   * - R6
     - 18 cycles per axis back to back gave 59 cycles at two lanes against 58, and one axis's dependency chain 62. The sample point moved in steps of four.
     - high
     - 12 products per axis, constant products by shift-and-add, axes interleaved. The serial divider restarts at ``adc_cnv``. The model gives 84, 49 and 38 cycles at one, two and three lanes.
     - ``model/servo.py`` gives the schedule at one, two and three lanes. ``tests/unit/capture_pwm_tb.sv`` measures the latency in the RTL at the built lane count, one lane in CI. The two- and three-lane cases need the bench's ``LANES`` parameter set at build time, which the unit script does not do. Figure ``adc_pwm_cycles`` of testbench run ``workload`` against the sign-off goal ``adc_pwm_margin_cycles``, met in the run of 02bbfc8
   * - R7
     - In capture, 50% of the period leaves 4.7 ns for ``host_ready`` against 5.04 ns of clock-to-Q and pad delay into 10 pF.
     - medium
     - In capture ``host_ready`` takes the 12 ns clock-pad-to-output-pad rule of the other outputs.
     - sign-off ``slack``, items ``output_setup/capture`` and ``output_hold/capture`` at the three corners, which time ``host_ready`` against the 12 ns rule. Met in the run of 02bbfc8, figures in :doc:`integration`
   * - R8
     - 18 PWM pads need 1,440 um and 16 west signal pads 1,280 um, against about 1,245 um in half an edge.
     - medium
     - Signal pads packed from the south corners with supplies above, east supplies among the lower PWM pads, each PWM register at its pad.
     - ``make check-floorplan`` (``pins/south`` to ``pins/north``) holds the placed pads to :doc:`pinout`, and its bad case ``tests/cases/pinout_swapped_pads.rst`` fails. Sign-off ``slack``, item ``output_setup/func``, times every PWM pad path against 12 ns from the clock pad. Met in the run of 02bbfc8, figures in :doc:`integration`
   * - R9
     - The bands and macro rows added to 2,128 um of the 2,130 um core, leaving no halos, and Metal5 cannot carry north-south buses.
     - medium
     - 20 um halos and a 10 um gap between back-to-back rows. North-south buses run in the side and middle channels on Metal2 and Metal4, with the tracks counted.
     - the global route of the run of 02bbfc8 reports no overflow on any layer (``build/grt/capture.log``, run record "Full run to GDS and sign-off"), and sign-off ``routing`` passes. ``make check-floorplan`` (``macro/*`` and ``keep_outs``) holds the macro positions and the 20 um halos
   * - R10
     - The clock insertion from the south pad to the north band is estimated at 3.4 to 3.6 ns against 3.5 ns.
     - low
     - A designed trunk up the middle channel on upper metal with strong buffers. The restated core has lengthened the distance to about 2.3 mm, so the risk has grown.
     - ``make check-layout`` (``clock_insertion``) on the final layout, met in the run of 02bbfc8 (state table in :doc:`integration`)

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
     - The request is synchronized into ``core_clk`` and every core-side effect is synchronous. On the host side the pad clears only the link reset stages and ``host_ready`` at once, and every other host-side effect follows a ``host_clk`` edge (row R3). Host writes are blocked at once, and ``host_ready`` stays low until both sides finish.
     - testbench run ``resets`` at seeds 2 and 8, the link reset 0 to 7 core cycles after the last byte of a point, from a random start state. ``tests/unit/host_link_tb.sv`` at seeds 1 to 3 (every byte position, host clock drifting against the core clock). ``make check-reset-domains`` checks the RTL structure on both sides of the link (row R3)
   * - S2
     - Junction speeds from 2aL cannot be met by a jerk-limited profile. At 1000 mm/s\ :sup:`2` and 100,000 mm/s\ :sup:`3` the speed allowed before a 1 mm last segment needs 1.22 mm to stop.
     - high
     - Each segment carries DV2, the squared-speed change achievable under jerk with zero acceleration at both junctions. The forward pass changes the acceleration by at most JERK per tick and keeps it only while a jerk-limited brake from it still reaches the next junction's limit, which is the planned speed lowered to the next segment's length per tick. The backward pass holds every planned v2 to the square of the next segment's length, so a short segment further ahead is braked for too. The final clamp then acts only where ACCEL or JERK is below the host's limits.
     - planner cases ``planner_legal_paths`` (four random paths with DV2 from FEED under the register ACCEL and JERK), ``planner_junction_approach``, ``planner_short_segments``, ``planner_feed_ramp``, ``planner_feed_ramp_slow`` and ``planner_feed_changes`` (FEED lowered and raised, a stop by MOTION_EN, ACCEL and JERK raised) in ``tests/unit/planner_tb.sv``. Their generator ``model/make_motion_vectors.py`` stops when the model's speed breaks the JERK, ACCEL or junction rule or stops between junctions, and the testbench holds the RTL to the model at every tick. ``tests/unit/planner_profile.py`` checks the jerk, acceleration, junction and no-stall rules at every tick of the model on ten path files (among them the stall after a clamp, the end of a ramp at FEED, a junction clamp on a legal path and two short segments ahead) and 200 seeded legal paths, and ``tests/unit/planner_profile_tb.sv`` checks the same rules on the RTL for the ten path files. Both fail on the forward pass of release 1.0.2. Not covered is the case of ACCEL or JERK below what the host assumed for DV2, where the clamp cuts the speed. The specification makes that a rule for the host, and no test can hold the host to it
   * - S3
     - The change from shift to capture did not clock all groups on one edge.
     - high
     - The phase controller drives its own ``scan_en_int`` and runs a fixed sequence with one common capture edge.
     - ``tests/unit/clock_reset_tb.sv`` at seeds 1 and 2 ends shift in each phase of the round and checks nine capture windows, all groups pulsing once on one common edge with ``scan_en_int`` low. On the final netlist, the ``capture`` run of ``make check-netlist`` shifts a seeded pattern into all eight chains, gives the common capture edge and shifts out, and compares every scan bit with a Verilator run of the RTL loaded with the same pattern (run of 02bbfc8: 9,902 bits, 0 mismatches). It checks one pattern only
   * - S4
     - After the acceleration limit was lowered, an early-stopping backward pass left junction speeds computed from the old limit.
     - medium
     - DV2 and VLIM2 are per-segment data fixed when the point arrives, so no stored speed depends on a register. ACCEL and JERK below the host's planning limits can leave a segment too short for the brake they allow, and the final clamp then cuts the speed, so the host must not lower them under buffered segments.
     - planner case ``planner_config_change`` in ``tests/unit/planner_tb.sv`` (ACCEL and JERK lowered during motion)
   * - S5
     - After a link reset the host cannot tell whether its last point was kept.
     - medium
     - The SEQ number drops a duplicate silently. The host resends its last started packet, and also every packet back to its last completely sent point, because bytes of earlier packets can still be in the FIFO when the link is reset.
     - testbench run ``resets`` at seeds 2 and 8, in which after each of 42 link resets across point B the host resends A and B, no ``SEQ_GAP`` or ``BAD_HEADER`` follows, and the ring then takes exactly its remaining room, so no point is lost or doubled
   * - S6
     - A full ring blocks the configuration packet that starts motion, so the chip never drains the ring.
     - medium
     - ``host_rst_n`` is the recovery. It drops the waiting point and keeps the ring, and the host sends the configuration first and then resends the point.
     - testbench run ``ring`` with a full ring of 1,024 points, a link reset, CONTROL first, the resent point, and motion freeing room within 12 carriers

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
     - ``tests/unit/servo_lane_tb.sv`` (words written through the write port, other addresses and bus noise), and testbench run ``workload``, which writes every axis word over the host link and compares all 18 outputs with the model for 120 half carriers
   * - C2
     - Shift groups that follow regions cannot be balanced, because the lane alone holds about 4,300 flip-flops against a share of 2,480, and the first placement gave chains of 216 to 2,357 flops. Balanced by register blocks in ``lmc_core`` instead, every group spans the whole core, and the first clock tree then reached 4.00 ns of insertion and 3.77 ns of spread against 3.5 ns and 0.8 ns.
     - high
     - The groups are balanced by blocks. The clock tree takes early feeds for large gated branches, buffers long tree wires, repeats long register clock wires and delays early branches (run record "Clock tree balance"), and the ECO stage trims the skew on the extracted slow corner (run record "Sign-off run of 74fbab6").
     - ``make check-layout`` (``clock_skew_slow`` and ``clock_skew_fast``) on the final layout. Both corners meet in the build of c65599b, each on its own extraction (0.70 ns slow, 0.42 ns fast), figures in :doc:`integration`. The release run of 61373b4 gave 0.74 ns on the typical extraction, and its fresh rebuild 0.79 ns on the slow one. ``make check-floorplan`` (``chain_balance``) and ``make check-layout`` (``scan_chain_balance``) hold the chains within 5%
   * - C3
     - ``scan_en`` was sampled at every core edge, but a shift input has 20 ns of the 40 ns group period, so the pin could not meet a one-cycle path and the start of shift was uncertain by one core cycle.
     - medium
     - A free-running round counter samples ``scan_en`` once per four-cycle round, at the edge of group 1, so the pin has the whole period and shift starts and ends at a known edge. An assertion in ``lmc_clock_reset`` holds ``scan_request`` between sampling edges.
     - ``tests/unit/clock_reset_tb.sv`` with the assertion ``scan_request_once_per_round`` checked. The shift constraints time the pin with a multicycle of 4 that this assertion proves, and sign-off ``exceptions`` passes. Sign-off ``slack``, item ``hold/shift/fast_1p32V_m40C``, misses on the ``scan_en`` path in the run of 02bbfc8 and stands in ``signoff/pending``
