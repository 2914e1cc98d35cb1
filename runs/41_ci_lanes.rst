.. ---------------------------------------------------------------------------
.. 41_ci_lanes.rst : continuous integration in three lanes
.. ---------------------------------------------------------------------------

==================================================================
Run 41: continuous integration in three lanes
==================================================================

1. Durations
============

``make ci`` ran its 17 checks one after another, in 23.1 minutes on a
fresh clone (run 39), on a machine of 15 cores. Each check was then
run alone in a working tree with an empty ``build/``, in the order of
``CI_CHECKS`` and with ``SIGNOFF_CORES`` = 6, while other jobs kept the
load average between 5 and 17. The table below gives those times beside
the times of the same checks in the lanes of section 2, from the fresh
clone of section 3.

=========================  ==========  ========  ==========
Check                      Alone (s)   Lane      Lanes (s)
=========================  ==========  ========  ==========
``ci-flow``                328         placed    347
``check-floorplan-cases``  9           placed    16
``equiv``                  15          placed    23
``setup-path-cases``       7           placed    7
``spare-reach-case``       5           placed    4
``spare-left-case``        3           placed    2
``change-script-cases``    15          placed    16
``signoff-early``          236         placed    225
``signoff-function``       306         block     323
``change-function``        231         block     294
``xcheck``                 0           case      0
``hold-buffer-cases``      1           case      1
``eco-cone-cases``         13          case      12
``frozen-except-case``     1           case      0
``release-sums-case``      0           case      1
``size-function``          249         case      447
``grade-function``         90          case      104
Sum                        1,509
=========================  ==========  ========  ==========

Of ``ci-flow``, synthesis to detailed placement took 53 s and the report
stage 266 s (193 s of timing at both corners, then the global route of the
congestion map and the pictures). The floorplan check took the last 9 s.
Every functional sign-off spends most of its time in its mutants, which
begin with about 100 s of elaboration on one core.

The placed design orders the checks. ``ci-flow`` comes first, and
``signoff-early`` and six short checks read its DEF. The other nine checks
read only the RTL, the benches and the cases, and the functional sign-off
runs read no file of ``build/flow`` (their ``report.json`` lists their
inputs). The longest chain is ``ci-flow`` and then ``signoff-early``,
572 s in the lanes.

2. Lanes
========

``make ci`` now runs three lanes with ``make -j 3``, the checks of each
lane one after another, and keeps the log of each check in
``build/ci/``. The cores of the lanes add up to 15, as the table below
shows.

======  ======================================================  =====
Lane    Checks                                                  Cores
======  ======================================================  =====
placed  ``ci-flow``, its six short checks, ``signoff-early``    6
block   ``signoff-function``, ``change-function``                5
case    ``xcheck``, four cases, ``size-function``,              4
        ``grade-function``
======  ======================================================  =====

The flow keeps ``NUM_THREADS`` = 4, at which its layout repeats, and the
early sign-off's six timing sessions (two modes at three corners) fill the
lane's six cores; at four or five they would run in two rounds. The
checks after the flow are run with ``make -o ci-flow -o
build/flow/place_detail/pge.odb``, so that they take the placed design as
it stands and no later make rewrites the flow's stamps. They are not run
when ``ci-flow`` fails.

No two lanes write one folder. The placed lane writes ``build/flow``,
``build/signoff-early`` and the folders of its cases. The block lane writes
``build/change/src``, ``build/signoff-function`` and
``build/signoff-change-function``. The case lane writes
``build/change_8banks``, ``build/signoff-function-8banks``,
``build/signoff-function-1g25``, ``build/xcheck`` and the files of its four
cases. Each sign-off run has its own ``--out``, and only ``size-function``
generates the eight-bank copy.

3. Fresh clone
==============

``.ci/run`` on a fresh clone of commit 937c596 with an empty ``HOME``
printed ``ci: 17 passed, 0 failed`` in 10 minutes 40 s (user 60.2
minutes). Other jobs shared the machine, and the one-minute load average
read every 30 s went from 1.9 at the start to a peak of 21.4, with a mean
of 16.1 over the run. The lanes ended after 640 s (placed), 617 s (block)
and 565 s (case):

::

    ci: ci-flow passed in 347 s
    ci: size-function passed in 447 s
    ci: change-function passed in 294 s
    ci: signoff-early passed in 225 s
    ci: 17 passed, 0 failed

    real    10m39.831s

The clone had no locked copy beside it, so the lock check of the five
sign-off runs reported N/A. In the working tree it compared three locked
files and passed.

4. A failing check
==================

In a scratch clone, with ``false`` added to the recipe of ``ci-flow`` and
a wrong count in ``hold-buffer-cases``, neither edit committed, ``make ci``
at 4, 3 and 3 cores a lane printed the end of both logs, ran the other lanes to the end and exited
with status 2:

::

    ci: hold-buffer-cases FAILED in 0 s, end of build/ci/hold-buffer-cases.log:
    ci: ci-flow FAILED in 2 s, end of build/ci/ci-flow.log:
    ci: check-floorplan-cases not run, ci-flow failed
    ci: failed: ci-flow hold-buffer-cases
    ci: not run: check-floorplan-cases equiv signoff-early setup-path-cases spare-reach-case spare-left-case change-script-cases
    ci: 8 passed, 2 failed, 7 not run

5. Limits
=========

The placed lane sets the time. Its flow is a chain of stages at a fixed
thread count, and the report stage is over three quarters of it. The
early sign-off's timing audit at SS runs as one session for about two
minutes. The four functional sign-off runs share two lanes in the nine
cores that the placed lane leaves. At three cores a run took 397 to 421 s
(section 4), and smaller shares slow them further. Under load, ``size-function`` at four cores took 447 s against
249 s alone at six.

6. Release 1.6
==============

``.ci/run`` in a fresh clone of commit 9599d1c (release 1.6 with its run
42 records), with an empty home folder, on an otherwise idle machine,
printed the lines below and took 513 s (8.6 minutes). The placed lane
(ci-flow 241 s, then signoff-early 226 s) and the case lane (size-function
292 s) set the time.

::

    ci: signoff-function passed in 224 s
    ci: ci-flow passed in 241 s
    ci: size-function passed in 292 s
    ci: change-function passed in 257 s
    ci: signoff-early passed in 226 s
    ci: 17 passed, 0 failed
