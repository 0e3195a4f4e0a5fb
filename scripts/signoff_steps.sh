#!/usr/bin/env bash
# Every level rebuilt to GDS from the committed files, then the sign-off command and the project's own
# checks; one verdict line per step and a count at the end.
set -u
cd "$(dirname "$0")/.."
out=build/signoff_steps
source scripts/steps.sh
cores=${FLOW_CORES:-8}
# The hand-off variants of both levels, as the sign-off configurations name them.
AGG_VARIANT=$(sed -n 's/^agg = "\([a-z0-9]*\)"$/\1/p' signoff/handoff.toml)
TILE_VARIANT=$(sed -n 's/^tile = "\([a-z0-9]*\)"$/\1/p' signoff/handoff.toml)
[ -n "$AGG_VARIANT" ] && [ -n "$TILE_VARIANT" ] || { echo "signoff: no hand-off variants in signoff/handoff.toml"; exit 1; }

# PARTITION TO GDS AND ITS VIEWS
# SIGNOFF_REBUILD=0 judges the build that is there: the flow steps are left out and say so. A change of
# the partition's views makes the top's flow start again from synthesis, so the whole rebuild takes
# several hours.
if [ "${SIGNOFF_REBUILD:-1}" = 0 ]; then
  echo "SKIP agg_flow agg_views agg_eco agg_eco2 agg_eco2_views tile_flow and the top's rounds: SIGNOFF_REBUILD=0, the existing build is judged"
else
step agg_flow make flow-agg-finish FLOW_CORES=$cores
step agg_views make flow-agg-views FLOW_CORES=$cores
# The ECO stage's two rounds on the routed partition (variants eco and eco2), each with repairs on the
# extracted parasitics and a whole route, and the views of the second. They run beside the top's flow,
# which reads the partition's views of variant base, on cores of their own (AGG_ECO_CORES, 6 by default,
# beside the top's 8): the fifth pass's rounds took 1 h 26 min and 1 h 49 min on 6 threads.
agg_cores=${AGG_ECO_CORES:-6}
(
  step agg_eco make flow-agg-eco FLOW_CORES=$agg_cores
  step agg_eco2 make flow-agg-eco2 FLOW_CORES=$agg_cores
  step agg_eco2_views make flow-agg-views AGG_VIEWS_VARIANT=eco2 FLOW_CORES=$agg_cores
) > "$out/agg_eco_chain.txt" &
agg_chain=$!

# TOP TO GDS
# The top's ECO rounds up to its hand-off variant, each on the one before, or eco11 and eco12, each a
# first round on the flow result; they read the partition's eco2 views and GDS.
step tile_flow make flow-tile-finish FLOW_CORES=$cores
wait $agg_chain
cat "$out/agg_eco_chain.txt"
passed=$((passed + $(grep -c '^PASS' "$out/agg_eco_chain.txt")))
failed=$((failed + $(grep -c '^FAIL' "$out/agg_eco_chain.txt")))
case "$TILE_VARIANT" in
  eco11|eco12) step tile_$TILE_VARIANT make flow-tile-$TILE_VARIANT AGG_VARIANT=eco2 FLOW_CORES=$cores ;;
  *)
    for round in eco eco2 eco3 eco4 eco5; do
      step tile_$round make flow-tile-$round AGG_VARIANT=eco2 FLOW_CORES=$cores
      [ "$round" = "$TILE_VARIANT" ] && break
    done
    ;;
esac
fi

# SIGN-OFF
# SIGNOFF_CORES cores for each run (4 by default); SIGNOFF_RECORD=1 writes the runs' figures to
# runs/signoff.csv.
jobs=${SIGNOFF_CORES:-4}
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
step agg_signoff signoff run signoff/mpe_agg.toml -D variant=$AGG_VARIANT -j $jobs "${record[@]}"
step tile_signoff signoff run signoff/mpe_tile.toml -D variant=$TILE_VARIANT -D agg=$AGG_VARIANT -j $jobs "${record[@]}"

# OWN CHECKS
# The floorplan and scan target check judges the placed database, before the tree, repair and fill.
step agg_floorplan make check-floorplan-agg CHECK_ODB="$PWD/build/flow/results/asap7/mpe_agg/base/3_place.odb"
step tile_floorplan make check-floorplan-tile CHECK_ODB="$PWD/build/flow/results/asap7/mpe_tile/base/3_place.odb"
step agg_layout make check-layout-agg CHECK_ODB="$PWD/build/flow/results/asap7/mpe_agg/$AGG_VARIANT/6_final.odb"
step tile_layout make check-layout-tile CHECK_ODB="$PWD/build/flow/results/asap7/mpe_tile/$TILE_VARIANT/6_final.odb"
step flat_timing make flat-timing
step clock_checks make clock-checks
step scan_shift make scan-shift
step four_state make xcheck

# VERDICT
# The sign-off command ends with status 0 on SIGNOFF OPEN too, so its verdict line decides.
for run in agg_signoff tile_signoff; do
  verdict=$(grep -h "^SIGNOFF " "$out/$run.log" 2>/dev/null | tail -n 1)
  echo "$run: ${verdict:-no verdict line}"
  case $verdict in
    "SIGNOFF PASS"*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
