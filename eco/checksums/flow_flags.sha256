# SHA-256 of release 1.5's saturation flags change of the 1.06 GHz grade (final DEF and netlist),
# written by sha256sum in the flow folder build/flow_flags after make finish
# change-finish on a clean checkout of commit ce26785. Never renewed.
caf33faa3b2235e6c1286f46ba8fb7f6ed336bf96395f882e52fb4260a552c26  final/pge.def
20deffdfcc3a953ffbf3a4b2c4a0f2aae961d986f7c41637aefe0318337d50a5  final/pge.v
