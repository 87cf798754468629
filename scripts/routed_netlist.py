#!/usr/bin/env python3
"""Routed netlist for simulation"""
import argparse
import collections
import json
import re
import sys

# Accepted values of every parameter, by cell type. None accepts any value (INITVAL,
# dividers), and a parameter that is absent takes the model's default.
ANY = None
PARAMETERS = {
    "TRELLIS_COMB": {
        "MODE": {"LOGIC", "CCU2", "DPRAM", "RAMW_BLOCK"},
        "INITVAL": ANY,
        "CCU2_INJECT1": {"NO", "YES"},
        "WREMUX": {"WRE", "INV"},
        "WCKMUX": {"WCK", "INV"},
    },
    "TRELLIS_FF": {
        "GSR": {"DISABLED"},
        "CEMUX": {"1", "0", "CE", "INV"},
        "CLKMUX": {"CLK", "INV"},
        "LSRMUX": {"LSR", "INV"},
        "SRMODE": {"ASYNC", "LSR_OVER_CE"},
        "REGSET": {"RESET", "SET"},
        "LSRMODE": {"LSR"},
        "SD": {"0", "1"},
    },
    "TRELLIS_RAMW": {},
    "TRELLIS_IO": {
        "DIR": {"INPUT", "OUTPUT", "BIDIR"},
        "DATAMUX_ODDR": {"PADDO", "IOLDO"},
        "DATAMUX_MDDR": {"PADDO"},
    },
    "DCCA": {},
    "USRMCLK": {},
    "EHXPLLL": {
        "CLKI_DIV": ANY, "CLKFB_DIV": ANY,
        "CLKOP_DIV": ANY, "CLKOS_DIV": ANY, "CLKOS2_DIV": ANY, "CLKOS3_DIV": ANY,
        "CLKOP_CPHASE": ANY, "CLKOS_CPHASE": ANY, "CLKOS2_CPHASE": ANY, "CLKOS3_CPHASE": ANY,
        "CLKOP_FPHASE": ANY, "CLKOS_FPHASE": ANY, "CLKOS2_FPHASE": ANY, "CLKOS3_FPHASE": ANY,
        "CLKOP_ENABLE": {"ENABLED", "DISABLED"}, "CLKOS_ENABLE": {"ENABLED", "DISABLED"},
        "CLKOS2_ENABLE": {"ENABLED", "DISABLED"}, "CLKOS3_ENABLE": {"ENABLED", "DISABLED"},
        "FEEDBK_PATH": {"CLKOP"},
        "OUTDIVIDER_MUXA": {"DIVA"}, "OUTDIVIDER_MUXB": {"DIVB"},
        "OUTDIVIDER_MUXC": {"DIVC"}, "OUTDIVIDER_MUXD": {"DIVD"},
        "DPHASE_SOURCE": {"DISABLED"}, "PLLRST_ENA": {"DISABLED"}, "STDBY_ENABLE": {"DISABLED"},
        "INTFB_WAKE": {"DISABLED"},
    },
    "DP16KD": {
        "DATA_WIDTH_A": ANY, "DATA_WIDTH_B": ANY,
        "REGMODE_A": {"NOREG", "OUTREG"}, "REGMODE_B": {"NOREG", "OUTREG"},
        "RESETMODE": {"SYNC", "ASYNC"}, "ASYNC_RESET_RELEASE": {"SYNC", "ASYNC"},
        "CSDECODE_A": {"0b000"}, "CSDECODE_B": {"0b000"},
        "WRITEMODE_A": {"NORMAL", "READBEFOREWRITE", "WRITETHROUGH"},
        "WRITEMODE_B": {"NORMAL", "READBEFOREWRITE", "WRITETHROUGH"},
        "GSR": {"DISABLED"},
    },
}
IOLOGIC_PARAMETERS = {
    "MODE": {"IDDRX1_ODDRX1"},
    "GSR": {"DISABLED"},
    "CLKIMUX": {"CLK"}, "CLKOMUX": {"CLK"},
    "LSRMUX": {"LSR"}, "LSRIMUX": {"0", "LSRMUX"}, "LSROMUX": {"0", "LSRMUX"},
    "CEIMUX": {"1"},
    "SRMODE": {"ASYNC"},
    "FF.INREGMODE": {"FF"}, "FF.REGSET": {"RESET"},
    "DELAY.DEL_VALUE": ANY, "DELAY.OUTDEL": {"DISABLED"}, "DELAY.WAIT_FOR_EDGE": {"DISABLED"},
    "IDDRXN.MODE": {"NONE"}, "ODDRXN.MODE": {"NONE"}, "MIDDRX.MODE": {"NONE"}, "MODDRX.MODE": {"NONE"},
    "MTDDRX.MODE": {"NONE"}, "MTDDRX.REGSET": {"RESET"}, "MTDDRX.DQSW_INVERT": {"DISABLED"},
    "MIDDRX_MODDRX.WRCLKMUX": {"NONE"}, "IOLTOMUX": {"NONE"},
}
PARAMETERS["IOLOGIC"] = IOLOGIC_PARAMETERS
PARAMETERS["SIOLOGIC"] = IOLOGIC_PARAMETERS

