#!/usr/bin/env python3
"""Reset reach check"""
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

LOADED_TITLE = "Registers loaded across a reset"
RESETS_TITLE = "Reset nets by assertion"
SYNCHRONIZERS_TITLE = "Synchronizers not fed by a register of another clock"

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
ASYNC_PORTS = ("ARST", "SET", "CLR", "ALOAD")
SYNC_PORTS = ("D", "EN", "SRST", "AD")
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}

# device primitives that stay black boxes; every output but a DELAYG's holds state or comes from a pad or PLL
PRIMITIVES = {"DP16KD", "IDDRX1F", "ODDRX1F", "EHXPLLL", "BB", "DELAYG", "USRMCLK"}
RAM_CONTROL = re.compile(r"(?:WE|CE|CS|AD)([AB])\d*$")


class CheckError(Exception):
    pass


def say(text):
    print(f"reset_reach: {text}", flush=True)


def plural(count, word, words=None):
    return f"{count} {word if count == 1 else words or word + 's'}"


def strip_bit(name):
    return re.sub(r"\[\d+\]$", "", name)


def split_path(name):
    """hierarchy levels of a dotted name, keeping dots inside indices"""
    return re.split(r"\.(?![^\[]*\])", name)


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
            modules = data["modules"]
            tops = [name for name, module in modules.items()
                    if str(module.get("attributes", {}).get("top", "0")).lstrip("0")]
            if len(tops) != 1:
                raise CheckError(f"{path} has {len(tops)} top modules, not one")
            self.top_name = tops[0]
            top = modules[self.top_name]
            self.cells = top["cells"]
            netnames = top["netnames"]
            ports = top.get("ports", {})
        except (OSError, ValueError, KeyError, AttributeError, TypeError) as error:
            raise CheckError(f"cannot read the netlist {path}: {error}")
        if not self.cells:
            raise CheckError(f"the netlist {path} has no cells")

        # names of every bit, public ones first
        self.bit_names = collections.defaultdict(list)
        self.wire_attributes = {}
        for name, net in netnames.items():
            self.wire_attributes[name] = net.get("attributes", {})
            if net.get("hide_name", 0):
                continue
            for index, bit in enumerate(net.get("bits", [])):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + int(net.get('offset', 0))}]"
                    self.bit_names[bit].append((name, label))

        # drivers of every bit
        self.driver = {}
        for name, port in ports.items():
            if port.get("direction") in ("input", "inout"):
                for bit in port.get("bits", []):
                    if isinstance(bit, int):
                        self.driver[bit] = ("pad", name, None)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in LATCHES:
                raise CheckError(f"{name} is a latch ({kind}), which the trace cannot follow")
            if kind.startswith("$_"):
                raise CheckError(f"{name} is a mapped cell ({kind}); the check reads the netlist before mapping")
            if kind in ("$mem", "$mem_v2"):
                raise CheckError(f"{name} is a collected memory ({kind}); the check reads the netlist before memory_collect")
            if not kind.startswith("$") and kind not in PRIMITIVES:
                raise CheckError(f"{name} is an instance of {kind}, which is neither flattened nor a known primitive")
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)

        self.flops = {}
        self.write_ports = []
        self.find_state()
        self.cone_memo = {}

    # flip-flop bits and memory write ports
    def find_state(self):
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in FLOPS:
                clock = connections["CLK"][0]
                for index, bit in enumerate(connections["Q"]):
                    controls = set()
                    for port in ASYNC_PORTS:
                        bits = connections.get(port, [])
                        if port in ("SET", "CLR"):
                            bits = bits[index:index + 1]
                        controls |= {control for control in bits if isinstance(control, int)}
                    inputs = []
                    for port in SYNC_PORTS:
                        bits = connections.get(port, [])
                        inputs += bits[index:index + 1] if port in ("D", "AD") else bits
                    self.flops[bit] = {"cell": name, "clock": clock, "controls": controls,
                                       "reset_value": self.reset_value(cell, index),
                                       "inputs": [item for item in inputs if isinstance(item, int)],
                                       "name": self.register_name(name, bit)}
            elif kind in ("$memwr", "$memwr_v2"):
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                self.write_ports.append({"name": memory, "clock": connections["CLK"][0],
                                         "inputs": [bit for port in ("EN", "ADDR") for bit in connections[port]
                                                    if isinstance(bit, int)]})
            elif kind == "DP16KD":
                for side in "AB":
                    inputs = [bit for port, bits in connections.items()
                              if RAM_CONTROL.match(port) and RAM_CONTROL.match(port).group(1) == side
                              for bit in bits if isinstance(bit, int)]
                    clock = connections.get("CLK" + side, [None])[0]
                    if isinstance(clock, int):
                        self.write_ports.append({"name": f"{self.cell_path(name)} port {side}", "clock": clock,
                                                 "inputs": inputs})
            elif kind == "ODDRX1F":
                inputs = [bit for port in ("D0", "D1", "RST") for bit in connections.get(port, []) if isinstance(bit, int)]
                self.flops[("cell", name)] = {"cell": name, "clock": connections["SCLK"][0], "controls": set(),
                                              "reset_value": None, "inputs": inputs, "name": self.cell_path(name)}

    @staticmethod
    def reset_value(cell, index):
        """value that an asynchronous control loads into one bit, or None when it may be either"""
        parameters = cell["parameters"]
        if "ARST_VALUE" in parameters:
            value = str(parameters["ARST_VALUE"])
            return value[len(value) - 1 - index] if index < len(value) else "0"
        return None

    @staticmethod
    def cell_path(name):
        """hierarchical name of a flattened instance"""
        return name.replace("$flatten", "").replace("\\", "").lstrip(".")

    @staticmethod
    def cell_scope(name):
        """instance path of a flattened cell"""
        name = name.replace("$flatten", "", 1).replace("\\", "")
        cut = name.find(".$")
        return "" if name.startswith("$") else name[:cut] if cut >= 0 else name.rsplit(".", 1)[0]

    def register_name(self, cell_name, bit):
        """RTL name of a flop bit: its register in the instance of its always block"""
        scope = self.cell_scope(cell_name)
        source = self.cells[cell_name].get("attributes", {}).get("src", "").split(":")[0]
        candidates = []
        for wire, label in self.bit_names.get(bit, []):
            wire_scope = ".".join(split_path(wire)[:-1])
            wire_source = self.wire_attributes[wire].get("src", "").split(":")[0]
            marked = "reset_reach_register" in self.wire_attributes[wire]
            candidates.append((not marked, wire_scope != scope, wire_source != source, "$" in wire, len(label), label))
        if not candidates:
            return f"{scope}.(unnamed)" if scope else "(unnamed)"
        return min(candidates)[-1]

    def net_name(self, bit):
        names = [label for _, label in self.bit_names.get(bit, [])]
        if not names:
            return f"bit {bit}"
        return min(names, key=lambda label: (len(split_path(label)), len(label), label))

    def is_async_reg(self, bit):
        for wire, _ in self.bit_names.get(bit, []):
            if str(self.wire_attributes[wire].get("ASYNC_REG", "")).upper() in ("TRUE", "1", "00000000000000000000000000000001"):
                return True
        return False

    def fan_in(self, cell_name, port, index):
        """input bits of a combinational cell that one output bit depends on"""
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        if kind in ("$mux", "$bwmux"):
            bits = [connections["A"][index], connections["B"][index]] + connections["S"]
            return bits
        if kind == "$pmux":
            width = len(connections["A"])
            bits = [connections["A"][index]] + connections["S"]
            bits += connections["B"][index::width]
            return bits
        if kind in BITWISE:
            bits = []
            for name in ("A", "B"):
                operand = connections.get(name, [])
                if len(operand) > index:
                    bits.append(operand[index])
                elif operand and str(cell["parameters"].get(name + "_SIGNED", "0")).lstrip("0"):
                    bits.append(operand[-1])
            return bits
        if kind in ("$memrd", "$memrd_v2"):
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            return [("memory", memory)] + connections["ADDR"] + connections.get("EN", [])
        if kind == "DELAYG":
            return connections["A"]
        return [bit for name, bits in connections.items() if directions.get(name) == "input" for bit in bits]

    def state_sources(self, bit):
        """state elements behind a bit: flop bits, memories, pads, primitive outputs"""
        found = set()
        stack = [bit]
        visited = set()
        while stack:
            item = stack.pop()
            if isinstance(item, tuple):
                found.add(item)
                continue
            if not isinstance(item, int) or item in visited:
                continue
            visited.add(item)
            if item in self.cone_memo:
                found |= self.cone_memo[item]
                continue
            if item in self.flops:
                found.add(("flop", item))
                continue
            driver = self.driver.get(item)
            if driver is None:
                found.add(("undriven", item))
                continue
            cell_name, port, index = driver
            if cell_name == "pad":
                found.add(("pad", port))
                continue
            kind = self.cells[cell_name]["type"]
            if kind in FLOPS:
                found.add(("flop", item))
            elif kind in PRIMITIVES and kind != "DELAYG":
                found.add(("primitive", cell_name, port))
            else:
                stack.extend(self.fan_in(cell_name, port, index))
        return found

    def sources(self, bit):
        if bit not in self.cone_memo:
            self.cone_memo[bit] = frozenset(self.state_sources(bit))
        return self.cone_memo[bit]

    def flop_sources(self, bits):
        found = set()
        for bit in bits:
            for item in self.sources(bit):
                if item[0] == "flop":
                    found.add(item[1])
        return found

    def describe_source(self, item):
        """a state source as a name: register, pad, memory or primitive output"""
        kind = item[0]
        if kind == "flop":
            return strip_bit(self.flops[item[1]]["name"])
        if kind in ("pad", "memory"):
            return item[1]
        if kind == "primitive":
            return f"{self.cell_path(item[1])}.{item[2]}"
        return None


