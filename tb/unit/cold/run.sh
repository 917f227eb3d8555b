#!/bin/bash
# usage: run.sh [seed ...]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${COLD_BUILD:-/var/cache/elkton-ct/cold}/cold_unit_test
unit=${COLD_UNIT:-$root/rtl/ctx/cold_unit.sv}
mkdir -p "$build"

# verilator 5.046 loses a fork's sync variable when it splits the test's
# initial block over several functions, so function splitting is turned off
if ! verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --Mdir "$build" --top-module cold_unit_test -o cold_unit_test -CFLAGS -O2 --output-split-cfuncs 0 \
    "$root/rtl/ct_pkg.sv" "$root/rtl/ctx/cold_request_store.sv" "$root/rtl/ctx/cold_queue.sv" \
    "$root/rtl/ctx/cold_bank_track.sv" "$root/rtl/ctx/cold_write_back.sv" "$unit" \
    "$here/cold_unit_test.sv" > "$build/build.log" 2>&1; then
  echo "FAIL build, see $build/build.log"
  exit 1
fi

failed=0
for seed in ${*:-1 2 3 4 5 6}; do
  log=$build/seed$seed.log
  "$build/cold_unit_test" +seed="$seed" > "$log" 2>&1
  if grep -q "^PASS cold_unit_test seed $seed\$" "$log"; then
    echo "PASS seed $seed"
  else
    echo "FAIL seed $seed ($(grep -m1 '^ERROR\|^FAIL' "$log" || echo "no result, see $log"))"
    failed=$((failed + 1))
  fi
done

# the meter image's judgement of written-back hot sectors
meter_build=$build/meter
mkdir -p "$meter_build"
if verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --Mdir "$meter_build" --top-module cold_unit_test -o cold_unit_test -CFLAGS -O2 --output-split-cfuncs 0 -GMETER=1 \
    "$root/rtl/ct_pkg.sv" "$root/rtl/ctx/cold_request_store.sv" "$root/rtl/ctx/cold_queue.sv" \
    "$root/rtl/ctx/cold_bank_track.sv" "$root/rtl/ctx/cold_write_back.sv" "$unit" \
    "$here/cold_unit_test.sv" > "$meter_build/build.log" 2>&1; then
  log=$meter_build/seed1.log
  "$meter_build/cold_unit_test" +seed=1 > "$log" 2>&1
  if grep -q "^PASS cold_unit_test seed 1\$" "$log"; then
    echo "PASS meter"
  else
    echo "FAIL meter ($(grep -m1 '^ERROR\|^FAIL' "$log" || echo "no result, see $log"))"
    failed=$((failed + 1))
  fi
else
  echo "FAIL meter build, see $meter_build/build.log"
  failed=$((failed + 1))
fi
[ "$failed" -eq 0 ]
