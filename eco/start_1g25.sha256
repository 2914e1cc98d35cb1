# SHA-256 of release 1.2's layout, grade 1g25: the routed and final DEF and the
# final netlist, relative to the grade's flow folder. Made on 2026-12-21 in a
# fresh clone at commit 90d1796 with an empty build folder:
#   make finish GRADE=1g25 NUM_THREADS=4
#   cd build/flow_1g25 && sha256sum route/pge.def final/pge.def final/pge.v
8b61ee4db6cc13feb145e46200a15fc5567184328929f326cc37626c72358c48  route/pge.def
c1594f9979311744e655cec3b5fdf06f2025059d4f4a92cd398554b7a10766b0  final/pge.def
f6e5b98a027023d8230254662e83fb499bcdeb2fb310bee18238237552079825  final/pge.v
