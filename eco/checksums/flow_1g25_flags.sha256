# SHA-256 of release 1.5's saturation flags change of the 1.25 GHz grade (final DEF and netlist),
# written by sha256sum in the flow folder build/flow_1g25_flags after make finish
# change-finish on a clean checkout of commit ce26785. Never renewed.
b8d8668b752c88b97cacfe354e57680097ba6e5f811b1fbd60ec84175ddcfe91  final/pge.def
f68ebf99ca3a8252ab78ae2dc318e0b35903cfc3d45ba99a77e216b206957083  final/pge.v
