#!/usr/bin/env python3
# Register map against the RTL and the interface document
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from heifer_oga_host.regmap import MapError, RegisterMap, bit_range, number  # noqa: E402


class Unparsed(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error}")


def one(pattern, text, where, flags=0):
    found = re.findall(pattern, text, flags)
    if len(found) != 1:
        raise Unparsed(f"{where}: expected one match of /{pattern}/, found {len(found)}")
    return found[0]


def verilog_number(text):
    text = text.replace("_", "")
    match = re.fullmatch(r"(?:\d+)?'([hdb])([0-9A-Fa-f]+)", text)
    if match:
        return int(match.group(2), {"h": 16, "d": 10, "b": 2}[match.group(1)])
    if re.fullmatch(r"\d+", text):
        return int(text)
    raise Unparsed(f"cannot read the Verilog number {text!r}")


# RTL decodes, as {address: (unit, access)}

def add(table, address, unit, access, where):
    if address in table:
        raise Unparsed(f"{where}: address 0x{address:06X} is decoded by {table[address][0]} and {unit}")
    table[address] = (unit, access)


def prefix_block(condition, where):
    """addr[23:N] == V gives the block V << N of 2^N addresses."""
    match = re.search(r"\[23:(\d+)\]\s*==\s*(\d+'[hdb][0-9A-Fa-f_]+)", condition)
    if not match:
        raise Unparsed(f"{where}: no [23:N] == value compare in {condition!r}")
    low = int(match.group(1))
    return verilog_number(match.group(2)) << low, 1 << low


def rtl_regbus(rtl, table, routes):
    where = "regbus.v"
    text = read(os.path.join(rtl, "regbus.v"))

    # the local read case and its access flags
    body = one(r"always @\(\*\) begin\s+local_readable = 1'b1;(.*?)endcase", text, where, re.S)
    for line in body.splitlines():
        match = re.match(r"\s*24'h([0-9A-Fa-f]+):(.*)", line)
        if not match:
            if re.match(r"\s*24'h", line):
                raise Unparsed(f"{where}: unparsed case line {line.strip()!r}")
            continue
        address = int(match.group(1), 16)
        readable = "local_readable = 1'b0" not in match.group(2)
        writable = "local_writable = 1'b1" in match.group(2)
        add(table, address, "regbus", ("R" if readable else "") + ("W" if writable else ""), where)

    # the three routes of an operation
    for route in ("in_stamp", "in_local", "in_core"):
        expression = one(r"wire " + route + r" = (.*?);", text, where, re.S)
        ranges = [(verilog_number(low), verilog_number(high)) for low, high in
                  re.findall(r"op_addr >= (24'h[0-9A-Fa-f]+) && op_addr <= (24'h[0-9A-Fa-f]+)", expression)]
        ranges += [(verilog_number(value), verilog_number(value)) for value in
                   re.findall(r"op_addr == (24'h[0-9A-Fa-f]+)", expression)]
        bound = re.findall(r"op_addr <= (24'h[0-9A-Fa-f]+)(?! *\))", expression)
        for value in bound:
            if not re.search(r">= [^&|]*&& op_addr <= " + value, expression):
                ranges.append((0, verilog_number(value)))
        if not ranges:
            raise Unparsed(f"{where}: no address range in {route}")
        routes[route] = ranges

    constants = {}
    for name in ("MY_MAC_RESET", "MY_IP_RESET", "HOST_MAC_RESET", "HOST_IP_RESET", "FLUSH_TICKS_RESET",
                 "CONTROL_RESET", "REBOOT_KEY"):
        constants[name] = verilog_number(one(r"\b" + name + r" = ([0-9]+'[hd][0-9A-Fa-f_]+)", text, where))
    ports = one(r"PORTS_RESET = \{16'd(\d+), 16'd(\d+)\}", text, where)
    constants["PORTS_RESET"] = int(ports[0]) << 16 | int(ports[1])
    constants["GOLDEN_BOUNDARY"] = verilog_number(one(r"GOLDEN_BOUNDARY = (24'h[0-9A-Fa-f]+)", text, where))
    constants["SESSIONS"] = int(one(r"parameter integer SESSIONS = (\d+)", text, where))
    return constants


