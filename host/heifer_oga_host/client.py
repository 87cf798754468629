# Register client and its transports
import random
import select
import socket
import time

from . import frames
from .frames import BUSY, FrameError, Operation, READ, WRITE
from .regmap import RegisterMap


class ClientError(Exception):
    exit_code = 1


class NoAnswer(ClientError):
    exit_code = 3


class AnswerLost(ClientError):
    exit_code = 4


class OperationFailed(ClientError):
    exit_code = 5

    def __init__(self, message, operation=None):
        super().__init__(message)
        self.operation = operation


class MalformedAnswer(ClientError):
    exit_code = 6


class UdpTransport:
    """Register requests over UDP to the appliance's REGISTER_PORT."""

    def __init__(self, host, port, local_port=0):
        self.address = (socket.gethostbyname(host), port)
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("0.0.0.0", local_port))

    @property
    def source(self):
        return self.address

    def send(self, payload):
        self.socket.sendto(payload, self.address)

    def receive(self, timeout):
        ready, _, _ = select.select([self.socket], [], [], max(timeout, 0))
        if not ready:
            return None
        payload, source = self.socket.recvfrom(65536)
        return payload, source

    def close(self):
        self.socket.close()


class RegisterClient:
    def __init__(self, transport, register_map=None, timeout=0.25, read_retries=3, log=None):
        self.transport = transport
        self.map = register_map or RegisterMap()
        self.timeout = timeout
        self.read_retries = read_retries
        self.log = log or (lambda message: None)
        self.tag = random.getrandbits(32)
        self.stale = 0
        self.foreign = 0
        self.resent = 0

    # tags and matching

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFFFFFFFF
        return self.tag

    def _wait(self, tags, operations, deadline):
        source = getattr(self.transport, "source", None)
        while True:
            remaining = deadline - time.monotonic()
            if remaining <= 0:
                return None
            received = self.transport.receive(remaining)
            if received is None:
                return None
            payload, sender = received
            if source is not None and sender != source:
                self.foreign += 1
                self.log(f"ignored a datagram from {sender}, not the appliance")
                continue
            if len(payload) >= 8 and int.from_bytes(payload[4:8], "big") not in tags:
                self.stale += 1
                self.log(f"ignored an answer with tag 0x{int.from_bytes(payload[4:8], 'big'):08X}, "
                         "a late answer to an earlier request")
                continue
            try:
                _, answered = frames.decode_response(payload, request=operations)
            except FrameError as error:
                raise MalformedAnswer(str(error))
            return answered

    def request(self, operations):
        """One request of 1 to 32 operations; its answered operations in order."""
        operations = list(operations)
        writes = any(operation.code == WRITE for operation in operations)
        tags = set()
        attempts = 1 if writes else 1 + self.read_retries
        for attempt in range(attempts):
            tag = self.next_tag()
            tags.add(tag)
            payload = frames.encode_request(tag, operations)
            self.transport.send(payload)
            answered = self._wait(tags, operations, time.monotonic() + self.timeout)
            if answered is not None:
                return answered
            if attempt + 1 < attempts:
                self.resent += 1
                self.log(f"read request 0x{tag:08X} unanswered after {self.timeout} s, sent again")
        first = operations[0]
        if writes:
            raise AnswerLost(f"the answer to a request with writes (first 0x{first.address:06X}, "
                             f"{len(operations)} operations, tag 0x{tag:08X}) was lost; it was not sent again, "
                             "so whether it was carried out is unknown")
        raise NoAnswer(f"no answer to a read request of {len(operations)} operations at 0x{first.address:06X} "
                       f"after {attempts} sends of {self.timeout} s each")

    def send_only(self, operations):
        """Send a request and never wait for its answer."""
        payload = frames.encode_request(self.next_tag(), list(operations))
        self.transport.send(payload)

    def transact(self, operations):
        """Any number of operations, 32 to a request."""
        answered = []
        operations = list(operations)
        for start in range(0, len(operations), frames.MAX_OPERATIONS):
            answered.extend(self.request(operations[start:start + frames.MAX_OPERATIONS]))
        return answered

    def drain(self, seconds=0.0):
        deadline = time.monotonic() + seconds
        while True:
            received = self.transport.receive(max(0.0, deadline - time.monotonic()))
            if received is None:
                return

    # names and checked access

    def resolve(self, target):
        if isinstance(target, int):
            return target
        return self.map.address(target)

    def label(self, address):
        found = self.map.by_address.get(address)
        return found[0].label(found[1]) if found else f"0x{address:06X}"

    def check(self, operation):
        if operation.failed:
            raise OperationFailed(f"{self.label(operation.address)}: {operation.status_name} "
                                  f"(0x{operation.status:02X})", operation)
        return operation

    def read_many(self, targets):
        addresses = [self.resolve(target) for target in targets]
        answered = self.transact([Operation(READ, address) for address in addresses])
        return [self.check(operation).data for operation in answered]

    def read(self, target):
        return self.read_many([target])[0]

    def write(self, target, value, busy_wait=1.0):
        """A checked write. 0xC2 is sent again only where the specification asks for it."""
        address = self.resolve(target)
        deadline = time.monotonic() + busy_wait
        while True:
            operation = self.request([Operation(WRITE, address, value)])[0]
            if operation.status != BUSY or not self._send_again(address, deadline):
                return self.check(operation)
            self.resent += 1

    def _send_again(self, address, deadline):
        # MDIO_COMMAND once MDIO is neither held nor busy, resets once the pending one has ended
        name = self.label(address)
        if time.monotonic() >= deadline:
            return False
        if name == "MDIO_COMMAND":
            register = self.map["MDIO_STATUS"]
            while time.monotonic() < deadline:
                status = self.read("MDIO_STATUS")
                if not register.field_value(status, "held") and not register.field_value(status, "busy"):
                    self.log("MDIO_COMMAND answered busy; MDIO is free now, sent again")
                    return True
                time.sleep(0.005)
            return False
        if name in ("DOMAIN_RESET", "PHY_CONTROL"):
            time.sleep(0.001)
            self.log(f"{name} answered busy while a reset was pending, sent again")
            return True
        return False
