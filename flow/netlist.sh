#!/usr/bin/env bash
set -euo pipefail
json=$1 out=$2
mkdir -p "$(dirname "$out")"

# the synthesized netlist as it stands, written as Verilog for simulation
yosys -q -l "${out%.v}.log" -p "
read_json $json
write_verilog -noattr $out
"
grep -c '^  TRELLIS_FF ' "$out" | sed 's/^/  flip-flops written: /'
