# HAND-OFF VARIANTS
# The variant of each level that sign-off, the own checks and the hand-off read: grid, the flow's variant
# base with the supply grid rebuilt (the ECO stage's grid step alone). The full ECO stage (variant eco)
# did not finish its route on either level (run record "Fourth pass"), so it is not part of the hand-off; the
# top's ECO stage reads the partition's hand-off views and GDS.
AGG_VARIANT ?= grid
TILE_VARIANT ?= grid
