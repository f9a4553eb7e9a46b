Clock arrival by branch: run16
==============================

Written by ``make clock-tables`` (``scripts/clock_tables.tcl``) on run16's routed database
(commit 903ceee) with its extraction (``build/sao/final/sao_top.spef``). Late rising arrival of clk at each clock pin in ps, slow (SS) and fast (FF) corners.

By gate level
-------------

================================== ======  ====== ====== ======  ====== ====== ======
Branch                              Sinks  SS min SS max   skew  FF min FF max   skew
================================== ======  ====== ====== ======  ====== ====== ======
coarse + fine                        7136   331.6  373.5   41.9   174.3  204.7   30.4
register files                         16   322.4  361.6   39.2   177.6  199.0   21.5
coarse                                690   322.7  370.6   47.9   181.1  206.6   25.6
ungated                               112   344.5  366.9   22.3   194.8  205.3   10.5
fine                                 2142   339.2  391.9   52.7   186.0  218.3   32.2
all flops                           10080   322.7  391.9   69.2   174.3  218.3   44.0
port registers                        153   340.6  388.7   48.1   178.6  212.5   33.9
================================== ======  ====== ====== ======  ====== ====== ======

By coarse gate
--------------

================================== ======  ====== ====== ======  ====== ====== ======
Branch                              Sinks  SS min SS max   skew  FF min FF max   skew
================================== ======  ====== ====== ======  ====== ====== ======
g_lane[0].u_lane.u_cg                 937   322.4  366.9   44.5   180.2  204.9   24.8
g_lane[1].u_lane.u_cg                 937   324.5  371.1   46.6   174.3  206.6   32.3
g_lane[2].u_lane.u_cg                 937   334.6  365.2   30.6   179.5  203.5   24.1
u_cg_decision                        1909   322.7  368.7   46.0   177.4  196.8   19.5
clk                                  2258   330.2  391.9   61.7   186.0  218.3   32.2
u_cg_band_chroma                      126   347.3  368.6   21.4   188.2  200.9   12.7
u_cg_band_luma                        254   344.8  366.5   21.8   188.3  199.0   10.7
u_cg_classifier                       121   343.7  363.1   19.4   183.2  197.2   14.1
u_cg_edge_stats                      2617   349.1  373.5   24.4   187.8  199.5   11.7
all flops                           10080   322.7  391.9   69.2   174.3  218.3   44.0
port registers                        153   340.6  388.7   48.1   178.6  212.5   33.9
================================== ======  ====== ====== ======  ====== ====== ======

Stages
------

Each stage: cell, size, delay at SS and FF from its input pin to its output pin (ps), and the net
that it drives (loads, half-perimeter of its pins). Chain cells are the delaybuf and HB cells.

coarse + fine, earliest at SS: g_lane[1].u_lane.u_bank.u0_error[7]$_DFF_P_/CLK, 331.61 ps at SS, 174.30 ps at FF,
9 stages, chain cells 0.0 ps at SS, 0.0 at FF::

  clkbuf_0_clk                                 BUFx4f       37.7   18.2     2 loads,  41.1 um
  clkbuf_1_1__f_clk                            BUFx12f      30.6   15.7     5 loads,  64.6 um
  g_lane[1].u_lane.u_cg.u_icg                  ICGx5        43.4   21.8     2 loads,  36.8 um
  clkbuf_0_g_lane[1].u_lane.lane_clk           BUFx3        27.7   14.2     2 loads,  21.2 um
  clkbuf_1_0__f_g_lane[1].u_lane.lane_clk      BUFx3        31.4   15.9     2 loads,  40.9 um
  clkbuf_leaf_3_g_lane[1].u_lane.lane_clk      BUFx8        39.2   20.8     5 loads,  52.3 um
  g_lane[1].u_lane._4753_                      ICGx1        34.9   16.2     2 loads,   8.5 um
  clkpad_170                                   BUFx2        25.9   13.1     1 loads,   0.3 um
  clkbuf_gate_97                               BUFx8        27.3   15.8     9 loads,   3.1 um