def rtl_timebase(rtl, table):
    where = "timebase.v"
    text = read(os.path.join(rtl, "timebase.v"))
    base, size = prefix_block(one(r"assign sreg_hit = (.*?);", text, where), where)
    offsets = {name: verilog_number(value) for name, value in
               re.findall(r"localparam \[2:0\] A_(\w+)\s*= (3'd\d+);", text)}
    if len(offsets) != size:
        raise Unparsed(f"{where}: {len(offsets)} A_ offsets for a block of {size}")
    writable = set(re.findall(r"(?<!!)\b(?:bus|sreg)_write\s*&&[^;]*?==\s*A_(\w+)", text))
    names = {}
    for name, offset in offsets.items():
        add(table, base + offset, "timebase", "RW" if name in writable else "R", where)
        names[base + offset] = name
    return names


def rtl_batcher(rtl, table):
    where = "batcher.v"
    text = read(os.path.join(rtl, "batcher.v"))
    hit = one(r"assign sreg_hit = (.*?);", text, where)
    base, _ = prefix_block(hit, where)
    last = verilog_number(one(r"sreg_addr\[3:0\] <= (4'd\d+)", hit, where))
    one(r"(decided && decided_write \? 2'd1)", text, where)
    for offset in range(last + 1):
        add(table, base + offset, "batcher", "R", where)


def rtl_book_engine(rtl, table):
    where = "book_engine.v"
    text = read(os.path.join(rtl, "book_engine.v"))
    decodes = {name: verilog_number(value) for name, value in
               re.findall(r"wire decode_(\w+) = creg_addr == (24'h[0-9A-Fa-f]+);", text)}
    groups = {}
    for group, access in (("decode_write_only", "W"), ("hit_staging", "RW"), ("hit_level", "R")):
        expression = one(r"wire " + group + r" = ([^;]*?)(?:&|;)", text, where)
        for name in re.findall(r"decode_(\w+)", expression):
            if name not in decodes:
                raise Unparsed(f"{where}: {group} names decode_{name}, which has no address")
            groups[name] = access
    names = {}
    for name, address in decodes.items():
        if name not in groups:
            raise Unparsed(f"{where}: decode_{name} is in no access group")
        add(table, address, "book_engine", groups[name], where)
        names[address] = name.upper()

    # band bases, one block a side, written in band load mode
    base, size = prefix_block(one(r"wire decode_band = (.*?);", text, where), where)
    for side in range(2):
        for symbol in range(size):
            add(table, base + side * size + symbol, "book_engine", "RW", where)

    # counters, one block a side
    base, size = prefix_block(one(r"wire decode_counter = (.*?);", text, where), where)
    cases = one(r"case \(creg_addr\[3:0\]\)(.*?)endcase", text, where, re.S)
    offsets = [verilog_number(value) for value in re.findall(r"(4'd\d+): counter_value =", cases)]
    if not offsets:
        raise Unparsed(f"{where}: no counter offsets")
    for side in range(2):
        for offset in offsets:
            add(table, base + side * size + offset, "book_engine", "R", where)
    return names


def rtl_histogram(rtl, table):
    where = "histogram.v"
    text = read(os.path.join(rtl, "histogram.v"))
    clear = verilog_number(one(r"wire clear_register = \(creg_addr == (24'h[0-9A-Fa-f]+)\);", text, where))
    one(r"(else if \(clear_register && creg_write\))", text, where)
    add(table, clear, "histogram", "W", where)
    base, size = prefix_block(one(r"wire bin_register\s*= (.*?);", text, where), where)
    one(r"(if \(bin_register && !creg_write\))", text, where)
    for address in range(base, base + size):
        add(table, address, "histogram", "R", where)


def rtl_session_unit(rtl, table):
    where = "session_unit.v"
    text = read(os.path.join(rtl, "session_unit.v"))
    hit = one(r"assign creg_hit = (.*?);", text, where)
    base, size = prefix_block(hit, where)
    excluded = {verilog_number(value) for value in re.findall(r"reg_offset != (4'd\d+)", hit)}
    common = verilog_number(one(r"wire\s+reg_common = \(reg_offset <= (4'd\d+)\);", text, where))
    low, high = one(r"wire\s+reg_class\s+= \(reg_offset >= (4'd\d+)\) && \(reg_offset <= (4'd\d+)\);", text, where)
    known = set(range(common + 1)) | set(range(verilog_number(low), verilog_number(high) + 1))
    one(r"(if \(creg_write \|\| !reg_known\))", text, where)
    for address in range(base, base + size):
        offset = address & 0xF
        if offset in known and offset not in excluded:
            add(table, address, "session_unit", "R", where)


