#!/usr/bin/env python3
"""Routed pin-to-register and register-to-pin delays of the external interfaces, and their timing budgets."""
import os

IO_CELL_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL")


def dump_routed_delays(path):
    import json

    interesting = set()
    for name, cell in ctx.cells:
        if cell.type in IO_CELL_TYPES:
            interesting.add(name)

    # one cell either side of the I/O cells, and the cell behind a tristate inverter;
    # nextpnr's containers are walked with plain loops, since its iterators do not
    # work inside comprehensions
    neighbours = set()
    for name, net in ctx.nets:
        driver = net.driver.cell
        users = []
        for user in net.users:
            users.append(user.cell)
        touches = driver is not None and driver.name in interesting
        for user in users:
            touches = touches or user.name in interesting
        if not touches:
            continue
        if driver is not None:
            neighbours.add(driver.name)
        for user in users:
            if user.type in ("TRELLIS_FF", "TRELLIS_COMB"):
                neighbours.add(user.name)
    behind = set()
    for name, cell in ctx.cells:
        if name in neighbours and cell.type == "TRELLIS_COMB":
            for port_name, port in cell.ports:
                if port.net is not None and port.net.driver.cell is not None:
                    behind.add(port.net.driver.cell.name)
    kept = interesting | neighbours | behind

    cells = {}
    nets = {}
    for name, cell in ctx.cells:
        if name not in kept:
            continue
        ports = {}
        for port_name, port in cell.ports:
            if port.net is not None:
                ports[port_name] = port.net.name
                nets[port.net.name] = None
        cells[name] = {"type": cell.type, "ports": ports}
    for name, net in ctx.nets:
        if name not in nets:
            continue
        driver = net.driver.cell
        users = []
        for user in net.users:
            if user.cell.name in kept:
                users.append([user.cell.name, user.port, ctx.getNetinfoRouteDelay(net, user)])
        nets[name] = {"driver": [driver.name, net.driver.port] if driver is not None else None, "users": users}
    with open(path, "w") as out:
        json.dump({"cells": cells, "nets": nets}, out)


# nextpnr-ecp5 --run executes this file a second time, with ctx set
if "ctx" in globals():
    dump_routed_delays(os.environ["IO_TIMING_DUMP"])
