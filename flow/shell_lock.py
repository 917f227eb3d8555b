#!/usr/bin/env python3
import argparse
import json
import re
import sys

# shell units by cell name prefix; the longest matching prefix decides
UNITS = [
    ("port0", ["port[0].u_ingress.", "port[0].u_egress."]),
    ("port1", ["port[1].u_ingress.", "port[1].u_egress."]),
    ("port2", ["port[2].u_ingress.", "port[2].u_egress."]),
    ("port3", ["port[3].u_ingress.", "port[3].u_egress."]),
    ("sdram", ["u_sdram.", "sdram_"]),
    ("host", ["u_qspi.", "u_qspi_clock_buffer", "u_registers.", "qspi_", "host_", "mdc_", "mdio_"]),
    ("supervisor", ["u_clocks.", "u_resets.", "u_supervisor.", "heartbeat_", "phy", "osc_reset",
                    "pll_locked_status", "board_reset_n"]),
]

# parsers are variant logic, confined but never fixed, to the tiles that
# they took in the routed design, beside their input registers and request
# FIFOs. With --parsers-beside-pins each is confined to the columns beside
# its receive pins instead, the two ports of one side sharing the rows
# between their pins
PARSERS = [("parser%d" % port, ["port[%d].u_ingress.u_parser." % port]) for port in range(4)]
PARSER_COLUMNS = 40
PARSER_ROWS = 24

IO_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL")
MACRO_PORTS = ("FCI", "FCO", "OFX", "FXA", "FXB", "F1", "WAD0", "WD0", "WRE")
MARGIN = 2
GRID = (126, 95)


def fail(message):
    print("shell lock: FAIL: " + message)
    sys.exit(1)


def unit_of(name, rules):
    best, length = None, -1
    for unit, prefixes in rules:
        for prefix in prefixes:
            if name.startswith(prefix) and len(prefix) > length:
                best, length = unit, len(prefix)
    return best


