#!/usr/bin/env python3
"""Interface registers in I/O cells of a routed design"""
import argparse
import json
import os
import re
import sys
from collections import defaultdict

TRELLIS_DB = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
if not os.path.isdir(TRELLIS_DB) and os.path.isdir("/usr/share/trellis/database"):
    TRELLIS_DB = "/usr/share/trellis/database"


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


# Registers that the RTL places in I/O cells: the IDDRX1F cells of rgmii_rx_io,
# the ODDRX1F cells of rgmii_tx_io and sram_io, and the read register of
# sram_io, which carries syn_useioff. MDIO, the flash port, the PHY resets and
# the SRAM data enables are fabric registers by design and are not listed.
GROUPS = []
for tap in range(8):
    GROUPS.append((f"tap {tap} receive", "capture", bits("tap_rxd", 32)[4 * tap:4 * tap + 4] + [f"tap_rxctl[{tap}]"]))
GROUPS.append(("export receive", "capture", bits("exp_rxd", 4) + ["exp_rxctl"]))
GROUPS.append(("export transmit", "launch", ["exp_txc"] + bits("exp_txd", 4) + ["exp_txctl"]))
for side in ("bid", "ask"):
    GROUPS.append((f"{side} SRAM", "launch",
                   [f"{side}_sram_clk", f"{side}_sram_ce_n", f"{side}_sram_we_n"] + bits(f"{side}_sram_addr", 19)))
    GROUPS.append((f"{side} SRAM data", "launch and read register", bits(f"{side}_sram_dq", 18)))

BEL = re.compile(r"^X(\d+)/Y(\d+)/(S?IOLOGIC|PIO)([A-D])$")


class Design:
    def __init__(self, path):
        with open(path) as handle:
            data = json.load(handle)
        modules = data.get("modules", {})
        if len(modules) != 1:
            raise ValueError(f"expected one module, found {len(modules)}")
        self.top = next(iter(modules.values()))
        self.cells = self.top["cells"]
        self.names = {}
        self.routing = {}
        for name, net in self.top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, name)
                    routing = net.get("attributes", {}).get("ROUTING", "").strip()
                    if routing:
                        self.routing[bit] = routing
        self.drivers = {}
        self.users = defaultdict(list)
        for cell_name, cell in self.cells.items():
            for port, net_bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in net_bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (cell_name, port)
                    elif direction == "input":
                        self.users[bit].append((cell_name, port))
        self.pads = {}
        for cell_name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO":
                pad_bits = cell["connections"].get("B", [])
                if pad_bits and isinstance(pad_bits[0], int):
                    self.pads[self.names.get(pad_bits[0], "")] = cell_name

    def bel(self, cell_name):
        return self.cells[cell_name].get("attributes", {}).get("NEXTPNR_BEL")

    def net(self, cell_name, port):
        net_bits = self.cells[cell_name]["connections"].get(port, [])
        return net_bits[0] if net_bits and isinstance(net_bits[0], int) else None


def find_iologic(design, pad_cell):
    match = BEL.match(design.bel(pad_cell) or "")
    if not match:
        return None, "pad is not placed on a PIO site"
    x, y, _, letter = match.groups()
    for name, cell in design.cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            other = BEL.match(design.bel(name) or "")
            if other and other.group(1) == x and other.group(2) == y and other.group(4) == letter:
                return name, None
    return None, "no I/O logic cell at the pad's site"


def fabric_readers(design, net):
    readers = []
    for cell_name, port in design.users.get(net, []):
        if design.cells[cell_name]["type"] not in ("IOLOGIC", "SIOLOGIC"):
            readers.append(f"{design.cells[cell_name]['type']} {cell_name}.{port}")
    return readers


def clock_routed(design, iologic):
    net = design.net(iologic, "CLK")
    if net is None:
        return None, False
    match = BEL.match(design.bel(iologic))
    x, y, kind, letter = match.groups()
    wire = f"X{x}/Y{y}/JCLK{letter}_{kind}"
    routing = design.routing.get(net, "")
    return design.names.get(net, str(net)), wire in routing.split(";")


