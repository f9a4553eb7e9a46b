run17: release 1.3, scan_en timed in shift mode
================================================

Release 1.2 had three weak spots. The shift mode set case analysis 1 on
``scan_en`` before it gave the port its 3 ns budget, and the function mode
holds it at 0, so no sign-off check timed ``scan_en`` to the SE pins of the
scan flops and the test enables of the clock gates, and the Liberty views
carried no arc on it. Every power run kept TDATA, TUSER and TLAST at the
last beat between beats (``+gap=hold``), which AXI4-Stream does not
promise. And the locked limits planned 96,000 cells where the requirements
plan about 48,000. run17 puts all the changes into one layout.

Changes
-------

* ``constraints/sao_shift.sdc`` leaves ``scan_en`` free. The shift mode then
  times the D and SI paths and ``scan_en``'s own paths at the 10 ns clock.
* The ECO and port-skew stages judge hold with ``scan_en`` at 0 and free,
  in place of 0 and 1.
* ``make views`` also writes ``sao_top_shift_<corner>.lib`` from
  ``flow/views_shift.sdc`` (``scan_en`` free). ``make views-check`` reads
  and times both modes' views. Its self-test now also rejects the function
  view given as the shift one.
* ``make power`` judges the partial load on the bench's default activity,
  which zeroes the three lines between beats, and runs the held-lines loads
  beside it as a figure only.
* The CI constraint check no longer excuses endpoints behind clock gates in
  shift mode. All three modes checked clean on run17's stitched placement.
* ``signoff/sao.limits.toml`` plans 48,000 cells, copied unchanged from the
  locked limits.

The run
-------

run17 is a fresh clone of 834c64f (the flow changes above) with an empty
build folder, run as ``make gds NUM_CORES=8``. The views stage first
stopped on a make rule. The generic ``sao_top_%.lib`` rule took
``sao_top_shift_slow.lib`` with the stem ``shift_slow``::

  Error: views.tcl, 4 key "shift_slow" not known in dictionary

Commit 7d7f50d gives each mode's views a static pattern rule, and
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` of that commit ran on
the same build folder. No stage before the views ran again. The flow
changes touch only the ECO's and port-skew stage's hold judgement. Every
stage gave run16's figures (global route WNS -4.34 ps and hold +8.55 ps,
ECO hold +5.73 ps, so 2 hold cells, final setup +17.06 ps and hold
+7.86 ps, 8,006.3 µm² of cells, 248,210 µm of wire). ``scan_en``'s own
paths never set the worst hold there, since the flow's constraints had
always left it free.

==================  ==========  =============================================
Stage               Wall time   Result
==================  ==========  =============================================
synthesis to        850 s       the same placement as run14 and run16
placement
clock tree, repair  607 s       as run16
global route        382 s       WNS -4.34 ps, hold +8.55 ps, no overflow
detailed route      2,675 s     0 violations; 19.9 GB
ECO                 2,976 s     hold +5.73 ps with ``scan_en`` at 0 and
                                free, so 2 hold cells; DRT-1231 once, then
                                clean; setup +17.06 ps, hold +7.86 ps;
                                23.2 GB
==================  ==========  =============================================

Sign-off
--------

The command failed that run only on the record. The exceptions fell from
2 to 1 (the case analysis on ``scan_en`` is gone), and the timed endpoints
rose from 41,710 to 52,024, because the shift mode now times ``scan_en`` and
the registers behind the clock gates::

  fail exceptions: 1, recorded as 2 (within 0.02)
  fail timed_endpoints: 52024, recorded as 41710 (within 834)

``signoff run --record`` on the same build folder wrote
``runs/signoff.csv`` again and ended ``SIGNOFF PASS sao: 28 passed``.
Commit 9f06da7 holds that file and the pending row below, and
``signoff run --release`` of it on run17's build folder ended ``SIGNOFF
PASS sao: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``. The own scripts of ``make signoff`` all passed (scan shift 8 of 8
chains, reset four-state, metrics, views-check with 28 items, and every
self-test) except ``make power``, so release 1.3 is not signed off. ``constrained held`` reads "0 resets or [[inserted]]
enables keep one value in every mode". ``scan_en`` in the shift mode, from
the command's reports:

======  ==============================================  ==========================================
Corner  Setup (3 ns budget, 10 ns clock)                Hold
======  ==============================================  ==========================================
SS      +4.586 ns, to ``g_lane[2].u_lane.u_eval``       +26.8 ps, to ``u_classifier``
        ``.inner_digits[4][1]`` SE                      ``.chroma_edge_error[6]`` SE
FF      +5.276 ns, same endpoint                        +9.2 ps, to ``u_ingest.chroma_rec[114]`` SE
======  ==============================================  ==========================================

``scan_en`` reaches its 10,080 SE pins and the clock gates' test enables
through two hold buffers, an input buffer and a chain of about twenty
BUFx24 and BUFx16f repeaters, each driving 50 to 70 pins. That is 2.25 ns
at SS, within the budget. The shift views carry the arc as a setup
constraint of 1,839 ps (rise) and a hold constraint of 218 ps at SS. The
wrapper in ``make views-check`` timed ``scan_en`` and the other ports
through the shift views within 1.6 ps of the netlist.

Partial load
------------

``make power`` on run17's routed netlist and extraction:

================  ==========  ==========  ========
Load              Total mW    Hold cells  Share
================  ==========  ==========  ========
full              12.283      0.250       100%
partial           5.577       0.182       45.4%
partial, held     5.494       0.124       44.7%
================  ==========  ==========  ========

With the lines zeroed, the partial load misses its 45% limit by 0.050 mW.
Each of the 66 data, user and last lines crosses four BUFx2 hold cells and
its input buffer before the input register (264 hold cells in all, read on
the global-route database). Zeroed lines switch about twice as often at
half rate as held ones, so those cells draw 0.058 mW more and the other
buffers and logic 0.018 mW more. The full load reads 12.283 mW either way. On the global-route
estimate the figures were 45.4% and 44.7% too. By our arithmetic, removing
every one of those hold cells would take about as much power off the full
load as off the partial one, which leaves the share near 45%, so the cure
lies in the input register's clock or in
delay cells that switch less for the same delay. Neither is tried here, and
the miss stands in ``signoff/pending``.

Not done
--------

* ``make signoff`` ran in two parts on one build folder (``make gds`` of
  834c64f, then ``make signoff`` of 7d7f50d), not as one command, because
  of the make-rule fix in the views stage.
* The input register's hold cells were not reworked (see above).
* The gt10i balance fix (branch ``gt10i``) is still not in the flow.
