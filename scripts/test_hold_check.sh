#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
fixture="$root/tests/fixtures/hold_check"
checker="$root/flow/timing_report.py"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
errors=0

yosys -q -p "read_verilog $fixture/shift_register.v; synth_ecp5 -top shift_register -json $scratch/shift.json" || exit 1

# a 256-stage shift register, routed twice: with its clock on a global line,
# and with its clock left on general routing, where the skew between
# neighbouring stages exceeds their clock-to-q and route delay
route() {
  nextpnr-ecp5 --85k --speed 8 --package CABGA381 --json "$scratch/shift.json" --lpf "$fixture/shift_register.lpf" \
    --seed 1 --report "$scratch/$1.json" --log "$scratch/$1.log" -q $2 > /dev/null 2>&1
  echo $? > "$scratch/$1.rc"
}
route global ""
route general --no-promote-globals

if python3 "$checker" "$scratch/global.json" "$scratch/global.log" > "$scratch/global.out" 2>&1 \
    && [ "$(cat "$scratch/global.rc")" = 0 ]; then
  echo "ok    clock on a global line passes hold"
else
  echo "WRONG clock on a global line failed:"
  cat "$scratch/global.out"
  errors=$((errors + 1))
fi

if python3 "$checker" "$scratch/general.json" "$scratch/general.log" > "$scratch/general.out" 2>&1; then
  echo "WRONG clock on general routing passed hold"
  errors=$((errors + 1))
elif grep -q "hold (nextpnr, with clock skew): [1-9][0-9]* violations  FAILED" "$scratch/general.out" \
    && [ "$(cat "$scratch/general.rc")" != 0 ]; then
  echo "ok    clock on general routing fails hold: $(grep -c 'hold slack' "$scratch/general.out") paths listed"
else
  echo "WRONG clock on general routing failed for another reason:"
  cat "$scratch/general.out"
  errors=$((errors + 1))
fi

# a log cut before the routed timing section must fail
grep -v "Routing complete" "$scratch/global.log" > "$scratch/cut.log"
if python3 "$checker" "$scratch/global.json" "$scratch/cut.log" > /dev/null 2>&1; then
  echo "WRONG log without the routed timing section passed"
  errors=$((errors + 1))
else
  echo "ok    log without the routed timing section fails"
fi

[ "$errors" -eq 0 ]
