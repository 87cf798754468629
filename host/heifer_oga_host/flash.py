# Flash update over the register bus
import time

from .client import ClientError, NoAnswer
from .frames import MAX_OPERATIONS, Operation, READ, WRITE
from .regmap import RegisterMap

PAGE = 256
BLOCK = 0x10000
KEEP = 0x100
PART = b"LFE5U-85F"

WRITE_ENABLE = 0x06
READ_STATUS = 0x05
READ_DATA = 0x03
PAGE_PROGRAM = 0x02
BLOCK_ERASE = 0xD8


class FlashError(ClientError):
    exit_code = 7


def load_image(path, golden_boundary):
    """The bytes to program from 0x000000: a flash image or a bitstream, placed after a page of FF."""
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise FlashError(f"cannot read {path}: {error}")
    if data[:2] == b"\xff\x00":
        bitstream = data
        image = b"\xff" * PAGE + bitstream
        kind = "bitstream"
    else:
        size = len(data)
        if size < 2 * BLOCK or size > 1 << 24 or size & (size - 1):
            raise FlashError(f"{path}: {size} bytes is neither a flash image of a power-of-two size up to "
                             "16 MB nor an ecppack bitstream")
        if data[:PAGE] != b"\xff" * PAGE or data[PAGE:PAGE + 2] != b"\xff\x00":
            raise FlashError(f"{path}: no primary image after a page of FF at 0x000000")
        image = data[:golden_boundary].rstrip(b"\xff")
        bitstream = image[PAGE:]
        kind = "flash image"
    header_end = bitstream.find(b"\xff", 2)
    if header_end < 0 or PART not in bitstream[2:header_end]:
        raise FlashError(f"{path}: the image is not a bitstream for the {PART.decode()}")
    end = (len(image) + PAGE - 1) // PAGE * PAGE
    if end > golden_boundary:
        raise FlashError(f"{path}: the image ends at 0x{end:06X}, past the golden boundary at "
                         f"0x{golden_boundary:06X}, which the register bus refuses to program")
    return image + b"\xff" * (end - len(image)), kind


class FlashUpdater:
    def __init__(self, client, golden_boundary=None, log=print, poll_limit=10.0):
        self.client = client
        self.golden_boundary = golden_boundary or client.map.constants["golden_boundary"]
        self.log = log
        self.poll_limit = poll_limit
        self.data_address = client.map.address("FLASH_DATA")
        self.status_address = client.map.address("FLASH_STATUS")
        self.requests = 0
        self.step = "start"

    # register operations on FLASH_DATA

    def send(self, byte, keep=True):
        return Operation(WRITE, self.data_address, byte | (KEEP if keep else 0))

    def command(self, code, address=None, keep=False):
        if address is None:
            return [self.send(code, keep)]
        return [self.send(code), self.send(address >> 16 & 0xFF), self.send(address >> 8 & 0xFF),
                self.send(address & 0xFF, keep)]

    def run(self, operations):
        answered = []
        for start in range(0, len(operations), MAX_OPERATIONS):
            chunk = operations[start:start + MAX_OPERATIONS]
            self.requests += 1
            for operation in self.client.request(chunk):
                answered.append(self.client.check(operation))
        return answered

    def check_refused(self, what):
        if self.client.map["FLASH_STATUS"].field_value(self.client.read(self.status_address), "refused"):
            raise FlashError(f"{what}: the flash programmer refused the command (FLASH_STATUS bit 0)")

    # flash commands

    def close_select(self):
        # A lost answer can leave a chip-select period open, for example inside a
        # page program. One byte without bit 8 ends it, so that the next write
        # enable is a command and not page data. READ_STATUS is harmless as a
        # command of its own, even while the flash is busy, and as page data its
        # page is erased again by the update.
        self.step = "closing the chip-select period left open"
        self.run([self.send(READ_STATUS, keep=False)])
        self.wait_idle()

    def wait_idle(self):
        deadline = time.monotonic() + self.poll_limit
        while True:
            answered = self.run(self.command(READ_STATUS, keep=True) + [self.send(0, keep=False),
                                                                        Operation(READ, self.data_address)])
            if not answered[-1].data & 1:
                return
            if time.monotonic() > deadline:
                raise FlashError(f"{self.step}: the flash still reports write in progress after "
                                 f"{self.poll_limit} s")
            time.sleep(0.0005)

    def erase(self, address):
        self.step = f"erasing the 64 KB block at 0x{address:06X}"
        self.run(self.command(WRITE_ENABLE) + self.command(BLOCK_ERASE, address))
        self.check_refused(self.step)
        self.wait_idle()

    def program(self, address, page):
        self.step = f"programming the page at 0x{address:06X}"
        operations = self.command(WRITE_ENABLE) + self.command(PAGE_PROGRAM, address, keep=True)
        operations += [self.send(byte) for byte in page[:-1]] + [self.send(page[-1], keep=False)]
        self.run(operations)
        self.check_refused(self.step)
        self.wait_idle()

    def read(self, address, length):
        self.step = f"reading {length} bytes at 0x{address:06X}"
        operations = self.command(READ_DATA, address, keep=True)
        for index in range(length):
            operations.append(self.send(0, keep=index + 1 < length))
            operations.append(Operation(READ, self.data_address))
        answered = self.run(operations)
        return bytes(operation.data & 0xFF for operation in answered[4 + 1::2])

    # the update

    def update(self, image, verify_only=False):
        if len(image) > self.golden_boundary:
            raise FlashError(f"the image reaches 0x{len(image):06X}, past the golden boundary")
        started = time.monotonic()
        self.close_select()
        if not verify_only:
            blocks = range(0, len(image), BLOCK)
            self.log(f"flash: erasing {len(blocks)} block(s) of 64 KB from 0x000000")
            for address in blocks:
                self.erase(address)
            pages = [address for address in range(0, len(image), PAGE)
                     if image[address:address + PAGE] != b"\xff" * PAGE]
            self.log(f"flash: programming {len(pages)} page(s) up to 0x{len(image):06X}")
            for count, address in enumerate(pages, 1):
                self.program(address, image[address:address + PAGE])
                if count % 1024 == 0:
                    self.log(f"flash: {count} of {len(pages)} pages programmed")
        self.log(f"flash: reading back 0x000000 to 0x{len(image):06X}")
        for address in range(0, len(image), PAGE):
            found = self.read(address, PAGE)
            expected = image[address:address + PAGE]
            if found != expected:
                first = next(index for index in range(PAGE) if found[index] != expected[index])
                raise FlashError(f"verify: 0x{address + first:06X} reads 0x{found[first]:02X}, the image holds "
                                 f"0x{expected[first]:02X}")
        self.step = "done"
        self.log(f"flash: {len(image)} bytes verified in {time.monotonic() - started:.1f} s, "
                 f"{self.requests} requests")


