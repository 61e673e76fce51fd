Clock tree and test-mode constraints for closure
================================================

The run of 02bbfc8 left four clock misses: skew 0.88 ns at the slow corner against 0.8 ns (our
check), 328 ps of slew at five register clock pins and 0.49 ns at the ``point_ram0`` clock pins
(sign-off ``clocks`` and ``electrical``), and insertion close to its limit (3.34 ns against 3.5 ns).
The tree stage also fed the shift-mode hold repair a tree that it could not close. Each change
below was judged at global route, where the flow's estimate of latency and slack first includes
the routes.

SRAM clock pins
---------------

The tree builder hangs the six SRAMs on one leaf, ``clkbuf_leaf_0_clock_trunk2_6_net``, which
spans 386 by 756 um from ``segment_ram`` to ``point_ram0`` and carries 434 fF. Each SRAM now takes
its clock from a ``buf_8`` beside its clock pins (``flow/cts.tcl``, SRAM CLOCK PINS), so the long
wire ends on buffer inputs, whose limit is Liberty's 2.5 ns.

Trunk and insertion
-------------------

The trunks had six ``buf_16`` stages, one every 400 um of the longest trunk (1,631 um). A stage
costs about 0.12 ns, mostly the buffer's own delay, so the trunks now take a stage every 550 um,
four in all. The tree stage's estimate of the latest register fell from 3.29 to 3.13 ns.

Clock nets were allowed on Metal3, whose resistance per micron is 2.4 times Metal4's. With clock
nets on Metal4 and Metal5 only, the latest register at global route fell from 3.66 to 3.52 ns
(same placement and tree).

Skew balance
------------

The balance delays early branches by a buffer at their head in each of its rounds. In the run of
02bbfc8 it still found early branches in its sixth and last round, so it had not converged. A
branch now takes a chain of buffers sized to its gap, at most six in a round.

The first run with chains showed a fault of the balance itself. The host link's registers are
listed among the core clock's registers, but their functional arrival comes through the host clock
mux from ``host_clk``. A buffer on the group side of the mux never moves them, so every round
chose that branch again, and the chains put 85 buffers there. Shift mode, which clocks the host
link through that side, then missed hold by 9 ns:

.. code-block:: text

   slow  hold  wns    -8.987 tns   -1293.963      (shift, before repair)
   ...
     0.106   40.952 ^ clkbuf_1_0__f_clock_trunk3_4_net/X (sg13g2_buf_16)
     0.288   41.240 ^ u_core.u_clock_reset.u_host_clock_mux.u_cell/X (sg13g2_mux2_2)
    -9.383   slack (VIOLATED)   u_core.u_host_link.accept_q$_DFF_PN0_/D

The balance now stops at the mux. The same fault had put six buffers there in the run of 02bbfc8.

=====================================  =========  ===========  ============  ==============
Figure                                 02bbfc8    chains,      chains, stop  and the pad
                                                  no stop      at the mux    guide
=====================================  =========  ===========  ============  ==============
skew buffers                           62         223          143           74
latest register, tree stage (ns)       3.10       3.26         3.26          3.00
latest register, global route (ns)     3.45       3.52         3.48          3.16
shift hold before repair, slow (ns)    -2.03      -8.99        -2.22         -2.21
=====================================  =========  ===========  ============  ==============

Shift constraints
-----------------

* ``bist_mode`` had case analysis on its output in shift mode, which also left its own scan link
  untimed. Without the case analysis, its functional paths from ``shift_clk2`` into the PWM shadow
  registers of ``shift_clk1`` missed setup by 1.60 ns (sign-off parasitics of the run of 02bbfc8).
  Those paths are false during shift, because every scan flop takes SCD and no SRAM access counts,
  so the shift constraints now cut ``bist_mode``'s paths into the D pins of scan flops, the SRAM
  inputs and the outputs. Its link into ``u_core.u_clock_reset.reset_hold[1]$_DFF_PN0_/SCD`` is
  timed: setup +37.45 ns and hold +1.756 ns slow, +0.523 ns fast on the same database.
* The host and serial data inputs reach functional D pins, and the shift-mode hold repair had put
  six delay cells (3.96 ns) on ``adc_sdo[1]``, which func times against ``adc_sclk``. Func setup
  then missed by 0.416 ns at that input. Those paths are false during shift for the same reason,
  and the shift constraints cut them. The scan-in paths into SCD stay timed.

Both cuts rest on every scan flop taking SCD while the phase controller holds ``scan_en_int``. The
unit testbench ``tests/unit/clock_reset_tb.sv`` checks that every group pulse in shift comes
with ``scan_en_int`` high, and
``make check-netlist`` shifts flush and random data through all eight chains of the final netlist.
