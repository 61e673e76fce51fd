Timing by mode and corner, the release run of 61373b4
=====================================================

Written by ``scripts/timing_excerpt.py`` from the sign-off reports of the release run of 61373b4
(``timing/MODE/CORNER/sta.tsv`` and ``setup.rpt``). Max checks are setup, recovery and output
setup; min checks are hold, removal and output hold. Slacks in ns.

=======  ===============  =========  =========  ===========  ========  ========  ==========  ===============================================================
Mode     Corner           Setup WNS  Setup TNS  Setup fails  Hold WNS  Hold TNS  Hold fails  Worst setup endpoint
=======  ===============  =========  =========  ===========  ========  ========  ==========  ===============================================================
func     slow_1p08V_125C  +0.343     0.000      0 of 30674   +0.234    0.000     0 of 30562  u_core.u_interpolator.point_position[15]$_DFF_PN0_/D (setup)
func     typ_1p20V_25C    +4.055     0.000      0 of 30674   +0.118    0.000     0 of 30562  u_core.g_lane[0].u_lane.result[6]$_DFF_PN0_/D (setup)
func     fast_1p32V_m40C  +6.004     0.000      0 of 30674   +0.045    0.000     0 of 30562  u_core.g_lane[0].u_lane.result[6]$_DFF_PN0_/D (setup)
shift    slow_1p08V_125C  +2.193     0.000      0 of 40664   +0.180    0.000     0 of 30734  u_core.u_planner.bwd_issue_distance[2]$_DFFE_PN0P_/D (setup)
shift    typ_1p20V_25C    +5.124     0.000      0 of 40664   +0.118    0.000     0 of 30734  u_core.u_planner.bwd_issue_distance[6]$_DFFE_PN0P_/D (setup)
shift    fast_1p32V_m40C  +6.756     0.000      0 of 40664   +0.045    0.000     0 of 30734  u_core.u_planner.bwd_issue_distance[6]$_DFFE_PN0P_/D (setup)
capture  slow_1p08V_125C  +0.343     0.000      0 of 40670   +0.180    0.000     0 of 30740  u_core.u_interpolator.point_position[15]$_DFF_PN0_/D (setup)
capture  typ_1p20V_25C    +3.168     0.000      0 of 40670   +0.118    0.000     0 of 30740  u_core.g_lane[0].u_lane.config_address[6]$_DFF_PN0_/SCD (setup)
capture  fast_1p32V_m40C  +3.816     0.000      0 of 40670   +0.045    0.000     0 of 30740  u_core.g_lane[0].u_lane.config_address[6]$_DFF_PN0_/SCD (setup)
bist     slow_1p08V_125C  +0.343     0.000      0 of 28711   +0.249    0.000     0 of 28608  u_core.u_interpolator.point_position[15]$_DFF_PN0_/D (setup)
bist     typ_1p20V_25C    +4.055     0.000      0 of 28711   +0.118    0.000     0 of 28608  u_core.g_lane[0].u_lane.result[6]$_DFF_PN0_/D (setup)
bist     fast_1p32V_m40C  +6.004     0.000      0 of 28711   +0.045    0.000     0 of 28608  u_core.g_lane[0].u_lane.result[6]$_DFF_PN0_/D (setup)
=======  ===============  =========  =========  ===========  ========  ========  ==========  ===============================================================

Worst setup path, func, slow_1p08V_125C
---------------------------------------

