#!/usr/bin/env python3
# Appliance model for the host tests
import argparse
import os
import socket
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from heifer_oga_host import frames  # noqa: E402
from heifer_oga_host.frames import BUSY, NO_REGISTER, READ, READ_DONE, WRITE, WRITE_DONE  # noqa: E402
from heifer_oga_host.regmap import RegisterMap  # noqa: E402

FLASH_BYTES = 1 << 24
GOLDEN = 0x800000
FIRST, HELD, PASS, SWALLOW = "first", "held", "pass", "swallow"


class SpiFlash:
    """A 128 Mbit SPI flash: write enable, page program, erase, read and status, busy for some polls."""

    def __init__(self, program_polls=2, erase_polls=3):
        self.memory = bytearray(b"\xff" * FLASH_BYTES)
        self.write_enable = False
        self.busy = 0
        self.program_polls = program_polls
        self.erase_polls = erase_polls
        self.selected = False
        self.bytes = []
        self.errors = []
        self.golden_writes = 0
        self.programs = 0
        self.erases = 0

    def select(self):
        self.selected = True
        self.bytes = []

    def transfer(self, value):
        self.bytes.append(value)
        command = self.bytes[0]
        position = len(self.bytes) - 1
        if command == 0x05 and position >= 1:
            out = (1 if self.busy else 0) | (2 if self.write_enable else 0)
            if self.busy:
                self.busy -= 1
            return out
        if command == 0x03 and position >= 4:
            address = int.from_bytes(bytes(self.bytes[1:4]), "big") + position - 4
            return self.memory[address % FLASH_BYTES]
        return 0xFF

    def deselect(self):
        self.selected = False
        data, self.bytes = self.bytes, []
        if not data:
            return
        command = data[0]
        if self.busy and command != 0x05:
            self.errors.append(f"command 0x{command:02X} while busy")
            return
        if command == 0x06:
            self.write_enable = True
        elif command == 0x04:
            self.write_enable = False
        elif command in (0x05, 0x03, 0x9F):
            pass
        elif command == 0x02:
            if len(data) < 4:
                self.errors.append("page program without a complete address")
                return
            if not self.write_enable:
                self.errors.append("page program without write enable")
                return
            address = int.from_bytes(bytes(data[1:4]), "big")
            if address >= GOLDEN:
                self.golden_writes += 1
            for index, value in enumerate(data[4:]):
                target = (address & ~0xFF) | ((address + index) & 0xFF)
                self.memory[target] &= value
            self.programs += 1
            self.write_enable = False
            self.busy = self.program_polls
        elif command == 0xD8:
            if len(data) < 4 or not self.write_enable:
                self.errors.append("erase without address or write enable")
                return
            base = int.from_bytes(bytes(data[1:4]), "big") & ~0xFFFF
            if base >= GOLDEN:
                self.golden_writes += 1
            self.memory[base:base + 0x10000] = b"\xff" * 0x10000
            self.erases += 1
            self.write_enable = False
            self.busy = self.erase_polls
        else:
            self.errors.append(f"unknown command 0x{command:02X}")


class FlashProgrammer:
    """The register bus's flash programmer: four bytes held back, golden area and protected commands refused."""

    def __init__(self, flash, boundary=GOLDEN):
        self.flash = flash
        self.boundary = boundary
        self.period = FIRST
        self.held = []
        self.refused = 0
        self.received = 0

    def send(self, value):
        if not self.flash.selected:
            self.flash.select()
        self.received = self.flash.transfer(value)

    def write(self, word):
        keep = word >> 8 & 1
        value = word & 0xFF
        if self.period in (FIRST, HELD):
            pending = self.held + [value]
            if len(pending) == 4 or not keep:
                command = pending[0]
                address = int.from_bytes(bytes(pending[-3:]), "big") if len(pending) == 4 else 0
                program_erase = command in (0x02, 0x32, 0x20, 0x52, 0xD8)
                refuse = command in (0x60, 0xC7, 0x01, 0x31, 0x12, 0x21, 0xDC, 0x3E) or \
                    (program_erase and (len(pending) != 4 or address >= self.boundary))
                self.refused = int(refuse)
                self.held = []
                if refuse:
                    self.period = SWALLOW if keep else FIRST
                    return
                for byte in pending:
                    self.send(byte)
                self.period = PASS if keep else FIRST
            else:
                self.held = pending
                self.period = HELD
                return
        elif self.period == PASS:
            self.send(value)
            if not keep:
                self.period = FIRST
        elif not keep:
            self.period = FIRST
            return
        if not keep and self.flash.selected:
            self.flash.deselect()

    @property
    def select_open(self):
        return self.period in (HELD, PASS, SWALLOW)


