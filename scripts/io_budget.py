#!/usr/bin/env python3
"""I/O timing budgets from the routed design"""
import argparse
import json
import math
import os
import re
import sys

TRELLIS_DB = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
if not os.path.isdir(TRELLIS_DB) and os.path.isdir("/usr/share/trellis/database"):
    TRELLIS_DB = "/usr/share/trellis/database"

RGMII = "RGMII specification, version 2.0, timing table"
CLAUSE22 = "IEEE 802.3, clause 22.3.4 (MDIO timing)"
SRAM = "a 3.3 V pipelined no-turnaround 512K × 18 SRAM, typical figures, to be replaced from the chosen part"
FLASH = "a 3.3 V SPI flash, typical figures, to be replaced from the chosen part"
NO_SOURCE = "assumption, no source"
DATASHEET = "ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics"
HIGH_SPEED_IO = "ECP5 and ECP5-5G High-Speed I/O Interface, Timing Analysis for High-Speed DDR Interfaces"
NOT_FOUND = "no public copy of the table was found"

# Every figure that is neither routed nor in the device database
ASSUMED = {
    "rgmii_skew": (0.5, f"{RGMII}, TskewT", "data to clock skew at the transmitter pins, either way"),
    "rgmii_setup": (1.0, f"{RGMII}, TsetupR (receiver, integrated delay)",
                    "PHY data valid before RXC at the pins, PHY clock delay on"),
    "rgmii_hold": (1.0, f"{RGMII}, TholdR (receiver, integrated delay)",
                   "PHY data valid after RXC at the pins, PHY clock delay on"),
    "phy_setup": (1.0, f"{RGMII}, TsetupR, taken as the PHY's own input requirement",
                  "PHY setup at its TXC pin, PHY clock delay off"),
    "phy_hold": (1.0, f"{RGMII}, TholdR, taken as the PHY's own input requirement",
                 "PHY hold at its TXC pin, PHY clock delay off"),
    "clock_network": (2.0, f"{NO_SOURCE}; nextpnr and the Trellis database have no figure",
                      "DCC and primary clock network, DCC input to I/O cell clock"),
    "clock_skew": (0.1, NO_SOURCE, "skew of one primary clock between I/O cells of one edge"),
    "global_skew": (0.1, NO_SOURCE, "skew between two primary clocks at I/O cells of one bank, DCC to I/O cell"),
    "pll_phase": (0.1, NO_SOURCE, "static phase error between two outputs of one PLL, either edge"),
    "fabric_skew": (0.3, NO_SOURCE, "skew of one primary clock between an I/O cell and a slice"),
    "duty": (0.2, NO_SOURCE, "duty-cycle error of a PLL output at the I/O cells"),
    "pll_error": (0.2, NO_SOURCE, "static phase error of the PLL, CLKFB against CLKI"),
    "in_skew": (0.2, NO_SOURCE, "skew between two inputs of one bank, buffer and package"),
    "out_skew": (0.5, NO_SOURCE, "skew between two outputs of one bank"),
    "delay_zero": (0.0, NO_SOURCE, "DELAYG insertion delay at DEL_VALUE 0"),
    "delay_step": (0.025, NO_SOURCE, "DELAYG delay step"),
    "trace": (1.0, "board figure, assumption", "board trace, each way"),
    "trace_mismatch": (0.2, "board figure, assumption", "SRAM clock against another SRAM line, trace mismatch"),
    "sram_tco": (2.5, SRAM, "SRAM clock to data valid, tCO"),
    "sram_tdoh": (1.5, SRAM, "SRAM data output hold, tDOH"),
    "sram_tsu": (1.0, SRAM, "SRAM input setup"),
    "sram_th": (1.0, SRAM, "SRAM input hold"),
    "sram_tclz": (1.0, SRAM, "SRAM clock to output driven, tCLZ, minimum"),
    "sram_tchz": (3.0, SRAM, "SRAM clock to output released, tCHZ, maximum"),
    "mdio_setup": (10.0, CLAUSE22, "MDIO setup to MDC at the PHY"),
    "mdio_hold": (10.0, CLAUSE22, "MDIO hold after MDC at the PHY"),
    "mdio_delay_max": (300.0, CLAUSE22, "PHY MDC to MDIO output delay, maximum"),
    "mdio_delay_min": (0.0, CLAUSE22, "PHY MDC to MDIO output delay, minimum"),
    "usrmclk": (3.0, f"{NO_SOURCE}; USRMCLK is not timed by nextpnr", "USRMCLK input to the configuration clock pin"),
    "flash_tclqv": (8.0, FLASH, "flash SCK low to output valid"),
    "flash_tclqx": (0.0, FLASH, "flash output hold after SCK low"),
    "flash_tdvch": (5.0, FLASH, "flash data setup to SCK"),
    "flash_tchdx": (5.0, FLASH, "flash data hold after SCK"),
}

# Pin-referenced figures of the device for speed grade 7, which include the clock network. A value of
# None means that the figure is missing, and every check that uses it is undecided, never met.
DEVICE = {
    "rx_aligned_dva": (None, f"{DATASHEET}, GDDRX1_RX.SCLK.Aligned (PCLK pin for clock input), tDVA_GDDRX1, "
                       f"in ns + ½ UI; {HIGH_SPEED_IO}, Receive Aligned Interface", "tDVA_GDDRX1",
                       "start of valid data after the clock at the pins, latest accepted", "ns + ½ UI"),
    "rx_aligned_dve": (None, f"{DATASHEET}, GDDRX1_RX.SCLK.Aligned (PCLK pin for clock input), tDVE_GDDRX1, "
                       f"in ns + ½ UI; {HIGH_SPEED_IO}, Receive Aligned Interface", "tDVE_GDDRX1",
                       "end of valid data after the clock at the pins, earliest accepted", "ns + ½ UI"),
    "rx_centered_su": (None, f"{DATASHEET}, GDDRX1_RX.SCLK.Centered (PCLK pin for clock input), tSU_GDDRX1; "
                       f"{HIGH_SPEED_IO}, Receive Centered Interface", "tSU_GDDRX1",
                       "data setup before the clock at the pins", "ns"),
    "rx_centered_ho": (None, f"{DATASHEET}, GDDRX1_RX.SCLK.Centered (PCLK pin for clock input), tHO_GDDRX1; "
                       f"{HIGH_SPEED_IO}, Receive Centered Interface", "tHO_GDDRX1",
                       "data hold after the clock at the pins", "ns"),
    "tx_aligned_dib": (None, f"{DATASHEET}, GDDRX1_TX.SCLK.Aligned, tDIB_GDDRX1; {HIGH_SPEED_IO}, "
                       "Transmit Aligned Interfaces", "tDIB_GDDRX1",
                       "data invalid before the forwarded clock edge at the pins", "ns"),
    "tx_aligned_dia": (None, f"{DATASHEET}, GDDRX1_TX.SCLK.Aligned, tDIA_GDDRX1; {HIGH_SPEED_IO}, "
                       "Transmit Aligned Interfaces", "tDIA_GDDRX1",
                       "data invalid after the forwarded clock edge at the pins", "ns"),
    "tx_centered_dvb": (None, f"{DATASHEET}, GDDRX1_TX.SCLK.Centered, tDVB_GDDRX1; {HIGH_SPEED_IO}, "
                        "Transmit Centered Interfaces", "tDVB_GDDRX1",
                        "data valid before the forwarded clock edge at the pins", "ns"),
    "tx_centered_dva": (None, f"{DATASHEET}, GDDRX1_TX.SCLK.Centered, tDVA_GDDRX1; {HIGH_SPEED_IO}, "
                        "Transmit Centered Interfaces", "tDVA_GDDRX1",
                        "data valid after the forwarded clock edge at the pins", "ns"),
}

