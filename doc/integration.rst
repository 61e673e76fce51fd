Lydney-MC integration notes
===========================

Lydney-MC is delivered as one flat chip, ``lydney_mc``, with its 72-pad ring, seal ring and fill,
on a die of 3,039.36 x 3,039.12 um. It is built with one servo lane (``LANES`` = 1), which serves
all six axes. It is built from this repository by make with the installed Yosys and OpenROAD and
the IHP SG13G2 PDK, and needs nothing outside the checkout and the PDK. The design is described in
:doc:`specification`, its ports and registers in :doc:`interface`, and the pad order, the scan
chains and the scan test in :doc:`pinout`.

Release 1.1 is signed off, and the state of each release is given at the end of these notes.

Supplies and pads
-----------------

The supply voltages are those of the three sign-off corners (slow, typical and fast).

=====  ==================  =============================================  =====================================
Net    Voltage             Pads                                           Serves
=====  ==================  =============================================  =====================================
VDD    1.08, 1.20, 1.32 V  ``pad_vdd_south_0``, ``pad_vdd_south_1``,      core cells, SRAM macros (``VDD!`` and
                           ``pad_vdd_west_0``, ``pad_vdd_east_0``,        ``VDDARRAY!``), core side of the pads
                           ``pad_vdd_north_0``
VSS    0 V                 ``pad_vss_south_0``, ``pad_vss_south_1``,      core ground
                           ``pad_vss_west_0``, ``pad_vss_east_0``,
                           ``pad_vss_north_0``
IOVDD  3.0, 3.3, 3.6 V     ``pad_iovdd_south_0``, ``pad_iovdd_south_1``,  pad drivers and receivers
                           ``pad_iovdd_west_0``, ``pad_iovdd_north_0``
IOVSS  0 V                 ``pad_iovss_south_0``, ``pad_iovss_south_1``,  pad ground
                           ``pad_iovss_west_0``, ``pad_iovss_north_0``
=====  ==================  =============================================  =====================================

The five VDD and five VSS pads are spread over all four edges, two of each on the south edge next
to ``clk`` and one of each elsewhere. They join a 15 um core ring on TopMetal1 and TopMetal2 in the
gap between the core and the pads, which feeds the grid. The I/O supplies run through the pad ring
by abutment. The east edge has no I/O supply pads, because the pinout is fixed, so its 18 output
drivers draw from the ring.

The IR budget is the specification's. It allows a static drop of at most 2% on each core rail at
1.25 times the power of each of two workloads, (a) a full-buffer backward pass with the
interpolator and every lane running and (b) scan shift of the heaviest-ranked pattern with random
fill. That pattern is ``toggle_01``, ranked at 1,279 flops, the longest chain, which shifts 0xaa
and 0x55 in turn into the eight chains for 1,279 rounds, so every chain's scan-in changes at
every shift (``tests/cases/shift_pattern.hex``). Static drop scales with current, so sign-off holds the drop at the workload's own power to
1.6%, as derived in :doc:`specification`. The chip is one level, so the whole budget belongs to it,
from the bond pads inwards. A package or board that adds its own drop must be budgeted on top of
it. The I/O supplies are not analysed.

Every output pad is an ``sg13g2_IOPadOut16mA`` and is specified and timed into a 10 pF board load.
That load lies above the cell's Liberty limits (2.1 to 6.5 pF and a 1.2 ns transition) but inside
its delay tables, so timing reads the tables directly, and the sign-off configuration lists the
26 output pad pins with that reason. The constraints assume a 0.5 ns transition at every input pin.

Clocks
------

============  =================================  ====================  ===========================================
Clock         Source                             Frequency             Drives
============  =================================  ====================  ===========================================
``clk``       board, south pad ``pad_clk``       100 MHz               every core register (``core_clk``)
``host_clk``  host, north pad ``pad_host_clk``,  50 MHz, asynchronous  host receiver and the write side of the
              forwarded with the host data       to ``clk``            host byte FIFO
``adc_sclk``  chip, ``clk`` divided by 4         25 MHz in bursts      output, ADC serial data is timed against it
``enc_sclk``  chip, ``clk`` divided by 4         25 MHz in bursts      output, encoder serial data is timed
                                                                       against it
============  =================================  ====================  ===========================================