coarse + fine, latest at SS: u_edge_stats.luma_count[31][2]$_DFF_P_/CLK, 373.51 ps at SS, 198.58 ps at FF,
9 stages, chain cells 0.0 ps at SS, 0.0 at FF::

  clkbuf_0_clk                                 BUFx4f       37.7   18.2     2 loads,  41.1 um
  clkbuf_1_0__f_clk                            BUFx12f      30.3   15.0     4 loads,  99.1 um
  u_cg_edge_stats.u_icg                        ICGx5        39.4   21.0     2 loads,   4.4 um
  clkbuf_0_edge_stats_clk                      BUFx3        27.9   14.4     2 loads,  27.3 um
  clkbuf_1_1__f_edge_stats_clk                 BUFx8        41.4   21.5    11 loads,  57.7 um
  clkpad_67                                    BUFx2        26.9   14.0     1 loads,   0.5 um
  clkbuf_leaf_13_edge_stats_clk                BUFx3        32.8   17.8     4 loads,   2.3 um
  u_edge_stats._4148_                          ICGx3        54.1   25.2     4 loads,  29.2 um
  clkbuf_gate_306                              BUFx8        42.1   21.6     9 loads,  18.6 um

register files, earliest at SS: g_lane[0].u_lane.u_bank.g_sram.u_sram.u_macro/rclk, 322.38 ps at SS, 181.08 ps at FF,
10 stages, chain cells 20.1 ps at SS, 11.4 at FF::

  clkbuf_0_clk                                 BUFx4f       37.7   18.2     2 loads,  41.1 um
  clkbuf_1_1__f_clk                            BUFx12f      30.6   15.7     5 loads,  64.6 um
  g_lane[0].u_lane.u_cg.u_icg                  ICGx5        40.6   21.5     2 loads,  16.7 um
  clkbuf_0_g_lane[0].u_lane.lane_clk           BUFx2        26.4   13.8     2 loads,  10.6 um
  clkbuf_1_0__f_g_lane[0].u_lane.lane_clk      BUFx2        30.2   15.6     2 loads,  17.7 um
  clkpad_42                                    BUFx2        21.1   11.9     1 loads,   0.8 um
  clkbuf_leaf_0_g_lane[0].u_lane.lane_clk      BUFx6f       19.9   11.5     5 loads,  31.5 um
  clkpad_158                                   HB1xp67      20.1   11.4     1 loads,   0.3 um
  clkpad_159                                   BUFx2        21.4   12.6     1 loads,   0.4 um
  ne_0_u_lane_u_bank_g_sram_u_sram_u_macro_1_0 BUFx16f      30.7   16.8     2 loads,   3.1 um

register files, latest at SS: u_band_luma0.g_sram.u_sram.u_macro/wclk, 361.60 ps at SS, 199.04 ps at FF,
10 stages, chain cells 62.0 ps at SS, 32.5 at FF::

  clkbuf_0_clk                                 BUFx4f       37.7   18.2     2 loads,  41.1 um
  clkbuf_1_0__f_clk                            BUFx12f      30.3   15.0     4 loads,  99.1 um
  u_cg_band_luma.u_icg                         ICGx5        40.9   22.3     2 loads,   6.2 um
  clkpad_22                                    HB2xp67      34.8   18.5     1 loads,   1.0 um
  clkpad_23                                    BUFx2        21.8   11.6     1 loads,   0.4 um
  clkbuf_0_band_luma_clk                       BUFx2        27.1   14.6     2 loads,  10.6 um
  clkbuf_1_1__f_band_luma_clk                  BUFx6f       32.2   16.6     6 loads,  29.4 um
  clkpad_193                                   HB1xp67      27.2   14.0     1 loads,   0.3 um
  clkpad_194                                   BUFx2        25.9   14.1     1 loads,   0.4 um
  macro_u_band_luma0_g_sram_u_sram_u_macro_1_0 BUFx16f      38.7   20.2     2 loads,   3.0 um

coarse, earliest at SS: u_decision.u_ccsao_select.cb_cost[24]$_DFFE_PP_/CLK, 322.70 ps at SS, 182.74 ps at FF,
10 stages, chain cells 67.7 ps at SS, 39.8 at FF::

  clkbuf_0_clk                                 BUFx4f       37.7   18.2     2 loads,  41.1 um
  clkbuf_1_1__f_clk                            BUFx12f      30.6   15.7     5 loads,  64.6 um
  u_cg_decision.u_icg                          ICGx5        41.5   21.0     2 loads,  25.6 um
  clkpad_34                                    BUFx2        19.3   10.9     1 loads,   0.6 um
  clkpad_9                                     HB4xp67      45.9   27.7     1 loads,   0.8 um
  clkpad_10                                    HB1xp67      21.8   12.1     1 loads,   1.0 um
  clkpad_11                                    BUFx2        18.1   10.4     1 loads,   1.1 um
  clkbuf_regs_3_                               BUFx2        20.5   12.2     1 loads,   1.1 um
  clkbuf_0_decision_clk_regs                   BUFx12f      21.7   12.4     8 loads,  60.5 um
  clkbuf_3_7_0_decision_clk_regs               BUFx12f      28.7   15.9    28 loads,  24.7 um