# Order in which equal moves are named, the least certain figure first
PRIORITY = ["clock_network", "usrmclk", "delay_zero", "out_skew", "clock_skew", "global_skew", "pll_phase",
            "fabric_skew", "duty", "pll_error",
            "in_skew", "delay_step", "trace", "trace_mismatch", "sram_tco", "sram_tdoh", "sram_tsu", "sram_th",
            "sram_tclz", "sram_tchz", "flash_tclqv", "flash_tclqx", "flash_tdvch", "flash_tchdx", "rgmii_skew",
            "rgmii_setup", "rgmii_hold", "phy_setup", "phy_hold", "mdio_setup", "mdio_hold", "mdio_delay_max",
            "mdio_delay_min"]

# PHY configuration that the budgets assume, and the other choice that they list
CHOSEN = {"receive": "PHY receive clock delay off, data edge-aligned with RXC",
          "transmit": "PHY transmit clock delay on, TXC edge-aligned with the data at the FPGA pins",
          "transmit90": "PHY transmit clock delay off, TXC a quarter period after the data at the FPGA pins"}
OTHER = {"receive": "PHY receive clock delay on", "transmit": "PHY transmit clock delay off"}

# Figures taken from the Trellis timing database, cell type and path
DATABASE = {
    "pad_in25": ("PIO:IOTYPE=LVCMOS25", "PAD", "PADDI", "LVCMOS25 input buffer"),
    "pad_in33": ("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI", "LVCMOS33 input buffer"),
    "pad_out25": ("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD", "LVCMOS25 output buffer"),
    "pad_out33": ("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD", "LVCMOS33 output buffer"),
    "pad_oe33": ("PIO:IOTYPE=LVCMOS33", "PADDT", "PAD", "LVCMOS33 output enable and release"),
    "iddr_co": ("IOLOGIC:MODE=IDDRX1F", "CLK", "RXDATA0", "IDDRX1F clock to RXDATA"),
    "iddr_setup": ("IOLOGIC:MODE=IDDRX1F", "setup", "DI", "IDDRX1F setup"),
    "iddr_hold": ("IOLOGIC:MODE=IDDRX1F", "hold", "DI", "IDDRX1F hold"),
    "oddr_co": ("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO", "ODDRX1F clock to output"),
    "oreg_setup": ("IOLOGIC:MODE=OREG", "setup", "TXDATA0", "output register setup, used for the ODDRX1F inputs"),
    "ireg_co": ("IOLOGIC:MODE=IREG", "CLK", "INFF", "input register clock to INFF"),
    "ireg_setup": ("IOLOGIC:MODE=IREG", "setup", "DI", "input register setup"),
    "ireg_hold": ("IOLOGIC:MODE=IREG", "hold", "DI", "input register hold"),
    "ff_co": ("SLOGICB", "CLK", "Q0", "slice register clock to Q"),
    "ff_setup": ("SLOGICB", "setup", "M0", "slice register setup on M"),
    "ff_hold": ("SLOGICB", "hold", "M0", "slice register hold on M"),
    "lut": ("SLOGICB", "A0", "F0", "LUT4"),
}


def load_database(speed):
    path = os.path.join(TRELLIS_DB, "ECP5", "timing", f"speed_{speed}", "cells.json")
    with open(path) as handle:
        cells = json.load(handle)
    figures = {}
    for key, (cell, start, end, _) in DATABASE.items():
        value = None
        for entry in cells[cell]:
            if start in ("setup", "hold"):
                if entry.get("type") == "SetupHold" and entry.get("pin") == end:
                    value = entry[start]
            elif entry.get("type") == "IOPath" and entry.get("from_pin") == start and entry.get("to_pin") == end:
                value = [max(rise, fall) for rise, fall in zip(entry["rising"], entry["falling"])]
            if value is not None:
                break
        if value is None:
            raise KeyError(f"{cell} {start} {end} not in {path}")
        figures[key] = (value[0] / 1000.0, value[2] / 1000.0)
    return figures, path


class Budget:
    """A margin as a signed sum of labelled figures."""

    def __init__(self, name, rule):
        self.name = name
        self.rule = rule
        self.terms = []

    def add(self, sign, value, kind, label, source, key=None):
        self.terms.append((sign, value, kind, label, source, key))
        return self

    def margin(self):
        """The margin, or None while a device figure is missing."""
        if self.missing():
            return None
        return sum(sign * value for sign, value, *_ in self.terms)

    def missing(self):
        return [term for term in self.terms if term[1] is None]

    def needed(self):
        """The value of the one missing figure at which the margin is zero, as (label, relation, bound)."""
        missing = self.missing()
        if len(missing) != 1:
            return None
        sign, _, _, label, _, _ = missing[0]
        rest = sum(sign * value for sign, value, *_ in self.terms if value is not None)
        return label, "≥" if sign > 0 else "≤", -rest / sign

    def moves(self):
        weights = {}
        for sign, _, kind, label, _, key in self.terms:
            if kind == "assumed" and key is not None:
                weights.setdefault(key, [0, label])[0] += sign
        result = []
        margin = self.margin()
        if margin is None:
            return result
        for key, (weight, label) in weights.items():
            if weight == 0:
                continue
            move = -margin / weight
            result.append((key, label, move))
        return sorted(result, key=lambda item: (round(abs(item[2]), 3), PRIORITY.index(item[0])))


class Interface:
    def __init__(self, title, family=None):
        self.title = title
        self.family = family or title
        self.budgets = []
        self.estimates = []
        self.estimate_basis = None
        self.others = []
        self.other_configuration = None
        self.facts = []

    def budget(self, name, rule):
        budget = Budget(name, rule)
        self.budgets.append(budget)
        return budget

    def estimate(self, name, rule):
        budget = Budget(name, rule)
        self.estimates.append(budget)
        return budget

    def other(self, name, rule):
        budget = Budget(name, rule)
        self.others.append(budget)
        return budget


def network_range(budgets):
    """Clock network delays over which every margin of the list holds, or None."""
    nominal = ASSUMED["clock_network"][0]
    low, high, found = 0.0, math.inf, False
    for budget in budgets:
        weight = sum(sign for sign, *_, key in budget.terms if key == "clock_network")
        if weight and budget.margin() is None:
            return None
        if weight > 0:
            low = max(low, nominal - budget.margin() / weight)
        elif weight < 0:
            high = min(high, nominal - budget.margin() / weight)
        found = found or weight != 0
    return (low, high) if found else None


def range_text(span_low, span_high, unit=""):
    if span_high < span_low:
        return "none"
    return f"{span_low:.2f} to {span_high:.2f}{unit}"


def worst(values, pick=max):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def route(entry, end="max"):
    if not entry or not entry.get("routed"):
        return None
    return entry[end]


