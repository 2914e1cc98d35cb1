.. ---------------------------------------------------------------------------
.. 19_signoff.rst : whole sign-off of run 18's trial F, fresh: slew fails
.. ---------------------------------------------------------------------------

===============================================
Run 19: sign-off of trial F, fresh, FAIL
===============================================

1. Run
======

The project was cloned afresh at commit e599ef6, with no build folder, and
``make signoff SIGNOFF_ARGS=--record`` rebuilt everything and ran the
project's own checks and the whole sign-off (45 minutes). The layout is
run 18's trial F.

2. Result
=========

The run ends in SIGNOFF FAIL: 29 checks passed, and ``electrical`` failed
in every mode and corner on two pins, ``_30835_/B`` and ``_30834_/A``, at
370 ps of slew at SS against Liberty's 320 ps. Setup was +114.5 ps and
hold +10.9 ps, as in run 18. The verdict lines are kept in
``reports/19_signoff_verdict.txt``.

The two pins are the loads of ``net8161``, which the route stage's
``repair_design`` buffered with ``load_slew8211`` (``BUFx5``). The route
stage's setup repair then left the buffer in the centre column (x = 206
um) and its two loads by the west end (x = 53 um), 153 um of wire away,
and no later stage repaired slew: the ECO stage ran only setup and hold
repair. The flow's own reports did not count slew.

3. Fix
======

The ECO stage now runs ``repair_design`` on its extraction of the routed
design before the timing repairs, and logs the pins that still break a
slew or load limit after its final extraction. The tree and route stages
are unchanged. Run 20 is the sign-off of the result.