coarse, latest at SS: g_lane[1].u_lane.u_eval.valid[7]$_DFF_P_/CLK, 370.55 ps at SS, 206.63 ps at FF,
10 stages, chain cells 57.5 ps at SS, 32.0 at FF::

  clkbuf_0_clk                                 BUFx4f       37.7   18.2     2 loads,  41.1 um
  clkbuf_1_1__f_clk                            BUFx12f      30.6   15.7     5 loads,  64.6 um
  g_lane[1].u_lane.u_cg.u_icg                  ICGx5        43.4   21.8     2 loads,  36.8 um
  clkpad_33                                    BUFx2        24.1   12.5     1 loads,   0.6 um
  clkpad_4                                     HB4xp67      57.5   32.0     1 loads,   0.3 um
  clkpad_5                                     BUFx2        23.5   12.3     1 loads,   1.1 um
  clkbuf_regs_6_                               BUFx2        24.7   13.6     1 loads,   1.7 um
  clkbuf_0_g_lane[1].u_lane.lane_clk_regs      BUFx12f      26.2   13.6     9 loads,  77.9 um
  clkpad_243                                   BUFx2        29.5   16.4     1 loads,   0.8 um
  clkbuf_3_7_0_g_lane[1].u_lane.lane_clk_regs  BUFx12f      24.9   12.8    30 loads,  24.6 um

ungated, earliest at SS: u_reset.reset[1]$_DFF_P_/CLK, 344.51 ps at SS, 194.78 ps at FF,
9 stages, chain cells 58.0 ps at SS, 32.2 at FF::

  clkbuf_0_clk                                 BUFx4f       37.7   18.2     2 loads,  41.1 um
  clkbuf_1_1__f_clk                            BUFx12f      30.6   15.7     5 loads,  64.6 um
  clkbuf_shallow                               BUFx3        32.8   17.1     2 loads,  27.5 um
  clkpad_35                                    BUFx2        24.8   13.1     1 loads,   0.6 um
  clkpad_12                                    HB4xp67      58.0   32.2     1 loads,   0.7 um
  clkpad_13                                    BUFx2        23.4   12.3     1 loads,   0.9 um
  clkbuf_regs_8_                               BUFx2        24.4   13.5     1 loads,   1.1 um
  clkbuf_0_clknet_shallow_regs                 BUFx12f      26.0   12.8     9 loads, 151.1 um
  clkbuf_2_1_0_clknet_shallow_regs             BUFx12f      35.0   19.2    12 loads,  48.9 um

ungated, latest at SS: u_ingest.cb_issue$_DFF_P_/CLK, 366.85 ps at SS, 205.28 ps at FF,
10 stages, chain cells 58.0 ps at SS, 32.2 at FF::

  clkbuf_0_clk                                 BUFx4f       37.7   18.2     2 loads,  41.1 um
  clkbuf_1_1__f_clk                            BUFx12f      30.6   15.7     5 loads,  64.6 um
  clkbuf_shallow                               BUFx3        32.8   17.1     2 loads,  27.5 um
  clkpad_35                                    BUFx2        24.8   13.1     1 loads,   0.6 um
  clkpad_12                                    HB4xp67      58.0   32.2     1 loads,   0.7 um
  clkpad_13                                    BUFx2        23.4   12.3     1 loads,   0.9 um
  clkbuf_regs_8_                               BUFx2        24.4   13.5     1 loads,   1.1 um
  clkbuf_0_clknet_shallow_regs                 BUFx12f      26.0   12.8     9 loads, 151.1 um
  clkpad_294                                   BUFx2        31.6   17.6     1 loads,   0.6 um
  clkbuf_split_27                              BUFx6f       28.6   15.1    12 loads,  27.4 um