The timing carries 0.3 ns of setup and 50 ps of hold uncertainty on every clock and 5% OCV, and
the board clocks' jitter must fit within that. Both ``clk`` and ``host_clk`` must run while either
reset is asserted. In test mode the host domain is clocked from the core clock tree, so
``host_clk`` is not used there, and the four shift group clocks are made inside the chip from
``clk`` (see :doc:`pinout`).

``clk`` enters at the middle of the south edge under the clock root. In functional mode the host
receiver runs on its own tree from the north pad, and the serial clocks leave the west edge from
registers on ``core_clk``, so the serial ports add no clock domain. The input budgets of every port
are listed in :doc:`interface`.

The timing exceptions are few, and each has its reason in the SDC. Every mode first holds its
static pins by case analysis.

==============================  ========  ========  ========  ========
Pin held by case analysis       func      bist      shift     capture
==============================  ========  ========  ========  ========
``test_mode``                   0         0         1         1
``bist_en``                     0         1         0         0
``scan_en``                     0         0         not set   0
``bist_mode`` register, Q       0         1         not set   0
``scan_en_int`` register, Q     0         0         not set   not set
==============================  ========  ========  ========  ========

* ``test_mode`` and ``bist_en`` are static pins, set before ``rst_n`` is released and held to the
  end of the mode.
* ``scan_en`` acts only in test mode, so func and bist hold it low, and capture holds it low for
  the capture cycle. Shift times it as an input.
* ``bist_mode`` loads the synchronized ``bist_en`` only while the core reset is held and keeps it
  until the next ``rst_n``, so it is constant in func and bist. Every scan pattern loads it with 0
  for capture. In shift it changes with the scan data.
* The phase controller clears ``scan_en_int`` on every core edge while ``test_mode`` is low, so the
  scan enable of every register is constant in func and bist.

The path exceptions follow.

* ``host_clk`` and ``core_clk`` are asynchronous (func, bist). Every path between them goes
  through the host FIFO or a synchronizer and is bounded at 10 ns, with no hold check.
* ``rst_n`` and ``host_rst_n`` are bounded at 10 ns to every register in every mode, with no
  hold check, because both assert asynchronously. The bound names the registers as its ends. A
  bound from the ports alone also covered the antenna diodes that global routing puts on the
  reset nets (four in one layout), so the exception covered more endpoints in some layouts than
  in others.
* The serial data inputs carry a multicycle of 3 for setup and 2 for hold to ``core_clk`` (func,
  bist), because each receiver samples three core cycles after the edge that raised its serial
  clock. The assertions ``adc_sample_three_after_rise`` and ``enc_sample_three_after_rise`` in
  ``rtl/lmc_capture.sv`` hold the sample enable to that edge.
* In func and bist the scan input checks (``CLK`` to ``SCD``) of every scan flop are disabled,
  because ``scan_en_int`` is held low there and no scan flop selects its scan input. The chain
  heads' scan inputs are ``host_data`` pad nets, and a chain link between a ``host_clk`` and a
  ``core_clk`` register would otherwise count as a crossing. Which links cross follows the
  stitching order, which follows the placement, so the crossing exceptions would cover another
  set of endpoints in each layout. Shift and capture time every link.
* In shift ``scan_en`` carries a multicycle of 4 for setup and 3 for hold to the ``scan_request``
  register, because the phase controller loads it from the pin only when ``round_phase`` is 3,
  once in every four-cycle round. The assertion ``scan_request_once_per_round`` in
  ``rtl/lmc_clock_reset.sv`` checks that ``scan_request`` stays unchanged in the other three cycles.
* In shift the ``bist_mode`` register has a false path to the D pins of every scan flop, to the
  SRAM inputs other than the clocks, ``DLY`` and ``BIST_EN``, and to every output. ``bist_mode``
  sits on chain 1 and changes with the scan data, while every scan flop takes its scan input,
  every macro enable is forced low and only the scan-out pins are read. Its own scan link (SCD)
  stays timed.
* In shift the data inputs (``host_data``, ``host_valid``, ``adc_sdo``, ``enc_sdo``) have a false
  path to the D pins of every scan flop. These inputs reach functional D pins, the host receiver
  among them, but every scan flop takes its scan input in shift. A hold repair of these paths
  would add the whole tree latency as delay on the serial data inputs, which func times against
  ``adc_sclk`` and ``enc_sclk``. The scan-in paths into SCD stay timed.

