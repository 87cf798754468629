# Register request and response frames
import struct

REQUEST_MAGIC = 0x4F52
RESPONSE_MAGIC = 0x4F53
VERSION = 1
MAX_OPERATIONS = 32
HEADER = struct.Struct(">HBBI")
OPERATION = struct.Struct(">B3sI")

READ = 1
WRITE = 2

READ_DONE = 0x81
WRITE_DONE = 0x82
NO_REGISTER = 0xC1
BUSY = 0xC2
TIMED_OUT = 0xC3

STATUS_NAMES = {
    READ_DONE: "read done",
    WRITE_DONE: "write done",
    NO_REGISTER: "no such register",
    BUSY: "busy, refused",
    TIMED_OUT: "timed out",
}


class FrameError(Exception):
    pass


class Operation:
    __slots__ = ("code", "address", "data", "status")

    def __init__(self, code, address, data=0, status=None):
        self.code = code
        self.address = address
        self.data = data
        self.status = status

    @property
    def is_write(self):
        return self.code == WRITE

    @property
    def status_name(self):
        return STATUS_NAMES.get(self.status, f"unknown status 0x{self.status:02X}")

    @property
    def failed(self):
        return self.status not in (READ_DONE, WRITE_DONE)

    def __repr__(self):
        code = {READ: "read", WRITE: "write"}.get(self.code, f"code {self.code}")
        status = "" if self.status is None else f" {self.status_name}"
        return f"<{code} 0x{self.address:06X} 0x{self.data:08X}{status}>"


def read_op(address):
    return Operation(READ, address)


def write_op(address, data):
    return Operation(WRITE, address, data)


def _check_count(count, what):
    if count == 0:
        raise FrameError(f"{what}: operation count 0, at least 1 is needed")
    if count > MAX_OPERATIONS:
        raise FrameError(f"{what}: operation count {count}, at most {MAX_OPERATIONS} fit in one request")


def encode_request(tag, operations):
    _check_count(len(operations), "request")
    if not 0 <= tag <= 0xFFFFFFFF:
        raise FrameError(f"request: tag {tag} does not fit 32 bits")
    parts = [HEADER.pack(REQUEST_MAGIC, VERSION, len(operations), tag)]
    for operation in operations:
        if operation.code not in (READ, WRITE):
            raise FrameError(f"request: operation code {operation.code} is neither 1 (read) nor 2 (write)")
        if not 0 <= operation.address <= 0xFFFFFF:
            raise FrameError(f"request: address 0x{operation.address:X} does not fit 24 bits")
        if not 0 <= operation.data <= 0xFFFFFFFF:
            raise FrameError(f"request: data 0x{operation.data:X} does not fit 32 bits")
        parts.append(OPERATION.pack(operation.code, operation.address.to_bytes(3, "big"), operation.data))
    return b"".join(parts)


def _decode(payload, magic, what):
    if len(payload) < HEADER.size:
        raise FrameError(f"{what}: {len(payload)} bytes, shorter than the 8-byte header")
    found_magic, version, count, tag = HEADER.unpack_from(payload)
    if found_magic != magic:
        raise FrameError(f"{what}: magic 0x{found_magic:04X}, expected 0x{magic:04X}")
    if version != VERSION:
        raise FrameError(f"{what}: version {version}, expected {VERSION}")
    _check_count(count, what)
    if len(payload) != HEADER.size + count * OPERATION.size:
        raise FrameError(f"{what}: {len(payload)} bytes disagree with the operation count {count}, "
                         f"which needs {HEADER.size + count * OPERATION.size}")
    operations = []
    for index in range(count):
        first, address, data = OPERATION.unpack_from(payload, HEADER.size + index * OPERATION.size)
        operations.append((first, int.from_bytes(address, "big"), data))
    return tag, operations


def decode_request(payload):
    tag, raw = _decode(payload, REQUEST_MAGIC, "request")
    return tag, [Operation(code, address, data) for code, address, data in raw]


def encode_response(tag, operations):
    _check_count(len(operations), "response")
    parts = [HEADER.pack(RESPONSE_MAGIC, VERSION, len(operations), tag)]
    for operation in operations:
        parts.append(OPERATION.pack(operation.status, operation.address.to_bytes(3, "big"), operation.data))
    return b"".join(parts)


def decode_response(payload, request_tag=None, request=None):
    """Statuses and data of a response, checked against the request it answers."""
    tag, raw = _decode(payload, RESPONSE_MAGIC, "response")
    if request_tag is not None and tag != request_tag:
        raise FrameError(f"response: tag 0x{tag:08X}, expected 0x{request_tag:08X}")
    if request is not None and len(raw) != len(request):
        raise FrameError(f"response: {len(raw)} operations answer a request of {len(request)}")
    operations = []
    for index, (status, address, data) in enumerate(raw):
        if status not in STATUS_NAMES:
            raise FrameError(f"response: operation {index} has unknown status 0x{status:02X}")
        code = None
        if request is not None:
            code = request[index].code
            if address != request[index].address:
                raise FrameError(f"response: operation {index} answers address 0x{address:06X}, "
                                 f"the request asked for 0x{request[index].address:06X}")
            expected = READ_DONE if code == READ else WRITE_DONE
            if status in (READ_DONE, WRITE_DONE) and status != expected:
                raise FrameError(f"response: operation {index} answers 0x{status:02X} to a "
                                 f"{'read' if code == READ else 'write'}")
        operations.append(Operation(code, address, data, status))
    return tag, operations
