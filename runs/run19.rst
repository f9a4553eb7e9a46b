run19: release check with the RTL scan-output bench
====================================================

Commit ad2faec adds ``tests/scan_tie_tb.sv`` to the sign-off configuration
as an added bench (``[[extra_bench]]``). The RTL has no scan chains and
ties ``scan_out`` to 0; the layout netlist drives ``scan_out`` from the last
flop of each stitched chain, so the added bench must not run on netlists.
run19 checks that a release run of the sign-off command still passes with
it, and what it runs.

The run
-------

run19 is a fresh clone of c7eea91 with an empty build folder, run as
``make flow NUM_CORES=8`` and then ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` on the same folder. The RTL, constraints and flow
are release 1.3's, and the figures read below equal run17's:

==================  ==========  =============================================
Stage               Wall time   Result
==================  ==========  =============================================
synthesis to        899 s       47,246 cells; 55.99% utilization at the
placement                       start
clock tree, repair  656 s       not read stage by stage
global route        466 s       WNS -4.34 ps, hold +8.55 ps, as run17
detailed route      2,852 s     0 violations; 20.3 GB
ECO                 3,557 s     DRT-1231 once, then clean; setup +17.06 ps,
                                hold +7.86 ps, 9,930 µm²; 23.5 GB
port skew, finish,  168 s       not read stage by stage
GDS
views               729 s       both modes at three corners
==================  ==========  =============================================

The flow shared the machine with a CI run for its first 16 minutes, so its
first stages took longer than run17's.

Sign-off
--------

``signoff run --release`` ended ``SIGNOFF PASS sao: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults``. The lock
item is not applicable in a clone outside the project's checkout;
``signoff lock`` in the checkout at c7eea91 read ``LOCK PASS`` (0 of 31
locked files missing or changed). Figures as run17: setup +17.062 ps,
hold +7.861 ps, 52,024 timed endpoints, 1 exception.

What the command ran of the added bench, read from its report and logs:

* gatesim: 24 of 24 items. Its folder for the final netlist holds logs of
  the main bench's runs only (51 files ending in ``.log``, none of
  ``scan_tie_tb``), so the added bench did not run on a netlist.
* coverage passed, and mutants with 27 of 30 and 15 of 20 caught; its
  survivors are the eight of ``runs/mutants.rst`` (three in the
  all-module draw, five in the control draw). At a release the command counts the
  design's own bench alone (its help, section function), so these are the
  main bench's figures; the added bench counts in ``make ci`` and runs
  without ``--release``.

The own scripts of ``make signoff`` gave run17's results: scan shift 8 of 8
chains of 1,260 flops, reset four-state, metrics, views-check and every
self-test passed, and ``make power`` failed as before::

  PASS idle share: 6.4% of full load, within the 15% limit
  FAIL partial share: 45.4% of full load, over the 45% limit

Not done
--------

* ``signoff run --record`` was not run: ``runs/signoff.csv`` stays run17's,
  and its figures equal run19's.
* The partial-load miss is not reworked (``runs/run17.rst``, Partial load).
