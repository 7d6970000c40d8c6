#!/bin/sh
# Twiddle unit test in both directions, then once on a corrupted expected
# file, which must fail.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/twiddle}
rtl=${UNIT_RTL:-$root/rtl}
cases=$root/tests/cases/unit_twiddle
mkdir -p "$build"

verilator --lint-only -Wall --top-module cde_twiddle "$rtl/cde_twiddle.sv" "$rtl/cde_coefficient_table.sv"

for conjugate in 0 1; do
  verilator --binary --timing --assert -j 4 --quiet --top-module tb_twiddle -GCONJUGATE=$conjugate \
    -Mdir "$build/obj$conjugate" "$root/tests/unit/twiddle/tb_twiddle.sv" \
    "$rtl/cde_twiddle.sv" "$rtl/cde_coefficient_table.sv" > "$build/build$conjugate.log" 2>&1
  "$build/obj$conjugate/Vtb_twiddle" +case="$cases" > "$build/run$conjugate.log" 2>&1
  grep -E "^twiddle|PASS" "$build/run$conjugate.log"
done

# one data bit flipped on a live sample of the first frame
mkdir -p "$build/corrupt"
cp "$cases/input.hex" "$build/corrupt/input.hex"
awk 'NR == 1000 { $0 = sprintf("%s%s", substr($0, 1, 9), substr($0, 10, 1) == "0" ? "1" : "0") } { print }' \
  "$cases/expected_forward.hex" > "$build/corrupt/expected_forward.hex"
if cmp -s "$cases/expected_forward.hex" "$build/corrupt/expected_forward.hex"; then
  echo "FAIL: the corrupted expected file could not be made"
  exit 1
fi
if "$build/obj0/Vtb_twiddle" +case="$build/corrupt" > "$build/corrupt.log" 2>&1; then
  echo "FAIL: the twiddle bench passed a corrupted expected file"
  exit 1
fi
grep -m1 "line " "$build/corrupt.log"
echo "PASS twiddle, and the bench fails on a corrupted expected file"
