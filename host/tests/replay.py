#!/usr/bin/env python3
# Batch replay onto the loopback interface
import argparse
import os
import socket
import struct
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from heifer_oga_host import records  # noqa: E402

FULL_RATE = 67600


def template(count=88, time_status=records.LOCKED, start_time=0x0000_1000_0000_0000):
    """A full batch of order records, its sequence and header time patched at each send."""
    body = b"".join(records.encode_record(records.ORDER, session=index, sequence=index, symbol=index % 1024,
                                          time_status=time_status, time_low=(start_time - 200 + index) & 0x7FFFFFF,
                                          quantity_ahead=index)
                    for index in range(count))
    return bytearray(records.encode_batch(0, time_status, start_time, [body[i:i + 16]
                                                                        for i in range(0, len(body), 16)]))


def replay(port, count, rate=FULL_RATE, skip=(), first=1, address="127.0.0.1", records_per_batch=88, log=print):
    """Send count sequence numbers from first, leaving out those in skip, at rate batches a second (0 for
    as fast as possible). Returns (datagrams sent, seconds)."""
    sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    sock.setsockopt(socket.SOL_SOCKET, socket.SO_SNDBUF, 4 << 20)
    batch = template(records_per_batch)
    sequence_field = struct.Struct(">I")
    period = 1.0 / rate if rate else 0.0
    skip = set(skip)
    sendto = sock.sendto
    target = (address, port)
    sent = 0
    started = time.perf_counter()
    due = started
    for sequence in range(first, first + count):
        if sequence in skip:
            continue
        sequence_field.pack_into(batch, 4, sequence)
        if period:
            due += period
            while time.perf_counter() < due:
                pass
        while True:
            try:
                sendto(batch, target)
                break
            except BlockingIOError:
                continue
        sent += 1
    elapsed = time.perf_counter() - started
    sock.close()
    if log:
        left_out = ", ".join(str(value) for value in sorted(skip)) or "none"
        log(f"replay: {sent} batches of {records_per_batch} records, sequence {first} to {first + count - 1}, "
            f"left out {left_out}, in {elapsed:.3f} s: {sent / elapsed:.0f} batches/s, "
            f"{sent * records_per_batch / elapsed / 1e6:.2f} M records/s"
            + (f" (target {rate})" if rate else " (as fast as possible)"))
    return sent, elapsed


def main():
    parser = argparse.ArgumentParser(description="Send synthesized record batches to a local capture")
    parser.add_argument("--port", type=int, default=20295)
    parser.add_argument("--address", default="127.0.0.1")
    parser.add_argument("--count", type=int, default=FULL_RATE)
    parser.add_argument("--rate", type=float, default=FULL_RATE, help="batches a second, 0 for as fast as possible")
    parser.add_argument("--skip", type=int, action="append", default=[], help="sequence number to leave out")
    parser.add_argument("--first", type=int, default=1)
    args = parser.parse_args()
    if not args.address.startswith("127."):
        print("replay: sends only to the loopback range 127.0.0.0/8")
        return 2
    replay(args.port, args.count, args.rate, args.skip, args.first, args.address)
    return 0


if __name__ == "__main__":
    sys.exit(main())