Both shift false paths rest on the scan enable (SCE) being high at every scan flop whenever a group
shifts. The scan run of ``make check-netlist`` samples the SCE pin of every ``sg13g2_sdfrbpq``
cell at each rising edge of its own CLK pin from the first to the last shift edge, and fails on 0,
X or Z, on a flop that missed one of its group's shift edges and on a run with no flop or no edge.
Its bad case ``netlist_scan_enable_low`` ties the SCE of one host receiver register low and
fails. On the final netlist of c65599b it printed the following line, which the scan run must
print to pass.

.. code-block:: text

   NETSIM PASS scan: SCE high at 9,902 scan flops on every one of 14,912 shift edges

Resets
------

Both resets are active low, assert asynchronously and are released through two-stage
synchronizers.

==============  =======  =====================  ============================================================
Reset           Minimum  Clocks running         Clears
==============  =======  =====================  ============================================================
``rst_n``       40 ns    ``clk``, ``host_clk``  the whole chip, with the outputs at once
``host_rst_n``  40 ns    none                   the host link alone, motion and servo continue
==============  =======  =====================  ============================================================

The minimum lengths are derived in :doc:`specification`, and the release timing and the outcome
of each reset at the ports are in :doc:`interface`. Hold ``rst_n`` low at power-up until both
clocks run. ``host_rst_n`` needs no clock while it is low, and the link reopens on ``host_clk``
edges after its release. For functional use ``test_mode``, ``scan_en`` and ``bist_en`` must be
low. In test mode ``rst_n`` drives every reset net directly and ``host_rst_n`` has no effect.

Host link recovery
------------------

The host link is a byte stream with no length or checksum, so the host resets it whenever it loses
track of what the chip took, and the chip drops whatever it had not completed. The host recovers as
follows.

#. Drive ``host_rst_n`` low for at least 40 ns. ``host_ready`` falls at once.
#. Release ``host_rst_n`` and wait for ``host_ready`` high. The window in host clock edges is given
   in :doc:`interface`.
#. Resend, in order, the last point packet that was sent completely and every packet started after
   it. If no point was sent completely since ``rst_n``, resend every packet since ``rst_n``.
#. Clear ``PACKET_CUT`` with FAULT_CLEAR if the fault mask enables it.

A resent point that had already reached the ring has the same SEQ and is dropped with no status,
and one that had not is written with no ``SEQ_GAP``. A resent configuration packet is written
twice, which changes nothing except that a repeated FAULT_CLEAR clears the status again. The same
procedure recovers a full ring that blocks a configuration packet. The link reset drops the point
waiting for room and keeps the ring, and the host then sends the configuration first and the point
after it.

BIST
----

The memory BIST tests all six SRAM macros in parallel with a March C- sequence.

#. Hold ``bist_en`` high and ``test_mode`` low, and pulse ``rst_n``. ``bist_en`` is sampled at the
   release and changes nothing later.
#. Wait for ``bist_done``, which rises at a fixed core edge after the release (see
   :doc:`interface`), and read ``bist_fail``. A high ``bist_fail`` means that some macro returned a
   wrong bit, and it does not say which.
#. While BIST runs, ``fault_n`` is low, every PWM output is low, ``host_ready`` is low and no serial
   frame starts, so the board's gate drivers stay disabled.
#. Clear ``bist_en`` and pulse ``rst_n`` again before functional use. The test erases the point
   ring.

Scan test
---------

The chip has eight scan chains in four shift groups, entered from ``host_data[7:0]`` and leaving on
``pwm[7:0]``. The tester holds ``test_mode`` high and ``bist_en`` low, releases ``rst_n`` and then
keeps it high. ``scan_en`` is sampled once every four core cycles. While it is high the four groups
shift in turn, each once every 40 ns, and when it is taken low the round completes and every group
captures on one common core edge. The chain map, the chain lengths and the exact edges of sampling,
shift and capture are in :doc:`pinout`. The scan stage
writes the lengths and the shift order of every flop with each build (``build/scan/chains.txt`` and
``build/scan/chain_order.txt``).

Output timing at the pads
-------------------------

The outputs are registered and drive their pads with no logic after the register. The budgets are
the specification's, and the figures are the sign-off timing of the release run on extracted
parasitics with 5% OCV, at the slow corner with maximum RC and at the fast corner with minimum RC.
The latest arrival is the budget less the 0.3 ns setup uncertainty and the worst slack. The
earliest column is the hold slack against a minimum delay of 0 ns, so no output changes sooner
after its clock pad edge.