class Trace:
    def __init__(self, netlist):
        self.netlist = netlist
        self.flops = netlist.flops
        self.controlled = collections.defaultdict(set)
        for key, flop in self.flops.items():
            for control in flop["controls"]:
                self.controlled[control].add(key)
        self.reset_nets = sorted(self.controlled, key=netlist.net_name)
        self.chain_memo = {}
        self.edge_memo = {}

    def targets(self, net):
        return {self.flops[key]["clock"] for key in self.controlled[net]}

    def chain(self, net):
        """reset nets and root sources that assert a reset net asynchronously"""
        if net in self.chain_memo:
            return self.chain_memo[net]
        self.chain_memo[net] = frozenset()
        found = set()
        targets = self.targets(net)
        active = {str(self.netlist.cells[self.flops[key]["cell"]]["parameters"].get("ARST_POLARITY", "1")).lstrip("0") or "0"
                  for key in self.controlled[net]}
        for item in self.netlist.sources(net):
            if item[0] != "flop":
                if item[0] != "memory":
                    found.add(item)
                continue
            flop = self.flops[item[1]]
            # a flop that its own reset clears to the inactive level cannot assert this one
            if flop["reset_value"] is None or flop["reset_value"] in active:
                for control in flop["controls"]:
                    found.add(("net", control))
                    found |= self.chain(control)
            if flop["clock"] not in targets:
                found.add(item)
        self.chain_memo[net] = frozenset(found)
        return self.chain_memo[net]

    def roots(self, net):
        return {item for item in self.chain(net) if item[0] != "net"}

    def rises_on_edge(self, key):
        """whether a flop can rise on a clock edge, rather than only by its set or reset"""
        if key in self.edge_memo:
            return self.edge_memo[key]
        self.edge_memo[key] = False
        flop = self.flops[key]
        result = False
        for item in self.input_sources(key):
            if item[0] != "flop":
                result = True
            else:
                source = self.flops[item[1]]
                if (source["clock"] != flop["clock"] or not source["controls"] <= flop["controls"]
                        or self.rises_on_edge(item[1])):
                    result = True
            if result:
                break
        self.edge_memo[key] = result
        return result

    def input_sources(self, key):
        found = set()
        for bit in self.flops[key]["inputs"]:
            found |= self.netlist.sources(bit)
        return found

    def edge_sources(self, net):
        """flops of a clock that the net resets, which can assert it on an edge of that clock"""
        targets = self.targets(net)
        return {item[1] for item in self.netlist.sources(net)
                if item[0] == "flop" and self.flops[item[1]]["clock"] in targets
                and (not self.flops[item[1]]["controls"] or self.rises_on_edge(item[1]))}

    def assertions(self, untraced_roots):
        """groups of reset nets asserted together: by one root, or by one flop on an edge"""
        groups = collections.defaultdict(set)
        untraced = collections.defaultdict(set)
        for net in self.reset_nets:
            for root in self.roots(net):
                if self.root_name(root) in untraced_roots:
                    untraced[self.root_name(root)].add(net)
                else:
                    groups[("root", root)].add(net)
            for flop in self.edge_sources(net):
                groups[("edge", flop)].add(net)

        # add the nets that a group's nets assert in turn
        for nets in groups.values():
            for net in self.reset_nets:
                if any(("net", member) in self.chain(net) for member in list(nets)):
                    nets.add(net)
        merged = {}
        for key, nets in sorted(groups.items(), key=lambda item: self.assertion_name(item[0])):
            merged.setdefault(frozenset(nets), []).append(key)
        return merged, untraced

    def root_name(self, root):
        return self.netlist.describe_source(root)

    def assertion_name(self, key):
        if key[0] == "edge":
            return f"{strip_bit(self.flops[key[1]]['name'])} on a clock edge"
        return self.root_name(key[1])

    def loaded_across(self, nets):
        """registers and write ports of the reset clocks that load from cleared flops and are not cleared"""
        cleared = set()
        for net in nets:
            cleared |= self.controlled[net]
        clocks = {self.flops[key]["clock"] for key in cleared}
        cleared_by_clock = collections.defaultdict(set)
        for key in cleared:
            cleared_by_clock[self.flops[key]["clock"]].add(key)
        found = collections.defaultdict(set)
        for key, flop in self.flops.items():
            if key in cleared or flop["clock"] not in clocks:
                continue
            hits = self.netlist.flop_sources(flop["inputs"]) & cleared_by_clock[flop["clock"]]
            if hits:
                found[strip_bit(flop["name"])] |= {strip_bit(self.flops[hit]["name"]) for hit in hits}
        for port in self.netlist.write_ports:
            if port["clock"] not in clocks:
                continue
            hits = self.netlist.flop_sources(port["inputs"]) & cleared_by_clock[port["clock"]]
            if hits:
                found[f"{port['name']} write"] |= {strip_bit(self.flops[hit]["name"]) for hit in hits}
        return found, len(cleared)

    def first_synchronizers(self):
        """ASYNC_REG flops not fed by another ASYNC_REG flop of their clock, with what feeds them"""
        found = collections.defaultdict(set)
        for key, flop in self.flops.items():
            if isinstance(key, tuple) or not self.netlist.is_async_reg(key):
                continue
            sources = self.input_sources(key)
            if any(item[0] == "flop" and item[1] != key and self.netlist.is_async_reg(item[1])
                   and self.flops[item[1]]["clock"] == flop["clock"] for item in sources):
                continue
            d_bit = self.data_bit(key)
            direct = self.netlist.driver.get(d_bit) if isinstance(d_bit, int) else None
            if direct and direct[0] != "pad" and d_bit in self.flops and self.flops[d_bit]["clock"] != flop["clock"]:
                continue
            if direct and direct[0] != "pad" and direct[0] in self.netlist.cells and \
                    self.netlist.cells[direct[0]]["type"] == "IDDRX1F":
                if self.netlist.cells[direct[0]]["connections"]["SCLK"][0] != flop["clock"]:
                    continue
            found[strip_bit(flop["name"])] |= {self.netlist.describe_source(item) for item in sources}
        return found

    def data_bit(self, key):
        connections = self.netlist.cells[self.flops[key]["cell"]]["connections"]
        index = connections["Q"].index(key)
        return connections["D"][index]


