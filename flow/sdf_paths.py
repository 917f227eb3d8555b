#!/usr/bin/env python3
"""Worst setup path into the endpoints whose cell name matches each pattern, from nextpnr's SDF."""
import re
import sys
from collections import defaultdict

if len(sys.argv) < 3:
    sys.exit("usage: sdf_paths.py FILE.sdf PATTERN...")
sdf_path, patterns = sys.argv[1], sys.argv[2:]

# nextpnr's delays are the maximum of each triple, in ps
def worst(triple):
    return int(triple.split(":")[2]) / 1000.0

def split_pin(text):
    text = text.replace("\\", "")
    cell, pin = text.rsplit("/", 1)
    return cell, pin

CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLKR", "CLKW"}
edges = defaultdict(list)
launch = {}
setup = []
cell = None
iopath = re.compile(r"\(IOPATH (\S+) (\S+) \(([-\d:]+)\)")
interconnect = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([-\d:]+)\)")
check = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) \(([-\d:]+)\)")
instance = re.compile(r"\(INSTANCE ?(.*)\)")

with open(sdf_path) as sdf:
    for line in sdf:
        line = line.strip()
        match = instance.match(line)
        if match:
            cell = match.group(1).replace("\\", "")
            continue
        match = interconnect.match(line)
        if match:
            edges[split_pin(match.group(1))].append((split_pin(match.group(2)), worst(match.group(3)), False))
            continue
        match = iopath.match(line)
        if match:
            source, sink, delay = match.group(1), match.group(2), worst(match.group(3))
            if source in CLOCK_PINS:
                launch[(cell, sink)] = max(launch.get((cell, sink), 0.0), delay)
            else:
                edges[(cell, source)].append(((cell, sink), delay, True))
            continue
        match = check.match(line)
        if match:
            setup.append(((cell, match.group(1)), worst(match.group(3))))

if not launch or not setup:
    sys.exit(f"{sdf_path}: no clocked cells or no setup checks")

# longest arrival from every launch, in topological order
arrival = {}
previous = {}
indegree = defaultdict(int)
for source, sinks in edges.items():
    for sink, _, _ in sinks:
        indegree[sink] += 1
ready = [node for node in set(edges) | set(launch) if indegree[node] == 0]
for node, delay in launch.items():
    arrival[node] = delay
    previous[node] = None
while ready:
    node = ready.pop()
    for sink, delay, logic in edges.get(node, ()):
        if node in arrival and arrival[node] + delay > arrival.get(sink, -1.0):
            arrival[sink] = arrival[node] + delay
            previous[sink] = (node, logic)
        indegree[sink] -= 1
        if indegree[sink] == 0:
            ready.append(sink)
if any(count > 0 for count in indegree.values()):
    sys.exit(f"{sdf_path}: combinational loop, paths not ranked")

failed = False
for pattern in patterns:
    expression = re.compile(pattern)
    best = None
    for node, time in setup:
        if expression.search(node[0]) and node in arrival:
            total = arrival[node] + time
            if best is None or total > best[0]:
                best = (total, node)
    if best is None:
        print(f"{pattern}: no timed endpoint")
        failed = True
        continue
    total, node = best
    levels = 0
    step = node
    while previous.get(step):
        step, logic = previous[step]
        levels += logic
    print(f"{pattern}: {total:.2f} ns, {levels} levels, {step[0]} -> {node[0]}.{node[1]}")

sys.exit(1 if failed else 0)