def rtl_record_stage(rtl, table):
    where = "record_stage.v"
    text = read(os.path.join(rtl, "record_stage.v"))
    hit = one(r"wire\s+address_hit = (.*?);", text, where)
    base, size = prefix_block(hit, where)
    value = one(r"creg_addr\[3:1\] == 3'b([01]{3})", hit, where)
    for address in range(base, base + size):
        if (address >> 1) & 0x7 == int(value, 2):
            add(table, address, "record_stage", "R", where)


def rtl_tap_regs(rtl, table):
    where = "reg_bridge.v (tap_regs)"
    text = read(os.path.join(rtl, "reg_bridge.v"))
    module = one(r"(module tap_regs.*?endmodule)", text, where, re.S)
    base, size = prefix_block(one(r"assign creg_hit = creg_valid && (.*?);", module, where), where)
    last = verilog_number(one(r"creg_write \|\| offset > (4'd\d+)", module, where))
    for address in range(base, base + size):
        if address & 0xF <= last:
            add(table, address, "tap_regs", "R", where)


def read_rtl(rtl):
    table = {}
    routes = {}
    constants = rtl_regbus(rtl, table, routes)
    names = rtl_timebase(rtl, table)
    rtl_batcher(rtl, table)
    names.update(rtl_book_engine(rtl, table))
    rtl_histogram(rtl, table)
    rtl_session_unit(rtl, table)
    rtl_record_stage(rtl, table)
    rtl_tap_regs(rtl, table)
    return table, routes, constants, names


def in_ranges(address, ranges):
    return any(low <= address <= high for low, high in ranges)


def route_of(address, routes):
    if in_ranges(address, routes["in_local"]):
        return "local"
    if in_ranges(address, routes["in_stamp"]):
        return "stamp"
    if in_ranges(address, routes["in_core"]):
        return "core"
    return None


UNIT_ROUTE = {"regbus": "local", "timebase": "stamp", "batcher": "stamp", "book_engine": "core",
              "histogram": "core", "session_unit": "core", "record_stage": "core", "tap_regs": "core"}


def compare_rtl(register_map, rtl, differences):
    table, routes, constants, names = read_rtl(rtl)
    print(f"check_register_map: RTL decodes {len(table)} addresses in 8 units")

    mapped = {address: (register, indices) for address, (register, indices) in register_map.by_address.items()}
    for address in sorted(set(table) | set(mapped)):
        if address not in mapped:
            differences.append(f"RTL: 0x{address:06X} is decoded by {table[address][0]} "
                               f"({table[address][1]}) and is not in the map")
            continue
        register, indices = mapped[address]
        label = register.label(indices)
        if address not in table:
            differences.append(f"RTL: {label} at 0x{address:06X} is decoded by no unit")
            continue
        unit, access = table[address]
        if unit != register.unit:
            differences.append(f"RTL: {label} at 0x{address:06X} is decoded by {unit}, the map says {register.unit}")
        if access != register.access:
            differences.append(f"RTL: {label} at 0x{address:06X} is {access or 'neither read nor written'}, "
                               f"the map says {register.access}")
        if address in names and not indices and names[address] != register.name:
            differences.append(f"RTL: 0x{address:06X} is named {names[address]} in {unit}, the map says {register.name}")
        route = route_of(address, routes)
        if route != UNIT_ROUTE[unit]:
            differences.append(f"RTL: {label} at 0x{address:06X} belongs to {unit}, but regbus routes it "
                               f"{'nowhere' if route is None else 'to ' + route}")

    # reset values and constants
    by_name = register_map.by_name
    expected = {
        "mac_address_low": constants["MY_MAC_RESET"] & 0xFFFFFFFF,
        "mac_address_high": constants["MY_MAC_RESET"] >> 32,
        "ip_address": constants["MY_IP_RESET"],
        "host_mac_low": constants["HOST_MAC_RESET"] & 0xFFFFFFFF,
        "host_mac_high": constants["HOST_MAC_RESET"] >> 32,
        "host_ip": constants["HOST_IP_RESET"],
        "ports": constants["PORTS_RESET"],
        "flush_ticks": constants["FLUSH_TICKS_RESET"],
        "control": constants["CONTROL_RESET"],
    }
    for name, value in expected.items():
        if by_name[name].reset != value:
            differences.append(f"RTL: {by_name[name].name} resets to 0x{value:X}, the map says "
                               f"{'none' if by_name[name].reset is None else hex(by_name[name].reset)}")
    for key, value in (("golden_boundary", constants["GOLDEN_BOUNDARY"]), ("reboot_key", constants["REBOOT_KEY"]),
                       ("register_port", constants["PORTS_RESET"] & 0xFFFF),
                       ("record_port", constants["PORTS_RESET"] >> 16), ("sessions", constants["SESSIONS"])):
        if register_map.constants.get(key) != value:
            differences.append(f"RTL: {key} is 0x{value:X}, the map says {register_map.constants.get(key)}")


