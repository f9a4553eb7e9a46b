Mutants
=======

The first mutant run on the complete RTL (four candidates) caught 25 of 30
mutants over all modules, one short of the bar, and 16 of 20 in control
logic. The survivors pointed at stimulus the cases lacked: CCSAO offsets of
magnitude 13 to 15 where the bit count decides, class means far past the
clip, near-ties between band positions and between choices, and flags that
change from one CTU to the next. The case generator gained that content
(very large and half-integer means, zero-error frames where every choice
ties, band statistics repeated 16 bands apart, lambda at 0 and 0xFFFF, every
CCSAO direction at thresholds 0 and 127), within the same twelve runs.

==========================  ============  ============
Run                         All modules   Control
==========================  ============  ============
first cases, 4 lanes        25 of 30      16 of 20
strengthened, 3 lanes       26 of 30      16 of 20
same cases, commit 94d2291  26 of 30      16 of 20
==========================  ============  ============

The second row is ``signoff run --only lock,design,bench,mutants`` in a
fresh clone of commit d550199. The third is the same command on commit
94d2291, which drew the same eight survivors. The eight survivors of that draw were read
against the RTL, and each looks unreachable from the ports. This rests on
reasoning and, for one, an exhaustive search over the evaluator's classes,
not on a proof:

* ``!clear`` in the edge statistics and a state constant in the decision's
  clear state: no edge event arrives during a clear.
* A case item of ``cr_band_cost`` in the selection: the Cr band window
  overwrites it before it is used.
* The classifier's clock gate with its clock inverted: the classifier's
  latency shrinks by one cycle, which every later stage tolerates in a
  zero-delay simulation.
* A propagate bit of the evaluator's high compare stuck at 0: no class
  changes its clipped offset.
* The edge statistics' ``reading`` stuck at 1: ``read_sum`` is sampled only
  in the cycle after a read.
* Bits 38 and 39 of the band window compare: costs stay below about 2^37.
* ``ctu_first`` in the flag load: it affects only the unconfigured flag,
  which cannot change between a CTU's first beat and its record.

The all-module score sits exactly on its bar, so an RTL edit that changes
the draw can drop it below 26 with the tests unchanged.

Proofs for the survivors
------------------------

``make equiv`` now settles four of the eight survivors. The other four stay
open, and no port-level stimulus was found for any of them, so no case was
added and both scores stay where the table gives them. The mutant check
makes its own proofs and does not read these, so they explain the survivors
but do not change the count.

==========================================  ======================================  ==============================
Survivor                                    Proofs                                  Result
==========================================  ======================================  ==============================
propagate bit of the evaluator's compare    eval-high-four                          proved, counts up to 16,384
bit 39 of the band window compare           window-compare-bit39, eval-cost-range   proved
``ctu_first`` in the flag load              flags-unconfigured                      proved
``reading`` stuck at 1, edge statistics     edge-read-hold, edge-read-sampled       proved
case item of ``cr_band_cost``               select-cr-band, select-band-order       open, second proof undecided
state constant of the decision's clear      edge-clear-reset                        open, undecided
``luma_edge_valid[4]`` in the edge gate     edge-gate-lane1                         open, undecided
``clear_next`` in the classifier's gate     classifier-gate-clear                   open, undecided
==========================================  ======================================  ==============================

The ``reading`` survivor rests on two proofs. edge-read-hold compares the
edge statistics with their mutant and shows that ``read_sum`` can differ only
while ``read_valid_out`` is low. edge-read-sampled shows on the design, with
the lanes, band banks, classifier and both selections cut out, that the
decision loads ``edge_read_sum`` into the evaluator only while
``read_valid_out`` is high. That the evaluator's input register is the only
reader of ``edge_read_sum`` was read in the RTL, not proved, and with it the
mutant changes no output.

select-cr-band proves the selection equal to its mutant under one
assumption: chroma reads its band sum only if a Cr window result came after
the last luma one. select-band-order states that assumption for the design,
but dprove was stopped undecided after 35 minutes and pdr after 23, so the
survivor stays open and select-band-order runs under ``make equiv-open``.

For the classifier's gate, a property of the design with a second classifier
behind the mutant's gate was tried. It claimed that both classifiers give the
same events wherever a unit's clock gate is open or luma or chroma is on, and
it was refuted in frame 146. The trace was not examined, so it is not known
whether that difference can reach the record, and the property was dropped.
The decision's clear state and the edge gate would each need two copies of
the edge statistics, cleared one cycle apart or with a write held back by the
gate, and neither proof was written. These three keep their whole-design
proofs under ``make equiv-open``.

``make equiv-selftest`` gives each kind of proof a copy that differs and
expects it refuted: the edge statistics compared also while
``read_valid_out`` is low, the sampling property claimed for reads of every
source, and the selection without its assumption, beside the earlier four.
On three cores ``make equiv`` took 421 seconds and ``make equiv-selftest``
321 seconds, and every proof and every refutation came out as expected.
Together they take over twelve minutes, so neither is part of CI or
``make signoff`` yet, and no mutant run has been made since.