class ApplianceModel:
    def __init__(self, register_map=None, golden_build=0x0A0B0C0D, images=None):
        self.map = register_map or RegisterMap()
        self.flash = SpiFlash()
        self.programmer = FlashProgrammer(self.flash, self.map.constants["golden_boundary"])
        self.golden_build = golden_build
        self.images = images or {}
        self.values = {}
        self.silent = 0
        self.silent_after_reboot = 3
        self.reboots = 0
        self.mdio_held = 0
        self.mdio_busy = 0
        self.mdio_data = 0
        self.phy_registers = {}
        self.reset_pending = 0
        self.requests = 0
        self.answered = 0
        self.started = time.monotonic_ns()
        self.configure()

    def configure(self):
        """Load an image as the device does: the primary when it holds a known bitstream, else the golden one."""
        self.values = {}
        for register in self.map.registers:
            for indices in register.instances():
                self.values[register.address(indices)] = register.reset or 0
        build = self.golden_build
        for bitstream, image_build in self.images.items():
            if self.flash.memory[256:256 + len(bitstream)] == bitstream:
                build = image_build
        self.build = build
        self.values[self.map.address("ID")] = 0x4F470000 | self.map.constants["sessions"]
        self.values[self.map.address("VERSION")] = 0x00010001
        self.values[self.map.address("BUILD")] = build
        self.values[self.map.address("STATUS")] = 0x00FF043D
        for tap in range(8):
            self.values[self.map.address(f"TAP_STATUS[{tap}]")] = 0x000F
        for index, count in ((40, 3), (41, 17), (42, 9), (57, 1)):
            self.values[self.map.address(f"histogram[0][{index}]")] = count
        self.mdio_held = 0

    def reboot(self):
        self.reboots += 1
        self.programmer = FlashProgrammer(self.flash, self.map.constants["golden_boundary"])
        self.silent = self.silent_after_reboot
        self.configure()

    # register operations

    def operate(self, operation):
        address = operation.address
        found = self.map.by_address.get(address)
        status = NO_REGISTER
        data = operation.data
        if operation.code not in (READ, WRITE) or found is None:
            return status, data
        register, _ = found
        name = register.name
        write = operation.code == WRITE
        if write and not register.writable or not write and not register.readable:
            return status, data
        if name == "FLASH_DATA":
            if write:
                self.programmer.write(data & 0x1FF)
                return WRITE_DONE, data
            return READ_DONE, self.programmer.received
        if name == "FLASH_STATUS":
            return READ_DONE, self.programmer.refused
        if name == "REBOOT":
            if data == self.map.constants["reboot_key"]:
                return "reboot", data
            return WRITE_DONE, data
        if name == "TIME_LOW":
            raw = (time.monotonic_ns() - self.started) // 8 + 0x1000
            disciplined = raw + 123456789
            self.values[self.map.address("TIME_HIGH")] = disciplined >> 32 & 0xFFFF
            self.values[self.map.address("RAW_LOW")] = raw & 0xFFFFFFFF
            self.values[self.map.address("RAW_HIGH")] = raw >> 32 & 0xFFFF
            return READ_DONE, disciplined & 0xFFFFFFFF
        if name == "MDIO_COMMAND":
            if self.mdio_held or self.mdio_busy:
                return BUSY, data
            key = (data >> 31, data >> 21 & 0x1F, data >> 16 & 0x1F)
            if data >> 30 & 1:
                self.mdio_data = self.phy_registers.get(key, 0x7949)
            else:
                self.phy_registers[key] = data & 0xFFFF
            self.mdio_busy = 1
            return WRITE_DONE, data
        if name == "MDIO_STATUS":
            value = (1 << 31 if self.mdio_busy else 0) | (1 << 30 if self.mdio_held else 0) | self.mdio_data
            self.mdio_busy = max(0, self.mdio_busy - 1)
            self.mdio_held = max(0, self.mdio_held - 1)
            return READ_DONE, value
        if name in ("DOMAIN_RESET", "PHY_CONTROL") and write:
            if self.reset_pending:
                return BUSY, data
            if data:
                self.reset_pending = 2
                if name == "PHY_CONTROL":
                    self.mdio_held = 3
            return WRITE_DONE, data
        if name == "PHY_CONTROL":
            return READ_DONE, (1 << 31 if self.mdio_held else 0)
        if name in ("BOOK_COMMAND", "MOVE_COMMAND") and write:
            side = data >> 24 & 1
            if self.values[self.map.address("STATUS")] >> (6 + side) & 1:
                return BUSY, data
            if name == "MOVE_COMMAND":
                self.values[self.map.address(f"moves[{side}]")] += 1
            return WRITE_DONE, data
        if name == "HISTOGRAM_CLEAR":
            for gateway in range(4):
                if data >> gateway & 1:
                    for index in range(512):
                        self.values[self.map.address(f"histogram[{gateway}][{index}]")] = 0
            return WRITE_DONE, data
        if write:
            self.values[address] = data
            return WRITE_DONE, data
        return READ_DONE, self.values.get(address, 0)

    def handle(self, payload):
        """The answer to one request, or None when there is none."""
        self.requests += 1
        if self.silent:
            self.silent -= 1
            return None
        try:
            tag, operations = frames.decode_request(payload)
        except frames.FrameError:
            return None
        if self.reset_pending:
            self.reset_pending -= 1
        rebooting = False
        for operation in operations:
            status, data = self.operate(operation)
            if status == "reboot":
                rebooting = True
                status = WRITE_DONE
            operation.status = status
            operation.data = data
        if rebooting:
            # the reboot line falls before the answer leaves
            self.reboot()
            return None
        self.answered += 1
        return frames.encode_response(tag, operations)


