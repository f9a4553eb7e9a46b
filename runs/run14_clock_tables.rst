Clock arrival by branch: run14
==============================

Written by ``make clock-tables`` (``scripts/clock_tables.tcl``) on the routed database of run14
rebuilt from commit 5103a9c, with its extraction (``build/sao/final/sao_top.spef``). Late rising arrival of clk at each clock pin in ps, slow (SS) and fast (FF) corners.

By gate level
-------------

================================== ======  ====== ====== ======  ====== ====== ======
Branch                              Sinks  SS min SS max   skew  FF min FF max   skew
================================== ======  ====== ====== ======  ====== ====== ======
ungated                               112   453.4  481.0   27.5   235.6  257.7   22.1
coarse                                690   408.2  484.3   76.1   221.9  259.1   37.1
register files                         16   373.9  429.0   55.1   201.9  239.3   37.4
coarse + fine                        7136   385.1  489.4  104.4   209.3  263.3   54.0
fine                                 2142   432.1  540.5  108.3   230.2  286.9   56.7
all flops                           10080   385.1  540.5  155.4   209.3  286.9   77.7
port registers                        153   420.4  478.1   57.6   228.0  255.3   27.3
================================== ======  ====== ====== ======  ====== ====== ======

By coarse gate
--------------

================================== ======  ====== ====== ======  ====== ====== ======
Branch                              Sinks  SS min SS max   skew  FF min FF max   skew
================================== ======  ====== ====== ======  ====== ====== ======
clk                                  2258   422.1  540.5  118.3   230.2  286.9   56.7
g_lane[1].u_lane.u_cg                 937   385.1  437.2   52.2   209.3  238.3   29.1
u_cg_band_luma                        254   373.9  426.4   52.4   201.9  231.2   29.3
g_lane[0].u_lane.u_cg                 937   381.5  457.2   75.8   208.3  249.5   41.2
u_cg_decision                        1909   414.9  457.2   42.2   224.0  249.0   25.0
g_lane[2].u_lane.u_cg                 937   406.9  474.0   67.1   221.1  258.9   37.8
u_cg_band_chroma                      126   405.0  489.4   84.5   218.2  263.3   45.1
u_cg_edge_stats                      2617   401.5  460.8   59.3   217.7  251.9   34.2
u_cg_classifier                       121   480.6  486.6    6.0   256.1  261.1    5.0
all flops                           10080   385.1  540.5  155.4   209.3  286.9   77.7
port registers                        153   420.4  478.1   57.6   228.0  255.3   27.3
================================== ======  ====== ====== ======  ====== ====== ======

Stages
------

Each stage: cell, size, delay at SS and FF from its input pin to its output pin (ps), and the net
that it drives (loads, half-perimeter of its pins). Chain cells are the delaybuf and HB cells.

ungated, earliest at SS: u_decision.record_commit$_DFF_P_/CLK, 453.43 ps at SS, 235.61 ps at FF,
8 stages, chain cells 302.3 ps at SS, 155.5 at FF::

  delaybuf_124_clk_delay_0                     HB4xp67      82.5   42.2     1 loads,   9.7 um
  delaybuf_124_clk_delay_1                     HB4xp67      79.1   41.4     1 loads,   9.7 um
  delaybuf_124_clk_delay_2                     HB4xp67      76.6   40.1     1 loads,   9.5 um
  delaybuf_124_clk_delay_3                     BUFx2        38.8   18.6     1 loads,  34.8 um
  delaybuf_124_clk                             BUFx4f       25.3   13.1     1 loads,   5.2 um
  clkbuf_regs_0_clk                            BUFx4f       18.1   10.1     1 loads,   0.4 um
  clkbuf_0_clk_regs                            BUFx4f       46.0   18.4    10 loads, 137.6 um
  clkbuf_2_3_0_clk_regs                        BUFx8        48.1   24.9     4 loads,  18.2 um

