#!/usr/bin/env python3
"""Table of every clock over several place-and-route runs, from their summaries"""
import re
import sys


def clocks_of(path):
    clocks = {}
    for line in open(path):
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
        if len(cells) == 7 and re.match(r"^[\d.]+$", cells[4]) and cells[0].startswith("$glbnet$"):
            clocks[cells[0].replace("$glbnet$", "")] = (cells[2], cells[4], cells[5], cells[6])
    return clocks


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        print("usage: run_table.py LABEL SUMMARY [LABEL SUMMARY ...]")
        return 2
    labels = sys.argv[1::2]
    runs = []
    for path in sys.argv[2::2]:
        clocks = clocks_of(path)
        if not clocks:
            print(f"run_table: no clock rows in {path}")
            return 1
        runs.append(clocks)
    names = sorted(set().union(*runs), key=lambda name: (not name.startswith("core"), not name.startswith("stamp"), name))
    print("| clock | target MHz | " + " | ".join(labels) + " |")
    print("|---|---|" + "---|" * len(labels))
    for name in names:
        target = next(run[name][0] for run in runs if name in run)
        cells = []
        for run in runs:
            if name not in run:
                cells.append("missing")
                continue
            _, achieved, setup, hold = run[name]
            cells.append(achieved + ("" if setup == "met" else ", not met") + ("" if hold == "no violation" else ", hold " + hold))
        print(f"| {name} | {target} | " + " | ".join(cells) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
