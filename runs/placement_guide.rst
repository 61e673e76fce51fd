Placement against the floorplan
===============================

We drew the placed database of the run of 02bbfc8 with the cells coloured by unit and the planned
bands as outlines (``make picture``, ``lydney_mc_units.png``). Flat synthesis names only the
registers and some wires, so an unnamed cell takes the unit that most of its neighbours on nets
of fanout 16 or less belong to. The same vote gives 9,166 of 9,985 named registers (92%) their own
unit back, so the areas and centres below are estimates.

.. image:: placed_units_02bbfc8.png

What the picture and the figures show
-------------------------------------

* The south band, planned for capture, the lane and PWM, is 18.8% used. Its west half is 36.3%
  and its east half 1.2%. Only 44% of the lane's area lies in the band; 34% is in the middle band
  and 22% in the west channel.
* PWM sits 60% in the east channel beside the macro rows and 1% in the south band. Its output
  registers lay up to 1,874 um from their pads (median 339 um), against the rule of the
  specification (Floorplan, Pads) that each PWM output register is placed at its pad.
* The host data pads' registers lay up to 1,316 um from their pads, and the ADC inputs' first
  registers 523 to 873 um.

The empty east half of the south band is the slot that the specification keeps for a second lane,
so the placement leaves it empty for the one lane that is built.

Trials
------

Each trial ran the placement stage from the scan database of 02bbfc8 at three threads. Wire length
is the detailed placer's half-perimeter figure, and the slack is the stage's own at the slow
corner with placement parasitics.

=========================================  ===========  ==============  =====  =====  ========  =============
Guide                                      HPWL (um)    without scan    WNS    TNS    failing   Metal5 demand
                                                        pins (um)       (ns)   (ns)   endpoints
=========================================  ===========  ==============  =====  =====  ========  =============
none (02bbfc8)                             3,683,675    3,404,548       -0.16  -0.25  2         113,627
pad registers fixed to the end             3,693,370    3,387,915       -0.09  -0.41  8         125,227
pad registers freed after global place     3,696,502    3,388,758       -0.07  -0.23  5         122,017
the same, also in the scan stage's         3,607,227    3,346,872       -0.17  -0.73  17        115,411
rough placement
lane fence, lifted after global place      4,203,397    3,817,119       -0.27  -0.49  13        186,561
pad registers and lane fence               4,321,193    3,880,400       -0.08  -0.31  16        204,963
none (place.tcl of 7d3d163)                3,698,864    3,426,489       -0.11  -0.21  2         111,866
pad registers, place.tcl of 7d3d163        3,714,290    3,422,177       -0.05  -0.05  1         122,620
=========================================  ===========  ==============  =====  =====  ========  =============

The lane fence filled the south band but cost 12 to 14% of wire length and 64 to 80% more Metal5
demand, and the global placer of this OpenROAD treats every region as a hard fence. Kept through
detailed placement, it failed with ``DPL-0036`` on 2,739 cells. We dropped it.

The guide we kept
-----------------

``flow/place_guide.tcl`` fixes the 45 registers on pad nets (or behind one gate, as the ADC inputs
are) in the core row facing their pad for global placement and frees them afterwards. It took the
PWM registers to at most 56 um of their pads, the host data registers to 52 um and the ADC inputs'
registers to 51 to 53 um. Wire length rose by 0.35% and the slack at placement improved.

Carried to global route with the clock-tree changes of the same day (``clock_tree_closure.rst``),
the guided placement gave the better tree and timing:

==========================================  =============  ==============
Figure at global route (flow's estimate)    no guide       pad guide
==========================================  =============  ==============
skew buffers added by the balance           143            74
latest register clock, tree stage           3.26 ns        3.00 ns
latest register clock, global route         3.48 ns        3.16 ns
func setup after all three repair sessions  -0.416 ns      +0.022 ns
==========================================  =============  ==============

The -0.416 ns without the guide came from six delay cells that the shift-mode hold repair put on
``adc_sdo[1]``. The shift constraints now leave the data inputs' paths into functional D pins
untimed (``clock_tree_closure.rst``), which removes that cause in both placements.

The encoder inputs pass through two gates and are not held by the guide. Nothing here was checked
beyond global route; the full run is in its own record.