class Figures:
    def __init__(self, path, database, assumed, device):
        with open(path) as handle:
            data = json.load(handle)
        self.device_figures = device
        self.pins = data["pins"]
        self.clocks = data["clocks"]
        self.usrmclk = data.get("usrmclk", {})
        self.db = database
        self.assumed = assumed
        missing = [port for port, pin in self.pins.items() if pin.get("missing")]
        if missing:
            raise ValueError(f"ports missing from the routed design: {', '.join(missing[:5])}")
        fabric_ports = ("tap_rxc", "exp_rxc", "mdc", "mdio", "flash")
        no_cell = [port for port, pin in self.pins.items() if not port.startswith(fabric_ports) and "iologic" not in pin]
        if no_cell:
            raise ValueError(f"no I/O cell at the pads of {', '.join(no_cell[:5])}")

    def assume(self, budget, sign, key):
        value, source, label = self.assumed[key]
        budget.add(sign, value, "assumed", label, source, key)

    def device(self, budget, sign, key):
        value, source, symbol, label, unit = self.device_figures[key]
        budget.add(sign, value, "device", f"{symbol} ({unit}), {label}", source if value is not None else
                   f"{source}; {NOT_FOUND}", key)

    def lookup(self, budget, sign, key, end):
        cell, start, stop, label = DATABASE[key]
        value = self.db[key][0 if end == "min" else 1]
        budget.add(sign, value, "database", f"{label} ({end})", f"Trellis timing database, {cell} {start} {stop}")

    def routed(self, budget, sign, value, label, where):
        if value is None:
            raise ValueError(f"no routed figure for {label} ({where})")
        budget.add(sign, value, "routed", label, where)

    def iologic(self, port):
        return self.pins[port].get("iologic", {})

    def clock_state(self, ports):
        states = set()
        for port in ports:
            local = self.iologic(port).get("clock_local", {})
            states.add(bool(local.get("routed")))
        return "routed to every I/O cell" if states == {True} else "not routed to the I/O cells"

    def sinks_worst(self, ports, pins, end="max"):
        best = None
        for port in ports:
            for pin in pins:
                for sink in self.iologic(port).get(pin, []):
                    value = route(sink, end)
                    if value is None:
                        continue
                    if best is None or (value > best[0] if end == "max" else value < best[0]):
                        best = (value, f"{port} {pin} to {sink['type']} {sink['cell']}.{sink['port']}")
        return best

    def inputs_worst(self, ports, pins, end="max"):
        best = None
        for port in ports:
            for pin in pins:
                entry = self.iologic(port).get(pin)
                value = route(entry, end)
                if value is None or entry["driver"]["type"] == "TRELLIS_COMB" and entry["driver"]["cell"].startswith("$PACKER"):
                    continue
                if best is None or (value > best[0] if end == "max" else value < best[0]):
                    best = (value, f"{entry['driver']['cell']} to {port} {pin}")
        return best

    def local(self, ports, end):
        values = [route(self.iologic(port).get("clock_local"), end) for port in ports]
        values = [value for value in values if value is not None]
        if not values:
            return 0.0, "clock not routed to these I/O cells, taken as 0"
        return (max if end == "max" else min)(values), "primary clock to I/O cell clock pin, local pips"


def ports_of(name, width):
    return [f"{name}[{index}]" for index in range(width)]


def rgmii_receive(fig, title, ports, clock_port, pll, family=None, pin_figures=False):
    period = 8.0
    interface = Interface(title, family)
    interface.other_configuration = OTHER["receive"]
    clock = fig.iologic(ports[0]).get("clock", "?")
    interface.facts.append(("clock", f"{clock}, {fig.clock_state(ports)}"))
    interface.facts.append(("PHY configuration", CHOSEN["receive"]))
    values = sorted({fig.iologic(port).get("del_value", "?") for port in ports})
    interface.facts.append(("DELAYG DEL_VALUE in the routed netlist", ", ".join(str(int(v, 2)) if re.fullmatch("[01]+", v) else v for v in values)))
    paddi = [route(fig.iologic(port).get("PADDI")) for port in ports]
    indd = [route(fig.iologic(port).get("DI")) for port in ports]
    clock_pad = fig.pins[clock_port]["pad_sinks"]
    pad_to_buffer = route(clock_pad[0]) if clock_pad else None

    # add the clock path less the data path, signed for the check
    def paths(budget, sign, end):
        fig.lookup(budget, sign, "pad_in25", end)
        if pll is None:
            fig.routed(budget, sign, pad_to_buffer, "clock pad to DCC", f"{clock_port} to DCC, dedicated pips")
        else:
            feedback = route(pll.get("feedback"), end)
            fig.routed(budget, sign, pad_to_buffer, "clock pad to PLL CLKI", f"{clock_port} to {pll['cell']}.CLKI")
            fig.routed(budget, -sign, feedback, "PLL CLKOP to CLKFB, leads CLKOP", f"{pll['feedback']['net']} to CLKFB")
            fig.routed(budget, sign, route(fig.clocks[clock]["buffer_input"], end), "PLL CLKOP to DCC",
                       f"{fig.clocks[clock]['buffer_input']['net']} to DCC")
            fig.assume(budget, -1, "pll_error")
        fig.assume(budget, sign, "clock_network")
        value, where = fig.local(ports, end)
        fig.routed(budget, sign, value, "primary clock to I/O cell", f"{clock}, {where}")
        data_end = "max" if end == "min" else "min"
        fig.lookup(budget, -sign, "pad_in25", data_end)
        fig.routed(budget, -sign, worst(paddi, max if data_end == "max" else min), "pad to I/O cell",
                   "PIO to PADDI, dedicated pip")
        fig.assume(budget, -sign, "delay_zero")
        fig.routed(budget, -sign, worst(indd, max if data_end == "max" else min), "DELAYG output to IDDRX1F",
                   "INDD to DI")

    # check edge-aligned data at the pins against the data sheet's window, for a PCLK pin only
    if pin_figures:
        budget = interface.budget("setup at the pins", "½ UI + tDVA_GDDRX1 − TskewT")
        budget.add(1, period / 4, "derived", "½ UI, 125 MHz DDR", "")
        fig.device(budget, 1, "rx_aligned_dva")
        fig.assume(budget, -1, "rgmii_skew")
        budget = interface.budget("hold at the pins", "half period − TskewT − (½ UI + tDVE_GDDRX1)")
        budget.add(1, period / 2, "derived", "half period, 125 MHz DDR", "")
        fig.assume(budget, -1, "rgmii_skew")
        budget.add(-1, period / 4, "derived", "½ UI, 125 MHz DDR", "")
        fig.device(budget, -1, "rx_aligned_dve")

    # check edge-aligned data through the clock path, valid from TskewT after one RXC edge to TskewT before the next
    estimate = interface.estimate if pin_figures else interface.budget
    interface.estimate_basis = "the assumed clock network delay"
    budget = estimate("setup at the IDDRX1F", "(clock path − data path) − TskewT − IDDRX1F setup − input skew")
    paths(budget, 1, "min")
    fig.assume(budget, -1, "rgmii_skew")
    fig.lookup(budget, -1, "iddr_setup", "max")
    fig.assume(budget, -1, "in_skew")
    budget = estimate("hold at the IDDRX1F", "half period − TskewT − (clock path − data path) − IDDRX1F hold − "
                      "input skew")
    budget.add(1, period / 2, "derived", "half period, 125 MHz DDR", "")
    fig.assume(budget, -1, "rgmii_skew")
    paths(budget, -1, "max")
    fig.lookup(budget, -1, "iddr_hold", "max")
    fig.assume(budget, -1, "in_skew")
    captures = interface.estimates if pin_figures else interface.budgets

    # list centred data, with the PHY's own clock delay on
    for name, end in (("setup", "min"), ("hold", "max")):
        sign = 1 if name == "setup" else -1
        budget = interface.other(f"{name} at the IDDRX1F", f"window at the pins ± (clock path − data path) − "
                                 f"IDDRX1F {name} − input skew")
        fig.assume(budget, 1, f"rgmii_{name}")
        paths(budget, sign, end)
        fig.lookup(budget, -1, f"iddr_{name}", "max")
        fig.assume(budget, -1, "in_skew")
    setup, hold = (budget.margin() for budget in interface.others)
    if pin_figures:
        for name, key in (("setup", "rx_centered_su"), ("hold", "rx_centered_ho")):
            symbol = fig.device_figures[key][2]
            budget = interface.other(f"{name} at the pins", f"PHY data valid {'before' if name == 'setup' else 'after'}"
                                     f" RXC − {symbol}")
            fig.assume(budget, 1, f"rgmii_{name}")
            fig.device(budget, -1, key)
    interface.facts.append(("clock network delay that keeps both capture margins",
                            f"{range_text(*network_range(captures), ' ns')}, assumed "
                            f"{ASSUMED['clock_network'][0]:.1f} ns"))
    if hold < 0:
        step = fig.assumed["delay_step"][0]
        steps = math.ceil(-hold / step)
        interface.facts.append(("DELAYG steps that would close the hold with the PHY clock delay on",
                                f"{steps} at {step} ns (assumed step), leaving {setup - steps * step:.2f} ns of setup"))

    fabric = fig.sinks_worst(ports, ("RXDATA0", "RXDATA1"))
    budget = interface.budget("capture to first cell", "period − IDDRX1F clock to RXDATA − route − slice setup")
    budget.add(1, period, "derived", "period, 125 MHz", "")
    fig.lookup(budget, -1, "iddr_co", "max")
    fig.routed(budget, -1, fabric[0], "RXDATA to first cell", fabric[1])
    fig.lookup(budget, -1, "ff_setup", "max")
    return interface


