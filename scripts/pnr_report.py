#!/usr/bin/env python3
"""Summary of one place-and-route run"""
import argparse
import json
import os
import re
import sys

TARGETS = [
    (r"exp_rx_clk|exp_rxc", "export receive", 125.0),
    (r"rx_clk|tap_rxc", "tap receive", 125.0),
    (r"stamp_clk", "stamp", 125.0),
    (r"txc_clk", "export transmit clock", 125.0),
    (r"core_clk", "core", 75.0),
    (r"mgmt_clk", "management", 25.0),
    (r"clk25", "oscillator", 25.0),
]
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA", "TRELLIS_RAMW"]


def target_of(clock):
    for pattern, name, mhz in TARGETS:
        if re.search(pattern, clock):
            return name, mhz
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir")
    parser.add_argument("--seed", default="?")
    parser.add_argument("--sessions", default="512")
    args = parser.parse_args()

    log_path = os.path.join(args.run_dir, "nextpnr.log")
    report_path = os.path.join(args.run_dir, "report.json")
    problems = []
    if not os.path.exists(log_path):
        print(f"pnr_report: {log_path} is missing")
        return 1
    log = open(log_path, errors="replace").read()

    print(f"# Place and route, seed {args.seed}, {args.sessions} sessions\n")
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    if errors:
        print("## Errors\n")
        for line in errors[:10]:
            print(f"    {line}")
        print()

    report = None
    if os.path.exists(report_path):
        report = json.load(open(report_path))
    else:
        problems.append("report.json is missing, so utilisation and paths come from the log only")

    # utilisation
    print("## Utilisation\n")
    print("| resource | used | available | share |\n|---|---|---|---|")
    if report:
        for name in RESOURCES:
            entry = report["utilization"].get(name)
            if entry:
                share = 100.0 * entry["used"] / entry["available"] if entry["available"] else 0.0
                print(f"| {name} | {entry['used']} | {entry['available']} | {share:.1f}% |")
    else:
        for match in re.finditer(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", log):
            print(f"| {match.group(1)} | {match.group(2)} | {match.group(3)} | {match.group(4)}% |")
    print()

    # the routed analysis is the one after "Routing complete."
    routed_at = log.rfind("Routing complete.")
    if routed_at < 0:
        problems.append("no 'Routing complete.' line: the design was not routed, so no routed timing exists")
        routed_at = len(log)
    if "Program finished normally." not in log[routed_at:]:
        problems.append("no 'Program finished normally.' after routing: nextpnr stopped early")
    routed = log[routed_at:]

    frequency = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
    clocks_seen = {match.group(1) for match in frequency.finditer(log)}
    fmax = {}
    for match in frequency.finditer(routed):
        fmax[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
    if not clocks_seen:
        problems.append("no 'Max frequency' line in the log: timing was not analysed")
    for clock in sorted(clocks_seen - set(fmax)):
        problems.append(f"clock {clock} has no routed 'Max frequency' line")

    # hold: nextpnr prints a count and one line per failing path only when it finds a violation
    hold_lines = [line for line in routed.splitlines() if "Hold/min time violation" in line]
    hold_count = sum(int(count) for count in re.findall(r"(\d+) Hold/min time violations", routed))
    hold_by_clock = {}
    for line in hold_lines:
        named = re.search(r"violation for (?:clock|path) '([^']+)'", line)
        if named:
            hold_by_clock[named.group(1)] = hold_by_clock.get(named.group(1), 0) + 1
    if hold_lines and not hold_count:
        hold_count = len(hold_lines)

    print("## Clocks\n")
    print("| clock | domain | target MHz | constraint MHz | achieved MHz | setup | hold |\n|---|---|---|---|---|---|---|")
    failed = 0
    for clock, (achieved, constraint, verdict) in sorted(fmax.items()):
        domain, target = target_of(clock)
        result = "met" if achieved >= (target or constraint) else "NOT MET"
        if result != "met":
            failed += 1
        hold = "no violation" if not hold_lines else (f"{hold_by_clock[clock]} violations" if clock in hold_by_clock else "see below")
        print(f"| {clock} | {domain or '?'} | {target or '?'} | {constraint:.2f} | {achieved:.2f} | {result} | {hold} |")
    print()

    print("## Hold\n")
    print("nextpnr's routed timing analysis checks the hold arc of every register input in each clock's own domain,"
          " and prints a count and each failing path only when it finds a violation. The hold column above is"
          " therefore read from the routed analysis, which the log shows for every clock in the table. Crossings"
          " between unrelated clocks have no hold relation and are bounded by the crossing check, and the pad"
          " timing of the SRAM and RGMII interfaces is outside nextpnr's analysis (see the I/O budgets).\n")
    if hold_lines:
        failed += 1
        print(f"nextpnr reported {hold_count} hold/min time violations after routing:\n")
        for line in hold_lines[:10]:
            print(f"    {line.strip()}")
        print()
    elif fmax:
        print("nextpnr reported no hold/min time violation after routing.\n")

    # worst paths
    if report and report.get("critical_paths"):
        print("## Worst paths\n")
        for path in report["critical_paths"]:
            steps = path["path"]
            total = sum(step["delay"] for step in steps)
            start = steps[0]["from"]["cell"] if steps else "?"
            end = steps[-1]["to"]["cell"] if steps else "?"
            print(f"- {path['from']} -> {path['to']}: {total:.2f} ns, {len(steps)} steps, from {start} to {end}")
        print()

    if problems:
        print("## Not checked\n")
        for line in problems:
            print(f"- {line}")
        print()
    print(f"clocks not met: {failed}")
    return 0 if (failed == 0 and not problems and not errors) else 2


if __name__ == "__main__":
    sys.exit(main())
