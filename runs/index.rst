Runs
====

==============  =========  ==================  =======  ========  ====  ========  ====  ==========
Run             Commit     Stage reached       WNS ps   TNS ps    Hold  Overflow  DRC   Area µm²
==============  =========  ==================  =======  ========  ====  ========  ====  ==========
synth-n4        e180291    synthesis           -        -         -     -         -     -
early-1         a640042    global placement    -        -         -     -         -     -
run1            d550199    detailed placement  0        0         -     -         -     9,782
run2            18c80be    GDS, sign-off       -4.4     -4.4      -8.3  0         0     10,950
run3            01103a6    global route        -16      -81       +9.4  0         -     10,582
run4            f0f3160    detailed route      -7.9     -17       +9.6  0         -     10,542
==============  =========  ==================  =======  ========  ====  ========  ====  ==========

run2 figures are the sign-off command's (extracted, SS setup, SS hold),
DRC is the router's count; run3 and run4 figures are at global route with
estimated parasitics. run4 carries the activity-gated RTL; its detailed route ended with 0
router violations in 5,798 s, and its ECO, finishing and sign-off run are
the next work. Records: ``synthesis.rst`` (synth-n4 and the
candidate count), ``early_constraints.rst`` (early-1),
``placement.rst`` (run1), ``mutants.rst``, ``gatesim.rst`` and ``clock_tree.rst`` (run2, run3).
