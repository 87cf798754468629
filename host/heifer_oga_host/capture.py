# Raw capture of the record stream
import os
import signal
import socket
import struct
import sys
import time

from .capfile import ENTRY, KIND_DATAGRAM, end_entry, file_header

# Linux socket options that Python does not name
SO_TIMESTAMPNS = getattr(socket, "SO_TIMESTAMPNS", 35)
SO_RCVBUFFORCE = getattr(socket, "SO_RCVBUFFORCE", 33)
SO_RXQ_OVFL = getattr(socket, "SO_RXQ_OVFL", 40)

CHUNK = 4 << 20
LARGEST = 65536
TIMESPEC = struct.Struct("@qq")
COUNTER = struct.Struct("@I")


def open_socket(address, port, receive_buffer):
    """A bound UDP socket with the receive buffer asked for, and what the kernel granted."""
    sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    sock.setsockopt(socket.SOL_SOCKET, socket.SO_REUSEADDR, 1)
    forced = False
    sock.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, receive_buffer)
    granted = sock.getsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF)

    # Linux doubles the request and caps it at net.core.rmem_max, which root may pass
    if granted < 2 * receive_buffer:
        try:
            sock.setsockopt(socket.SOL_SOCKET, SO_RCVBUFFORCE, receive_buffer)
            granted = sock.getsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF)
            forced = True
        except OSError:
            pass
    sock.setsockopt(socket.SOL_SOCKET, SO_RXQ_OVFL, 1)
    sock.setsockopt(socket.SOL_SOCKET, SO_TIMESTAMPNS, 1)
    sock.bind((address, port))
    return sock, granted, forced


def proc_drops(sock):
    """The drops column of /proc/net/udp for this socket, or None."""
    inode = os.fstat(sock.fileno()).st_ino
    try:
        with open("/proc/net/udp") as handle:
            for line in handle.readlines()[1:]:
                parts = line.split()
                if len(parts) >= 13 and int(parts[9]) == inode:
                    return int(parts[12])
    except (OSError, ValueError):
        return None
    return None