def clock_pin_wire(design, cell_name, port):
    cell = design.cells[cell_name]
    match = re.match(r"^X(\d+)/Y(\d+)/(\S+)$", design.bel(cell_name) or "")
    if not match:
        return None
    x, y, site = match.groups()
    slice_match = re.match(r"^SLICE([A-D])\.(FF|K)[01]$", site)
    if slice_match and (cell["type"], port) in (("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK")):
        return f"X{x}/Y{y}/{'CLK' if port == 'CLK' else 'WCK'}{'ABCD'.index(slice_match.group(1))}_SLICE"
    if cell["type"] == "DP16KD" and port in ("CLKA", "CLKB"):
        return f"X{x}/Y{y}/J{port}_EBR"
    if cell["type"] == "EHXPLLL" and port == "CLKI":
        return f"X{x}/Y{y}/CLKI_PLL"
    if cell["type"] in ("IOLOGIC", "SIOLOGIC") and port == "CLK":
        io_match = BEL.match(design.bel(cell_name))
        return f"X{x}/Y{y}/JCLK{io_match.group(4)}_{cell['type']}" if io_match else None
    return None


def check_globals(design, faults, out):
    nets = {name: net for name, net in design.top["netnames"].items() if name.startswith("$glbnet$")}
    if not nets:
        faults.append("no global clock net ($glbnet$) in the design")
    out.append("global clock routing to every load:")
    for name, net in sorted(nets.items()):
        routing = net.get("attributes", {}).get("ROUTING", "").strip()
        wires = set(routing.split(";")[0::3]) if routing else set()
        loads = design.users.get(net["bits"][0], [])
        missing, unknown = [], []
        for cell_name, port in loads:
            wire = clock_pin_wire(design, cell_name, port)
            if wire is None:
                unknown.append(f"{design.cells[cell_name]['type']} {cell_name}.{port}")
            elif wire not in wires:
                missing.append(f"{cell_name}.{port}")
        out.append(f"  {name}: {len(loads) - len(missing) - len(unknown)} of {len(loads)} loads reached")
        if not loads:
            faults.append(f"{name}: global clock without loads")
        if missing:
            faults.append(f"{name}: clock not routed to {len(missing)} of {len(loads)} loads ({missing[0]} first)")
        if unknown:
            faults.append(f"{name}: no known clock wire for {len(unknown)} loads ({unknown[0]} first)")


def number(value):
    text = str(value).strip()
    return int(text, 2) if re.fullmatch(r"[01]{2,}", text) else int(text)


def pll_source(design, clock_net):
    buffer = design.drivers.get(clock_net)
    if buffer is None or design.cells[buffer[0]]["type"] != "DCCA":
        return None
    source = design.drivers.get(design.net(buffer[0], "CLKI"))
    if source is None or design.cells[source[0]]["type"] != "EHXPLLL":
        return None
    return source


