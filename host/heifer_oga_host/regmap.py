# Register map
import json
import os
import re

MAP_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "registers.json")


class MapError(Exception):
    pass


def number(value):
    if value is None or isinstance(value, int):
        return value
    return int(str(value).replace(",", ""), 0)


def bit_range(text):
    high, _, low = text.partition(":")
    high = int(high)
    low = int(low) if low else high
    return high, low


class Register:
    def __init__(self, entry):
        self.name = entry["name"]
        self.base = number(entry["address"])
        self.access = entry["access"]
        self.unit = entry["unit"]
        self.reset = number(entry.get("reset"))
        self.signed = entry.get("signed", False)
        self.fields = entry.get("fields", [])
        self.index = entry.get("index", [])
        self.description = entry.get("description", "")
        if self.access not in ("R", "W", "RW"):
            raise MapError(f"{self.name}: access {self.access!r} is not R, W or RW")

    @property
    def readable(self):
        return "R" in self.access

    @property
    def writable(self):
        return "W" in self.access

    def address(self, indices=()):
        if len(indices) != len(self.index):
            raise MapError(f"{self.name} takes {len(self.index)} index(es) "
                           f"({', '.join(part['name'] for part in self.index) or 'none'}), got {len(indices)}")
        address = self.base
        for value, part in zip(indices, self.index):
            if not 0 <= value < part["count"]:
                raise MapError(f"{self.name}: {part['name']} {value} is outside 0 to {part['count'] - 1}")
            address += value * part["stride"]
        return address

    def instances(self):
        # every index combination, first index slowest
        combos = [()]
        for part in self.index:
            combos = [combo + (value,) for combo in combos for value in range(part["count"])]
        return combos

    def label(self, indices=()):
        return self.name + "".join(f"[{value}]" for value in indices)

    def field(self, name, direction="read"):
        for field in self.fields:
            if field["name"] == name and field.get("on", direction) == direction:
                return field
        raise MapError(f"{self.name} has no {direction} field {name}")

    def field_value(self, value, name, direction="read"):
        high, low = bit_range(self.field(name, direction)["bits"])
        return (value >> low) & ((1 << (high - low + 1)) - 1)

    def flag_bits(self, direction="write"):
        """Every single bit that a name sets: one-bit fields and the flags of wider ones."""
        bits = {}
        for field in self.fields:
            if field.get("on", direction) != direction:
                continue
            high, low = bit_range(field["bits"])
            if "flags" in field:
                for offset, flag in enumerate(field["flags"]):
                    bits[flag] = low + offset
            elif high == low:
                bits[field["name"]] = low
        return bits

    def compose(self, direction="write", **values):
        """A register value from field values by name."""
        word = 0
        for name, value in values.items():
            high, low = bit_range(self.field(name, direction)["bits"])
            if not 0 <= value < 1 << (high - low + 1):
                raise MapError(f"{self.name} field {name}: {value} does not fit bits {high}:{low}")
            word |= value << low
        return word

    def decode(self, value, direction="read"):
        """Fields of a value as (name, number, text) tuples."""
        decoded = []
        for field in self.fields:
            if field.get("on", direction) != direction:
                continue
            high, low = bit_range(field["bits"])
            part = (value >> low) & ((1 << (high - low + 1)) - 1)
            text = str(part) if high - low < 4 else f"0x{part:X}"
            if "values" in field:
                text = field["values"].get(str(part), f"unknown {part}")
            elif "flags" in field:
                names = [flag for bit, flag in enumerate(field["flags"]) if part >> bit & 1]
                text = " ".join(names) if names else "none"
            decoded.append((field["name"], part, text))
        return decoded


class RegisterMap:
    def __init__(self, path=MAP_PATH):
        self.path = path
        try:
            with open(path) as handle:
                document = json.load(handle)
        except (OSError, ValueError) as error:
            raise MapError(f"cannot read the register map {path}: {error}")
        self.constants = {key: number(value) for key, value in document.get("constants", {}).items()}
        self.registers = [Register(entry) for entry in document["registers"]]
        self.by_name = {}
        for register in self.registers:
            key = register.name.lower()
            if key in self.by_name:
                raise MapError(f"register name {register.name} appears twice")
            self.by_name[key] = register
        self.by_address = {}
        for register in self.registers:
            for indices in register.instances():
                address = register.address(indices)
                if address in self.by_address:
                    other = self.by_address[address]
                    raise MapError(f"address 0x{address:06X} of {register.label(indices)} is also {other[0].label(other[1])}")
                self.by_address[address] = (register, indices)

    def __getitem__(self, name):
        return self.lookup(name)[0]

    def lookup(self, text):
        """A name such as STATUS, frames[3] or histogram[1][20], or an address, as (register, indices)."""
        text = text.strip()
        if re.fullmatch(r"0[xX][0-9A-Fa-f]+|\d+", text):
            address = int(text, 0)
            if address in self.by_address:
                return self.by_address[address]
            raise MapError(f"address 0x{address:06X} is not in the register map")
        match = re.fullmatch(r"(\w+)((?:\[\d+\])*)", text)
        if not match:
            raise MapError(f"cannot read the register name {text!r}")
        register = self.by_name.get(match.group(1).lower())
        if register is None:
            raise MapError(f"no register is named {match.group(1)}")
        indices = tuple(int(value) for value in re.findall(r"\[(\d+)\]", match.group(2)))
        return register, indices

    def expand(self, text):
        """Every (register, indices) that a name stands for: frames stands for frames[0] to frames[7]."""
        register, indices = self.lookup(text)
        if len(indices) == len(register.index):
            return [(register, indices)]
        if len(indices) > len(register.index):
            register.address(indices)
        return [(register, combo) for combo in register.instances() if combo[:len(indices)] == indices]

    def address(self, text):
        register, indices = self.lookup(text)
        return register.address(indices)