class ModelTransport:
    """The model as a transport for RegisterClient, with answers dropped on request."""

    source = ("model", 20296)

    def __init__(self, model, drop=None):
        self.model = model
        self.drop = drop
        self.queue = []
        self.sent = 0
        self.dropped = 0

    def send(self, payload):
        self.sent += 1
        answer = self.model.handle(payload)
        if answer is None:
            return
        if self.drop and self.drop(self.sent, payload):
            self.dropped += 1
            return
        self.queue.append((answer, self.source))

    def receive(self, timeout):
        return self.queue.pop(0) if self.queue else None

    def close(self):
        pass


def serve(address, port, model):
    sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    sock.bind((address, port))
    print(f"appliance_model: answering register requests on {address}:{port}", flush=True)
    while True:
        payload, source = sock.recvfrom(2048)
        answer = model.handle(payload)
        if answer is not None:
            sock.sendto(answer, source)


def main():
    parser = argparse.ArgumentParser(description="Answer register requests as the appliance model")
    parser.add_argument("--address", default="127.0.0.1")
    parser.add_argument("--port", type=int, default=20296)
    parser.add_argument("--update-image", help="bitstream that configures as BUILD --update-build")
    parser.add_argument("--update-build", type=lambda text: int(text, 0), default=0x01020304)
    args = parser.parse_args()
    images = {}
    if args.update_image:
        with open(args.update_image, "rb") as handle:
            images[handle.read()] = args.update_build
    model = ApplianceModel(images=images)
    model.silent_after_reboot = 2
    serve(args.address, args.port, model)


if __name__ == "__main__":
    main()
