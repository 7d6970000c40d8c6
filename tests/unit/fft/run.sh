#!/bin/sh
# 64-point FFT unit test in all four configurations, then the same bench on a
# copy of the rotator with the sign of the sine flipped in one product (in
# either form of the product), which must fail.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/fft}
rtl=${UNIT_RTL:-$root/rtl}
mkdir -p "$build"
sources="$rtl/cde_fft64.sv $rtl/cde_sdf_butterfly.sv $rtl/cde_j_multiplier.sv \
  $rtl/cde_w8_multiplier.sv $rtl/cde_marker_delay.sv"

simulate() {
  name=$1
  rotator=$2
  inverse=$3
  rotators=$4
  verilator --binary --timing --assert -j 4 --quiet --top-module cde_fft64_tb \
    -GINVERSE="$inverse" -GROTATORS="$rotators" -Mdir "$build/$name" \
    "$root/tests/unit/fft/cde_fft64_tb.sv" $sources "$rotator" > "$build/$name.build.log" 2>&1 || return 2
  (cd "$root" && "$build/$name/Vcde_fft64_tb" +verilator+error+limit+100000) > "$build/$name.log" 2>&1
}

status=0
for inverse in 0 1; do
  verilator --lint-only -Wall --quiet --top-module cde_fft64 -GINVERSE=$inverse -GROTATORS=1 $sources "$rtl/cde_rotator.sv" || status=1
  verilator --lint-only -Wall --quiet --top-module cde_fft64 -GINVERSE=$inverse -GROTATORS=2 $sources "$rtl/cde_rotator.sv" || status=1
done

for inverse in 0 1; do
  for rotators in 1 2; do
    name=inverse${inverse}_rotators${rotators}
    simulate "$name" "$rtl/cde_rotator.sv" $inverse $rotators
    result=$?
    grep -E "^fft64|PASS|FAIL" "$build/$name.log" || echo "FAIL fft64 $name: no result (see $build/$name.build.log)"
    [ $result -eq 0 ] || status=1
  done
done

sed -e 's/real_term <= b \* cosine_minus_sine;/real_term <= b * cosine_plus_sine;/' \
  -e 's/assign real_weight = cosine_minus_sine;/assign real_weight = cosine_plus_sine;/' \
  "$rtl/cde_rotator.sv" > "$build/cde_rotator_flipped.sv"
if cmp -s "$rtl/cde_rotator.sv" "$build/cde_rotator_flipped.sv"; then
  echo "FAIL: the flipped rotator could not be made"
  exit 1
fi
if simulate flipped "$build/cde_rotator_flipped.sv" 0 1; then
  echo "FAIL: the bench passed a rotator with a flipped product sign"
  exit 1
fi
if ! grep -q "FAIL fft64" "$build/flipped.log"; then
  echo "FAIL: the flipped rotator did not run to a result"
  exit 1
fi
grep -o "FAIL fft64 .*" "$build/flipped.log" | sed 's/^/flipped rotator: /'

[ $status -eq 0 ] && echo "PASS fft64 unit test"
exit $status
