#!/usr/bin/env python3
"""Floorplan figures of a routed design"""
import argparse
import collections
import json
import re
import statistics
import sys

LOGIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}
IO_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC"}
BEL = re.compile(r"^X(\d+)/Y(\d+)/[A-Za-z0-9_.]+$")


class FiguresError(Exception):
    pass


def tap_group(tap):
    data_bits = "|".join(str(4 * tap + index) for index in range(4))
    return {
        "name": f"tap {tap}",
        "tap": tap,
        "cells": [rf"taps\[{tap}\]\."],
        "pins": [rf"tap_rxc\[{tap}\]\$", rf"tap_rxctl\[{tap}\]\$", rf"tap_rxd\[({data_bits})\]\$"],
    }


# Groups are tried in this order, so the batcher goes to the record path
# before the rest of the export transmitter is matched.
GROUPS = [tap_group(tap) for tap in range(8)] + [
    {"name": "merge", "cells": [r"merge_unit\.", r"liveness_unit\."], "pins": []},
    {"name": "session", "cells": [r"session\.", r"histogram_unit\."], "pins": []},
    {"name": "bid engine", "cells": [r"books\[0\]\.", r"bid_sram\."], "pins": [r"bid_sram"], "sram": True},
    {"name": "ask engine", "cells": [r"books\[1\]\.", r"ask_sram\."], "pins": [r"ask_sram"], "sram": True},
    {"name": "bid register stage", "cells": [r"bid_creg_stage\."], "pins": []},
    {"name": "ask register stage", "cells": [r"ask_creg_stage\."], "pins": []},
    {"name": "record path", "cells": [r"records\.", r"record_fifo_unit\.", r"export_transmit\.batch_unit\."],
     "pins": []},
    {"name": "export", "cells": [r"export_transmit\.", r"export_receive\."], "pins": [r"exp_"]},
    {"name": "time conversion", "cells": [r"time_conv\."], "pins": []},
    {"name": "tap registers", "cells": [r"tap_registers\.", r"tap_word\[[0-7]\]\.", r"tap_creg_stage\."],
     "pins": []},
]


def clean(name):
    return name[1:] if name.startswith("\\") else name


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def median(values):
    return statistics.median(values) if values else None