def generic(name):
    return re.sub(r"\[\d+\]", "[i]", name)


def found_assertions(trace, untraced_roots):
    """assertions with every index written as [i]: nets, registers loaded across, cleared flops"""
    netlist = trace.netlist
    for net in trace.reset_nets:
        roots = trace.roots(net)
        if any(trace.root_name(root) is None for root in roots):
            raise CheckError(f"cannot classify the reset net {netlist.net_name(net)}: an undriven bit asserts it")
        if not roots and not trace.edge_sources(net):
            raise CheckError(f"cannot classify the reset net {netlist.net_name(net)}: nothing that asserts it was found")
    groups, untraced = trace.assertions(untraced_roots)
    found = {}
    for nets, keys in groups.items():
        edge = keys[0][0] == "edge"
        names = frozenset(generic(strip_bit(trace.flops[key[1]]["name"]) if edge else trace.root_name(key[1]))
                          for key in keys)
        entry = found.setdefault((names, edge), {"nets": set(), "registers": collections.defaultdict(set),
                                                 "cleared": 0, "count": 0})
        entry["nets"] |= {generic(netlist.net_name(net)) for net in nets}
        entry["count"] += 1
        if not edge:
            registers, cleared = trace.loaded_across(nets)
            entry["cleared"] += cleared
            for register, sources in registers.items():
                entry["registers"][generic(register)] |= {generic(source) for source in sources}
    for root, nets in untraced.items():
        entry = found.setdefault((frozenset({generic(root)}), False),
                                 {"nets": set(), "registers": {}, "cleared": 0, "count": 1})
        entry["nets"] |= {generic(netlist.net_name(net)) for net in nets}
    return found