def location(name, cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        fail("%s (%s) has no site in the routed design" % (name, cell["type"]))
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        fail("%s: cannot read site %s" % (name, bel))
    return bel, int(match.group(1)), int(match.group(2))


def connected(cell, port):
    return any(isinstance(bit, int) for bit in cell.get("connections", {}).get(port, []))


def main():
    parser = argparse.ArgumentParser(description="write the shell placement from a routed design")
    parser.add_argument("routed")
    parser.add_argument("commit")
    parser.add_argument("seed")
    parser.add_argument("output")
    parser.add_argument("--netlist", help="synthesized netlist that must hold every fixed cell")
    parser.add_argument("--parsers-beside-pins", action="store_true",
                        help="confine each parser beside its receive pins, not to its routed tiles")
    arguments = parser.parse_args()

    with open(arguments.routed) as file:
        design = json.load(file)
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1 or not modules[0].get("cells"):
        fail("%s: expected one routed module with cells" % arguments.routed)
    cells = modules[0]["cells"]

    # net drivers, to find the LUT that feeds each flip-flop
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name

    rules = UNITS + PARSERS
    units = [unit for unit, _ in rules]
    fixed = {}
    counts = {"alone": 0, "paired": 0, "macro": 0, "ram": 0, "io": 0}
    tiles = {}
    for name, cell in sorted(cells.items()):
        kind = cell["type"]
        unit = unit_of(name, rules)
        if kind in IO_TYPES:
            fixed[name] = location(name, cell)[0]
            counts["io"] += 1
            continue
        if unit is None:
            continue
        bel, x, y = location(name, cell)
        tiles.setdefault(unit, set()).add((x, y))
        if unit.startswith("parser"):
            continue
        if kind == "DP16KD":
            fixed[name] = bel
            counts["ram"] += 1
        elif kind == "TRELLIS_FF":
            if not re.fullmatch(r"X\d+/Y\d+/SLICE[A-D]\.FF[01]", bel):
                fail("%s: flip-flop site %s is not in a slice" % (name, bel))
            data = [bit for bit in cell["connections"].get("DI", []) if isinstance(bit, int)]
            if not data:
                fixed[name] = bel
                counts["alone"] += 1
            elif any(connected(cells[driver[data[0]]], port) for port in MACRO_PORTS):
                # nextpnr cannot hold one member of a carry or wide-LUT macro while the rest moves
                counts["macro"] += 1
            else:
                fixed[name] = bel
                counts["paired"] += 1

    unreadable = [name for name in fixed if re.search(r"[\s#]", name)]
    if unreadable:
        fail("cell name %r cannot be written to the placement file" % unreadable[0])

    missing = [unit for unit in units if unit not in tiles]
    if missing:
        fail("no cells found for %s" % " ".join(missing))

    pins = {}
    for name, cell in cells.items():
        match = re.match(r"rgmii(\d)_(rxc|rx_ctl|rxd)", name)
        if match and cell["type"] == "TRELLIS_IO":
            pins.setdefault(int(match.group(1)), []).append(location(name, cell)[1:])
    boxes = {}
    for port in range(4):
        if len(pins.get(port, [])) != 6:
            fail("port %d: expected 6 receive pins, found %d" % (port, len(pins.get(port, []))))
        columns = {x for x, _ in pins[port]}
        if len(columns) != 1 or columns.pop() not in (0, GRID[0]):
            fail("port %d: receive pins are not on one side edge" % port)
    for port in range(4):
        side = pins[port][0][0]
        rows = [y for _, y in pins[port]]
        low, high = min(rows) - PARSER_ROWS, max(rows) + PARSER_ROWS
        for other in range(4):
            if other != port and pins[other][0][0] == side:
                other_rows = [y for _, y in pins[other]]
                if min(other_rows) > max(rows):
                    high = min(high, (max(rows) + min(other_rows)) // 2)
                elif max(other_rows) < min(rows):
                    low = max(low, (max(other_rows) + min(rows)) // 2 + 1)
                else:
                    fail("ports %d and %d share receive pin rows" % (port, other))
        x0, x1 = (1, PARSER_COLUMNS) if side == 0 else (GRID[0] - PARSER_COLUMNS, GRID[0] - 1)
        boxes["parser%d" % port] = (x0, max(1, low), x1, min(GRID[1] - 1, high))
    if not arguments.parsers_beside_pins:
        boxes = {}

    if arguments.netlist:
        with open(arguments.netlist) as file:
            netlist = json.load(file)
        tops = [m for m in netlist["modules"].values()
                if m.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
        if len(tops) != 1:
            fail("%s: expected one top module" % arguments.netlist)
        # I/O cells and global buffers are named by nextpnr at packing
        absent = [name for name in fixed if name not in tops[0]["cells"] and "$" not in name]
        if absent:
            fail("%d fixed cells are not in %s, first %s" % (len(absent), arguments.netlist, absent[0]))

    with open(arguments.output, "w") as file:
        file.write("# generated by flow/shell_lock.py from the routed firewall image of commit %s, seed %s; "
                   "regenerate rather than edit\n" % (arguments.commit, arguments.seed))
        file.write("# %d cells fixed: %d flip-flops alone, %d flip-flops with the LUT that feeds them, "
                   "%d block RAMs, %d I/O cells, global buffers and PLL\n"
                   % (len(fixed), counts["alone"], counts["paired"], counts["ram"], counts["io"]))
        file.write("# %d flip-flops packed into carry or wide-LUT macros are confined, not fixed\n" % counts["macro"])
        if boxes:
            file.write("# region name x0 y0 x1 y1: a shell unit's tiles in the routed design widened by %d tiles, a "
                       "parser's the %d columns beside its receive pins and %d rows each way\n"
                       % (MARGIN, PARSER_COLUMNS, PARSER_ROWS))
        else:
            file.write("# region name x0 y0 x1 y1: the tiles of each unit and parser in the routed design, widened by "
                       "%d tiles\n" % MARGIN)
        for unit in units:
            if unit in boxes:
                file.write("region %s %d %d %d %d\n" % ((unit,) + boxes[unit]))
                continue
            xs = [x for x, _ in tiles[unit]]
            ys = [y for _, y in tiles[unit]]
            file.write("region %s %d %d %d %d\n" % (unit, max(0, min(xs) - MARGIN), max(0, min(ys) - MARGIN),
                                                    min(GRID[0], max(xs) + MARGIN), min(GRID[1], max(ys) + MARGIN)))
        file.write("# confine region prefix\n")
        for unit, prefixes in rules:
            for prefix in prefixes:
                file.write("confine %s %s\n" % (unit, prefix))
        file.write("# fix cell site\n")
        for name in sorted(fixed):
            file.write("fix %s %s\n" % (name, fixed[name]))
    print("shell lock: %d cells fixed, %d flip-flops confined in macros, %d regions"
          % (len(fixed), counts["macro"], len(units)))


if __name__ == "__main__":
    main()
