#!/usr/bin/env python3
# Decoder against the top-level testbench's expected records
import argparse
import json
import os
import re
import shutil
import struct
import subprocess
import sys
import tempfile

here = os.path.dirname(os.path.abspath(__file__))
hoga = os.path.join(os.path.dirname(here), "hoga")

LOW27 = (1 << 27) - 1
MASK48 = (1 << 48) - 1
TOLERANCE = 2
RECORD_PORT = 20295
PLANTED_TICKS = 3
KEYS = ("record", "batch", "index", "type", "source", "unchecked", "from_probe", "time", "time_or", "time_from",
        "time_to")
SOURCES = ("model", "comparator", "raise", "testbench")
TYPES = ("order", "exception", "event", "loss", "summary")


def wrapped(difference, bits):
    difference &= (1 << bits) - 1
    return difference - (1 << bits) if difference >> (bits - 1) else difference


def decode(pcap):
    """hoga decode of the capture: its records by (batch, index), its summary and exit code."""
    result = subprocess.run([sys.executable, hoga, "decode", pcap, "--format", "jsonl"], capture_output=True,
                            text=True)
    records = {}
    for line in result.stdout.splitlines():
        record = json.loads(line)
        records[(record["batch"], record["index"])] = record
    return records, result.stderr, result.returncode


def compare(pcap, expected_path, minimum_across=0, show=10):
    """Every difference between the decoder's records and the expected ones, as text."""
    problems = []
    decoded, summary, code = decode(pcap)
    if code != 0:
        problems.append(f"hoga decode exited {code}: {summary.strip().splitlines()[-1] if summary.strip() else ''}")
    expected = []
    with open(expected_path) as handle:
        for number, line in enumerate(handle, 1):
            try:
                expected.append(json.loads(line))
            except ValueError as error:
                problems.append(f"{expected_path}:{number}: not a JSON line: {error}")
    if not expected:
        problems.append(f"{expected_path}: no expected records")

    counts = {(kind, source): 0 for kind in TYPES for source in SOURCES}
    unchecked = 0
    probed = 0
    either = 0
    worst = 0
    seen = set()
    for want in expected:
        key = (want["batch"], want["index"])
        where = f"record {want['record']} (batch {want['batch']}, index {want['index']}, {want['type']})"
        seen.add(key)
        got = decoded.get(key)
        if got is None:
            problems.append(f"{where}: not in the decoder's output")
            continue
        if (want["type"], want["source"]) not in counts:
            problems.append(f"{where}: the comparator has no expectation for it")
            continue
        counts[(want["type"], want["source"])] += 1
        probed += len(want.get("from_probe", []))
        if got["type"] != want["type"]:
            problems.append(f"{where}: decoded as a {got['type']} record")
            continue
        fields = [name for name in want if name not in KEYS]
        for name in got:
            if name not in fields and name not in ("batch", "index", "type", "time"):
                problems.append(f"{where}: decoded field {name} has no expected value")
        for name in fields:
            if name in want["unchecked"]:
                unchecked += 1
                continue
            if name not in got:
                problems.append(f"{where}: {name} missing from the decoder's output")
            elif name == "time_low":
                skew = wrapped(got[name] - want[name], 27)
                worst = max(worst, abs(skew))
                if abs(skew) > TOLERANCE:
                    problems.append(f"{where}: time_low {got[name]}, expected {want[name]} (difference {skew} ticks)")
            elif name == "argument" and want.get("event") == "TIME_LOCKED":
                # the first-lock step, a time in ticks
                if not isinstance(got[name], int) or abs(got[name] - want[name]) > TOLERANCE:
                    problems.append(f"{where}: argument {got[name]!r}, expected the step {want[name]} ±{TOLERANCE}")
            elif got[name] != want[name]:
                problems.append(f"{where}: {name} {got[name]!r}, expected {want[name]!r}")

        # the full time, exact to the tolerance or inside the comparator's window
        time = got.get("time")
        if time is None:
            problems.append(f"{where}: the decoder left the time empty")
            continue
        if "time_low" in got and time & LOW27 != got["time_low"]:
            problems.append(f"{where}: time {time} does not end in its time_low {got['time_low']}")
        if want["time"] is not None:
            # a record written just after the first-lock step may carry either conversion
            choices = [want["time"]] + ([want["time_or"]] if "time_or" in want else [])
            either += len(choices) > 1
            skew = min((wrapped(time - choice, 48) for choice in choices), key=abs)
            worst = max(worst, abs(skew))
            if abs(skew) > TOLERANCE:
                problems.append(f"{where}: time {time}, expected {' or '.join(map(str, choices))} "
                                f"(difference {skew} ticks)")
        elif not want["time_from"] - TOLERANCE <= time <= want["time_to"] + TOLERANCE:
            problems.append(f"{where}: time {time} outside {want['time_from']} to {want['time_to']}")
    for key in sorted(set(decoded) - seen):
        problems.append(f"batch {key[0]}, index {key[1]}: decoded but not expected")

    # records that the decoder extended against the header time less the first-lock step
    found = re.search(r"time extension across the first lock: (\d+) record", summary)
    across = int(found.group(1)) if found else 0
    if across < minimum_across:
        problems.append(f"{across} record(s) extended across the first lock, the case must give at least "
                        f"{minimum_across}")
    total = sum(counts.values())
    kinds = ", ".join(f"{kind} {source} {count}" for (kind, source), count in counts.items() if count)
    report = (f"{len(decoded)} records decoded, {total} compared ({kinds}), {unchecked} field(s) the comparator "
              f"leaves open, {probed} event argument(s) from the probed raise, {either} event time(s) with either "
              f"conversion, largest time difference {worst} ticks, {across} record(s) extended across the first lock")
    return problems, report, counts