# Level of an unrouted input. A LUT or carry input that nextpnr leaves unrouted reads
# high, and nextpnr has made INITVAL independent of a LUT input it disconnects. An
# unrouted set/reset reads inactive, a clock enable is decided by CEMUX, and a block RAM
# control pin reads high before its INV multiplexer.
HIGH = "1"
LOW = "0"
TIES = {
    "TRELLIS_COMB": {"A": HIGH, "B": HIGH, "C": HIGH, "D": HIGH, "FCI": LOW, "WD": LOW,
                     "WAD0": LOW, "WAD1": LOW, "WAD2": LOW, "WAD3": LOW, "WRE": LOW, "WCK": LOW},
    "TRELLIS_FF": {"LSR": LOW, "CE": HIGH, "DI": LOW, "M": LOW},
    "TRELLIS_RAMW": {"A0": LOW, "B0": LOW, "C0": LOW, "D0": LOW, "A1": LOW, "B1": LOW, "C1": LOW, "D1": LOW},
    "TRELLIS_IO": {"I": LOW, "T": LOW, "IOLDO": LOW},
    "DCCA": {"CE": HIGH},
    "USRMCLK": {"PADDO": LOW, "PADDT": LOW},
    "IOLOGIC": {"LSR": LOW, "PADDI": LOW, "DI": LOW, "TXDATA0": LOW, "TXDATA1": LOW, "LOADN": LOW, "MOVE": LOW,
                "DIRECTION": LOW},
    "SIOLOGIC": {"LSR": LOW, "PADDI": LOW, "TXDATA0": LOW, "TXDATA1": LOW},
    "EHXPLLL": {port: LOW for port in ("CLKFB", "PHASESEL1", "PHASESEL0", "PHASEDIR", "PHASESTEP", "PHASELOADREG",
                                       "STDBY", "PLLWAKESYNC", "RST", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3")},
}
DP16KD_CONTROL = re.compile(r"^(CLK|CE|OCE|WE|RST|CS)[AB]\d?$")

# Probes of tb/top/tb_top.sv: name, width, and the nets of the netlist that carry them.
# tap_in_watermark is tap_up in rtl/liveness.v, which Yosys names by the status word. Bit 2
# of mrg_tap keeps no name of its own: it is the third flop loaded with mrg_tap's enable in
# the merge, named by the mrg_late logic it feeds.
PROBES = [
    ("device_rst", 1, ["device_rst"]),
    ("core_rst", 1, ["core_rst"]),
    ("stamp_rst", 1, ["stamp_rst"]),
    ("mgmt_rst", 1, ["mgmt_rst"]),
    ("exp_rx_rst", 1, ["exp_rx_rst"]),
    ("rx_rst", 8, ["rx_rst"]),
    ("core_clk", 1, ["core_clk"]),
    ("stamp_clk", 1, ["stamp_clk"]),
    ("slot_start", 1, ["slot_start", "session.slot_start"]),
    ("mrg_valid", 1, ["mrg_valid"]),
    ("mrg_tap", 3, ["mrg_tap", ("merge_unit.mrg_late_LUT4_B_C", "mrg_tap[1]", "mrg_tap[0]")]),
    ("mrg_stamp", 48, ["mrg_stamp"]),
    ("mrg_msg", 156, ["mrg_msg"]),
    ("tap_in_watermark", 8, ["tap_in_watermark", "status_async[18:11]"]),
    ("fifo_valid", 8, ["fifo_valid", "merge_unit.fifo_valid"]),
    ("fifo_pop", 8, ["fifo_pop", "taps[*].receiver.message_fifo.pop"]),
    ("time_sreg_valid", 1, ["time_sreg_valid"]),
    ("time_sreg_write", 1, ["time_sreg_write"]),
    ("time_sreg_addr", 24, ["time_sreg_addr"]),
    ("time_sreg_wdata", 32, ["time_sreg_wdata"]),
    ("mdio_oe", 2, ["mdio_oe", "~mdio_pads[*].pad_T"]),
    ("flash_sclk", 1, ["flash_sclk"]),
]
PROBE_NEEDS = {
    "tap_fifo_fill": "the peak fill lines of tap_fifo_overflow (reported, not checked)",
}


def fail(text):
    print(f"routed_netlist: ERROR {text}")
    sys.exit(1)


def value_of(parameter):
    # nextpnr marks a string with a trailing space where it could read as bits
    return parameter[:-1] if isinstance(parameter, str) and parameter.endswith(" ") else parameter


def check_cells(cells):
    counts = collections.Counter()
    refused = []
    for name, cell in cells.items():
        kind = cell["type"]
        counts[kind] += 1
        if kind not in PARAMETERS:
            refused.append(f"{name}: cell type {kind} is not modelled")
            continue
        for key, raw in cell["parameters"].items():
            allowed = PARAMETERS[kind].get(key, "missing")
            if kind == "DP16KD" and (key.endswith("MUX") or re.fullmatch(r"INITVAL_[0-9A-F]{2}", key)):
                allowed = ANY
            if allowed == "missing":
                refused.append(f"{name}: {kind} parameter {key} is not modelled")
            elif allowed is not ANY and value_of(raw) not in allowed:
                refused.append(f"{name}: {kind} {key} = {value_of(raw)!r} is not modelled")
    return counts, refused


def resolve_block_ram_pins(cells, refused):
    # Resolve each DP16KD pin multiplexer into the pin's level, so that the block RAM model
    # of tb/gate/dp16kd.v sees plain pins. nextpnr leaves a constant pin unrouted: a clock,
    # enable, reset or chip select then reads high, or low through INV, and a data or
    # address pin takes the constant of its multiplexer.
    resolved = collections.Counter()
    for name, cell in cells.items():
        if cell["type"] != "DP16KD":
            continue
        connections = cell["connections"]
        for key in [key for key in cell["parameters"] if key.endswith("MUX")]:
            pin = key[:-3]
            mux = value_of(cell["parameters"][key])
            routed = bool(connections.get(pin))
            control = bool(DP16KD_CONTROL.match(pin))
            if key in ("CLKAMUX", "CLKBMUX"):
                if mux != pin:
                    refused.append(f"{name}: {key} = {mux!r} is not modelled")
                continue
            del cell["parameters"][key]
            if mux == pin:
                if not routed:
                    connections[pin] = [HIGH if control else LOW]
                    resolved[f"{pin[:-1] if pin[-1].isdigit() else pin} unrouted, {'high' if control else 'low'}"] += 1
            elif mux in ("0", "1") and not routed:
                connections[pin] = [mux]
                resolved[f"constant {mux}"] += 1
            elif mux == "INV" and control and not routed:
                connections[pin] = [LOW]
                resolved["INV of an unrouted control pin, low"] += 1
            else:
                refused.append(f"{name}: {key} = {mux!r} on a {'routed' if routed else 'unrouted'} pin is not modelled")
    return resolved


def tie_unrouted(cells):
    tied = collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        directions = cell["port_directions"]
        for port, bits in list(cell["connections"].items()):
            if bits:
                continue
            level = TIES.get(kind, {}).get(port) if directions.get(port) == "input" else None
            if level is None:
                del cell["connections"][port]
                continue
            cell["connections"][port] = [level]
            tied[f"{kind}.{port}"] += 1
    return tied


def rename_parameters(cells):
    # The I/O logic's dotted settings become plain Verilog parameter names, and an input
    # pad becomes TRELLIS_IO_INPUT, whose pad pin is an input, because the simulator
    # refuses an inout cell pin on an input port.
    for cell in cells.values():
        if cell["type"] == "TRELLIS_IO" and value_of(cell["parameters"].get("DIR", "INPUT")) == "INPUT":
            cell["type"] = "TRELLIS_IO_INPUT"
            cell["port_directions"]["B"] = "input"
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            cell["parameters"] = {key.replace(".", "_"): value for key, value in cell["parameters"].items()}


def plant(cells, kind):
    # exchange the two outputs of the IDDRX1F of tap 0's RXD[0]
    if kind == "iddr_swap":
        name = "tap_rxd[0]$tr_io$IOL"
        cell = cells.get(name)
        if cell is None or cell["type"] != "IOLOGIC":
            fail(f"no IOLOGIC {name} to plant {kind} in")
        connections = cell["connections"]
        if not connections.get("RXDATA0") or not connections.get("RXDATA1"):
            fail(f"{name} does not drive both RXDATA0 and RXDATA1")
        connections["RXDATA0"], connections["RXDATA1"] = connections["RXDATA1"], connections["RXDATA0"]
        return f"RXDATA0 and RXDATA1 of {name} exchanged"
    fail(f"unknown plant {kind} (known: iddr_swap)")


def bus_bits(netnames, base, width):
    # bits of a net under its own name or split into name[i], as nextpnr writes buses
    found = {}
    if base in netnames and len(netnames[base]["bits"]) == width:
        return [f"\\{base} [{i}]" if width > 1 else f"\\{base} " for i in range(width)], list(range(width))
    for i in range(width):
        single = f"{base}[{i}]"
        if single in netnames and len(netnames[single]["bits"]) == 1:
            found[i] = f"\\{single} "
        elif width == 1 and base in netnames:
            found[i] = f"\\{base} "
    return [found.get(i) for i in range(width)], sorted(found)


def resolve_probe(netnames, width, sources):
    # the first source with every bit, else the first with some
    partial = None
    for source in sources:
        if isinstance(source, tuple):
            if len(source) == width and all(bit in netnames for bit in source):
                return " ".join(source), ["netlist.\\" + bit + " " for bit in reversed(source)], []
            continue
        invert = source.startswith("~")
        name = source.lstrip("~")
        match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            if high - low + 1 != width:
                continue
            bits = [f"\\{base}[{low + i}] " if f"{base}[{low + i}]" in netnames else None for i in range(width)]
        elif "[*]" in name:
            bits = [f"\\{name.replace('[*]', f'[{i}]')} " if name.replace("[*]", f"[{i}]") in netnames else None
                    for i in range(width)]
        else:
            bits, _ = bus_bits(netnames, name, width)
        if all(bit is None for bit in bits):
            continue
        terms = ["1'b0" if bit is None else ("!" if invert else "") + "netlist." + bit for bit in bits]
        missing = [i for i, bit in enumerate(bits) if bit is None]
        if not missing:
            return source, terms, missing
        if partial is None:
            partial = (source, terms, missing)
    return partial if partial else (None, None, list(range(width)))


def write_wrapper(path, netnames, module, probes_report):
    ports = open("tb/gate/heifer_oga_top.v").read()
    match = re.search(r"\) \(\n(.*?)\n\);", ports, re.S)
    if not match:
        fail("cannot read the port list of tb/gate/heifer_oga_top.v")
    port_list = match.group(1)
    connections = ",\n".join(f"        .{name}({name})" for name in re.findall(r"(\w+)\s*,?\s*$", port_list, re.M))

    lines = [
        "// Routed top for the testbench, written by scripts/routed_netlist.py",
        "`timescale 1ps/1ps",
        '`include "hoga_defs.vh"',
        "",
        "module heifer_oga_top #(",
        "    parameter integer SESSIONS = 560,",
        "    parameter integer CLEAR_SYMBOLS = 1024,",
        "    parameter integer PPS_CYCLES = 125000000,",
        "    parameter integer REF_EDGES = 10000000,",
        "    parameter integer PHY_RESET_CYCLES = 500000,",
        "    parameter integer PHY_WAIT_CYCLES = 2500000,",
        "    parameter [31:0]  BUILD = 32'd0,",
        "    parameter [0:0]   BUILD_DIRTY = 1'b0",
        ") (",
        port_list,
        ");",
        f"    {module} netlist (",
        connections,
        "    );",
        "",
    ]
    for name, width, sources in PROBES:
        source, terms, missing = resolve_probe(netnames, width, sources)
        declared = f"[{width - 1}:0] " if width > 1 else ""
        if terms is None:
            lines.append(f"    wire {declared}{name} = {width}'d0;")
            probes_report.append((name, "not in the netlist, tied to zero", PROBE_NEEDS.get(name, "")))
            continue
        lines.append(f"    wire {declared}{name} = {{{', '.join(reversed(terms))}}};")
        if missing:
            probes_report.append((name, f"from {source}, bits {missing} not in the netlist and read zero", ""))
        elif source != sources[0]:
            probes_report.append((name, f"from {source}", ""))

    # the tap FIFO fill, which the netlist does not keep
    lines += [
        "",
        "    genvar t;",
        "    generate",
        "        for (t = 0; t < 8; t = t + 1) begin : taps",
        "            if (1) begin : receiver",
        "                if (1) begin : message_fifo",
        "                    wire [9:0] wr_count = 10'd0;",
        "                end",
        "            end",
        "        end",
        "    endgenerate",
        "endmodule",
    ]
    probes_report.append(("tap FIFO fill", "rd_ptr_seen is not in the netlist, so the fill reads zero",
                          PROBE_NEEDS["tap_fifo_fill"]))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def refuse_test(cells):
    # Each bad netlist must be refused: a cell type, a parameter value and a block RAM
    # multiplexer that the models do not cover. One cell is changed and put back each time.
    ff = next(name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF")
    ram = next(name for name, cell in cells.items()
               if cell["type"] == "DP16KD" and cell["connections"].get("CLKB") and "CLKBMUX" in cell["parameters"])
    bad = [
        (ff, "type", "TRELLIS_SLICE"),
        (ff, "GSR", "ENABLED"),
        (ram, "CLKBMUX", "INV"),
    ]
    refused = 0
    for name, key, value in bad:
        cell = cells[name]
        kept = cell["type"] if key == "type" else cell["parameters"].get(key)
        if key == "type":
            cell["type"] = value
        else:
            cell["parameters"][key] = value
        _, errors = check_cells({name: cell})
        if not errors and cell["type"] == "DP16KD":
            probe = json.loads(json.dumps({name: cell}))
            resolve_block_ram_pins(probe, errors)
        if key == "type":
            cell["type"] = kept
        else:
            cell["parameters"][key] = kept
        if errors:
            refused += 1
            print(f"routed_netlist: refused as it must: {errors[0]}")
        else:
            print(f"routed_netlist: ERROR {name} with {key} = {value} was not refused")
    return refused == len(bad)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("--json", required=True, help="JSON for Yosys")
    parser.add_argument("--wrapper", required=True, help="routed top for the testbench")
    parser.add_argument("--module", default="heifer_oga_top_routed")
    parser.add_argument("--plant", default="")
    parser.add_argument("--refuse-test", action="store_true", help="show that bad cells are refused, then go on")
    args = parser.parse_args()

    with open(args.routed) as source:
        design = json.load(source)
    modules = design.get("modules", {})
    if len(modules) != 1:
        fail(f"{args.routed} holds {len(modules)} modules, expected the one flattened top")
    (top_name, top), = modules.items()
    cells = top["cells"]

    # refuse what the cell models do not cover, and show it on bad cells first
    if args.refuse_test and not refuse_test(cells):
        fail("a bad cell was not refused")
    counts, refused = check_cells(cells)
    for kind, count in sorted(counts.items()):
        print(f"routed_netlist:   {count:6d} {kind}")
    if refused:
        for line in refused[:20]:
            print(f"routed_netlist: ERROR {line}")
        fail(f"{len(refused)} cells or parameters are not modelled")
    print(f"routed_netlist: every cell type and parameter value of {len(cells)} cells is modelled")

    # resolve the block RAM multiplexers, tie unrouted inputs, then plant
    resolved = resolve_block_ram_pins(cells, refused)
    if refused:
        for line in refused[:20]:
            print(f"routed_netlist: ERROR {line}")
        fail(f"{len(refused)} block RAM pins are not modelled")
    print("routed_netlist: block RAM pins resolved: " + ", ".join(f"{key} {count}" for key, count in sorted(resolved.items())))
    tied = tie_unrouted(cells)
    rename_parameters(cells)
    print("routed_netlist: unrouted inputs tied: " + ", ".join(f"{key} {count}" for key, count in sorted(tied.items())))
    if args.plant:
        print(f"routed_netlist: planted {args.plant}: {plant(cells, args.plant)}")

    # drop the routing and every attribute, which Yosys does not need
    for cell in cells.values():
        cell["attributes"] = {}
    for net in top["netnames"].values():
        net["attributes"] = {}
    top["attributes"] = {}
    with open(args.json, "w") as out:
        json.dump({"creator": "scripts/routed_netlist.py", "modules": {args.module: top}}, out)

    probes = []
    write_wrapper(args.wrapper, top["netnames"], args.module, probes)
    for name, how, needed in probes:
        print(f"routed_netlist: probe {name}: {how}" + (f"; needed by {needed}" if needed else ""))


if __name__ == "__main__":
    main()
