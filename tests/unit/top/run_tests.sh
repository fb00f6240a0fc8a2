#!/usr/bin/env bash
set -uo pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${UNIT_OUT:-$ROOT/build/unit/top}
CELLS=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
SEEDS=${UNIT_SEEDS:-1 2 3 4 5 6}
RTL=${UNIT_RTL:-$ROOT/rtl}
LIMIT=${UNIT_TIME_LIMIT:-600}
# The simulator compiles and runs each test at once, called as UNIT_SIM -f LIST --top TB +ARGS,
# and make names it. UNIT_SIM=verilator builds each testbench with Verilator and runs the program instead.
SIM=${UNIT_SIM:?UNIT_SIM names no simulator}

if [ ! -f "$CELLS" ]; then
  echo "cell models not found: $CELLS"
  exit 1
fi
if [ -z "${SEEDS// /}" ]; then
  echo "no seeds in UNIT_SEEDS"
  exit 1
fi
mkdir -p "$OUT" || exit 1

passed=0
failed=0

# A missing source fails the test that reads it, in either simulator.
build() {
  local tb=$1
  shift
  local list=$OUT/$tb.f
  printf '%s\n' "$RTL/ufd_pkg.sv" "$@" "$HERE/$tb.sv" > "$list"
  echo "-v $CELLS" >> "$list"
  if [ "$SIM" = verilator ]; then
    rm -rf "$OUT/obj_$tb"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --top-module "$tb" -Mdir "$OUT/obj_$tb" -f "$list" > "$OUT/$tb.build.log" 2>&1 \
      || echo "build of $tb failed, see $OUT/$tb.build.log"
  fi
}

# A test passes when its testbench exits 0 within LIMIT seconds and prints PASS. A case that could not be
# written fails it.
run() {
  local name=$1
  local tb=$2
  shift 2
  local log=$OUT/$name.log
  local status=0
  if [ "$SIM" = verilator ]; then
    timeout "$LIMIT" "$OUT/obj_$tb/V$tb" "$@" > "$log" 2>&1 || status=$?
  else
    timeout "$LIMIT" $SIM -f "$OUT/$tb.f" --top "$tb" "$@" > "$log" 2>&1 || status=$?
  fi
  if [ $status -eq 0 ] && grep -q "^PASS" "$log"; then
    passed=$((passed + 1))
    grep "^PASS" "$log"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status, see $log)"
  fi
}

fail_case() {
  failed=$((failed + 1))
  echo "FAIL $1 (its case could not be written, see $2)"
}

# ROUND ASSEMBLER
build tb_round_assembler "$RTL/ufd_clock_gate.sv" "$RTL/ufd_stream_in.sv" "$RTL/ufd_round_assembler.sv"
assembler() {
  local name=$1
  local case=$OUT/assembler/$2
  shift 2
  rm -rf "$case"
  if python3 "$HERE/assembler_cases.py" "$case" "$@" > "$OUT/$name.case.log" 2>&1; then
    run "$name" tb_round_assembler "+case=$case"
  else
    fail_case "$name" "$OUT/$name.case.log"
  fi
}
assembler assembler_directed directed --directed
assembler assembler_far far --far
for seed in $SEEDS; do
  assembler "assembler_seed$seed" "seed$seed" --seed "$seed"
done

# SEQUENCER
build tb_sequencer "$RTL/ufd_sequencer.sv"
for seed in $SEEDS; do
  run "sequencer_seed$seed" tb_sequencer "+seed=$seed"
done

# CORRECTION STREAM
build tb_corr_out "$RTL/ufd_clock_gate.sv" "$RTL/ufd_corr_out.sv"
for seed in $SEEDS; do
  run "corr_out_seed$seed" tb_corr_out "+seed=$seed"
done

# SPINE
build tb_spine_top "$RTL/ufd_clock_gate.sv" "$RTL/ufd_spine_top.sv"
rm -f "$OUT/spine/flip_table.hex"
if python3 "$HERE/flip_table.py" "$OUT/spine/flip_table.hex" > "$OUT/spine.case.log" 2>&1; then
  run spine tb_spine_top "+table=$OUT/spine/flip_table.hex"
else
  fail_case spine "$OUT/spine.case.log"
fi

# ROUND TAGS AND FRAME
build tb_frame "$RTL/ufd_clock_gate.sv" "$RTL/ufd_round_tags.sv" "$RTL/ufd_frame.sv"
for seed in $SEEDS; do
  run "frame_seed$seed" tb_frame "+seed=$seed"
done

# RING SEGMENT
build tb_ring_top "$RTL/ufd_clock_gate.sv" "$RTL/ufd_sync.sv" "$RTL/ufd_sram_256x128.sv" "$ROOT/sim/fakeram_256x128.v" \
  "$RTL/ufd_ring_top.sv"
run ring tb_ring_top

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