def pll_output(fig, clock):
    """The PLL, output and phase in eighths of a VCO cycle past the in-phase setting behind a global clock."""
    entry = fig.clocks.get(clock, {})
    pll = entry.get("pll")
    driver = (entry.get("buffer_input") or {}).get("driver") or {}
    if pll is None or driver.get("type") != "EHXPLLL":
        return None
    output = driver["port"]
    params = pll["params"]

    def number(key):
        text = params[f"{output}_{key}"]
        return int(text, 2) if re.fullmatch("[01]+", text) else int(text)
    divider = number("DIV")
    return pll, output, divider, (number("CPHASE") - (divider - 1)) * 8 + number("FPHASE")


def txc_shift(fig, data_clock, txc_clock):
    """TXC's delay after the data's clock in ns from the PLL settings, with its derivation."""
    if txc_clock == data_clock:
        return 0.0, "TXC on the data's clock"
    data, txc = pll_output(fig, data_clock), pll_output(fig, txc_clock)
    if data is None or txc is None or data[0]["cell"] != txc[0]["cell"]:
        raise ValueError(f"TXC clock {txc_clock} and data clock {data_clock} are not two outputs of one PLL")
    vco = 125.0 * data[2]
    if data[2] != txc[2]:
        raise ValueError(f"TXC divider {txc[2]} differs from the data's {data[2]}")
    eighths = txc[3] - data[3]
    shift = eighths * 1000.0 / vco / 8
    return shift, (f"{txc[1]} {eighths} eighths of a {vco:.0f} MHz VCO cycle after {data[1]} "
                   f"({eighths * 360 / (8 * txc[2]):g} degrees), from the PLL settings")


def rgmii_transmit(fig, txc_phase=0):
    ports = ["exp_txc", "exp_txctl"] + ports_of("exp_txd", 4)
    interface = Interface("Export transmit (RGMII)")
    interface.other_configuration = OTHER["transmit"]
    clock = fig.iologic(ports[1]).get("clock", "?")
    txc_clock = fig.iologic(ports[0]).get("clock", "?")
    shift, derivation = txc_shift(fig, clock, txc_clock)
    phase = round(shift / 8.0 * 360)
    if phase != txc_phase:
        raise ValueError(f"TXC is {phase} degrees after the data in the routed design ({derivation}), "
                         f"{txc_phase} expected")
    if txc_phase:
        return rgmii_transmit_centered(fig, interface, ports, clock, txc_clock, shift, derivation)
    interface.facts.append(("clock", f"{clock}, {fig.clock_state(ports)}"))
    interface.facts.append(("PHY configuration", CHOSEN["transmit"]))
    ioldo = [route(entry) for port in ports for entry in fig.iologic(port).get("IOLDO", [])]
    local_max, where = fig.local(ports, "max")
    local_min, _ = fig.local(ports, "min")

    # compare data with TXC at the pins, both from ODDRX1F cells on one clock
    def skews(budget):
        fig.assume(budget, -1, "clock_skew")
        fig.routed(budget, -1, local_max - local_min, "spread of the primary clock at the I/O cells",
                   f"{clock}, {where}")
        fig.routed(budget, -1, worst(ioldo) - worst(ioldo, min), "spread of ODDRX1F to pad",
                   "IOLDO to PIO, dedicated pips")
        fig.assume(budget, -1, "out_skew")

    # compare the data sheet's invalid window around the forwarded clock with TskewT
    for side, key in (("before", "tx_aligned_dib"), ("after", "tx_aligned_dia")):
        symbol = fig.device_figures[key][2]
        budget = interface.budget(f"data invalid {side} TXC at the pins", f"TskewT − {symbol}")
        fig.assume(budget, 1, "rgmii_skew")
        fig.device(budget, -1, key)

    interface.estimate_basis = "the assumed output skew"
    budget = interface.estimate("data to TXC skew at the pins", "TskewT − clock skew − routed spread − output skew")
    fig.assume(budget, 1, "rgmii_skew")
    skews(budget)

    # list the PHY without its delay, which samples where the data changes
    for name in ("setup", "hold"):
        budget = interface.other(f"{name} at the PHY", f"0 (TXC and data edge-aligned) − clock skew − routed spread "
                                 f"− output skew − PHY {name}")
        skews(budget)
        fig.assume(budget, -1, f"phy_{name}")

    fabric_to_oddr(fig, interface, ports)
    return interface


def fabric_to_oddr(fig, interface, ports):
    feed = fig.inputs_worst(ports, ("TXDATA0", "TXDATA1"))
    budget = interface.budget("fabric to ODDRX1F", "period − register clock to Q − route − ODDRX1F input setup")
    budget.add(1, 8.0, "derived", "period, 125 MHz", "")
    fig.lookup(budget, -1, "ff_co", "max")
    fig.routed(budget, -1, feed[0], "register to TXDATA", feed[1])
    fig.lookup(budget, -1, "oreg_setup", "max")


def rgmii_transmit_centered(fig, interface, ports, clock, txc_clock, shift, derivation):
    period = 8.0
    data_ports = ports[1:]
    interface.facts.append(("data clock", f"{clock}, {fig.clock_state(data_ports)}"))
    interface.facts.append(("TXC clock", f"{txc_clock}, {fig.clock_state(ports[:1])}"))
    interface.facts.append(("TXC phase", f"{shift:.3f} ns, {derivation}"))
    interface.facts.append(("PHY configuration", CHOSEN["transmit90"]))
    interface.other_configuration = None
    ioldo = [route(entry) for port in ports for entry in fig.iologic(port).get("IOLDO", [])]
    data_buffer = fig.clocks[clock]["buffer_input"]
    txc_buffer = fig.clocks[txc_clock]["buffer_input"]

    # add TXC's clock path less the data's up to the DCCs and from the primary clock into the I/O cells
    def paths(budget, sign, end):
        other = "max" if end == "min" else "min"
        fig.routed(budget, sign, route(txc_buffer, end), "PLL TXC output to DCC", f"{txc_buffer['net']} to DCC")
        value, where = fig.local(ports[:1], end)
        fig.routed(budget, sign, value, "TXC primary clock to I/O cell", f"{txc_clock}, {where}")
        fig.routed(budget, -sign, route(data_buffer, other), "PLL data output to DCC", f"{data_buffer['net']} to DCC")
        value, where = fig.local(data_ports, other)
        fig.routed(budget, -sign, value, "data primary clock to I/O cell", f"{clock}, {where}")

    def skews(budget):
        fig.assume(budget, -1, "global_skew")
        fig.assume(budget, -1, "pll_phase")
        fig.routed(budget, -1, worst(ioldo) - worst(ioldo, min), "spread of ODDRX1F to pad",
                   "IOLDO to PIO, dedicated pips")
        fig.assume(budget, -1, "out_skew")

    # compare the data sheet's valid window around the centred clock with the PHY's requirement
    for name, side, key in (("setup", "before", "tx_centered_dvb"), ("hold", "after", "tx_centered_dva")):
        symbol = fig.device_figures[key][2]
        budget = interface.budget(f"data valid {side} TXC at the pins", f"{symbol} − PHY {name}")
        fig.device(budget, 1, key)
        fig.assume(budget, -1, f"phy_{name}")

    # estimate both at the PHY from the PLL phase, the routed clock paths and the assumed skews
    interface.estimate_basis = "the assumed output skew and the skews of the two clocks"
    budget = interface.estimate("setup at the PHY", "TXC phase + (TXC clock path − data clock path) − clock skews "
                                "− routed spread − output skew − PHY setup")
    budget.add(1, shift, "derived", "TXC phase after the data's clock", derivation)
    paths(budget, 1, "min")
    skews(budget)
    fig.assume(budget, -1, "phy_setup")
    budget = interface.estimate("hold at the PHY", "half period − TXC phase − (TXC clock path − data clock path) − "
                                "clock skews − routed spread − output skew − PHY hold")
    budget.add(1, period / 2, "derived", "half period, 125 MHz DDR", "")
    budget.add(-1, shift, "derived", "TXC phase after the data's clock", derivation)
    paths(budget, -1, "max")
    skews(budget)
    fig.assume(budget, -1, "phy_hold")

    fabric_to_oddr(fig, interface, data_ports)
    return interface


