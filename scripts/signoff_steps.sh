#!/usr/bin/env bash
# Every level rebuilt to GDS from the committed files, then the sign-off command and the project's own
# checks; one verdict line per step and a count at the end.
set -u
cd "$(dirname "$0")/.."
out=build/signoff_steps
source scripts/steps.sh
cores=${FLOW_CORES:-8}

# PARTITION TO GDS AND ITS VIEWS
# SIGNOFF_REBUILD=0 judges the build that is there: the flow steps are left out and say so. A change of
# the partition's views makes the top's flow start again from synthesis, so the whole rebuild takes
# several hours.
if [ "${SIGNOFF_REBUILD:-1}" = 0 ]; then
  echo "SKIP agg_flow agg_views agg_grid agg_grid_views tile_flow tile_grid: SIGNOFF_REBUILD=0, the existing build is judged"
else
step agg_flow make flow-agg-finish FLOW_CORES=$cores
step agg_views make flow-agg-views FLOW_CORES=$cores
# The supply grid rebuilt on the routed partition (variant grid), and the views of that variant.
step agg_grid make flow-agg-grid FLOW_CORES=$cores
step agg_grid_views make flow-agg-views AGG_VIEWS_VARIANT=grid FLOW_CORES=$cores

# TOP TO GDS
# The top's flow reads the partition's views of variant base, its grid stage the partition's grid GDS.
step tile_flow make flow-tile-finish FLOW_CORES=$cores
step tile_grid make flow-tile-grid FLOW_CORES=$cores
fi

# SIGN-OFF
step agg_signoff signoff run signoff/mpe_agg.toml -j 4
step tile_signoff signoff run signoff/mpe_tile.toml -j 4

# OWN CHECKS
# The floorplan and scan target check judges the placed database, before the tree, repair and fill.
step agg_floorplan make check-floorplan-agg CHECK_ODB="$PWD/build/flow/results/asap7/mpe_agg/base/3_place.odb"
step tile_floorplan make check-floorplan-tile CHECK_ODB="$PWD/build/flow/results/asap7/mpe_tile/base/3_place.odb"
step agg_layout make check-layout-agg CHECK_ODB="$PWD/build/flow/results/asap7/mpe_agg/grid/6_final.odb"
step tile_layout make check-layout-tile CHECK_ODB="$PWD/build/flow/results/asap7/mpe_tile/grid/6_final.odb"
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
