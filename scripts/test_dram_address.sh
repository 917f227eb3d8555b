#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
fixture="$root/tests/fixtures/dram_address"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
cells="$(yosys-config --datdir)/ecp5/cells_sim.v"
errors=0

# one synthesized netlist of 2-, 4- and 8-word memories
yosys -q -p "read_verilog $fixture/shallow_memories.v; synth_ecp5 -top shallow_memories -json $scratch/netlist.json" || exit 1

netlist_verilog() {
    yosys -q -p "read_json $1; rename shallow_memories $2; write_verilog -noattr $3" || exit 1
}

compare() {
    label=$1 verdict=$2 rewritten=$3
    netlist_verilog "$scratch/netlist.json" shallow_before "$scratch/before.v"
    netlist_verilog "$rewritten" shallow_after "$scratch/after.v"
    iverilog -g2012 -o "$scratch/sim" -DNO_INCLUDES -I "$(dirname "$cells")" "$cells" "$scratch/before.v" "$scratch/after.v" \
        "$fixture/compare_tb.v" > "$scratch/build.log" 2>&1 || { echo "WRONG $label: build failed"; head -20 "$scratch/build.log"; errors=$((errors + 1)); return; }
    vvp -n "$scratch/sim" > "$scratch/sim.log" 2>&1
    if grep -q "^PASS$" "$scratch/sim.log"; then result=equal; else result=different; fi
    if [ "$result" = "$verdict" ]; then
        echo "ok    $label: $result"
    else
        echo "WRONG $label: $result"
        head -5 "$scratch/sim.log"
        errors=$((errors + 1))
    fi
}

# the rewrite must leave the netlist's behaviour unchanged and remove every constant address pin
python3 "$root/flow/dram_address.py" "$scratch/netlist.json" "$scratch/rewritten.json" || errors=$((errors + 1))
python3 - "$scratch/netlist.json" "$scratch/rewritten.json" <<'PY' || errors=$((errors + 1))
import json, sys
def constant_pins(path):
    cells = json.load(open(path))["modules"]["shallow_memories"]["cells"].values()
    rams = [c for c in cells if c["type"] == "TRELLIS_DPR16X4"]
    return len(rams), sum(isinstance(b, str) for c in rams for p in ("RAD", "WAD") for b in c["connections"][p])
rams, before = constant_pins(sys.argv[1])
_, after = constant_pins(sys.argv[2])
if rams == 0 or before == 0 or after != 0:
    print("WRONG constant address pins: %d RAMs, %d before, %d after" % (rams, before, after))
    sys.exit(1)
print("ok    constant address pins: %d RAMs, %d before, none after" % (rams, before))
PY
compare "rewritten netlist against synthesis" equal "$scratch/rewritten.json"

# a rewrite of the read port alone must be caught by the comparison
python3 - "$scratch/netlist.json" "$scratch/read_only.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for cell in design["modules"]["shallow_memories"]["cells"].values():
    if cell["type"] == "TRELLIS_DPR16X4":
        read = cell["connections"]["RAD"]
        used = [b for b in read if not isinstance(b, str)]
        cell["connections"]["RAD"] = [used[i % len(used)] if isinstance(b, str) else b for i, b in enumerate(read)]
json.dump(design, open(sys.argv[2], "w"))
PY
compare "read port rewritten alone" different "$scratch/read_only.json"

[ "$errors" -eq 0 ]