class Capture:
    def __init__(self, path, address="0.0.0.0", port=20295, receive_buffer=64 << 20, count=None, duration=None,
                 idle=None, log=print):
        self.path = path
        self.address = address
        self.port = port
        self.receive_buffer = receive_buffer
        self.count = count
        self.duration = duration
        self.idle = idle
        self.log = log
        self.datagrams = 0
        self.bytes = 0
        self.kernel_drops = 0
        self.gaps = 0
        self.missing = 0
        self.repeats = 0
        self.foreign = 0
        self.first_sequence = None
        self.last_sequence = None
        self.elapsed = 0.0
        self.first_stamp = self.last_stamp = 0
        self.first_read = self.last_read = 0.0
        self.proc_drops = None
        self.stop = False

    def run(self, ready=None):
        sock, granted, forced = open_socket(self.address, self.port, self.receive_buffer)
        self.granted = granted
        how = "forced past net.core.rmem_max" if forced else "within net.core.rmem_max"
        self.log(f"capture: listening on {self.address}:{sock.getsockname()[1]}, receive buffer asked "
                 f"{self.receive_buffer} bytes, kernel granted {granted} ({how}, the kernel counts its "
                 "bookkeeping in it)")
        if ready:
            ready(sock)
        previous = signal.signal(signal.SIGINT, self._interrupt)
        signal.signal(signal.SIGTERM, self._interrupt)
        sock.settimeout(0.1)

        buffer = bytearray(CHUNK + ENTRY.size + LARGEST)
        view = memoryview(buffer)
        ancillary = socket.CMSG_SPACE(COUNTER.size) + socket.CMSG_SPACE(TIMESPEC.size)
        pack_entry = ENTRY.pack_into
        unpack_sequence = struct.Struct(">I").unpack_from
        receive = sock.recvmsg_into
        position = 0
        drops = 0
        expected = None
        started = time.monotonic()
        last_arrival = started
        deadline = started + self.duration if self.duration else None

        with open(self.path, "wb") as output:
            output.write(file_header(granted))
            while not self.stop:
                try:
                    length, extra, _, _ = receive([view[position + ENTRY.size:position + ENTRY.size + LARGEST]],
                                                  ancillary)
                except socket.timeout:
                    now = time.monotonic()
                    if (self.idle and now - last_arrival >= self.idle and self.datagrams) or \
                            (deadline and now >= deadline):
                        break
                    continue
                except InterruptedError:
                    continue
                stamp = 0
                for level, kind, data in extra:
                    if kind == SO_TIMESTAMPNS:
                        seconds, nanoseconds = TIMESPEC.unpack_from(data)
                        stamp = seconds * 1_000_000_000 + nanoseconds
                    elif kind == SO_RXQ_OVFL:
                        drops = COUNTER.unpack_from(data)[0]
                if not stamp:
                    stamp = time.time_ns()
                if not self.datagrams:
                    self.first_stamp = stamp
                self.last_stamp = stamp
                pack_entry(buffer, position, stamp, drops, length, KIND_DATAGRAM)

                # batch sequence, read without decoding the records
                start = position + ENTRY.size
                if length >= 16 and buffer[start] == 0x4F and buffer[start + 1] == 0x47:
                    sequence = unpack_sequence(buffer, start + 4)[0]
                    if expected is not None and sequence != expected:
                        difference = (sequence - expected) & 0xFFFFFFFF
                        if difference >= 0x80000000:
                            self.repeats += 1
                            sequence = expected - 1
                        else:
                            self.gaps += 1
                            self.missing += difference
                    if self.first_sequence is None:
                        self.first_sequence = sequence
                    self.last_sequence = sequence
                    expected = (sequence + 1) & 0xFFFFFFFF
                else:
                    self.foreign += 1

                position += ENTRY.size + length
                self.datagrams += 1
                self.bytes += length
                if position >= CHUNK:
                    output.write(view[:position])
                    position = 0
                if self.count and self.datagrams >= self.count:
                    break
                last_arrival = time.monotonic()
                if self.datagrams == 1:
                    self.first_read = last_arrival
                self.last_read = last_arrival
                if deadline and last_arrival >= deadline:
                    break
            self.elapsed = time.monotonic() - started
            final = proc_drops(sock)
            self.kernel_drops = max(drops, final or 0)
            self.proc_drops = final
            output.write(view[:position])
            output.write(end_entry(time.time_ns(), self.kernel_drops))
        signal.signal(signal.SIGINT, previous)
        sock.close()
        return self

    def _interrupt(self, number, frame):
        self.stop = True

    def summary(self):
        span = (self.last_stamp - self.first_stamp) / 1e9
        rate = (self.datagrams - 1) / span if span > 0 else 0.0
        reading = self.last_read - self.first_read
        read_rate = (self.datagrams - 1) / reading if reading > 0 else 0.0
        proc = "not readable" if self.proc_drops is None else str(self.proc_drops)
        lines = [
            f"capture: {self.datagrams} datagrams, {self.bytes} bytes written to {self.path}; "
            f"{span:.3f} s from the first to the last datagram's kernel time stamp, {rate:.0f} datagrams/s arrived, "
            f"read in {reading:.3f} s, {read_rate:.0f} datagrams/s",
            f"capture: host drops {self.kernel_drops} (datagrams dropped by this host's kernel on a full receive "
            f"buffer; SO_RXQ_OVFL and /proc/net/udp, which reads {proc})",
            f"capture: batch sequence {self.first_sequence} to {self.last_sequence}, {self.gaps} gap(s), "
            f"{self.missing} batch(es) missing, {self.repeats} repeated or out of order, "
            f"{self.foreign} datagram(s) that are not batches",
            f"capture: {self.missing - self.kernel_drops} missing batch(es) not dropped by this host, lost before "
            "the host socket (on the link, in a switch or in the network interface)",
        ]
        return lines


def main_capture(args):
    capture = Capture(args.output, args.bind, args.port, args.receive_buffer, args.count, args.duration, args.idle)
    try:
        capture.run(ready=lambda sock: sys.stdout.flush())
    except OSError as error:
        print(f"capture: {error}")
        return 1
    for line in capture.summary():
        print(line)
    return 0
