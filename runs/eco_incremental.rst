ECO that reroutes only its own nets
===================================

The ECO of the run of 02bbfc8 removed every signal wire and routed the design again. That moved
the clock routing and the data wires that the hold repair had counted on, so its +0.115 ns of
slow-corner hold became -0.684 ns in the final stage. The worst case was the segment_ram data
input ``A_DIN[4]``. On the routed database before the ECO, ``body[260]`` drove it through a
270 fF detour at 1.39 ns of slew, and that detour was its only hold margin. After the full
reroute the same net was 21 fF:

.. code-block:: text

   drt:   3   0.270   1.390   1.180   3.922 v u_core.u_packet_decoder.body[260]$_DFF_PN0_/Q    slack  0.538 (MET)
   final: 3   0.021   0.155   0.370   3.102 ^ u_core.u_packet_decoder.body[260]$_DFF_PN0_/Q    slack -0.684 (VIOLATED)

Cause of the earlier failure
----------------------------

The earlier net-local try extracted the routed wires in the same session before the repair. The
extraction drops the router's patches and rewrites the wires, and the detailed router then stopped
on its own wires (``DRT-1010 Unsupported non-orthogonal wire``) or routed over them with 700,000
violations. Extraction now runs in a session of its own (``flow/extract.tcl``) that never writes
the database, and the ECO session reads the untouched routed database and the corner parasitics.

The stage as it stands
----------------------

``flow/eco.tcl`` keeps a list of every net's pins and every cell's master and place, runs
``repair_design`` and ``repair_timing`` on the corner parasitics (slow with the capacitance
scaled by 1.12, fast by 0.88, as sign-off extracts), legalizes only the new and resized cells,
and removes the wires of exactly the nets whose pins or cells changed. ``detailed_route`` then
routes those nets and keeps every other wire. A stop on a pin without an access point
(``DRT-1231``) removes that net's wires too and starts the route again.

Trial on the routed database of 02bbfc8
---------------------------------------

The trial ran the new stage, with the flow's new 0.8 ns maximum transition, on the routed
database of the run of 02bbfc8 at five threads. That database was routed without the maximum
transition, so the repair had far more to do than in a run built with it.

==============================  ============  ==========  ==========
Figure (flow's timing)          before        after       note
==============================  ============  ==========  ==========
slow setup WNS / TNS (ns)       -2.598 / -43.9  +0.023 / 0  corner parasitics
slow hold WNS (ns)              -0.144        +0.202      with 0.25 ns at the SRAM clocks
fast hold WNS (ns)              -0.281        +0.050
slew violations                 1,096         repaired    719 cells resized, 1,229 buffers
hold buffers                    n/a           343
==============================  ============  ==========  ==========

The router took 4 minutes for pin access and 9 minutes 40 seconds for the first route (17,404
violations after the first pass, 0 after the fifth), then two antenna rounds (80, 5, then 3 nets
left). The stage took 43 minutes in all. Of 70,605 nets that existed before, 66,053 kept their
wires exactly, and 1,910 of the 2,119 clock nets. The rest were rerouted because their pins or
cells changed, or by the antenna rounds.

Not checked in the trial: the timing of the result after extraction, which belongs to the full
run that followed.