def found_synchronizers(trace):
    found = collections.defaultdict(set)
    for register, feeds in trace.first_synchronizers().items():
        if None in feeds:
            raise CheckError(f"cannot classify the synchronizer {register}: an undriven bit feeds it")
        found[generic(register)] |= {generic(feed) for feed in feeds}
    return found


# tables of the clock document

NAME = r"``([A-Za-z_$][\w.$\[\]]*)``"
NAMES = re.compile(rf"{NAME}(?:, {NAME})*")


def read_table(lines, path, title, header):
    """rows of a list-table with a title, one list of cells a row"""
    start = None
    for number, line in enumerate(lines):
        if line.strip() == f".. list-table:: {title}":
            start = number
            break
    if start is None:
        raise CheckError(f"{path} has no list-table '{title}'")
    rows = []
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line.strip() and not line.startswith("   "):
            break
        text = line.strip()
        if text.startswith("* - ") or text == "* -":
            rows.append([text[4:]])
        elif (text.startswith("- ") or text == "-") and rows:
            rows[-1].append(text[2:])
        elif text and not text.startswith(":") and rows:
            rows[-1][-1] = (rows[-1][-1] + " " + text).strip()
    if not rows or [cell.lower() for cell in rows[0]] != [cell.lower() for cell in header]:
        raise CheckError(f"{path}: table '{title}' must have the header row {', '.join(header)}")
    for row in rows[1:]:
        if len(row) != len(header) or not all(cell.strip() for cell in row):
            raise CheckError(f"{path}: cannot parse the row {' | '.join(row)} of table '{title}'")
    return rows[1:]