def check_txc(design, txc_cell, data_cell, phase, faults, out):
    """TXC's clock against the data's: the same net in phase, CLKOS3 of the same PLL a quarter period late."""
    txc_net = design.net(txc_cell, "CLK")
    data_net = design.net(data_cell, "CLK")
    txc_name = design.names.get(txc_net, str(txc_net))
    if phase == 0:
        if txc_net != data_net:
            faults.append(f"exp_txc: clock {txc_name} is not the data's clock, TXC phase 0")
        out.append(f"export transmit TXC: on the data's clock {txc_name}, in phase")
        return
    txc_source = pll_source(design, txc_net)
    data_source = pll_source(design, data_net)
    if txc_net == data_net:
        faults.append(f"exp_txc: on the data's clock {txc_name}, TXC phase {phase} wants its own PLL output")
        return
    if txc_source is None or data_source is None:
        faults.append(f"exp_txc: clock {txc_name} or the data's clock does not come from a PLL through a DCC")
        return
    if txc_source[0] != data_source[0] or data_source[1] != "CLKOP" or txc_source[1] != "CLKOS3":
        faults.append(f"exp_txc: clock from {txc_source[0]}.{txc_source[1]}, data from "
                      f"{data_source[0]}.{data_source[1]}, expected CLKOS3 and CLKOP of one PLL")
        return
    params = design.cells[txc_source[0]].get("parameters", {})
    try:
        enabled = str(params.get("CLKOS3_ENABLE", "")).strip()
        divider = number(params["CLKOS3_DIV"])
        eighths = (number(params["CLKOS3_CPHASE"]) - (divider - 1)) * 8 + number(params["CLKOS3_FPHASE"])
        data_divider = number(params["CLKOP_DIV"])
        data_eighths = (number(params["CLKOP_CPHASE"]) - (data_divider - 1)) * 8 + number(params["CLKOP_FPHASE"])
    except (KeyError, ValueError) as error:
        faults.append(f"exp_txc: phase settings of {txc_source[0]} unreadable ({error})")
        return
    shift = eighths - data_eighths
    degrees = shift * 360 / (divider * 8)
    out.append(f"export transmit TXC: {txc_name} from {txc_source[0]}.CLKOS3, {shift} eighths of a VCO cycle "
               f"after CLKOP, {degrees:g} degrees")
    if enabled != "ENABLED" or divider != data_divider or degrees != phase:
        faults.append(f"exp_txc: CLKOS3 {enabled}, divider {divider} against CLKOP {data_divider}, "
                      f"{degrees:g} degrees against {phase}")


def check_port(design, kind, port, faults):
    pad = design.pads.get(port)
    if pad is None:
        faults.append(f"{port}: no pad cell for this port")
        return None
    iologic, problem = find_iologic(design, pad)
    if iologic is None:
        faults.append(f"{port}: {problem}")
    pad_cell = design.cells[pad]
    pad_out = design.net(pad, "O")
    if kind in ("capture", "launch and read register"):
        readers = fabric_readers(design, pad_out) if pad_out is not None else []
        for reader in readers:
            registers = " (register pulled into the fabric)" if reader.startswith("TRELLIS_FF") else ""
            faults.append(f"{port}: pad read by {reader}{registers}")
    if kind in ("launch", "launch and read register") and design.net(pad, "I") is not None:
        driver = design.drivers.get(design.net(pad, "I"), ("?", "?"))
        faults.append(f"{port}: pad driven from the fabric by {driver[0]}.{driver[1]}")
    if iologic is None:
        return None
    cell = design.cells[iologic]
    params = cell.get("parameters", {})
    connected = {port_name for port_name, net_bits in cell["connections"].items() if net_bits}
    if kind == "capture":
        missing = {"PADDI", "RXDATA0", "RXDATA1", "CLK"} - connected
        if params.get("MODE") != "IDDRX1_ODDRX1" or missing:
            faults.append(f"{port}: {iologic} is not an IDDRX1F capture (mode {params.get('MODE')}, "
                          f"missing {sorted(missing)})")
        if design.net(iologic, "PADDI") != pad_out:
            faults.append(f"{port}: {iologic} does not take its data from the pad")
        indd = design.net(iologic, "INDD")
        if indd is not None:
            for reader in fabric_readers(design, indd):
                faults.append(f"{port}: delayed pad signal read by {reader}")
    else:
        missing = {"TXDATA0", "TXDATA1", "IOLDO", "CLK"} - connected
        if params.get("MODE") != "IDDRX1_ODDRX1" or missing:
            faults.append(f"{port}: {iologic} is not an ODDRX1F launch (mode {params.get('MODE')}, "
                          f"missing {sorted(missing)})")
        if design.net(iologic, "IOLDO") != design.net(pad, "IOLDO") or \
                pad_cell.get("parameters", {}).get("DATAMUX_ODDR") != "IOLDO":
            faults.append(f"{port}: pad output does not come from {iologic}")
    if kind == "launch and read register":
        if params.get("FF.INREGMODE") != "FF" or "INFF" not in connected or \
                design.net(iologic, "PADDI") != pad_out:
            faults.append(f"{port}: read register is not in {iologic} (FF.INREGMODE {params.get('FF.INREGMODE')})")
    return iologic