def sram(fig, side):
    period = 1000.0 / 75.0
    control = [f"{side}_sram_ce_n", f"{side}_sram_we_n"] + ports_of(f"{side}_sram_addr", 19)
    data = ports_of(f"{side}_sram_dq", 18)
    clock_port = f"{side}_sram_clk"
    everything = [clock_port] + control + data
    interface = Interface(f"{side.capitalize()} SRAM", "SRAM, bid and ask")
    clock = fig.iologic(clock_port).get("clock", "?")
    interface.facts.append(("clock", f"{clock}, {fig.clock_state(everything)}"))
    ioldo = {port: route(fig.iologic(port).get("IOLDO", [{}])[0]) for port in everything}
    clock_out = ioldo[clock_port]
    spread = max(abs(ioldo[port] - clock_out) for port in control + data)
    local_max, where = fig.local(everything, "max")
    local_min, _ = fig.local(everything, "min")
    for name in ("setup", "hold"):
        budget = interface.budget(f"write {name} at the SRAM", f"half period − duty error − clock skew − spreads − "
                                  f"output skew − trace mismatch − SRAM {name}")
        budget.add(1, period / 2, "derived", "half period, 75 MHz", "")
        fig.assume(budget, -1, "duty")
        fig.assume(budget, -1, "clock_skew")
        fig.routed(budget, -1, local_max - local_min, "spread of the primary clock at the I/O cells", f"{clock}, {where}")
        fig.routed(budget, -1, spread, "ODDRX1F to pad, largest difference from the clock pin", "IOLDO to PIO")
        fig.assume(budget, -1, "out_skew")
        fig.assume(budget, -1, "trace_mismatch")
        fig.assume(budget, -1, "sram_tsu" if name == "setup" else "sram_th")
    paddi = [route(fig.iologic(port).get("PADDI")) for port in data]
    budget = interface.budget("read setup at the input register", "period − clock skew − (clock out + trace + tCO + "
                              "trace + input + input register setup)")
    budget.add(1, period, "derived", "period, 75 MHz", "")
    fig.assume(budget, -1, "clock_skew")
    fig.lookup(budget, -1, "oddr_co", "max")
    fig.routed(budget, -1, clock_out, "ODDRX1F to clock pad", f"{clock_port} IOLDO to PIO")
    fig.lookup(budget, -1, "pad_out33", "max")
    fig.assume(budget, -1, "trace")
    fig.assume(budget, -1, "sram_tco")
    fig.assume(budget, -1, "trace")
    fig.lookup(budget, -1, "pad_in33", "max")
    fig.routed(budget, -1, worst(paddi), "pad to input register", "PIO to PADDI")
    fig.lookup(budget, -1, "ireg_setup", "max")
    budget = interface.budget("read hold at the input register", "clock out + trace + tDOH + trace + input − "
                              "clock skew − input register hold")
    fig.lookup(budget, 1, "oddr_co", "min")
    fig.routed(budget, 1, clock_out, "ODDRX1F to clock pad", f"{clock_port} IOLDO to PIO")
    fig.lookup(budget, 1, "pad_out33", "min")
    fig.assume(budget, 1, "trace")
    fig.assume(budget, 1, "sram_tdoh")
    fig.assume(budget, 1, "trace")
    fig.lookup(budget, 1, "pad_in33", "min")
    fig.routed(budget, 1, worst(paddi, min), "pad to input register", "PIO to PADDI")
    fig.assume(budget, -1, "clock_skew")
    fig.lookup(budget, -1, "ireg_hold", "max")

    # data enables from the falling-edge register through its inverter
    enables = [fig.pins[port].get("pad_T") for port in data]
    lut_inputs = fig.pins[data[0]].get("pad_T_lut_inputs", [])
    to_lut = [route(entry) for entry in lut_inputs]
    to_lut_min = [route(entry, "min") for entry in lut_inputs]
    register = lut_inputs[0]["driver"] if lut_inputs else {}
    interface.facts.append(("data enable register", f"{register.get('cell', '?')}, clock {register.get('clock', '?')}, "
                            f"{'routed' if register.get('clock_routed') else 'not routed'} to it"))
    budget = interface.budget("write to read turnaround", "half period + SRAM clock out + tCLZ − fabric skew − "
                              "(enable register + inverter + route + release)")
    budget.add(1, period / 2, "derived", "half period, 75 MHz", "")
    fig.lookup(budget, 1, "oddr_co", "min")
    fig.routed(budget, 1, clock_out, "ODDRX1F to clock pad", f"{clock_port} IOLDO to PIO")
    fig.lookup(budget, 1, "pad_out33", "min")
    fig.assume(budget, 1, "sram_tclz")
    fig.assume(budget, -1, "fabric_skew")
    fig.lookup(budget, -1, "ff_co", "max")
    fig.routed(budget, -1, worst(to_lut), "enable register to inverter", register.get("net", "?"))
    fig.lookup(budget, -1, "lut", "max")
    fig.routed(budget, -1, worst([route(entry) for entry in enables]), "inverter to pad T, slowest pin",
          enables[0]["net"] if enables and enables[0] else "?")
    fig.lookup(budget, -1, "pad_oe33", "max")
    budget = interface.budget("read to write turnaround", "half period − fabric skew + (enable register + inverter + "
                              "route + enable) − (SRAM clock out + tCHZ)")
    budget.add(1, period / 2, "derived", "half period, 75 MHz", "")
    fig.assume(budget, -1, "fabric_skew")
    fig.lookup(budget, 1, "ff_co", "min")
    fig.routed(budget, 1, worst(to_lut_min, min), "enable register to inverter", register.get("net", "?"))
    fig.lookup(budget, 1, "lut", "min")
    fig.routed(budget, 1, worst([route(entry, "min") for entry in enables], min), "inverter to pad T, fastest pin",
          enables[0]["net"] if enables and enables[0] else "?")
    fig.lookup(budget, 1, "pad_oe33", "min")
    fig.lookup(budget, -1, "oddr_co", "max")
    fig.routed(budget, -1, clock_out, "ODDRX1F to clock pad", f"{clock_port} IOLDO to PIO")
    fig.lookup(budget, -1, "pad_out33", "max")
    fig.assume(budget, -1, "sram_tchz")

    feed = fig.inputs_worst(everything, ("TXDATA0", "TXDATA1"))
    budget = interface.budget("fabric to ODDRX1F", "period − register clock to Q − route − ODDRX1F input setup")
    budget.add(1, period, "derived", "period, 75 MHz", "")
    fig.lookup(budget, -1, "ff_co", "max")
    fig.routed(budget, -1, feed[0], "register to TXDATA", feed[1])
    fig.lookup(budget, -1, "oreg_setup", "max")
    read = fig.sinks_worst(data, ("INFF",))
    budget = interface.budget("input register to first cell", "period − input register clock to INFF − route − "
                              "setup")
    budget.add(1, period, "derived", "period, 75 MHz", "")
    fig.lookup(budget, -1, "ireg_co", "max")
    fig.routed(budget, -1, read[0], "INFF to first cell", read[1])
    fig.lookup(budget, -1, "ff_setup", "max")
    return interface


