#!/usr/bin/env bash
# Usage: tests/formal/mutant_proof.sh PATCH | contract [PATCH] | independence [PATCH] | count_contract
#   | entry_contract [PATCH] | bank_contract [PATCH] | readback_contract [PATCH] | round_contract [PATCH]
#   | edge_contract [PATCH]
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

# PROOF
# k-induction where the invariants are written out, PDR for the contract, which finds its own.
# PRELOAD reads what read_slang cannot, CUT frees the outputs of blackbox macros.
PRELOAD=""
CUT=""
MULTICLOCK=off
REMOVE=none
ENGINE="smtbmc yices"
DEPTH=4
VERDICT=0

prove() {
  local top=$1
  local sources=$2
  local start
  local status
  local seconds

  cat > "$WORK/$top.sby" <<SBY
[options]
mode prove
depth $DEPTH
multiclock $MULTICLOCK

[engines]
$ENGINE

[script]
$PRELOAD
read_slang --top $top $sources
chformal -remove $REMOVE
prep -top $top
$CUT
SBY

  start=$(date +%s)
  timeout "$LIMIT" sby -f -d "$WORK/$top" "$WORK/$top.sby" > "$WORK/$top.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$WORK/$top.log"; then
    echo "$NAME ($top): proved in $seconds s"
    return 0
  fi
  # PDR's trace may fail to convert, but the engine's own verdict stands.
  if grep -q -e 'DONE (FAIL' -e 'abc pdr) returned FAIL' "$WORK/$top.log"; then
    echo "$NAME ($top): counterexample after $seconds s, in $WORK/$top/engine_0"
    grep -m3 -e 'Assert failed' -e 'was asserted in frame' "$WORK/$top.log"
    VERDICT=1
    return 1
  fi
  echo "$NAME ($top): undecided after $seconds s (status $status), log in $WORK/$top.log"
  if [ $VERDICT -eq 0 ]; then
    VERDICT=2
  fi
  return 2
}

apply_patch() {
  if ! patch -s -d "$1" -p1 < "$ROOT/$2"; then
    echo "$NAME: patch does not apply"
    exit 2
  fi
}

# SOURCES
AGG_FILES="mpe_pkg.sv mpe_bf16_mul.sv mpe_bf16_round.sv mpe_fp32_add.sv mpe_bank_ram.sv mpe_agg.sv
  mpe_agg_arbiter.sv mpe_agg_buffer.sv mpe_agg_control.sv mpe_agg_fifo.sv mpe_agg_lane.sv
  mpe_agg_readback.sv mpe_agg_tags.sv macros/fakeram_256x128.sv"
REGFILE=$ROOT/rtl/macros/fakeregfile_128x64.sv

case $CASE in
  contract)
    TOP=agg_contract
    ;;
  independence)
    TOP=agg_data_independence
    ;;
  entry_contract)
    TOP=agg_entry_contract
    ;;
  bank_contract)
    TOP=agg_bank_contract
    ;;
  *)
    TOP=""
    ;;
esac

if [ -n "$TOP" ]; then
  mkdir -p "$WORK/design/rtl/macros"
  for file in $AGG_FILES; do
    cp "$ROOT/rtl/$file" "$WORK/design/rtl/$file"
  done
  if [ -n "$CHANGE" ]; then
    apply_patch "$WORK/design" "$CHANGE"
  fi
  SOURCES=""
  for file in $AGG_FILES; do
    SOURCES="$SOURCES $WORK/design/rtl/$file"
  done
  # An edge reaches edge_done nine cycles after reset, so the base case must look that far.
  ENGINE="smtbmc yices"
  DEPTH=12
  if [ "$CASE" = contract ]; then
    ENGINE="abc pdr"
  fi
  prove $TOP "$SOURCES $ROOT/tests/formal/$TOP.sv"
  exit $VERDICT
fi

if [ "$CASE" = count_contract ]; then
  # The ingress checks its link, whose credits are free here, and the macro data plays no part.
  PRELOAD="read_verilog -sv -lib $REGFILE"
  CUT="cutpoint -blackbox"
  REMOVE="a:src=*mpe_ingress.sv*"
  prove count_contract "$ROOT/rtl/mpe_pkg.sv $ROOT/rtl/mpe_ingress.sv $ROOT/rtl/mpe_count.sv \
    $ROOT/rtl/mpe_count_ram.sv $ROOT/tests/formal/count_contract.sv"
  exit $VERDICT
fi

if [ "$CASE" = readback_contract ]; then
  # The two units' own checks on their inputs are dropped, so that the proof covers any input.
  mkdir -p "$WORK/design/rtl"
  cp "$ROOT/rtl/mpe_ready_queue.sv" "$ROOT/rtl/mpe_readback.sv" "$WORK/design/rtl/"
  if [ -n "$CHANGE" ]; then
    apply_patch "$WORK/design" "$CHANGE"
  fi
  REMOVE="a:src=*mpe_ready_queue.sv* a:src=*mpe_readback.sv*"
  # A node needs five cycles from reset to its request, so the base case must look past that.
  DEPTH=8
  prove readback_contract "$ROOT/rtl/mpe_pkg.sv $WORK/design/rtl/mpe_ready_queue.sv \
    $WORK/design/rtl/mpe_readback.sv $ROOT/tests/formal/readback_contract.sv"
  exit $VERDICT
