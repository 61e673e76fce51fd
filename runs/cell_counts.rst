Cell counts and the lane count
==============================

The lane count was set from the first synthesis of each unit. One lane, mapped alone to the
slow library (Yosys ``synth -flatten``, ``abc -D 10000``), gave these counts for the three
legal settings:

=======  ====================  ===============
LANES    cells of one lane     all lanes
=======  ====================  ===============
1        17,184                17,184
2        12,630                25,260
3        10,845                32,535
=======  ====================  ===============

The other units then came to about 17,000 cells together, so one lane put the core nearest the
planned 32,000 cells, and ``LANES`` is 1 in ``rtl/lmc_pkg.sv``. Its ADC-to-PWM limit is 112
cycles, and the workload run measures 84.

The units grew after that for timing: the lane took a result register and one-hot operand
selects, the interpolator kept its prefix adders through ABC, and the configuration words moved
from ``lmc_config`` into the lane. The flow's synthesis of commit aaa7eaf (``make synth``, the
CI build) gives:

=====================================  ========
Cells                                  count
=====================================  ========
logic cells                            55,634
``sg13g2_buf_1`` from synthesis        1,961
tie cells                              2
pads                                   72
SRAM macros                            6
total                                  57,675
flip-flops (within the logic cells)    9,915
=====================================  ========

The split by unit below comes from a separate synthesis that keeps the hierarchy and maps each
unit on its own (Yosys ``synth`` with its built-in pre-mapping, then the flow's ABC script), so
its total (38,834) is lower than the flow's and the figures show the proportions only.

==========================  ======  ===========
Unit                        cells   planned
==========================  ======  ===========
``lmc_servo_lane``          14,875  8,000
``lmc_interpolator``        13,447  7,000
``lmc_planner``             4,364   3,000
``lmc_pwm``                 2,213   1,300
``lmc_capture``             1,417   1,200
``lmc_host_link``           581     600
``lmc_point_buffer``        567     500
``lmc_packet_decoder``      546     900
``lmc_mbist``               448     800
``lmc_config``              306     1,500
``lmc_clock_reset``         70      200
==========================  ======  ===========

The lane and the interpolator are each about twice their plan, mainly in the two multipliers,
the interpolator's stored points (892 flops) and the lane's per-axis state. The total stays
within the specification's ceiling of 64,000 cells.

Release 1.1 counts
------------------

We repeated the split by unit on the RTL of d6fef5a, the last commit that changed ``rtl/``, with
the script that is now committed (``make unit-cells``, ``scripts/unit_cells.tcl``). It reads the
RTL with ``read_slang --keep-hierarchy``, runs ``synth`` to its own generic gates, and then maps
with the flow's ``dfflibmap`` and ABC script to the slow library, without buffers or ties. For
each unit it gives two counts of kit cells, SRAM macros aside: the unit's own level, and the unit
flattened with its submodules. It also checks that the units and the pads add up to the whole
chip.

Run on the RTL of aaa7eaf (``make unit-cells RTL="..."`` with the files of that commit), the own
level gives the table above exactly for seven units and within 68 cells for the others (lane
14,943, interpolator 13,452, capture 1,415, config 305), 38,904 in all. The table above therefore
counted each unit's own level only. It left out the lane's multiplier, sums, sine table and
output stage, the interpolator's MAC, divider and adders and the planner's arithmetic unit, and
that, not the separate mapping, is why its total was below the flow's. The specification now
gives the counts with submodules.

==========================  ===============  ===============  ==========  ==========
Unit                        cells aaa7eaf    cells d6fef5a    own level   flip-flops
                                                              d6fef5a     d6fef5a
==========================  ===============  ===============  ==========  ==========
``lmc_servo_lane``          25,802           26,039           14,972      4,423
``lmc_interpolator``        23,818           24,618           14,376      3,028
``lmc_planner``             5,656            8,871            7,579       946
``lmc_pwm``                 2,213            2,212            2,212       438
``lmc_capture``             1,415            1,415            1,415       380
``lmc_point_buffer``        947              951              571         466
``lmc_host_link``           623              620              576         201
``lmc_packet_decoder``      547              554              553         351
``lmc_mbist``               448              448              448         34
``lmc_config``              305              305              305         82
``lmc_clock_reset``         81               81               70          22
total                       61,855           66,114           43,077      10,371
==========================  ===============  ===============  ==========  ==========

The planner took 3,215 cells and 272 flip-flops (674 to 946). The lane's RTL and parameters are
the same in both commits, since only the group clocks that ``lmc_core`` connects to its axis words
changed, yet its count moved by 237 cells, 214 of them in the multiplier. Differences of that size
between commits are the spread of this synthesis, not design changes. Two runs of one commit gave
the same counts.

The hierarchical total is 11% above the flow's flat synthesis of d6fef5a (``make synth``, the
release 1.1 layout), whose statistics give 59,536 logic cells, 1,961 ``sg13g2_buf_1``, 2 ties,
72 pads and 6 macros, 10,212 of the logic cells flip-flops, and the sign-off command's ``size``
61,553 cells. The flat synthesis of aaa7eaf had 55,634 logic cells against 61,855 here, the same
11%. Each run of ``make unit-cells`` took about a minute.