ungated, latest at SS: u_decision.request_valid[1]$_DFF_P_/CLK, 480.97 ps at SS, 250.56 ps at FF,
8 stages, chain cells 302.3 ps at SS, 155.5 at FF::

  delaybuf_124_clk_delay_0                     HB4xp67      82.5   42.2     1 loads,   9.7 um
  delaybuf_124_clk_delay_1                     HB4xp67      79.1   41.4     1 loads,   9.7 um
  delaybuf_124_clk_delay_2                     HB4xp67      76.6   40.1     1 loads,   9.5 um
  delaybuf_124_clk_delay_3                     BUFx2        38.8   18.6     1 loads,  34.8 um
  delaybuf_124_clk                             BUFx4f       25.3   13.1     1 loads,   5.2 um
  clkbuf_regs_0_clk                            BUFx4f       18.1   10.1     1 loads,   0.4 um
  clkbuf_0_clk_regs                            BUFx4f       46.0   18.4    10 loads, 137.6 um
  clkbuf_2_2_0_clk_regs                        BUFx8        71.0   34.8    14 loads,  13.9 um

coarse, earliest at SS: g_lane[1].u_lane.u_bank.u1_update$_DFF_P_/CLK, 408.24 ps at SS, 223.07 ps at FF,
9 stages, chain cells 107.7 ps at SS, 53.0 at FF::

  clkbuf_0_clk                                 BUFx8        39.9   20.4     2 loads,  41.6 um
  clkbuf_1_1__f_clk                            BUFx8        33.3   18.8     3 loads,  26.7 um
  clkbuf_leaf_11_clk                           BUFx8        31.0   17.6     2 loads,  15.3 um
  g_lane[1].u_lane.u_cg.u_icg                  ICGx1        48.5   22.1     2 loads,  24.7 um
  delaybuf_6_clk_delay_0                       HB3xp67      80.2   39.3     1 loads,   8.6 um
  delaybuf_6_clk                               BUFx4f       27.5   13.7     1 loads,   2.9 um
  clkbuf_regs_7_clk                            BUFx8        23.9   13.9     1 loads,   0.2 um
  clkbuf_0_g_lane[1].u_lane.lane_clk_regs      BUFx8        39.5   18.3    10 loads,  79.4 um
  clkbuf_3_5_0_g_lane[1].u_lane.lane_clk_regs  BUFx12f      33.3   18.3    11 loads,  16.7 um

coarse, latest at SS: u_classifier.chroma_band_valid$_DFF_P_/CLK, 484.32 ps at SS, 259.08 ps at FF,
15 stages, chain cells 260.7 ps at SS, 134.4 at FF::

  clkbuf_0_clk                                 BUFx8        39.9   20.4     2 loads,  41.6 um
  delaybuf_110_clk_delay_0                     BUFx2        23.5   12.6     1 loads,   0.4 um
  delaybuf_110_clk                             BUFx4f       20.6   11.2     1 loads,  14.6 um
  clkbuf_1_0__f_clk                            BUFx4f       26.9   13.8     2 loads,  26.6 um
  delaybuf_109_clk                             BUFx4f       35.6   17.5     2 loads,  59.2 um
  delaybuf_107_clk_delay_0                     BUFx2        28.0   14.3     1 loads,   0.6 um
  delaybuf_107_clk                             BUFx4f       24.9   13.0     2 loads,  37.3 um
  delaybuf_106_clk_delay_0                     BUFx2        25.6   13.4     1 loads,   4.0 um
  delaybuf_106_clk                             BUFx4f       29.4   15.1     2 loads,  38.7 um
  u_cg_classifier.u_icg                        ICGx1        34.9   16.3     2 loads,   4.9 um
  delaybuf_61_clk_delay_0                      HB2xp67      48.7   24.7     1 loads,   3.8 um
  delaybuf_61_clk                              BUFx4f       24.4   12.6     1 loads,   2.2 um
  clkbuf_regs_3_clk                            BUFx8        23.6   13.8     1 loads,   0.7 um
  clkbuf_0_classifier_clk_regs                 BUFx8        26.5   15.4     2 loads,  22.6 um
  clkbuf_1_0__f_classifier_clk_regs            BUFx8        33.3   18.3     7 loads,  44.6 um

