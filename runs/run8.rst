run8: latency-balancing chains in delay cells (failed)
======================================================

run8 is one ``make signoff NUM_CORES=8`` from a fresh clone of commit
3af9d7d: run7's RTL and flow, with the tree stage rebuilding the tree
builder's latency-balancing chains from delay cells
(``flow/delay_chains.tcl`` of that commit; the trials that chose it are
in the record "Latency-balancing chains and the partial-load power").
It stopped in the ECO stage, and the flow went back to run7's tree.

================  ==========  =============================================
Stage             Wall time   Result
================  ==========  =============================================
synthesis to      as run7     the same placed database
place
clock tree        298 s       122 buffers out, 42 delay cells in; WNS 0,
                              setup +3.6 ps, hold +5.5 ps, 1,803 hold
                              buffers, as trial t6
global route      363 s       WNS -2.5 ps, hold +10.0 ps, no overflow,
                              10,225 µm²
detailed route    4,680 s     0 violations, 20.4 GB
ECO               crashed     extracted: setup -14.1 ps, hold -25.8 ps
================  ==========  =============================================

Extracted timing
----------------

The ECO extracts the routed database before it repairs. Its first report
(``eco_before.rpt``)::

  tns max -14.10
  wns max -14.10
  worst slack max -14.10
  worst slack min -25.81

run7 read +10.8 ps and -0.64 ps at the same point. A separate session
that extracted run8's routed database the same way gave the paths. The
worst setup path runs from ``m_axis_tready`` to
``u_record.record_presented``, a port register on the ungated branch
behind the longest chain (from the clock port to the top's ungated
registers). Its clock at SS::

   21.1  964.1 ^ clk (in)
   72.4 1036.4 ^ delaybuf_180_clk_delay_0/Y (HB4xp67_ASAP7_75t_L)
   67.4 1103.9 ^ delaybuf_180_clk_delay_1/Y (HB4xp67_ASAP7_75t_L)
   83.2 1187.1 ^ delaybuf_180_clk_delay_2/Y (HB3xp67_ASAP7_75t_L)
   37.9 1225.0 ^ delaybuf_180_clk/Y (BUFx2_ASAP7_75t_L)

That chain gives 261 ps at SS and 134 ps at FF once routed and
extracted, against 365 and 177 ps that the tree stage matched it to with
its placement wire estimate (M5 resistance and capacitance on clock
nets). A BUFx12f hardly feels its load; an HB cell's delay follows it,
so the estimate's error, small for the old chains, became about 100 ps
at SS. The port register is then clocked early, and the input budget,
which follows the tree, leaves -14.1 ps. The worst hold path at FF,
``u_ingest.ctu_flags[4]`` to ``u_record.header_word[36]``, has the same
cause: its launch sits behind the shortened chain and its capture behind
a gated branch.

The ECO then stopped inside OpenSTA during the threshold-swap search::

  stl_vector.h:1149: ... operator[] ... Assertion '__n < this->size()' failed.
  Signal 6 received

run7's ECO ran the same script to the end on its own database. The crash
was not reduced to a smaller case.

Power
-----

No final netlist came out, so the own power script did not run. An
estimate with run6's simulated activity (188,734 of 188,920 pins
annotated) on run8's routed netlist and its extracted SPEF gave, in mW:

========  ======  =====  ==========================
Load      Total   Share  latency-balancing cells
========  ======  =====  ==========================
full      14.68   100%   0.336
idle      0.93    6.3%   0.181
partial   6.60    44.9%  0.253
========  ======  =====  ==========================

The chains in delay cells would thus take the partial load just under
the 45% limit, with almost no margin, and timing would have to be mended
first.

What would be next
------------------

Match the chains on wires closer to the routed ones: after global route,
or on the extracted database in the ECO, where an HB cell of another size
moves its neighbours and needs its nets routed again. Or use cells whose
delay follows their load less. Neither was tried.