=========================================  ===========  ===============================  ===========================  ======================
Outputs                                    Modes        Budget                           Latest, slow corner          Earliest, fast corner
=========================================  ===========  ===============================  ===========================  ======================
``pwm``, ``adc_cnv``, ``enc_cs_n``,        func, bist,  12 ns from the ``clk`` pad to    8.57 ns (``fault_n``)        2.71 ns (``pwm[3]``)
``fault_n``, ``bist_done``, ``bist_fail``  capture      the output pad
``adc_sclk``, ``enc_sclk``                 func, bist   12 ns from the ``clk`` pad       8.03 ns and 8.13 ns (1)      not measured
``adc_sclk``, ``enc_sclk``                 capture      12 ns from the ``clk`` pad       8.17 ns (``enc_sclk``)       2.74 ns (``adc_sclk``)
``host_ready``                             func, bist   10 ns output delay on            6.65 ns after the            2.06 ns
                                                        ``host_clk`` at the pin          ``host_clk`` pad
``host_ready``                             capture      12 ns from the ``clk`` pad       8.45 ns                      2.83 ns
every output                               shift        20 ns in the 40 ns group period  slack 11.73 ns, ``fault_n``  2.49 ns (``pwm[3]``)
=========================================  ===========  ===============================  ===========================  ======================

(1) The serial clocks are clock sources in func and bist, so the sign-off command does not time
them there, and ``make check-layout`` measures the path from the ``clk`` port to the output pad at
the slow corner on the flow's own extraction.

On the ``host_ready`` path of the run of 02bbfc8 the pad itself took 4.90 ns and left a 3.75 ns
transition into the 10 pF load at the slow corner (not measured again in the release run).

Hand-off views
--------------

``make views`` writes the hand-off views of the final database into ``build/views`` and then
checks them against that database with ``scripts/check_views.tcl``. It needs the final database
and the GDS. None of the views is committed. The figures below are from the views of the release
run of 61373b4 (``runs/release_1_0.rst``).

=========  ================================================  ====================================================
View       Files                                             Made by
=========  ================================================  ====================================================
GDS        ``lydney_mc.gds``                                 copy of ``build/final/lydney_mc.gds``
LEF        ``lydney_mc.lef``                                 ``write_abstract_lef -bloat_occupied_layers``
Liberty    ``lydney_mc_slow.lib``, ``_typ.lib``,             ``write_timing_model``, one session per corner
           ``_fast.lib``
netlist    ``lydney_mc.v``, ``lydney_mc_power.v``            ``write_verilog`` without and with supply ports
SPEF       ``lydney_mc_slow.spef``, ``_typ.spef``,           ``flow/extract.tcl``
           ``_fast.spef``
SDC        ``lydney_mc_func.sdc``, ``_shift.sdc``,           ``write_sdc`` after ``read_sdc`` of the mode's file in
           ``_capture.sdc``, ``_bist.sdc``                   ``constraints/`` on the final database
=========  ================================================  ====================================================

Liberty behind the views
~~~~~~~~~~~~~~~~~~~~~~~~

The flow reads the Liberty of the PDK (``$PDK_ROOT/ihp-sg13g2/libs.ref``, set in
``flow/config.tcl``) for the standard cells, pads and SRAMs. The sign-off command takes the
standard cells from its own copy in the OpenROAD flow platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``), which is an older revision. The revisions below are
those in the file headers, and they are the same at the slow, typical and fast corners.

======================================  =================  ========  ===========
Library                                 Copy               Revision  Header date
======================================  =================  ========  ===========
``sg13g2_stdcell``                      PDK                0.1.4     4 Nov 2025
``sg13g2_stdcell``                      OpenROAD platform  0.1.3     13 Jun 2025
``sg13g2_io``                           PDK                0.0.1     8 May 2024
``RM_IHPSG13_1P_1024x64_c2_bm_bist``    PDK                1.0.4     22 Feb 2023
``RM_IHPSG13_2P_1024x32_c2_bm_bist``    PDK                1.0.0     27 Aug 2025
======================================  =================  ========  ===========

The two standard-cell revisions differ in about 5,000 lines of each corner file, among them pin
capacitance ranges, ``sdf_cond`` expressions and cell footprints.

==========================  ============================================================
View                        Liberty
==========================  ============================================================
Liberty, each corner        read directly, the corner's PDK files: standard cells 0.1.4,
                            pads 0.0.1, SRAMs 1.0.4 and 1.0.0