::

    Startpoint: u_core.u_interpolator.step[3]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_interpolator.point_position[15]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.5000    0.0000    0.0000 ^ clk (in)
         1   28.5104    0.1188    0.1416    0.1416 ^ pad_clk/p2c (sg13g2_IOPadIn)
         2   36.7376    0.0375    0.1426    0.2843 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
         2   11.4391    0.0268    0.1065    0.3908 ^ clkbuf_1_1__f_clk_core/X (sg13g2_buf_16)
         1   17.9555    0.1291    0.2097    0.6005 ^ u_core.u_clock_reset.g_group[2].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   93.6717    0.0574    0.1728    0.7732 ^ clock_trunk2_1/X (sg13g2_buf_16)
         1  102.4706    0.0580    0.1580    0.9312 ^ clock_trunk2_2/X (sg13g2_buf_16)
         2  225.4425    0.1036    0.1798    1.1110 ^ clock_trunk2_3/X (sg13g2_buf_16)
         2  123.4456    0.0690    0.2431    1.3541 ^ clock_trunk2_4/X (sg13g2_buf_16)
         1   22.5662    0.0320    0.1342    1.4883 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
         2  132.0736    0.0708    0.1320    1.6203 ^ clkbuf_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2  170.6047    0.0868    0.1767    1.7969 ^ clkbuf_1_1_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   78.9936    0.0512    0.1869    1.9838 ^ clkbuf_2_2_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   67.8407    0.0461    0.1434    2.1273 ^ clkbuf_3_4_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         4  122.1829    0.1150    0.1877    2.3150 ^ clock_skew_16/X (sg13g2_buf_8)
         2   46.2353    0.0421    0.1737    2.4887 ^ clkbuf_5_19_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         5  144.3372    0.0760    0.1437    2.6324 ^ clkbuf_6_39__f_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         8   37.9167    0.0376    0.1470    2.7793 ^ clkbuf_leaf_189_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
                        0.0376    0.0014    2.7808 ^ u_core.u_interpolator.step[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   34.1821    0.1911    0.4627    3.2435 v u_core.u_interpolator.step[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         8   46.1626    0.1362    0.2839    3.5274 v fanout8515/X (sg13g2_buf_2)
         6   39.6533    0.1558    0.1952    3.7226 ^ _45802_/Y (sg13g2_nand2_2)
         3   10.9123    0.0997    0.1384    3.8609 v _45803_/Y (sg13g2_nor2_1)
         5   26.5265    0.1757    0.1963    4.0573 ^ _45806_/Y (sg13g2_inv_1)
         3   10.8736    0.1063    0.1432    4.2005 v _45807_/Y (sg13g2_nor2_1)
         5   29.0507    0.3883    0.3675    4.5680 ^ _45808_/Y (sg13g2_nor2_1)
         3   10.0887    0.1276    0.1901    4.7581 v _45809_/Y (sg13g2_inv_1)
         1    3.4625    0.0960    0.1191    4.8772 ^ _45810_/Y (sg13g2_nor2_1)
         4   21.0134    0.1274    0.1569    5.0341 v _45811_/Y (sg13g2_inv_1)
         7   30.2587    0.4092    0.3911    5.4252 ^ _49640_/Y (sg13g2_nor2_1)
         2    6.9795    0.1888    0.2607    5.6859 v _49674_/Y (sg13g2_nand3_1)
         1    3.5886    0.0704    0.1022    5.7881 ^ _49677_/Y (sg13g2_nand2_1)
         6   36.4130    0.5168    0.4658    6.2538 v _49678_/Y (sg13g2_nand3_1)
         2   15.2049    0.2153    0.3266    6.5804 ^ _49686_/Y (sg13g2_nand4_1)
         3  102.2103    0.3321    0.4145    6.9949 ^ fanout1963/X (sg13g2_buf_2)
         3  144.1990    0.0833    0.2813    7.2762 ^ wire11840/X (sg13g2_buf_16)
         7  160.0256    0.5123    0.4943    7.7706 ^ fanout1960/X (sg13g2_buf_2)
         6   63.8143    0.2143    0.4347    8.2053 ^ fanout1959/X (sg13g2_buf_2)
         8   91.1668    0.2968    0.3990    8.6043 ^ fanout1958/X (sg13g2_buf_2)
         3   64.9908    0.2227    0.3294    8.9337 v _49712_/Y (sg13g2_inv_2)
         1  157.5121    0.1348    0.2603    9.1940 v load_slew1891/X (sg13g2_buf_8)
         6  104.7076    0.2784    0.4481    9.6421 v fanout1883/X (sg13g2_buf_2)
         5   67.1664    0.1859    0.3606   10.0027 v fanout1882/X (sg13g2_buf_2)
         8  114.7000    0.3055    0.4053   10.4080 v fanout1881/X (sg13g2_buf_2)
         1    3.5020    0.1298    0.2112   10.6192 ^ _49879_/Y (sg13g2_a21oi_1)
         1    4.5725    0.0804    0.1138   10.7330 v _49880_/Y (sg13g2_o21ai_1)
         1    6.3870    0.1126    0.0919   10.8250 ^ _49884_/Y (sg13g2_nand3_1)
         1   43.0294    0.2318    0.2495   11.0744 v _49888_/Y (sg13g2_nand2_2)
         1  441.1266    0.2652    0.2914   11.3659 v wire1413/X (sg13g2_buf_8)
                        0.5655    0.2713   11.6372 v u_core.u_interpolator.point_position[15]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           11.6372   data arrival time
                                 10.0000   10.0000   clock core_clk (rise edge)
                                  0.0000   10.0000   clock source latency
         2  194.7150    0.5000    0.0000   10.0000 ^ clk (in)
         1   28.5104    0.1188    0.1281   10.1281 ^ pad_clk/p2c (sg13g2_IOPadIn)
         2   36.7376    0.0375    0.1290   10.2572 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
         2   11.4391    0.0268    0.0964   10.3536 ^ clkbuf_1_1__f_clk_core/X (sg13g2_buf_16)
         1   17.9555    0.1291    0.1897   10.5433 ^ u_core.u_clock_reset.g_group[2].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   93.6717    0.0574    0.1563   10.6996 ^ clock_trunk2_1/X (sg13g2_buf_16)
         1  102.4706    0.0580    0.1429   10.8425 ^ clock_trunk2_2/X (sg13g2_buf_16)
         2  225.4425    0.1036    0.1626   11.0052 ^ clock_trunk2_3/X (sg13g2_buf_16)
         2  123.4456    0.0690    0.2199   11.2251 ^ clock_trunk2_4/X (sg13g2_buf_16)
         1   22.5662    0.0320    0.1214   11.3465 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
         2  132.0736    0.0708    0.1194   11.4659 ^ clkbuf_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2  220.6919    0.0939    0.1567   11.6227 ^ clkbuf_1_0_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   46.1602    0.0421    0.1722   11.7948 ^ clkbuf_2_1_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   11.4497    0.0308    0.1042   11.8990 ^ clock_skew_17/X (sg13g2_buf_8)
         2   53.7756    0.0605    0.1151   12.0141 ^ clock_skew_18/X (sg13g2_buf_8)
         4  188.7223    0.0889    0.1360   12.1501 ^ clkbuf_3_2_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   84.2817    0.0545    0.2040   12.3541 ^ clkbuf_5_8_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         6  130.9349    0.0711    0.1489   12.5030 ^ clkbuf_6_16__f_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         8   40.3897    0.0383    0.1329   12.6358 ^ clkbuf_leaf_51_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
                        0.0383    0.0012   12.6371 ^ u_core.u_interpolator.point_position[15]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3000   12.3371   clock uncertainty
                                  0.1543   12.4914   clock reconvergence pessimism
                                 -0.5107   11.9806   library setup time
                                           11.9806   data required time
    -------------------------------------------------------------------------------------
                                           11.9806   data required time
                                          -11.6372   data arrival time
    -------------------------------------------------------------------------------------
                                            0.3435   slack (MET)

Worst setup path, shift, slow_1p08V_125C
----------------------------------------

::

    Startpoint: u_core.u_interpolator.pt_rd_en$_DFFE_PN0P_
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
         1   28.5104    0.1188    0.1416   20.1416 ^ pad_clk/p2c (sg13g2_IOPadIn)
         2   36.7376    0.0375    0.1426   20.2843 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
         2   11.4391    0.0268    0.1065   20.3908 ^ clkbuf_1_1__f_clk_core/X (sg13g2_buf_16)
         1   17.9555    0.1291    0.2097   20.6005 ^ u_core.u_clock_reset.g_group[2].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   93.6717    0.0574    0.1728   20.7732 ^ clock_trunk2_1/X (sg13g2_buf_16)
         1  102.4706    0.0580    0.1580   20.9312 ^ clock_trunk2_2/X (sg13g2_buf_16)
         2  225.4425    0.1036    0.1798   21.1110 ^ clock_trunk2_3/X (sg13g2_buf_16)
         2  123.4456    0.0690    0.2431   21.3541 ^ clock_trunk2_4/X (sg13g2_buf_16)
         1   22.5662    0.0320    0.1342   21.4883 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
         2  132.0736    0.0708    0.1320   21.6203 ^ clkbuf_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2  170.6047    0.0868    0.1766   21.7969 ^ clkbuf_1_1_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   78.9936    0.0512    0.1869   21.9838 ^ clkbuf_2_2_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         4  122.7159    0.0678    0.1579   22.1417 ^ clkbuf_3_5_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   76.9281    0.0493    0.1515   22.2931 ^ clkbuf_5_23_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         5  472.6765    0.0889    0.1628   22.4559 ^ clkbuf_6_46__f_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         8   44.4705    0.0632    0.5695   23.0254 ^ clkbuf_leaf_113_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
                        0.0633    0.0031   23.0285 ^ u_core.u_interpolator.pt_rd_en$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         1    4.6625    0.0551    0.3422   23.3707 v u_core.u_interpolator.pt_rd_en$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         5   48.0329    0.1356    0.2194   23.5900 v fanout8526/X (sg13g2_buf_2)
         1    2.3705    0.1189    0.1845   23.7745 ^ _44779_/Y (sg13g2_nor3_1)
         1    4.0700    0.0626    0.6428   24.4173 ^ hold12353/X (sg13g2_dlygate4sd3_1)
         2   19.0849    0.2136    0.2073   24.6247 v _44780_/Y (sg13g2_nand2_1)
         1   22.1449    0.1612    0.8344   25.4590 v hold12354/X (sg13g2_dlygate4sd3_1)
         6   77.8480    0.2109    0.3304   25.7895 v fanout3503/X (sg13g2_buf_2)
         1   12.9691    0.1258    0.1797   25.9691 ^ _44781_/Y (sg13g2_inv_1)
         3  382.2507    0.2629    0.2580   26.2271 ^ fanout3038/X (sg13g2_buf_8)
         6   92.7751    0.3026    0.4372   26.6644 ^ fanout3037/X (sg13g2_buf_2)
         8   54.4683    0.1825    0.3531   27.0174 ^ fanout3033/X (sg13g2_buf_2)
         1    8.9348    0.1043    0.1344   27.1518 v _45761_/Y (sg13g2_nor2_1)
         6  148.1661    0.4688    0.3973   27.5491 ^ _45762_/Y (sg13g2_inv_2)
         1    7.8146    0.1632    0.2327   27.7819 v _45792_/Y (sg13g2_nor3_1)
         4   42.1993    0.1278    0.2619   28.0438 v fanout1331/X (sg13g2_buf_2)
         6   37.3177    0.1145    0.2385   28.2823 v fanout1330/X (sg13g2_buf_2)
         8   42.7232    0.1276    0.2420   28.5243 v fanout1329/X (sg13g2_buf_2)
         2   10.8482    0.1726    0.1978   28.7221 ^ _66521_/Y (sg13g2_nor2_1)
         8   62.6001    0.2065    0.3193   29.0414 ^ fanout1133/X (sg13g2_buf_2)
         2   26.2137    0.1685    0.2473   29.2887 v _66522_/Y (sg13g2_inv_1)
         5   38.1528    0.1172    0.2580   29.5467 v fanout1035/X (sg13g2_buf_2)
         1    7.0985    0.1623    0.2054   29.7521 ^ _66611_/Y (sg13g2_o21ai_1)
                        0.1623    0.0005   29.7526 ^ u_core.u_planner.bwd_issue_distance[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                           29.7526   data arrival time
                                 30.0000   30.0000   clock shift_clk3 (rise edge)
                                  0.0000   30.0000   clock source latency
         2  194.7150    0.5000    0.0000   30.0000 ^ clk (in)
         1   28.5104    0.1188    0.1281   30.1281 ^ pad_clk/p2c (sg13g2_IOPadIn)
         2   36.7376    0.0375    0.1290   30.2572 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
         2   11.4391    0.0268    0.0964   30.3536 ^ clkbuf_1_1__f_clk_core/X (sg13g2_buf_16)
         1   17.9310    0.1289    0.1893   30.5429 ^ u_core.u_clock_reset.g_group[3].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   76.1092    0.0519    0.1534   30.6963 ^ clock_trunk3_1/X (sg13g2_buf_16)
         2  323.0020    0.1266    0.1489   30.8452 ^ wire11831/X (sg13g2_buf_16)
         1  133.3072    0.0714    0.2226   31.0679 ^ clock_trunk3_2/X (sg13g2_buf_16)
         2  234.7135    0.1091    0.1929   31.2608 ^ clock_trunk3_3/X (sg13g2_buf_16)
         2  206.5031    0.0828    0.2025   31.4633 ^ clock_trunk3_4/X (sg13g2_buf_16)
         1   21.1184    0.0321    0.1352   31.5985 ^ clkbuf_regs_2_/X (sg13g2_buf_16)
         2  161.4787    0.0824    0.1212   31.7197 ^ clkbuf_0_clock_trunk3_4_net_regs/X (sg13g2_buf_16)
         2  206.3924    0.0962    0.1786   31.8983 ^ clkbuf_1_0_0_clock_trunk3_4_net_regs/X (sg13g2_buf_16)
         4  186.1870    0.0961    0.2369   32.1351 ^ clkbuf_2_0_0_clock_trunk3_4_net_regs/X (sg13g2_buf_16)
         4  120.3976    0.0673    0.1673   32.3024 ^ clkbuf_4_3_0_clock_trunk3_4_net_regs/X (sg13g2_buf_16)
         4   78.1797    0.0507    0.1525   32.4549 ^ clkbuf_6_13__f_clock_trunk3_4_net_regs/X (sg13g2_buf_16)
         8   36.3263    0.0362    0.1165   32.5713 ^ clkbuf_leaf_126_clock_trunk3_4_net_regs/X (sg13g2_buf_16)
                        0.0362    0.0011   32.5724 ^ u_core.u_planner.bwd_issue_distance[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3000   32.2724   clock uncertainty
                                  0.0372   32.3096   clock reconvergence pessimism
                                 -0.3639   31.9457   library setup time
                                           31.9457   data required time
    -------------------------------------------------------------------------------------
                                           31.9457   data required time
                                          -29.7526   data arrival time
    -------------------------------------------------------------------------------------
                                            2.1931   slack (MET)

Worst setup path, capture, slow_1p08V_125C
------------------------------------------

::

    Startpoint: u_core.u_interpolator.step[3]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_interpolator.point_position[15]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.5000    0.0000    0.0000 ^ clk (in)
         1   28.5104    0.1188    0.1416    0.1416 ^ pad_clk/p2c (sg13g2_IOPadIn)
         2   36.7376    0.0375    0.1426    0.2843 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
         2   11.4391    0.0268    0.1065    0.3908 ^ clkbuf_1_1__f_clk_core/X (sg13g2_buf_16)
         1   17.9555    0.1291    0.2097    0.6005 ^ u_core.u_clock_reset.g_group[2].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   93.6717    0.0574    0.1728    0.7732 ^ clock_trunk2_1/X (sg13g2_buf_16)
         1  102.4706    0.0580    0.1580    0.9312 ^ clock_trunk2_2/X (sg13g2_buf_16)
         2  225.4425    0.1036    0.1798    1.1110 ^ clock_trunk2_3/X (sg13g2_buf_16)
         2  123.4456    0.0690    0.2431    1.3541 ^ clock_trunk2_4/X (sg13g2_buf_16)
         1   22.5662    0.0320    0.1342    1.4883 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
         2  132.0736    0.0708    0.1320    1.6203 ^ clkbuf_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2  170.6047    0.0868    0.1767    1.7969 ^ clkbuf_1_1_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   78.9936    0.0512    0.1869    1.9838 ^ clkbuf_2_2_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   67.8407    0.0461    0.1434    2.1273 ^ clkbuf_3_4_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         4  122.1829    0.1150    0.1877    2.3150 ^ clock_skew_16/X (sg13g2_buf_8)
         2   46.2353    0.0421    0.1737    2.4887 ^ clkbuf_5_19_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         5  144.3372    0.0760    0.1437    2.6324 ^ clkbuf_6_39__f_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         8   37.9167    0.0376    0.1470    2.7793 ^ clkbuf_leaf_189_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
                        0.0376    0.0014    2.7808 ^ u_core.u_interpolator.step[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   34.1821    0.1911    0.4628    3.2436 v u_core.u_interpolator.step[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         8   46.1626    0.1362    0.2839    3.5275 v fanout8515/X (sg13g2_buf_2)
         6   39.6533    0.1558    0.1952    3.7227 ^ _45802_/Y (sg13g2_nand2_2)
         3   10.9123    0.0997    0.1384    3.8611 v _45803_/Y (sg13g2_nor2_1)
         5   26.5265    0.1757    0.1963    4.0574 ^ _45806_/Y (sg13g2_inv_1)
         3   10.8736    0.1063    0.1432    4.2006 v _45807_/Y (sg13g2_nor2_1)
         5   29.0507    0.3883    0.3675    4.5681 ^ _45808_/Y (sg13g2_nor2_1)
         3   10.0887    0.1276    0.1901    4.7582 v _45809_/Y (sg13g2_inv_1)
         1    3.4625    0.0960    0.1191    4.8773 ^ _45810_/Y (sg13g2_nor2_1)
         4   21.0134    0.1274    0.1569    5.0342 v _45811_/Y (sg13g2_inv_1)
         7   30.2587    0.4092    0.3911    5.4253 ^ _49640_/Y (sg13g2_nor2_1)
         2    6.9795    0.1888    0.2607    5.6860 v _49674_/Y (sg13g2_nand3_1)
         1    3.5886    0.0704    0.1022    5.7882 ^ _49677_/Y (sg13g2_nand2_1)
         6   36.4130    0.5168    0.4658    6.2539 v _49678_/Y (sg13g2_nand3_1)
         2   15.2049    0.2153    0.3266    6.5806 ^ _49686_/Y (sg13g2_nand4_1)
         3  102.2103    0.3321    0.4145    6.9950 ^ fanout1963/X (sg13g2_buf_2)
         3  144.1990    0.0833    0.2813    7.2763 ^ wire11840/X (sg13g2_buf_16)
         7  160.0256    0.5123    0.4943    7.7707 ^ fanout1960/X (sg13g2_buf_2)
         6   63.8143    0.2143    0.4347    8.2054 ^ fanout1959/X (sg13g2_buf_2)
         8   91.1668    0.2968    0.3990    8.6044 ^ fanout1958/X (sg13g2_buf_2)
         3   64.9908    0.2227    0.3294    8.9338 v _49712_/Y (sg13g2_inv_2)
         1  157.5121    0.1348    0.2603    9.1941 v load_slew1891/X (sg13g2_buf_8)
         6  104.7076    0.2784    0.4481    9.6422 v fanout1883/X (sg13g2_buf_2)
         5   67.1664    0.1859    0.3606   10.0028 v fanout1882/X (sg13g2_buf_2)
         8  114.7000    0.3055    0.4053   10.4081 v fanout1881/X (sg13g2_buf_2)
         1    3.5020    0.1298    0.2112   10.6193 ^ _49879_/Y (sg13g2_a21oi_1)
         1    4.5725    0.0804    0.1138   10.7332 v _49880_/Y (sg13g2_o21ai_1)
         1    6.3870    0.1126    0.0919   10.8251 ^ _49884_/Y (sg13g2_nand3_1)
         1   43.0294    0.2318    0.2495   11.0745 v _49888_/Y (sg13g2_nand2_2)
         1  441.1266    0.2652    0.2914   11.3660 v wire1413/X (sg13g2_buf_8)
                        0.5655    0.2713   11.6373 v u_core.u_interpolator.point_position[15]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           11.6373   data arrival time
                                 10.0000   10.0000   clock core_clk (rise edge)
                                  0.0000   10.0000   clock source latency
         2  194.7150    0.5000    0.0000   10.0000 ^ clk (in)
         1   28.5104    0.1188    0.1281   10.1281 ^ pad_clk/p2c (sg13g2_IOPadIn)
         2   36.7376    0.0375    0.1290   10.2572 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
         2   11.4391    0.0268    0.0964   10.3536 ^ clkbuf_1_1__f_clk_core/X (sg13g2_buf_16)
         1   17.9555    0.1291    0.1897   10.5433 ^ u_core.u_clock_reset.g_group[2].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   93.6717    0.0574    0.1563   10.6996 ^ clock_trunk2_1/X (sg13g2_buf_16)
         1  102.4706    0.0580    0.1429   10.8425 ^ clock_trunk2_2/X (sg13g2_buf_16)
         2  225.4425    0.1036    0.1626   11.0052 ^ clock_trunk2_3/X (sg13g2_buf_16)
         2  123.4456    0.0690    0.2199   11.2251 ^ clock_trunk2_4/X (sg13g2_buf_16)
         1   22.5662    0.0320    0.1214   11.3465 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
         2  132.0736    0.0708    0.1194   11.4659 ^ clkbuf_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2  220.6919    0.0939    0.1567   11.6227 ^ clkbuf_1_0_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   46.1602    0.0421    0.1722   11.7948 ^ clkbuf_2_1_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   11.4497    0.0308    0.1042   11.8990 ^ clock_skew_17/X (sg13g2_buf_8)
         2   53.7756    0.0605    0.1151   12.0141 ^ clock_skew_18/X (sg13g2_buf_8)
         4  188.7223    0.0889    0.1360   12.1501 ^ clkbuf_3_2_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   84.2817    0.0545    0.2040   12.3541 ^ clkbuf_5_8_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         6  130.9349    0.0711    0.1489   12.5030 ^ clkbuf_6_16__f_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         8   40.3897    0.0383    0.1329   12.6358 ^ clkbuf_leaf_51_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
                        0.0383    0.0012   12.6371 ^ u_core.u_interpolator.point_position[15]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3000   12.3371   clock uncertainty
                                  0.1543   12.4914   clock reconvergence pessimism
                                 -0.5107   11.9806   library setup time
                                           11.9806   data required time
    -------------------------------------------------------------------------------------
                                           11.9806   data required time
                                          -11.6373   data arrival time
    -------------------------------------------------------------------------------------
                                            0.3434   slack (MET)

Worst setup path, bist, slow_1p08V_125C
---------------------------------------

::

    Startpoint: u_core.u_interpolator.step[3]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_interpolator.point_position[15]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.5000    0.0000    0.0000 ^ clk (in)
         1   28.5104    0.1188    0.1416    0.1416 ^ pad_clk/p2c (sg13g2_IOPadIn)
         2   36.7376    0.0375    0.1426    0.2843 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
         2   11.4391    0.0268    0.1065    0.3908 ^ clkbuf_1_1__f_clk_core/X (sg13g2_buf_16)
         1   17.9555    0.1291    0.2097    0.6005 ^ u_core.u_clock_reset.g_group[2].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   93.6717    0.0574    0.1728    0.7732 ^ clock_trunk2_1/X (sg13g2_buf_16)
         1  102.4706    0.0580    0.1580    0.9312 ^ clock_trunk2_2/X (sg13g2_buf_16)
         2  225.4425    0.1036    0.1798    1.1110 ^ clock_trunk2_3/X (sg13g2_buf_16)
         2  123.4456    0.0690    0.2431    1.3541 ^ clock_trunk2_4/X (sg13g2_buf_16)
         1   22.5662    0.0320    0.1342    1.4883 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
         2  132.0736    0.0708    0.1320    1.6203 ^ clkbuf_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2  170.6047    0.0868    0.1767    1.7969 ^ clkbuf_1_1_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   78.9936    0.0512    0.1869    1.9838 ^ clkbuf_2_2_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   67.8407    0.0461    0.1434    2.1273 ^ clkbuf_3_4_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         4  122.1829    0.1150    0.1877    2.3150 ^ clock_skew_16/X (sg13g2_buf_8)
         2   46.2353    0.0421    0.1737    2.4887 ^ clkbuf_5_19_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         5  144.3372    0.0760    0.1437    2.6324 ^ clkbuf_6_39__f_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         8   37.9167    0.0376    0.1470    2.7793 ^ clkbuf_leaf_189_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
                        0.0376    0.0014    2.7808 ^ u_core.u_interpolator.step[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   34.1821    0.1911    0.4627    3.2435 v u_core.u_interpolator.step[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         8   46.1626    0.1362    0.2839    3.5274 v fanout8515/X (sg13g2_buf_2)
         6   39.6533    0.1558    0.1952    3.7226 ^ _45802_/Y (sg13g2_nand2_2)
         3   10.9123    0.0997    0.1384    3.8609 v _45803_/Y (sg13g2_nor2_1)
         5   26.5265    0.1757    0.1963    4.0573 ^ _45806_/Y (sg13g2_inv_1)
         3   10.8736    0.1063    0.1432    4.2005 v _45807_/Y (sg13g2_nor2_1)
         5   29.0507    0.3883    0.3675    4.5680 ^ _45808_/Y (sg13g2_nor2_1)
         3   10.0887    0.1276    0.1901    4.7581 v _45809_/Y (sg13g2_inv_1)
         1    3.4625    0.0960    0.1191    4.8772 ^ _45810_/Y (sg13g2_nor2_1)
         4   21.0134    0.1274    0.1569    5.0341 v _45811_/Y (sg13g2_inv_1)
         7   30.2587    0.4092    0.3911    5.4252 ^ _49640_/Y (sg13g2_nor2_1)
         2    6.9795    0.1888    0.2607    5.6859 v _49674_/Y (sg13g2_nand3_1)
         1    3.5886    0.0704    0.1022    5.7881 ^ _49677_/Y (sg13g2_nand2_1)
         6   36.4130    0.5168    0.4658    6.2538 v _49678_/Y (sg13g2_nand3_1)
         2   15.2049    0.2153    0.3266    6.5804 ^ _49686_/Y (sg13g2_nand4_1)
         3  102.2103    0.3321    0.4145    6.9949 ^ fanout1963/X (sg13g2_buf_2)
         3  144.1990    0.0833    0.2813    7.2762 ^ wire11840/X (sg13g2_buf_16)
         7  160.0256    0.5123    0.4943    7.7706 ^ fanout1960/X (sg13g2_buf_2)
         6   63.8143    0.2143    0.4347    8.2053 ^ fanout1959/X (sg13g2_buf_2)
         8   91.1668    0.2968    0.3990    8.6043 ^ fanout1958/X (sg13g2_buf_2)
         3   64.9908    0.2227    0.3294    8.9337 v _49712_/Y (sg13g2_inv_2)
         1  157.5121    0.1348    0.2603    9.1940 v load_slew1891/X (sg13g2_buf_8)
         6  104.7076    0.2784    0.4481    9.6421 v fanout1883/X (sg13g2_buf_2)
         5   67.1664    0.1859    0.3606   10.0027 v fanout1882/X (sg13g2_buf_2)
         8  114.7000    0.3055    0.4053   10.4080 v fanout1881/X (sg13g2_buf_2)
         1    3.5020    0.1298    0.2112   10.6192 ^ _49879_/Y (sg13g2_a21oi_1)
         1    4.5725    0.0804    0.1138   10.7330 v _49880_/Y (sg13g2_o21ai_1)
         1    6.3870    0.1126    0.0919   10.8250 ^ _49884_/Y (sg13g2_nand3_1)
         1   43.0294    0.2318    0.2495   11.0744 v _49888_/Y (sg13g2_nand2_2)
         1  441.1266    0.2652    0.2914   11.3659 v wire1413/X (sg13g2_buf_8)
                        0.5655    0.2713   11.6372 v u_core.u_interpolator.point_position[15]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           11.6372   data arrival time
                                 10.0000   10.0000   clock core_clk (rise edge)
                                  0.0000   10.0000   clock source latency
         2  194.7150    0.5000    0.0000   10.0000 ^ clk (in)
         1   28.5104    0.1188    0.1281   10.1281 ^ pad_clk/p2c (sg13g2_IOPadIn)
         2   36.7376    0.0375    0.1290   10.2572 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
         2   11.4391    0.0268    0.0964   10.3536 ^ clkbuf_1_1__f_clk_core/X (sg13g2_buf_16)
         1   17.9555    0.1291    0.1897   10.5433 ^ u_core.u_clock_reset.g_group[2].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   93.6717    0.0574    0.1563   10.6996 ^ clock_trunk2_1/X (sg13g2_buf_16)
         1  102.4706    0.0580    0.1429   10.8425 ^ clock_trunk2_2/X (sg13g2_buf_16)
         2  225.4425    0.1036    0.1626   11.0052 ^ clock_trunk2_3/X (sg13g2_buf_16)
         2  123.4456    0.0690    0.2199   11.2251 ^ clock_trunk2_4/X (sg13g2_buf_16)
         1   22.5662    0.0320    0.1214   11.3465 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
         2  132.0736    0.0708    0.1194   11.4659 ^ clkbuf_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2  220.6919    0.0939    0.1567   11.6227 ^ clkbuf_1_0_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   46.1602    0.0421    0.1722   11.7948 ^ clkbuf_2_1_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         1   11.4497    0.0308    0.1042   11.8990 ^ clock_skew_17/X (sg13g2_buf_8)
         2   53.7756    0.0605    0.1151   12.0141 ^ clock_skew_18/X (sg13g2_buf_8)
         4  188.7223    0.0889    0.1360   12.1501 ^ clkbuf_3_2_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         2   84.2817    0.0545    0.2040   12.3541 ^ clkbuf_5_8_0_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         6  130.9349    0.0711    0.1489   12.5030 ^ clkbuf_6_16__f_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
         8   40.3897    0.0383    0.1329   12.6358 ^ clkbuf_leaf_51_clock_trunk2_4_net_regs/X (sg13g2_buf_16)
                        0.0383    0.0012   12.6371 ^ u_core.u_interpolator.point_position[15]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3000   12.3371   clock uncertainty
                                  0.1543   12.4914   clock reconvergence pessimism
                                 -0.5107   11.9806   library setup time
                                           11.9806   data required time
    -------------------------------------------------------------------------------------
                                           11.9806   data required time
                                          -11.6372   data arrival time
    -------------------------------------------------------------------------------------
                                            0.3435   slack (MET)
