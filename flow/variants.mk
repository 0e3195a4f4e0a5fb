# HAND-OFF VARIANTS
# The variant of each level that sign-off, the own checks and the hand-off read. The partition's is eco2,
# the ECO stage's second round, whose repairs read the first round's extraction and which routes the
# level whole again (run record "Fifth pass"). The top's is eco, the ECO stage's first round on the top's
# flow result, rebuilt from a clean checkout with the stage's clock, trunk and port steps (run record
# "Twelfth pass"); the ninth pass's eco5, five rounds deep, was the hand-off before it. The top's ECO
# rounds read the partition's views and GDS of the variant named here.
AGG_VARIANT ?= eco2
TILE_VARIANT ?= eco