def fabric_out(fig, port, end):
    entry = fig.pins[port].get("pad_I")
    return route(entry, end), f"{entry['driver']['cell']} to {port}" if entry else "?"


def fabric_in(fig, port, end):
    sinks = fig.pins[port].get("pad_sinks", [])
    values = [(route(sink, end), f"{port} to {sink['cell']}.{sink['port']}") for sink in sinks if route(sink, end) is not None]
    if not values:
        return None, "?"
    return (max if end == "max" else min)(values)


def register_clock(fig, ports):
    drivers = [fig.pins[port].get("pad_I", {}).get("driver") or {} for port in ports]
    clocks = sorted({driver.get("clock", "?") for driver in drivers})
    routed = all(driver.get("clock_routed") for driver in drivers)
    return f"{', '.join(clocks)}, {'routed' if routed else 'not routed'} to the output registers"


def mdio(fig):
    interface = Interface("MDIO")
    interface.facts.append(("clock", register_clock(fig, ["mdc[0]", "mdc[1]", "mdio[0]", "mdio[1]"])))
    cycle = 40.0
    for bus in ("0", "1"):
        mdc_max, mdc_where = fabric_out(fig, f"mdc[{bus}]", "max")
        mdc_min, _ = fabric_out(fig, f"mdc[{bus}]", "min")
        out_max, out_where = fabric_out(fig, f"mdio[{bus}]", "max")
        out_min, _ = fabric_out(fig, f"mdio[{bus}]", "min")
        in_max, in_where = fabric_in(fig, f"mdio[{bus}]", "max")
        in_min, _ = fabric_in(fig, f"mdio[{bus}]", "min")
        budget = interface.budget(f"bus {bus} write setup at the PHY", "four cycles − (MDIO out − MDC out) − setup")
        budget.add(1, 4 * cycle, "derived", "MDIO to MDC rising, four 25 MHz cycles", "rtl/mdio_master.v")
        fig.routed(budget, -1, out_max, "MDIO register to pad", out_where)
        fig.routed(budget, 1, mdc_min, "MDC register to pad", mdc_where)
        fig.assume(budget, -1, "mdio_setup")
        budget = interface.budget(f"bus {bus} write hold at the PHY", "six cycles − (MDC out − MDIO out) − hold")
        budget.add(1, 6 * cycle, "derived", "MDC rising to next MDIO change, six cycles", "rtl/mdio_master.v")
        fig.routed(budget, -1, mdc_max, "MDC register to pad", mdc_where)
        fig.routed(budget, 1, out_min, "MDIO register to pad", out_where)
        fig.assume(budget, -1, "mdio_hold")
        budget = interface.budget(f"bus {bus} read setup at the synchronizer", "MDC period − one cycle − PHY delay − "
                                  "(MDC out + traces + input)")
        budget.add(1, 10 * cycle - cycle, "derived", "previous MDC rising to the sample, nine cycles", "rtl/mdio_master.v")
        fig.assume(budget, -1, "mdio_delay_max")
        fig.lookup(budget, -1, "ff_co", "max")
        fig.routed(budget, -1, mdc_max, "MDC register to pad", mdc_where)
        fig.lookup(budget, -1, "pad_out25", "max")
        fig.assume(budget, -1, "trace")
        fig.assume(budget, -1, "trace")
        fig.lookup(budget, -1, "pad_in25", "max")
        fig.routed(budget, -1, in_max, "pad to synchronizer", in_where)
        fig.lookup(budget, -1, "ff_setup", "max")
        budget = interface.budget(f"bus {bus} read hold at the synchronizer", "one cycle + PHY delay + MDC out + "
                                  "traces + input − hold")
        budget.add(1, cycle, "derived", "sample to MDC rising, one cycle", "rtl/mdio_master.v")
        fig.assume(budget, 1, "mdio_delay_min")
        fig.lookup(budget, 1, "ff_co", "min")
        fig.routed(budget, 1, mdc_min, "MDC register to pad", mdc_where)
        fig.lookup(budget, 1, "pad_out25", "min")
        fig.assume(budget, 1, "trace")
        fig.assume(budget, 1, "trace")
        fig.lookup(budget, 1, "pad_in25", "min")
        fig.routed(budget, 1, in_min, "pad to synchronizer", in_where)
        fig.lookup(budget, -1, "ff_hold", "max")
    return interface


def flash(fig):
    interface = Interface("Configuration flash through USRMCLK")
    interface.facts.append(("clock", register_clock(fig, ["flash_mosi", "flash_cs_n"])))
    cycle = 40.0
    sck = fig.usrmclk.get("input")
    if not sck:
        raise ValueError("no USRMCLK in the routed design")
    sck_where = f"{sck['driver']['cell']} to USRMCLK"
    mosi_max, mosi_where = fabric_out(fig, "flash_mosi", "max")
    mosi_min, _ = fabric_out(fig, "flash_mosi", "min")
    miso_max, miso_where = fabric_in(fig, "flash_miso", "max")
    miso_min, _ = fabric_in(fig, "flash_miso", "min")
    budget = interface.budget("MOSI setup at the flash", "one cycle − (MOSI out − SCK out) − setup")
    budget.add(1, cycle, "derived", "MOSI change to SCK rising, one 25 MHz cycle", "rtl/flash_spi.v")
    fig.routed(budget, -1, mosi_max, "MOSI register to pad", mosi_where)
    fig.lookup(budget, -1, "pad_out33", "max")
    fig.routed(budget, 1, route(sck, "min"), "SCK register to USRMCLK", sck_where)
    fig.assume(budget, 1, "usrmclk")
    fig.assume(budget, -1, "flash_tdvch")
    budget = interface.budget("MOSI hold at the flash", "one cycle − (SCK out − MOSI out) − hold")
    budget.add(1, cycle, "derived", "SCK rising to next MOSI change, one cycle", "rtl/flash_spi.v")
    fig.routed(budget, -1, route(sck, "max"), "SCK register to USRMCLK", sck_where)
    fig.assume(budget, -1, "usrmclk")
    fig.routed(budget, 1, mosi_min, "MOSI register to pad", mosi_where)
    fig.lookup(budget, 1, "pad_out33", "min")
    fig.assume(budget, -1, "flash_tchdx")
    budget = interface.budget("MISO setup at the receive register", "one cycle − (SCK out + traces + tCLQV + input)")
    budget.add(1, cycle, "derived", "SCK falling to the sample, one cycle", "rtl/flash_spi.v")
    fig.lookup(budget, -1, "ff_co", "max")
    fig.routed(budget, -1, route(sck, "max"), "SCK register to USRMCLK", sck_where)
    fig.assume(budget, -1, "usrmclk")
    fig.assume(budget, -1, "trace")
    fig.assume(budget, -1, "flash_tclqv")
    fig.assume(budget, -1, "trace")
    fig.lookup(budget, -1, "pad_in33", "max")
    fig.routed(budget, -1, miso_max, "pad to receive register", miso_where)
    fig.lookup(budget, -1, "ff_setup", "max")
    budget = interface.budget("MISO hold at the receive register", "one cycle + SCK out + traces + tCLQX + input − hold")
    budget.add(1, cycle, "derived", "sample to next SCK falling, one cycle", "rtl/flash_spi.v")
    fig.lookup(budget, 1, "ff_co", "min")
    fig.routed(budget, 1, route(sck, "min"), "SCK register to USRMCLK", sck_where)
    fig.assume(budget, 1, "usrmclk")
    fig.assume(budget, 1, "trace")
    fig.assume(budget, 1, "flash_tclqx")
    fig.assume(budget, 1, "trace")
    fig.lookup(budget, 1, "pad_in33", "min")
    fig.routed(budget, 1, miso_min, "pad to receive register", miso_where)
    fig.lookup(budget, -1, "ff_hold", "max")
    return interface


