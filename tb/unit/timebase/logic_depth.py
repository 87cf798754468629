#!/usr/bin/env python3
"""Count the logic levels in front of the flip-flops of one part of a synthesized unit.

The part is every always block of a source file that starts after a given
line of text. Yosys renames most nets, so the flip-flops are found by the
source position it keeps on each cell."""

import argparse
import json
import sys

# cells that start a path, and cells that add one level
SOURCES = {"TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4"}
LEVELS = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
FLOP_INPUTS = ("DI", "M", "CE", "LSR")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", required=True)
    parser.add_argument("--file", required=True, help="source file of the part")
    parser.add_argument("--after", required=True, help="text of the line after which the part starts")
    parser.add_argument("--limit", type=int, required=True)
    args = parser.parse_args()

    try:
        module = json.load(open(args.netlist))["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {args.top}: netlist not readable ({error})")
        print("0 passed, 1 failed")
        return 1

    # driver of every bit
    driver = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = (name, cell)

    depth_of = {}

    def depth(bit):
        if not isinstance(bit, int) or bit not in driver:
            return 0
        if bit in depth_of:
            return depth_of[bit]
        name, cell = driver[bit]
        if cell["type"] in SOURCES:
            result = 0
        elif cell["type"] in LEVELS:
            depth_of[bit] = 0
            inputs = [b for port, direction in cell["port_directions"].items()
                      if direction == "input" for b in cell["connections"][port]]
            result = 1 + max((depth(b) for b in inputs), default=0)
        else:
            print(f"      {args.top}: cell {name} of type {cell['type']} counted as a level")
            inputs = [b for port, direction in cell["port_directions"].items()
                      if direction == "input" for b in cell["connections"][port]]
            result = 1 + max((depth(b) for b in inputs), default=0)
        depth_of[bit] = result
        return result

    # first line of the part
    try:
        lines = open(args.file).read().splitlines()
    except OSError as error:
        print(f"FAIL  {args.top}: {error}")
        print("0 passed, 1 failed")
        return 1
    marks = [number for number, line in enumerate(lines, 1) if args.after in line]
    if len(marks) != 1:
        print(f"FAIL  {args.top}: '{args.after}' found {len(marks)} times in {args.file}")
        print("0 passed, 1 failed")
        return 1

    # worst depth in front of each always block of the part
    blocks = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        source = cell.get("attributes", {}).get("src", "").split("|")[0]
        path, _, position = source.rpartition(":")
        if not path.endswith(args.file) or not position.split(".")[0].isdigit():
            continue
        first = int(position.split(".")[0])
        if first <= marks[0]:
            continue
        worst = max((depth(bit) for port in FLOP_INPUTS for bit in cell["connections"].get(port, [])),
                    default=0)
        flops, deepest = blocks.get(first, (0, 0))
        blocks[first] = (flops + 1, max(deepest, worst))

    passed = 0
    failed = 0
    if not blocks:
        failed += 1
        print(f"FAIL  {args.top}: no flip-flop after line {marks[0]} of {args.file}")
    for first, (flops, deepest) in sorted(blocks.items()):
        verdict = "PASS" if deepest <= args.limit else "FAIL"
        if deepest <= args.limit:
            passed += 1
        else:
            failed += 1
        print(f"{verdict}  {args.top} block at line {first}: {deepest} logic levels in front of "
              f"{flops} flip-flops, limit {args.limit}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
