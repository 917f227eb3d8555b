#!/usr/bin/env python3
"""Routed delay of every register-driven net that crosses between clocks, against its bound."""
import json
import re
import sys

routed_path, report_path, bounds_path = sys.argv[1:4]
report = json.load(open(report_path))
nets = report.get("detailed_net_timings")
if nets is None:
    sys.exit(f"{report_path}: no detailed_net_timings section")

bounds = []
for number, line in enumerate(open(bounds_path), 1):
    line = line.split("#")[0].strip()
    if not line:
        continue
    fields = line.split()
    if len(fields) != 3:
        sys.exit(f"{bounds_path}:{number}: expected 'from-clock to-clock max-ns'")
    bounds.append((re.compile(fields[0]), re.compile(fields[1]), float(fields[2])))


def clock_of(event):
    return event.split(" ", 1)[1] if " " in event else event


pairs = {}
failed = False
for net in nets:
    source = net.get("event")
    if not source or "<async>" in source:
        continue
    for endpoint in net["endpoints"]:
        target = endpoint.get("event")
        if not target or target == source or "<async>" in target:
            continue
        launch, capture = clock_of(source), clock_of(target)
        # opposite edges of one clock are timed by nextpnr itself
        if launch == capture:
            continue
        bound = next((limit for a, b, limit in bounds if a.search(launch) and b.search(capture)), None)
        delay = max(endpoint["delay"])
        key = (launch, capture)
        count, worst, worst_net, _ = pairs.get(key, (0, -1.0, "", bound))
        if delay > worst:
            worst, worst_net = delay, net["net"]
        pairs[key] = (count + 1, worst, worst_net, bound)

if not pairs:
    sys.exit("no clock crossings found in the routed design; the report cannot be right")

print("  launch -> capture                                   nets  worst ns  bound ns  result")
for (launch, capture), (count, worst, worst_net, bound) in sorted(pairs.items()):
    if bound is None:
        result = "NOT LISTED"
        failed = True
    elif worst > bound:
        result = "FAILED"
        failed = True
    else:
        result = "met"
    bound_text = f"{bound:8.2f}" if bound is not None else "       -"
    print(f"  {launch[:24]:24s} -> {capture[:24]:24s} {count:5d}  {worst:8.2f}  {bound_text}  {result}  ({worst_net})")
sys.exit(1 if failed else 0)