def names_of(cell, path, title, row):
    if not NAMES.fullmatch(cell):
        raise CheckError(f"{path}: cannot parse the row {' | '.join(row)} of table '{title}'")
    return frozenset(re.findall(NAME, cell))


def read_document(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the clock document {path}: {error}")

    # assertions, traced or not
    assertions = {}
    for row in read_table(lines, path, RESETS_TITLE, ("Asserted by", "Reset nets", "Traced")):
        edge = row[0].endswith(" on a clock edge")
        roots = names_of(row[0][:-len(" on a clock edge")] if edge else row[0], path, RESETS_TITLE, row)
        nets = names_of(row[1], path, RESETS_TITLE, row)
        traced = row[2].strip().lower()
        if traced != "yes" and not (re.match(r"no\b[,.]", traced) and len(traced.split()) > 3):
            raise CheckError(f"{path}: cannot parse the row {' | '.join(row)} of table '{RESETS_TITLE}', "
                             "whose last cell must be yes, or no with its reason")
        if (roots, edge) in assertions:
            raise CheckError(f"{path}: table '{RESETS_TITLE}' lists {row[0]} twice")
        assertions[(roots, edge)] = {"nets": nets, "traced": traced == "yes", "text": row[0]}

    # registers loaded across an assertion
    loaded = {}
    for row in read_table(lines, path, LOADED_TITLE, ("Asserted by", "Register", "Why a race is harmless")):
        roots = names_of(row[0], path, LOADED_TITLE, row)
        match = re.fullmatch(NAME + r"((?: port [AB])? write)?", row[1])
        if not match:
            raise CheckError(f"{path}: cannot parse the row {' | '.join(row)} of table '{LOADED_TITLE}'")
        register = match.group(1) + (match.group(2) or "")
        if (roots, register) in loaded:
            raise CheckError(f"{path}: table '{LOADED_TITLE}' lists {register} under {row[0]} twice")
        loaded[(roots, register)] = row[2]

    # synchronizers whose first flop takes no register of another clock
    synchronizers = {}
    for row in read_table(lines, path, SYNCHRONIZERS_TITLE, ("Register", "Fed by", "Reason")):
        match = re.fullmatch(NAME, row[0])
        feeds = frozenset(re.findall(NAME, row[1]))
        if not match or not feeds and row[1].strip().lower() != "a constant":
            raise CheckError(f"{path}: cannot parse the row {' | '.join(row)} of table '{SYNCHRONIZERS_TITLE}'")
        synchronizers[match.group(1)] = feeds
    return assertions, loaded, synchronizers


def compare(found, synchronizers_found, document):
    """differences between the trace and the document, one line each"""
    assertions, loaded, synchronizers = document
    faults = []
    for key, entry in sorted(found.items(), key=lambda item: sorted(item[0][0])):
        label = ", ".join(sorted(key[0])) + (" on a clock edge" if key[1] else "")
        listed = assertions.get(key)
        if listed is None:
            faults.append(f"cannot classify the assertion by {label} (reset nets {', '.join(sorted(entry['nets']))}): "
                          f"it is not in table '{RESETS_TITLE}'")
            continue
        if listed["nets"] != entry["nets"]:
            missing = sorted(entry["nets"] - listed["nets"])
            extra = sorted(listed["nets"] - entry["nets"])
            faults.append(f"the assertion by {label} reaches reset nets {', '.join(missing) or 'none'} that the table "
                          f"does not list, and not {', '.join(extra) or 'none'} that it lists")
    for key, listed in sorted(assertions.items(), key=lambda item: item[1]["text"]):
        if key not in found:
            faults.append(f"stale row of table '{RESETS_TITLE}': no reset is asserted by {listed['text']}")

    # registers loaded across each traced assertion
    traced = {key[0]: entry for key, entry in found.items() if not key[1] and assertions.get(key, {}).get("traced")}
    for roots, entry in sorted(traced.items(), key=lambda item: sorted(item[0])):
        for register, sources in sorted(entry["registers"].items()):
            if (roots, register) not in loaded:
                faults.append(f"{register} is loaded across the assertion by {', '.join(sorted(roots))} "
                              f"from {', '.join(sorted(sources))} and is not listed")
    for roots, register in sorted(loaded, key=lambda item: (sorted(item[0]), item[1])):
        if roots not in traced or register not in traced[roots]["registers"]:
            faults.append(f"stale row of table '{LOADED_TITLE}': {register} is not loaded across "
                          f"the assertion by {', '.join(sorted(roots))}")

    # first synchronizer flops
    for register, feeds in sorted(synchronizers_found.items()):
        if register not in synchronizers:
            faults.append(f"synchronizer {register} is fed by {', '.join(sorted(feeds)) or 'a constant'} "
                          "and is not listed")
        elif synchronizers[register] != feeds:
            faults.append(f"synchronizer {register} is fed by {', '.join(sorted(feeds)) or 'a constant'}, "
                          f"the table says {', '.join(sorted(synchronizers[register])) or 'a constant'}")
    for register in sorted(set(synchronizers) - set(synchronizers_found)):
        faults.append(f"stale row of table '{SYNCHRONIZERS_TITLE}': {register} is not a synchronizer "
                      "first flop without a register of another clock")
    return faults


def run_yosys(script, json_path, timeout):
    log_path = os.path.splitext(json_path)[0] + "_yosys.log"
    if os.path.exists(json_path):
        os.remove(json_path)
    say(f"running yosys -c {script}, log in {log_path}")
    environment = dict(os.environ, REACH_JSON=json_path)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["yosys", "-c", script], stdout=log, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys ran for more than {timeout} s")
    if result.returncode != 0:
        with open(log_path, errors="replace") as log:
            errors = [line.rstrip() for line in log if "ERROR" in line or "rror:" in line]
        raise CheckError(f"yosys failed with exit code {result.returncode}: {errors[-1] if errors else 'no error line'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="netlist from scripts/reset_reach.tcl")
    parser.add_argument("--clocks", required=True, help="clock document with the reset reach tables")
    parser.add_argument("--yosys", help="write the netlist first with this Yosys script")
    parser.add_argument("--timeout", type=int, default=300, help="seconds that Yosys may take")
    parser.add_argument("--list", action="store_true", help="print every finding as a table row")
    args = parser.parse_args()
    start = time.time()
    try:
        document = read_document(args.clocks)
        if args.yosys:
            run_yosys(args.yosys, args.json, args.timeout)
        say(f"reading {args.json}")
        netlist = Netlist(args.json)
        trace = Trace(netlist)
        say(f"{len(netlist.flops)} flop bits, {plural(len(netlist.write_ports), 'memory write port')}, "
            f"{len(trace.reset_nets)} asynchronous reset nets")
        untraced_roots = {root for (roots, edge), row in document[0].items() if not edge and not row["traced"]
                          for root in roots}
        found = found_assertions(trace, untraced_roots)
        synchronizers = found_synchronizers(trace)
    except CheckError as error:
        say(f"FAILED, {error}")
        return 1

    # progress by assertion
    listed = document[0]
    for key, entry in sorted(found.items(), key=lambda item: sorted(item[0][0])):
        label = ", ".join(sorted(key[0])) + (" on a clock edge" if key[1] else "")
        row = listed.get(key)
        if row is None or not row["traced"]:
            say(f"{label}: {plural(len(entry['nets']), 'reset net')}, not traced")
        else:
            say(f"{label}: {plural(len(entry['nets']), 'reset net')} in {plural(entry['count'], 'copy', 'copies')}, "
                f"{plural(entry['cleared'], 'flop bit')} cleared, {plural(len(entry['registers']), 'register')} loaded across")
        if args.list:
            for register, sources in sorted(entry["registers"].items()):
                say(f"    {register} from {', '.join(sorted(sources))}")
    if args.list:
        for register, feeds in sorted(synchronizers.items()):
            say(f"synchronizer {register} from {', '.join(sorted(feeds)) or 'a constant'}")

    faults = compare(found, synchronizers, document)
    for fault in faults:
        say(f"FAILED, {fault}")
    traced = [entry for key, entry in found.items() if listed.get(key, {}).get("traced")]
    untraced = [key for key in found if key in listed and not listed[key]["traced"]]
    registers = sum(len(entry["registers"]) for entry in traced)
    state = "all listed" if not faults else f"{plural(len(faults), 'difference', 'differences')} from {args.clocks}"
    edges = sum(1 for key in untraced if key[1])
    say(f"{time.time() - start:.1f} s")
    print(f"reset_reach: {plural(len(traced), 'reset')} traced, {plural(registers, 'register')} loaded across a reset, "
          f"{state}; {len(untraced) - edges} not traced, {edges} asserted on a clock edge; "
          f"{plural(len(synchronizers), 'synchronizer')} not fed by a register of another clock"
          + (", all listed" if not faults else ""))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
