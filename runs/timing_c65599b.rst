Timing by mode and corner, the sign-off run of c65599b
======================================================

Written by ``scripts/timing_excerpt.py`` from the sign-off reports of the sign-off run of c65599b
(``timing/MODE/CORNER/sta.tsv`` and ``setup.rpt``). Max checks are setup, recovery and output
setup; min checks are hold, removal and output hold. Slacks in ns.

=======  ===============  =========  =========  ===========  ========  ========  ==========  ==================================================================
Mode     Corner           Setup WNS  Setup TNS  Setup fails  Hold WNS  Hold TNS  Hold fails  Worst setup endpoint
=======  ===============  =========  =========  ===========  ========  ========  ==========  ==================================================================
func     slow_1p08V_125C  +0.324     0.000      0 of 30675   +0.199    0.000     0 of 30562  u_core.u_interpolator.point_value[26]$_DFF_PN0_/D (setup)
func     typ_1p20V_25C    +4.021     0.000      0 of 30675   +0.123    0.000     0 of 30562  u_core.g_lane[0].u_lane.result[7]$_DFF_PN0_/D (setup)
func     fast_1p32V_m40C  +5.966     0.000      0 of 30675   +0.053    0.000     0 of 30562  u_core.g_lane[0].u_lane.result[7]$_DFF_PN0_/D (setup)
shift    slow_1p08V_125C  +2.598     0.000      0 of 40658   +0.199    0.000     0 of 30734  u_core.u_planner.bwd_issue_distance[2]$_DFFE_PN0P_/D (setup)
shift    typ_1p20V_25C    +5.419     0.000      0 of 40658   +0.123    0.000     0 of 30734  u_core.u_interpolator.u_divider.quotient[19]$_DFFE_PN0P_/D (setup)
shift    fast_1p32V_m40C  +6.967     0.000      0 of 40658   +0.053    0.000     0 of 30734  u_core.u_interpolator.u_divider.quotient[19]$_DFFE_PN0P_/D (setup)
capture  slow_1p08V_125C  +0.324     0.000      0 of 40664   +0.199    0.000     0 of 30740  u_core.u_interpolator.point_value[26]$_DFF_PN0_/D (setup)
capture  typ_1p20V_25C    +3.030     0.000      0 of 40664   +0.123    0.000     0 of 30740  u_core.u_host_link.data_q[3]$_DFF_PN0_/D (setup)
capture  fast_1p32V_m40C  +3.678     0.000      0 of 40664   +0.035    0.000     0 of 30740  u_core.u_host_link.data_q[3]$_DFF_PN0_/D (setup)
bist     slow_1p08V_125C  +0.324     0.000      0 of 28712   +0.199    0.000     0 of 28608  u_core.u_interpolator.point_value[26]$_DFF_PN0_/D (setup)
bist     typ_1p20V_25C    +4.021     0.000      0 of 28712   +0.123    0.000     0 of 28608  u_core.g_lane[0].u_lane.result[7]$_DFF_PN0_/D (setup)
bist     fast_1p32V_m40C  +5.966     0.000      0 of 28712   +0.053    0.000     0 of 28608  u_core.g_lane[0].u_lane.result[7]$_DFF_PN0_/D (setup)
=======  ===============  =========  =========  ===========  ========  ========  ==========  ==================================================================

Worst setup path, func, slow_1p08V_125C
---------------------------------------

