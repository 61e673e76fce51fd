Clock tree balance
==================

The check of our own on the routed design of f853d1c (``scripts/check_layout.tcl``, on a copy
of the database with the trunk nets renamed and extracted in full) measured the tree at the
slow corner:

.. code-block:: text

   clock_skew_slow      1.29 ns   <= 0.80 ns        FAIL
   clock_insertion      3.54 ns   <= 3.50 ns        FAIL

The latest registers sit behind the packet decoder's body gate and behind far leaf clusters of
groups 0 and 1, the earliest behind the small lane word gates. Two causes show in the clock
paths of the tree stage (placement parasitics, slow corner):

.. code-block:: text

   5    0.400    0.059    0.196    2.495 ^ clkbuf_5_15__f_clock_trunk0_6_net/X (sg13g2_buf_16)
   8    0.040    0.097    1.300    3.796 ^ clkbuf_leaf_92_clock_trunk0_6_net/X (sg13g2_buf_16)
   ...
   3    0.196    0.076    0.175    1.976 ^ clkbuf_1_1__f_clock_gates3/X (sg13g2_buf_16)
   1    0.018    0.134    0.432    2.409 ^ u_core.u_packet_decoder.u_body_gate.u_cell/GCLK (sg13g2_slgcp_1)

- The tree builder joins far leaf clusters of one group with wires of up to 0.4 pF, and the
  leaf stage behind such a wire takes 1.3 ns. Each group spans the die (design review C2), so
  this happens in every group.
- A functional clock gate took the clock at the same level as the tap, so its registers came
  one gate delay and one or two tree levels later than the rest, 0.4 to 0.9 ns for the body and
  hold gates with about 330 registers each.

Fixes in ``flow/cts.tcl`` (commit c07cbc5): ``repair_clock_nets`` buffers the long tree wires,
gates with more than 64 registers behind them take the clock three trunk stages ahead of the
tap, and a balancing pass puts a buffer at the head of each branch whose registers all lie
more than 0.45 ns below the latest register, in up to six rounds. We tried the change on the
placed database of the run before it and judged it at the tree and global-route stages.

==========================================  ===========  ==========
Figure (flow's own timing, slow corner)     before       after
==========================================  ===========  ==========
latest register clock, tree stage (ns)      3.46         3.15
latest register clock, global route (ns)    3.53         3.46
setup WNS, global route (ns)                -0.132       -0.071
hold WNS fast, global route (ns)            -0.518       -0.114
skew buffers added                          0            65
==========================================  ===========  ==========

The balancing pass ran six rounds, with the latest register moving from 3.08 to 3.15 ns as
early branches were delayed. The figures above are the flow's estimates, not extraction. The
measured figures of the routed result are in the record of the run that follows.
