#!/usr/bin/env python3
"""Fails when nextpnr promoted a clock to a global buffer but did not route it on a global line.

nextpnr-ecp5 0.11 skips, without a warning, a buffered clock that feeds a block
RAM or the PLL input once global lines 0 to 7 are taken; that clock is then
routed on general routing. The log names every promoted clock and every clock
routed on a global line, and the two lists must agree.
"""
import re
import sys

log_path = sys.argv[1]
promoted, routed = [], []
seen_promote = seen_route = False
for line in open(log_path):
    if "Promoting globals" in line:
        seen_promote = True
    if "Routing globals" in line:
        seen_route = True
    match = re.search(r"promoting clock net (\S+) to global network", line)
    if match:
        promoted.append(match.group(1))
    match = re.search(r"routing clock net (\S+) using global (\d+)", line)
    if match:
        routed.append(match.group(1).removeprefix("$glbnet$"))

if not seen_promote or not seen_route:
    sys.exit(f"{log_path}: no global promotion or global routing section in the log")
if not promoted:
    sys.exit(f"{log_path}: no promoted clock found; the log cannot be right")
missing = [net for net in promoted if net not in routed]
for net in promoted:
    print(f"  clock {net:40s} {'global line' if net in routed else 'NOT ON A GLOBAL LINE'}")
if missing:
    sys.exit(f"{log_path}: {len(missing)} promoted clock(s) left on general routing: {', '.join(missing)}")
