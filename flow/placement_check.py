#!/usr/bin/env python3
import argparse
import json
import re
import sys


def fail(label, message):
    print("placement %s: FAIL: %s" % (label, message))
    sys.exit(1)


def read_placement(path, label):
    regions, confines, fixed = {}, [], {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            try:
                if fields[0] == "region" and len(fields) == 6 and fields[1] not in regions:
                    regions[fields[1]] = tuple(int(value) for value in fields[2:])
                    continue
            except ValueError:
                pass
            if fields[0] == "confine" and len(fields) == 3:
                confines.append((fields[2], fields[1]))
            elif fields[0] == "fix" and len(fields) == 3:
                fixed[fields[1]] = fields[2]
            else:
                fail(label, "%s:%d: cannot read %r" % (path, number, line))
    if not fixed or not regions or not confines:
        fail(label, "%s holds no fixed cells, regions or confined prefixes" % path)
    for prefix, region in confines:
        if region not in regions:
            fail(label, "%s: prefix %s names no region %s" % (path, prefix, region))
    confines.sort(key=lambda rule: -len(rule[0]))
    return regions, confines, fixed


def main():
    parser = argparse.ArgumentParser(description="check a routed design against the shell placement")
    parser.add_argument("placement")
    parser.add_argument("routed")
    parser.add_argument("--label", default="", help="name of the run in the summary, such as 'seed 2'")
    parser.add_argument("--netlist", action="store_true",
                        help="the design is the synthesized netlist; check only that it holds the fixed cells")
    arguments = parser.parse_args()
    label = arguments.label or arguments.routed

    regions, confines, fixed = read_placement(arguments.placement, label)
    with open(arguments.routed) as file:
        design = json.load(file)

    if arguments.netlist:
        tops = [m for m in design.get("modules", {}).values()
                if m.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
        if len(tops) != 1:
            fail(label, "%s: expected one top module" % arguments.routed)
        # I/O cells and global buffers are named by nextpnr at packing
        named = [name for name in fixed if "$" not in name]
        absent = sorted(name for name in named if name not in tops[0]["cells"])
        status = "PASS" if named and not absent else "FAIL"
        print("placement %s: %s: %d of %d fixed cells in the netlist, %d more named at packing"
              % (label, status, len(named) - len(absent), len(named), len(fixed) - len(named)))
        for name in absent[:20]:
            print("  missing " + name)
        sys.exit(0 if status == "PASS" else 1)

    modules = list(design.get("modules", {}).values())
    if len(modules) != 1 or not modules[0].get("cells"):
        fail(label, "%s: expected one routed module with cells" % arguments.routed)
    cells = modules[0]["cells"]

    def site(name):
        bel = cells[name].get("attributes", {}).get("NEXTPNR_BEL")
        match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if not match:
            fail(label, "%s has no readable site (%r)" % (name, bel))
        return bel, int(match.group(1)), int(match.group(2))

    # fixed cells
    missing = sorted(name for name in fixed if name not in cells)
    moved = []
    for name, bel in sorted(fixed.items()):
        if name in cells and site(name)[0] != bel:
            moved.append("%s at %s, fixed at %s" % (name, site(name)[0], bel))

    # a LUT held in the slice of a fixed flip-flop goes where the flip-flop is
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name
    held = set()
    for name in fixed:
        if name in cells and cells[name]["type"] == "TRELLIS_FF":
            for bit in cells[name].get("connections", {}).get("DI", []):
                if isinstance(bit, int) and bit in driver:
                    held.add(driver[bit])

    # confined cells
    confined, outside = 0, []
    for name in sorted(cells):
        if name in fixed or name in held:
            continue
        region = next((region for prefix, region in confines if name.startswith(prefix)), None)
        if region is None:
            continue
        bel, x, y = site(name)
        confined += 1
        x0, y0, x1, y1 = regions[region]
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            outside.append("%s at %s, outside %s" % (name, bel, region))
    if confined == 0:
        fail(label, "no confined cell found in %s" % arguments.routed)

    status = "PASS" if not (missing or moved or outside) else "FAIL"
    print("placement %s: %s: %d fixed cells, %d moved, %d missing; %d confined cells, %d outside their regions"
          % (label, status, len(fixed), len(moved), len(missing), confined, len(outside)))
    for line in (["missing " + name for name in missing] + ["moved " + text for text in moved]
                 + ["outside " + text for text in outside])[:20]:
        print("  " + line)
    sys.exit(0 if status == "PASS" else 1)


if __name__ == "__main__":
    main()
