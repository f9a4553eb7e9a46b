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
same cases, commit 12df730  27 of 30      15 of 20
scan-output bench, ad2faec  27 of 30      15 of 20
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

The all-module score sat exactly on its bar, so an RTL edit that changes
the draw could drop it below 26 with the tests unchanged.

The fourth row is the same command on commit 12df730, whose RTL, bench and
cases are those of 94d2291. It drew the same eight survivors, but three of
them fell in the all-module draw and five in the control draw, and the
command's own proofs replaced three all-module and two control mutants as
equivalent. Their replacements were all caught. The result is one above
each bar, and it matches run5's sign-off (90% and 75%). The mutant lists of
the earlier runs were not kept, so we cannot say which draw moved between
26 and 27. The command gives up on a proof after about a minute, so the
split may depend on how loaded the machine is. The margin is therefore not
safe yet. Seven of the eight survivors are now shown equivalent by our own
proofs, so no test can catch them.

The fifth row is ``signoff run --only lock,design,bench,mutants -j 6`` on
commit ad2faec, which adds the RTL's scan-output bench as an extra bench.
The draw and its eight survivors are those of the fourth row; the added
bench looks only at ``scan_out``, and no mutant of this draw lies on it.

Proofs for the survivors
------------------------

``make equiv`` now settles seven of the eight survivors. The eighth stays
open, and no port-level stimulus was found for any of them, so no case was
added and the tests are unchanged. The mutant check makes its own proofs and
does not read these, so they explain the survivors but do not change the
count.

==========================================  =======  ======================================  ==============================
Survivor                                    Draw     Proofs                                  Result
==========================================  =======  ======================================  ==============================
case item of ``cr_band_cost``               all      select-cr-band, select-band-order       open, second proof undecided
propagate bit of the evaluator's compare    all      eval-high-four                          proved, counts up to 16,384
``luma_edge_valid[4]`` in the edge gate     all      edge-gate-quiet                         proved
state constant of the decision's clear      control  edge-clear-paired                       proved
``reading`` stuck at 1, edge statistics     control  edge-read-hold, edge-read-sampled       proved
bit 39 of the band window compare           control  window-compare-bit39, eval-cost-range   proved
``clear_next`` in the classifier's gate     control  classifier-gate-shadow                  proved
``ctu_first`` in the flag load              control  flags-unconfigured                      proved
==========================================  =======  ======================================  ==============================

The draw column is that of the run on 12df730.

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
but dprove was stopped undecided after 35 minutes and pdr after 23. A
second pdr run gave up undecided at its 35-minute limit in frame 156, so
the survivor stays open and select-band-order runs under
``make equiv-open``.

The classifier's gate
~~~~~~~~~~~~~~~~~~~~~

The mutant loads the classifier's gate with ``~clear_next`` in place of
``clear_next``. Outside the reset, clear and pass-2 states its gate is open
in every cycle, and inside them only while luma or chroma is on.

The whole-design proof, classifier-gate-clear, was listed as undecided, but
bmc3 refutes it in frame 7. Its trace holds rst_n high throughout, raises
``record_presented`` in frame 1 and sends a sample beat in frame 2. The
proof cut the record unit out, so ``record_presented`` was a free input, and
it released the ingest from a start of zeros with no reset. The decision
sat in its reset state with luma and chroma off, where the design's gate is
open and the mutant's closed, so the band banks saw an event from one
classifier only. In the design ``record_presented`` cannot rise before a
commit, and the ingest waits from the first edge because ``rst_n_q`` starts
low, so that trace cannot happen.

The property with a second classifier behind the mutant's gate was written
again and refuted in frame 146, as before. In its trace the post-reset
clear ends, a configuration beat turns luma and chroma off, a sample beat
starts a CTU, and rst_n falls two cycles later. The second classifier takes
the first band event, since its gate is open outside the clear states, and
the design's does not. In the next cycle the reset opens every gate, and the
property counted that edge as a read. The band banks and the edge
statistics are in reset at that edge, so they drop the event's valid bit.
The only registers they load there are data registers, which the next event
loads again before they are used, so this difference cannot reach the
record either.

classifier-gate-shadow therefore adds the second classifier and its gate to
a copy of the design and compares the two classifiers in every cycle in
which luma or chroma is on, or a reader's gate is open while that reader is
out of reset. There the valid bits must agree, and the data of each valid
event. While that holds, every register outside the classifier loads the
same values in both designs, so the outputs agree. That the readers use an
event's data only with its valid bit, and the stream activity only with an
enable, was read in the RTL. pdr proves the property in about
70 seconds from a start of zeros, with rst_n free. Its copy with a gate
that misses the stream activity is refuted in frame 145.

The edge statistics' gate and clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both survivors change only when the edge statistics act, so each proof
states a property of the design beside the enable or clear that the mutant
would register, and the last step was read in the RTL of the edge
statistics.

The edge-gate mutant leaves ``luma_edge_valid[1][0]`` out of the stream
activity, so when that event is the only one, the unit's gate stays shut for
the next edge and the event's write waits. edge-gate-quiet shows that in
every cycle where only the design's gate is open, the unit sees no event,
read request, clear or reset. That edge then only makes the pending write
and finishes a read in flight, and the mutant does both at its next open
edge from the same class registers and selects. ``read_valid_out`` moves
one edge later there, and the top leaves it open. A first version that also
required no read in flight was refuted in frame 344. The evaluator is cut
out, so its pass-2 marker came early and the unit's gate shut on a read.

The clear mutant clears the edge statistics in the decision's reset state,
one cycle before the design's clear at the start of the post-reset clear,
and also while the decision idles in its reset state from a start of zeros.
edge-clear-paired follows each clear of the mutant that the design has not
made, and shows that no event or read reaches the unit until the design's
own clear, and that the design never clears alone outside that span. A
clear zeroes every class, so both units hold zeros after the design's
clear.

pdr proves edge-gate-quiet in 259 seconds and edge-clear-paired in 79. The
copies for a gate that also leaves out the edge counts and for a clear also
in the idle state are both refuted in frame 149. The whole-design proofs of
the three survivors above are gone from ``make equiv-open``.

Commands and results
--------------------

All were run on commit 12df730 or 55e215e, which differ only in the proofs,
with at most three cores. The sign-off runs wrote to build/signoff/ci and
build/signoff/mut.

=========================================================  =========================================
Command                                                    Result
=========================================================  =========================================
``make test-model check-cases``                            51 passed, cases regenerate unchanged
``signoff run ... --only lock,design,bench,coverage``      4 checks pass, lines 100%, branches 99.8%
``signoff run ... --only lock,design,bench,mutants -j 3``  27 of 30 and 15 of 20, mutants 578 s
``make equiv EQUIV_JOBS=2``                                11 proofs pass, 674 s
``make equiv-selftest EQUIV_JOBS=2``                       10 copies refuted, 417 s
pdr on the select-band-order model                         undecided after 35 minutes
=========================================================  =========================================

From the mutant check's log and its report::

  PASS  mutants      2 of 2 items passed, 578 s
  all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
  control: 75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

Gate-level runs, the flow, ``make signoff`` and ``make ci`` were not run,
and ``make equiv-open`` was not run as a target. ``make equiv`` and
``make equiv-selftest`` take about 18 minutes together on two cores, so
neither is part of CI or ``make signoff`` yet.