def build(fig, txc_phase=0):
    interfaces = []
    for tap in range(8):
        ports = ports_of("tap_rxd", 32)[4 * tap:4 * tap + 4] + [f"tap_rxctl[{tap}]"]
        interfaces.append(rgmii_receive(fig, f"Tap {tap} receive (RGMII)", ports, f"tap_rxc[{tap}]", None,
                                        "Tap receive, taps 0 to 7", pin_figures=True))
    exp_ports = ports_of("exp_rxd", 4) + ["exp_rxctl"]
    clock = fig.iologic(exp_ports[0]).get("clock")
    pll = fig.clocks.get(clock, {}).get("pll")
    if pll is None:
        raise ValueError(f"no PLL behind the export receive clock {clock}")
    interface = rgmii_receive(fig, "Export receive (RGMII, through the lower right PLL)", exp_ports, "exp_rxc", pll)
    params = pll["params"]
    vco = 125.0 * int(params["CLKFB_DIV"], 2) * int(params["CLKOP_DIV"], 2) / int(params["CLKI_DIV"], 2)
    interface.facts.append(("data sheet figures", "not used, because the GDDRX1 receive rows cited for the taps take "
                            "the clock straight from a PCLK pin, and this clock passes the lower right PLL"))
    interface.facts.append(("PLL phase", f"CLKOP_CPHASE {int(params['CLKOP_CPHASE'], 2)}, CLKOP_FPHASE "
                            f"{int(params['CLKOP_FPHASE'], 2)}, VCO {vco:.0f} MHz, FPHASE step "
                            f"{1000.0 / vco / 8:.3f} ns, CPHASE step {1000.0 / vco:.3f} ns"))
    interfaces.append(interface)
    interfaces.append(rgmii_transmit(fig, txc_phase))
    interfaces.append(sram(fig, "bid"))
    interfaces.append(sram(fig, "ask"))
    interfaces.append(mdio(fig))
    interfaces.append(flash(fig))
    return interfaces


def delay_words(config_path):
    values = {}
    with open(config_path) as handle:
        for line in handle:
            match = re.match(r"word: IOLOGIC[A-D]\.DELAY\.DEL_VALUE ([01]+)", line.strip())
            if match:
                values[int(match.group(1), 2)] = values.get(int(match.group(1), 2), 0) + 1
    return values


def signed(value):
    if value is None:
        return "undecided"
    return f"{value:.2f}" if value >= 0 else f"−{-value:.2f}"


def needed_text(budget):
    needed = budget.needed()
    if needed is None:
        return "more than one figure missing"
    label, relation, bound = needed
    symbol, _, unit = label.split(",")[0].partition(" (")
    return f"{symbol} {relation} {signed(bound)} {unit.rstrip(')') or 'ns'}"


def budget_section(out, names, budget, alike, note):
    margins = [other.margin() for other in alike]
    if None in margins:
        state = f" (unmet, no device figure; closes with {needed_text(budget)})"
    else:
        state = "" if min(margins) >= 0 else " (unmet)"
    shown = ", ".join(signed(m) for m in margins)
    out.append(f"### {budget.name}{note}: margin {shown}{'' if None in margins else ' ns'}{state}")
    out.append("")
    out.append(f"Rule: {budget.rule}.")
    out.append("")
    out.append("| sign | figure | " + " | ".join(names) + " | kind | source |")
    out.append("|---|---|" + "---|" * len(names) + "---|---|")
    for term_index, (sign, value, kind, label, source, _) in enumerate(budget.terms):
        values = [other.terms[term_index][1] for other in alike]
        sources = {other.terms[term_index][4] for other in alike}
        out.append(f"| {'+' if sign > 0 else '−'} | {label} | " +
                   " | ".join("missing" if v is None else f"{v:.3f}" for v in values) +
                   f" | {kind} | {'; '.join(sorted(sources)) if len(sources) > 1 else source} |")
    moves = budget.moves()
    if moves and None not in margins:
        worst_margin = min(margins)
        verb = "to lose the margin" if worst_margin >= 0 else "to close it"
        text = "; ".join(f"{label} {'+' if move > 0 else '−'}{abs(move):.2f} ns" for _, label, move in moves[:4])
        out.append("")
        out.append(f"Assumed figures that would have to move {verb} (run {names[margins.index(worst_margin)]}): "
                   f"{text}.")
    out.append("")


def markdown(runs, database_path, out, transmit="transmit"):
    names = list(runs)
    first = runs[names[0]]
    out.append("# I/O timing budgets")
    out.append("")
    listed = ", ".join(f"{name} ({info['path']})" for name, info in runs.items())
    out.append(f"Runs: {listed}. "
               "Figures in ns. A routed figure is the sum of nextpnr's pip delays along the route in the routed "
               "design. The primary clock network between a DCC and the I/O cells is not in nextpnr's model, and the "
               "dedicated pad, DELAYG and clock pips carry 0.05 ns each in it. A database figure is from "
               f"{database_path}. A device figure is a pin-referenced figure of the data sheet, which includes the "
               "clock network, and a check whose device figure is missing is undecided and counted as unmet. Every "
               "other figure is assumed, with its source. The RGMII budgets assume "
               f"{CHOSEN['receive']} and {CHOSEN[transmit]}. Where the data sheet's figures apply, the checks "
               "through the clock path follow as estimates on the assumed clock network delay. The other PHY "
               "setting of each is listed after them. Neither is counted." +
               (" The quarter-period TXC lists no other transmit setting." if transmit != "transmit" else ""))
    out.append("")
    for index, interface in enumerate(first["interfaces"]):
        out.append(f"## {interface.title}")
        out.append("")
        for label, value in interface.facts:
            values = [dict(runs[name]["interfaces"][index].facts).get(label, "n/a") for name in names]
            shown = value if len(set(values)) == 1 else "; ".join(f"{name}: {v}" for name, v in zip(names, values))
            out.append(f"- {label}: {shown}")
        out.append("")
        for number, budget in enumerate(interface.budgets):
            alike = [runs[name]["interfaces"][index].budgets[number] for name in names]
            budget_section(out, names, budget, alike, "")
        for number, budget in enumerate(interface.estimates):
            alike = [runs[name]["interfaces"][index].estimates[number] for name in names]
            budget_section(out, names, budget, alike, f", estimate on {interface.estimate_basis} (not counted)")
        for number, budget in enumerate(interface.others):
            alike = [runs[name]["interfaces"][index].others[number] for name in names]
            budget_section(out, names, budget, alike, f", {interface.other_configuration} (not counted)")


def span(values):
    if None in values:
        return "undecided"
    low, high = min(values), max(values)
    return signed(low) if abs(high - low) < 0.0005 else f"{signed(low)} to {signed(high)}"


def rst(runs, database, out):
    names = list(runs)
    first = runs[names[0]]["interfaces"]
    used = {key for run in runs.values() for interface in run["interfaces"]
            for budget in interface.budgets + interface.estimates + interface.others
            for *_, key in budget.terms if key} | {"delay_step"}
    out.append(".. list-table:: Assumed figures (ns)")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Figure")
    out.append("     - Value")
    out.append("     - Source")
    for key in PRIORITY:
        if key in used:
            value, source, label = ASSUMED[key]
            out.append(f"   * - {label[0].upper()}{label[1:]}")
            out.append(f"     - {value:g}")
            out.append(f"     - {source}")
    out.append("")
    device_table(out, runs, names, used)
    out.append(".. list-table:: Database figures, speed grade 7 (ns)")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Figure")
    out.append("     - Minimum")
    out.append("     - Maximum")
    out.append("     - Cell and path")
    for key, (cell, start, stop, label) in DATABASE.items():
        low, high = database[key]
        out.append(f"   * - {label[0].upper()}{label[1:]}")
        out.append(f"     - {low:.3f}")
        out.append(f"     - {high:.3f}")
        out.append(f"     - {cell} {start} {stop}")
    out.append("")
    families = []
    for index, interface in enumerate(first):
        if not families or families[-1][0] != interface.family:
            families.append((interface.family, []))
        families[-1][1].append(index)
    for family, members in families:
        rows = {}
        for name in names:
            for index in members:
                interface = runs[name]["interfaces"][index]
                for budget in interface.estimates + interface.budgets:
                    for sign, value, kind, label, source, _ in budget.terms:
                        if kind == "routed":
                            rows.setdefault(label, []).append(value)
        out.append(f".. list-table:: {family}, routed figures (ns)")
        out.append("   :header-rows: 1")
        out.append("")
        out.append("   * - Figure")
        out.append("     - Range over the runs and pins")
        for label, values in rows.items():
            out.append(f"   * - {label[0].upper()}{label[1:]}")
            out.append(f"     - {span(values)}")
        out.append("")
        margin_table(out, runs, names, members, "budgets", f"{family}, margins (ns)")
        if first[members[0]].estimates:
            margin_table(out, runs, names, members, "estimates",
                         f"{family}, estimates on {first[members[0]].estimate_basis}, margins (ns)")
        if first[members[0]].others:
            margin_table(out, runs, names, members, "others",
                         f"{family}, {first[members[0]].other_configuration}, margins (ns)")


