Clock arrival by branch: run15
==============================

Written by ``make clock-tables`` (``scripts/clock_tables.tcl``) on run15's routed database
(commit 5a46ece) with its extraction (``build/sao/final/sao_top.spef``). Late rising arrival of clk at each clock pin in ps, slow (SS) and fast (FF) corners.

By gate level
-------------

================================== ======  ====== ====== ======  ====== ====== ======
Branch                              Sinks  SS min SS max   skew  FF min FF max   skew
================================== ======  ====== ====== ======  ====== ====== ======
coarse + fine                        7136   353.9  394.0   40.0   192.8  218.8   26.0
fine                                 2142   360.4  398.1   37.7   204.3  225.3   21.0
register files                         16   335.2  375.1   39.9   193.7  215.7   22.0
coarse                                690   369.5  390.7   21.2   202.4  221.4   19.1
ungated                               112   367.0  384.1   17.1   206.6  219.6   13.0
all flops                           10080   353.9  398.1   44.2   192.8  225.3   32.5
port registers                        153   368.9  397.0   28.1   200.5  224.3   23.8
================================== ======  ====== ====== ======  ====== ====== ======

By coarse gate
--------------

================================== ======  ====== ====== ======  ====== ====== ======
Branch                              Sinks  SS min SS max   skew  FF min FF max   skew
================================== ======  ====== ====== ======  ====== ====== ======
u_cg_edge_stats                      2617   370.1  391.3   21.2   204.6  217.8   13.3
g_lane[1].u_lane.u_cg                 937   343.9  384.6   40.7   192.8  215.5   22.7
g_lane[0].u_lane.u_cg                 937   335.2  381.2   46.0   194.8  214.8   20.0
clk                                  2258   354.0  398.1   44.1   204.3  225.3   21.0
u_cg_classifier                       121   376.6  387.6   10.9   205.8  210.8    5.0
u_cg_band_luma                        254   367.7  391.2   23.5   205.1  215.1   10.0
u_cg_band_chroma                      126   360.7  394.0   33.3   198.9  212.7   13.8
u_cg_decision                        1909   363.3  389.8   26.5   198.1  218.8   20.7
g_lane[2].u_lane.u_cg                 937   365.0  390.7   25.7   200.4  221.4   21.0
all flops                           10080   353.9  398.1   44.2   192.8  225.3   32.5
port registers                        153   368.9  397.0   28.1   200.5  224.3   23.8
================================== ======  ====== ====== ======  ====== ====== ======

Stages
------

Each stage: cell, size, delay at SS and FF from its input pin to its output pin (ps), and the net
that it drives (loads, half-perimeter of its pins). Chain cells are the delaybuf and HB cells.

coarse + fine, earliest at SS: g_lane[1].u_lane.u_classifier.sample_component$_DFF_P_/CLK, 353.93 ps at SS, 194.39 ps at FF,
10 stages, chain cells 0.0 ps at SS, 0.0 at FF::

  clkbuf_0_clk                                 BUFx12f      29.4   14.9     2 loads,  41.0 um
  clkbuf_1_1__f_clk                            BUFx12f      25.1   13.7     5 loads,  64.5 um
  clkpad_5                                     BUFx2        27.3   14.8     1 loads,   0.6 um
  g_lane[1].u_lane.u_cg.u_icg                  ICGx5        40.8   19.9     2 loads,  37.3 um
  clkbuf_0_g_lane[1].u_lane.lane_clk           BUFx12f      23.6   12.8     2 loads,  20.8 um
  clkbuf_1_0__f_g_lane[1].u_lane.lane_clk      BUFx12f      19.7   11.2     2 loads,  41.4 um
  clkbuf_leaf_0_g_lane[1].u_lane.lane_clk      BUFx8        36.0   19.5     4 loads,  84.8 um
  g_lane[1].u_lane._4745_                      ICGx1        41.1   19.7     1 loads,   2.1 um
  clkbuf_0__11458_                             BUFx12f      30.4   15.2     4 loads, 101.4 um
  clkbuf_split_2                               BUFx12f      29.1   15.2     9 loads,  79.5 um

