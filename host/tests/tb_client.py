#!/usr/bin/env python3
# hoga against the RTL through the top-level testbench's UDP bridge
import argparse
import os
import re
import socket
import subprocess
import sys
import tempfile
import threading
import time

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
sys.path.insert(0, here)
from test_flash import bitstream  # noqa: E402

HOGA = os.path.join(root, "host", "hoga")
SESSIONS_ID = 0x4F470000


class Harness:
    """The harness with its bridge, its output copied to a log as it runs."""

    def __init__(self, command, log):
        self.log = open(log, "w")
        self.lines = []
        self.port = None
        self.ready = threading.Event()
        self.process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        self.reader = threading.Thread(target=self.read, daemon=True)
        self.reader.start()

    def read(self):
        for line in self.process.stdout:
            self.log.write(line)
            self.log.flush()
            self.lines.append(line.rstrip("\n"))
            found = re.match(r"bridge: listening on 127\.0\.0\.1:(\d+)", line)
            if found:
                self.port = int(found.group(1))
            if line.startswith("bridge: ready"):
                self.ready.set()
        self.ready.set()

    def end(self, limit):
        with socket.socket(socket.AF_INET, socket.SOCK_DGRAM) as sender:
            sender.sendto(b"END", ("127.0.0.1", self.port))
        try:
            return self.process.wait(limit)
        except subprocess.TimeoutExpired:
            self.process.kill()
            self.process.wait()
            return None
        finally:
            self.reader.join(5)
            self.log.close()

    def stop(self):
        if self.process.poll() is None:
            self.process.kill()
            self.process.wait()
        self.reader.join(5)
        if not self.log.closed:
            self.log.close()


class Session:
    def __init__(self, harness, timeout):
        self.harness = harness
        self.timeout = timeout
        self.failures = []
        self.steps = 0

    def hoga(self, *arguments, expect=0, want=(), limit=600):
        """One hoga command, its exit code and the lines that its output must hold."""
        command = [sys.executable, HOGA, "--appliance", "127.0.0.1", "--register-port", str(self.harness.port),
                   "--timeout", str(self.timeout), "--retries", "3", *arguments]
        started = time.monotonic()
        result = subprocess.run(command, capture_output=True, text=True, timeout=limit)
        output = result.stdout + result.stderr
        self.steps += 1
        problems = []
        if result.returncode != expect:
            problems.append(f"exit {result.returncode}, expected {expect}")
        for pattern in want:
            if not re.search(pattern, output, re.MULTILINE):
                problems.append(f"no line matches {pattern!r}")
        label = "hoga " + " ".join(arguments)
        state = "FAIL" if problems else "ok"
        print(f"tb-client: {state} {label} (exit {result.returncode}, {time.monotonic() - started:.1f} s)")
        for line in output.splitlines():
            print(f"    {line}")
        for problem in problems:
            print(f"  {problem}")
            self.failures.append(f"{label}: {problem}")
        sys.stdout.flush()
        return output


