Closing ECO on the first release 1.1 layout
===========================================

The first layout of release 1.1 (``release_1_1.rst``, d6fef5a) missed sign-off at one setup
endpoint and two SRAM data slews. Both came from delay cells of the hold repairs:

* ``u_core.u_planner.u_arith.low[16]`` (-0.034 ns at sign-off, -0.245 ns in the flow) and
  ``low[15]`` (-0.195 ns in the flow) each carried a ``sg13g2_dlygate4sd3_1`` (``hold13732`` and
  ``hold13739``) of 0.69 and 0.66 ns at the slow corner. The ECO stage put them in for the fast
  corner's hold at placement estimates. On the final wires their shortest paths kept 0.634 and
  0.632 ns of hold slack at the fast corner, of which the cells gave only 0.24 ns.
* ``point_ram3`` ``A_DIN[60]`` and ``A_DIN[61]`` are driven by delay cells (``hold12712`` and
  ``hold12782``) across about 0.07 pF of wire each, and their weak outputs reached the pin at 0.5969
  and 0.5962 ns against sign-off's 0.5952 ns.

We added a ``close`` stage between ``eco_test`` and ``final`` (``flow/close.sh``,
``flow/close_judge.tcl``, ``flow/close.tcl``, settings in ``flow/close_config.tcl``). The
judges load one mode at one corner a session, as sign-off does. At the slow corner they list the
hold delay cells on paths within 0.1 ns of setup and the SRAM inputs over 0.55 ns. Each listed
delay cell is then timed in all four modes at both corners, and it is removed only where every
shortest path through it keeps 0.15 ns of hold without the cell's delay on that path. Each slow
SRAM input takes a ``sg13g2_buf_2`` at the pin, with the antenna diodes within 40 um of the pin
behind it. Only the changed nets are routed again.

The stage was tried on a copy of the ``eco_test`` database of d6fef5a (the working build, then
``flow/final.tcl`` and sign-off with ``--only slack,electrical`` on workload (b)). From
``build/close/edits.rpt``::

   hold  hold13732    capture  fast  slack   0.634  delay  0.242  without it   0.393
   hold  hold13739    capture  fast  slack   0.632  delay  0.234  without it   0.398
   removed 2 delay cells: hold13732 hold13739
   inserted 6 slew buffers

The six pins were ``A_BIST_EN`` of ``point_ram0`` and ``point_ram2`` (0.77 and 0.81 ns in the
flow, which sign-off does not judge on these pins), ``point_ram1`` ``A_DIN[62]``, ``point_ram3``
``A_DIN[60]`` and ``A_DIN[61]``, and ``speed_ram`` ``A_ADDR[5]``. The incremental route ended
with 0 violations and no antenna violation.

==============================  =========================  ==========================
Figure                          d6fef5a layout             d6fef5a with the close stage
==============================  =========================  ==========================
setup, sign-off, worst mode     -0.034 ns (``low[16]``)    +0.253 ns (``point_value[22]``)
setup, flow's slow corner       -0.245 ns                  -0.026 ns (``ticks[27]``)
hold, sign-off                  +0.069 ns                  +0.069 ns
SRAM input slew items           2 fail                     pass
hold buffers, share of area     2.40%                      2.40%
==============================  =========================  ==========================

Sign-off's ``slack`` and ``electrical`` then failed only on their two pending rows, which had
nothing left to cover. The flow still reads ``ticks[27]`` at -0.026 ns, where sign-off reads
more than +0.25 ns, so the flow's setup margin in the judges stays on the flow's side. This trial
ran with the constraints of 9a56cf7 on a layout built with those of d6fef5a. The release layout
is built from synthesis with the stage in place (``release_1_1.rst``).