coarse + fine, latest at SS: u_band_chroma.u3_count[8]$_DFF_P_/CLK, 393.96 ps at SS, 212.74 ps at FF,
12 stages, chain cells 64.8 ps at SS, 34.7 at FF::

  clkbuf_0_clk                                 BUFx12f      29.4   14.9     2 loads,  41.0 um
  clkpad_1                                     HB2xp67      36.0   19.5     1 loads,   1.2 um
  clkpad_2                                     BUFx2        27.4   14.7     1 loads,   0.7 um
  clkbuf_1_0__f_clk                            BUFx12f      25.7   13.2     5 loads,  99.1 um
  clkpad_10                                    HB1xp67      28.9   15.2     1 loads,   1.0 um
  clkpad_11                                    BUFx2        26.0   14.0     1 loads,   0.6 um
  u_cg_band_chroma.u_icg                       ICGx5        36.5   18.4     2 loads,  10.9 um
  clkbuf_0_band_chroma_clk                     BUFx12f      21.6   11.9     2 loads,   3.7 um
  clkbuf_1_0__f_band_chroma_clk                BUFx12f      19.7   11.4     3 loads,  25.1 um
  clkpad_283                                   BUFx2        24.4   13.5     1 loads,   0.8 um
  u_band_chroma._365_                          ICGx2        40.1   19.3     4 loads,   9.0 um
  clkbuf_gate_205                              BUFx8        37.3   19.6     9 loads,   6.4 um

fine, earliest at SS: u_ingest.chroma_rec[140]$_DFF_P_/CLK, 360.41 ps at SS, 204.33 ps at FF,
10 stages, chain cells 0.0 ps at SS, 0.0 at FF::

  clkbuf_0_clk                                 BUFx12f      29.4   14.9     2 loads,  41.0 um
  clkbuf_1_1__f_clk                            BUFx12f      25.1   13.7     5 loads,  64.5 um
  clkbuf_shallow                               BUFx12f      22.5   12.6     2 loads,  25.6 um
  clkbuf_0_clknet_shallow                      BUFx12f      21.8   12.0     2 loads,  56.4 um
  clkbuf_1_0__f_clknet_shallow                 BUFx12f      28.0   15.0     7 loads,  89.5 um
  clkbuf_leaf_10_clknet_shallow                BUFx8        41.2   22.3     6 loads,  73.2 um
  clkpad_235                                   BUFx2        30.4   16.1     1 loads,   0.9 um
  u_ingest._1445_                              ICGx1        37.7   18.2     1 loads,   3.1 um
  clkbuf_0__37021_                             BUFx12f      28.7   13.9     8 loads,  53.7 um
  clkbuf_split_21                              BUFx12f      34.3   17.8    14 loads,  92.5 um

fine, latest at SS: u_record.ccsao_slot[44][0]$_DFF_P_/CLK, 398.15 ps at SS, 225.25 ps at FF,
12 stages, chain cells 0.0 ps at SS, 0.0 at FF::

  clkbuf_0_clk                                 BUFx12f      29.4   14.9     2 loads,  41.0 um
  clkbuf_1_1__f_clk                            BUFx12f      25.1   13.7     5 loads,  64.5 um
  clkbuf_shallow                               BUFx12f      22.5   12.6     2 loads,  25.6 um
  clkbuf_0_clknet_shallow                      BUFx12f      21.8   12.0     2 loads,  56.4 um
  clkbuf_1_1__f_clknet_shallow                 BUFx12f      27.8   15.2     6 loads,  66.5 um
  clkbuf_leaf_9_clknet_shallow                 BUFx8        36.8   20.9     4 loads,  34.1 um
  u_record._2350_                              ICGx1        37.0   18.0     1 loads,   0.9 um
  clkbuf_0__39749_                             BUFx12f      25.0   13.0     2 loads,  21.8 um
  clkpad_269                                   BUFx2        24.7   13.8     1 loads,   0.4 um
  clkbuf_1_0__f__39749_                        BUFx12f      34.8   17.9    33 loads,  36.2 um
  clkpad_208                                   BUFx2        28.9   15.2     1 loads,   0.3 um
  clkbuf_leaf_47__39749_                       BUFx8        29.8   17.0    11 loads,   7.5 um

register files, earliest at SS: g_lane[0].u_lane.u_bank.g_sram.u_sram.u_macro/wclk, 335.24 ps at SS, 194.78 ps at FF,
11 stages, chain cells 58.3 ps at SS, 33.0 at FF::

  clkbuf_0_clk                                 BUFx12f      29.4   14.9     2 loads,  41.0 um
  clkbuf_1_1__f_clk                            BUFx12f      25.1   13.7     5 loads,  64.5 um
  clkpad_3                                     HB2xp67      38.5   21.6     1 loads,   0.7 um
  clkpad_4                                     BUFx2        26.2   14.0     1 loads,   0.6 um
  g_lane[0].u_lane.u_cg.u_icg                  ICGx5        36.9   18.5     2 loads,  15.9 um
  clkbuf_0_g_lane[0].u_lane.lane_clk           BUFx12f      18.5   11.0     2 loads,  10.6 um
  clkbuf_1_0__f_g_lane[0].u_lane.lane_clk      BUFx12f      15.4    9.8     2 loads,  18.8 um
  clkbuf_leaf_0_g_lane[0].u_lane.lane_clk      BUFx8        23.7   14.9     5 loads,  31.5 um
  clkpad_91                                    HB1xp67      19.8   11.3     1 loads,   0.3 um
  clkpad_92                                    BUFx2        21.4   12.6     1 loads,   0.4 um
  ne_0_u_lane_u_bank_g_sram_u_sram_u_macro_1_0 BUFx16f      29.4   15.8     2 loads,   3.1 um

