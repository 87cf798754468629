#!/usr/bin/env python3
"""Clock crossing check of a routed run"""
import argparse
import collections
import itertools
import json
import os
import re
import sys
import time

GRAY_SKEW_NS = 7.0
ENABLE_STAGES = 2
GLITCH_FREE_TITLE = "Glitch-free reset nets"

# ports of the routed cells
RAM_OUTPUTS = ("DOA", "DOB")
COMB_INPUTS = ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1")
RAMW_INPUTS = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")
DPRAM_WRITE = ("WRE", "WAD0", "WAD1", "WAD2", "WAD3", "WD")

TABLES = ("level", "Gray", "handshake", "reset", "pad input", "unclassified")
GENERATED = re.compile(r"_(?:TRELLIS_|LUT4|CCU2C|PFUMX|L6MUX21|DPR16X4|DP16KD)")


class CheckError(Exception):
    pass


def strip_bit(name):
    return re.sub(r"\[\d+\]$", "", name)


def split_path(name):
    """hierarchy levels of a dotted name, keeping dots inside generate indices"""
    return re.split(r"\.(?![^\[]*\])", name)


def clock_label(name):
    return re.sub(r"^\$glbnet\$", "", name).replace("$TRELLIS_IO_IN", "")


class Design:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
            modules = data["modules"]
            self.top = modules.get("top") or next(iter(modules.values()))
            self.cells = self.top["cells"]
            netnames = self.top["netnames"]
        except (OSError, ValueError, KeyError, StopIteration, AttributeError) as error:
            raise CheckError(f"cannot read the routed design {path}: {error}")
        if not self.cells:
            raise CheckError(f"the routed design {path} has no cells")

        # name and attributes of every net bit
        self.bit_name = {}
        self.bit_attributes = {}
        for name, net in netnames.items():
            for bit in net.get("bits", []):
                if bit not in self.bit_name or net.get("hide_name", 1) == 0:
                    self.bit_name[bit] = name
                    self.bit_attributes[bit] = net.get("attributes", {})

        # drivers and loads
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                direction = cell.get("port_directions", {}).get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.loads[bit].append((name, port))

        self.instance_files = self.map_instance_files(netnames)
        self.memo = {}
        self.name_memo = {}

    def pin(self, cell_name, port):
        bits = self.cells[cell_name].get("connections", {}).get(port) or []
        return bits[0] if bits and isinstance(bits[0], int) else None

    def net_name(self, bit):
        return self.bit_name.get(bit, f"bit {bit}")

    # clock domain: the net ahead of the global buffer
    def domain(self, bit):
        if bit is None:
            return None
        for _ in range(4):
            driver = self.driver.get(bit)
            if driver is None or self.cells[driver[0]]["type"] != "DCCA":
                break
            bit = self.pin(driver[0], "CLKI")
        return clock_label(self.net_name(bit))

    def ram_clock(self, cell_name, port):
        cell = self.cells[cell_name]
        wide = str(cell.get("parameters", {}).get("DATA_WIDTH_A", "")).lstrip("0") in ("100100", "36")
        # a 36-bit block RAM writes both data halves through port A and reads both through port B
        match = re.match(r"(?:DI|DO|AD|CS|WE|CE|OCE|RST)([AB])", port)
        side = match.group(1) if match else None
        if wide and port.startswith("DI"):
            side = "A"
        elif wide and port.startswith(RAM_OUTPUTS):
            side = "B"
        return self.domain(self.pin(cell_name, "CLK" + side)) if side else None

    # domain of a state-holding output, or None for logic
    def source_domain(self, cell_name, port):
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF" and port == "Q":
            return self.domain(self.pin(cell_name, "CLK"))
        if kind == "DP16KD":
            return self.ram_clock(cell_name, port)
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if port.startswith("RXDATA") or port == "INFF":
                return self.domain(self.pin(cell_name, "CLK"))
            if port == "INDD":
                return "pad"
            return None
        if kind == "TRELLIS_IO":
            return "pad"
        if kind == "EHXPLLL" and port == "LOCK":
            return "PLL lock"
        return None

    # every state-holding output in the cone of a bit, through LUTs, carries and LUT RAM reads
    def sources(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()
        found = set()
        driver = self.driver.get(bit)
        if driver is not None:
            cell_name, port = driver
            cell = self.cells[cell_name]
            domain = self.source_domain(cell_name, port)
            if domain is not None:
                found.add((cell_name, port, domain))
            elif cell["type"] == "TRELLIS_COMB":
                inputs = COMB_INPUTS
                if cell.get("parameters", {}).get("MODE") == "DPRAM":
                    found.add((cell_name, "memory", self.domain(self.pin(cell_name, "WCK"))))
                    inputs = ("A", "B", "C", "D")
                for name in inputs:
                    for next_bit in cell["connections"].get(name, []):
                        if isinstance(next_bit, int):
                            found |= self.sources(next_bit)
            elif cell["type"] == "TRELLIS_RAMW":
                for name in RAMW_INPUTS:
                    for next_bit in cell["connections"].get(name, []):
                        if isinstance(next_bit, int):
                            found |= self.sources(next_bit)
            elif cell["type"] not in ("DCCA", "USRMCLK"):
                found.add((cell_name, port, f"{cell['type']} output"))
        self.memo[bit] = frozenset(found)
        return self.memo[bit]

    # which module file each instance path comes from, from the named nets
    @staticmethod
    def map_instance_files(netnames):
        files = {}
        for net in netnames.values():
            attributes = net.get("attributes", {})
            hdlname = attributes.get("hdlname")
            source = attributes.get("src", "")
            if not hdlname or not source.startswith("rtl/"):
                continue
            path = hdlname.split(" ")[:-1]
            files.setdefault(".".join(path), source.split(":")[0])
        return files

    # RTL name of a state-holding output: its register, or its always block in its instance
    def rtl_name(self, cell_name, port):
        key = (cell_name, port)
        if key not in self.name_memo:
            self.name_memo[key] = strip_bit(self.find_rtl_name(cell_name, port))
        return self.name_memo[key]

    def find_rtl_name(self, cell_name, port):
        cell = self.cells[cell_name]
        attributes = cell.get("attributes", {})

        # a flop that Yosys named after its own output wire, unless the wire is a port of another module
        sources = [part for part in attributes.get("src", "").split("|") if part.startswith("rtl/")]
        names = []
        match = re.fullmatch(r"(.+?)_TRELLIS_FF_Q(?:_\d+)?", cell_name)
        if match and not GENERATED.search(match.group(1)) and "$" not in match.group(1):
            names.append(match.group(1))
        bit = self.pin(cell_name, port) if port in cell.get("connections", {}) else None
        net_attributes = self.bit_attributes.get(bit, {}) if bit is not None else {}
        for hdlname in (net_attributes.get("hdlname"), attributes.get("hdlname")):
            if hdlname:
                names.append(".".join(hdlname.split(" ")))
        files = {source.split(":")[0] for source in sources}
        for name in names:
            instance = ".".join(split_path(strip_bit(name))[:-1])
            if not files or (not instance and instance not in self.instance_files) \
                    or self.instance_files.get(instance) in files:
                return name

        # a LUT RAM by its memory, a flop that Yosys split off a memory by the memory it reads
        root = strip_bit(GENERATED.split(cell_name)[0].split("$")[0])
        if cell["type"] == "TRELLIS_COMB":
            return re.sub(r"(\.\d+)+$", "", root) + " (LUT RAM)"
        if not sources:
            data = self.pin(cell_name, "DI") or self.pin(cell_name, "M")
            for source_cell, source_port, _ in sorted(self.sources(data)) if data is not None else []:
                if source_port == "memory":
                    return self.rtl_name(source_cell, source_port) + " read register"
            return f"{root} (generated {cell['type']})"
        source = sources[0]
        source_file = source.split(":")[0]
        instances = sorted(path for path, name in self.instance_files.items() if name == source_file)
        instance = instances[0] if len(instances) == 1 else self.instance_near(cell_name, root, source_file)
        location = re.sub(r"\.\d+-\d+\.\d+$", "", source)
        return f"{instance}.({location})" if instance else f"({location})"

    def instance_near(self, cell_name, root, source_file):
        """the longest instance of the module file among the wires on the data pins and the data sources"""
        candidates = [root]
        for port in ("DI", "M", "Q"):
            bit = self.pin(cell_name, port)
            hdlname = self.bit_attributes.get(bit, {}).get("hdlname") if bit is not None else None
            if hdlname:
                candidates.append(".".join(hdlname.split(" ")))
        data = self.pin(cell_name, "DI") or self.pin(cell_name, "M")
        if data is not None:
            for source_cell, source_port, _ in sorted(self.sources(data)):
                if source_cell != cell_name and self.cells[source_cell]["type"] == "TRELLIS_FF":
                    bit = self.pin(source_cell, source_port)
                    hdlname = self.bit_attributes.get(bit, {}).get("hdlname")
                    if hdlname:
                        candidates.append(".".join(hdlname.split(" ")))
        instance = ""
        for candidate in candidates:
            parts = split_path(candidate)
            for count in range(len(parts) - 1, 0, -1):
                prefix = ".".join(parts[:count])
                if self.instance_files.get(prefix) == source_file:
                    if len(prefix) > len(instance):
                        instance = prefix
                    break
        return instance

    def is_async_reg(self, cell_name):
        bit = self.pin(cell_name, "Q")
        return str(self.bit_attributes.get(bit, {}).get("ASYNC_REG", "")).upper() in ("TRUE", "1", "00000000000000000000000000000001")


def flop_ports(design, cell_name):
    """(kind, port, bit) of every timed input of a flop"""
    cell = design.cells[cell_name]
    parameters = cell.get("parameters", {})
    pins = []
    for port in ("DI", "M"):
        bit = design.pin(cell_name, port)
        if bit is not None:
            pins.append(("D", port, bit))
    bit = design.pin(cell_name, "CE")
    if bit is not None and parameters.get("CEMUX", "CE").strip() not in ("1", "0"):
        pins.append(("CE", "CE", bit))
    bit = design.pin(cell_name, "LSR")
    if bit is not None and parameters.get("LSRMUX", "LSR").strip() not in ("1", "0"):
        pins.append(("reset" if parameters.get("SRMODE") == "ASYNC" else "LSR", "LSR", bit))
    return pins


def flop_pins(design, cell_name):
    """(kind, bit) of every timed input of a flop"""
    return [(kind, bit) for kind, _, bit in flop_ports(design, cell_name)]


def sinks(design):
    """(cell, pin kind, port, bit, domain) of every timed input"""
    for name, cell in design.cells.items():
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            domain = design.domain(design.pin(name, "CLK"))
            for pin_kind, port, bit in flop_ports(design, name):
                yield name, pin_kind, port, bit, domain
        elif kind == "DP16KD":
            for port, bits in cell.get("connections", {}).items():
                if cell["port_directions"].get(port) == "input" and bits and isinstance(bits[0], int) \
                        and not port.startswith("CLK"):
                    yield name, "RAM " + port, port, bits[0], design.ram_clock(name, port)
        elif kind == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
            domain = design.domain(design.pin(name, "WCK"))
            for port in DPRAM_WRITE:
                bit = design.pin(name, port)
                if bit is not None:
                    yield name, "RAM " + port, port, bit, domain
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            domain = design.domain(design.pin(name, "CLK"))
            for port in cell.get("connections", {}):
                bit = design.pin(name, port)
                if bit is not None and (port.startswith(("TXDATA", "TSDATA")) or port in ("CE", "LSR")):
                    yield name, "I/O " + port, port, bit, domain


def parse_glitch_free(path):
    """reset nets listed as glitch-free in the clock document, as patterns"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the clock document {path}: {error}")
    start = None
    for number, line in enumerate(lines):
        if line.strip() == f".. list-table:: {GLITCH_FREE_TITLE}":
            start = number
            break
    if start is None:
        raise CheckError(f"{path} has no list-table '{GLITCH_FREE_TITLE}'")

    # gather the rows of the table, three cells each
    rows = []
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line.strip() and not line.startswith("   "):
            break
        text = line.strip()
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif text and not text.startswith(":") and rows:
            rows[-1][-1] += " " + text
    if not rows or [cell.lower() for cell in rows[0]] != ["reset net", "inputs", "reason"]:
        raise CheckError(f"{path}: table '{GLITCH_FREE_TITLE}' must have the header row Reset net, Inputs, Reason")
    patterns = {}
    for row in rows[1:]:
        match = re.fullmatch(r"``([A-Za-z_][\w.\[\]]*)``", row[0]) if len(row) == 3 else None
        if not match or not row[2].strip():
            raise CheckError(f"{path}: cannot parse the row {' | '.join(row)} of table '{GLITCH_FREE_TITLE}'")
        net = match.group(1)
        pattern = re.escape(net).replace(r"\[i\]", r"\[\d+\]")
        patterns[net] = re.compile(pattern + r"$")
    if not patterns:
        raise CheckError(f"{path}: table '{GLITCH_FREE_TITLE}' lists no reset net")
    return patterns


def load_delays(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the crossing report {path}: {error}")
    if not isinstance(data, dict) or "direct" not in data or "through_logic" not in data:
        raise CheckError(f"{path} has no 'direct' or 'through_logic' section")
    if not data["direct"]:
        raise CheckError(f"{path} lists no crossing, the report cannot be right")
    delays = {}
    for row in data["direct"]:
        try:
            delays[(row["net"], row["sink"])] = float(row["delay_ns"])
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: cannot parse the row {row}")
    return delays


# routed delays and cell arcs from nextpnr's SDF of the routed design
SDF_INSTANCE = re.compile(r"\(INSTANCE\s*((?:\\.|[^\s()\\])*)\s*\)")
SDF_INTERCONNECT = re.compile(r"\(INTERCONNECT\s+((?:\\.|[^\s()\\])+)\s+((?:\\.|[^\s()\\])+)\s+(.*)\)")
SDF_IOPATH = re.compile(r"\(IOPATH\s+(?:\((?:pos|neg)edge\s+)?([\w\[\]]+)\)?\s+([\w\[\]]+)\s+(.*)\)")
SDF_SETUPHOLD = re.compile(r"\(SETUPHOLD\s+\((?:pos|neg)edge\s+([\w\[\]]+)\)\s+\((?:pos|neg)edge\s+[\w\[\]]+\)\s+"
                           r"\(([-\d.:]*)\)")
SDF_TRIPLE = re.compile(r"\(([-\d.]*(?::[-\d.]*){0,2})\)")
LOG_FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)': [\d.]+ MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)")

# clocks that follow a PHY drift by up to this much, so every period is taken this much shorter
CLOCK_TOLERANCE = 100e-6


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(token):
    """instance and pin of an SDF port, split at the last unescaped divider"""
    index = len(token) - 1
    while index > 0 and not (token[index] == "/" and token[index - 1] != "\\"):
        index -= 1
    if index <= 0:
        raise ValueError(f"no pin in {token}")
    return unescape(token[:index]), unescape(token[index + 1:])


def worst(values):
    """largest figure of the SDF triples on a line, in ps"""
    figures = []
    for triple in SDF_TRIPLE.findall(values):
        figures += [float(part) for part in triple.split(":") if part]
    if not figures:
        raise ValueError(f"no delay in {values}")
    return max(figures)


class Delays:
    """nextpnr's routed delay into every cell pin, its cell arcs and its setup figures, in ns"""

    def __init__(self, path):
        self.wire = {}
        self.arc = {}
        self.setup = {}
        self.instances = set()
        scale = None
        instance = None
        try:
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    text = line.strip()
                    try:
                        if text.startswith("(TIMESCALE"):
                            unit = re.fullmatch(r"\(TIMESCALE\s+(\d+)\s*(ps|ns)\)", text)
                            scale = int(unit.group(1)) * (0.001 if unit.group(2) == "ps" else 1.0)
                        elif text.startswith(("(INTERCONNECT", "(IOPATH", "(SETUPHOLD")) and scale is None:
                            raise CheckError(f"{path} line {number}: a delay comes before the TIMESCALE")
                        elif text.startswith("(INSTANCE"):
                            instance = unescape(SDF_INSTANCE.fullmatch(text).group(1))
                            self.instances.add(instance)
                        elif text.startswith("(INTERCONNECT"):
                            match = SDF_INTERCONNECT.fullmatch(text)
                            self.wire[split_pin(match.group(2))] = worst(match.group(3)) * scale
                        elif text.startswith("(IOPATH"):
                            match = SDF_IOPATH.fullmatch(text)
                            self.arc[(instance, match.group(1), match.group(2))] = worst(match.group(3)) * scale
                        elif text.startswith("(SETUPHOLD"):
                            match = SDF_SETUPHOLD.match(text)
                            value = max(float(part) for part in match.group(2).split(":") if part) * scale
                            key = (instance, match.group(1))
                            self.setup[key] = max(value, self.setup.get(key, value))
                    except (AttributeError, ValueError, TypeError) as error:
                        raise CheckError(f"{path} line {number}: cannot parse '{text[:120]}' ({error})")
        except OSError as error:
            raise CheckError(f"cannot read the delay file {path}: {error}")
        if scale is None:
            raise CheckError(f"{path} has no TIMESCALE, it is not an SDF file")
        if not self.wire or not self.arc:
            raise CheckError(f"{path} has no INTERCONNECT or IOPATH section")


def load_periods(path):
    """period of every clock that nextpnr constrains, from the last analysis in its log"""
    try:
        with open(path) as handle:
            log = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read the nextpnr log {path}: {error}")
    periods = {}
    for match in LOG_FREQUENCY.finditer(log):
        periods[clock_label(match.group(1))] = 1000.0 / float(match.group(2)) * (1 - CLOCK_TOLERANCE)
    if not periods:
        raise CheckError(f"{path} has no 'Max frequency' line, so no clock period is known")
    return periods


def lut_ram_launch(speed):
    """write clock to read output of a LUT RAM, which nextpnr does not model, from the Trellis database"""
    database = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    if not os.path.isdir(database) and os.path.isdir("/usr/share/trellis/database"):
        database = "/usr/share/trellis/database"
    path = os.path.join(database, "ECP5", "timing", f"speed_{speed}", "cells.json")
    try:
        with open(path) as handle:
            entries = json.load(handle)["SDPRAME"]
        figures = [max(entry["rising"] + entry["falling"]) for entry in entries
                   if entry.get("type") == "IOPath" and entry.get("from_pin") == "WCK"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read SDPRAME from the Trellis timing database {path}: {error}")
    if not figures:
        raise CheckError(f"{path} has no SDPRAME arc from WCK")
    return max(figures) / 1000.0


class Paths:
    """worst arrival at a net from every state-holding source in its cone, through nextpnr's arcs"""

    def __init__(self, design, delays, lut_ram):
        self.design = design
        self.delays = delays
        self.lut_ram = lut_ram
        self.memo = {}

    def launch(self, cell_name, port):
        cell = self.design.cells[cell_name]
        kind = cell["type"]
        domain = self.design.source_domain(cell_name, port)
        if domain in ("pad", "PLL lock"):
            return 0.0
        if kind == "TRELLIS_FF":
            return self.delays.arc.get((cell_name, "CLK", "Q"))
        clocks = ("CLKA", "CLKB") if kind == "DP16KD" else ("CLK",)
        for clock in clocks:
            value = self.delays.arc.get((cell_name, clock, port))
            if value is not None:
                return value
        return None

    def arrival(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = {}
        design = self.design
        found = {}
        driver = design.driver.get(bit)
        if driver is not None:
            cell_name, port = driver
            cell = design.cells[cell_name]
            if design.source_domain(cell_name, port) is not None:
                found[(cell_name, port)] = self.launch(cell_name, port)
            elif cell["type"] in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                inputs = RAMW_INPUTS if cell["type"] == "TRELLIS_RAMW" else COMB_INPUTS
                if cell.get("parameters", {}).get("MODE") == "DPRAM":
                    found[(cell_name, "memory")] = self.lut_ram
                    inputs = ("A", "B", "C", "D")
                for name in inputs:
                    for next_bit in cell["connections"].get(name, []):
                        if not isinstance(next_bit, int):
                            continue
                        upstream = self.arrival(next_bit)
                        wire = self.delays.wire.get((cell_name, name))
                        arc = self.delays.arc.get((cell_name, name, port))
                        step = None if wire is None or arc is None else wire + arc
                        for key, value in upstream.items():
                            merge(found, key, None if value is None or step is None else value + step)
            elif cell["type"] not in ("DCCA", "USRMCLK"):
                found[(cell_name, port)] = None
        self.memo[bit] = found
        return found

    def into(self, cell_name, port, bit):
        """worst delay from each source's clock edge to the setup point of a sink pin"""
        wire = self.delays.wire.get((cell_name, port))
        setup = self.delays.setup.get((cell_name, port), 0.0)
        return {key: None if value is None or wire is None else value + wire + setup
                for key, value in self.arrival(bit).items()}


def merge(found, key, value):
    """keep the worst figure of a source, and an unknown one over any figure"""
    if key not in found:
        found[key] = value
    elif found[key] is not None:
        found[key] = None if value is None else max(found[key], value)


class Crossing:
    """one flop input reached from another domain"""

    def __init__(self, cell, pin, port, bit, domain, sources, direct):
        self.cell = cell
        self.bit = bit
        self.pin = pin
        self.port = port
        self.domain = domain
        self.sources = sources
        self.direct = direct
        self.method = None
        self.fault = None
        self.delay = None
        self.listed = None
        self.names = []
        self.paths = {}
        self.bound = None
        self.rule = None
        self.bound_fault = None
        self.measure = None
        self.unbounded = False


def analyse(design, delays, glitch_free, paths=None, periods=None):
    crossings = []
    for cell, pin, port, bit, domain in sinks(design):
        foreign = [source for source in design.sources(bit) if source[2] != domain]
        if not foreign:
            continue
        driver = design.driver.get(bit)
        direct = len(foreign) == 1 and driver == foreign[0][:2]
        crossings.append(Crossing(cell, pin, port, bit, domain, foreign, direct))

    by_cell = collections.defaultdict(list)
    for crossing in crossings:
        by_cell[crossing.cell].append(crossing)

    # first flops of level synchronizers: ASYNC_REG with a data input from another domain
    first_stage = {cell for cell, items in by_cell.items()
                   if design.cells[cell]["type"] == "TRELLIS_FF" and design.is_async_reg(cell)
                   and any(item.pin == "D" for item in items)}

    # flops further down a synchronizer chain, with the domains that the chain carries from
    synchronized = collections.defaultdict(set)
    frontier = []
    for cell in first_stage:
        carried = {source[2] for item in by_cell[cell] if item.pin == "D" for source in item.sources}
        frontier.append((cell, carried))
    while frontier:
        cell, carried = frontier.pop()
        domain = design.domain(design.pin(cell, "CLK"))
        for load, port in design.loads.get(design.pin(cell, "Q"), []):
            if port in ("DI", "M") and design.cells[load]["type"] == "TRELLIS_FF" \
                    and design.domain(design.pin(load, "CLK")) == domain and not carried <= synchronized[load]:
                synchronized[load] |= carried
                if design.is_async_reg(load):
                    frontier.append((load, carried))

    def enable_cone(cell):
        pins = dict(flop_pins(design, cell))
        return [pins["CE"]] if "CE" in pins else [bit for kind, bit in pins.items() if kind in ("D", "LSR")]

    def enable_synchronized(cell, source_domains):
        """the synchronizer flops from the source domains that the flop's enable, or its logic when it has no
        enable pin, holds, directly or through at most ENABLE_STAGES registers of its own domain"""
        domain = design.domain(design.pin(cell, "CLK"))
        level = {cell}
        seen = set(level)
        for _ in range(ENABLE_STAGES + 1):
            following = set()
            found = set()
            for current in level:
                for bit in (enable_cone(current) if current == cell else
                            [bit for _, bit in flop_pins(design, current)]):
                    for source_cell, _, source_domain in design.sources(bit):
                        if source_domain != domain or design.cells[source_cell]["type"] != "TRELLIS_FF":
                            continue
                        if source_domains <= synchronized.get(source_cell, set()):
                            found.add(source_cell)
                        if source_cell not in seen:
                            seen.add(source_cell)
                            following.add(source_cell)
            if found:
                return sorted(found)
            level = following
        return []

    def request_chain(cell):
        """flops from a synchronizer's first flop up to a flop of its chain, and the request that feeds it"""
        stages = 0
        for _ in range(16):
            stages += 1
            if cell in first_stage:
                driver = design.driver.get(dict(flop_pins(design, cell)).get("D"))
                return stages, driver[0] if driver and design.cells[driver[0]]["type"] == "TRELLIS_FF" else None
            driver = design.driver.get(dict(flop_pins(design, cell)).get("D"))
            if driver is None or design.cells[driver[0]]["type"] != "TRELLIS_FF":
                break
            cell = driver[0]
        return stages, None

    def ternary(bit, forced, memo):
        """value of a net over LUTs with some nets forced, None where it depends on the rest"""
        if bit in forced:
            return forced[bit]
        if bit in memo:
            return memo[bit]
        memo[bit] = None
        driver = design.driver.get(bit)
        if driver is None or driver[1] != "F" or design.source_domain(*driver) is not None:
            return None
        cell = design.cells[driver[0]]
        parameters = cell.get("parameters", {})
        if cell["type"] != "TRELLIS_COMB" or parameters.get("MODE", "LOGIC") != "LOGIC":
            return None
        init = parameters.get("INITVAL", "")
        init = int(init, 2) if isinstance(init, str) and init and set(init) <= {"0", "1"} else init
        if not isinstance(init, int):
            return None
        choices = []
        for port in "ABCD":
            bits = cell["connections"].get(port, [])
            value = None
            if bits and isinstance(bits[0], int):
                value = ternary(bits[0], forced, memo)
            elif bits and bits[0] in ("0", "1"):
                value = int(bits[0])
            choices.append((0, 1) if value is None else (value,))
        outputs = {(init >> sum(value << index for index, value in enumerate(combination))) & 1
                   for combination in itertools.product(*choices)}
        memo[bit] = outputs.pop() if len(outputs) == 1 else None
        return memo[bit]

    def word_settled(source_cell, source_port, request, capture_domain):
        """why the word cannot change after its request is launched, or None when the netlist does not show it"""
        kind = design.cells[source_cell]["type"]
        if source_port == "memory":
            enable = design.pin(source_cell, "WRE")
        elif kind == "TRELLIS_FF":
            enable = dict(flop_pins(design, source_cell)).get("CE")
        else:
            return None
        if enable is None:
            return None

        # the word loads only on an edge that launches its request
        request_enable = dict(flop_pins(design, request)).get("CE")
        if request_enable is not None and ternary(enable, {request_enable: 0}, {}) == 0:
            return "loads only with its request"

        # the word loads only while its request equals the acknowledge that it has synchronized back
        source_domain = design.domain(design.pin(request, "CLK"))
        returned = sorted(cell for cell, _, _ in design.sources(enable)
                          if design.cells[cell]["type"] == "TRELLIS_FF" and cell != request
                          and design.domain(design.pin(cell, "CLK")) == source_domain
                          and capture_domain in synchronized.get(cell, set()))
        request_bit = design.pin(request, "Q")
        for acknowledge in returned:
            acknowledge_bit = design.pin(acknowledge, "Q")
            if all(ternary(enable, {request_bit: value, acknowledge_bit: 1 - value}, {}) == 0 for value in (0, 1)):
                return "loads only while its request is acknowledged"
        return None

    def period(domain):
        if domain not in periods:
            raise CheckError(f"no clock period for {domain}: the nextpnr log has no 'Max frequency' line for it")
        return periods[domain]

    def bound_handshake(crossing, synchronizers):
        """time from the request's launch to the capture, less a source period when the word may follow it"""
        chains = [request_chain(cell) for cell in synchronizers]
        traced = [chain for chain in chains if chain[1] is not None]
        stages, request = min(traced) if traced else (0, None)
        if request is None or stages < 2:
            crossing.bound_fault = "the request's synchronizer chain cannot be traced to its source register"
            return
        capture = period(crossing.domain)
        bound = None
        for source_cell, source_port, source_domain in crossing.sources:
            reason = word_settled(source_cell, source_port, request, crossing.domain)
            if reason:
                figure, rule = stages * capture, f"{stages} x {capture:.2f}, word {reason}"
            else:
                launch = period(source_domain)
                figure = stages * capture - launch
                rule = f"{stages} x {capture:.2f} - {launch:.2f}, word may follow its request"
            if bound is None or figure < bound:
                bound, crossing.rule = figure, rule
        crossing.bound = bound
        if bound <= 0:
            crossing.bound_fault = f"no positive bound ({crossing.rule})"

    def holds(cell):
        """whether a flop loads only under an enable, on its CE pin or through its own output"""
        pins = dict(flop_pins(design, cell))
        if "CE" in pins:
            return True
        return any(source_cell == cell for source_cell, _, _ in design.sources(pins.get("D")))

    for crossing in crossings:
        cell = crossing.cell
        if crossing.direct:
            source_cell, source_port, _ = crossing.sources[0]
            crossing.delay = delays.get((design.net_name(design.pin(source_cell, source_port)), cell))

        if crossing.pin.startswith(("RAM", "I/O")):
            crossing.method = "unclassified"
            crossing.fault = f"{crossing.pin} of a {design.cells[cell]['type']} is reached from another domain"
            continue

        # asynchronous set or reset
        if crossing.pin == "reset":
            crossing.method = "reset"
            bit = crossing.bit
            data_bit = dict(flop_pins(design, cell)).get("D")
            data_driver = design.driver.get(data_bit) if data_bit is not None else None
            follows = data_driver is not None and design.cells[data_driver[0]]["type"] == "TRELLIS_FF" \
                and design.is_async_reg(data_driver[0]) and design.pin(data_driver[0], "LSR") == bit
            if not (design.is_async_reg(cell) or follows):
                crossing.fault = "asynchronous reset from another domain into a flop outside a reset synchronizer"
            elif not crossing.direct:
                net = strip_bit(reset_net_name(design, bit))
                listed = [name for name, pattern in glitch_free.items() if pattern.match(net)]
                if listed:
                    crossing.listed = listed[0]
                else:
                    crossing.fault = f"asynchronous reset {net} is formed in LUTs and is not listed as glitch-free"
            continue

        # level synchronizer or Gray bus into one
        if cell in first_stage:
            crossing.method = "level"
            if crossing.pin != "D" or not crossing.direct:
                crossing.fault = "a LUT is in front of the synchronizer's first flop" if crossing.pin == "D" \
                    else f"the synchronizer's first flop has its {crossing.pin} from another domain"
            elif not any(load in synchronized for load, _ in design.loads.get(design.pin(cell, "Q"), [])):
                crossing.fault = "the synchronizer has a single flop"
            continue

        # word captured under a synchronized enable, from a register that loads under an enable
        source_domains = {source[2] for source in crossing.sources}
        synchronizers = enable_synchronized(cell, source_domains) if design.cells[cell]["type"] == "TRELLIS_FF" \
            else []
        if synchronizers:
            crossing.method = "handshake"
            if periods is not None:
                bound_handshake(crossing, synchronizers)
            for source_cell, source_port, _ in crossing.sources:
                kind = design.cells[source_cell]["type"]
                if source_port == "memory" or kind == "DP16KD":
                    continue
                if kind != "TRELLIS_FF" or not holds(source_cell):
                    crossing.fault = f"source {design.rtl_name(source_cell, source_port)} loads on every cycle"
                    break
            continue

        # a pad sampled by an ordinary flop belongs to an I/O budget
        if source_domains == {"pad"}:
            crossing.method = "pad input"
            continue

        crossing.method = "unclassified"
        crossing.fault = "fits none of the crossing methods (no synchronizer, no synchronized enable)"

    # routed delay of every crossing, and the destination period of levels
    if paths is None:
        return crossings
    for crossing in crossings:
        figures = paths.into(crossing.cell, crossing.port, crossing.bit)
        crossing.paths = {(cell, port): figures.get((cell, port)) for cell, port, _ in crossing.sources}
        if crossing.method == "level":
            crossing.bound = period(crossing.domain)
            crossing.rule = f"1 x {crossing.bound:.2f}"

    # A reset's release may reach a flop at any instant, but a flop that loads from another under the same
    # reset must be released within a period after it, or it can come out of reset on an edge where its data
    # has already changed.
    for crossing in crossings:
        if crossing.method != "reset":
            continue
        data = design.driver.get(dict(flop_pins(design, crossing.cell)).get("D"))
        ahead = [item for item in by_cell.get(data[0], []) if item.pin == "reset" and item.bit == crossing.bit] \
            if data is not None else []
        if not ahead:
            crossing.unbounded = True
            crossing.rule = "first flop of its reset, released at any instant"
            continue
        crossing.bound = period(crossing.domain)
        crossing.rule = f"release after {design.rtl_name(data[0], data[1])} within 1 x {crossing.bound:.2f}"
        # the first flop's release without its recovery time, against the second's with it
        recovery = paths.delays.setup.get((ahead[0].cell, ahead[0].port), 0.0)
        differences = [value - ahead[0].paths[key] + recovery for key, value in crossing.paths.items()
                       if value is not None and ahead[0].paths.get(key) is not None]
        if differences:
            crossing.measure = max(differences)
        elif None not in crossing.paths.values():
            crossing.bound_fault = "no reset source in common with the flop it loads from"
    return crossings


def reset_net_name(design, bit):
    attributes = design.bit_attributes.get(bit, {})
    if "hdlname" in attributes:
        return ".".join(attributes["hdlname"].split(" "))
    return design.net_name(bit)


def group(design, crossings):
    """buses keyed by their domains, method, RTL sink and pin"""
    buses = collections.OrderedDict()
    for crossing in sorted(crossings, key=lambda item: item.cell):
        sink = design.rtl_name(crossing.cell, "Q") if design.cells[crossing.cell]["type"] == "TRELLIS_FF" \
            else design.rtl_name(crossing.cell, crossing.pin)
        source_domains = sorted({source[2] for source in crossing.sources})
        source_names = sorted({design.rtl_name(cell, port) for cell, port, _ in crossing.sources})
        crossing.names = source_names
        key = (" ".join(source_domains), crossing.domain, crossing.method, sink, crossing.pin)
        bus = buses.setdefault(key, {"sources": set(), "direct": set(), "cells": set(), "delays": [], "faults": [],
                                     "listed": set(), "crossings": []})
        bus["crossings"].append(crossing)
        bus["sources"].update(source_names)
        if crossing.direct:
            bus["direct"].update(source_names)
        bus["cells"].add(crossing.cell)
        if crossing.delay is not None:
            bus["delays"].append(crossing.delay)
        if crossing.fault:
            bus["faults"].append((crossing, crossing.fault))
        if crossing.listed:
            bus["listed"].add(crossing.listed)
    return buses


def path_figures(design, bus, method, sink):
    """worst path, path skew, bound and rule of a bus, and its faults with the bits they concern"""
    crossings = bus["crossings"]
    problems = []
    unknown = [crossing for crossing in crossings if not crossing.paths or None in crossing.paths.values()]
    if unknown:
        first = unknown[0]
        lost = [design.rtl_name(cell, port) for (cell, port), value in first.paths.items() if value is None]
        problems.append((unknown, f"no routed delay for {len(unknown)} of {len(crossings)} bits "
                                  f"(first {first.cell} {first.port} from {', '.join(sorted(set(lost))) or 'nothing'})"))
    by_bit = {}
    for crossing in crossings:
        known = [value for value in crossing.paths.values() if value is not None]
        if known:
            by_bit[crossing] = max(by_bit.get(crossing, known[0]), max(known))
    worst = max(by_bit.values()) if by_bit else None
    skew = worst - min(by_bit.values()) if by_bit else None

    bound = rule = None
    if method == "Gray":
        bound, rule = GRAY_SKEW_NS, f"Gray bus, skew and path {GRAY_SKEW_NS:g}"
        if skew is not None and skew > GRAY_SKEW_NS:
            problems.append((crossings, f"Gray path skew {skew:.2f} ns over {GRAY_SKEW_NS:g} ns"))
    elif method == "pad input":
        rule = "I/O budget"
    elif method != "unclassified":
        faulty = [crossing for crossing in crossings if crossing.bound_fault]
        for crossing in faulty[:1]:
            problems.append((faulty, crossing.bound_fault))
        bounded = [crossing for crossing in crossings if crossing.bound is not None]
        if bounded:
            tightest = min(bounded, key=lambda item: item.bound)
            bound, rule = tightest.bound, tightest.rule
        elif all(crossing.unbounded for crossing in crossings):
            rule = crossings[0].rule
        elif not faulty:
            problems.append((crossings, "no bound was derived"))

    # the figure held to the bound: the path, or a reset's release after the flop it loads from
    def limit(crossing):
        return GRAY_SKEW_NS if method == "Gray" else crossing.bound

    measured = {crossing: value if crossing.measure is None else crossing.measure
                for crossing, value in by_bit.items() if limit(crossing) is not None}
    late = [crossing for crossing, value in measured.items() if value > limit(crossing)]
    if late:
        slowest = max(late, key=lambda item: measured[item] - limit(item))
        what = "release" if slowest.measure is not None else "worst path"
        tail = "after the flop it loads from " if slowest.measure is not None else ""
        problems.append((late, f"{what} {measured[slowest]:.2f} ns {tail}over its bound {limit(slowest):.2f} ns "
                               f"({rule if method == 'Gray' else slowest.rule})"))
    slack = min((limit(crossing) - value for crossing, value in measured.items()), default=None)
    return {"worst": worst, "path_skew": skew, "bound": bound, "rule": rule, "slack": slack}, problems


def rows_of(design, buses):
    """one table row a bus, with its bound and result, and the failing buses"""
    rows = []
    failing = []
    for (source_domains, sink_domain, method, sink, pin), bus in buses.items():
        bits = len(bus["cells"])
        delays = bus["delays"]
        longest = max(delays) if delays else None
        skew = longest - min(delays) if delays else None
        problems = [([crossing], fault) for crossing, fault in bus["faults"]]
        if method == "level" and any("gray" in name.lower() for name in bus["direct"] | {sink}):
            method = "Gray"
            if len(delays) < bits:
                problems.append((bus["crossings"], "a bit of the Gray bus has no routed delay"))
            elif skew > GRAY_SKEW_NS or longest > GRAY_SKEW_NS:
                problems.append((bus["crossings"],
                                 f"Gray skew {skew:.2f} ns or route {longest:.2f} ns over {GRAY_SKEW_NS:g} ns"))
        figures, timing = path_figures(design, bus, method, sink)
        problems += timing
        rule = figures["rule"] or "none"
        if method == "reset" and bus["listed"]:
            rule += ", glitch-free: " + ", ".join(sorted(bus["listed"]))
        if problems:
            result = "FAILED"
            faults = []
            for _, fault in problems:
                if fault not in faults:
                    faults.append(fault)
            failed = {crossing for involved, _ in problems for crossing in involved}
            failed_bits = len({crossing.cell for crossing in failed}) or bits
            failed_sources = {name for crossing in failed for name in crossing.names} or bus["sources"]
            failing.append(f"{source_domains} -> {sink_domain} | {sink} ({pin}, {failed_bits} of {bits} bits) "
                           f"from {', '.join(sorted(failed_sources))} | {'; '.join(faults)}")
        else:
            result = "listed" if figures["bound"] is None else "met"

        def ns(value):
            return "-" if value is None else f"{value:.2f}"
        rows.append({"method": method, "from": source_domains, "to": sink_domain, "key": sink, "pin": pin,
                     "sources": ", ".join(sorted(bus["sources"])), "bits": bits,
                     "longest": ns(longest), "skew": ns(skew) if bits > 1 else "-",
                     "path": ns(figures["worst"]), "bound": ns(figures["bound"]), "slack": ns(figures["slack"]),
                     "slack_value": figures["slack"], "rule": rule, "result": result})
    return rows, failing


def tables(rows):
    lines = []
    for method in TABLES:
        lines += [f"### {method}", "",
                  "| from | to | RTL key | pin | source | bits | max route ns | skew ns | worst path ns | bound ns "
                  "| slack ns | bound rule | result |",
                  "|---|---|---|---|---|---|---|---|---|---|---|---|---|"]
        chosen = [row for row in rows if row["method"] == method]
        for row in sorted(chosen, key=lambda item: (item["key"], item["from"], item["to"])):
            lines.append("| {from} | {to} | {key} | {pin} | {sources} | {bits} | {longest} | {skew} | {path} "
                         "| {bound} | {slack} | {rule} | {result} |".format(**row))
        if not chosen:
            lines.append("| none | | | | | | | | | | | | |")
        lines.append("")
    return lines


def slack_summary(rows):
    """worst slack of each method, with its bus"""
    parts = []
    for method in TABLES:
        timed = [row for row in rows if row["method"] == method and row["slack_value"] is not None]
        if timed:
            least = min(timed, key=lambda row: row["slack_value"])
            parts.append(f"{method} {least['slack_value']:.2f} ns ({least['key']}, {least['from']} -> {least['to']})")
    return "worst slack: " + ("; ".join(parts) if parts else "none")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("crossings_json", help="crossings.json of the run, for the routed delays")
    parser.add_argument("--routed", required=True, help="routed.json of the run")
    parser.add_argument("--clocks", required=True, help="clock document with the table of glitch-free reset nets")
    parser.add_argument("--sdf", required=True, help="nextpnr's SDF of the routed design, for the path delays")
    parser.add_argument("--log", required=True, help="nextpnr's log of the run, for the clock periods")
    parser.add_argument("--speed", default="7", help="speed grade, for the LUT RAM figure of the Trellis database")
    parser.add_argument("--markdown", help="write the tables here")
    parser.add_argument("--failures", help="write the failing buses here, one a line")
    parser.add_argument("--keys", help="write the key of every bus here, one a line")
    args = parser.parse_args()
    start = time.time()

    # read the document's table, the routed delays, the clock periods and the routed design
    try:
        glitch_free = parse_glitch_free(args.clocks)
        delays = load_delays(args.crossings_json)
        periods = load_periods(args.log)
        print(f"crossing_check: reading {args.sdf}")
        arcs = Delays(args.sdf)
        print(f"crossing_check: tracing {args.routed}")
        design = Design(args.routed)
        paths = Paths(design, arcs, lut_ram_launch(args.speed))
        crossings = analyse(design, delays, glitch_free, paths, periods)
    except CheckError as error:
        print(f"crossing_check: FAILED: {error}")
        return 1
    if not crossings:
        print("crossing_check: FAILED: no crossing found in the routed design, it cannot be right")
        return 1

    # the reports must come from the same design, and every direct crossing between flops must have its delay
    strangers = sorted({sink for _, sink in delays if sink not in design.cells})
    if strangers:
        print(f"crossing_check: FAILED: the crossing report names {len(strangers)} sinks that the routed design "
              f"does not hold, first {strangers[0]}")
        return 1
    absent = sorted({crossing.cell for crossing in crossings} - arcs.instances)
    if absent:
        print(f"crossing_check: FAILED: the SDF has no cell {absent[0]} and {len(absent) - 1} more crossing sinks, "
              f"so it is not of this routed design")
        return 1
    missing = [item for item in crossings if item.direct and item.delay is None
               and design.cells[item.cell]["type"] == "TRELLIS_FF"
               and design.cells[item.sources[0][0]]["type"] == "TRELLIS_FF"]

    # classify, bound and write
    buses = group(design, crossings)
    rows, failing = rows_of(design, buses)
    counts = collections.Counter(row["method"] for row in rows)
    summary = (f"crossing_check: {len(rows)} crossing buses, " +
               ", ".join(f"{counts[name]} {name}" for name in TABLES) + f", {len(failing)} failing")
    if missing:
        summary += f", {len(missing)} direct sinks without a routed delay"
    slacks = f"crossing_check: {slack_summary(rows)}"
    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write("\n".join(tables(rows)) + "\n" + summary + "\n" + slacks + "\n")
    if args.failures:
        with open(args.failures, "w") as handle:
            handle.write("".join(line + "\n" for line in failing))
    if args.keys:
        with open(args.keys, "w") as handle:
            for row in sorted(rows, key=lambda item: (item["from"], item["to"], item["key"], item["pin"])):
                handle.write("{from} -> {to} | {key} ({pin}) | {sources} | {method}\n".format(**row))
    for line in failing:
        print(f"crossing_check: FAILED {line}")
    for item in missing[:10]:
        print(f"crossing_check: FAILED: no routed delay in the crossing report for {item.cell}")
    print(summary)
    print(slacks)
    print(f"crossing_check: {time.time() - start:.0f} s")
    if counts["Gray"] == 0:
        print("crossing_check: FAILED: no Gray-coded bus recognised, so the bound was not checked")
        return 1
    if missing:
        return 1
    return 2 if failing else 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
