Clock tree with margin
======================

A fresh clone of f90faad (release 1.0 and its documents) built to a layout that failed sign-off's
port skew in capture (0.521 ns against 0.5 ns at ``u_core.u_host_link.data_q[0]``), and whose
insertion at the slow corner was 3.56 ns against 3.5 ns once ``make check-layout`` read the slow
corner's own extraction (``release_1_0.rst``). Skew there was 0.79 ns against 0.8 ns. This record
gives the causes, the changes to the tree stage (commit 24ecc6b) and to the ECO stage (24ecc6b and
c65599b), and the figures of the build of c65599b. Every figure below is at the slow corner, the power
excepted.

Causes
------

We rebuilt the tree of f90faad on this machine and read the clock paths at the tree stage
(placement estimates, ``build/cts/lydney_mc.odb``). The latest register took 17 buffer stages
from the pad:

.. code-block:: text

     2    0.244    0.500    0.000    0.000 ^ clk (in)
     1    0.039    0.145    0.153    0.153 ^ pad_clk/p2c (sg13g2_IOPadIn)
     2    0.041    0.040    0.160    0.313 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
     3    0.034    0.035    0.111    0.424 ^ clkbuf_1_0__f_clk_core/X (sg13g2_buf_16)
     1    0.011    0.090    0.181    0.605 ^ u_core.u_clock_reset.g_group[0].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
     ...   five skew buffers, four trunk stages, six levels of the tree builder
     2    0.022    0.038    0.258    3.020 ^ clkbuf_leaf_73_clock_trunk0_4_net/X (sg13g2_buf_16)

* Pad net. The tree builder put two ``buf_16`` stages (0.27 ns) on the pad net, which drives only
  the four group gates and the root branch's first buffer, all within 60 um of the channel mouth.
* Host link. In capture the host link's registers take ``group_clk[3]`` through the test-mode clock
  mux. The mux input hung on the tap net behind two more tree stages, the mux added 0.38 ns, and
  ``data_q[0]`` to ``data_q[3]``, which sit at their pads, took three ``buf_8`` repeaters each
  (0.15 ns a stage) from the rule that repeats register clock wires over 300 um. ``data_q[0]``
  arrived at 3.41 ns against a mean of 2.79 ns.
* Leaves. Every level was ``sg13g2_buf_16``. At the slow corner a ``buf_8`` leaf driving 40 fF is
  12 ps slower than a ``buf_16``, but it halves the load of the level above (8 fF input against
  16 fF) and the leaves' clock power.
* Slew buffer. ``final_axis[2]`` hangs on a ``buf_16`` repeater that the legaliser pushed out of
  ``point_ram2`` back beside its driver, so 0.4 mm of wire across the macro stayed on the
  repeater's output (0.22 pF, 0.18 ns of slew on the routed database). The ECO stage then put a
  ``buf_8`` beside the register, behind the same wire, and the register came to 3.525 ns after the
  ECO on the slow extraction (build of 24ecc6b).

Changes
-------

* The pad drives the gates and the root branch directly (no tree on the pad net).
* The host clock mux takes the clock ahead of the tap, as the functional clock gates do.
* A register clock wire over 300 um takes one ``buf_16`` for every 400 um, at least one, in place
  of a ``buf_8`` every 300 um. A span of 600 um was tried first and left 0.28 ns of slew at
  ``bist_addr[4]`` at global route.
* Leaves are ``sg13g2_buf_8`` (``-sink_clustering_buffer``).
* ECO: a tree repeater whose loads all exceed the slew limit moves beside its loads, in place of a
  new buffer beside the register; the skew trim window is 0.65 ns (0.7 ns before, which grew to
  0.79 ns at the final extraction of f90faad).

Figures
-------

Tree stage and global route are the flow's estimates with the functional constraints; routed is
the slow corner's extraction of the ECO database (``build/eco_test/capture_parasitics/slow.spef``)
and final is ``make check-layout``.

======================================  ==============  ==============
Figure                                  f90faad         c65599b
======================================  ==============  ==============
tree stage, latest register             3.02 ns         2.81 ns
tree stage, spread                      0.50 ns         0.47 ns
tree stage, capture, ``data_q[0]``      3.41 ns         2.92 ns
global route, latest register           not kept        3.03 ns
routed before the trim, latest          not kept        3.36 ns
routed before the trim, spread          not kept        0.91 ns
ECO slew buffers                        2 (release run) 0 (2 repeaters moved)
ECO trim buffers                        51 (fresh       515
                                        clone)
routed after the ECO, latest            3.56 ns         3.38 ns
routed after the ECO, spread            0.79 ns         0.70 ns
sign-off port skew, worst               0.521 ns        0.269 ns
clock network power, workload (a)       38.2 mW         32.04 mW
======================================  ==============  ==============

The f90faad column's tree-stage figures are from its rebuild on this machine, and its routed
figures from its fresh clone (``release_1_0.rst``).

The trim is the weak point of this tree. On the routed wires group 1's branch, which the tree
stage had delayed by six ``buf_8`` at its head, took 0.46 ns on one wire of 0.38 pF between its
first and second levels (``clkbuf_1_0_0_clock_trunk1_4_net`` to ``clkbuf_2_0_0``), where the
placement estimate had a quarter of that. Its registers became the latest (3.36 ns), and 2,516
registers on 377 leaf nets lay more than 0.65 ns before them. The ECO's trim took 515 buffers to
close that. A tree stage that balances on global-route parasitics, and repeaters slid out of
macros in the tree stage itself, are the next steps; neither has been run.