register files, latest at SS: u_ingest.u_lb_chroma.u_macro/wclk, 375.14 ps at SS, 215.69 ps at FF,
11 stages, chain cells 33.7 ps at SS, 18.2 at FF::

  clkbuf_0_clk                                 BUFx12f      29.4   14.9     2 loads,  41.0 um
  clkbuf_1_1__f_clk                            BUFx12f      25.1   13.7     5 loads,  64.5 um
  clkbuf_shallow                               BUFx12f      22.5   12.6     2 loads,  25.6 um
  clkbuf_0_clknet_shallow                      BUFx12f      21.8   12.0     2 loads,  56.4 um
  clkbuf_1_0__f_clknet_shallow                 BUFx12f      28.0   15.0     7 loads,  89.5 um
  clkbuf_leaf_10_clknet_shallow                BUFx8        41.2   22.3     6 loads,  73.2 um
  clkpad_338                                   BUFx2        25.7   13.6     1 loads,   0.1 um
  clkpad_136                                   HB2xp67      33.7   18.2     1 loads,   0.7 um
  clkpad_137                                   BUFx2        27.5   14.8     1 loads,   0.6 um
  lkbuf_macro_u_ingest_u_lb_chroma_u_macro_2_0 BUFx16f      23.5   13.3     1 loads,  19.0 um
  lkbuf_macro_u_ingest_u_lb_chroma_u_macro_2_1 BUFx16f      36.6   19.5     2 loads,   3.8 um

coarse, earliest at SS: g_lane[1].u_lane.u_bank.u1_update$_DFF_P_/CLK, 369.47 ps at SS, 202.36 ps at FF,
11 stages, chain cells 58.1 ps at SS, 32.2 at FF::

  clkbuf_0_clk                                 BUFx12f      29.4   14.9     2 loads,  41.0 um
  clkbuf_1_1__f_clk                            BUFx12f      25.1   13.7     5 loads,  64.5 um
  clkpad_5                                     BUFx2        27.3   14.8     1 loads,   0.6 um
  g_lane[1].u_lane.u_cg.u_icg                  ICGx5        40.8   19.9     2 loads,  37.3 um
  clkpad_219                                   BUFx2        25.1   13.0     1 loads,   0.7 um
  clkpad_18                                    HB4xp67      58.1   32.2     1 loads,   0.8 um
  clkpad_19                                    BUFx2        28.7   15.2     1 loads,   0.9 um
  clkbuf_regs_6_                               BUFx12f      19.7   11.1     1 loads,   1.2 um
  clkbuf_0_g_lane[1].u_lane.lane_clk_regs      BUFx12f      23.2   12.4     9 loads,  76.7 um
  clkpad_38                                    BUFx2        29.2   16.3     1 loads,   0.5 um
  clkbuf_3_5_0_g_lane[1].u_lane.lane_clk_regs  BUFx12f      22.6   12.6    11 loads,  16.7 um

coarse, latest at SS: g_lane[2].u_lane.cost_cb[22]$_DFFE_PP_/CLK, 390.71 ps at SS, 221.45 ps at FF,
11 stages, chain cells 85.4 ps at SS, 47.0 at FF::

  clkbuf_0_clk                                 BUFx12f      29.4   14.9     2 loads,  41.0 um
  clkbuf_1_1__f_clk                            BUFx12f      25.1   13.7     5 loads,  64.5 um
  clkpad_6                                     HB1xp67      27.4   14.8     1 loads,   1.2 um
  clkpad_7                                     BUFx2        25.8   13.9     1 loads,   0.9 um
  g_lane[2].u_lane.u_cg.u_icg                  ICGx5        38.5   19.0     2 loads,  22.5 um
  clkpad_221                                   BUFx2        24.1   12.6     1 loads,   0.7 um
  clkpad_20                                    HB4xp67      58.0   32.2     1 loads,   1.0 um
  clkpad_21                                    BUFx2        28.4   15.1     1 loads,   0.1 um
  clkbuf_regs_7_                               BUFx12f      19.4   11.0     1 loads,   0.3 um
  clkbuf_0_g_lane[2].u_lane.lane_clk_regs      BUFx12f      25.6   12.9     9 loads,  61.1 um
  clkbuf_3_4_0_g_lane[2].u_lane.lane_clk_regs  BUFx12f      32.7   18.1    25 loads,  14.6 um

