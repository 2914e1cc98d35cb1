# SHA-256 of release 1.5's base layout of the 1.25 GHz grade (the timing ECO stage's DEF, and the netlist that the final stage writes from it),
# written by sha256sum in the flow folder build/flow_1g25 after make finish
# change-finish on a clean checkout of commit ce26785. Never renewed.
cc7cb8272955904b74ac6aed5ec16884580ab7942731824a51fb9c77db3247b9  eco/pge.def
8d67d2db6cc3ee04cb7384ceb88cb20d10f8c3d5187d22e96c97de50c2f1a26b  final/pge.v
