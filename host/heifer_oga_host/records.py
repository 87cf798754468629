# Record batches and their records
import struct

BATCH_MAGIC = 0x4F47
BATCH_VERSION = 1
MAX_RECORDS = 88
RECORD_BYTES = 16
BATCH_HEADER = struct.Struct(">HBBIBBHI")

ORDER, EXCEPTION, EVENT, LOSS, SUMMARY = 1, 2, 3, 4, 5
TYPE_NAMES = {ORDER: "order", EXCEPTION: "exception", EVENT: "event", LOSS: "loss", SUMMARY: "summary"}

LOCKED, UNLOCKED, HOLDOVER = 0, 1, 2
TIME_STATUS_NAMES = {0: "LOCKED", 1: "UNLOCKED", 2: "HOLDOVER", 3: "reserved"}
CLASS_NAMES = {0: "IN_ORDER", 1: "GAP", 2: "DUPLICATE", 3: "REORDER", 4: "OVERFLOW", 5: "BEHIND", 6: "NO_SESSION",
               7: "unknown 7"}
POSITION_NAMES = {0: "EXACT", 1: "INCOMPLETE", 2: "CLAMPED", 3: "INCOMPLETE_CLAMPED", 4: "OUT_OF_BAND",
                  5: "NO_SYMBOL", 6: "NOT_VALID", 7: "PARITY"}
REASON_NAMES = {0: "NEVER_SEEN", 1: "REPEAT", 2: "NO_SESSION", 3: "unknown 3"}
ACK_NAMES = {1: "ACCEPT", 2: "REJECT", 3: "FILL", 4: "CANCEL", 5: "DUPLICATE_REJECT"}
EVENT_NAMES = {0x01: "TAP_DOWN", 0x02: "TAP_UP", 0x10: "TIME_LOCKED", 0x11: "HOLDOVER_ENTER",
               0x12: "HOLDOVER_EXIT", 0x20: "CLEAR_DONE", 0x21: "BAND_MOVED", 0x22: "BAND_LOADED"}
TIME_LOCKED = 0x10

# Fields as (name, high bit, low bit), from the record tables of the interface document
LAYOUTS = {
    ORDER: [("class", 123, 121), ("gateway", 120, 119), ("side", 118, 118), ("position", 117, 115),
            ("time_status", 114, 113), ("late", 112, 112), ("session", 111, 102), ("sequence", 101, 70),
            ("symbol", 69, 60), ("ioc", 59, 59), ("time_low", 58, 32), ("quantity_ahead", 31, 0)],
    EXCEPTION: [("reason", 123, 122), ("ack_type", 121, 119), ("gateway", 118, 117), ("side", 116, 116),
                ("time_status", 115, 114), ("late", 113, 113), ("session", 112, 97), ("sequence", 96, 65),
                ("time_low", 64, 38), ("quantity", 37, 6), ("reserved", 5, 0)],
    EVENT: [("event", 123, 116), ("unit", 115, 112), ("time", 111, 64), ("argument", 63, 0)],
    LOSS: [("cause", 123, 120), ("orders_lost", 119, 88), ("exceptions_lost", 87, 72), ("events_lost", 71, 56),
           ("summaries_lost", 55, 48), ("time", 47, 0)],
    SUMMARY: [("time_status", 123, 122), ("time_low", 121, 95), ("reserved", 94, 80), ("folded0", 79, 60),
              ("folded1", 59, 40), ("folded2", 39, 20), ("folded3", 19, 0)],
}

# shifts and masks, for the decoder's inner loop
_FIELDS = {kind: [(name, low, (1 << (high - low + 1)) - 1) for name, high, low in layout]
           for kind, layout in LAYOUTS.items()}

TIME_LOW_BITS = 27
TIME_LOW_SPAN = 1 << TIME_LOW_BITS
TIME_MASK = (1 << 48) - 1


class RecordError(Exception):
    pass