SDC, each mode              written in a session with the PDK's slow files, which only
                            resolve the pins of the constraints
netlists, LEF, GDS          none read, written from the final database, whose cells
                            synthesis and the OpenROAD stages chose with the PDK's files
SPEF                        none, ``flow/extract.tcl`` reads the database and the PDK's
                            extraction rules
sign-off timing             standard cells 0.1.3 from the OpenROAD platform, pads 0.0.1
                            from the PDK (``extra_lib`` in ``signoff/lydney_mc.toml``)
==========================  ============================================================

The Liberty models therefore rest on the same standard-cell revision as the flow's own timing, and
the sign-off timing figures in these notes rest on the older one.

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

* The LEF is an abstract of the whole die, 3,039.36 x 3,039.12 um, with one pin per port. The 54
  signal pins are 70 um squares on Metal5. The supplies are on TopMetal2, with five shapes each
  for ``VDD`` and ``VSS`` and four each for ``IOVDD`` and ``IOVSS``. Every layer from Metal1 to
  TopMetal2 is blocked from 70 um to 2,969 um on both axes. The signal pins are on Metal5 because
  the floorplan moves them there from TopMetal2, and the bond pad carries the same square on every
  layer up to TopMetal2.
* Both netlists leave out the core fill cells and keep every other instance, 74,670 in
  all, with the 2,512 antenna diodes, the pads, pad fillers, corners, bond pads and macros. The
  diodes stay because the layout and the SPEF contain them. Note that ``build/final/lydney_mc_power.v``
  of the final stage leaves them out, so it differs from the view.
* The SPEF files are written by ``flow/extract.tcl``. It extracts with the kit's nominal rules
  and scales the capacitance by 1.12 for the slow corner and by 0.88 for the fast corner through
  ``*C_UNIT``. The 54 nets between bond pad and pad cell and the four supplies are special nets,
  and 166 nets with a single pin have no wire, so none of these has a D_NET.
* Each SDC view is the mode's constraint file, read on the final database with the slow Liberty
  in a session of its own and written back by ``write_sdc`` with every clock propagated. The
  queries and procedures of the constraint files become lists of named cells and pins, for example
  the eight scan chain heads whose scan data arc is disabled in func and bist.
* Each Liberty model is written in a session of its own from the final database, the corner's
  Liberty files for the standard cells, pads and SRAMs, the corner's SPEF and the func SDC view,
  with propagated clocks. We tried one session with the slow and fast corners loaded. Its fast
  model had the slow corner's nominal voltage (1.08 V) and delays (``pwm[0]`` at 1 pF in 6.035 ns,
  against 2.576 ns at 1.32 V from a session of its own).

Two changes are made to the func constraints before the model is written.

* Every ``set_driving_cell`` line is left out, because the driver's delay would be added into
  every arc of the model. The func constraints have none and set a 0.5 ns input transition.
* The serial clocks ``adc_sclk`` and ``enc_sclk`` are deleted. They are generated on their own
  output ports, and the model then timed each of these ports against itself (related pin
  ``adc_sclk``, with a falling-edge arc of -19.78 ns at the slow corner). Without them both ports
  get a clock-to-output arc from ``clk`` like the other outputs.

Each model has setup and hold arcs from the clocked inputs to ``clk`` or ``host_clk``,
clock-to-output tables over loads of 1 to 15 pF, and the insertion delay of both clocks.

========================================================  ========  ========  ========
Views of the release run                                  slow      typ       fast
========================================================  ========  ========  ========
``clk`` insertion, latest                                 3.386 ns  2.210 ns  1.589 ns
``host_data[0]`` setup to ``host_clk``, rising data       2.620 ns  1.634 ns  1.116 ns
mean clock-to-output delay at 1 pF over every output arc  5.935 ns  3.566 ns  2.422 ns
========================================================  ========  ========  ========

We compared one arc with the flat timing of the final database at the slow corner, once and
outside the check. From ``clk`` to ``pwm[0]`` rising into 10 pF the model gives 7.815 ns
(interpolated) and the flat path without derate also 7.815 ns. With the 5% OCV of the constraints
the flat path takes 8.205 ns. The model therefore carries no derate, and the integrator must apply
its own.

Checks
~~~~~~

``scripts/check_views.tcl`` compares the views with the final database and with each other. It
fails on any mismatch and on any view that it cannot read.

