#!/bin/sh
# Response unit test, then once with one response word changed, which the
# stream check must catch.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/response}
rtl=${UNIT_RTL:-$root/rtl}
cases=$root/tests/cases/unit_response
mkdir -p "$build"

verilator --lint-only -Wall --top-module cde_response "$rtl/cde_response.sv" \
  "$rtl/cde_sram_2048x39.sv" "$rtl/models/fakeram7_2048x39.v"

verilator --binary --timing --assert -j 4 --quiet --top-module tb_response -Mdir "$build/obj" \
  "$root/tests/unit/response/tb_response.sv" "$rtl/cde_response.sv" \
  "$rtl/cde_sram_2048x39.sv" "$rtl/models/fakeram7_2048x39.v" > "$build/build.log" 2>&1
"$build/obj/Vtb_response" +case="$cases" > "$build/run.log" 2>&1
grep -E "^response|PASS" "$build/run.log"

# bin 100 loses its lowest bit
mkdir -p "$build/corrupt"
cp "$cases/input.hex" "$cases/expected.hex" "$build/corrupt/"
awk 'NR == 102 { $0 = substr($0, 1, 7) substr("1032547698badcfe", index("0123456789abcdef", substr($0, 8, 1)), 1) } { print }' \
  "$cases/response.hex" > "$build/corrupt/response.hex"
if cmp -s "$cases/response.hex" "$build/corrupt/response.hex"; then
  echo "FAIL: the corrupted response could not be made"
  exit 1
fi
if "$build/obj/Vtb_response" +case="$build/corrupt" > "$build/corrupt.log" 2>&1; then
  echo "FAIL: the response bench passed a changed response word"
  exit 1
fi
grep -m1 "line " "$build/corrupt.log"
echo "PASS response, and the bench fails on a changed response word"