fine, earliest at SS: u_ingest.column_first$_DFF_P_/CLK, 339.17 ps at SS, 186.04 ps at FF,
10 stages, chain cells 0.0 ps at SS, 0.0 at FF::

  clkbuf_0_clk                                 BUFx4f       37.7   18.2     2 loads,  41.1 um
  clkbuf_1_1__f_clk                            BUFx12f      30.6   15.7     5 loads,  64.6 um
  clkbuf_shallow                               BUFx3        32.8   17.1     2 loads,  27.5 um
  clkbuf_0_clknet_shallow                      BUFx12f      25.2   13.3     2 loads,  56.4 um
  clkbuf_1_0__f_clknet_shallow                 BUFx12f      28.6   15.2     7 loads,  90.7 um
  clkbuf_leaf_1_clknet_shallow                 BUFx4f       35.0   18.0     4 loads,  31.7 um
  u_ingest._1438_                              ICGx1        27.5   12.8     1 loads,   1.4 um
  clkpad_189                                   BUFx2        26.0   14.0     1 loads,   0.1 um
  clkbuf_0__37028_                             BUFx12f      25.9   13.3     4 loads,  79.8 um
  clkbuf_split_25                              BUFx12f      23.8   13.6     7 loads,   8.0 um

fine, latest at SS: u_record.ccsao_slot[66][1]$_DFF_P_/CLK, 391.90 ps at SS, 215.23 ps at FF,
10 stages, chain cells 0.0 ps at SS, 0.0 at FF::

  clkbuf_0_clk                                 BUFx4f       37.7   18.2     2 loads,  41.1 um
  clkbuf_1_1__f_clk                            BUFx12f      30.6   15.7     5 loads,  64.6 um
  clkbuf_shallow                               BUFx3        32.8   17.1     2 loads,  27.5 um
  clkbuf_0_clknet_shallow                      BUFx12f      25.2   13.3     2 loads,  56.4 um
  clkbuf_1_1__f_clknet_shallow                 BUFx6f       33.8   16.9     5 loads,  67.1 um
  clkbuf_leaf_9_clknet_shallow                 BUFx4f       37.1   18.7     4 loads,  34.6 um
  u_record._2350_                              ICGx1        39.1   18.6     1 loads,   0.9 um
  clkbuf_0__39749_                             BUFx12f      26.7   13.9     2 loads,  21.8 um
  clkbuf_1_0__f__39749_                        BUFx12f      36.3   19.1    33 loads,  36.7 um
  clkbuf_leaf_5__39749_                        BUFx8        41.7   23.5    11 loads,   7.2 um

Chains by branch
----------------

================================== ======  ====== ======  ======
Branch (coarse gate)                Sinks  SS max FF max   Cells
================================== ======  ====== ======  ======
g_lane[0].u_lane.u_cg                 937    80.7   43.9       2
g_lane[1].u_lane.u_cg                 937    57.5   32.0       1
g_lane[2].u_lane.u_cg                 937    85.1   45.5       2
u_cg_decision                        1909    67.7   39.8       2
clk                                  2258    65.3   34.4       2
u_cg_band_chroma                      126   107.7   59.0       2
u_cg_band_luma                        254    94.1   51.3       2
u_cg_classifier                       121    95.6   51.9       2
u_cg_edge_stats                      2617    92.5   50.6       2
================================== ======  ====== ======  ======

Hold cells by branch pair
-------------------------

1393 hold cells off the clock tree, by the launch and capture branch of the worst hold path
through each at FF. Shift where that path ends on a scan input.

========================== ========================== =====  ======
Launch                     Capture                    Mode    Cells
========================== ========================== =====  ======
coarse + fine              register files             func      280
register files             fine                       func      264
coarse + fine              fine                       func      152
fine                       fine                       func      149
fine                       fine                       shift      93
coarse + fine              coarse + fine              func       78
fine                       register files             func       64
fine                       coarse                     func       57
coarse                     fine                       func       55
coarse + fine              coarse + fine              shift      37
fine                       coarse + fine              func       36
coarse                     coarse                     shift      34
coarse                     register files             func       29
coarse + fine              fine                       shift      25
register files             coarse + fine              shift      11
fine                       coarse + fine              shift       9
ungated                    ungated                    shift       6
register files             fine                       shift       3
register files             ungated                    func        3
coarse + fine              coarse                     shift       3
fine                       coarse                     shift       2
fine                       ungated                    func        1
coarse                     coarse + fine              shift       1
coarse + fine              coarse                     func        1
========================== ========================== =====  ======
