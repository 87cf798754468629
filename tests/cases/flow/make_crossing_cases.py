#!/usr/bin/env python3
"""Small routed netlists and crossing reports for the crossing check"""
import json
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
GENERATOR = "tests/cases/flow/make_crossing_cases.py"


class Netlist:
    def __init__(self):
        self.cells = {}
        self.nets = {}
        self.bits = {}
        self.rows = []
        self.wires = {}
        self.dropped = set()

    def net(self, name, hdlname=None, async_reg=False):
        if name in self.bits:
            return self.bits[name]
        bit = len(self.bits) + 10
        self.bits[name] = bit
        attributes = {"ROUTING": ""}
        if hdlname:
            attributes["hdlname"] = hdlname
            attributes["src"] = "rtl/unit.v:1.1-1.9"
        if async_reg:
            attributes["ASYNC_REG"] = "TRUE"
        self.nets[name] = {"hide_name": 0 if hdlname else 1, "bits": [bit], "attributes": attributes}
        return bit

    def ff(self, name, clock, data, q, enable=None, reset=None, reset_mode="ASYNC", hdlname=None, async_reg=False):
        connections = {"CLK": [self.net(clock)], "M": [self.net(data)], "Q": [self.net(q, hdlname, async_reg)]}
        parameters = {"CEMUX": "1 ", "LSRMUX": "LSR", "CLKMUX": "CLK", "REGSET": "RESET", "GSR": "DISABLED"}
        if enable:
            connections["CE"] = [self.net(enable)]
            parameters["CEMUX"] = "CE"
        if reset:
            connections["LSR"] = [self.net(reset)]
            parameters["SRMODE"] = reset_mode
        self.cells[name] = {"type": "TRELLIS_FF", "parameters": parameters,
                            "attributes": {"src": "rtl/unit.v:2.3-9.9"},
                            "port_directions": {port: "output" if port == "Q" else "input" for port in connections},
                            "connections": connections}

    def lut(self, name, inputs, output, hdlname=None, init="1111111111111110"):
        connections = {port: [self.net(net)] for port, net in zip("ABCD", inputs)}
        connections["F"] = [self.net(output, hdlname)]
        self.cells[name] = {"type": "TRELLIS_COMB", "parameters": {"INITVAL": init},
                            "attributes": {}, "port_directions": {port: "output" if port == "F" else "input"
                                                                  for port in connections},
                            "connections": connections}

    def buffer(self, name, source, clock):
        self.cells[name] = {"type": "DCCA", "parameters": {}, "attributes": {},
                            "port_directions": {"CLKI": "input", "CLKO": "output", "CE": "input"},
                            "connections": {"CLKI": [self.net(source)], "CLKO": [self.net(clock)], "CE": []}}

    def delay(self, net, sink, nanoseconds, source_clock, sink_clock):
        self.rows.append({"net": net, "source_clock": source_clock, "sink_clock": sink_clock, "sink": sink,
                          "delay_ns": nanoseconds})

    def sdf(self, rows=None):
        """nextpnr's SDF of the netlist: the report's route delays, set wires, and typical speed 7 arcs"""
        route = {(row["net"], row["sink"]): row["delay_ns"] for row in (self.rows if rows is None else rows)}
        names = {bit: name for name, bit in self.bits.items()}
        drivers = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "output" and bits:
                    drivers[bits[0]] = (name, port)
        lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
                 '  (DIVIDER /)', '  (TIMESCALE 1ps)', '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )',
                 '    (DELAY', '      (ABSOLUTE']
        for name, cell in sorted(self.cells.items()):
            for port, bits in sorted(cell["connections"].items()):
                if cell["port_directions"][port] != "input" or not bits or bits[0] not in drivers \
                        or (name, port) in self.dropped:
                    continue
                nanoseconds = self.wires.get((name, port), route.get((names[bits[0]], name), 0.3))
                source = "/".join(escape(part) for part in drivers[bits[0]])
                lines.append(f"        (INTERCONNECT {source} {escape(name)}/{port} {triple(nanoseconds)} "
                             f"{triple(nanoseconds)})")
        lines += ['      )', '    )', '  )']
        for name, cell in sorted(self.cells.items()):
            arcs = []
            checks = []
            if cell["type"] == "TRELLIS_FF":
                arcs.append(("CLK", "Q", 0.525))
                for port in ("M", "DI", "CE", "LSR"):
                    if port in cell["connections"]:
                        checks.append((port, 0.356 if port == "LSR" else 0.0))
            elif cell["type"] == "TRELLIS_COMB":
                arcs += [(port, "F", 0.236) for port in "ABCD" if port in cell["connections"]]
            elif cell["type"] == "DCCA":
                arcs.append(("CLKI", "CLKO", 0.0))
            arcs = [arc for arc in arcs if (name,) + arc[:2] not in self.dropped]
            lines += ['  (CELL', f'    (CELLTYPE "{cell["type"]}")', f'    (INSTANCE {escape(name)})']
            if arcs:
                lines += ['    (DELAY', '      (ABSOLUTE']
                lines += [f"        (IOPATH {start} {end} {triple(value)} {triple(value)})" for start, end, value in arcs]
                lines += ['      )', '    )']
            if checks:
                lines.append('    (TIMINGCHECK')
                for edge in ("posedge", "negedge"):
                    lines += [f"      (SETUPHOLD ({edge} {port}) (posedge CLK) {triple(value)} {triple(0.268)})"
                              for port, value in checks]
                lines.append('    )')
            lines.append('  )')
        lines.append(')')
        return "\n".join(lines) + "\n"

    def write(self, stem, rows=None):
        design = {"creator": f"written by {GENERATOR}", "modules": {"top": {
            "settings": {}, "attributes": {}, "ports": {}, "cells": self.cells, "netnames": self.nets}}}
        with open(os.path.join(HERE, f"crossings_{stem}_routed.json"), "w") as handle:
            json.dump(design, handle, indent=1, sort_keys=True)
            handle.write("\n")
        if rows is None:
            report = {"generator": GENERATOR, "direct": self.rows, "through_logic": []}
            with open(os.path.join(HERE, f"crossings_{stem}_report.json"), "w") as handle:
                json.dump(report, handle, indent=1)
                handle.write("\n")
        with open(os.path.join(HERE, f"crossings_{stem}_delays.sdf"), "w") as handle:
            handle.write(self.sdf(rows))


