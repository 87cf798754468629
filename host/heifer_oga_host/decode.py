# Record stream decoder
import csv
import json
import sys

from . import records
from .capfile import Source
from .records import (BATCH_HEADER, EVENT, EXCEPTION, HOLDOVER, LOCKED, LOSS, ORDER, RECORD_BYTES, SUMMARY,
                      TIME_LOCKED, UNLOCKED, RecordError)

COLUMNS = ["batch", "index", "type", "time", "time_status", "time_low", "class", "gateway", "side", "position",
           "late", "session", "sequence", "symbol", "ioc", "quantity_ahead", "reason", "ack_type", "quantity",
           "event", "unit", "argument", "cause", "orders_lost", "exceptions_lost", "events_lost", "summaries_lost",
           "folded0", "folded1", "folded2", "folded3"]

NAMED = {"class": records.CLASS_NAMES, "position": records.POSITION_NAMES,
         "time_status": records.TIME_STATUS_NAMES, "reason": records.REASON_NAMES,
         "ack_type": records.ACK_NAMES, "event": records.EVENT_NAMES}

LOSS_COUNTS = ("orders_lost", "exceptions_lost", "events_lost", "summaries_lost")
CAUSES = ("export link down", "stamp-domain reset", "core reset")


class Decoder:
    def __init__(self, path, port=20295, lock_step=None, output=None, output_format="csv"):
        self.path = path
        self.port = port
        self.user_step = lock_step
        self.output = output
        self.output_format = output_format
        self.lock_events = None
        self.step_sources = {}
        self.by_type = {kind: 0 for kind in records.TYPE_NAMES}
        self.by_event = {}
        self.batches = 0
        self.bad = []
        self.gaps = 0
        self.missing = 0
        self.repeats = 0
        self.expected = None
        self.losses = {name: 0 for name in LOSS_COUNTS}
        self.loss_records_by_cause = {cause: 0 for cause in CAUSES}
        self.unresolved = 0
        self.across_bases = 0
        self.first_time = None
        self.last_time = None
        self.source = None

    # the first-lock step

    def _find_lock_events(self):
        """Every TIME_LOCKED event in the file, as (event time, signed step)."""
        events = []
        for _, payload in Source(self.path, self.port):
            if len(payload) < BATCH_HEADER.size or payload[:2] != b"OG":
                continue
            for offset in range(BATCH_HEADER.size, len(payload) - RECORD_BYTES + 1, RECORD_BYTES):
                if payload[offset] == 0x31 and payload[offset + 1] >> 4 == 0:
                    record = records.decode_record(payload, offset)
                    events.append((record["time"], records.signed(record["argument"] & records.TIME_MASK, 48)))
        return events

    def _step(self, header_time):
        if self.lock_events is None:
            self.lock_events = self._find_lock_events()
        before = [event for event in self.lock_events if event[0] <= header_time]
        if before:
            event_time, step = max(before)
            self.step_sources[f"TIME_LOCKED event at {event_time}"] = step
            return step
        if self.user_step is not None:
            self.step_sources["--lock-step"] = self.user_step
            return self.user_step
        return None

    def full_time(self, record_status, low, batch):
        # The record and its header in one time base: the spec's rule. An unlocked
        # record next to a locked or holdover header is T = R, so its reference is
        # the header's time less the first-lock step, taken to the nearest match
        # because a step read from the registers is only known to some ticks.
        header_status = batch.time_status
        record_locked = record_status in (LOCKED, HOLDOVER)
        header_locked = header_status in (LOCKED, HOLDOVER)
        if record_status == UNLOCKED and header_locked:
            step = self._step(batch.time)
            if step is None:
                self.unresolved += 1
                return None
            self.across_bases += 1
            return records.extend_time_nearest(low, (batch.time - step) & records.TIME_MASK)
        if record_locked and header_status == UNLOCKED:
            step = self._step(batch.time)
            if step is None:
                self.unresolved += 1
                return None
            self.across_bases += 1
            return records.extend_time_nearest(low, (batch.time + step) & records.TIME_MASK)
        return records.extend_time(low, batch.time)

    # datagrams and records

    def _sequence(self, sequence):
        if self.expected is not None:
            difference = (sequence - self.expected) & 0xFFFFFFFF
            if difference >= 0x80000000:
                self.repeats += 1
                self.report(f"batch {sequence} repeated or out of order, {self.expected} was expected")
                return
            if difference:
                self.gaps += 1
                self.missing += difference
                self.report(f"sequence gap: {difference} batch(es) missing before batch {sequence}")
        self.expected = (sequence + 1) & 0xFFFFFFFF

    def report(self, message):
        print(f"decode: {message}", file=sys.stderr)

    def run(self, limit_report=20):
        self.source = Source(self.path, self.port)
        self.source.format = self.source.check()
        writer = None
        if self.output is not None and self.output_format == "csv":
            writer = csv.writer(self.output, lineterminator="\n")
            writer.writerow(COLUMNS)
        # per type: output column, shift, mask and name table of every field
        column = {name: position for position, name in enumerate(COLUMNS)}
        layouts = {}
        for kind, fields in records._FIELDS.items():
            spec = [(name, column[name], low, mask, NAMED.get(name)) for name, low, mask in fields
                    if name != "reserved"]
            template = [""] * len(COLUMNS)
            template[2] = records.TYPE_NAMES[kind]
            names = [name for name, _, _, _, _ in spec]
            low_position = names.index("time_low") if "time_low" in names else None
            status_position = names.index("time_status") if "time_status" in names else None
            layouts[kind] = (spec, template, names, low_position, status_position)
        time_column = column["time"]
        span = records.TIME_LOW_SPAN - 1
        from_bytes = int.from_bytes
        json_lines = self.output is not None and writer is None

        for receive_time, payload in self.source:
            try:
                batch = records.decode_batch_header(payload)
                words = [from_bytes(payload[offset:offset + RECORD_BYTES], "big")
                         for offset in range(BATCH_HEADER.size, len(payload), RECORD_BYTES)]
                for index, word in enumerate(words):
                    if word >> 124 not in layouts:
                        raise RecordError(f"batch {batch.sequence}: record {index + 1}: unknown record type "
                                          f"{word >> 124}")
            except RecordError as error:
                self.bad.append(str(error))
                if len(self.bad) <= limit_report:
                    self.report(f"refused: {error}")
                continue
            self.batches += 1
            self._sequence(batch.sequence)
            reference = batch.time
            header_status = batch.time_status
            by_type = self.by_type
            for index, word in enumerate(words):
                kind = word >> 124
                by_type[kind] += 1
                spec, template, names, low_position, status_position = layouts[kind]
                values = [word >> low & mask for _, _, low, mask, _ in spec]
                if low_position is not None:
                    status = values[status_position]
                    low = values[low_position]
                    if status == header_status or (status != UNLOCKED and header_status != UNLOCKED):
                        full = reference - ((reference - low) & span)
                    else:
                        full = self.full_time(status, low, batch)
                elif kind == EVENT:
                    full = values[2]
                    self.by_event[values[0]] = self.by_event.get(values[0], 0) + 1
                    if values[0] == TIME_LOCKED:
                        values[3] = records.signed(values[3] & records.TIME_MASK, 48)
                else:
                    full = values[5]
                    for position, name in enumerate(LOSS_COUNTS, 1):
                        self.losses[name] += values[position]
                    for bit, cause in enumerate(CAUSES):
                        if values[0] >> bit & 1:
                            self.loss_records_by_cause[cause] += 1
                if full is not None:
                    if self.first_time is None:
                        self.first_time = full
                    self.last_time = full
                if writer is not None:
                    row = template[:]
                    row[0] = batch.sequence
                    row[1] = index
                    for (_, position, _, _, table), value in zip(spec, values):
                        row[position] = table.get(value, value) if table else value
                    row[time_column] = "" if full is None else full
                    writer.writerow(row)
                elif json_lines:
                    out = {"batch": batch.sequence, "index": index, "type": template[2]}
                    for (name, _, _, _, table), value in zip(spec, values):
                        out[name] = table.get(value, value) if table else value
                    out["time"] = full
                    self.output.write(json.dumps(out) + "\n")
        if len(self.bad) > limit_report:
            self.report(f"and {len(self.bad) - limit_report} more refused datagram(s)")
        for problem in self.source.problems:
            self.report(problem)

    def summary(self):
        lines = []
        total = sum(self.by_type.values())
        lines.append(f"{self.source.format} file {self.path}: {self.batches} batches, {total} records, "
                     f"{len(self.bad)} datagram(s) refused, {self.source.skipped} other packet(s) skipped")
        lines.append("records by type: " + ", ".join(f"{records.TYPE_NAMES[kind]} {count}"
                                                     for kind, count in self.by_type.items()))
        if self.by_event:
            lines.append("events: " + ", ".join(f"{records.EVENT_NAMES.get(code, hex(code))} {count}"
                                                for code, count in sorted(self.by_event.items())))
        lines.append(f"batch sequence: {self.gaps} gap(s), {self.missing} batch(es) missing, "
                     f"{self.repeats} repeated or out of order")
        if self.source.host_drops is not None:
            lines.append(f"host drops recorded by the capture: {self.source.host_drops} datagram(s) dropped "
                         f"by this host's kernel, so {self.missing - self.source.host_drops} missing batch(es) "
                         "were lost before the host socket")
        lines.append("records lost, as the loss records report: " +
                     ", ".join(f"{name.replace('_lost', '')} {value}" for name, value in self.losses.items()) +
                     f" (loss records by cause: " +
                     ", ".join(f"{cause} {count}" for cause, count in self.loss_records_by_cause.items()) + ")")
        if self.across_bases or self.unresolved:
            sources = "; ".join(f"{source}: {step}" for source, step in self.step_sources.items()) or "none"
            lines.append(f"time extension across the first lock: {self.across_bases} record(s) extended with the "
                         f"first-lock step from {sources}; {self.unresolved} record(s) left at their 27-bit time "
                         "because the step is unknown")
        return lines
