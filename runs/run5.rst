run5: the gated design through GDS and a full sign-off
=======================================================

run5 took the activity-gated RTL of run4 (commit ae4913c, with the finishing
stage reading the ECO checkpoint, 7a6aac0) from synthesis to GDS in one
``make flow`` at eight threads, and then ran ``make signoff`` at four. It is
the first run whose layout met setup and hold in the sign-off command.

================  ==========  =======================================
Stage             Wall time   Result
================  ==========  =======================================
synthesis         122 s       47,169 cells, 8,588.5 µm²
global placement  318 s
place             120 s       WNS -0.5 ps, ideal clocks
clock tree        144 s       WNS -2.8 ps, hold -34.8 ps (input ports)
global route      517 s       WNS -4.6 ps, TNS -11 ps, hold +9.6 ps,
                              no overflow
detailed route    4,732 s     0 violations, 20.5 GB
ECO               stopped     see below
finish, GDS       48 s
================  ==========  =======================================

ECO
---

Extraction of the routed database read setup +4.9 ps and hold +1.9 ps,
with two pins over the 320 ps slew limit in ``u_ingest``. The repair
buffered four nets and added two hold buffers, 16 nets in all, and removed
their wires. Detailed routing then did not keep the other nets' wires::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      Completing 20% with 0 violations.
      Completing 30% with 594513 violations.
      elapsed time = 00:11:20, memory = 21066.28 (MB).

The first route counted 3,834 at the same point. We stopped it, copied
the routed database to the ECO checkpoint by hand and let finishing, GDS,
views and sign-off run on the unrepaired layout, as in run2. The ECO now
removes every signal wire and routes again along the incremental guides
when its repair touches a net, which costs a full detailed route.

Sign-off
--------

``make signoff`` ended with SIGNOFF FAIL: 24 checks passed, among them
drc, lvs, routing, equiv, crossings, gatesim (24 runs on both netlists),
coverage (100% of lines, 99.8% of branches), mutants (90% and 75%), ir
(1.95%) and power (69.6 mW, 54.6 mW of it the register files' placeholder
tables).

================  =============================================================
Check             Result
================  =============================================================
slack             setup +4.9 ps (func, SS), hold +1.9 ps (FF); fails only
                  because the pending row for slack has nothing left under it
record            cell area 8,631 µm² and wire length 264,171 µm against
                  run2's recorded 9,107 and 278,943
electrical        two pins at 345 and 337 ps (limit 320) in ``u_ingest``;
                  seven ports without a buffer (``rst_n``, ``scan_out``)
clocks            15 clock pins at up to 84.5 ps at TT (limit 60), on the
                  leaf shared by lane 1's SRAM and its flops; port skew
                  47.8 ps at ``u_record.tail_valid`` (limit 47.15)
rtl               893 of 10,105 registers differ, all from array words that
                  synthesis folded together and named after the wide word
================  =============================================================

Each open item has its fix in run6: port buffers and a slew margin at
global route, a clock buffer of its own for each register file, and array
words mapped to flops one by one before synthesis (runs/clock_tree.rst and
the commit messages give the figures).
