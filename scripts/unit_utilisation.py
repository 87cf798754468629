#!/usr/bin/env python3
"""Utilisation by unit against the specification's estimates"""
import argparse
import collections
import json
import re
import sys

# rows of the specification's table: key, unit, count, LUTs, block RAMs
ROWS = [
    ("tap", "Tap receiver: RGMII, MAC, CRC, parser, stamp capture", 8, 19200, 16),
    ("merge", "Timestamp merge with per-tap watermark", 1, 3500, 8),
    ("session", "Session sequence and latency windows, banked", 1, 6000, 66),
    ("book", "Book engine: SRAM port, level cache, update loop", 2, 7000, 20),
    ("histogram", "Per-gateway latency histograms", 1, 2000, 8),
    ("export", "Export MAC, record batcher, register bus", 1, 4500, 12),
    ("time", "Time base and PPS discipline", 1, 1500, 0),
    ("control", "Control, counters, error capture", 1, 2500, 0),
]

# Instances by hierarchical path, with their row and part. A submodule listed
# here is counted apart from its parent, and every other one with its parent.
INSTANCES = [
    (r"taps\[[0-7]\]\.receiver", "tap", "taps[0-7].receiver"),
    (r"taps\[[0-7]\]\.pads", "tap", "taps[0-7].pads"),
    (r"merge_unit", "merge", "merge_unit"),
    (r"liveness_unit", "merge", "liveness_unit"),
    (r"session", "session", "session"),
    (r"books\[[01]\]\.engine", "book", "books[0:1].engine"),
    (r"(bid|ask)_sram", "book", "bid_sram, ask_sram"),
    (r"histogram_unit", "histogram", "histogram_unit"),
    (r"records", "export", "records (record stage)"),
    (r"stamp_reset_crossing", "export", "stamp_reset_crossing"),
    (r"record_fifo_unit", "export", "record_fifo_unit"),
    (r"export_transmit", "export", "export_transmit"),
    (r"export_transmit\.batch_unit", "export", "export_transmit.batch_unit"),
    (r"tx_io", "export", "tx_io"),
    (r"export_receive", "export", "export_receive"),
    (r"export_pads", "export", "export_pads"),
    (r"regs", "export", "regs (register bus)"),
    (r"[a-z]+_[cs]reg_stage", "export", "*_creg_stage, *_sreg_stage"),
    (r"regs\.flash", "control", "regs.flash"),
    (r"regs\.mdio", "control", "regs.mdio"),
    (r"time_base", "time", "time_base"),
    (r"time_conv", "time", "time_conv"),
    (r"tap_registers", "control", "tap_registers"),
    (r"tap_word\[[0-7]\]\.select", "control", "tap_word[0-7].select"),
    (r"clocks", "control", "clocks (clock and reset)"),
    (r"phy_resets", "control", "phy_resets"),
    (r"led_crossing", "control", "led_crossing"),
]

# cells of the top level itself, by the name Yosys gives them after their nets
TOP_CELLS = [
    (r"taps\[[0-7]\]\.receiver_clock_stopped", "tap"),
    (r"(raw_ready|raw_settle|session_clearing|next_slot_phase)", "merge"),
    (r"session_slot_(phase|start)", "session"),
    (r"books\[[01]\]\.|(bid|ask)_slot_phase|book_hold_granted|hold_request|band_|bk_|lookup_side|record_side", "book"),
    (r"histogram_slot_phase", "histogram"),
    (r"bridge_[cs]reg_|status_async", "export"),
    (r"led_|phy_reset|mdio_pads|flash_clock", "control"),
    (r"book_(clear|move)_busy|taps_all_up|time_(holdover|locked|valid)", "control"),
]

TOP = "heifer_oga_top"
MARGIN = 25.0


def parse_stat(path, hierarchy=True):
    """Local cell counts of every module and the totals of the last stat in the log."""
    text = open(path, errors="replace").read()
    start = text.rfind("Printing statistics.")
    if start < 0:
        raise ValueError(f"{path} has no 'Printing statistics.' section")
    lines = text[start:].splitlines()
    modules = {}
    totals = None
    name = None
    counts = None
    in_cells = False
    for line in lines[1:]:
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            name = header.group(1)
            counts = collections.Counter()
            in_cells = False
            if name == "design hierarchy":
                totals = counts
            else:
                modules[name] = counts
            continue
        if name is None:
            continue
        if re.match(r"^\s+\d+ cells$", line):
            in_cells = True
            continue
        typed = re.match(r"^\s+(\d+)\s{3}(\S+)$", line)
        if in_cells and typed:
            counts[typed.group(2)] = int(typed.group(1))
            continue
        in_cells = False
        if line.startswith("End of script") or re.match(r"^\d+\. ", line):
            break
    if not modules:
        raise ValueError(f"{path}: the statistics list no module")
    if TOP not in modules:
        raise ValueError(f"{path}: the statistics have no block for {TOP}")
    if not hierarchy:
        if len(modules) != 1:
            raise ValueError(f"{path}: the statistics of a flattened image list {len(modules)} modules")
        return modules, modules[TOP]
    if not totals:
        raise ValueError(f"{path}: the statistics have no 'design hierarchy' totals")
    return modules, totals


