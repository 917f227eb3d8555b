#!/usr/bin/env bash
set -euo pipefail
unit=$1 out=$2 seeds=$3 meter=${4:-0}
mkdir -p "$out"

# 125 MHz leaves a third of margin on the context clock, 166.67 MHz on a
# receive clock
freq=125

# the context core is timed with a stand-in for the cold-tier unit, whose own
# paths would otherwise lead every report; the unit is timed alone as well
case "$unit" in
  bank)
    sources="rtl/ct_pkg.sv rtl/ctx/ecp5_blackbox.sv rtl/ctx/entry_ram.sv rtl/ctx/firewall_engine.sv"
    sources="$sources rtl/ctx/meter_policer.sv rtl/ctx/meter_engine.sv rtl/ctx/bank.sv" ;;
  cold_unit)
    sources="rtl/ct_pkg.sv $(ls rtl/lib/*.sv rtl/ctx/*.sv | tr '\n' ' ')" ;;
  ctx_core)
    python3 flow/stand_in.py rtl/ctx/cold_unit.sv cold_unit "$out/cold_unit_stand_in.sv"
    sources="rtl/ct_pkg.sv $(ls rtl/lib/*.sv rtl/ctx/*.sv | grep -v '/cold_unit.sv$' | tr '\n' ' ') $out/cold_unit_stand_in.sv" ;;
  parser)
    sources="rtl/ct_pkg.sv rtl/port/parser.sv"
    freq=166.67 ;;
  *)
    echo "ooc: unknown unit $unit (bank, cold_unit, ctx_core, parser)" >&2; exit 2 ;;
esac

yosys -q -l "$out/$unit.synth.log" -p "read_slang -D SYNTHESIS --top $unit -G METER=$meter $sources
  synth_ecp5 -nowidelut -top $unit -json $out/$unit.json
  tee -o $out/$unit.stat stat"
grep -E "Number of cells|LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C|MULT18" "$out/$unit.stat" || true

for seed in $seeds; do
  ( set +e
    nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context --json "$out/$unit.json" --freq $freq \
      --placer static --router router1 --seed "$seed" --report "$out/$unit.seed$seed.report.json" \
      --sdf "$out/$unit.seed$seed.sdf" \
      --log "$out/$unit.seed$seed.log" -q > /dev/null 2>&1
    echo $? > "$out/$unit.seed$seed.rc" ) &
done
wait

status=0
for seed in $seeds; do
  echo "$unit seed $seed: nextpnr exit $(cat "$out/$unit.seed$seed.rc")"
  grep -E "^(Info|ERROR): Max frequency for clock" "$out/$unit.seed$seed.log" | sed -n '1p;$p' | sed -E 's/^(Info|ERROR): /  /'
  python3 flow/timing_report.py "$out/$unit.seed$seed.report.json" "$out/$unit.seed$seed.log" || status=1
  [ "$(cat "$out/$unit.seed$seed.rc")" = 0 ] || status=1
done
exit $status