def escape(name):
    return re.sub(r"([^A-Za-z0-9_.])", r"\\\1", name)


def triple(nanoseconds):
    picoseconds = round(nanoseconds * 1000)
    return f"({picoseconds}:{picoseconds}:{picoseconds})"


RX = "$glbnet$rx_clk[0]"
CORE = "$glbnet$core_clk"
CLK25 = "$glbnet$clk25_in$TRELLIS_IO_IN"
STAMP = "$glbnet$stamp_clk"

# counter.ready as request == acknowledge, or as their OR, which the check cannot tie to the request
READY_WHILE_ACKNOWLEDGED = "1001100110011001"
READY_ANY_TIME = "1111111111111110"

# nextpnr's clock constraints as its log gives them
CLOCKS = [(RX, 125.0), (CORE, 75.0), (CLK25, 25.0), (STAMP, 125.0)]


def synchronizer(netlist, prefix, clock, data, width=1, reset=None):
    """two ASYNC_REG flops per bit, named as Yosys names them"""
    for index in range(width):
        suffix = f"_{index}" if index else ""
        bit = f"[{index}]" if width > 1 else ""
        hdl = prefix.replace(".", " ")
        netlist.ff(f"{prefix}.stage_1_TRELLIS_FF_Q{suffix}", clock, data[index], f"{prefix}.stage_1{bit}",
                   reset=reset, hdlname=f"{hdl} stage_1", async_reg=True)
        netlist.ff(f"{prefix}.stage_2_TRELLIS_FF_Q{suffix}", clock, f"{prefix}.stage_1{bit}", f"{prefix}.stage_2{bit}",
                   reset=reset, hdlname=f"{hdl} stage_2", async_reg=True)


def base():
    """a two-bit Gray pointer and a level, from rx_clk[0] to core_clk"""
    netlist = Netlist()
    netlist.buffer("$gbuf$core_clk", "core_clk", CORE)
    for index in range(2):
        suffix = f"_{index}" if index else ""
        netlist.ff(f"fifo.wr_ptr_gray_TRELLIS_FF_Q{suffix}", RX, f"fifo.wr_ptr_next[{index}]",
                   f"fifo.wr_ptr_gray[{index}]", enable="fifo.wr_accept", hdlname="fifo wr_ptr_gray")
    netlist.ff("link_state_TRELLIS_FF_Q", RX, "link_next", "link_state", hdlname="link_state")
    synchronizer(netlist, "fifo.wr_ptr_crossing", CORE, ["fifo.wr_ptr_gray[0]", "fifo.wr_ptr_gray[1]"], width=2)
    synchronizer(netlist, "status_crossing", CORE, ["link_state"])
    return netlist


