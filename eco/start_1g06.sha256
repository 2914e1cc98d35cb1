# SHA-256 of release 1.2's layout, grade 1g06: the routed and final DEF and the
# final netlist, relative to the grade's flow folder. Made on 2026-12-21 in a
# fresh clone at commit 90d1796 with an empty build folder:
#   make finish NUM_THREADS=4
#   cd build/flow && sha256sum route/pge.def final/pge.def final/pge.v
59ec5830dfd996e4a8e2802f56b3656ce70c84c2f839381e1b40107cf8fbc5f7  route/pge.def
52e9fbce35af3d90161852163d11045789efe426c2fffd9a76119ef2d24e023e  final/pge.def
c377875013e8de1e944dce40196575eec2537aa9aebc49282b5c0d244f1d6696  final/pge.v