def encode_record(kind, **values):
    if kind not in LAYOUTS:
        raise RecordError(f"record type {kind} is not one of 1 to 5")
    word = kind << 124
    names = {name for name, _, _ in LAYOUTS[kind]}
    for name in values:
        if name not in names:
            raise RecordError(f"{TYPE_NAMES[kind]} record has no field {name}")
    for name, high, low in LAYOUTS[kind]:
        value = values.get(name, 0)
        width = high - low + 1
        if not 0 <= value < 1 << width:
            raise RecordError(f"{TYPE_NAMES[kind]} record: {name} {value} does not fit {width} bits")
        word |= value << low
    return word.to_bytes(RECORD_BYTES, "big")


def decode_record(data, offset=0):
    word = int.from_bytes(data[offset:offset + RECORD_BYTES], "big")
    kind = word >> 124
    fields = _FIELDS.get(kind)
    if fields is None:
        raise RecordError(f"unknown record type {kind}")
    record = {"type": kind}
    for name, low, mask in fields:
        record[name] = word >> low & mask
    return record


def encode_batch(sequence, time_status, time, records):
    if not 1 <= len(records) <= MAX_RECORDS:
        raise RecordError(f"batch: {len(records)} records, a batch holds 1 to {MAX_RECORDS}")
    header = BATCH_HEADER.pack(BATCH_MAGIC, BATCH_VERSION, len(records), sequence & 0xFFFFFFFF, time_status, 0,
                               time >> 32 & 0xFFFF, time & 0xFFFFFFFF)
    return header + b"".join(records)


class Batch:
    __slots__ = ("sequence", "time_status", "time", "count", "payload")

    def __init__(self, sequence, time_status, time, count, payload):
        self.sequence = sequence
        self.time_status = time_status
        self.time = time
        self.count = count
        self.payload = payload


def decode_batch_header(payload):
    """The batch header, after checking magic, version, record count and length."""
    if len(payload) < BATCH_HEADER.size:
        raise RecordError(f"batch: {len(payload)} bytes, shorter than the 16-byte header")
    magic, version, count, sequence, time_status, _, time_high, time_low = BATCH_HEADER.unpack_from(payload)
    if magic != BATCH_MAGIC:
        raise RecordError(f"batch: magic 0x{magic:04X}, expected 0x{BATCH_MAGIC:04X}")
    if version != BATCH_VERSION:
        raise RecordError(f"batch {sequence}: version {version}, expected {BATCH_VERSION}")
    if not 1 <= count <= MAX_RECORDS:
        raise RecordError(f"batch {sequence}: record count {count}, a batch holds 1 to {MAX_RECORDS}")
    body = len(payload) - BATCH_HEADER.size
    if body % RECORD_BYTES:
        whole = body // RECORD_BYTES
        raise RecordError(f"batch {sequence}: truncated record {whole + 1} of {count}, "
                          f"{body % RECORD_BYTES} of {RECORD_BYTES} bytes")
    if body != count * RECORD_BYTES:
        raise RecordError(f"batch {sequence}: {body // RECORD_BYTES} records in {len(payload)} bytes disagree "
                          f"with the record count {count}")
    return Batch(sequence, time_status, time_high << 32 | time_low, count, payload)


def decode_batch(payload):
    batch = decode_batch_header(payload)
    records = []
    for index in range(batch.count):
        try:
            records.append(decode_record(payload, BATCH_HEADER.size + index * RECORD_BYTES))
        except RecordError as error:
            raise RecordError(f"batch {batch.sequence}: record {index + 1}: {error}")
    return batch, records


def extend_time(low, reference):
    """The latest 48-bit time not after the reference whose low 27 bits are low."""
    return (reference - ((reference - low) & (TIME_LOW_SPAN - 1))) & TIME_MASK


def extend_time_nearest(low, reference):
    """The 48-bit time nearest the reference whose low 27 bits are low."""
    difference = (low - reference) & (TIME_LOW_SPAN - 1)
    if difference >= TIME_LOW_SPAN // 2:
        difference -= TIME_LOW_SPAN
    return (reference + difference) & TIME_MASK


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value