fi

if [ "$CASE" = round_contract ] || [ "$CASE" = edge_contract ]; then
  # The units' own checks on their inputs are dropped, so that the proof covers any input.
  FILES="mpe_ingress.sv mpe_count.sv mpe_count_ram.sv mpe_broadcast.sv"
  if [ "$CASE" = round_contract ]; then
    FILES="mpe_pkg.sv $FILES mpe_ready_queue.sv mpe_readback.sv"
  else
    FILES="$AGG_FILES $FILES"
  fi
  mkdir -p "$WORK/design/rtl/macros"
  SOURCES=""
  for file in $FILES; do
    cp "$ROOT/rtl/$file" "$WORK/design/rtl/$file"
    SOURCES="$SOURCES $WORK/design/rtl/$file"
  done
  if [ -n "$CHANGE" ]; then
    apply_patch "$WORK/design" "$CHANGE"
  fi
  REMOVE="a:src=*mpe_ingress.sv* a:src=*mpe_broadcast.sv* a:src=*mpe_ready_queue.sv* a:src=*mpe_readback.sv*"
  PRELOAD="read_verilog -sv -lib $REGFILE"
  CUT="cutpoint -blackbox"
  # Every cell of the partition outside its pins, input FIFO and stage control is cut.
  if [ "$CASE" = edge_contract ]; then
    for file in mpe_agg_buffer mpe_agg_tags mpe_agg_arbiter mpe_agg_readback mpe_agg_lane mpe_bf16_mul \
        mpe_fp32_add mpe_bank_ram fakeram_256x128; do
      CUT="$CUT
cutpoint a:src=*/$file.sv* t:* %i"
    done
  fi
  # Memories and flops are split into bits, so that the unread data bits drop out, and the
  # solver takes bits far faster than arrays here.
  CUT="$CUT
memory_map
simplemap t:*dff*
splitcells
opt_clean"
  # A bad patch can show only after the count walk, so its base case looks 150 cycles deep.
  DEPTH=2
  if [ -n "$CHANGE" ]; then
    DEPTH=150
  fi
  prove $CASE "$SOURCES $ROOT/tests/formal/$CASE.sv"
  exit $VERDICT
fi

# The mutated copy takes new module names, so that it can stand beside the original.
case $(grep -m1 '^+++ ' "$ROOT/$CASE") in
  *mpe_count*)
    TOPS="count_ram_miter count_miter"
    COPIED="mpe_count.sv mpe_count_ram.sv"
    SHARED="mpe_pkg.sv"
    ;;
  *mpe_ready_queue.sv*)
    TOPS=ready_queue_miter
    COPIED="mpe_ready_queue.sv"
    SHARED="mpe_pkg.sv"
    # The queue's own checks on its inputs are dropped, so that the proof covers any input.
    REMOVE="a:src=*mpe_ready_queue.sv*"
    ENGINE="abc pdr"
    ;;
  *mpe_agg_arbiter.sv*)
    TOPS=bank_miter
    COPIED="mpe_agg_arbiter.sv"
    SHARED="mpe_bank_ram.sv macros/fakeram_256x128.sv"
    PRELOAD="read_verilog -formal $ROOT/tests/formal/solver_cells.v"
    DEPTH=3
    ;;
  *mpe_agg_tags.sv*)
    TOPS=buffer_miter
    COPIED="mpe_agg_tags.sv"
    SHARED="mpe_agg_buffer.sv"
    DEPTH=3
    ;;
  *)
    TOPS=lane_miter
    COPIED="mpe_bf16_mul.sv mpe_fp32_add.sv mpe_agg_lane.sv"
    SHARED=""
    ;;
esac

mkdir -p "$WORK/mutant/rtl"
for file in $COPIED; do
  cp "$ROOT/rtl/$file" "$WORK/mutant/rtl/"
done
apply_patch "$WORK/mutant" "$CASE"
for file in $COPIED; do
  sed -i -E "s/\\b(mpe_bf16_mul|mpe_fp32_add|mpe_agg_lane|mpe_ready_queue|mpe_count|mpe_count_ram|mpe_agg_arbiter|mpe_agg_tags)\\b/\\1_mutant/g" "$WORK/mutant/rtl/$file"
done
SOURCES=""
for file in $SHARED; do
  SOURCES="$SOURCES $ROOT/rtl/$file"
done
for file in $COPIED; do
  SOURCES="$SOURCES $ROOT/rtl/$file $WORK/mutant/rtl/$file"
done

for top in $TOPS; do
  case $top in
    count_ram_miter)
      # One solver step per clock edge, so that a write on the falling edge is seen as such.
      MULTICLOCK=on
      PRELOAD="read_verilog -formal $ROOT/tests/formal/solver_cells.v"
      CUT=""
      DEPTH=6
      prove $top "$REGFILE $SOURCES $ROOT/tests/formal/$top.sv"
      ;;
    count_miter)
      # The macros are cut, and their read data is constrained as count_ram_miter proves it.
      MULTICLOCK=off
      PRELOAD="read_verilog -sv -lib $REGFILE"
      CUT="cutpoint -blackbox"
      DEPTH=4
      prove $top "$SOURCES $ROOT/tests/formal/$top.sv"
      ;;
    *)
      prove $top "$SOURCES $ROOT/tests/formal/$top.sv"
      ;;
  esac
done
exit $VERDICT