# Drive from the text configuration

def load_tile_db(tile_type, cache={}):
    if tile_type in cache:
        return cache[tile_type]
    path = os.path.join(TRELLIS_DB, "ECP5", "tiledata", tile_type, "bits.db")
    enums, words, muxes = {}, {}, {}
    section = None
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not line or line.startswith("#"):
                section = None if not line else section
                continue
            fields = line.split()
            if fields[0] == ".config_enum":
                section = enums.setdefault(fields[1], {})
            elif fields[0] == ".config":
                section = words.setdefault(fields[1], [])
            elif fields[0] == ".mux":
                section = muxes.setdefault(fields[1], {})
            elif line.startswith("."):
                section = None
            elif isinstance(section, dict):
                section[fields[0]] = [bit for bit in fields[1:] if bit != "-"]
            elif isinstance(section, list):
                section.append([bit for bit in fields if bit != "-"])
    cache[tile_type] = (enums, words, muxes)
    return cache[tile_type]


def tile_bits(tile_type, lines):
    enums, words, muxes = load_tile_db(tile_type)
    state = {}

    def apply(group):
        for bit in group:
            state[bit.lstrip("!")] = not bit.startswith("!")

    for line in lines:
        fields = line.split()
        if fields[0] == "enum:" and fields[1] in enums and fields[2] in enums[fields[1]]:
            apply(enums[fields[1]][fields[2]])
        elif fields[0] == "word:" and fields[1] in words:
            for index, value in enumerate(reversed(fields[2])):
                if value == "1" and index < len(words[fields[1]]):
                    apply(words[fields[1]][index])
        elif fields[0] == "arc:" and fields[1] in muxes and fields[2] in muxes[fields[1]]:
            apply(muxes[fields[1]][fields[2]])
    return state, enums


def read_config(path):
    tiles = {}
    current = None
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if line.startswith(".tile "):
                current = tiles.setdefault(line.split()[1], [])
            elif line.startswith("."):
                current = None
            elif current is not None and line.strip():
                current.append(line.strip())
    return tiles


def decode_drive(tiles, pad_bel):
    match = BEL.match(pad_bel)
    x, y, _, letter = (int(match.group(1)), int(match.group(2)), match.group(3), match.group(4))
    places = [(y + 1, x), (y, x + (1 if letter == "B" else 0))]
    for row, column in places:
        for tile, lines in tiles.items():
            located = re.match(r"^(?:MIB_)?R(\d+)C(\d+):(\S+)$", tile)
            if not located or (int(located.group(1)), int(located.group(2))) != (row, column):
                continue
            tile_type = located.group(3)
            try:
                state, enums = tile_bits(tile_type, lines)
            except OSError:
                continue
            drive = f"PIO{letter}.DRIVE"
            if drive not in enums or not any(line.startswith(f"enum: PIO{letter}.BASE_TYPE") for line in lines):
                continue
            group = sorted({bit.lstrip("!") for option in enums[drive].values() for bit in option})
            pattern = "".join("1" if state.get(bit) else "0" for bit in group)
            values = [value for value, option in enums[drive].items()
                      if all(state.get(bit.lstrip("!"), False) == (not bit.startswith("!")) for bit in option)]
            return tile, values, pattern
    return None, [], ""


