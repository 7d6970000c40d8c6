#!/bin/sh
# Unit tests of the frame control, the output stage and the registers, each
# followed by a broken copy of its unit that the bench must fail.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/control
mkdir -p "$build"
rtl=$root/rtl
jobs=${JOBS:-4}

# package constants that one unit alone leaves unused are no finding here
lint() {
  verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM -I"$rtl" "$rtl/cde_pkg.sv" "$rtl/models/ICGx1_ASAP7_75t_R.sv" \
    "$rtl/cde_reset_sync.sv" "$rtl/cde_clock_gate.sv" "$rtl/cde_frame_control.sv" \
    "$rtl/cde_output_stage.sv" "$rtl/cde_registers.sv" "$rtl/cde_core_registers.sv" \
    --top-module "$1"
}

# simulate NAME BENCH FILES...
simulate() {
  name=$1
  bench=$2
  shift 2
  # one output file, because the simulator's split build loses fork state
  verilator --binary --timing --assert --timescale 1ns/1ps -j "$jobs" --quiet --output-split 0 \
    --output-split-cfuncs 0 -I"$rtl" \
    --top-module "$bench" -Mdir "$build/$name" "$rtl/cde_pkg.sv" "$@" \
    "$root/tests/unit/control/$bench.sv" > "$build/$name.build.log" 2>&1
  "$build/$name/V$bench" > "$build/$name.log" 2>&1
}

# broken NAME FILE EXPRESSION: a copy of FILE with one rule broken
broken() {
  sed "$3" "$rtl/$2" > "$build/$1.sv"
  if cmp -s "$rtl/$2" "$build/$1.sv"; then
    echo "FAIL: the broken copy $1 could not be made"
    exit 1
  fi
}

# expect_failure NAME BENCH FILES...
expect_failure() {
  if simulate "$@"; then
    echo "FAIL: $2 passed the broken copy $1"
    exit 1
  fi
  if ! grep -q "FAIL" "$build/$1.log"; then
    echo "FAIL: $2 stopped on the broken copy $1 without a check failing"
    cat "$build/$1.log"
    exit 1
  fi
  echo "$2 rejects $1: $(grep -m1 -E 'errors|FAIL' "$build/$1.log")"
}

for unit in cde_frame_control cde_output_stage cde_registers cde_core_registers cde_reset_sync cde_clock_gate; do
  lint $unit
done

simulate frame tb_frame_control "$rtl/cde_frame_control.sv"
grep -E "frame control:|PASS" "$build/frame.log"
simulate output tb_output_stage "$rtl/cde_output_stage.sv"
grep -E "output stage:|PASS" "$build/output.log"
registers_files="$rtl/models/ICGx1_ASAP7_75t_R.sv $rtl/cde_reset_sync.sv $rtl/cde_clock_gate.sv"
# shellcheck disable=SC2086
simulate registers tb_registers $registers_files "$rtl/cde_registers.sv" "$rtl/cde_core_registers.sv"
grep -E "registers:|PASS" "$build/registers.log"

broken frame_drain5 cde_frame_control.sv 's/DRAIN_FRAMES = 6;/DRAIN_FRAMES = 5;/'
expect_failure frame_drain5 tb_frame_control "$build/frame_drain5.sv"
broken output_keep_all cde_output_stage.sv 's/assign keep = live_rounded & (position >= overlap);/assign keep = live_rounded;/'
expect_failure output_keep_all tb_output_stage "$build/output_keep_all.sv"
broken registers_clear_wins cde_core_registers.sv 's/sticky <= (sticky & ~clear_mask) | events;/sticky <= (sticky | events) \& ~clear_mask;/'
# shellcheck disable=SC2086
expect_failure registers_clear_wins tb_registers $registers_files "$rtl/cde_registers.sv" "$build/registers_clear_wins.sv"
# the core end acting during a cfg reset, a request kept through a core reset,
# and a reset released one edge early
broken registers_pending_in_cfg_reset cde_core_registers.sv \
  's/assign pending = (request_toggle != acknowledge_toggle) & cfg_rst_n;/assign pending = request_toggle != acknowledge_toggle;/'
# shellcheck disable=SC2086
expect_failure registers_pending_in_cfg_reset tb_registers $registers_files "$rtl/cde_registers.sv" \
  "$build/registers_pending_in_cfg_reset.sv"
broken registers_request_kept cde_registers.sv 's/if (!rst_n || !core_rst_n) begin/if (!rst_n) begin/'
# shellcheck disable=SC2086
expect_failure registers_request_kept tb_registers "$rtl/models/ICGx1_ASAP7_75t_R.sv" "$rtl/cde_reset_sync.sv" \
  "$rtl/cde_clock_gate.sv" "$build/registers_request_kept.sv" "$rtl/cde_core_registers.sv"
broken reset_released_early cde_reset_sync.sv 's/: aligned\[1\];/: aligned[0];/'
expect_failure reset_released_early tb_registers "$rtl/models/ICGx1_ASAP7_75t_R.sv" "$build/reset_released_early.sv" \
  "$rtl/cde_clock_gate.sv" "$rtl/cde_registers.sv" "$rtl/cde_core_registers.sv"

# whole engine on every model case, then with broken output rounding
engine_files=$(ls "$rtl"/cde_*.sv | grep -v -e cde_pkg.sv -e cde_output_stage.sv)
# shellcheck disable=SC2086
simulate engine tb_engine_smoke "$rtl"/models/*.v "$rtl"/models/*.sv $engine_files "$rtl/cde_output_stage.sv"
for case_dir in "$root"/tests/cases/*/; do
  if [ ! -f "$case_dir/params.hex" ]; then
    continue
  fi
  blocks=$(printf '%d' "0x$(sed -n 4p "$case_dir/params.hex")")
  log=$build/engine_$(basename "$case_dir").log
  if ! "$build/engine/Vtb_engine_smoke" +cases="$case_dir" +blocks="$blocks" > "$log" 2>&1; then
    grep -E "engine smoke|FAIL" "$log" || tail -5 "$log"
    echo "FAIL: engine on $(basename "$case_dir")"
    exit 1
  fi
  echo "$(basename "$case_dir"), $blocks blocks: $(grep -E 'latency_cycles' "$log"), $(grep -m1 'engine smoke:' "$log")"
done
broken engine_rounding cde_output_stage.sv 's/+ (WIDTH - 5)'"'"'(1)/+ (WIDTH - 5)'"'"'(0)/'
# shellcheck disable=SC2086
expect_failure engine_rounding tb_engine_smoke "$rtl"/models/*.v "$rtl"/models/*.sv $engine_files "$build/engine_rounding.sv"

echo "PASS control unit tests"