# interface document

WORDS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8}


def list_tables(section):
    """Every list-table of a piece of reStructuredText as (heading, rows)."""
    tables = []
    heading = None
    lines = section.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and re.fullmatch(r"~+", lines[index + 1]) and line.strip():
            heading = line.strip()
        if line.startswith(".. list-table::"):
            rows = []
            index += 1
            while index < len(lines) and (not lines[index].strip() or lines[index].startswith("   ")):
                cell = lines[index]
                if cell.startswith("   * - "):
                    rows.append([cell[7:].strip()])
                elif cell.startswith("     - "):
                    if not rows:
                        raise Unparsed(f"table under {heading}: cell before the first row")
                    rows[-1].append(cell[7:].strip())
                elif cell.startswith("     -") and cell.strip() == "-":
                    rows[-1].append("")
                elif cell.startswith("       ") and rows:
                    rows[-1][-1] += " " + cell.strip()
                elif cell.strip() and not cell.strip().startswith(":"):
                    raise Unparsed(f"table under {heading}: unparsed line {cell.strip()!r}")
                index += 1
            tables.append((heading, rows))
            continue
        index += 1
    return tables


def access_letters(text):
    letters = set("".join(re.findall(r"\b(R|W|RW)\b", text)))
    if not letters:
        raise Unparsed(f"cannot read the access {text!r}")
    return ("R" if "R" in letters else "") + ("W" if "W" in letters else "")


def bit_tokens(text):
    tokens = set()
    for high, low in re.findall(r"\bbits? (\d+)(?::(\d+))?\b", text):
        tokens.add(f"{high}:{low}" if low else high)
    return tokens


def stated_reset(text):
    """The reset value that a description states, placed at the bits named before it."""
    total = None
    for clause in re.split(r",\s+(?=bits? \d)", text):
        match = re.search(r"\(reset ([0-9A-Fa-fx,]+)\)", clause)
        if not match:
            continue
        bits = re.match(r"bits? (\d+)(?::(\d+))?", clause)
        low = 0 if not bits else int(bits.group(2) or bits.group(1))
        total = (total or 0) | number(match.group(1)) << low
    return total


def compare_fields(register, description, differences):
    doc = bit_tokens(description)
    mapped = {}
    for field in register.fields:
        mapped.setdefault(field["bits"], []).append(field)
    for token in doc - set(mapped):
        high, low = bit_range(token)
        inside = [field for field in register.fields if "flags" in field and high == low and
                  bit_range(field["bits"])[1] <= low <= bit_range(field["bits"])[0]]
        if not inside:
            differences.append(f"document: {register.name} names bits {token}, which no field of the map holds")
    for token in set(mapped) - doc:
        differences.append(f"document: {register.name} field {mapped[token][0]['name']} (bits {token}) "
                           f"is not in the document's description")
    value = stated_reset(description)
    if value is not None and value != register.reset:
        differences.append(f"document: {register.name} resets to 0x{value:X}, the map says "
                           f"{'none' if register.reset is None else hex(register.reset)}")


