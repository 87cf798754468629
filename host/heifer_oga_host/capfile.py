# Capture files: the raw capture format, pcap and pcapng
import struct

MAGIC = b"HOGACAP1"
FILE_HEADER = struct.Struct(">8sII")
ENTRY = struct.Struct(">QIHH")
KIND_DATAGRAM = 0
KIND_END = 1


class CaptureFileError(ValueError):
    pass


def file_header(receive_buffer):
    return FILE_HEADER.pack(MAGIC, receive_buffer, 0)


def end_entry(time_ns, host_drops):
    return ENTRY.pack(time_ns, host_drops & 0xFFFFFFFF, 0, KIND_END)


class Source:
    """Datagrams of one file as (receive time in ns, payload), with what the file itself reports."""

    def __init__(self, path, port=20295):
        self.path = path
        self.port = port
        self.format = None
        self.host_drops = None
        self.receive_buffer = None
        self.skipped = 0
        self.problems = []

    def check(self):
        """The file's format, refused when it is none of the three."""
        with open(self.path, "rb") as handle:
            start = handle.read(8)
        if start == MAGIC:
            return "capture"
        if start[:4] in (b"\xa1\xb2\xc3\xd4", b"\xd4\xc3\xb2\xa1", b"\xa1\xb2\x3c\x4d", b"\x4d\x3c\xb2\xa1"):
            return "pcap"
        if start[:4] == b"\x0a\x0d\x0d\x0a":
            return "pcapng"
        raise CaptureFileError(f"{self.path}: neither a capture of this tool, a pcap nor a pcapng file")

    def __iter__(self):
        kind = self.check()
        with open(self.path, "rb") as handle:
            self.format = kind
            if kind == "capture":
                yield from self._capture(handle)
            elif kind == "pcap":
                yield from self._pcap(handle)
            else:
                yield from self._pcapng(handle)

    # the raw capture format

    def _capture(self, handle):
        header = handle.read(FILE_HEADER.size)
        if len(header) < FILE_HEADER.size:
            raise CaptureFileError(f"{self.path}: truncated file header")
        _, self.receive_buffer, _ = FILE_HEADER.unpack(header)
        data = handle.read()
        position = 0
        size = len(data)
        unpack = ENTRY.unpack_from
        while position < size:
            if position + ENTRY.size > size:
                self.problems.append(f"capture file ends inside an entry header at byte {position + 16}")
                return
            time_ns, drops, length, kind = unpack(data, position)
            position += ENTRY.size
            if kind == KIND_END:
                self.host_drops = drops
                continue
            if position + length > size:
                self.problems.append(f"capture file ends inside a datagram of {length} bytes")
                return
            yield time_ns, data[position:position + length]
            position += length

    # packet captures

    def _udp_payload(self, linktype, frame):
        """The UDP payload to the export port, or None for any other packet."""
        offset = 0
        if linktype == 1:
            ethertype = int.from_bytes(frame[12:14], "big")
            offset = 14
            while ethertype in (0x8100, 0x88A8) and len(frame) >= offset + 4:
                ethertype = int.from_bytes(frame[offset + 2:offset + 4], "big")
                offset += 4
            if ethertype != 0x0800:
                return None
        elif linktype == 113:
            if int.from_bytes(frame[14:16], "big") != 0x0800:
                return None
            offset = 16
        elif linktype == 276:
            if int.from_bytes(frame[0:2], "big") != 0x0800:
                return None
            offset = 20
        elif linktype == 0:
            offset = 4
        elif linktype not in (101, 228):
            raise CaptureFileError(f"{self.path}: link type {linktype} is not read")
        if len(frame) < offset + 20 or frame[offset] >> 4 != 4 or frame[offset + 9] != 17:
            return None
        header_length = (frame[offset] & 0xF) * 4
        fragment = int.from_bytes(frame[offset + 6:offset + 8], "big")
        udp = offset + header_length
        if len(frame) < udp + 8:
            return None
        if int.from_bytes(frame[udp + 2:udp + 4], "big") != self.port:
            return None
        if fragment & 0x3FFF:
            self.problems.append("an IPv4 fragment to the export port was skipped")
            return None
        length = int.from_bytes(frame[udp + 4:udp + 6], "big") - 8
        payload = frame[udp + 8:udp + 8 + length]
        if len(payload) < length:
            self.problems.append(f"a datagram was captured with {len(payload)} of its {length} bytes")
        return payload

    def _pcap(self, handle):
        header = handle.read(24)
        magic = header[:4]
        order = "<" if magic in (b"\xd4\xc3\xb2\xa1", b"\x4d\x3c\xb2\xa1") else ">"
        nanoseconds = magic in (b"\xa1\xb2\x3c\x4d", b"\x4d\x3c\xb2\xa1")
        linktype = struct.unpack(order + "I", header[20:24])[0] & 0xFFFF
        record = struct.Struct(order + "IIII")
        while True:
            head = handle.read(16)
            if not head:
                return
            if len(head) < 16:
                self.problems.append("pcap file ends inside a packet header")
                return
            seconds, fraction, captured, _ = record.unpack(head)
            frame = handle.read(captured)
            if len(frame) < captured:
                self.problems.append("pcap file ends inside a packet")
                return
            payload = self._udp_payload(linktype, frame)
            if payload is None:
                self.skipped += 1
                continue
            yield seconds * 1_000_000_000 + (fraction if nanoseconds else fraction * 1000), payload

    def _pcapng(self, handle):
        order = "<"
        interfaces = []
        while True:
            head = handle.read(8)
            if not head:
                return
            if len(head) < 8:
                self.problems.append("pcapng file ends inside a block header")
                return
            if head[:4] == b"\x0a\x0d\x0d\x0a":
                magic = handle.read(4)
                order = "<" if magic == b"\x4d\x3c\x2b\x1a" else ">"
                length = struct.unpack(order + "I", head[4:8])[0]
                handle.read(length - 12)
                interfaces = []
                continue
            kind, length = struct.unpack(order + "II", head)
            body = handle.read(length - 8)
            if len(body) < length - 8 or length < 12:
                self.problems.append("pcapng file ends inside a block")
                return
            if kind == 1:
                linktype = struct.unpack(order + "H", body[:2])[0]
                resolution = 1_000_000
                options = body[8:-4]
                while len(options) >= 4:
                    code, size = struct.unpack(order + "HH", options[:4])
                    if code == 0:
                        break
                    if code == 9 and size >= 1:
                        value = options[4]
                        resolution = 2 ** (value & 0x7F) if value & 0x80 else 10 ** value
                    options = options[4 + (size + 3) // 4 * 4:]
                interfaces.append((linktype, resolution))
            elif kind in (3, 6):
                if kind == 6:
                    interface, high, low, captured = struct.unpack(order + "IIII", body[:16])
                    frame = body[20:20 + captured]
                    linktype, resolution = interfaces[interface]
                    stamp = (high << 32 | low) * 1_000_000_000 // resolution
                else:
                    linktype, _ = interfaces[0]
                    frame = body[4:-4]
                    stamp = 0
                payload = self._udp_payload(linktype, frame)
                if payload is None:
                    self.skipped += 1
                    continue
                yield stamp, payload