def check_drive(design, config_path, faults, out):
    if not os.path.isdir(os.path.join(TRELLIS_DB, "ECP5", "tiledata")):
        faults.append(f"drive: Trellis database not found at {TRELLIS_DB}")
        return
    tiles = read_config(config_path)
    summary = defaultdict(list)
    for port, pad in sorted(design.pads.items()):
        cell = design.cells[pad]
        direction = cell.get("parameters", {}).get("DIR", "")
        if direction not in ("OUTPUT", "BIDIR"):
            continue
        attributes = cell.get("attributes", {})
        io_type = attributes.get("IO_TYPE", "LVCMOS33").strip()
        wanted = str(attributes.get("DRIVE", "")).strip()
        tile, values, pattern = decode_drive(tiles, design.bel(pad) or "")
        if tile is None:
            faults.append(f"{port}: no I/O tile with its drive setting in {config_path}")
            continue
        found = values[0] if len(values) == 1 else "none"
        if io_type == "LVCMOS33":
            if found != wanted:
                faults.append(f"{port}: {io_type} drive in the configuration is {found}, the LPF asks {wanted} mA")
        elif pattern.strip("0"):
            faults.append(f"{port}: {io_type} drive bits are {pattern} ({found}) in {tile}, expected all clear")
        summary[(io_type, wanted, found, pattern)].append(port)
    out.append("drive settings in the configuration:")
    for (io_type, wanted, found, pattern), ports in sorted(summary.items()):
        shown = found + " mA" if found != "none" else f"no drive option (bits {pattern})"
        out.append(f"  {io_type}, LPF {wanted} mA: {len(ports)} outputs, configuration {shown}")


def report(out, faults):
    for line in out:
        print(line)
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"io_cells_check: {len(faults)} faults")
    print("FAILED" if faults else "PASSED")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Check that every interface register sits in an I/O cell")
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    parser.add_argument("--config", help="text configuration written by nextpnr --textcfg, for the drive check")
    parser.add_argument("--txc-phase", type=int, choices=(0, 90), default=0,
                        help="TXC in phase with the export transmit data, or from CLKOS3 a quarter period late")
    parser.add_argument("--globals-only", action="store_true",
                        help="check only that every global clock net is routed to each of its loads")
    args = parser.parse_args()

    faults = []
    out = [f"io_cells_check: {args.routed}"]
    try:
        design = Design(args.routed)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"io_cells_check: cannot read {args.routed}: {error}")
        print("FAILED")
        return 1

    # refuse an unplaced design
    placed = sum(1 for name in design.cells if design.bel(name))
    if placed == 0 or placed < len(design.cells):
        print(f"io_cells_check: {len(design.cells) - placed} of {len(design.cells)} cells have no placement")
        print("FAILED")
        return 1

    # only the global clocks, for a design without the interface pins
    if args.globals_only:
        check_globals(design, faults, out)
        return report(out, faults)

    # check each interface
    clocks = {}
    for group, kind, ports in GROUPS:
        before = len(faults)
        cells = [check_port(design, kind, port, faults) for port in ports]
        group_clocks = defaultdict(list)
        for port, iologic in zip(ports, cells):
            if iologic is None:
                continue
            clock, routed = clock_routed(design, iologic)
            clocks.setdefault(clock, [0, 0])[0 if routed else 1] += 1
            if port == "exp_txc":
                if cells[1] is not None:
                    check_txc(design, iologic, cells[1], args.txc_phase, faults, out)
                if args.txc_phase:
                    continue
            group_clocks[clock].append(port)
        if len(group_clocks) > 1:
            faults.append(f"{group}: I/O cells on {len(group_clocks)} clocks ({', '.join(map(str, group_clocks))})")
        placed_cells = sum(1 for iologic in cells if iologic is not None)
        result = "ok" if len(faults) == before else f"{len(faults) - before} faults"
        out.append(f"{group}: {placed_cells} of {len(ports)} pins in I/O cells ({kind}), "
                   f"clock {', '.join(map(str, group_clocks)) or 'none'}: {result}")

    # every I/O cell clock routed to the cell
    out.append("clock routing to the I/O cells:")
    for clock, (routed, unrouted) in sorted(clocks.items(), key=lambda item: str(item[0])):
        out.append(f"  {clock}: {routed} of {routed + unrouted} I/O cells reached")
        if unrouted:
            faults.append(f"{clock}: clock not routed to {unrouted} I/O cells")

    if args.config:
        if not os.path.isfile(args.config):
            faults.append(f"drive: {args.config} not found")
        else:
            check_drive(design, args.config, faults, out)
    return report(out, faults)


if __name__ == "__main__":
    sys.exit(main())