def full():
    """the base with a handshake, reset synchronizers and a reset formed in a LUT that the document lists"""
    netlist = base()
    netlist.delay("fifo.wr_ptr_gray[0]", "fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q", 1.2, RX, CORE)
    netlist.delay("fifo.wr_ptr_gray[1]", "fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q_1", 3.4, RX, CORE)
    netlist.delay("link_state", "status_crossing.stage_1_TRELLIS_FF_Q", 9.0, RX, CORE)

    # counter word from rx_clk[0], captured on a synchronized request toggle
    netlist.ff("counter.request_TRELLIS_FF_Q", RX, "counter.request_next", "counter.request",
               hdlname="counter request")
    netlist.ff("counter.acknowledge_TRELLIS_FF_Q", CORE, "counter.request_crossing.stage_2", "counter.acknowledge",
               enable="counter.take", hdlname="counter acknowledge")
    synchronizer(netlist, "counter.request_crossing", CORE, ["counter.request"])
    synchronizer(netlist, "counter.acknowledge_crossing", RX, ["counter.acknowledge"])
    netlist.lut("counter.ready_LUT4_Z", ["counter.acknowledge_crossing.stage_2", "counter.request"], "counter.ready",
                init=READY_WHILE_ACKNOWLEDGED)
    netlist.lut("counter.take_LUT4_Z", ["counter.request_crossing.stage_2", "counter.acknowledge"], "counter.take")
    netlist.delay("counter.request", "counter.request_crossing.stage_1_TRELLIS_FF_Q", 0.8, RX, CORE)
    netlist.delay("counter.acknowledge", "counter.acknowledge_crossing.stage_1_TRELLIS_FF_Q", 0.9, CORE, RX)
    for index in range(2):
        suffix = f"_{index}" if index else ""
        netlist.ff(f"counter.hold_TRELLIS_FF_Q{suffix}", RX, f"counter.count[{index}]", f"counter.hold[{index}]",
                   enable="counter.ready", hdlname="counter hold")
        netlist.ff(f"counter.data_TRELLIS_FF_Q{suffix}", CORE, f"counter.hold[{index}]", f"counter.data[{index}]",
                   enable="counter.take", hdlname="counter data")
        netlist.delay(f"counter.hold[{index}]", f"counter.data_TRELLIS_FF_Q{suffix}", 1.0 + index, RX, CORE)

    # a third bit of the word captured through a LUT with a core register
    netlist.ff("counter.hold_TRELLIS_FF_Q_2", RX, "counter.count[2]", "counter.hold[2]", enable="counter.ready",
               hdlname="counter hold")
    netlist.ff("counter.select_TRELLIS_FF_Q", CORE, "counter.select_next", "counter.select", hdlname="counter select")
    netlist.lut("counter.word_LUT4_Z", ["counter.hold[2]", "counter.select"], "counter.word")
    netlist.ff("counter.data_TRELLIS_FF_Q_2", CORE, "counter.word", "counter.data[2]", enable="counter.take",
               hdlname="counter data")

    # device reset from clk25, into a core reset synchronizer
    netlist.ff("clocks.device_hold_TRELLIS_FF_Q", CLK25, "clocks.device_next", "clocks.device_hold",
               hdlname="clocks device_hold")
    netlist.ff("clocks.domain_hold_TRELLIS_FF_Q", CLK25, "clocks.domain_next", "clocks.domain_hold",
               hdlname="clocks domain_hold")
    synchronizer(netlist, "clocks.device_core_sync", CORE, ["$PACKER_GND_NET"], reset="clocks.device_hold")
    netlist.delay("clocks.device_hold", "clocks.device_core_sync.stage_1_TRELLIS_FF_Q", 2.2, CLK25, CORE)
    netlist.delay("clocks.device_hold", "clocks.device_core_sync.stage_2_TRELLIS_FF_Q", 2.3, CLK25, CORE)

    # receive reset formed in a LUT, listed in the clock document
    netlist.lut("clocks.rx_domain[0].rx_sync.async_rst_LUT4_Z", ["clocks.device_hold", "clocks.domain_hold"],
                "clocks.rx_domain[0].rx_sync.async_rst", hdlname="clocks rx_domain[0].rx_sync async_rst")
    synchronizer(netlist, "clocks.rx_domain[0].rx_sync", RX, ["$PACKER_GND_NET"],
                 reset="clocks.rx_domain[0].rx_sync.async_rst")
    return netlist


def legacy_rows(name):
    with open(os.path.join(HERE, name)) as handle:
        return json.load(handle)["direct"]


