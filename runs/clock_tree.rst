Clock tree and hold repair
==========================

Runs ``run2`` (commit 77b472a) and ``run3`` (commit 01103a6), both from the
same placed netlist, eight and four threads. The clock tree stage takes the
register-file clock pins off the tree, builds one tree from ``clk``, hangs
each macro on a leaf of its own clock net and repairs setup, then hold, at
the slow and fast corners together with a 10 ps hold margin.

run2: hold buffers everywhere
-----------------------------

The tree builder balances the branches behind the coarse and fine gates
with chains of up to 18 BUFx12f delay buffers near the root, so the
insertion delay at the flops is 440 to 600 ps at SS. Before repair, 5,230
endpoints missed hold:

::

  [INFO RSZ-0046] Found 5230 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -119.584 | -52576.242 | u_ingest.u_lb_luma.u_macro/wdata_in[17]
      final |       0 |       1 |            0 |    +6.9% |  -8.808 | -10.523 | u_record.record_chroma_cost[4]$_DFF_P_/SI

At the fast corner, 1,369 of the misses were SI pins and 459 D pins, and the
rest register-file inputs. The scan chains were stitched in plain placement
order, so a chain crossed from one gated branch to another at most hops, and
each crossing saw the skew between two branches (up to 160 ps) as hold time.
Repair with BUFx2, the only buffer that the dont-use list leaves, then
placed 9,758 hold buffers (their count in the database; the tool's own line
says 1), and the tree stage took 530 s.

run3: chains by clock net, delay cells for hold
-----------------------------------------------

Two changes went into the next run. The scan stitch now keeps the flops of
one clock net together (214 nets), in a serpentine order of nets and of
flops within each net, so that almost every hop stays inside one branch.
Hold repair may now use the HB delay cells, which the platform's dont-use
pattern ``*xp*`` bars, for that step alone.

::

  [INFO RSZ-0046] Found 1258 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -120.008 | -27578.064 | u_ingest.u_lb_luma.u_macro/waddr_in[2]
      final |       0 |     708 |            0 |    +2.7% |  10.003 |   0.000 | u_decision.eval_sum[21]$_DFF_P_/D

================================  ===========  ===========
After the tree (SS setup, FF      run2         run3
hold, placement parasitics)
================================  ===========  ===========
endpoints missing hold            5,230        1,258
hold cells placed                 9,758        708
worst setup slack                 -7.9 ps      -6.7 ps
worst hold slack                  -6.1 ps      +4.7 ps
cell and macro area               10,996 µm²   10,566 µm²
tree stage time                   530 s        205 s
after global route: WNS, TNS      -14, -20 ps  -16, -81 ps
after global route: hold          +9.2 ps      +9.4 ps
================================  ===========  ===========

Both runs routed globally without overflow (M2 at 40% of its capacity,
the others under 30%). run2 went on to detailed routing to give the first
complete pass. run3 stopped after global routing, since the next RTL
(run4) takes its changes.

Not done: the remaining register-file hold misses come from the line
buffers, whose nearest leaf of ``clk`` lies 50 µm away. A buffer of their
own near the macros was not tried. The insertion delay is high, because
of the delay chains at the root, and no other tree structure was tried.