============  ===============================================  ================================================
Check         Compared with                                    Views of the release run
============  ===============================================  ================================================
gds           ``build/final/lydney_mc.gds``, byte for byte     identical, 158,120,504 bytes
lef           die size and the pin shapes of every port in     3,039.360 x 3,039.120 um, 58 pins for 58 ports
              the database
lib, each     every signal port, library name and nominal      58 pins, arcs to a clock pin on all 47 ports
corner        voltage of the corner, and arcs to a clock pin   with an input or output delay
              for every port with an input or output delay in
              the func SDC (setup and hold on an input)
lib order     mean clock-to-output delay at 1 pF must fall     5.935, 3.566 and 2.422 ns
              from slow to typ to fast
netlists      each other, and the database without core fill   74,670 instances with the same cells, supply
                                                               ports in the power netlist only
spef, each    a D_NET for every routed net of the database     72,274 of 72,274 nets in each corner
corner
sdc, each     read on ``lydney_mc.v`` with the slow Liberty    no warning or error in any of the four modes
mode
============  ===============================================  ================================================

``make views-selftest`` writes a copy of the views into a temporary folder with the six edits of
``tests/cases/views_broken.tcl`` and runs the check on it. Each check that the case names must
fail with its expected detail, and every other check must pass. On the views of the release run
it gave the following.

==================================================  ===========  ==============================================
Edit                                                Check        Result on the broken copy
==================================================  ===========  ==============================================
pin ``pwm[5]`` removed from the LEF                 lef          57 pins for 58 ports, missing ``pwm[5]``
``host_ready`` renamed in the typical model         lib_typ      missing ``host_ready``, no arcs to a clock pin
slow cell under the header of the fast model        lib_order    5.935, 3.566 and 5.935 ns
``pad_adc_sdo_0`` renamed in the power netlist      netlists     only in ``lydney_mc.v``: ``pad_adc_sdo_0``
D_NET of ``host_ready_core`` removed from the       spef_typ     1 of 72,274 routed nets has no D_NET
typical SPEF
case analysis on a register that does not exist,    sdc_capture  STA-0363, pin not found
added to the capture SDC
==================================================  ===========  ==============================================

On two cores the views took 84 s (extraction 18 s, each Liberty model 17 s, the LEF 4 s, each
SDC 1 to 2 s), the check 13 s and the self-test 14 s.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* The models describe the func mode only. Shift, capture and bist have SDC views but no model.
* The models hold no timing exceptions. The multicycle paths of the serial data inputs and the
  10 ns bounds of the host crossing and the resets stand in the SDC views only.
* The models carry no OCV derate, power, leakage, noise or pin limits. The supply ports appear as
  plain input pins without ``pg_pin`` groups, and the area attribute (6,139,928 um2) is not the die
  area (9,236,980 um2).
* ``rst_n`` and ``host_rst_n`` have setup arcs only, because the constraints cut their hold.
* The LEF has no antenna data. Its blockage ends 70 um inside the die edge, where the GDS has the
  seal ring.
* The slow and fast SPEF are the nominal extraction scaled, not extractions with rules of their own.
* The GDS is compared with the flow's GDS only. Its DRC and LVS belong to sign-off.
* The SDC views hold the constraints of the checkout in which ``make views`` runs, which can be
  newer than the database.

State of release 1.1
--------------------

Release 1.1 is the layout of ef9d71f (record ``runs/release_1_1.rst``). ``make signoff`` at
b231726, in the checkout whose stages were built at ef9d71f, ran the sign-off command with every
check and ``--record`` on both workloads, and both ended ``SIGNOFF PASS`` with 29 checks passed
and ``signoff/pending`` empty; the project's own checks beside them ended ``signoff: 0 steps
failed``. Workload (a) is the testbench run ``workload`` on the committed top-level cases, and
workload (b) the ``shift`` run of ``toggle_01`` at 1,279 rounds. Run again with ``--release`` on
the same build, each workload ended ``SIGNOFF PASS`` with 30 checks, ``record`` among them. Timing is with extracted
parasitics and 5% OCV, at the slow corner with maximum RC and at the fast corner with minimum RC.

