# HAND-OFF VARIANTS
# The variant of each level that sign-off, the own checks and the hand-off read, for both sign-off
# configurations and for make (flow/variants.mk); -D agg=NAME or -D tile=NAME, or AGG_VARIANT and
# TILE_VARIANT on make's command line, judge another. The partition's is eco2, the ECO stage's second
# round, whose repairs read the first round's extraction and which routes the level whole again. The
# top's is eco11, a first round of the ECO stage on the top's flow result with the far clock sink, pin
# delay and new long net steps (flow/flow.mk), which reads the partition's views and GDS of the variant
# named here.
[vars]
agg = "eco2"
tile = "eco11"