register files, earliest at SS: u_band_luma1.g_sram.u_sram.u_macro/rclk, 373.95 ps at SS, 201.89 ps at FF,
10 stages, chain cells 79.7 ps at SS, 41.2 at FF::

  clkbuf_0_clk                                 BUFx8        39.9   20.4     2 loads,  41.6 um
  delaybuf_110_clk_delay_0                     BUFx2        23.5   12.6     1 loads,   0.4 um
  delaybuf_110_clk                             BUFx4f       20.6   11.2     1 loads,  14.6 um
  clkbuf_1_0__f_clk                            BUFx4f       26.9   13.8     2 loads,  26.6 um
  delaybuf_109_clk                             BUFx4f       35.6   17.5     2 loads,  59.2 um
  clkbuf_leaf_3_clk                            BUFx4f       33.6   16.8     2 loads,  31.9 um
  u_cg_band_luma.u_icg                         ICGx1        35.5   16.9     2 loads,   3.3 um
  clkbuf_0_band_luma_clk                       BUFx8        32.8   17.5     2 loads,  10.4 um
  clkbuf_1_1__f_band_luma_clk                  BUFx8        37.5   20.7     6 loads,  31.0 um
  macro_u_band_luma1_g_sram_u_sram_u_macro_1_0 BUFx16f      42.3   21.3     2 loads,   3.9 um

register files, latest at SS: u_ingest.u_lb_luma.u_macro/wclk, 429.04 ps at SS, 239.30 ps at FF,
10 stages, chain cells 217.9 ps at SS, 117.2 at FF::

  clkbuf_0_clk                                 BUFx8        39.9   20.4     2 loads,  41.6 um
  delaybuf_110_clk_delay_0                     BUFx2        23.5   12.6     1 loads,   0.4 um
  delaybuf_110_clk                             BUFx4f       20.6   11.2     1 loads,  14.6 um
  clkbuf_1_0__f_clk                            BUFx4f       26.9   13.8     2 loads,  26.6 um
  clkbuf_leaf_0_clk                            BUFx4f       28.0   14.6     2 loads,  10.4 um
  delaybuf_100_clk_delay_0                     HB4xp67      63.6   34.9     1 loads,   1.4 um
  delaybuf_100_clk_delay_1                     HB4xp67      67.1   36.4     1 loads,   0.8 um
  delaybuf_100_clk                             BUFx8        43.0   22.2     5 loads,  59.0 um
  clkbuf_macro_u_ingest_u_lb_luma_u_macro_2_0  BUFx16f      29.9   16.7     1 loads,  45.1 um
  clkbuf_macro_u_ingest_u_lb_luma_u_macro_2_1  BUFx16f      38.2   20.7     2 loads,   3.1 um

coarse + fine, earliest at SS: g_lane[1].u_lane.u_eval.sum[2][1]$_DFF_P_/CLK, 385.06 ps at SS, 209.26 ps at FF,
10 stages, chain cells 0.0 ps at SS, 0.0 at FF::

  clkbuf_0_clk                                 BUFx8        39.9   20.4     2 loads,  41.6 um
  clkbuf_1_1__f_clk                            BUFx8        33.3   18.8     3 loads,  26.7 um
  clkbuf_leaf_11_clk                           BUFx8        31.0   17.6     2 loads,  15.3 um
  g_lane[1].u_lane.u_cg.u_icg                  ICGx1        48.5   22.1     2 loads,  24.7 um
  clkbuf_0_g_lane[1].u_lane.lane_clk           BUFx8        41.6   20.8     2 loads,  21.7 um
  clkbuf_1_1__f_g_lane[1].u_lane.lane_clk      BUFx8        28.3   15.9     2 loads,  18.4 um
  clkbuf_leaf_1_g_lane[1].u_lane.lane_clk      BUFx8        32.7   18.5     4 loads,  22.7 um
  g_lane[1].u_lane._4756_                      ICGx1        27.4   13.2     1 loads,   1.2 um
  clkbuf_0__11453_                             BUFx8        30.7   16.9     4 loads,  25.4 um
  clkbuf_split_22                              BUFx8        34.0   19.1    16 loads,  17.9 um