def main():
    parser = argparse.ArgumentParser(description="hoga against the RTL through the testbench's UDP bridge")
    parser.add_argument("--harness", default=os.path.join(root, "build", "tb_host", "obj", "tb_harness"))
    parser.add_argument("--case", default=os.path.join(root, "tests", "cases", "top", "client", "hoga_session.case"))
    parser.add_argument("--sessions", type=int, default=int(os.environ.get("SESSIONS", "560")))
    parser.add_argument("--log", default=os.path.join(root, "build", "tb_host", "logs", "hoga_session.log"))
    parser.add_argument("--drop", type=int, nargs=2, default=[2, 5], metavar=("PAGE", "REQUEST"),
                        help="the bridge drops the answer to this request of this page program (default 2 5)")
    parser.add_argument("--timeout", type=float, default=20.0,
                        help="hoga --timeout in wall seconds, for the simulation's speed on a loaded machine (default 20)")
    args = parser.parse_args()

    started = time.monotonic()
    if not os.access(args.harness, os.X_OK):
        print(f"tb-client: FAIL the harness {args.harness} is not built (tb/top/run.sh builds it)")
        return 1
    os.makedirs(os.path.dirname(args.log), exist_ok=True)

    # a small image: a page of FF, then two pages of bitstream
    folder = tempfile.TemporaryDirectory()
    image = os.path.join(folder.name, "update.bit")
    with open(image, "wb") as handle:
        handle.write(bitstream(11, 420))

    # The answer to the fifth request of the second page program is dropped by the bridge.
    harness = Harness([args.harness, "--case", args.case, "--sessions", str(args.sessions), "--bridge",
                       "--bridge-drop", str(args.drop[0]), str(args.drop[1])], args.log)
    try:
        if not harness.ready.wait(600) or harness.port is None or harness.process.poll() is not None:
            print(f"tb-client: FAIL the harness did not reach its bridge, see {args.log}")
            return 1
        print(f"tb-client: harness bridged on 127.0.0.1:{harness.port} after {time.monotonic() - started:.0f} s, "
              f"log {args.log}")
        session = Session(harness, args.timeout)
        identity = rf"ID 0x{SESSIONS_ID | args.sessions:08X} \({args.sessions} sessions\)"

        # status and counters
        session.hoga("status", want=[identity, r"^\s+time_locked\s+0$", r"^taps:$", r"^gateways:$", r"^records:$"])
        session.hoga("read", "frames", want=[r"^frames\[0\]\s+0x000101\s+0x[0-9A-F]{8} [1-9]\d*$",
                                             r"^frames\[1\]\s+0x000111\s+0x00000001 1$",
                                             r"^frames\[2\]\s+0x000121\s+0x00000000 0$"])

        # a core reset, then MDIO on the left bus (PHY 2, register 2 reads 0x0141 in the PHY model)
        session.hoga("reset", "core", want=[r"^DOMAIN_RESET 0x00000001 written"])
        session.hoga("mdio-read", "--bus", "left", "--phy", "2", "--register", "2",
                     want=[r"^MDIO bus left PHY 2 register 2: 0x0141$"])

        # A block erase at the golden boundary: write enable, then 0xD8 and 0x800000. The programmer
        # refuses it after the fourth byte and sets FLASH_STATUS bit 0.
        for value in ("0x006", "0x1D8", "0x180", "0x100", "0x000"):
            session.hoga("write", "FLASH_DATA", value, want=[r"written"])
        session.hoga("read", "FLASH_STATUS", want=[r"^FLASH_STATUS\s+0x000041\s+0x00000001 1\s+\(refused 1\)$"])

        # the update stops on the dropped answer, and the update started again verifies and reboots
        session.hoga("flash-update", image, expect=4,
                     want=[r"^flash: update stopped while programming the page at 0x000200:",
                           r"was lost; it was not sent again"])
        session.hoga("flash-update", image, "--reboot-wait", "120",
                     want=[r"^flash: programming 2 page\(s\) up to 0x000300$", r"^flash: 768 bytes verified",
                           r"^reboot: REBOOT written", r"^reboot: answering again: " + identity,
                           r"BUILD is the same as before the reboot"])

        # after the reboot every register starts from its reset value
        session.hoga("read", "frames[1]", "FLASH_STATUS", want=[r"^frames\[1\]\s+0x000111\s+0x00000000 0$",
                                                                r"^FLASH_STATUS\s+0x000041\s+0x00000000 0"])

        status = harness.end(900)
        text = "\n".join(harness.lines)
        if status is None:
            session.failures.append("the harness did not end within 900 s of the session's end")
        elif status != 0 or not re.search(r"^PASS hoga_session$", text, re.MULTILINE):
            errors = [line for line in harness.lines if line.startswith("  ERROR") or line.startswith("FAIL")]
            session.failures.append(f"the harness exited {status}: {errors[:5]}")
        if not re.search(r"^bridge: answer to tag 0x[0-9A-F]+ dropped at .* request 5 of page program 2$", text,
                         re.MULTILINE):
            session.failures.append("the bridge log has no dropped answer inside page program 2")
        for line in harness.lines:
            if line.startswith("bridge:") or line.startswith("  reboot_n") or line.startswith("  flash model"):
                print(f"    {line}")
    finally:
        harness.stop()
        folder.cleanup()

    elapsed = time.monotonic() - started
    if session.failures:
        print(f"tb-client: FAIL {len(session.failures)} problem(s) in {elapsed:.0f} s")
        for failure in session.failures:
            print(f"  {failure}")
        return 1
    print(f"tb-client: PASS hoga_session, {session.steps} hoga commands in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