::

    Startpoint: u_core.u_interpolator.step[3]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_interpolator.point_value[26]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.5000    0.0000    0.0000 ^ clk (in)
         5   53.7513    0.1769    0.1733    0.1733 ^ pad_clk/p2c (sg13g2_IOPadIn)
         1   18.2666    0.1318    0.2621    0.4354 ^ u_core.u_clock_reset.g_group[2].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   91.6529    0.0569    0.1734    0.6089 ^ clock_trunk2_1/X (sg13g2_buf_16)
         1   97.4569    0.0568    0.1574    0.7662 ^ clock_trunk2_2/X (sg13g2_buf_16)
         2  268.4812    0.1179    0.1771    0.9433 ^ clock_trunk2_3/X (sg13g2_buf_16)
         2  136.0658    0.0752    0.2698    1.2131 ^ clock_trunk2_4/X (sg13g2_buf_16)
         1   22.5691    0.0323    0.1387    1.3518 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
         2  129.5987    0.0697    0.1315    1.4833 ^ clkbuf_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2  166.5066    0.0852    0.1789    1.6622 ^ clkbuf_1_1_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   90.6112    0.0557    0.1889    1.8511 ^ clkbuf_2_2_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   89.4215    0.0533    0.1526    2.0037 ^ clkbuf_3_4_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         4  125.4195    0.1178    0.2022    2.2060 ^ clock_skew_15/X (sg13g2_buf_8)
         2   44.5660    0.0416    0.1742    2.3802 ^ clkbuf_5_19_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         5  101.5942    0.0588    0.1326    2.5128 ^ clkbuf_6_39__f_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1    9.7786    0.0304    0.1338    2.6465 ^ clkbuf_leaf_189_clock_trunk2_4_net_regs/X (sg13g2_buf_8)
         8   37.6381    0.0483    0.1177    2.7642 ^ clock_trim_40514271/X (sg13g2_buf_8)
                        0.0485    0.0019    2.7660 ^ u_core.u_interpolator.step[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   26.7537    0.1860    0.4431    3.2092 ^ u_core.u_interpolator.step[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         8   48.5331    0.1641    0.2929    3.5021 ^ fanout8515/X (sg13g2_buf_2)
         6   38.4018    0.2192    0.2676    3.7697 v _45802_/Y (sg13g2_nand2_2)
         3   10.7251    0.1861    0.2286    3.9983 ^ _45803_/Y (sg13g2_nor2_1)
         5   26.8994    0.1664    0.2357    4.2340 v _45806_/Y (sg13g2_inv_1)
         3   11.1230    0.1818    0.2138    4.4477 ^ _45807_/Y (sg13g2_nor2_1)
         5   28.3486    0.1735    0.2423    4.6900 v _45808_/Y (sg13g2_nor2_1)
         3   10.2363    0.1003    0.1396    4.8296 ^ _45809_/Y (sg13g2_inv_1)
         1    3.2228    0.0833    0.0749    4.9045 v _45810_/Y (sg13g2_nor2_1)
         4   22.1667    0.1541    0.1653    5.0698 ^ _45811_/Y (sg13g2_inv_1)
         7   32.5735    0.2511    0.2455    5.3154 v _45812_/Y (sg13g2_nor2_1)
         2    7.5006    0.0981    0.1394    5.4548 ^ _45813_/Y (sg13g2_inv_1)
         8   38.2160    0.1346    0.2282    5.6829 ^ fanout2075/X (sg13g2_buf_2)
         3   12.9893    0.1046    0.1386    5.8215 v _49569_/Y (sg13g2_nor2_1)
         1    6.3811    0.0766    0.0955    5.9170 ^ _49579_/Y (sg13g2_nand2_1)
         3   11.6032    0.0757    0.1007    6.0177 v _49580_/Y (sg13g2_inv_1)
         2   14.5807    0.2262    0.2277    6.2454 ^ _49581_/Y (sg13g2_a21oi_1)
         1    5.8949    0.1075    0.1511    6.3965 v _50061_/Y (sg13g2_o21ai_1)
         1    3.8010    0.1941    0.2669    6.6634 ^ _50073_/Y (sg13g2_nor4_1)
         1   16.9867    0.1989    0.2465    6.9099 v _50080_/Y (sg13g2_nand2_1)
         7  205.9453    0.2803    0.3614    7.2713 v fanout1667/X (sg13g2_buf_4)
         6   73.1965    0.1224    0.3487    7.6199 v fanout1650/X (sg13g2_buf_4)
         8   58.7275    0.1630    0.2864    7.9064 v fanout1648/X (sg13g2_buf_2)
         8   53.9160    0.1501    0.2956    8.2020 v fanout1646/X (sg13g2_buf_2)
         1   11.7388    0.1047    0.1423    8.3443 ^ _50096_/Y (sg13g2_inv_1)
         4  129.2683    0.2192    0.3095    8.6538 ^ fanout1607/X (sg13g2_buf_4)
         5   81.9725    0.1549    0.3302    8.9841 ^ fanout1599/X (sg13g2_buf_4)
         4   70.6390    0.1347    0.2905    9.2746 ^ fanout1598/X (sg13g2_buf_4)
         4   55.0555    0.1840    0.2873    9.5618 ^ fanout1597/X (sg13g2_buf_2)
         4   48.6591    0.1646    0.2919    9.8538 ^ fanout1595/X (sg13g2_buf_2)
         5   41.0578    0.1441    0.2659   10.1197 ^ fanout1593/X (sg13g2_buf_2)
         8   59.2581    0.1960    0.3002   10.4199 ^ fanout1592/X (sg13g2_buf_2)
         1    5.1045    0.0865    0.1601   10.5800 v _50292_/Y (sg13g2_nand2b_1)
         1    3.4103    0.0675    0.0794   10.6594 ^ _50294_/Y (sg13g2_nand3_1)
         1    6.6047    0.0967    0.1276   10.7870 v _50298_/Y (sg13g2_a21oi_1)
         1   24.6680    0.3296    0.3081   11.0951 ^ _50306_/Y (sg13g2_nor3_2)
         1   33.8542    0.3788    0.4520   11.5471 v _50322_/Y (sg13g2_o21ai_1)
                        0.3789    0.0041   11.5512 v u_core.u_interpolator.point_value[26]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           11.5512   data arrival time
                                 10.0000   10.0000   clock core_clk (rise edge)
                                  0.0000   10.0000   clock source latency
         2  194.7150    0.5000    0.0000   10.0000 ^ clk (in)
         5   53.7513    0.1769    0.1568   10.1568 ^ pad_clk/p2c (sg13g2_IOPadIn)
         1   18.2666    0.1318    0.2371   10.3940 ^ u_core.u_clock_reset.g_group[2].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   91.6529    0.0569    0.1569   10.5509 ^ clock_trunk2_1/X (sg13g2_buf_16)
         1   97.4569    0.0568    0.1424   10.6933 ^ clock_trunk2_2/X (sg13g2_buf_16)
         2  268.4812    0.1179    0.1602   10.8535 ^ clock_trunk2_3/X (sg13g2_buf_16)
         2  136.0658    0.0752    0.2441   11.0976 ^ clock_trunk2_4/X (sg13g2_buf_16)
         1   22.5691    0.0323    0.1255   11.2230 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
         2  129.5987    0.0697    0.1190   11.3421 ^ clkbuf_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2  186.5442    0.0808    0.1482   11.4902 ^ clkbuf_1_0_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   52.8960    0.0436    0.1701   11.6603 ^ clkbuf_2_1_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   10.8825    0.0305    0.1060   11.7663 ^ clock_skew_16/X (sg13g2_buf_8)
         2   55.2993    0.0616    0.1149   11.8811 ^ clock_skew_17/X (sg13g2_buf_8)
         4  185.2072    0.0875    0.1365   12.0177 ^ clkbuf_3_2_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   78.6820    0.0530    0.2023   12.2200 ^ clkbuf_5_8_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         6   81.0122    0.0513    0.1334   12.3533 ^ clkbuf_6_16__f_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         8   44.7673    0.0540    0.1297   12.4830 ^ clkbuf_leaf_46_clock_trunk2_4_net_regs/X (sg13g2_buf_8)
                        0.0541    0.0016   12.4846 ^ u_core.u_interpolator.point_value[26]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3000   12.1846   clock uncertainty
                                  0.1413   12.3259   clock reconvergence pessimism
                                 -0.4508   11.8751   library setup time
                                           11.8751   data required time
    -------------------------------------------------------------------------------------
                                           11.8751   data required time
                                          -11.5512   data arrival time
    -------------------------------------------------------------------------------------
                                            0.3239   slack (MET)

Worst setup path, shift, slow_1p08V_125C
----------------------------------------

::

    Startpoint: u_core.u_point_buffer.ring_count[1]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by shift_clk2)
    Endpoint: u_core.u_planner.bwd_issue_distance[2]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by shift_clk3)
    Path Group: shift_clk3
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                 20.0000   20.0000   clock shift_clk2 (rise edge)
                                  0.0000   20.0000   clock source latency
         2  244.0250    0.5000    0.0000   20.0000 ^ clk (in)
         5   53.7513    0.1769    0.1733   20.1733 ^ pad_clk/p2c (sg13g2_IOPadIn)
         1   18.2666    0.1318    0.2621   20.4354 ^ u_core.u_clock_reset.g_group[2].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   91.6529    0.0569    0.1734   20.6089 ^ clock_trunk2_1/X (sg13g2_buf_16)
         1   97.4569    0.0568    0.1574   20.7662 ^ clock_trunk2_2/X (sg13g2_buf_16)
         2  268.4812    0.1179    0.1771   20.9433 ^ clock_trunk2_3/X (sg13g2_buf_16)
         2  136.0658    0.0752    0.2698   21.2131 ^ clock_trunk2_4/X (sg13g2_buf_16)
         1   22.5691    0.0323    0.1387   21.3518 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
         2  129.5987    0.0697    0.1315   21.4833 ^ clkbuf_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2  166.5066    0.0852    0.1789   21.6622 ^ clkbuf_1_1_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   90.6112    0.0557    0.1889   21.8511 ^ clkbuf_2_2_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         4  117.3634    0.0657    0.1612   22.0123 ^ clkbuf_3_5_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   70.4125    0.0473    0.1523   22.1646 ^ clkbuf_5_23_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         5  313.0134    0.0997    0.1493   22.3140 ^ clkbuf_6_47__f_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         8   34.6642    0.0603    0.4086   22.7225 ^ clkbuf_leaf_136_clock_trunk2_4_net_regs/X (sg13g2_buf_8)
                        0.0603    0.0003   22.7229 ^ u_core.u_point_buffer.ring_count[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   16.5691    0.1119    0.3999   23.1228 v u_core.u_point_buffer.ring_count[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         3   15.3378    0.1182    0.1443   23.2670 ^ _44771_/Y (sg13g2_inv_1)
         1    4.9018    0.1591    0.2266   23.4936 v _44773_/Y (sg13g2_nand4_1)
         2   12.4027    0.1958    0.2234   23.7170 ^ _44774_/Y (sg13g2_nor2_1)
         1   30.4935    0.5862    0.5807   24.2978 v _44777_/Y (sg13g2_nand4_1)
         2   31.3552    0.3155    0.4517   24.7494 ^ _44780_/Y (sg13g2_nand2_1)
         6   84.7235    0.2765    0.4213   25.1708 ^ fanout3503/X (sg13g2_buf_2)
         1   13.2356    0.1283    0.2018   25.3726 v _44781_/Y (sg13g2_inv_1)
         3  410.9305    0.2249    0.2496   25.6222 v fanout3038/X (sg13g2_buf_8)
         6   92.7763    0.2502    0.4035   26.0258 v fanout3037/X (sg13g2_buf_2)
         8   50.6060    0.1440    0.3174   26.3432 v fanout3033/X (sg13g2_buf_2)
         1    8.3090    0.1503    0.1768   26.5199 ^ _45761_/Y (sg13g2_nor2_1)
         6  149.6351    0.3888    0.3862   26.9061 v _45762_/Y (sg13g2_inv_2)
         1    9.4616    0.2680    0.3701   27.2762 ^ _45792_/Y (sg13g2_nor3_1)
         4   45.8424    0.1606    0.3164   27.5926 ^ fanout1331/X (sg13g2_buf_2)
         6   39.0517    0.1382    0.2634   27.8560 ^ fanout1330/X (sg13g2_buf_2)
         8   42.6738    0.1486    0.2577   28.1136 ^ fanout1329/X (sg13g2_buf_2)
         2   10.5632    0.0869    0.1351   28.2487 v _66521_/Y (sg13g2_nor2_1)
         8   68.0298    0.1857    0.2757   28.5245 v fanout1133/X (sg13g2_buf_2)
         2   30.6792    0.2147    0.2732   28.7976 ^ _66522_/Y (sg13g2_inv_1)
         5   37.6129    0.1350    0.2789   29.0765 ^ fanout1035/X (sg13g2_buf_2)
         1    8.3807    0.1177    0.1678   29.2443 v _66611_/Y (sg13g2_o21ai_1)
                        0.1177    0.0006   29.2449 v u_core.u_planner.bwd_issue_distance[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                           29.2449   data arrival time
                                 30.0000   30.0000   clock shift_clk3 (rise edge)
                                  0.0000   30.0000   clock source latency
         2  194.7150    0.5000    0.0000   30.0000 ^ clk (in)
         5   53.7513    0.1769    0.1568   30.1568 ^ pad_clk/p2c (sg13g2_IOPadIn)
         1   12.3171    0.0957    0.2099   30.3667 ^ u_core.u_clock_reset.g_group[3].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   17.6301    0.0369    0.1317   30.4985 ^ clock_skew_27/X (sg13g2_buf_8)
         1  131.2415    0.0683    0.1160   30.6145 ^ clock_trunk3_1/X (sg13g2_buf_16)
         2  335.2062    0.1059    0.1768   30.7913 ^ wire11831/X (sg13g2_buf_16)
         1  127.9152    0.0638    0.1881   30.9793 ^ clock_trunk3_2/X (sg13g2_buf_16)
         1    9.1734    0.0322    0.1765   31.1558 ^ clock_skew_34/X (sg13g2_buf_8)
         1   17.5722    0.0347    0.0963   31.2521 ^ clock_skew_35/X (sg13g2_buf_8)
         2  196.8537    0.0943    0.1228   31.3748 ^ clock_trunk3_3/X (sg13g2_buf_16)
         1   20.8751    0.0335    0.1677   31.5425 ^ clock_trunk3_4/X (sg13g2_buf_16)
         2  165.9838    0.0843    0.1214   31.6640 ^ clkbuf_0_clock_trunk3_4_net/X (sg13g2_buf_16)
         2  217.1854    0.1035    0.1808   31.8448 ^ clkbuf_1_0_0_clock_trunk3_4_net/X (sg13g2_buf_16)
         4  173.3946    0.0906    0.2222   32.0670 ^ clkbuf_2_0_0_clock_trunk3_4_net/X (sg13g2_buf_16)
         4  126.2058    0.0693    0.1643   32.2313 ^ clkbuf_4_3_0_clock_trunk3_4_net/X (sg13g2_buf_16)
         4   46.6376    0.0407    0.1498   32.3811 ^ clkbuf_6_13__f_clock_trunk3_4_net/X (sg13g2_buf_16)
         8   32.8451    0.0454    0.1111   32.4922 ^ clkbuf_leaf_126_clock_trunk3_4_net/X (sg13g2_buf_8)
                        0.0454    0.0007   32.4929 ^ u_core.u_planner.bwd_issue_distance[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3000   32.1929   clock uncertainty
                                  0.0165   32.2094   clock reconvergence pessimism
                                 -0.3663   31.8431   library setup time
                                           31.8431   data required time
    -------------------------------------------------------------------------------------
                                           31.8431   data required time
                                          -29.2449   data arrival time
    -------------------------------------------------------------------------------------
                                            2.5982   slack (MET)

Worst setup path, capture, slow_1p08V_125C
------------------------------------------

::

    Startpoint: u_core.u_interpolator.step[3]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_interpolator.point_value[26]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.5000    0.0000    0.0000 ^ clk (in)
         5   53.7513    0.1769    0.1733    0.1733 ^ pad_clk/p2c (sg13g2_IOPadIn)
         1   18.2666    0.1318    0.2621    0.4354 ^ u_core.u_clock_reset.g_group[2].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   91.6529    0.0569    0.1734    0.6089 ^ clock_trunk2_1/X (sg13g2_buf_16)
         1   97.4569    0.0568    0.1574    0.7662 ^ clock_trunk2_2/X (sg13g2_buf_16)
         2  268.4812    0.1179    0.1771    0.9433 ^ clock_trunk2_3/X (sg13g2_buf_16)
         2  136.0658    0.0752    0.2698    1.2131 ^ clock_trunk2_4/X (sg13g2_buf_16)
         1   22.5691    0.0323    0.1387    1.3518 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
         2  129.5987    0.0697    0.1315    1.4833 ^ clkbuf_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2  166.5066    0.0852    0.1789    1.6622 ^ clkbuf_1_1_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   90.6112    0.0557    0.1889    1.8511 ^ clkbuf_2_2_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   89.4215    0.0533    0.1526    2.0037 ^ clkbuf_3_4_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         4  125.4195    0.1178    0.2022    2.2060 ^ clock_skew_15/X (sg13g2_buf_8)
         2   44.5660    0.0416    0.1742    2.3802 ^ clkbuf_5_19_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         5  101.5942    0.0588    0.1326    2.5128 ^ clkbuf_6_39__f_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1    9.7786    0.0304    0.1338    2.6465 ^ clkbuf_leaf_189_clock_trunk2_4_net_regs/X (sg13g2_buf_8)
         8   37.6381    0.0483    0.1177    2.7642 ^ clock_trim_40514271/X (sg13g2_buf_8)
                        0.0485    0.0019    2.7660 ^ u_core.u_interpolator.step[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   26.7537    0.1860    0.4431    3.2092 ^ u_core.u_interpolator.step[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         8   48.5331    0.1641    0.2929    3.5021 ^ fanout8515/X (sg13g2_buf_2)
         6   38.4018    0.2192    0.2676    3.7697 v _45802_/Y (sg13g2_nand2_2)
         3   10.7251    0.1861    0.2286    3.9983 ^ _45803_/Y (sg13g2_nor2_1)
         5   26.8994    0.1664    0.2357    4.2340 v _45806_/Y (sg13g2_inv_1)
         3   11.1230    0.1818    0.2138    4.4477 ^ _45807_/Y (sg13g2_nor2_1)
         5   28.3486    0.1735    0.2423    4.6900 v _45808_/Y (sg13g2_nor2_1)
         3   10.2363    0.1003    0.1396    4.8296 ^ _45809_/Y (sg13g2_inv_1)
         1    3.2228    0.0833    0.0749    4.9045 v _45810_/Y (sg13g2_nor2_1)
         4   22.1667    0.1541    0.1653    5.0698 ^ _45811_/Y (sg13g2_inv_1)
         7   32.5735    0.2511    0.2455    5.3154 v _45812_/Y (sg13g2_nor2_1)
         2    7.5006    0.0981    0.1394    5.4548 ^ _45813_/Y (sg13g2_inv_1)
         8   38.2160    0.1346    0.2282    5.6829 ^ fanout2075/X (sg13g2_buf_2)
         3   12.9893    0.1046    0.1386    5.8215 v _49569_/Y (sg13g2_nor2_1)
         1    6.3811    0.0766    0.0955    5.9170 ^ _49579_/Y (sg13g2_nand2_1)
         3   11.6032    0.0757    0.1007    6.0177 v _49580_/Y (sg13g2_inv_1)
         2   14.5807    0.2262    0.2277    6.2454 ^ _49581_/Y (sg13g2_a21oi_1)
         1    5.8949    0.1075    0.1511    6.3965 v _50061_/Y (sg13g2_o21ai_1)
         1    3.8010    0.1941    0.2669    6.6634 ^ _50073_/Y (sg13g2_nor4_1)
         1   16.9867    0.1989    0.2465    6.9099 v _50080_/Y (sg13g2_nand2_1)
         7  205.9453    0.2803    0.3614    7.2713 v fanout1667/X (sg13g2_buf_4)
         6   73.1965    0.1224    0.3487    7.6199 v fanout1650/X (sg13g2_buf_4)
         8   58.7275    0.1630    0.2864    7.9064 v fanout1648/X (sg13g2_buf_2)
         8   53.9160    0.1501    0.2956    8.2020 v fanout1646/X (sg13g2_buf_2)
         1   11.7388    0.1047    0.1423    8.3443 ^ _50096_/Y (sg13g2_inv_1)
         4  129.2683    0.2192    0.3095    8.6538 ^ fanout1607/X (sg13g2_buf_4)
         5   81.9725    0.1549    0.3302    8.9841 ^ fanout1599/X (sg13g2_buf_4)
         4   70.6390    0.1347    0.2905    9.2746 ^ fanout1598/X (sg13g2_buf_4)
         4   55.0555    0.1840    0.2873    9.5618 ^ fanout1597/X (sg13g2_buf_2)
         4   48.6591    0.1646    0.2919    9.8538 ^ fanout1595/X (sg13g2_buf_2)
         5   41.0578    0.1441    0.2659   10.1197 ^ fanout1593/X (sg13g2_buf_2)
         8   59.2581    0.1960    0.3002   10.4199 ^ fanout1592/X (sg13g2_buf_2)
         1    5.1045    0.0865    0.1601   10.5800 v _50292_/Y (sg13g2_nand2b_1)
         1    3.4103    0.0675    0.0794   10.6594 ^ _50294_/Y (sg13g2_nand3_1)
         1    6.6047    0.0967    0.1276   10.7870 v _50298_/Y (sg13g2_a21oi_1)
         1   24.6680    0.3296    0.3081   11.0951 ^ _50306_/Y (sg13g2_nor3_2)
         1   33.8542    0.3788    0.4520   11.5471 v _50322_/Y (sg13g2_o21ai_1)
                        0.3789    0.0041   11.5512 v u_core.u_interpolator.point_value[26]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           11.5512   data arrival time
                                 10.0000   10.0000   clock core_clk (rise edge)
                                  0.0000   10.0000   clock source latency
         2  194.7150    0.5000    0.0000   10.0000 ^ clk (in)
         5   53.7513    0.1769    0.1568   10.1568 ^ pad_clk/p2c (sg13g2_IOPadIn)
         1   18.2666    0.1318    0.2371   10.3940 ^ u_core.u_clock_reset.g_group[2].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   91.6529    0.0569    0.1569   10.5509 ^ clock_trunk2_1/X (sg13g2_buf_16)
         1   97.4569    0.0568    0.1424   10.6933 ^ clock_trunk2_2/X (sg13g2_buf_16)
         2  268.4812    0.1179    0.1602   10.8535 ^ clock_trunk2_3/X (sg13g2_buf_16)
         2  136.0658    0.0752    0.2441   11.0976 ^ clock_trunk2_4/X (sg13g2_buf_16)
         1   22.5691    0.0323    0.1255   11.2230 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
         2  129.5987    0.0697    0.1190   11.3421 ^ clkbuf_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2  186.5442    0.0808    0.1482   11.4902 ^ clkbuf_1_0_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   52.8960    0.0436    0.1701   11.6603 ^ clkbuf_2_1_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   10.8825    0.0305    0.1060   11.7663 ^ clock_skew_16/X (sg13g2_buf_8)
         2   55.2993    0.0616    0.1149   11.8811 ^ clock_skew_17/X (sg13g2_buf_8)
         4  185.2072    0.0875    0.1365   12.0177 ^ clkbuf_3_2_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   78.6820    0.0530    0.2023   12.2200 ^ clkbuf_5_8_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         6   81.0122    0.0513    0.1334   12.3533 ^ clkbuf_6_16__f_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         8   44.7673    0.0540    0.1297   12.4830 ^ clkbuf_leaf_46_clock_trunk2_4_net_regs/X (sg13g2_buf_8)
                        0.0541    0.0016   12.4846 ^ u_core.u_interpolator.point_value[26]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3000   12.1846   clock uncertainty
                                  0.1413   12.3259   clock reconvergence pessimism
                                 -0.4508   11.8751   library setup time
                                           11.8751   data required time
    -------------------------------------------------------------------------------------
                                           11.8751   data required time
                                          -11.5512   data arrival time
    -------------------------------------------------------------------------------------
                                            0.3239   slack (MET)

Worst setup path, bist, slow_1p08V_125C
---------------------------------------

::

    Startpoint: u_core.u_interpolator.step[3]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_interpolator.point_value[26]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.5000    0.0000    0.0000 ^ clk (in)
         5   53.7513    0.1769    0.1733    0.1733 ^ pad_clk/p2c (sg13g2_IOPadIn)
         1   18.2666    0.1318    0.2621    0.4354 ^ u_core.u_clock_reset.g_group[2].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   91.6529    0.0569    0.1734    0.6089 ^ clock_trunk2_1/X (sg13g2_buf_16)
         1   97.4569    0.0568    0.1574    0.7662 ^ clock_trunk2_2/X (sg13g2_buf_16)
         2  268.4812    0.1179    0.1771    0.9433 ^ clock_trunk2_3/X (sg13g2_buf_16)
         2  136.0658    0.0752    0.2698    1.2131 ^ clock_trunk2_4/X (sg13g2_buf_16)
         1   22.5691    0.0323    0.1387    1.3518 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
         2  129.5987    0.0697    0.1315    1.4833 ^ clkbuf_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2  166.5066    0.0852    0.1789    1.6622 ^ clkbuf_1_1_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   90.6112    0.0557    0.1889    1.8511 ^ clkbuf_2_2_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   89.4215    0.0533    0.1526    2.0037 ^ clkbuf_3_4_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         4  125.4195    0.1178    0.2022    2.2060 ^ clock_skew_15/X (sg13g2_buf_8)
         2   44.5660    0.0416    0.1742    2.3802 ^ clkbuf_5_19_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         5  101.5942    0.0588    0.1326    2.5128 ^ clkbuf_6_39__f_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1    9.7786    0.0304    0.1338    2.6465 ^ clkbuf_leaf_189_clock_trunk2_4_net_regs/X (sg13g2_buf_8)
         8   37.6381    0.0483    0.1177    2.7642 ^ clock_trim_40514271/X (sg13g2_buf_8)
                        0.0485    0.0019    2.7660 ^ u_core.u_interpolator.step[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   26.7537    0.1860    0.4431    3.2092 ^ u_core.u_interpolator.step[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         8   48.5331    0.1641    0.2929    3.5021 ^ fanout8515/X (sg13g2_buf_2)
         6   38.4018    0.2192    0.2676    3.7697 v _45802_/Y (sg13g2_nand2_2)
         3   10.7251    0.1861    0.2286    3.9983 ^ _45803_/Y (sg13g2_nor2_1)
         5   26.8994    0.1664    0.2357    4.2340 v _45806_/Y (sg13g2_inv_1)
         3   11.1230    0.1818    0.2138    4.4477 ^ _45807_/Y (sg13g2_nor2_1)
         5   28.3486    0.1735    0.2423    4.6900 v _45808_/Y (sg13g2_nor2_1)
         3   10.2363    0.1003    0.1396    4.8296 ^ _45809_/Y (sg13g2_inv_1)
         1    3.2228    0.0833    0.0749    4.9045 v _45810_/Y (sg13g2_nor2_1)
         4   22.1667    0.1541    0.1653    5.0698 ^ _45811_/Y (sg13g2_inv_1)
         7   32.5735    0.2511    0.2455    5.3154 v _45812_/Y (sg13g2_nor2_1)
         2    7.5006    0.0981    0.1394    5.4548 ^ _45813_/Y (sg13g2_inv_1)
         8   38.2160    0.1346    0.2282    5.6829 ^ fanout2075/X (sg13g2_buf_2)
         3   12.9893    0.1046    0.1386    5.8215 v _49569_/Y (sg13g2_nor2_1)
         1    6.3811    0.0766    0.0955    5.9170 ^ _49579_/Y (sg13g2_nand2_1)
         3   11.6032    0.0757    0.1007    6.0177 v _49580_/Y (sg13g2_inv_1)
         2   14.5807    0.2262    0.2277    6.2454 ^ _49581_/Y (sg13g2_a21oi_1)
         1    5.8949    0.1075    0.1511    6.3965 v _50061_/Y (sg13g2_o21ai_1)
         1    3.8010    0.1941    0.2669    6.6634 ^ _50073_/Y (sg13g2_nor4_1)
         1   16.9867    0.1989    0.2465    6.9099 v _50080_/Y (sg13g2_nand2_1)
         7  205.9453    0.2803    0.3614    7.2713 v fanout1667/X (sg13g2_buf_4)
         6   73.1965    0.1224    0.3487    7.6199 v fanout1650/X (sg13g2_buf_4)
         8   58.7275    0.1630    0.2864    7.9064 v fanout1648/X (sg13g2_buf_2)
         8   53.9160    0.1501    0.2956    8.2020 v fanout1646/X (sg13g2_buf_2)
         1   11.7388    0.1047    0.1423    8.3443 ^ _50096_/Y (sg13g2_inv_1)
         4  129.2683    0.2192    0.3095    8.6538 ^ fanout1607/X (sg13g2_buf_4)
         5   81.9725    0.1549    0.3302    8.9841 ^ fanout1599/X (sg13g2_buf_4)
         4   70.6390    0.1347    0.2905    9.2746 ^ fanout1598/X (sg13g2_buf_4)
         4   55.0555    0.1840    0.2873    9.5618 ^ fanout1597/X (sg13g2_buf_2)
         4   48.6591    0.1646    0.2919    9.8538 ^ fanout1595/X (sg13g2_buf_2)
         5   41.0578    0.1441    0.2659   10.1197 ^ fanout1593/X (sg13g2_buf_2)
         8   59.2581    0.1960    0.3002   10.4199 ^ fanout1592/X (sg13g2_buf_2)
         1    5.1045    0.0865    0.1601   10.5800 v _50292_/Y (sg13g2_nand2b_1)
         1    3.4103    0.0675    0.0794   10.6594 ^ _50294_/Y (sg13g2_nand3_1)
         1    6.6047    0.0967    0.1276   10.7870 v _50298_/Y (sg13g2_a21oi_1)
         1   24.6680    0.3296    0.3081   11.0951 ^ _50306_/Y (sg13g2_nor3_2)
         1   33.8542    0.3788    0.4520   11.5471 v _50322_/Y (sg13g2_o21ai_1)
                        0.3789    0.0041   11.5512 v u_core.u_interpolator.point_value[26]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           11.5512   data arrival time
                                 10.0000   10.0000   clock core_clk (rise edge)
                                  0.0000   10.0000   clock source latency
         2  194.7150    0.5000    0.0000   10.0000 ^ clk (in)
         5   53.7513    0.1769    0.1568   10.1568 ^ pad_clk/p2c (sg13g2_IOPadIn)
         1   18.2666    0.1318    0.2371   10.3940 ^ u_core.u_clock_reset.g_group[2].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   91.6529    0.0569    0.1569   10.5509 ^ clock_trunk2_1/X (sg13g2_buf_16)
         1   97.4569    0.0568    0.1424   10.6933 ^ clock_trunk2_2/X (sg13g2_buf_16)
         2  268.4812    0.1179    0.1602   10.8535 ^ clock_trunk2_3/X (sg13g2_buf_16)
         2  136.0658    0.0752    0.2441   11.0976 ^ clock_trunk2_4/X (sg13g2_buf_16)
         1   22.5691    0.0323    0.1255   11.2230 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
         2  129.5987    0.0697    0.1190   11.3421 ^ clkbuf_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2  186.5442    0.0808    0.1482   11.4902 ^ clkbuf_1_0_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   52.8960    0.0436    0.1701   11.6603 ^ clkbuf_2_1_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   10.8825    0.0305    0.1060   11.7663 ^ clock_skew_16/X (sg13g2_buf_8)
         2   55.2993    0.0616    0.1149   11.8811 ^ clock_skew_17/X (sg13g2_buf_8)
         4  185.2072    0.0875    0.1365   12.0177 ^ clkbuf_3_2_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   78.6820    0.0530    0.2023   12.2200 ^ clkbuf_5_8_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         6   81.0122    0.0513    0.1334   12.3533 ^ clkbuf_6_16__f_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         8   44.7673    0.0540    0.1297   12.4830 ^ clkbuf_leaf_46_clock_trunk2_4_net_regs/X (sg13g2_buf_8)
                        0.0541    0.0016   12.4846 ^ u_core.u_interpolator.point_value[26]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3000   12.1846   clock uncertainty
                                  0.1413   12.3259   clock reconvergence pessimism
                                 -0.4508   11.8751   library setup time
                                           11.8751   data required time
    -------------------------------------------------------------------------------------
                                           11.8751   data required time
                                          -11.5512   data arrival time
    -------------------------------------------------------------------------------------
                                            0.3239   slack (MET)