ungated, earliest at SS: u_decision.ccsao_offset_valid$_DFF_P_/CLK, 366.96 ps at SS, 206.59 ps at FF,
11 stages, chain cells 92.8 ps at SS, 50.7 at FF::

  clkbuf_0_clk                                 BUFx12f      29.4   14.9     2 loads,  41.0 um
  clkbuf_1_1__f_clk                            BUFx12f      25.1   13.7     5 loads,  64.5 um
  clkbuf_shallow                               BUFx12f      22.5   12.6     2 loads,  25.6 um
  clkpad_218                                   BUFx2        20.6   11.7     1 loads,   0.7 um
  clkpad_24                                    HB4xp67      56.5   31.5     1 loads,   0.5 um
  clkpad_25                                    HB2xp67      36.3   19.2     1 loads,   0.3 um
  clkpad_26                                    BUFx2        26.7   14.4     1 loads,   1.0 um
  clkbuf_regs_8_                               BUFx12f      19.6   11.1     1 loads,   1.0 um
  clkbuf_0_clknet_shallow_regs                 BUFx12f      22.9   11.5    10 loads, 138.5 um
  clkpad_46                                    BUFx2        32.7   17.9     1 loads,   0.3 um
  clkbuf_split_30                              BUFx12f      26.0   13.4     5 loads,  47.2 um

ungated, latest at SS: u_record.beat_index[4]$_DFFE_PP_/CLK, 384.07 ps at SS, 218.08 ps at FF,
12 stages, chain cells 92.8 ps at SS, 50.7 at FF::

  clkbuf_0_clk                                 BUFx12f      29.4   14.9     2 loads,  41.0 um
  clkbuf_1_1__f_clk                            BUFx12f      25.1   13.7     5 loads,  64.5 um
  clkbuf_shallow                               BUFx12f      22.5   12.6     2 loads,  25.6 um
  clkpad_218                                   BUFx2        20.6   11.7     1 loads,   0.7 um
  clkpad_24                                    HB4xp67      56.5   31.5     1 loads,   0.5 um
  clkpad_25                                    HB2xp67      36.3   19.2     1 loads,   0.3 um
  clkpad_26                                    BUFx2        26.7   14.4     1 loads,   1.0 um
  clkbuf_regs_8_                               BUFx12f      19.6   11.1     1 loads,   1.0 um
  clkbuf_0_clknet_shallow_regs                 BUFx12f      22.9   11.5    10 loads, 138.5 um
  clkpad_376                                   BUFx2        28.2   15.6     1 loads,   0.4 um
  clkpad_48                                    BUFx2        24.6   13.7     1 loads,   0.6 um
  clkbuf_split_12                              BUFx12f      21.5   12.0     9 loads,   8.6 um

Chains by branch
----------------

================================== ======  ====== ======  ======
Branch (coarse gate)                Sinks  SS max FF max   Cells
================================== ======  ====== ======  ======
u_cg_edge_stats                      2617   117.6   63.6       3
g_lane[1].u_lane.u_cg                 937    58.1   32.2       1
g_lane[0].u_lane.u_cg                 937    83.5   46.3       2
clk                                  2258   104.0   55.6       2
u_cg_classifier                       121   102.6   54.7       3
u_cg_band_luma                        254   100.7   54.0       3
u_cg_band_chroma                      126   112.7   60.5       3
u_cg_decision                        1909    83.3   45.5       2
g_lane[2].u_lane.u_cg                 937    85.4   47.0       2
================================== ======  ====== ======  ======

Hold cells by branch pair
-------------------------

1437 hold cells off the clock tree, by the launch and capture branch of the worst hold path
through each at FF. Shift where that path ends on a scan input.

========================== ========================== =====  ======
Launch                     Capture                    Mode    Cells
========================== ========================== =====  ======
register files             fine                       func      271
coarse + fine              register files             func      218
coarse + fine              fine                       func      178
fine                       fine                       shift     151
fine                       register files             func      107
fine                       fine                       func      101
coarse + fine              coarse + fine              func       85
fine                       coarse                     func       69
coarse                     fine                       func       67
coarse + fine              coarse + fine              shift      40
fine                       coarse + fine              func       29
coarse                     coarse                     shift      27
coarse                     register files             func       24
coarse + fine              fine                       shift      23
register files             coarse + fine              shift      14
fine                       coarse + fine              shift      11
ungated                    ungated                    shift       8
register files             fine                       shift       3
register files             ungated                    func        3
coarse                     coarse + fine              func        3
ungated                    fine                       func        2
fine                       coarse                     shift       1
coarse                     coarse + fine              shift       1
ungated                    coarse                     func        1
========================== ========================== =====  ======
