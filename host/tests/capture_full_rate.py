#!/usr/bin/env python3
# Capture at the full batch rate on the loopback interface
import argparse
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from capture_run import CaptureProcess  # noqa: E402
from replay import FULL_RATE, replay  # noqa: E402


def run(label, receive_buffer, seconds, rate, expect_drops, queued=False):
    count = int(rate * seconds)
    skipped = count // 2
    with tempfile.TemporaryDirectory() as directory:
        capture = CaptureProcess(os.path.join(directory, "full.cap"), receive_buffer, idle=2.0, limit=seconds + 60)
        print(f"capture_full_rate: {label}: {capture.listening}")

        # a queued run stops the capture while the replay fills its buffer, to measure how fast it reads
        if queued:
            capture.pause()
        try:
            sent, elapsed = replay(capture.port, count, rate=0 if queued else rate, skip={skipped},
                                   log=lambda line: print(f"capture_full_rate: {label}: {line}"))
        finally:
            if queued:
                capture.resume()
        figures = capture.finish()
    for line in capture.output.splitlines()[1:]:
        print(f"capture_full_rate: {label}: {line}")
    failures = []
    if figures["datagrams"] + figures["drops"] != sent:
        failures.append(f"{figures['datagrams']} captured and {figures['drops']} host drops do not add up to "
                        f"{sent} sent")
    if figures["missing"] != figures["drops"] + 1:
        failures.append(f"{figures['missing']} missing batches, expected the {figures['drops']} host drops and "
                        "the one left out")
    if figures["before_socket"] != 1:
        failures.append(f"{figures['before_socket']} batches lost before the socket, expected the one left out")
    if expect_drops and not figures["drops"]:
        failures.append("no host drop with the small receive buffer")
    for failure in failures:
        print(f"capture_full_rate: {label}: FAILED, {failure}")
    return not failures, sent / elapsed, figures


def main():
    parser = argparse.ArgumentParser(description="Capture test at the full batch rate on the loopback interface")
    parser.add_argument("--seconds", type=float, default=2.0)
    parser.add_argument("--rate", type=float, default=FULL_RATE)
    args = parser.parse_args()
    results = [run("small buffer", 65536, args.seconds, args.rate, expect_drops=True),
               run("large buffer", 64 << 20, args.seconds, args.rate, expect_drops=False),
               run("queued", 64 << 20, 50000 / args.rate, args.rate, expect_drops=False, queued=True)]
    passed = sum(1 for result in results if result[0])
    print(f"capture_full_rate: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