def match_instance(path):
    found = [entry for entry in INSTANCES if re.fullmatch(entry[0], path)]
    if len(found) > 1:
        raise ValueError(f"instance {path} matches {len(found)} entries")
    return found[0] if found else None


# A CCU2C fills two LUT4 slots, and a TRELLIS_DPR16X4 four in RAM mode and two
# for its write port, as nextpnr packs them.
def lut_slots(counts):
    return counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]


def parse_pack(path):
    """TRELLIS_COMB count of a nextpnr log."""
    text = open(path, errors="replace").read()
    found = re.findall(r"TRELLIS_COMB:\s+(\d+)/", text)
    if not found:
        raise ValueError(f"{path} has no TRELLIS_COMB utilisation line")
    return int(found[-1])


def percent(measured, estimate):
    if estimate == 0:
        return "n/a" if measured == 0 else "new"
    return f"{100.0 * (measured - estimate) / estimate:+.0f}%"


def differs(measured, estimate):
    if estimate == 0:
        return measured != 0
    return abs(measured - estimate) > MARGIN / 100.0 * estimate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True, help="Yosys log or stat output of the hierarchical run")
    parser.add_argument("--json", required=True, help="hierarchical netlist of the same run")
    parser.add_argument("--flat-stat", help="stat output of the flattened image, for its totals")
    parser.add_argument("--pack-log", help="nextpnr log of packing the hierarchical netlist")
    parser.add_argument("--flat-pack-log", help="nextpnr log of packing the flattened image")
    parser.add_argument("--out", help="write the tables here")
    parser.add_argument("--run", default="", help="run named under the tables")
    args = parser.parse_args()

    # read the statistics and the netlist
    try:
        modules, totals = parse_stat(args.stat)
        flat_totals = parse_stat(args.flat_stat, hierarchy=False)[1] if args.flat_stat else None
        packed = parse_pack(args.pack_log) if args.pack_log else None
        flat_packed = parse_pack(args.flat_pack_log) if args.flat_pack_log else None
    except (OSError, ValueError) as error:
        print(f"unit_utilisation: {error}")
        return 1
    print(f"unit_utilisation: {len(modules)} modules in the statistics of {args.stat}")
    try:
        netlist = json.load(open(args.json))["modules"]
    except (OSError, ValueError, KeyError) as error:
        print(f"unit_utilisation: cannot read the netlist {args.json}: {error}")
        return 1
    problems = []

    def failed():
        for line in problems[:40]:
            print(f"unit_utilisation: {line}")
        print(f"unit_utilisation: FAILED, {len(problems)} problems")
        return 1

    # check the netlist against the statistics, module by module
    def is_module(cell_type):
        return cell_type in modules

    for name, local in modules.items():
        if name not in netlist:
            problems.append(f"module {name} of the statistics is not in the netlist")
            continue
        found = collections.Counter(cell["type"] for cell in netlist[name].get("cells", {}).values()
                                    if not is_module(cell["type"]))
        if found != local:
            problems.append(f"module {name}: netlist cells {dict(found)} differ from the statistics {dict(local)}")
    if problems:
        return failed()

    # attribute every cell, walking the hierarchy from the top
    by_row = collections.defaultdict(collections.Counter)
    by_part = collections.defaultdict(collections.Counter)
    part_row = {}
    used_entries = set()
    reached = {TOP}

    def walk(module, path, entry):
        reached.add(module)
        by_row[entry[1]].update(modules[module])
        by_part[entry[2]].update(modules[module])
        for cell_name, cell in netlist[module]["cells"].items():
            if not is_module(cell["type"]):
                continue
            sub_path = f"{path}.{cell_name}"
            sub_entry = match_instance(sub_path) or entry
            used_entries.add(sub_entry[0])
            part_row[sub_entry[2]] = sub_entry[1]
            walk(cell["type"], sub_path, sub_entry)

    top_glue = collections.defaultdict(collections.Counter)
    for cell_name, cell in netlist[TOP]["cells"].items():
        if is_module(cell["type"]):
            try:
                entry = match_instance(cell_name)
                if entry is not None:
                    used_entries.add(entry[0])
                    part_row[entry[2]] = entry[1]
                    walk(cell["type"], cell_name, entry)
            except ValueError as error:
                problems.append(str(error))
                continue
            if entry is None:
                problems.append(f"instance {cell_name} ({cell['type']}) has no row")
            continue
        rows = [row for pattern, row in TOP_CELLS if re.match(pattern, cell_name)]
        if not rows:
            problems.append(f"top-level cell {cell_name} ({cell['type']}) cannot be attributed to a row")
            continue
        top_glue[rows[0]][cell["type"]] += 1
    for row, counts in top_glue.items():
        by_row[row].update(counts)
        by_part[f"top level ({row})"].update(counts)
        part_row[f"top level ({row})"] = row

    for pattern, row, part in INSTANCES:
        if pattern not in used_entries:
            problems.append(f"no instance matches {pattern} ({part})")
    for name in modules:
        if name not in reached:
            problems.append(f"module {name} is in no row")

    # the rows must add up to the statistics' totals
    summed = collections.Counter()
    for counts in by_row.values():
        summed.update(counts)
    if summed != totals:
        problems.append(f"the rows add up to {dict(summed)}, the statistics' totals are {dict(totals)}")
    for name in ("LUT4", "TRELLIS_FF", "DP16KD"):
        if totals[name] == 0:
            problems.append(f"the statistics count no {name}")

    if problems:
        return failed()

    # tables
    lines = ["| Unit | Count | LUT4 slots | Estimate | Difference | Flip-flops | Block RAMs | Estimate | Difference |",
             "|---|---|---|---|---|---|---|---|---|"]
    flagged = []
    sum_luts = sum_luts_estimate = sum_ffs = sum_brams = sum_brams_estimate = 0
    for key, unit, count, luts_estimate, brams_estimate in ROWS:
        counts = by_row[key]
        luts = lut_slots(counts)
        brams = counts["DP16KD"]
        mark = ""
        if differs(luts, luts_estimate) or differs(brams, brams_estimate):
            mark = " *"
            flagged.append(unit)
        lines.append(f"| {unit}{mark} | {count} | {luts:,} | {luts_estimate:,} | {percent(luts, luts_estimate)} "
                     f"| {counts['TRELLIS_FF']:,} | {brams} | {brams_estimate} | {percent(brams, brams_estimate)} |")
        sum_luts += luts
        sum_luts_estimate += luts_estimate
        sum_ffs += counts["TRELLIS_FF"]
        sum_brams += brams
        sum_brams_estimate += brams_estimate
    lines.append(f"| Total | | {sum_luts:,} | {sum_luts_estimate:,} | {percent(sum_luts, sum_luts_estimate)} "
                 f"| {sum_ffs:,} | {sum_brams} | {sum_brams_estimate} | {percent(sum_brams, sum_brams_estimate)} |")
    lines.append("")
    lines.append("LUT4 slots count a LUT4 once, a CCU2C carry cell twice and a TRELLIS_DPR16X4 six times, "
                 "as nextpnr packs them. The carry feed cells that nextpnr adds at the ends of carry chains "
                 "are not counted.")
    lines.append(f"Rows marked * differ from the estimate by more than {MARGIN:.0f}% in LUTs or block RAMs.")
    lines.append("")
    other = sorted(set(totals) - {"LUT4", "CCU2C", "TRELLIS_FF", "DP16KD"})
    lines.append("| Part | Row | LUT4 | CCU2C | LUT4 slots | Flip-flops | Block RAMs | Other cells |")
    lines.append("|---|---|---|---|---|---|---|---|")
    row_order = [key for key, *_ in ROWS]
    for part in sorted(by_part, key=lambda name: (row_order.index(part_row[name]), name)):
        counts = by_part[part]
        rest = ", ".join(f"{counts[name]} {name}" for name in other if counts[name])
        lines.append(f"| {part} | {part_row[part]} | {counts['LUT4']:,} | {counts['CCU2C']:,} | {lut_slots(counts):,} "
                     f"| {counts['TRELLIS_FF']:,} | {counts['DP16KD']} | {rest} |")
    lines.append("")
    def summary(name, counts, packed_count):
        text = (f"{name}: {lut_slots(counts):,} LUT4 slots ({counts['LUT4']:,} LUT4, {counts['CCU2C']:,} CCU2C, "
                f"{counts['TRELLIS_DPR16X4']} TRELLIS_DPR16X4), {counts['TRELLIS_FF']:,} flip-flops, "
                f"{counts['DP16KD']} block RAMs")
        if packed_count is not None:
            text += f", {packed_count:,} TRELLIS_COMB after packing"
        return text + "."

    lines.append(summary("Hierarchical synthesis", totals, packed))
    if flat_totals:
        lines.append("")
        lines.append(summary("Flattened image", flat_totals, flat_packed))
    lines.append("")
    if args.run:
        lines.append(f"Run: {args.run}.")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text)
    print(f"unit_utilisation: {len(ROWS)} rows, {len(by_part)} parts, every cell attributed, "
          f"{len(flagged)} rows beyond {MARGIN:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
