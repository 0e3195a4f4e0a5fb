#!/usr/bin/env bash
# Usage: tests/formal/mutant_proof.sh PATCH | contract [PATCH] | independence [PATCH]
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-build}
LIMIT=${FORMAL_TIMEOUT:-900}
CASE=$1
CHANGE=${2:-}
NAME=$(basename "${CHANGE:-$CASE}" .patch)
WORK=$ROOT/$BUILD/formal/mutants/$NAME

rm -rf "$WORK"
mkdir -p "$WORK"

# SOURCES
AGG_FILES="mpe_pkg.sv mpe_bf16_mul.sv mpe_bf16_round.sv mpe_fp32_add.sv mpe_bank_ram.sv mpe_agg.sv
  mpe_agg_arbiter.sv mpe_agg_buffer.sv mpe_agg_control.sv mpe_agg_fifo.sv mpe_agg_lane.sv
  mpe_agg_readback.sv mpe_agg_tags.sv macros/fakeram_256x128.sv"

if [ "$CASE" = contract ] || [ "$CASE" = independence ]; then
  TOP=$([ "$CASE" = contract ] && echo agg_contract || echo agg_data_independence)
  mkdir -p "$WORK/design/rtl/macros"
  for file in $AGG_FILES; do
    cp "$ROOT/rtl/$file" "$WORK/design/rtl/$file"
  done
  if [ -n "$CHANGE" ] && ! patch -s -d "$WORK/design" -p1 < "$ROOT/$CHANGE"; then
    echo "$NAME: patch does not apply"
    exit 2
  fi
  SOURCES=""
  for file in $AGG_FILES; do
    SOURCES="$SOURCES $WORK/design/rtl/$file"
  done
  SOURCES="$SOURCES $ROOT/tests/formal/$TOP.sv"
  ENGINE=$([ "$CASE" = contract ] && echo "abc pdr" || echo "smtbmc yices")
  # An edge reaches edge_done nine cycles after reset, so the base case must look that far.
  DEPTH=12
else
  # The mutated copy takes new module names, so that it can stand beside the original.
  case $(grep -m1 '^+++ ' "$ROOT/$CASE") in
    *mpe_ready_queue.sv*)
      TOP=ready_queue_miter
      COPIED="mpe_ready_queue.sv"
      SHARED="mpe_pkg.sv"
      # The queue's own checks on its inputs are dropped, so that the proof covers any input.
      REMOVE="a:src=*mpe_ready_queue.sv*"
      ENGINE="abc pdr"
      ;;
    *)
      TOP=lane_miter
      COPIED="mpe_bf16_mul.sv mpe_fp32_add.sv mpe_agg_lane.sv"
      SHARED=""
      ;;
  esac
  mkdir -p "$WORK/mutant/rtl"
  for file in $COPIED; do
    cp "$ROOT/rtl/$file" "$WORK/mutant/rtl/"
  done
  if ! patch -s -d "$WORK/mutant" -p1 < "$ROOT/$CASE"; then
    echo "$NAME: patch does not apply"
    exit 2
  fi
  for file in $COPIED; do
    sed -i -E "s/\\b(mpe_bf16_mul|mpe_fp32_add|mpe_agg_lane|mpe_ready_queue)\\b/\\1_mutant/g" "$WORK/mutant/rtl/$file"
  done
  SOURCES=""
  for file in $SHARED; do
    SOURCES="$SOURCES $ROOT/rtl/$file"
  done
  for file in $COPIED; do
    SOURCES="$SOURCES $ROOT/rtl/$file $WORK/mutant/rtl/$file"
  done
  SOURCES="$SOURCES $ROOT/tests/formal/$TOP.sv"
  ENGINE=${ENGINE:-smtbmc yices}
  DEPTH=4
fi

# PROOF
REMOVE=${REMOVE:-none}
# k-induction where the invariants are written out, PDR for the contract, which finds its own.
cat > "$WORK/proof.sby" <<SBY
[options]
mode prove
depth $DEPTH

[engines]
$ENGINE

[script]
read_slang --top $TOP $SOURCES
chformal -remove $REMOVE
prep -top $TOP
SBY

start=$(date +%s)
timeout "$LIMIT" sby -f -d "$WORK/sby" "$WORK/proof.sby" > "$WORK/sby.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$WORK/sby.log"; then
  echo "$NAME: proved in $seconds s"
  exit 0
fi
# PDR's trace may fail to convert, but the engine's own verdict stands.
if grep -q -e 'DONE (FAIL' -e 'abc pdr) returned FAIL' "$WORK/sby.log"; then
  echo "$NAME: counterexample after $seconds s, in $WORK/sby/engine_0"
  grep -m3 -e 'Assert failed' -e 'was asserted in frame' "$WORK/sby.log"
  exit 1
fi
echo "$NAME: undecided after $seconds s (status $status), log in $WORK/sby.log"
exit 2