coarse + fine, latest at SS: u_band_chroma.u3_count[3]$_DFF_P_/CLK, 489.45 ps at SS, 263.29 ps at FF,
16 stages, chain cells 176.6 ps at SS, 92.5 at FF::

  clkbuf_0_clk                                 BUFx8        39.9   20.4     2 loads,  41.6 um
  delaybuf_110_clk_delay_0                     BUFx2        23.5   12.6     1 loads,   0.4 um
  delaybuf_110_clk                             BUFx4f       20.6   11.2     1 loads,  14.6 um
  clkbuf_1_0__f_clk                            BUFx4f       26.9   13.8     2 loads,  26.6 um
  delaybuf_109_clk                             BUFx4f       35.6   17.5     2 loads,  59.2 um
  delaybuf_107_clk_delay_0                     BUFx2        28.0   14.3     1 loads,   0.6 um
  delaybuf_107_clk                             BUFx4f       24.9   13.0     2 loads,  37.3 um
  clkbuf_leaf_12_clk                           BUFx4f       26.0   13.7     2 loads,  12.6 um
  u_cg_band_chroma.u_icg                       ICGx1        35.3   16.8     2 loads,   7.6 um
  clkbuf_0_band_chroma_clk                     BUFx8        33.1   17.4     2 loads,   2.6 um
  clkbuf_1_0__f_band_chroma_clk                BUFx8        29.8   16.8     3 loads,  22.0 um
  delaybuf_62_clk_delay_0                      BUFx2        23.8   12.8     1 loads,   0.6 um
  delaybuf_62_clk                              BUFx4f       20.3   11.2     1 loads,   3.3 um
  u_band_chroma._365_                          ICGx1        23.8   11.8     1 loads,   1.2 um
  clkbuf_0__17585_                             BUFx8        27.4   15.4     2 loads,   2.5 um
  clkbuf_1_0__f__17585_                        BUFx8        32.9   18.6    19 loads,  10.1 um

fine, earliest at SS: u_ingest.beat_data[44]$_DFF_P_/CLK, 432.11 ps at SS, 230.23 ps at FF,
11 stages, chain cells 200.5 ps at SS, 103.3 at FF::

  clkbuf_0_clk                                 BUFx8        39.9   20.4     2 loads,  41.6 um
  delaybuf_110_clk_delay_0                     BUFx2        23.5   12.6     1 loads,   0.4 um
  delaybuf_110_clk                             BUFx4f       20.6   11.2     1 loads,  14.6 um
  clkbuf_1_0__f_clk                            BUFx4f       26.9   13.8     2 loads,  26.6 um
  delaybuf_109_clk                             BUFx4f       35.6   17.5     2 loads,  59.2 um
  clkbuf_leaf_3_clk                            BUFx4f       33.6   16.8     2 loads,  31.9 um
  delaybuf_81_clk_delay_0                      HB4xp67      80.1   42.3     1 loads,   7.3 um
  delaybuf_81_clk                              BUFx4f       40.6   19.8     3 loads,  35.3 um
  u_ingest._1449_                              ICGx1        29.9   13.9     1 loads,   0.7 um
  clkbuf_0__37036_                             BUFx8        30.1   16.8     4 loads,  14.5 um
  clkbuf_1_0__f__37036_                        BUFx8        32.3   18.3    15 loads,   8.2 um

