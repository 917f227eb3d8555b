#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
checker="$root/flow/ram_units.py"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
errors=0

# netlist with one top module holding the named cells, each a DP16KD unless
# it is given as NAME:TYPE
netlist() {
    python3 - "$scratch/$1.json" "$@" <<'PY'
import json, sys
cells = {}
for item in sys.argv[3:]:
    name, _, kind = item.partition(":")
    cells[name] = {"type": kind or "DP16KD", "connections": {}}
top = {"attributes": {"top": "00000000000000000000000000000001"}, "cells": cells}
json.dump({"modules": {"elkton_ct_top": top}}, open(sys.argv[1], "w"))
PY
}

netlist good "port[0].u_ingress.u_buffer.u_memory.bit_block[0].ram" \
    "u_ctx.banks[3].u_bank.u_ram.block[18].ram" "u_ctx.banks[0].u_bank.meter.u_engine.ram" \
    "u_ctx.meter.u_registers.u_queue.memory.0.0" "u_registers.u_statistics.lane[0].live.0.0" \
    "u_ctx.banks[0].u_bank.u_ram.block[0].lut:LUT4"
if python3 "$checker" "$scratch/good.json" > "$scratch/good.out" 2>&1 \
        && grep -q "Hot tier with coherence *1 *42" "$scratch/good.out" \
        && grep -q "Firewall or meter engine *2 *8" "$scratch/good.out" \
        && grep -q "total *5 *126" "$scratch/good.out"; then
    echo "ok    every cell in its unit passes"
else
    echo "WRONG every cell in its unit:"
    cat "$scratch/good.out"
    errors=$((errors + 1))
fi

netlist unmatched "u_sdram.u_read_fifo.memory.0.0" "u_ctx.u_spare.memory.0.0"
if python3 "$checker" "$scratch/unmatched.json" > "$scratch/unmatched.out" 2>&1; then
    echo "WRONG a cell outside every unit passed"
    errors=$((errors + 1))
elif grep -q "u_ctx.u_spare.memory.0.0 matches no unit" "$scratch/unmatched.out"; then
    echo "ok    a cell outside every unit fails"
else
    echo "WRONG a cell outside every unit failed for another reason:"
    cat "$scratch/unmatched.out"
    errors=$((errors + 1))
fi

netlist empty "u_sdram.u_io.data_cell[0].u_oddr:ODDRX1F"
if python3 "$checker" "$scratch/empty.json" > "$scratch/empty.out" 2>&1; then
    echo "WRONG a netlist without DP16KD passed"
    errors=$((errors + 1))
elif grep -q "no DP16KD cell" "$scratch/empty.out"; then
    echo "ok    a netlist without DP16KD fails"
else
    echo "WRONG a netlist without DP16KD failed for another reason:"
    cat "$scratch/empty.out"
    errors=$((errors + 1))
fi

[ "$errors" -eq 0 ]