def main():
    # clock periods of every case
    with open(os.path.join(HERE, "crossings_nextpnr.log"), "w") as handle:
        for clock, frequency in CLOCKS:
            handle.write(f"Info: Max frequency for clock '{clock}': {frequency * 1.2:.2f} MHz "
                         f"(PASS at {frequency:.2f} MHz)\n")

    # legacy reports keep their own rows; only the netlist and its delays are new
    base().write("base", legacy_rows("crossings_good.json"))
    netlist = base()
    for name in list(netlist.cells):
        cell = netlist.cells[name]
        if name == "fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q_1":
            cell["connections"]["M"] = [netlist.net("fifo.mux")]
    netlist.lut("fifo.mux_LUT4", ["fifo.wr_ptr_gray[1]", "link_state"], "fifo.mux")
    netlist.write("base_lut", legacy_rows("crossings_gray_through_lut.json"))

    full().write("good")

    # a LUT in front of a level synchronizer's first flop
    netlist = full()
    netlist.lut("status_LUT4_Z", ["link_state", "fifo.wr_ptr_gray[0]"], "status_decoded")
    netlist.cells["status_crossing.stage_1_TRELLIS_FF_Q"]["connections"]["M"] = [netlist.net("status_decoded")]
    netlist.rows = [row for row in netlist.rows if row["sink"] != "status_crossing.stage_1_TRELLIS_FF_Q"]
    netlist.write("lut_before_sync")

    # one flop takes another domain's level
    netlist = full()
    netlist.ff("led_state_TRELLIS_FF_Q", CORE, "link_state", "led_state", hdlname="led_state")
    netlist.delay("link_state", "led_state_TRELLIS_FF_Q", 1.1, RX, CORE)
    netlist.write("unclassified")

    # a reset formed in a LUT that the document does not list
    netlist = full()
    netlist.lut("clocks.stamp_sync.async_rst_LUT4_Z", ["clocks.device_hold", "clocks.domain_hold"],
                "clocks.stamp_sync.async_rst", hdlname="clocks stamp_sync async_rst")
    synchronizer(netlist, "clocks.stamp_sync", STAMP, ["$PACKER_GND_NET"], reset="clocks.stamp_sync.async_rst")
    netlist.write("reset_unlisted")

    # Gray bits 7.5 ns apart
    netlist = full()
    for row in netlist.rows:
        if row["sink"] == "fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q_1":
            row["delay_ns"] = 7.9
        if row["sink"] == "fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q":
            row["delay_ns"] = 0.4
    netlist.write("gray_over_skew")

    # a handshake word whose source register loads on every cycle
    netlist = full()
    for index in range(2):
        suffix = f"_{index}" if index else ""
        cell = netlist.cells[f"counter.hold_TRELLIS_FF_Q{suffix}"]
        del cell["connections"]["CE"]
        del cell["port_directions"]["CE"]
        cell["parameters"]["CEMUX"] = "1 "
    netlist.write("handshake_free_running")

    # a direct crossing without its routed delay
    netlist = full()
    netlist.rows = [row for row in netlist.rows if row["sink"] != "counter.data_TRELLIS_FF_Q_1"]
    netlist.write("no_delay")

    # the word's bit through the LUT within its bound, 0.525 + 5.0 + 0.236 + 20.0 ns against 2 x 13.33 ns
    netlist = full()
    netlist.wires[("counter.word_LUT4_Z", "A")] = 5.0
    netlist.wires[("counter.data_TRELLIS_FF_Q_2", "M")] = 20.0
    netlist.write("word_within")

    # the same bit 2 ns later, past the request's two core cycles
    netlist = full()
    netlist.wires[("counter.word_LUT4_Z", "A")] = 7.0
    netlist.wires[("counter.data_TRELLIS_FF_Q_2", "M")] = 20.0
    netlist.write("word_late")

    # the word within two core cycles, but loaded whenever its request is not, so less a receive cycle
    netlist = full()
    netlist.cells["counter.ready_LUT4_Z"]["parameters"]["INITVAL"] = READY_ANY_TIME
    netlist.wires[("counter.word_LUT4_Z", "A")] = 5.0
    netlist.wires[("counter.data_TRELLIS_FF_Q_2", "M")] = 20.0
    netlist.write("word_follows_request")

    # the level 14 ns from its source, past a core cycle
    netlist = full()
    for row in netlist.rows:
        if row["sink"] == "status_crossing.stage_1_TRELLIS_FF_Q":
            row["delay_ns"] = 14.0
    netlist.write("level_late")

    # the core reset synchronizer's second flop released 13.8 ns after its first, past a core cycle with recovery
    netlist = full()
    for row in netlist.rows:
        if row["sink"] == "clocks.device_core_sync.stage_2_TRELLIS_FF_Q":
            row["delay_ns"] = 16.0
    netlist.write("reset_release_late")

    # no routed delay into the LUT of the word's third bit, and no arc through it
    netlist = full()
    netlist.dropped.add(("counter.word_LUT4_Z", "A"))
    netlist.write("no_path_delay")
    netlist = full()
    netlist.dropped.add(("counter.word_LUT4_Z", "A", "F"))
    netlist.write("no_arc")


if __name__ == "__main__":
    main()
