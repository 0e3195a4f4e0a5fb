#!/usr/bin/env bash
# Checks run on every landing; prints one verdict line per step and a count at the end.
set -u
cd "$(dirname "$0")/.."
out=build/ci
source scripts/steps.sh

# LOCK, MODEL AND DOCUMENTS
step lock signoff lock
step model_self_test python3 model/mpe_model.py --self-test
step documents bash -c 'for file in doc/*.rst; do python3 -m docutils --halt=warning "$file" /dev/null || exit 1; done'

# FUNCTION
step tile_function signoff run signoff/mpe_tile.toml --only lock,design,bench,mutants,coverage -j 4 --out "$out/tile_function"
step agg_function signoff run signoff/mpe_agg.toml --only lock,design,bench,mutants,coverage -j 4 --out "$out/agg_function"
step formal_mutants make formal-mutants
step formal_mutants_bad make formal-mutants-bad

# PARTITION THROUGH GLOBAL PLACEMENT
placed=$PWD/build/flow/results/asap7/mpe_agg/base/3_3_place_gp.odb
step agg_global_place make flow-agg-gp FLOW_CORES=8
step agg_early signoff run signoff/mpe_agg.toml --early "$placed" -j 4 --out "$out/agg_early"
step agg_floorplan_targets make check-floorplan-agg CHECK_ODB="$placed" FLOW_CORES=4

# TOP CONSTRAINTS ON ITS NETLIST
step tile_synth make flow-tile-synth-ci FLOW_CORES=4
step tile_early signoff run signoff/mpe_tile.toml --early build/flow/results/asap7/mpe_tile/ci/1_2_yosys_early.v -j 4 --out "$out/tile_early"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