def device_table(out, runs, names, used):
    out.append(".. list-table:: Device figures, speed grade 7 (ns)")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Figure")
    out.append("     - Value")
    out.append("     - Closes every check at")
    out.append("     - Source")
    for key, (value, source, symbol, label, unit) in DEVICE.items():
        if key not in used:
            continue
        bounds = []
        for name in names:
            for interface in runs[name]["interfaces"]:
                for budget in interface.budgets + interface.others:
                    if any(term[5] == key for term in budget.terms):
                        without = Budget(budget.name, budget.rule)
                        without.terms = [(*term[:1], None, *term[2:]) if term[5] == key else term
                                         for term in budget.terms]
                        if without.needed() is not None:
                            bounds.append(without.needed()[1:])
        relations = {relation for relation, _ in bounds}
        if len(relations) == 1:
            relation = relations.pop()
            bound = (max if relation == "≥" else min)(bound for _, bound in bounds)
            closes = f"{relation} {signed(bound)} {unit}"
        else:
            closes = "n/a"
        out.append(f"   * - {symbol}, {label}")
        out.append(f"     - {'not found' if value is None else f'{value:g} {unit}'}")
        out.append(f"     - {closes}")
        out.append(f"     - {source}")
    out.append("")


def margin_table(out, runs, names, members, group, title):
    first = runs[names[0]]["interfaces"]
    out.append(f".. list-table:: {title}")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Check")
    out.append("     - Rule")
    for name in names:
        out.append(f"     - {name}")
    out.append("     - Figure that closes or loses it")
    for number, budget in enumerate(getattr(first[members[0]], group)):
        out.append(f"   * - {budget.name[0].upper()}{budget.name[1:]}")
        out.append(f"     - {budget.rule[0].upper()}{budget.rule[1:]}")
        worst_margin, worst_budget, undecided = None, None, None
        for name in names:
            margins = [(getattr(runs[name]["interfaces"][index], group)[number].margin(),
                        getattr(runs[name]["interfaces"][index], group)[number]) for index in members]
            out.append(f"     - {span([margin for margin, _ in margins])}")
            for margin, candidate in margins:
                if margin is None:
                    undecided = undecided or candidate
                elif worst_margin is None or margin < worst_margin:
                    worst_margin, worst_budget = margin, candidate
        if undecided is not None:
            out.append(f"     - Device figure missing, closes with {needed_text(undecided)}")
            continue
        moves = worst_budget.moves()
        label = moves[0][1][0].upper() + moves[0][1][1:] if moves else ""
        move = f"{label}, {'+' if moves[0][2] > 0 else '−'}{abs(moves[0][2]):.2f}" if moves else "None assumed"
        out.append(f"     - {move}")

    # add the clock network delays that keep every margin of the table, over the pins of each run
    ranges = [network_range([budget for index in members
                             for budget in getattr(runs[name]["interfaces"][index], group)]) for name in names]
    if all(ranges):
        out.append("   * - Clock network delay range")
        out.append("     - Every margin above positive")
        for low, high in ranges:
            out.append(f"     - {range_text(low, high)}")
        out.append(f"     - DCC and primary clock network, assumed {ASSUMED['clock_network'][0]:.1f}")
    out.append("")


def main():
    parser = argparse.ArgumentParser(description="I/O timing budgets from the routed figures")
    parser.add_argument("figures", nargs="+", help="NAME=io_figures.json written by scripts/io_budget_nextpnr.py")
    parser.add_argument("--config", action="append", default=[], help="NAME=text configuration, for the DELAYG words")
    parser.add_argument("--speed", default="7")
    parser.add_argument("--txc-phase", type=int, choices=(0, 90), default=0,
                        help="TXC in phase with the export transmit data (PHY delay on), or a quarter period late")
    parser.add_argument("--rst", action="store_true", help="write the margin table for doc/timing.rst")
    parser.add_argument("--device", action="append", default=[], metavar="KEY=NS",
                        help=f"a device figure from the data sheet, in ns, one of {', '.join(DEVICE)}")
    args = parser.parse_args()

    device = dict(DEVICE)
    for item in args.device:
        key, _, value = item.partition("=")
        try:
            figure = float(value)
        except ValueError:
            figure = None
        if key not in DEVICE or figure is None or not math.isfinite(figure):
            print(f"io_budget: device figure {item} is not KEY=NS with a key of {', '.join(DEVICE)}", file=sys.stderr)
            return 1
        _, source, symbol, label, unit = DEVICE[key]
        device[key] = (figure, f"{source}, given with --device", symbol, label, unit)

    try:
        database, database_path = load_database(args.speed)
    except (OSError, KeyError, json.JSONDecodeError) as error:
        print(f"io_budget: cannot read the Trellis timing database: {error}", file=sys.stderr)
        return 1
    runs = {}
    for item in args.figures:
        name, _, path = item.rpartition("=")
        name = name or "run"
        try:
            figures = Figures(path, database, ASSUMED, device)
            runs[name] = {"path": path, "interfaces": build(figures, args.txc_phase)}
        except (OSError, KeyError, ValueError, TypeError, json.JSONDecodeError) as error:
            print(f"io_budget: cannot build the budget from {path}: {error}", file=sys.stderr)
            return 1
    for item in args.config:
        name, _, path = item.rpartition("=")
        if name not in runs or not os.path.isfile(path):
            print(f"io_budget: configuration {item} does not match a run", file=sys.stderr)
            return 1
        words = delay_words(path)
        shown = ", ".join(f"{count} at {value}" for value, count in sorted(words.items())) or "none found"
        for interface in runs[name]["interfaces"]:
            if any(label.startswith("DELAYG") for label, _ in interface.facts):
                interface.facts.append(("DELAYG DEL_VALUE words in the configuration", shown))

    out = []
    if args.rst:
        rst(runs, database, out)
    else:
        markdown(runs, database_path, out, "transmit90" if args.txc_phase else "transmit")
    print("\n".join(out))
    def count(group, test):
        return sum(1 for run in runs.values() for interface in run["interfaces"]
                   for budget in getattr(interface, group) if test(budget.margin()))

    def per_run(group):
        return sum(len(getattr(interface, group)) for interface in next(iter(runs.values()))["interfaces"])

    unmet = count("budgets", lambda margin: margin is not None and margin < 0)
    undecided = count("budgets", lambda margin: margin is None)
    print(f"io_budget: {per_run('budgets')} checks per run, {unmet + undecided} unmet over {len(runs)} runs "
          f"({undecided} undecided, their device figure missing); estimates "
          f"{per_run('estimates')} checks per run, {count('estimates', lambda margin: margin < 0)} unmet; "
          f"other PHY settings {per_run('others')} checks per run, "
          f"{count('others', lambda margin: margin is None or margin < 0)} unmet; neither counted", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