def load(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except OSError as error:
        raise FiguresError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise FiguresError(f"{path} line {error.lineno}: not JSON ({error.msg})")
    modules = design.get("modules") if isinstance(design, dict) else None
    if not modules:
        raise FiguresError(f"{path}: no modules")
    top = next(iter(modules.values()))
    if not top.get("cells"):
        raise FiguresError(f"{path}: the top module has no cells")
    return top


def read_placement(top):
    cells = {}
    unplaced = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            unplaced.append(name)
            continue
        match = BEL.match(bel)
        if not match:
            raise FiguresError(f"cell {name}: cannot parse its placement '{bel}'")
        cells[name] = {
            "type": cell.get("type", "?"),
            "at": (int(match.group(1)), int(match.group(2))),
            "connections": cell.get("connections", {}),
            "directions": cell.get("port_directions", {}),
        }
    if not cells:
        raise FiguresError("no cell carries a placement (NEXTPNR_BEL), the design is not placed")
    if unplaced:
        raise FiguresError(f"{len(unplaced)} of {len(top['cells'])} cells have no placement, for example {unplaced[0]}")
    return cells


def net_names(top):
    names = collections.defaultdict(list)
    for name, net in top.get("netnames", {}).items():
        for bit in net.get("bits", []):
            if isinstance(bit, int):
                names[bit].append(name)
    return names


def connectivity(cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["directions"].get(port) == "output":
                    drivers[bit] = (name, port)
                else:
                    loads[bit].append((name, port))
    return drivers, loads


def classify(cells, loads):
    compiled = [(index, [re.compile("^" + rx) for rx in group["cells"]], [re.compile("^" + rx) for rx in group["pins"]])
                for index, group in enumerate(GROUPS)]

    # name the registers, block RAMs and I/O cells by their instance path
    owner = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_COMB":
            continue
        plain = clean(name)
        for index, cell_rx, pin_rx in compiled:
            patterns = cell_rx if cell["type"] in LOGIC_TYPES else pin_rx if cell["type"] in IO_TYPES else []
            if any(rx.match(plain) for rx in patterns):
                owner[name] = index
                break

    # Give each LUT or carry cell the group of the registers it feeds. Synthesis
    # names a LUT after some net of its input cone, which can lie in another
    # instance, and the packer's own carry cells carry no instance at all.
    feeds = {}
    visiting = set()
    for root in cells:
        if cells[root]["type"] != "TRELLIS_COMB" or root in feeds:
            continue
        stack = [(root, False)]
        while stack:
            name, expanded = stack.pop()
            if name in feeds:
                continue
            outputs = [bit for port, bits in cells[name]["connections"].items()
                       if cells[name]["directions"].get(port) == "output" for bit in bits if isinstance(bit, int)]
            following = [load for bit in outputs for load, _ in loads.get(bit, [])]
            pending = [load for load in following
                       if cells[load]["type"] == "TRELLIS_COMB" and load not in feeds and load not in visiting]
            if pending and not expanded:
                visiting.add(name)
                stack.append((name, True))
                stack.extend((load, False) for load in pending)
                continue
            tally = collections.Counter()
            for load in following:
                if cells[load]["type"] == "TRELLIS_COMB":
                    tally.update(feeds.get(load, {}))
                else:
                    tally[owner.get(load, -1)] += 1
            feeds[name] = tally
            visiting.discard(name)
    for name, tally in feeds.items():
        best = max(tally, key=lambda index: (tally[index], -index), default=-1)
        if best >= 0:
            owner[name] = best
    return owner


def clock_of(cell, names):
    bits = cell["connections"].get("CLK", [])
    if not bits or not isinstance(bits[0], int):
        return None
    aliases = sorted(names.get(bits[0], []), key=lambda name: not name.startswith("$glbnet$"))
    return re.sub(r"^\$glbnet\$", "", aliases[0]) if aliases else None


def box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return [min(xs), min(ys), max(xs), max(ys)]


# box around the middle share of the cells, in x and in y separately
def spread(points, share=0.9):
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    low = int((1 - share) / 2 * (len(points) - 1))
    high = len(points) - 1 - low
    return [xs[low], ys[low], xs[high], ys[high]]


def centroid(points):
    return [round(sum(x for x, _ in points) / len(points), 1), round(sum(y for _, y in points) / len(points), 1)]


# columns between a strip's inner edge and the farthest of the points
def reach_past(points, left, limits):
    left_last, right_first = limits
    reach = (max(x for x, _ in points) - left_last) if left else (right_first - min(x for x, _ in points))
    return max(reach, 0)


def group_figures(index, members, cells, names, limits):
    group = GROUPS[index]
    logic = [name for name in members if cells[name]["type"] in LOGIC_TYPES]
    pins = [name for name in members if cells[name]["type"] in IO_TYPES]
    if not logic:
        raise FiguresError(f"group '{group['name']}' matches no logic cell")
    if group["pins"] and not pins:
        raise FiguresError(f"group '{group['name']}' matches no I/O cell")
    points = [cells[name]["at"] for name in logic]
    figures = {
        "name": group["name"],
        "cells": len(logic),
        "box": box(points),
        "box_90": spread(points),
        "centroid": centroid(points),
        "pins": len(pins),
    }
    if pins:
        pin_tiles = sorted({cells[name]["at"] for name in pins})
        distances = [min(manhattan(point, tile) for tile in pin_tiles) for point in points]
        figures["pin_distance_median"] = median(distances)
        figures["pin_distance_worst"] = max(distances)

    if "tap" in group:
        left_last, right_first = limits
        left = group["tap"] < 4
        figures["side"] = "left" if left else "right"
        inside = [point for point in points if (point[0] <= left_last if left else point[0] >= right_first)]
        figures["in_strip"] = len(inside)
        figures["strip_share"] = round(len(inside) / len(points), 4)
        core_area = [point for point in points if left_last < point[0] < right_first]
        figures["in_core_area"] = len(core_area)
        figures["reach"] = reach_past(points, left, limits)

        # split the flip-flops by clock, the rest of a tap reads its FIFO on core_clk
        receive = f"rx_clk[{group['tap']}]"
        flops = collections.defaultdict(list)
        for name in logic:
            if cells[name]["type"] == "TRELLIS_FF":
                flops[clock_of(cells[name], names)].append(cells[name]["at"])
        if not flops.get(receive):
            raise FiguresError(f"group '{group['name']}' has no flip-flop on {receive}")
        for label, clock in (("receive_flops", receive), ("core_flops", "core_clk")):
            at = flops.get(clock, [])
            figures[label] = len(at)
            figures[label + "_in_core_area"] = sum(1 for x, _ in at if left_last < x < right_first)
        figures["receive_flop_reach"] = reach_past(flops[receive], left, limits)
        figures["other_flops"] = sum(len(at) for clock, at in flops.items() if clock not in (receive, "core_clk"))
    return figures


def sram_figures(index, members, cells, drivers, loads):
    group = GROUPS[index]
    pins = [name for name in members if cells[name]["type"] in IO_TYPES]
    command = []
    capture = []
    for pin in pins:
        cell = cells[pin]
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["directions"].get(port) == "output":
                    for load, _ in loads.get(bit, []):
                        if cells[load]["type"] in LOGIC_TYPES:
                            capture.append((manhattan(cells[load]["at"], cell["at"]), load, pin))
                elif bit in drivers:
                    driver = drivers[bit][0]
                    if cells[driver]["type"] == "TRELLIS_FF":
                        command.append((manhattan(cells[driver]["at"], cell["at"]), driver, pin))
    if not command or not capture:
        raise FiguresError(f"group '{group['name']}': no SRAM command register or capture load found at its pins")
    result = {"name": group["name"]}
    for label, links in (("command", command), ("capture", capture)):
        worst = max(links)
        result[label] = {
            "links": len(links),
            "median": median([distance for distance, _, _ in links]),
            "worst": worst[0],
            "worst_cell": worst[1],
            "worst_pin": worst[2],
            "beyond_8": sum(1 for distance, _, _ in links if distance > 8),
        }
    return result


CRITICAL = "Info: Critical path report for clock '$glbnet$core_clk'"
STEP = re.compile(r"^Info:\s+(clk-to-q|logic|routing|setup)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(Source|Net)\s+(\S+)(.*)$")
HOP = re.compile(r"^\s+\((\d+),(\d+)\) -> \((\d+),(\d+)\)$")
SINK = re.compile(r"^Info:\s+Sink\s+(\S+)$")
TOTAL = re.compile(r"^Info:\s+(\d+\.\d+) ns logic, (\d+\.\d+) ns routing$")


def cell_of(pin):
    return pin.rsplit(".", 1)[0]


def critical_path(path, cells, owner):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        raise FiguresError(f"cannot read {path}: {error.strerror}")
    starts = [number for number, line in enumerate(lines) if line.startswith(CRITICAL)]
    if not starts:
        raise FiguresError(f"{path}: no critical path report for core_clk")
    number = starts[-1] + 1
    if number >= len(lines) or not re.match(r"^Info:\s+type\s+curr\s+total\s+name$", lines[number]):
        raise FiguresError(f"{path} line {number + 1}: cannot parse '{lines[number] if number < len(lines) else ''}'")

    def group_name(cell):
        if cell not in cells:
            raise FiguresError(f"{path}: cell {cell} of the critical path is not in the routed design")
        return GROUPS[owner[cell]]["name"] if cell in owner else "other"

    hops = []
    source = None
    pending = None
    in_files = False
    total = None
    for number in range(number + 1, len(lines)):
        line = lines[number]
        step = STEP.match(line)
        sink = SINK.match(line)
        if step:
            in_files = False
            kind, delay, name, rest = step.group(1), float(step.group(2)), step.group(5), step.group(6)
            if kind == "routing":
                hop = HOP.match(rest)
                if not hop:
                    raise FiguresError(f"{path} line {number + 1}: cannot parse '{line}'")
                start, end = (int(hop.group(1)), int(hop.group(2))), (int(hop.group(3)), int(hop.group(4)))
                pending = {"net": name, "delay": delay, "from": source, "distance": manhattan(start, end)}
            elif rest.strip():
                raise FiguresError(f"{path} line {number + 1}: cannot parse '{line}'")
            else:
                source = cell_of(name)
        elif sink:
            if pending is None:
                raise FiguresError(f"{path} line {number + 1}: sink without a net")
            pending["to"] = cell_of(sink.group(1))
            hops.append(pending)
            pending = None
        elif re.match(r"^Info:\s+Defined in:$", line):
            in_files = True
        elif in_files and re.match(r"^Info:\s{20,}\S+$", line):
            continue
        elif TOTAL.match(line):
            total = [float(TOTAL.match(line).group(1)), float(TOTAL.match(line).group(2))]
            break
        else:
            raise FiguresError(f"{path} line {number + 1}: cannot parse '{line}'")
    if total is None or not hops or pending is not None:
        raise FiguresError(f"{path}: the core_clk critical path report ends early")

    for hop in hops:
        hop["from_group"] = group_name(hop["from"])
        hop["to_group"] = group_name(hop["to"])
    between = [hop for hop in hops if hop["from_group"] != hop["to_group"]]
    return {
        "logic_ns": total[0],
        "routing_ns": total[1],
        "start": hops[0]["from"],
        "end": hops[-1]["to"],
        "routing_between_groups_ns": round(sum(hop["delay"] for hop in between), 2),
        "routing_over_10_tiles_ns": round(sum(hop["delay"] for hop in hops if hop["distance"] > 10), 2),
        "hops": hops,
    }


def fmt_box(values):
    return f"({values[0]},{values[1]}) to ({values[2]},{values[3]})"


def fmt(value):
    if value is None:
        return "none"
    if isinstance(value, float) and value.is_integer():
        return str(int(value))
    return str(value)


def markdown(result):
    limits = result["strips"]
    lines = [f"Floorplan figures of `{result['design']}`. Left strip x <= {limits['left_last_x']}, "
             f"right strip x >= {limits['right_first_x']}, core area between them. The middle 90% box leaves out "
             "the outer 5% of the cells on each side, in x and in y separately. Distances are Manhattan, in tiles.",
             "", "Registers, block RAMs and I/O cells are grouped by their instance path, and a LUT or carry cell "
             "goes to the group of the registers it feeds. A tap's cells include its FIFO read side on core_clk. "
             "The merge row includes the liveness unit, the session row the histograms, each engine row its SRAM "
             "I/O cells and their registers, and the record path row the batcher.", ""]
    lines += ["| tap | side | cells | bounding box | middle 90% | centroid | in strip | in core area | "
              "reach past strip | receive flops in core area | receive flop reach | core_clk flops in core area | "
              "pin distance median / worst |",
              "|---|---|---|---|---|---|---|---|---|---|---|---|---|"]
    for row in result["taps"]:
        lines.append(f"| {row['name']} | {row['side']} | {row['cells']} | {fmt_box(row['box'])} | "
                     f"{fmt_box(row['box_90'])} | "
                     f"({row['centroid'][0]}, {row['centroid'][1]}) | {100 * row['strip_share']:.1f}% | "
                     f"{row['in_core_area']} | {row['reach']} | {row['receive_flops_in_core_area']} of "
                     f"{row['receive_flops']} | {row['receive_flop_reach']} | "
                     f"{row['core_flops_in_core_area']} of {row['core_flops']} | "
                     f"{fmt(row['pin_distance_median'])} / {row['pin_distance_worst']} |")
    lines += ["", "| unit | cells | bounding box | middle 90% | centroid | pins | pin distance median / worst |",
              "|---|---|---|---|---|---|---|"]
    for row in result["units"]:
        distance = (f"{fmt(row['pin_distance_median'])} / {row['pin_distance_worst']}"
                    if row["pins"] else "no pins")
        lines.append(f"| {row['name']} | {row['cells']} | {fmt_box(row['box'])} | {fmt_box(row['box_90'])} | "
                     f"({row['centroid'][0]}, {row['centroid'][1]}) | {row['pins']} | {distance} |")
    lines += ["", "Command registers are the flip-flops that drive an SRAM pin's I/O cell, capture loads the cells "
              "loaded by its input register.", "",
              "| engine | command registers | median | worst | over 8 tiles | capture loads | median | worst | "
              "over 8 tiles |", "|---|---|---|---|---|---|---|---|---|"]
    for row in result["sram"]:
        command, capture = row["command"], row["capture"]
        lines.append(f"| {row['name']} | {command['links']} | {fmt(command['median'])} | {command['worst']} | "
                     f"{command['beyond_8']} | {capture['links']} | {fmt(capture['median'])} | {capture['worst']} | "
                     f"{capture['beyond_8']} |")
    lines += ["", f"Tap cells in the core area: {result['tap_cells_in_core_area']}, of which "
              f"{result['receive_flops_in_core_area']} are receive-clock flip-flops. Logic cells in no group: "
              f"{result['ungrouped']} of {result['logic_cells']}."]
    path = result.get("critical_path")
    if path:
        lines += ["", f"Worst core_clk path from `{path['start']}` to `{path['end']}`: {path['logic_ns']} ns logic, "
                  f"{path['routing_ns']} ns routing, of which {path['routing_between_groups_ns']} ns between groups "
                  f"and {path['routing_over_10_tiles_ns']} ns on hops over 10 tiles.", "",
                  "| hop | from | to | tiles | ns |", "|---|---|---|---|---|"]
        for number, hop in enumerate(path["hops"], 1):
            if hop["delay"] > 0:
                lines.append(f"| {number} | {hop['from_group']} | {hop['to_group']} | {hop['distance']} | "
                             f"{hop['delay']:.2f} |")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("--left-last-x", type=int, default=22, help="last column of the left tap strip")
    parser.add_argument("--right-first-x", type=int, default=104, help="first column of the right tap strip")
    parser.add_argument("--log", help="nextpnr log of the same run, for its worst core_clk path")
    parser.add_argument("--markdown", help="write the tables here instead of printing them")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()
    if args.left_last_x >= args.right_first_x:
        print("floorplan_figures: the left strip must end before the right strip starts")
        return 1

    try:
        # read the placement
        print(f"floorplan_figures: reading {args.routed_json}", file=sys.stderr)
        top = load(args.routed_json)
        cells = read_placement(top)
        names = net_names(top)
        drivers, loads = connectivity(cells)
        owner = classify(cells, loads)

        # measure every group
        members = collections.defaultdict(list)
        for name, index in owner.items():
            members[index].append(name)
        limits = (args.left_last_x, args.right_first_x)
        rows = [group_figures(index, members[index], cells, names, limits) for index in range(len(GROUPS))]
        sram = [sram_figures(index, members[index], cells, drivers, loads)
                for index, group in enumerate(GROUPS) if group.get("sram")]
        logic_total = sum(1 for cell in cells.values() if cell["type"] in LOGIC_TYPES)
        grouped = sum(1 for name in owner if cells[name]["type"] in LOGIC_TYPES)
        result = {
            "design": args.routed_json,
            "strips": {"left_last_x": args.left_last_x, "right_first_x": args.right_first_x},
            "groups": [{"name": group["name"], "cells": group["cells"], "pins": group["pins"]} for group in GROUPS],
            "taps": [row for row in rows if "side" in row],
            "units": [row for row in rows if "side" not in row],
            "sram": sram,
            "tap_cells_in_core_area": sum(row["in_core_area"] for row in rows if "side" in row),
            "receive_flops_in_core_area": sum(row["receive_flops_in_core_area"] for row in rows if "side" in row),
            "logic_cells": logic_total,
            "ungrouped": logic_total - grouped,
        }
        if args.log:
            print(f"floorplan_figures: reading {args.log}", file=sys.stderr)
            result["critical_path"] = critical_path(args.log, cells, owner)
    except FiguresError as error:
        print(f"floorplan_figures: {error}")
        return 1

    text = markdown(result)
    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write(text)
    else:
        print(text, end="")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")
    worst = max(result["taps"], key=lambda row: row["receive_flop_reach"])
    print(f"floorplan_figures: {len(rows)} groups, {result['tap_cells_in_core_area']} tap cells and "
          f"{result['receive_flops_in_core_area']} receive flops in the core area, receive flops reach "
          f"{worst['receive_flop_reach']} columns past the strip ({worst['name']})", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