def check_row(register_map, name, address, access, description, indices, differences, seen):
    register = register_map.by_name.get(name.lower())
    if register is None or register.name != name:
        differences.append(f"document: {name} at 0x{address:06X} is not in the map")
        return
    seen.add(register.name)
    if register.base != address:
        differences.append(f"document: {name} is at 0x{address:06X}, the map says 0x{register.base:06X}")
    if access is not None and access != register.access:
        differences.append(f"document: {name} is {access}, the map says {register.access}")
    if [(part["count"], part["stride"]) for part in register.index] != indices:
        differences.append(f"document: {name} has instances {indices}, the map says "
                           f"{[(part['count'], part['stride']) for part in register.index]}")
    if description is not None:
        compare_fields(register, description, differences)


def compare_document(register_map, path, differences):
    text = read(path)
    start = text.find("\nRegister map\n------------")
    if start < 0:
        raise Unparsed(f"{path}: no Register map section")
    end = text.find("\n----", text.find("\n", start + 30) + 1)
    end = text.rfind("\n", 0, end)
    section = text[start:end]
    seen = set()

    counts = re.search(r"watches (\w+) gateway-to-engine links through (\w+) receive-only", text)
    sides = 2
    if not counts:
        raise Unparsed(f"{path}: no count of gateways and taps in the opening")
    gateways, taps = WORDS[counts.group(1)], WORDS[counts.group(2)]
    symbols = number(one(r"Symbols 0 to ([\d,]+) have a book", text, path)) + 1

    tables = list_tables(section)
    headings = [heading for heading, _ in tables]
    print(f"check_register_map: document tables under {', '.join(headings)}")
    for heading, rows in tables:
        header, body = rows[0], rows[1:]
        if header[:3] == ["Address", "Name", "Access"]:
            for row in body:
                if len(row) != 4:
                    raise Unparsed(f"{heading}: row {row} has {len(row)} cells")
                name = one(r"``(\w+)``", row[1], heading)
                band = re.fullmatch(r"(0x[0-9A-F]+) \+ (0x[0-9A-F]+) × side \+ symbol", row[0])
                if band:
                    check_row(register_map, name, int(band.group(1), 16), access_letters(row[2]), row[3],
                              [(sides, int(band.group(2), 16)), (symbols, 1)], differences, seen)
                elif re.fullmatch(r"0x[0-9A-F]{6}", row[0]):
                    check_row(register_map, name, int(row[0], 16), access_letters(row[2]), row[3], [],
                              differences, seen)
                else:
                    raise Unparsed(f"{heading}: cannot read the address {row[0]!r}")
        elif header[:2] == ["Offset", "Name"]:
            block = {"Tap registers": ("Tap t", taps, "t"), "Gateway registers": ("Gateway g", gateways, "g")}.get(heading)
            if block is None:
                raise Unparsed(f"{heading}: an offset table under an unknown heading")
            base = int(one(block[0] + r" has a block of 16 registers at (0x[0-9A-F]+) \+ 16 × " + block[2],
                           section, heading), 16)
            for row in body:
                name = one(r"``(\w+)``", row[1], heading)
                kind = re.fullmatch(r"(\d+) \+ class", row[0])
                if kind:
                    low, high = one(r"of each class, (\d+) to (\d+)", row[2], heading)
                    check_row(register_map, name, base + int(kind.group(1)), "R", None,
                              [(block[1], 16), (int(high) - int(low) + 1, 1)], differences, seen)
                else:
                    check_row(register_map, name, base + int(row[0]), "R", row[2] if row[2] else None,
                              [(block[1], 16)], differences, seen)
        else:
            raise Unparsed(f"{heading}: a table with columns {header}")

    # book counters, record counters and histograms are written as prose
    paragraph = one(r"(Side s has a block of 16 registers at .*?)\n", section, "Book counters")
    base = int(one(r"at (0x[0-9A-F]+) \+ 16 × s:", paragraph, "Book counters"), 16)
    for offset, name in re.findall(r"(\d+) ``(\w+)``", paragraph):
        check_row(register_map, name, base + int(offset), "R", None, [(sides, 16)], differences, seen)

    paragraph = one(r"\nAt (0x[0-9A-F]+: .*?)\. ", section, "Record counters")
    base = int(paragraph.split(":")[0], 16)
    offsets = set()
    for item in re.sub(r"\([^)]*\)", "", paragraph.split(":", 1)[1]).split(","):
        span = re.match(r"\s*(\d+)(?: to (\d+))? ", item)
        if not span:
            raise Unparsed(f"Record counters: cannot read {item.strip()!r}")
        offsets.update(range(int(span.group(1)), int(span.group(2) or span.group(1)) + 1))
    mapped = {address - base for address, (register, _) in register_map.by_address.items()
              if base <= address < base + 16}
    for offset in sorted(offsets ^ mapped):
        where = "the document" if offset in offsets else "the map"
        differences.append(f"document: record counter 0x{base + offset:06X} is only in {where}")
    for address, (register, _) in register_map.by_address.items():
        if base <= address < base + 16:
            seen.add(register.name)

    base, stride, bins = one(r"Gateway g's histogram is at (0x[0-9A-F]+) \+ (0x[0-9A-F]+) × g \+ bin, (\d+) bins",
                             section, "Histograms")
    check_row(register_map, "histogram", int(base, 16), "R", None,
              [(gateways, int(stride, 16)), (int(bins), 1)], differences, seen)

    # reset values of the addresses
    addresses = one(r"The reset values of the addresses are ([0-9A-F-]+), ([\d.]+) for the appliance and "
                    r"([0-9A-F-]+), ([\d.]+), port ([\d,]+) for the host", section, "General registers")
    mac, ip, host_mac, host_ip, port = addresses
    register_port = number(one(r"``REGISTER_PORT`` \(default ([\d,]+)\)", text, path))
    stated = {
        "MAC_ADDRESS_LOW": int(mac.replace("-", ""), 16) & 0xFFFFFFFF,
        "MAC_ADDRESS_HIGH": int(mac.replace("-", ""), 16) >> 32,
        "IP_ADDRESS": int.from_bytes(bytes(int(part) for part in ip.split(".")), "big"),
        "HOST_MAC_LOW": int(host_mac.replace("-", ""), 16) & 0xFFFFFFFF,
        "HOST_MAC_HIGH": int(host_mac.replace("-", ""), 16) >> 32,
        "HOST_IP": int.from_bytes(bytes(int(part) for part in host_ip.split(".")), "big"),
        "PORTS": number(port) << 16 | register_port,
    }
    for name, value in stated.items():
        if register_map.by_name[name.lower()].reset != value:
            differences.append(f"document: {name} resets to 0x{value:X}, the map says "
                               f"0x{register_map.by_name[name.lower()].reset or 0:X}")
    if register_map.constants.get("register_port") != register_port:
        differences.append(f"document: REGISTER_PORT defaults to {register_port}, the map says "
                           f"{register_map.constants.get('register_port')}")
    key = number(one(r"writing (0x[0-9A-F]+) pulses ``reboot_n``", section, "REBOOT"))
    if register_map.constants.get("reboot_key") != key:
        differences.append(f"document: the reboot key is 0x{key:X}, the map says {register_map.constants.get('reboot_key')}")

    for register in register_map.registers:
        if register.name not in seen:
            differences.append(f"document: {register.name} at 0x{register.base:06X} is not in the document")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Compare the register map with the RTL and doc/interface.rst")
    parser.add_argument("--map", default=os.path.join(root, "host", "heifer_oga_host", "registers.json"))
    parser.add_argument("--rtl", default=os.path.join(root, "rtl"))
    parser.add_argument("--doc", default=os.path.join(root, "doc", "interface.rst"))
    args = parser.parse_args()

    differences = []
    try:
        register_map = RegisterMap(args.map)
        print(f"check_register_map: {len(register_map.registers)} registers, "
              f"{len(register_map.by_address)} addresses in {args.map}")
        compare_rtl(register_map, args.rtl, differences)
        compare_document(register_map, args.doc, differences)
    except (MapError, Unparsed, KeyError) as error:
        print(f"check_register_map: FAILED, {error}")
        return 1
    for difference in differences[:40]:
        print(f"  {difference}")
    if len(differences) > 40:
        print(f"  and {len(differences) - 40} more")
    if differences:
        print(f"check_register_map: FAILED, {len(differences)} difference(s)")
        return 1
    print("check_register_map: passed, the map agrees with the RTL and the document")
    return 0


if __name__ == "__main__":
    sys.exit(main())
