# Test helpers: capture files and packet captures
import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from heifer_oga_host.capfile import ENTRY, KIND_DATAGRAM, end_entry, file_header  # noqa: E402


def write_capture(path, payloads, host_drops=None):
    with open(path, "wb") as handle:
        handle.write(file_header(1 << 20))
        for index, payload in enumerate(payloads):
            handle.write(ENTRY.pack(1_700_000_000_000_000_000 + index * 1000, 0, len(payload), KIND_DATAGRAM))
            handle.write(payload)
        if host_drops is not None:
            handle.write(end_entry(1_700_000_001_000_000_000, host_drops))


def udp_frame(payload, destination_port=20295, source_port=20295):
    udp = struct.pack(">HHHH", source_port, destination_port, 8 + len(payload), 0) + payload
    total = 20 + len(udp)
    ip = struct.pack(">BBHHHBBH4s4s", 0x45, 0, total, 1, 0x4000, 64, 17, 0, bytes([192, 168, 1, 10]),
                     bytes([192, 168, 1, 1]))
    ethernet = bytes.fromhex("ffffffffffff020000000001") + b"\x08\x00"
    return ethernet + ip + udp


def write_pcap(path, frames):
    with open(path, "wb") as handle:
        handle.write(struct.pack("<IHHiIII", 0xA1B2C3D4, 2, 4, 0, 0, 65535, 1))
        for index, frame in enumerate(frames):
            handle.write(struct.pack("<IIII", 1_700_000_000 + index, 5, len(frame), len(frame)))
            handle.write(frame)


def write_pcapng(path, frames):
    def block(kind, body):
        body += b"\0" * (-len(body) % 4)
        length = 12 + len(body)
        return struct.pack("<II", kind, length) + body + struct.pack("<I", length)

    with open(path, "wb") as handle:
        handle.write(block(0x0A0D0D0A, struct.pack("<IHHq", 0x1A2B3C4D, 1, 0, -1)))
        handle.write(block(1, struct.pack("<HHI", 1, 0, 65535) + struct.pack("<HHB3x", 9, 1, 9) + b"\0" * 4))
        for index, frame in enumerate(frames):
            stamp = (1_700_000_000 + index) * 1_000_000_000
            handle.write(block(6, struct.pack("<IIIII", 0, stamp >> 32, stamp & 0xFFFFFFFF, len(frame), len(frame))
                               + frame))
