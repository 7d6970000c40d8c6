#!/bin/sh
# Corner turn unit test, then the same bench on a copy that rewrites the
# address read one cycle earlier, where the bank assertion must fire.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/ct
mkdir -p "$build"

simulate() {
  name=$1
  rtl=$2
  verilator --binary --timing --assert -j 4 --quiet --top-module tb_corner_turn \
    -Mdir "$build/$name" \
    "$root/tests/unit/ct/tb_corner_turn.sv" "$rtl" \
    "$root/rtl/cde_sram_2048x39.sv" "$root/rtl/models/fakeram7_2048x39.v" > "$build/$name.build.log" 2>&1
  "$build/$name/Vtb_corner_turn" > "$build/$name.log" 2>&1
}

lint() {
  verilator --lint-only -Wall --top-module cde_corner_turn "$root/rtl/cde_corner_turn.sv" \
    "$root/rtl/cde_sram_2048x39.sv" "$root/rtl/models/fakeram7_2048x39.v"
}

lint
simulate schedule "$root/rtl/cde_corner_turn.sv"
grep -E "corner turn:|PASS" "$build/schedule.log"

sed 's/localparam int LEAD = 64;/localparam int LEAD = 1;/' "$root/rtl/cde_corner_turn.sv" > "$build/cde_corner_turn_lead1.sv"
if ! grep -q "LEAD = 1;" "$build/cde_corner_turn_lead1.sv"; then
  echo "FAIL: the one-cycle schedule could not be made"
  exit 1
fi
if simulate lead1 "$build/cde_corner_turn_lead1.sv"; then
  echo "FAIL: the bank assertion stayed silent on a one-cycle schedule"
  exit 1
fi
if ! grep -q "one_access_per_bank" "$build/lead1.log"; then
  echo "FAIL: the one-cycle schedule failed without the bank assertion"
  cat "$build/lead1.log"
  exit 1
fi
grep -m1 "one_access_per_bank" "$build/lead1.log"
echo "PASS corner turn, and the bank assertion fires on a one-cycle schedule"
