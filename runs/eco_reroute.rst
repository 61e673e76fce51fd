ECO on the routed database
==========================

The routed design of the earlier floorplan missed setup by 1.43 ns with the flow's own
extraction (``detailed_route_f853d1c.rst``). The ECO stage repairs on those extracted wires and
routes the changed design. Three tries were needed to get a script that runs to the end.

Tries that failed
-----------------

- **Incremental detailed route.** After repair, ``global_route -end_incremental`` and the
  removal of the changed nets' wires, ``detailed_route`` first stopped on wires it had drawn
  itself (``[ERROR DRT-1010] Unsupported non-orthogonal wire ... on net net340``, a tie net of an
  SRAM pin). With every SRAM and pad net removed as well it ran, but it routed every net from
  the new guides over the old wires: ``Number of violations = 712676`` after the first pass and
  709,147 after the second. We stopped it.
- **Test modes after routing.** A shift-mode session on the routed database crashed in a pin
  swap (``grt::GlobalRouter::addDirtyNet`` from ``odb::dbITerm::disconnect``) without a
  started global router, and stopped with one (``[ERROR RSZ-0074] Failed to build tree from
  global routes for pin '_65092_/Y' and net 'u_core.u_point_buffer.point_ram0.macro_bist_men'``).
  The test modes are now repaired at global route instead, each in its own session
  (``flow/grt_mode.tcl``).

The stage as it stands
----------------------

``flow/eco.tcl`` extracts the routed wires, starts the incremental global router, runs
``repair_design`` with 15% slew and load margins and ``repair_timing`` for setup and hold,
legalizes only new and resized cells, closes the incremental route, removes every signal wire
and routes the design again from the updated guides. On the routed database of the earlier
floorplan (before the clock-tree balance), with the margins of that time (0.2 ns setup,
0.03 ns hold):

=========================  ===================  ====================  ======================
Figure (flow's timing)     routed, extracted    after repair          rerouted, extracted
                                                (estimate)
=========================  ===================  ====================  ======================
setup WNS / TNS slow (ns)  -1.428 / -15.44      +0.201 / 0            -0.693 / -14.47
hold WNS fast (ns)         -0.081               +0.030                -0.039
router violations          0                    n/a                   0
=========================  ===================  ====================  ======================

The repair inserted 102 buffers, resized 33 cells and added 141 hold buffers. The reroute
took about 15 minutes at six threads and ended with no router or antenna violation.

The worst paths after the reroute were new, and both were fanout trees of ``sg13g2_buf_1``
that the repair had seen without wires:

.. code-block:: text

   10    0.547    3.448    2.318    7.643 ^ fanout12012/X (sg13g2_buf_1)      reset net, recovery -0.235 ns
    4    0.314    1.973    1.715    9.718 ^ fanout1624/X (sg13g2_buf_1)       interpolator step[3], setup -0.693 ns

Since commit 8a41090 timing repair in every stage leaves ``sg13g2_buf_1`` out, and the ECO
repairs to 0.3 ns of setup and 0.1 ns of hold. The result of that run is in the record of the
full run.
