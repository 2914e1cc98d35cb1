.. ---------------------------------------------------------------------------
.. 26_start_layouts.rst : release 1.2 layouts rebuilt as the ECO's start
.. ---------------------------------------------------------------------------

===========================================================
Run 26: start layouts of the functional ECO, with checksums
===========================================================

1. Run
======

Release 1.3 changes the RTL on the routed layouts of release 1.2, so the
ECO must start from layouts identical to the release's. Before ``rtl/``
changed, both grades were rebuilt from commit 90d1796 in a fresh clone with
an empty build folder, and the SHA-256 of each grade's routed DEF, final DEF
and final netlist were committed in ``eco/start_1g06.sha256`` and
``eco/start_1g25.sha256`` (commit 271f7f6), with the commands that made them:

::

    git clone ... && git checkout 90d1796
    make finish NUM_THREADS=4              # build/flow
    make finish GRADE=1g25 NUM_THREADS=4   # build/flow_1g25
    sha256sum route/pge.def final/pge.def final/pge.v

Once the change was committed (RTL in commit 12bed19, with its patch
``eco/clear_counters.patch``), ``make start`` and ``make start GRADE=1g25``
built each start in ``build/start_GRADE`` from ``rtl/`` with the patch
reversed, through the timing ECO and the final layout, and compared it with
the committed sums (``scripts/start_check.py``). A difference stops the
build.

2. Result
=========

Both starts match, as they did again after a later change of a flow setting
file made both rebuild from the clock tree stage on:

::

    start_check: match    route/pge.def  8b61ee4db6cc13feb145e46200a15fc5567184328929f326cc37626c72358c48
    start_check: match    final/pge.def  c1594f9979311744e655cec3b5fdf06f2025059d4f4a92cd398554b7a10766b0
    start_check: match    final/pge.v  f6e5b98a027023d8230254662e83fb499bcdeb2fb310bee18238237552079825
    START CHECK PASS: 3 files of build/start_1g25/flow match eco/start_1g25.sha256

    start_check: match    route/pge.def  59ec5830dfd996e4a8e2802f56b3656ce70c84c2f839381e1b40107cf8fbc5f7
    start_check: match    final/pge.def  52e9fbce35af3d90161852163d11045789efe426c2fffd9a76119ef2d24e023e
    start_check: match    final/pge.v  c377875013e8de1e944dce40196575eec2537aa9aebc49282b5c0d244f1d6696
    START CHECK PASS: 3 files of build/start_1g06/flow match eco/start_1g06.sha256

3. The comparison on a changed input
====================================

The failure that the comparison guards against is a start laid out from
the changed RTL. The 1.25 GHz grade was built that way, from ``rtl/`` as it
stands, into a folder of its own, and compared with the release's sums:

::

    make finish GRADE=1g25 FLOW_DIR=build/start_changed_1g25/flow FINISH_FROM=eco
    python3 scripts/start_check.py eco/start_1g25.sha256 build/start_changed_1g25/flow

    start_check: FAIL     route/pge.def  9e9245d7572452b3e76cbe0fbe9f515c64f7260d7c6053be88293cae02ac4abd, committed 8b61ee4db6cc13feb145e46200a15fc5567184328929f326cc37626c72358c48
    start_check: FAIL     final/pge.def  2a9e7a3bc0f0472bd1e8ec1cd5496c61e8f654ced21104dc658fc8768e06ad3c, committed c1594f9979311744e655cec3b5fdf06f2025059d4f4a92cd398554b7a10766b0
    start_check: FAIL     final/pge.v  513f62e5a015ea0596fc1dbb81e18aba891bbaeef3901e37c27f48fa00e3b802, committed f6e5b98a027023d8230254662e83fb499bcdeb2fb310bee18238237552079825
    START CHECK FAIL: 3 of 3 files differ from eco/start_1g25.sha256

Every sign-off run repeats a smaller case as a fault (``changed_start_layout``
in both sign-off configurations): one line added to the start's final
netlist makes ``make start-check`` fail. CI runs ``make start-check-case``,
which passes on two files of ``tests/cases`` and fails once one is changed.

4. Not done
===========

The sums cover the routed and final DEF and the final netlist. The start's
GDS, parasitics and timing models are not summed; they follow from the
final database, whose DEF is.
