#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# units of the requirements' table with their block RAM figures and the
# cell names that belong to them
UNITS = [
    ("RGMII MAC, FIFOs, counters", 16,
     r"port\[\d\]\.(u_egress|u_ingress\.(u_rgmii_rx|u_mac_rx|u_requests|u_verdicts))\."),
    ("Parser and tuple hash", 4, r"port\[\d\]\.u_ingress\.u_parser\."),
    ("Verdict packet buffer", 32, r"(port\[\d\]\.u_ingress\.u_buffer|u_ctx\.ports\[\d\]\.u_reorder)\."),
    ("Hot tier with coherence", 42, r"u_ctx\.(banks\[\d\]\.(?!u_bank\.(firewall|meter)\.)|intakes\[\d\]\.)"),
    ("Cold-tier fill and write-back", 12, r"u_ctx\.(u_cold|u_cold_verdicts)\."),
    ("SDRAM controller and arbiter", 4, r"u_sdram\."),
    ("Firewall or meter engine", 8, r"u_ctx\.(banks\[\d\]\.u_bank\.(firewall|meter)\.|meter\.)"),
    ("Host registers, statistics, aging", 8, r"u_(registers|qspi|supervisor)\."),
]
REQUIRED_TOTAL = 126

parser = argparse.ArgumentParser(description="DP16KD cells of synthesized netlists by unit of the requirements")
parser.add_argument("netlists", nargs="+", help="netlist JSON written by make synth")
args = parser.parse_args()

counts = []
failed = False
for path in args.netlists:
    modules = json.load(open(path))["modules"]
    tops = [m for m in modules.values() if int(m.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        sys.exit(f"{path}: expected one top module, found {len(tops)}")
    cells = [name for name, cell in tops[0]["cells"].items() if cell["type"] == "DP16KD"]
    if not cells:
        print(f"{path}: no DP16KD cell")
        failed = True

    count = {unit: 0 for unit, _, _ in UNITS}
    for name in cells:
        units = [unit for unit, _, pattern in UNITS if re.match(pattern, name)]
        if len(units) != 1:
            print(f"{path}: DP16KD {name} matches {' and '.join(units) or 'no unit'}")
            failed = True
        else:
            count[units[0]] += 1
    counts.append(count)

images = [Path(path).stem for path in args.netlists]
print(f"{'unit':36s}" + "".join(f"{image:>10s}" for image in images) + f"{'required':>10s}")
for unit, required, _ in UNITS:
    print(f"{unit:36s}" + "".join(f"{count[unit]:10d}" for count in counts) + f"{required:10d}")
print(f"{'total':36s}" + "".join(f"{sum(count.values()):10d}" for count in counts) + f"{REQUIRED_TOTAL:10d}")

sys.exit(1 if failed else 0)
