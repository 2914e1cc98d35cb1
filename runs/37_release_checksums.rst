.. ---------------------------------------------------------------------------
.. 37_release_checksums.rst : checksums of release 1.5 and both sizes
.. ---------------------------------------------------------------------------

==================================================================
Run 37: checksums of release 1.5, and the 16-bank rebuild
==================================================================

1. Run
======

Before any file of ``rtl/``, ``tb/``, ``flow/`` or the Makefile changed for
the eight-bank derivative, a clean clone of commit ce26785 with an empty
``build/`` ran ``make finish change-finish`` at both grades (4 threads
each). The SHA-256 of four file pairs was written into ``eco/checksums/``
and committed first (commit 01bbb03):

==========================================  ==================================  ==========================
Flow folder                                 Files                               Checksum file
==========================================  ==================================  ==========================
``build/flow``, 1.06 GHz base               ``eco/pge.def``, ``final/pge.v``    ``flow.sha256``
``build/flow_flags``, 1.06 GHz change       ``final/pge.def``, ``final/pge.v``  ``flow_flags.sha256``
``build/flow_1g25``, 1.25 GHz base          ``eco/pge.def``, ``final/pge.v``    ``flow_1g25.sha256``
``build/flow_1g25_flags``, 1.25 GHz change  ``final/pge.def``, ``final/pge.v``  ``flow_1g25_flags.sha256``
==========================================  ==================================  ==========================

The base netlist is the one that the final stage writes from the timing
ECO stage's database, because the ECO stage writes no netlist. The same
eight files of the working build of release 1.5, and of the clean build of
commit 5ddd269 made for run 36, equal the clean build of ce26785.

2. Check and its case
=====================

``make finish`` of each 16-bank flow folder now ends with
``scripts/release_sums.sh``, which stops the build unless every listed
file equals its checksum. ``make release-sums-case`` passes on two case
files and fails on a copy with one cell moved by one site (54 nm) and on a
copy with a file missing:

::

    CHECKSUMS PASS: 2 files of tests/cases match tests/cases/release_sums.sha256
    change_base.def: FAILED
    CHECKSUMS FAIL: build/release_sums_case differs from tests/cases/release_sums.sha256
    change_base_layout.v: FAILED open or read
    CHECKSUMS FAIL: build/release_sums_case differs from tests/cases/release_sums.sha256

3. Both sizes in one tree
=========================

The size change (commits ed614aa and b1b9c9c) writes the bank count into
every stage stamp and makes the floorplan, grid, spare and clock trunk
scripts follow the bank count, so every 16-bank stage was redone. In the
working tree, which by then also held the 8-bank derivative's synthesis
and placement, ``make finish change-finish`` at both grades rebuilt the
16-bank layouts from synthesis, and all four checks passed:

::

    CHECKSUMS PASS: 2 files of build/flow match eco/checksums/flow.sha256
    CHECKSUMS PASS: 2 files of build/flow_flags match eco/checksums/flow_flags.sha256
    CHECKSUMS PASS: 2 files of build/flow_1g25 match eco/checksums/flow_1g25.sha256
    CHECKSUMS PASS: 2 files of build/flow_1g25_flags match eco/checksums/flow_1g25_flags.sha256

No 16-bank file moved, so releases 1.4 and 1.5 are still built by this
tree. The derivative writes only into ``build/flow_8banks``,
``build/change_8banks``, ``build/scan_shift_8banks``,
``build/xcheck_8banks`` and ``build/signoff/pge_8banks``. The check is
repeated after the derivative's first full pass (run 39).
