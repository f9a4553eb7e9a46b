ECO with new cells: the full reroute run to the end
===================================================

The ECO stage mends hold by threshold swaps where it can, since a swap
changes no wire. When its repair adds or moves cells, it removes every
signal wire and routes the block again along the new guides, because
detailed routing does not keep untouched wires (runs/run5.rst). That
path had never run to the end. This trial ran it on run7's routed
database (``route.odb`` of commit 3d659b0), with ``flow/eco.tcl`` of
that commit except for one line, the hold repair margin raised from 5 to
15 ps, so that the repair had to add cells. Eight threads; the script
copy is not part of the flow.

The ECO's own lines::

  worst slack max 10.79
  worst slack min -0.64
  cells swapped to a slower threshold for hold: 1
  [INFO RSZ-0046] Found 1864 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 995 hold buffers.
  nets touched by the ECO: 3532
  [INFO DRT-0199]   Number of violations = 18330.      (first pass)
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

after extraction of the rerouted database::

  worst slack max -0.25
  worst slack min 12.54
  Design area 10410 um^2 62% utilization.

=====================  =============  ==================
Figure                 run7 route     after this ECO
=====================  =============  ==================
detailed route         4,582 s        4,996 s (whole stage 5,412 s)
router violations      0              0
peak memory            20.5 GB        21.5 GB
wire length            254,754 µm     256,884 µm
setup slack (SS)       +10.8 ps       -0.25 ps
hold slack (FF)        -0.64 ps       +12.5 ps
=====================  =============  ==================

The path works: the router started from about the same count as the
first route (18,330 against 17,694 violations) and ended clean, with no
antenna violation. The 15 ps margin is much more than sign-off needs,
and its 995 buffers cost 11 ps of setup, one endpoint
(``u_decision.u_eval.out_tag[6]`` to
``u_decision.u_select.u_window.stream_cost[43]``) missing by 0.25 ps.
The flow keeps its 5 ps margin. The rerouted layout was not taken through
finishing and the sign-off command.