def plant(pcap, path, record_type, change):
    """A copy of the capture with the first record of a type changed in place."""
    shutil.copyfile(pcap, path)
    with open(path, "r+b") as handle:
        data = bytearray(handle.read())
        position = 24
        while position + 16 <= len(data):
            length = struct.unpack_from("<I", data, position + 8)[0]
            frame = position + 16
            udp = frame + 14 + (data[frame + 14] & 0xF) * 4
            if (data[frame + 12:frame + 14] == b"\x08\x00" and data[frame + 23] == 17
                    and struct.unpack_from(">H", data, udp + 2)[0] == RECORD_PORT):
                payload = udp + 8
                count = data[payload + 3]
                for index in range(count):
                    record = payload + 16 + 16 * index
                    if data[record] >> 4 == record_type:
                        data[record:record + 16] = change(bytes(data[record:record + 16]))
                        handle.seek(0)
                        handle.write(data)
                        sequence = struct.unpack_from(">I", data, payload + 4)[0]
                        return sequence, index
            position = frame + length
    raise SystemExit(f"compare: no record of type {record_type} in {pcap} to plant a change in")


def session_bit(record):
    """Bit 102 of an order record, bit 0 of its session, flipped."""
    value = int.from_bytes(record, "big") ^ (1 << 102)
    return value.to_bytes(16, "big")


def event_later(record):
    """The time of an event record, bits 111 to 64, three ticks later."""
    value = int.from_bytes(record, "big")
    time = ((value >> 64) + PLANTED_TICKS) & MASK48
    value = (value & ~(MASK48 << 64)) | (time << 64)
    return value.to_bytes(16, "big")


def planted(case, folder, record_type, change, field):
    """The comparison of a changed copy of the capture must give exactly one difference, in that field."""
    with tempfile.TemporaryDirectory() as scratch:
        copy = os.path.join(scratch, f"{case}-planted.pcap")
        sequence, index = plant(os.path.join(folder, f"{case}.pcap"), copy, record_type, change)
        expected = os.path.join(folder, f"{case}.expected.jsonl")
        problems, _, _ = compare(copy, expected)
    with open(expected) as handle:
        sources = [line["source"] for line in map(json.loads, handle)
                   if (line["batch"], line["index"]) == (sequence, index)]
    named = [problem for problem in problems if f"(batch {sequence}, index {index}," in problem and
             f": {field} " in problem]
    if named and len(problems) == 1:
        print(f"compare: PASS planted change in {case} (batch {sequence}, record {index}, expected from "
              f"{sources[0] if sources else 'nothing'}) fails: {named[0]}")
        return 0
    print(f"compare: FAIL planted change in {case} (batch {sequence}, record {index}) gave "
          f"{len(problems)} difference(s): {problems[:3]}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="hoga decode of top-level captures against the expected records")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--folder", default="build/tb/capture", help="capture folder of tb/top/run.sh --capture")
    parser.add_argument("--across", action="append", default=[], metavar="CASE",
                        help="a case that must give records extended across the first lock")
    parser.add_argument("--plant", metavar="CASE", help="flip a field in one record of this case's capture, "
                                                        "which must then fail")
    parser.add_argument("--plant-event", metavar="CASE", help="move the first event record of this case's capture "
                                                              f"{PLANTED_TICKS} ticks later, which must then fail")
    args = parser.parse_args()

    failed = 0
    totals = {}
    for case in args.cases:
        pcap = os.path.join(args.folder, f"{case}.pcap")
        expected = os.path.join(args.folder, f"{case}.expected.jsonl")
        if not os.path.exists(pcap) or not os.path.exists(expected):
            print(f"compare: FAIL {case}: {pcap} or {expected} is missing")
            failed += 1
            continue
        problems, report, counts = compare(pcap, expected, 1 if case in args.across else 0)
        for key, count in counts.items():
            totals[key] = totals.get(key, 0) + count
        if problems:
            failed += 1
            print(f"compare: FAIL {case}: {report}")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  and {len(problems) - 20} more")
        else:
            print(f"compare: PASS {case}: {report}")

    print("compare: records compared by type and source: " +
          ", ".join(f"{kind} {source} {totals[(kind, source)]}" for kind in TYPES for source in SOURCES
                    if totals.get((kind, source))))

    # the same comparison must fail on a changed record
    if args.plant:
        failed += planted(args.plant, args.folder, 1, session_bit, "session")
    if args.plant_event:
        failed += planted(args.plant_event, args.folder, 3, event_later, "time")

    checks = len(args.cases) + (1 if args.plant else 0) + (1 if args.plant_event else 0)
    print(f"compare: {checks - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