def identify(client):
    """ID, VERSION and BUILD in one read request."""
    identity, version, build = client.read_many(["ID", "VERSION", "BUILD"])
    return {"id": identity, "version": version, "build": build}


def describe(identity, register_map=None):
    register_map = register_map or RegisterMap()
    version = identity["version"]
    fields = {name: number for name, number, _ in register_map["VERSION"].decode(version)}
    dirty = ", built from a checkout that differed from its commit" if fields["dirty"] else ""
    return (f"ID 0x{identity['id']:08X} ({identity['id'] & 0xFFFF} sessions), VERSION 0x{version:08X} "
            f"({fields['major']}.{fields['minor']}{dirty}), BUILD 0x{identity['build']:08X}")


def reboot(client, wait=60.0, log=print, settle=0.5):
    """Pulse REBOOT without waiting for its answer, then poll until the appliance answers."""
    key = client.map.constants["reboot_key"]
    client.send_only([Operation(WRITE, client.map.address("REBOOT"), key)])
    log("reboot: REBOOT written, its answer is not awaited because reboot_n falls at once")
    time.sleep(settle)
    deadline = time.monotonic() + wait
    while True:
        try:
            return identify(client)
        except NoAnswer:
            if time.monotonic() > deadline:
                raise NoAnswer(f"reboot: no answer to ID, VERSION and BUILD within {wait} s of the reboot")


def which_image(after, before=None, update_build=None, golden_build=None):
    """What the registers tell of the image that runs."""
    build = after["build"]
    lines = []
    if after["version"] >> 31:  # VERSION dirty bit
        lines.append("VERSION bit 31 is set, so BUILD alone does not name the source of this image")
    if update_build is not None and build == update_build:
        lines.insert(0, "the update image runs (BUILD matches the update's commit)")
    elif golden_build is not None and build == golden_build:
        lines.insert(0, "the golden image runs (BUILD matches the golden image's commit), so the update "
                        "image did not configure")
    elif update_build is not None:
        lines.insert(0, f"the update image does not run: BUILD reads 0x{build:08X}, the update's commit is "
                        f"0x{update_build:08X}" + ("" if golden_build is None else
                                                   f" and the golden image's 0x{golden_build:08X}"))
    else:
        told = "the registers do not tell which image runs, because no BUILD of the update image was given"
        if before is not None and before["build"] != build:
            told += f"; BUILD changed from 0x{before['build']:08X} before the reboot, so another image runs"
        elif before is not None:
            told += "; BUILD is the same as before the reboot"
        lines.insert(0, told)
    return lines
