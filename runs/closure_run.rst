Closure run of 737f73a
======================

``make signoff`` ran at commit 737f73a in a working build (``SIGNOFF_JOBS=8``). The stages from
synthesis to the ECO were copied from a build of the same content; a clean clone of 0a560b2, whose
flow up to the ECO is the same, gave byte-identical global-route and ECO reports. The test-mode
ECO, final, GDS, sign-off and own checks ran in the working build. The whole script took 97
minutes, 59 of them in the DRC deck.

Sign-off, workload (a): ``SIGNOFF FAIL``, 27 passed, failed clocks, electrical and record (the
figures moved from the run of 02bbfc8; renewed with ``--record``).

=============================  ==============  ==============
Figure                         run of 02bbfc8  run of 737f73a
=============================  ==============  ==============
setup WNS, worst mode (ns)     -0.407          +0.381
hold WNS, worst corner (ns)    -0.611          +0.045
clock slew, typical (ps)       328             401
electrical pins over           10 slew, 16     1 slew, 7 load,
                               load            1 fanout
DRC                            density fail    pass
LVS                            pass            pass
power / IR drop, workload a    93.96 mW 0.82%  92.99 mW 0.83%
power / IR drop, workload b    52.47 mW 0.33%  52.59 mW 0.34%
skew slow / fast (ns)          0.88 / 0.57     1.00 / 0.64
insertion (ns)                 3.34            3.37
hold buffers                   3.14%           2.74%
serial clocks pad to pad (ns)  8.31 / 8.16     7.96 / 7.97
=============================  ==============  ==============

Flow against sign-off: the final stage's corner timing gave setup +0.106 ns and hold -0.006 ns
(the hold on a net that had lost its wire, fixed in 737f73a); sign-off gave +0.381 and +0.045 ns.
At the ECO the flow's slow-corner slack before repair was -0.153 ns, against -1.584 ns with the
nominal extraction of 02bbfc8, where sign-off found -0.407 ns after the full reroute.

Own checks: netlist scan, BIST, reset and the new capture comparison pass (9,902 bits, 0
mismatches); layout figures fail on skew at the slow corner only; the views and all self-tests
pass. Open items are listed in ``signoff/pending``.