else:
    import argparse
    import json
    import subprocess
    import sys
    import tempfile

    def fail(message):
        print(f"io_timing: {message}", file=sys.stderr)
        sys.exit(1)

    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="exit status 1: a pin, cell, path or database entry is missing; 2: a budget row has a negative margin")
    parser.add_argument("routed", help="routed netlist written by nextpnr --write")
    parser.add_argument("--label", default="", help="run, commit and seed that made the netlist, for the header")
    parser.add_argument("--dump", help="delay file of an earlier run of this script on the same netlist")
    parser.add_argument("--keep-dump", help="write the delay file here")
    parser.add_argument("--database", help="Trellis cells.json of speed grade 8")
    parser.add_argument("--enable-register", action="store_true",
                        help="where the SDRAM DQ output enable is still a fabric register, take the I/O cell's "
                             "tristate register instead (database figures and its dedicated route)")
    parser.add_argument("--sdram-phase", type=float,
                        help="budget the SDRAM at this clock phase (degrees) instead of the netlist's")
    parser.add_argument("--tx-phase", type=float,
                        help="budget the RGMII transmit clock at this phase (degrees) instead of the netlist's")
    parser.add_argument("--io-cells", action="store_true",
                        help="where the QSPI data pins are still fabric registers and the RGMII receive inputs "
                             "have no input delay, take the I/O cell registers and the centred input delay instead "
                             "(database figures and their dedicated routes)")
    parser.add_argument("--clock-tree", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="budget with this range of the DCC and primary network delay (ns) instead of the assumed one")
    parser.add_argument("--primary-skew", type=float, metavar="NS",
                        help="budget with this skew between two primary clocks (ns) instead of the assumed one")
    args = parser.parse_args()

    # device terms of the primary clock network (ns). The External Switching
    # Characteristics table of the ECP5 and ECP5-5G Family Data Sheet, which
    # gives a PIO register on a primary clock without the PLL and the primary
    # clock skew, could not be read, so both stay assumed until its speed
    # grade 8 rows are entered here with their citation.
    DEVICE = {
        # the DCC and the primary network to an I/O cell, which nextpnr routes with no delay
        "clock_tree": ((1.0, 3.0), "assumed, no data sheet figure read"),
        "primary_skew": (0.3, "assumed, no data sheet figure read"),
    }
    if args.clock_tree:
        if not 0 <= args.clock_tree[0] <= args.clock_tree[1]:
            fail(f"clock tree range {args.clock_tree[0]} to {args.clock_tree[1]} ns is not ordered and positive")
        DEVICE["clock_tree"] = (tuple(args.clock_tree), "given with --clock-tree")
    if args.primary_skew is not None:
        if args.primary_skew < 0:
            fail(f"primary clock skew {args.primary_skew} ns is negative")
        DEVICE["primary_skew"] = (args.primary_skew, "given with --primary-skew")

    # assumed figures of the parts and the board (ns), which the pin and bank
    # plan lists as board requirements
    ASSUMED = {
        "board_skew": 0.1,
        "board_flight": 0.5,
        "qspi_flight": 0.2,
        "primary_skew": DEVICE["primary_skew"][0],
        "clock_tree": DEVICE["clock_tree"][0],
        "pll_jitter": 0.1,
        "duty_error": 0.2,
        "rgmii_setup_receiver": 1.0,
        "rgmii_hold_receiver": 1.0,
        "rgmii_skew_transmitter": 0.5,
        "rgmii_skew_receiver": (1.0, 2.6),
        "sdram_access": 5.4,
        "sdram_output_hold": 2.5,
        "sdram_setup": 1.5,
        "sdram_hold": 0.8,
        "sdram_high_z": 5.4,
        "sdram_low_z": 1.0,
        "host_output": 4.0,
        "host_output_hold": 0.0,
        "host_setup": 2.0,
        "host_hold": 1.0,
        "mdio_setup": 10.0,
        "mdio_hold": 10.0,
        "mdio_phy_output": 300.0,
    }

    # setup and hold at the pins of a generic DDRX1 input with clock and data
    # centred, clock on a PCLK pin (GDDRX1_RX.SCLK.Centered). The row belongs
    # to the same unread data sheet table, so the figure is assumed.
    CENTERED = {
        "centered_setup": (0.52, "assumed, no data sheet figure read"),
        "centered_hold": (0.52, "assumed, no data sheet figure read"),
    }
    # nextpnr writes DEL_MODE SCLK_CENTERED of a DELAYG as this fixed tap count
    CENTERED_TAPS = 39

    # interface, pin, what the design must have at the pin
    PINS = []
    for port in range(4):
        group = f"rgmii{port}"
        PINS.append((group, f"rgmii{port}_rxc", "clock_in"))
        PINS.append((group, f"rgmii{port}_rx_ctl", "ddr_in"))
        for bit in range(4):
            PINS.append((group, f"rgmii{port}_rxd[{bit}]", "ddr_in"))
        PINS.append((group, f"rgmii{port}_txc", "ddr_out"))
        PINS.append((group, f"rgmii{port}_tx_ctl", "ddr_out"))
        for bit in range(4):
            PINS.append((group, f"rgmii{port}_txd[{bit}]", "ddr_out"))
    PINS.append(("sdram", "sdram_clk", "ddr_out"))
    for name in ("sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"):
        PINS.append(("sdram", name, "ddr_out"))
    for bit in range(2):
        PINS.append(("sdram", f"sdram_ba[{bit}]", "ddr_out"))
    for bit in range(13):
        PINS.append(("sdram", f"sdram_a[{bit}]", "ddr_out"))
    for bit in range(4):
        PINS.append(("sdram", f"sdram_dqm[{bit}]", "ddr_out"))
    for bit in range(32):
        PINS.append(("sdram", f"sdram_dq[{bit}]", "ddr_bidir"))
    PINS.append(("qspi", "qspi_sck", "clock_in"))
    PINS.append(("qspi", "qspi_cs_n", "async_in"))
    for bit in range(4):
        PINS.append(("qspi", f"qspi_io[{bit}]", "sdr_bidir"))
    for side in ("left", "right"):
        PINS.append(("mdio", f"mdc_{side}", "fabric_out"))
        PINS.append(("mdio", f"mdio_{side}", "fabric_bidir"))

    # I/O cell and slice figures
    database = args.database
    if not database:
        for root in ("/usr/local/share/trellis", "/usr/share/trellis"):
            candidate = os.path.join(root, "database/ECP5/timing/speed_8/cells.json")
            if os.path.exists(candidate):
                database = candidate
                break
    if not database or not os.path.exists(database):
        fail("no Trellis timing database for speed grade 8 (give --database)")
    cell_timing = json.load(open(database))

    def arc(cell, source, sink):
        for entry in cell_timing.get(cell, []):
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                return min(entry["rising"][0], entry["falling"][0]) / 1000, max(entry["rising"][2], entry["falling"][2]) / 1000
        fail(f"timing database has no {cell} arc {source} to {sink}")

    def setup_hold(cell, pin):
        for entry in cell_timing.get(cell, []):
            if entry["type"] == "SetupHold" and entry["pin"] == pin and entry["clock"] == ["posedge", "CLK"]:
                return entry["setup"][2] / 1000, entry["hold"][2] / 1000
        fail(f"timing database has no {cell} setup and hold for {pin}")

    # routed delays from nextpnr
    if args.dump:
        dump_path = args.dump
    else:
        if args.keep_dump:
            dump_path = args.keep_dump
        else:
            handle, dump_path = tempfile.mkstemp(prefix="io_timing.", suffix=".json")
            os.close(handle)
        result = subprocess.run(
            ["nextpnr-ecp5", "--85k", "--speed", "8", "--package", "CABGA381", "--json", args.routed,
             "--run", os.path.abspath(__file__), "-q"],
            env=dict(os.environ, IO_TIMING_DUMP=dump_path), capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(dump_path) or not os.path.getsize(dump_path):
            fail(f"nextpnr-ecp5 --run failed ({result.returncode}): {result.stderr.strip()[-400:]}")
    dump = json.load(open(dump_path))
    if not args.dump and not args.keep_dump:
        os.remove(dump_path)
    cells = dump["cells"]
    nets = dump["nets"]

    module = json.load(open(args.routed))["modules"]
    if len(module) != 1:
        fail(f"{args.routed}: expected one top module, found {len(module)}")
    netlist = next(iter(module.values()))["cells"]

    def net_of(cell, port):
        name = cells[cell]["ports"].get(port)
        return nets.get(name) if name else None

    def delay_to(net, cell, port):
        for user, user_port, delay in net["users"]:
            if user == cell and user_port == port:
                return delay / 1000
        fail(f"no routed delay from {net['driver']} to {cell}.{port}")

    def driver_of(cell, port):
        net = net_of(cell, port)
        if net is None or net["driver"] is None:
            return None, None, None
        return net["driver"][0], net["driver"][1], delay_to(net, cell, port)

    # PLL output phases from the netlist
    plls = [name for name, cell in cells.items() if cell["type"] == "EHXPLLL"]
    if len(plls) != 1:
        fail(f"expected one EHXPLLL, found {len(plls)}")
    pll = plls[0]
    parameters = netlist[pll]["parameters"]

    def parameter(key):
        return int(parameters[key], 2) if set(parameters[key]) <= {"0", "1"} else int(parameters[key])

    if "FREQUENCY_PIN_CLKOP" not in netlist[pll]["attributes"]:
        fail(f"{pll} has no FREQUENCY_PIN_CLKOP")
    vco_period = 1000 / float(netlist[pll]["attributes"]["FREQUENCY_PIN_CLKOP"]) / parameter("CLKOP_DIV")

    def pll_phase(output):
        steps = (parameter(f"{output}_CPHASE") - (parameter(f"{output}_DIV") - 1)) * 8 + parameter(f"{output}_FPHASE")
        return steps * vco_period / 8

    def clock_source(cell, port="CLK"):
        """PLL output or pin that clocks a cell, its phase, the routed delays to and from its DCC, and its pin cell."""
        buffer, buffer_port, leaf_delay = driver_of(cell, port)
        if buffer is None:
            fail(f"{cell}.{port} has no clock")
        if cells[buffer]["type"] != "DCCA":
            fail(f"{cell}.{port} is not clocked through a DCC ({buffer})")
        source, source_port, to_buffer = driver_of(buffer, "CLKI")
        if cells[source]["type"] == "EHXPLLL":
            return source_port, pll_phase(source_port), to_buffer, leaf_delay, None
        if cells[source]["type"] == "TRELLIS_IO":
            return source.replace("$tr_io", ""), 0.0, to_buffer, leaf_delay, source
        fail(f"clock of {cell} comes from {source}, neither a PLL nor a pin")

    def pio_type(io_cell):
        if "IO_TYPE" not in netlist[io_cell]["attributes"]:
            fail(f"{io_cell} has no IO_TYPE")
        return "PIO:IOTYPE=" + netlist[io_cell]["attributes"]["IO_TYPE"]

    problems = []
    figures = {}

    def add(a, b):
        return a[0] + b[0], a[1] + b[1]

    def fixed(value):
        return value, value

    def fabric_enable(pin, io_cell):
        """Register to tristate input, through at most one single-input LUT (the T inverter)."""
        driver, driver_port, route = driver_of(io_cell, "T")
        if driver is None:
            problems.append(f"{pin}: no output enable")
            return None, None
        path = fixed(route)
        if cells[driver]["type"] == "TRELLIS_COMB":
            inputs = [p for p in ("A", "B", "C", "D") if cells[driver]["ports"].get(p)]
            if len(inputs) != 1:
                problems.append(f"{pin}: output enable through logic with {len(inputs)} inputs")
                return None, None
            path = add(path, arc("SLOGICB", "A0", "F0"))
            driver, driver_port, route = driver_of(driver, inputs[0])
            path = add(path, fixed(route))
        if driver is None or cells[driver]["type"] != "TRELLIS_FF":
            problems.append(f"{pin}: output enable not from a register ({driver})")
            return None, None
        return add(path, arc("SLOGICB", "CLK", "Q0")), driver

    for group, pin, kind in PINS:
        # the pad net keeps the port's name; an I/O cell instantiated as BB keeps the instance name
        pad_net = nets.get(pin)
        pads = [u[0] for u in (pad_net["users"] if pad_net else []) if u[1] == "B" and cells.get(u[0], {}).get("type") == "TRELLIS_IO"]
        if len(pads) != 1:
            problems.append(f"{pin}: not in the routed design")
            continue
        io_cell = pads[0]
        site = netlist[io_cell]["attributes"].get("LOC", "?")
        entry = {"group": group, "kind": kind, "site": site, "iotype": pio_type(io_cell)[11:]}
        iologic = f"{io_cell}$IOL"
        has_iologic = iologic in cells

        if kind == "clock_in":
            pad = arc(pio_type(io_cell), "PAD", "PADDI")
            net = net_of(io_cell, "O")
            buffers = [u for u in (net["users"] if net else []) if cells[u[0]]["type"] in ("DCCA", "EHXPLLL")]
            if not buffers:
                problems.append(f"{pin}: clock pin drives no DCC")
                continue
            to_buffer = buffers[0][2] / 1000
            entry["clock_in"] = add(pad, fixed(to_buffer))
            entry["text"] = [f"pad to DCC {entry['clock_in'][0]:.3f} to {entry['clock_in'][1]:.3f}"
                             f" (pad {pad[1]:.3f}, route {to_buffer:.3f})"]

        if kind in ("ddr_in", "ddr_bidir"):
            if not has_iologic or cells[iologic]["ports"].get("PADDI") is None:
                problems.append(f"{pin}: input not registered in the I/O cell")
                continue
            pad = arc(pio_type(io_cell), "PAD", "PADDI")
            route = delay_to(net_of(iologic, "PADDI"), iologic, "PADDI")
            setup, hold = setup_hold("IOLOGIC:MODE=IDDRX1F", "DI")
            name, phase, to_buffer, leaf, _ = clock_source(iologic)
            value = netlist.get(iologic, {}).get("parameters", {}).get("DELAY.DEL_VALUE", "0")
            entry["taps"] = int(value, 2) if set(value) <= {"0", "1"} else int(value)
            if kind == "ddr_in" and args.io_cells and entry["taps"] == 0:
                entry["taps"] = CENTERED_TAPS
                entry["taps_assumed"] = True
            entry["data_in"] = add(pad, fixed(route))
            entry["in_setup"] = setup
            entry["in_hold"] = hold
            entry["in_clock"] = (name, phase, to_buffer, leaf)
            entry.setdefault("text", []).append(
                f"pad to IDDRX1F {entry['data_in'][0]:.3f} to {entry['data_in'][1]:.3f}"
                f" (pad {pad[1]:.3f}, route {route:.3f}), setup {setup:.3f} hold {hold:.3f},"
                f" clock {name} {phase:+.3f}, to DCC {to_buffer:.3f}, DCC to cell {leaf:.3f}")
            if kind == "ddr_in":
                entry["text"][-1] += f", input delay {entry['taps']} taps" + (
                    " (not in this netlist)" if entry.get("taps_assumed") else "")

        if kind == "sdr_bidir":
            # registers in the I/O cell, or with --io-cells their database figures in place of fabric ones
            in_cell = has_iologic and cells[iologic]["ports"].get("IOLDO") is not None
            if in_cell or args.io_cells:
                pad_in = arc(pio_type(io_cell), "PAD", "PADDI")
                pad_out = arc(pio_type(io_cell), "PADDO", "PAD")
                pad_enable = arc(pio_type(io_cell), "PADDT", "PAD")
                setup, hold = setup_hold("IOLOGIC:MODE=IREG", "DI")
                if in_cell:
                    route_in = delay_to(net_of(iologic, "PADDI"), iologic, "PADDI")
                    route_out = delay_to(net_of(io_cell, "IOLDO"), io_cell, "IOLDO")
                    route_enable = delay_to(net_of(io_cell, "IOLTO"), io_cell, "IOLTO")
                    name, phase, to_buffer, leaf, _ = clock_source(iologic)
                    where = "I/O cell registers"
                else:
                    # nextpnr gives PADDI, IOLDO and IOLTO their fixed delays wherever the cell is placed
                    route_in, route_out, route_enable = 0.050, 0.100, 0.050
                    driver, _, _ = driver_of(io_cell, "I")
                    if driver is None:
                        problems.append(f"{pin}: no output driver")
                        continue
                    name, phase, to_buffer, leaf, _ = clock_source(driver)
                    where = "I/O cell registers, not in this netlist"
                entry["data_in"] = add(pad_in, fixed(route_in))
                entry["in_setup"] = setup
                entry["in_hold"] = hold
                entry["in_clock"] = (name, phase, to_buffer, leaf)
                entry["data_out"] = add(add(arc("IOLOGIC:MODE=OREG", "CLK", "IOLDO"), fixed(route_out)), pad_out)
                entry["out_clock"] = (name, phase, to_buffer, leaf)
                entry["enable_out"] = add(add(arc("IOLOGIC:MODE=TSREG", "CLK", "IOLTO"), fixed(route_enable)), pad_enable)
                entry["text"] = [f"{where}: pad to input register {entry['data_in'][0]:.3f} to {entry['data_in'][1]:.3f},"
                                 f" setup {setup:.3f} hold {hold:.3f}; output register to pad {entry['data_out'][0]:.3f}"
                                 f" to {entry['data_out'][1]:.3f}; enable register to pad {entry['enable_out'][0]:.3f}"
                                 f" to {entry['enable_out'][1]:.3f}; clock {name}"]
                figures[pin] = entry
                continue
            kind = "fabric_bidir"

        if kind in ("ddr_out", "ddr_bidir"):
            if not has_iologic or cells[iologic]["ports"].get("IOLDO") is None:
                problems.append(f"{pin}: output not registered in the I/O cell")
                continue
            cell_out = arc("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
            route = delay_to(net_of(io_cell, "IOLDO"), io_cell, "IOLDO")
            pad = arc(pio_type(io_cell), "PADDO", "PAD")
            name, phase, to_buffer, leaf, _ = clock_source(iologic)
            entry["data_out"] = add(add(cell_out, fixed(route)), pad)
            entry["out_clock"] = (name, phase, to_buffer, leaf)
            entry.setdefault("text", []).append(
                f"ODDRX1F to pad {entry['data_out'][0]:.3f} to {entry['data_out'][1]:.3f}"
                f" (cell {cell_out[1]:.3f}, route {route:.3f}, pad {pad[1]:.3f}),"
                f" clock {name} {phase:+.3f}, to DCC {to_buffer:.3f}, DCC to cell {leaf:.3f}")

        if kind == "ddr_bidir":
            enable = arc(pio_type(io_cell), "PADDT", "PAD")
            tristate_net = cells[iologic]["ports"].get("IOLTO")
            if tristate_net and nets.get(tristate_net) and any(
                    u[0] == io_cell for u in nets[tristate_net]["users"]):
                cell_out = arc("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
                route = delay_to(nets[tristate_net], io_cell, "IOLTO")
                entry["enable_out"] = add(add(cell_out, fixed(route)), enable)
                entry["enable_kind"] = "tristate register in the I/O cell"
            elif args.enable_register:
                # nextpnr gives the IOLTO wire 0.050 ns wherever the cell is placed
                cell_out = arc("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
                entry["enable_out"] = add(add(cell_out, fixed(0.050)), enable)
                entry["enable_kind"] = "tristate register in the I/O cell, not in this netlist"
            else:
                path, driver = fabric_enable(pin, io_cell)
                if path is None:
                    continue
                entry["enable_out"] = add(path, enable)
                entry["enable_kind"] = f"fabric register {driver}"
            entry["text"].append(f"output enable to pad {entry['enable_out'][0]:.3f} to {entry['enable_out'][1]:.3f}"
                                 f" ({entry['enable_kind']})")

        if kind in ("fabric_in", "fabric_bidir"):
            pad = arc(pio_type(io_cell), "PAD", "PADDI")
            net = net_of(io_cell, "O")
            sinks = [u for u in (net["users"] if net else [])]
            registers = [u for u in sinks if cells[u[0]]["type"] == "TRELLIS_FF"]
            if not sinks or len(registers) != len(sinks):
                problems.append(f"{pin}: input does not go straight to registers")
                continue
            delays = [u[2] / 1000 for u in registers]
            name, phase, to_buffer, leaf, _ = clock_source(registers[0][0])
            entry["data_in"] = (pad[0] + min(delays), pad[1] + max(delays))
            entry["in_setup"] = max(setup_hold("SLOGICB", "M0")[0], setup_hold("SLOGICB", "LSR")[0])
            entry["in_hold"] = setup_hold("SLOGICB", "M0")[1]
            entry["in_clock"] = (name, phase, to_buffer, leaf)
            entry.setdefault("text", []).append(
                f"pad to {len(registers)} fabric register(s) {entry['data_in'][0]:.3f} to {entry['data_in'][1]:.3f}"
                f" (pad {pad[1]:.3f}, route {min(delays):.3f} to {max(delays):.3f}), clock {name}")

        if kind == "async_in":
            # an asynchronous set or reset of fabric registers and of I/O cell registers
            pad = arc(pio_type(io_cell), "PAD", "PADDI")
            net = net_of(io_cell, "O")
            sinks = [u for u in (net["users"] if net else [])]
            fabric = [u for u in sinks if cells[u[0]]["type"] == "TRELLIS_FF" and u[1] == "LSR"]
            io_regs = [u for u in sinks if cells[u[0]]["type"] in ("IOLOGIC", "SIOLOGIC") and u[1] == "LSR"]
            if not sinks or not fabric or len(fabric) + len(io_regs) != len(sinks):
                others = sorted({(cells[u[0]]["type"], u[1]) for u in sinks} - {("TRELLIS_FF", "LSR"), ("IOLOGIC", "LSR"), ("SIOLOGIC", "LSR")})
                problems.append(f"{pin}: input is not only the set or reset of registers ({others or 'no register'})")
                continue
            delays = [u[2] / 1000 for u in fabric + io_regs]
            name, phase, to_buffer, leaf, _ = clock_source(fabric[0][0])
            entry["data_in"] = (pad[0] + min(delays), pad[1] + max(delays))
            lsr = [setup_hold("SLOGICB", "LSR")]
            if io_regs:
                lsr += [setup_hold(f"IOLOGIC:MODE={mode}", "LSR") for mode in ("IREG", "OREG", "TSREG")]
            entry["in_setup"] = max(x[0] for x in lsr)
            entry["in_hold"] = max(x[1] for x in lsr)
            entry["in_clock"] = (name, phase, to_buffer, leaf)
            entry.setdefault("text", []).append(
                f"pad to the set or reset of {len(fabric)} fabric and {len(io_regs)} I/O cell register(s)"
                f" {entry['data_in'][0]:.3f} to {entry['data_in'][1]:.3f}"
                f" (pad {pad[1]:.3f}, route {min(delays):.3f} to {max(delays):.3f}), clock {name}")

        if kind in ("fabric_out", "fabric_bidir"):
            pad = arc(pio_type(io_cell), "PADDO", "PAD")
            driver, driver_port, route = driver_of(io_cell, "I")
            if driver is None or cells[driver]["type"] != "TRELLIS_FF":
                problems.append(f"{pin}: output not driven by a register ({driver})")
                continue
            name, phase, to_buffer, leaf, _ = clock_source(driver)
            entry["data_out"] = add(add(arc("SLOGICB", "CLK", "Q0"), fixed(route)), pad)
            entry["out_clock"] = (name, phase, to_buffer, leaf)
            entry.setdefault("text", []).append(
                f"fabric register to pad {entry['data_out'][0]:.3f} to {entry['data_out'][1]:.3f}"
                f" (route {route:.3f}, pad {pad[1]:.3f}), clock {name}")
            if kind == "fabric_bidir":
                path, driver = fabric_enable(pin, io_cell)
                if path is None:
                    continue
                entry["enable_out"] = add(path, arc(pio_type(io_cell), "PADDT", "PAD"))
                entry["text"].append(f"output enable to pad {entry['enable_out'][0]:.3f} to {entry['enable_out'][1]:.3f}"
                                     f" (fabric register {driver})")

        figures[pin] = entry

    if problems:
        for problem in problems:
            print(f"io_timing: {problem}", file=sys.stderr)
        sys.exit(1)

    print(f"Interface pin delays{' of ' + args.label if args.label else ''} (ns, min to max)")
    print("  nextpnr routes the primary clock networks with no delay; the DCC and the")
    print("  primary network to each I/O cell are the clock tree term below")
    tree_low, tree_high = DEVICE["clock_tree"][0]
    print(f"  clock tree {tree_low:.3f} to {tree_high:.3f} ns ({DEVICE['clock_tree'][1]})")
    print(f"  primary clock skew {DEVICE['primary_skew'][0]:.3f} ns ({DEVICE['primary_skew'][1]})")
    print(f"  centred DDR input setup and hold {CENTERED['centered_setup'][0]:.3f} and"
          f" {CENTERED['centered_hold'][0]:.3f} ns ({CENTERED['centered_setup'][1]})")
    for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        print(f"  PLL {output} phase {pll_phase(output):+.3f} ns after CLKOP")
    for group in ("rgmii0", "rgmii1", "rgmii2", "rgmii3", "sdram", "qspi", "mdio"):
        print(f"Interface {group}")
        for pin, entry in figures.items():
            if entry["group"] == group:
                for line in entry["text"]:
                    print(f"  {pin:16s} {entry['site']:4s} {entry['iotype']:9s} {line}")

    def span(pins, key, index):
        values = [figures[p][key][index] for p in pins]
        return min(values) if index == 0 else max(values)

    rows = []

    def launch(entry):
        name, phase, to_buffer, leaf = entry["out_clock"]
        return phase + to_buffer + leaf

    def row(interface, check, margin, note="", tree=0):
        """tree is +1 for a margin taken at the low clock-tree figure, -1 at the high one."""
        if tree > 0:
            note = f"needs clock tree >= {tree_low - margin:.2f}" + (f", {note}" if note else "")
        elif tree < 0:
            note = f"needs clock tree <= {tree_high + margin:.2f}" + (f", {note}" if note else "")
        rows.append((interface, check, margin, note))

    # rgmii receive: the clock reaches the IDDRX1F through its PCLK pin, the DCC
    # and the primary network; the data goes straight in
    half = 4.0
    for port in range(4):
        group = f"rgmii{port}"
        data = [f"rgmii{port}_rx_ctl"] + [f"rgmii{port}_rxd[{b}]" for b in range(4)]
        clock = figures[f"rgmii{port}_rxc"]["clock_in"]
        setup = max(figures[p]["in_setup"] for p in data)
        hold = max(figures[p]["in_hold"] for p in data)
        early = clock[0] + tree_low - span(data, "data_in", 1)
        late = clock[1] + tree_high - span(data, "data_in", 0)
        skew = ASSUMED["board_skew"] + ASSUMED["duty_error"]
        taps = sorted(set(figures[p]["taps"] for p in data))
        if taps == [CENTERED_TAPS]:
            # centred interface with pin figures that hold the clock network,
            # the input delay and the IDDRX1F
            row(group, "receive, PHY delay on, setup (GDDRX1_RX.SCLK.Centered)",
                ASSUMED["rgmii_setup_receiver"] - skew - CENTERED["centered_setup"][0],
                f"centred setup {CENTERED['centered_setup'][0]:.2f} ns {CENTERED['centered_setup'][1]}")
            row(group, "receive, PHY delay on, hold (GDDRX1_RX.SCLK.Centered)",
                ASSUMED["rgmii_hold_receiver"] - skew - CENTERED["centered_hold"][0],
                f"centred hold {CENTERED['centered_hold'][0]:.2f} ns {CENTERED['centered_hold'][1]}")
            continue
        if taps != [0]:
            fail(f"{group}: receive input delays of {taps} taps, neither none nor {CENTERED_TAPS}")
        # delay on: data valid TsetupR before and TholdR after each RXC edge at the pins
        row(group, "receive, PHY delay on, setup",
            ASSUMED["rgmii_setup_receiver"] + early - skew - setup, tree=1)
        row(group, "receive, PHY delay on, hold",
            ASSUMED["rgmii_hold_receiver"] - late - skew - hold, tree=-1)
        # delay off: data changes within TskewT of each RXC edge at the pins
        row(group, "receive, PHY delay off, setup",
            early - ASSUMED["rgmii_skew_transmitter"] - skew - setup, tree=1)
        row(group, "receive, PHY delay off, hold",
            half - ASSUMED["rgmii_skew_transmitter"] - late - skew - hold, tree=-1)

    # rgmii transmit: TXC from an ODDRX1F on clk125_tx90, data on clk125
    for port in range(4):
        group = f"rgmii{port}"
        data = [f"rgmii{port}_tx_ctl"] + [f"rgmii{port}_txd[{b}]" for b in range(4)]
        clock_pin = figures[f"rgmii{port}_txc"]
        shift = launch(clock_pin) - launch(figures[data[0]])
        if args.tx_phase is not None:
            shift += args.tx_phase / 360 * 8.0 - clock_pin["out_clock"][1]
        spread = (span(data, "data_out", 1) - clock_pin["data_out"][0],
                  clock_pin["data_out"][1] - span(data, "data_out", 0))
        skew = ASSUMED["primary_skew"] + ASSUMED["board_skew"] + ASSUMED["duty_error"]
        low, high = ASSUMED["rgmii_skew_receiver"]
        row(group, "transmit, PHY delay off, TXC after data, low side",
            shift - spread[0] - skew - low, f"TXC {shift:.3f} after clk125")
        row(group, "transmit, PHY delay off, TXC after data, high side",
            high - (shift + spread[1] + skew))

    # sdram: commands and write data against the forwarded clock; times are
    # counted from the clk125 edge that drives a command onto the pins
    controls = [p for p, e in figures.items() if e["group"] == "sdram" and p != "sdram_clk"]
    dq = [f"sdram_dq[{b}]" for b in range(32)]
    clock_pin = figures["sdram_clk"]
    period = 8.0
    phase_offset = launch(clock_pin) - pll_phase("CLKOS3") - launch(figures["sdram_cs_n"])
    skew = ASSUMED["primary_skew"] + ASSUMED["board_skew"] + ASSUMED["pll_jitter"]
    flight = 2 * ASSUMED["board_flight"]
    read_setup = max(figures[p]["in_setup"] for p in dq)
    read_hold = max(figures[p]["in_hold"] for p in dq)
    enable = (min(figures[p]["enable_out"][0] for p in dq), max(figures[p]["enable_out"][1] for p in dq))
    first_beat = max(span(dq, "data_out", 1), enable[1])

    def sdram_rows(phase):
        result = []
        command_late = span(controls, "data_out", 1) - clock_pin["data_out"][0]
        command_early = clock_pin["data_out"][1] - span(controls, "data_out", 0)
        result.append(("command and write data setup at the SDRAM",
                       phase - command_late - skew - ASSUMED["sdram_setup"]))
        result.append(("command and write data hold at the SDRAM",
                       period - phase - command_early - skew - ASSUMED["sdram_hold"]))
        result.append(("first write beat setup, behind the output enable",
                       phase + clock_pin["data_out"][0] - first_beat - skew - ASSUMED["sdram_setup"]))
        # first read beat at the IDDRX1F inputs, CAS latency 3
        start = phase + clock_pin["data_out"][1] + 2 * period + ASSUMED["sdram_access"] + flight + span(dq, "data_in", 1)
        end = phase + clock_pin["data_out"][0] + 3 * period + ASSUMED["sdram_output_hold"] + flight + span(dq, "data_in", 0)
        for half_periods in range(6, 11):
            edge = half_periods * period / 2
            duty = ASSUMED["duty_error"] if half_periods % 2 else 0.0
            margin_setup = edge - start - read_setup - skew - duty
            margin_hold = end - edge - read_hold - skew - duty
            kind = "falling" if half_periods % 2 else "rising"
            result.append((f"read capture, {kind} edge at {edge:.0f} ns, setup", margin_setup))
            result.append((f"read capture, {kind} edge at {edge:.0f} ns, hold", margin_hold))
        # turnarounds: READ to WRITE at least 12 cycles, WRITE to READ at least 8;
        # the part releases DQ tHZ after the edge CL + BL - 1 cycles after READ and
        # drives it again tLZ after the edge CL - 1 cycles after the next READ
        result.append(("read to write, FPGA drives after the SDRAM releases",
                       12 * period + enable[0] - (phase + clock_pin["data_out"][1] + flight + 10 * period
                                                  + ASSUMED["sdram_high_z"])))
        result.append(("write to read, SDRAM drives after the FPGA releases",
                       8 * period + phase + clock_pin["data_out"][0] + flight + 2 * period + ASSUMED["sdram_low_z"]
                       - (8 * period + enable[1])))
        return result, (start, end)

    phase = pll_phase("CLKOS3") + phase_offset
    if args.sdram_phase is not None:
        phase = args.sdram_phase / 360 * period + phase_offset
    checks, window = sdram_rows(phase)
    margins = dict(checks)
    for check, margin in checks:
        if "read capture" in check:
            edge = check.rsplit(",", 1)[0]
            if min(margins[f"{edge}, setup"], margins[f"{edge}, hold"]) < -2.0:
                continue
        row("sdram", check, margin, f"clock {phase:.3f} after clk125" if check.startswith("command and write data setup") else "")

    # sweep of the PLL steps for the sdram clock, rising capture edge only,
    # which is the edge that training takes when it sees the pattern on both
    sweep = []
    for steps in range(0, 48):
        trial = steps * vco_period / 8 + phase_offset
        trial_checks = dict(sdram_rows(trial)[0])
        command = min(trial_checks["command and write data setup at the SDRAM"],
                      trial_checks["command and write data hold at the SDRAM"],
                      trial_checks["first write beat setup, behind the output enable"])
        best_edge, best_read = None, -99.0
        for edge in (24, 32, 40):
            read = min(trial_checks[f"read capture, rising edge at {edge} ns, setup"],
                       trial_checks[f"read capture, rising edge at {edge} ns, hold"])
            if read > best_read:
                best_edge, best_read = edge, read
        sweep.append((steps * 7.5, trial, command, best_edge, best_read))

    # qspi: SCK reaches the front end through its PCLK pin, DCC and primary network
    sck = figures["qspi_sck"]["clock_in"]
    inputs = ["qspi_cs_n"] + [f"qspi_io[{b}]" for b in range(4)]
    outputs = [f"qspi_io[{b}]" for b in range(4)]
    half = 10.0
    flight = ASSUMED["qspi_flight"]
    row("qspi", "host to FPGA setup at the rising edge",
        half + flight + sck[0] + tree_low - ASSUMED["host_output"] - flight - span(inputs, "data_in", 1)
        - max(figures[p]["in_setup"] for p in inputs), tree=1)
    row("qspi", "host to FPGA hold at the rising edge",
        half + ASSUMED["host_output_hold"] + span(inputs, "data_in", 0) - sck[1] - tree_high
        - max(figures[p]["in_hold"] for p in inputs), tree=-1)
    slowest = max(span(outputs, "data_out", 1), max(figures[p]["enable_out"][1] for p in outputs))
    # fabric registers launch on the falling edge for the next rising edge; the
    # I/O cell registers launch on the rising edge for the falling edge of the same clock
    sample_edge = "falling edge" if "I/O cell" in figures[outputs[0]]["text"][0] else "next rising edge"
    row("qspi", f"FPGA to host setup at the {sample_edge}",
        half - flight - sck[1] - tree_high - slowest - flight - ASSUMED["host_setup"], tree=-1)
    row("qspi", f"FPGA to host hold at the {sample_edge}",
        half + flight + sck[0] + tree_low + span(outputs, "data_out", 0) + flight - ASSUMED["host_hold"], tree=1)

    # mdio: MDC and MDIO from context-clock registers, MDIO changes 20 cycles before MDC rises
    cycle = 1000 / 93.75
    for side in ("left", "right"):
        mdc = figures[f"mdc_{side}"]["data_out"]
        mdio = figures[f"mdio_{side}"]
        mdio_out = (min(mdio["data_out"][0], mdio["enable_out"][0]), max(mdio["data_out"][1], mdio["enable_out"][1]))
        row("mdio", f"{side} write setup at the PHY",
            20 * cycle + mdc[0] - mdio_out[1] - ASSUMED["board_skew"] - ASSUMED["mdio_setup"])
        row("mdio", f"{side} write hold at the PHY",
            20 * cycle + mdio_out[0] - mdc[1] - ASSUMED["board_skew"] - ASSUMED["mdio_hold"])
        # the synchronizer samples the pin two cycles before the register that sees MDC rise
        row("mdio", f"{side} read setup",
            38 * cycle - mdc[1] - ASSUMED["mdio_phy_output"] - mdio["data_in"][1] - ASSUMED["board_skew"]
            - mdio["in_setup"])
        row("mdio", f"{side} read hold",
            2 * cycle + mdc[0] + mdio["data_in"][0] - ASSUMED["board_skew"] - mdio["in_hold"])

    print(f"SDRAM clock phase sweep (read window {window[0]:.3f} to {window[1]:.3f} ns at the netlist phase)")
    print("  degrees  clock (ns)  command margin  best rising edge  read margin")
    for degrees, trial, command, edge, read in sweep:
        if 90 <= degrees <= 240:
            print(f"  {degrees:7.1f}  {trial:10.3f}  {command:14.3f}  {edge:13d} ns  {read:11.3f}")

    print(f"Budgets (ns; clock tree {tree_low:.3f} to {tree_high:.3f}, primary skew {DEVICE['primary_skew'][0]:.3f},"
          " board and host figures as in the interface timing chapter)")
    negative = 0
    for interface, check, margin, note in rows:
        verdict = "met" if margin >= 0 else "MISSED"
        negative += margin < 0
        print(f"  {interface:7s} {check:78s} {margin:8.3f}  {verdict}{'  ' + note if note else ''}")
    print(f"{len(figures)} pins, {len(rows)} budget rows, {negative} with a negative margin")
    sys.exit(2 if negative else 0)
