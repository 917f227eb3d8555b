#!/usr/bin/env python3
"""Setup and hold figures of one routed run, from nextpnr's JSON report and log."""
import json
import re
import sys

report_path, log_path = sys.argv[1], sys.argv[2]
report = json.load(open(report_path))
log = open(log_path).read()
failed = False

fmax = report.get("fmax")
if not fmax:
    sys.exit(f"{report_path}: no fmax section")

print("  clock                                   constraint  achieved  result")
for clock, figures in sorted(fmax.items()):
    result = "met" if figures["achieved"] >= figures["constraint"] else "FAILED"
    failed |= result != "met"
    print(f"  {clock[:40]:40s} {figures['constraint']:8.2f}  {figures['achieved']:8.2f}  {result}")

for line in log.splitlines():
    if re.search(r"unconstrained|no clock constraint", line, re.IGNORECASE):
        print(f"  unconstrained: {line.strip()}")
        failed = True

# hold from nextpnr's own analysis of the routed design, which takes the clock
# skew of every sink; it prints its count only when it finds a violation, so
# the final timing section after routing must be present for a zero to count
final = log.rsplit("Info: Routing complete.", 1)
if len(final) != 2 or "Max frequency for clock" not in final[1]:
    sys.exit(f"{log_path}: no timing section after routing")
counts = re.findall(r"^Info: (\d+) Hold/min time violations", final[1], re.MULTILINE)
violations = sum(int(count) for count in counts)
print(f"  hold (nextpnr, with clock skew): {violations} violations  {'met' if violations == 0 else 'FAILED'}")
failed |= violations > 0
for line in final[1].splitlines():
    hold = re.match(r"^Info:\s+hold\s+(\S+)\s+(\S+)\s+Source\s+(\S+)", line)
    if hold:
        print(f"  hold slack {float(hold.group(2)):6.2f} ns at {hold.group(3)}")

# worst setup path per clock
for path in report.get("critical_paths", []):
    steps = path["path"]
    total = sum(step["delay"] for step in steps)
    logic = sum(1 for step in steps if step["type"] == "logic")
    start, end = steps[0]["from"]["cell"], steps[-1]["to"]["cell"]
    print(f"  path {path['from']} -> {path['to']}: {total:.2f} ns, {logic} logic levels, {start} -> {end}")

sys.exit(1 if failed else 0)