fine, latest at SS: u_decision.luma_access_address[1]$_DFF_P_/CLK, 540.45 ps at SS, 286.93 ps at FF,
16 stages, chain cells 307.0 ps at SS, 159.1 at FF::

  clkbuf_0_clk                                 BUFx8        39.9   20.4     2 loads,  41.6 um
  delaybuf_110_clk_delay_0                     BUFx2        23.5   12.6     1 loads,   0.4 um
  delaybuf_110_clk                             BUFx4f       20.6   11.2     1 loads,  14.6 um
  clkbuf_1_0__f_clk                            BUFx4f       26.9   13.8     2 loads,  26.6 um
  delaybuf_109_clk                             BUFx4f       35.6   17.5     2 loads,  59.2 um
  delaybuf_107_clk_delay_0                     BUFx2        28.0   14.3     1 loads,   0.6 um
  delaybuf_107_clk                             BUFx4f       24.9   13.0     2 loads,  37.3 um
  delaybuf_106_clk_delay_0                     BUFx2        25.6   13.4     1 loads,   4.0 um
  delaybuf_106_clk                             BUFx4f       29.4   15.1     2 loads,  38.7 um
  delaybuf_104_clk_delay_0                     HB3xp67      60.5   31.9     1 loads,   3.0 um
  delaybuf_104_clk                             BUFx4f       30.3   15.4     2 loads,  18.8 um
  delaybuf_101_clk                             BUFx4f       28.6   14.8     3 loads,  24.2 um
  clkbuf_leaf_2_clk                            BUFx4f       41.1   20.5     4 loads,  44.7 um
  u_decision._7051_                            ICGx1        32.4   14.8     1 loads,   1.2 um
  clkbuf_0__28906_                             BUFx8        27.9   15.6     2 loads,   3.7 um
  clkbuf_1_1__f__28906_                        BUFx8        25.6   14.9     3 loads,   4.7 um

Chains by branch
----------------

================================== ======  ====== ======  ======
Branch (coarse gate)                Sinks  SS max FF max   Cells
================================== ======  ====== ======  ======
clk                                  2258   308.6  160.4      10
g_lane[1].u_lane.u_cg                 937   107.7   53.0       2
u_cg_band_luma                        254   173.2   90.8       5
g_lane[0].u_lane.u_cg                 937   167.2   87.7       5
u_cg_decision                        1909   140.1   71.6       3
g_lane[2].u_lane.u_cg                 937   172.7   89.9       5
u_cg_band_chroma                      126   216.6  112.0       7
u_cg_edge_stats                      2617   192.9  102.3       5
u_cg_classifier                       121   260.7  134.4       9
================================== ======  ====== ======  ======

Hold cells by branch pair
-------------------------

1692 hold cells off the clock tree, by the launch and capture branch of the worst hold path
through each at FF. Shift where that path ends on a scan input.

========================== ========================== =====  ======
Launch                     Capture                    Mode    Cells
========================== ========================== =====  ======
coarse + fine              fine                       func      364
fine                       fine                       func      269
register files             fine                       func      266
coarse + fine              coarse + fine              func      152
coarse                     fine                       func      134
fine                       fine                       shift     127
coarse + fine              coarse + fine              shift      84
coarse + fine              fine                       shift      71
fine                       ungated                    func       36
coarse                     coarse                     shift      33
register files             ungated                    func       21
fine                       coarse + fine              func       21
register files             coarse + fine              shift      14
fine                       coarse                     func       12
fine                       register files             func       11
ungated                    ungated                    shift      11
ungated                    fine                       func       10
coarse + fine              coarse                     shift       8
coarse                     register files             func        7
ungated                    ungated                    func        6
coarse + fine              ungated                    func        6
coarse                     fine                       shift       6
fine                       coarse + fine              shift       5
register files             fine                       shift       4
coarse                     ungated                    func        4
fine                       ungated                    shift       4
coarse + fine              coarse                     func        2
coarse + fine              register files             func        2
coarse                     coarse + fine              shift       1
coarse                     coarse + fine              func        1
========================== ========================== =====  ======