=============================  ===================  ============================================================  ======
Item                           Limit                Sign-off runs of b231726 on the layout of ef9d71f             Status
=============================  ===================  ============================================================  ======
setup, func, bist and capture  0 ns                 +0.212 ns in each of the three                                met
setup, shift                   0 ns                 +1.482 ns                                                     met
hold, every mode               0 ns                 +0.063 ns fast (capture and shift), +0.234 ns slow            met
clock skew across all groups   0.8 ns               0.65 ns slow, 0.38 ns fast (``make check-layout``)            met
clock insertion from the pad   3.5 ns               3.28 ns (``make check-layout``)                               met
hold buffers                   8% of cell area      2.57% (``make check-layout``)                                 met
clock slew, typical corner     150 ps               93 ps at worst; port skew 0.313 ns                            met
slew, load and fanout          Liberty and SDC      37 items passed                                               met
setpoint delivery              128 cycles           111 cycles (testbench run ``workload``)                       met
ADC-to-PWM latency, one lane   112 cycles           84 cycles (testbench run ``workload``)                        met
BIST                           done, no fail        ``bist_done`` at edge 10,250, ``bist_fail`` low               met
static IR drop                 1.6% per rail        (a) VDD 0.79%, VSS 0.68% at 86.68 mW                          met
                                                    (b) VDD 0.36%, VSS 0.30% at 57.63 mW
scan chains                    8, within 5%         1,271 to 1,279 flops (0.63%), lengths in :doc:`pinout`        met
utilization                    52%, planned         54.7% of the core in cells and macros                         report
routing, antennas, LVS         clean, match         no violation, LVS 24 items                                    met
DRC                            kit deck, no waiver  3 items passed                                                met
gate-level testbench runs      pass                 16 of 16 on the synthesized and final netlists                met
mutants, coverage              85% and 70%; 90%     86.7% and 85%; lines 95.9%, branches 92.3%                    met
netlist scan, BIST and reset   pass                 6 of 6, and every bad case of their self-test caught          met
=============================  ===================  ============================================================  ======

State of release 1.0
--------------------

Release 1.0 is commit 61373b4. Its release run, ``make signoff`` in a clone whose stages were built
at 74fbab6 and brought forward (record ``runs/release_1_0.rst``), ended ``SIGNOFF PASS`` for both
workloads, but a fresh clone of it built another layout that failed port skew in capture, so it is
not signed off. The layout of c65599b, which replaces it, is in ``runs/signoff_run_c65599b.rst``
with its figures. The table below is the release run's.
Timing is with extracted parasitics and 5% OCV, at the slow corner with maximum RC and at the fast
corner with minimum RC.

=============================  ===================  ============================================================  ======
Item                           Limit                Release run                                                   Status
=============================  ===================  ============================================================  ======
setup, func, bist and capture  0 ns                 +0.343 ns, interpolator ``step`` to ``point_position``        met
setup, shift                   0 ns                 +2.193 ns                                                     met
hold, every mode               0 ns                 +0.045 ns fast, +0.180 ns slow                                met
clock skew across all groups   0.8 ns               0.74 ns slow, 0.48 ns fast (``make check-layout``)            met
clock insertion from the pad   3.5 ns               3.44 ns (``make check-layout``)                               met
hold buffers                   8% of cell area      2.52% (``make check-layout``)                                 met
clock slew, typical corner     150 ps               no clock pin over                                             met
slew, load and fanout          Liberty and SDC      no pin over                                                   met
setpoint delivery              128 cycles           108 cycles (testbench run ``workload``)                       met
ADC-to-PWM latency, one lane   112 cycles           84 cycles (testbench run ``workload``)                        met
BIST                           done, no fail        ``bist_done`` at the specified edge, ``bist_fail`` low, on    met
                                                    RTL and final netlist
static IR drop                 1.6% per rail        (a) VDD 0.85%, VSS 0.70%                                      met
                                                    (b) VDD 0.35%, VSS 0.29%
scan chains                    8, within 5%         0.32%, lengths in :doc:`pinout`                               met
utilization                    52%, planned         54.1% of the core in cells and macros                         report
routing, antennas, LVS         clean, match         no violation, LVS match                                       met
DRC                            kit deck, no waiver  passed, 863 rules and density                                 met
gate-level testbench runs      pass                 all runs pass on the synthesized and final netlists           met
netlist scan, BIST and reset   pass                 pass, and every bad case of their self-test caught            met
=============================  ===================  ============================================================  ======

The kit's fast Liberty of the SRAM macros is characterized at -55 C and stands in for the -40 C
fast corner, so the fast hold figures of paths that end at a macro are estimates.
