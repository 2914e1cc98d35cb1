# SHA-256 of release 1.5's base layout of the 1.06 GHz grade (the timing ECO stage's DEF, and the netlist that the final stage writes from it),
# written by sha256sum in the flow folder build/flow after make finish
# change-finish on a clean checkout of commit ce26785. Never renewed.
72c31afb9ac4a014a219e21014cc62b443142d637f6cb3eaaac4bcb7fc697578  eco/pge.def
c1b9f2069e2edbfa604626dffb2766130fcbc2ef865d764deb3f5092603d2950  final/pge.v
