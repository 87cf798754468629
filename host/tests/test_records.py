# Record and batch encoder, decoder and time extension
import io
import os
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from heifer_oga_host import records  # noqa: E402
from heifer_oga_host.decode import Decoder  # noqa: E402
from heifer_oga_host.records import RecordError  # noqa: E402
from helpers import udp_frame, write_capture, write_pcap, write_pcapng  # noqa: E402

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Typed from the record tables of the interface document, bit 127 first
ORDER_HEX = "13515577ab6fbbeaada5a5a512345678"
ORDER_FIELDS = {"class": 1, "gateway": 2, "side": 1, "position": 2, "time_status": 0, "late": 1, "session": 0x155,
                "sequence": 0xDEADBEEF, "symbol": 0x2AA, "ioc": 1, "time_low": 0x5A5A5A5, "quantity_ahead": 0x12345678}
EXCEPTION_HEX = "25e57dde020406082af37bc0003fffc0"
EXCEPTION_FIELDS = {"reason": 1, "ack_type": 3, "gateway": 3, "side": 0, "time_status": 1, "late": 0,
                    "session": 0xBEEF, "sequence": 0x01020304, "time_low": 0x0ABCDEF, "quantity": 0xFFFF,
                    "reserved": 0}
EVENT_HEX = "3100123456789abcffffffffffffec78"
EVENT_FIELDS = {"event": 0x10, "unit": 0, "time": 0x123456789ABC, "argument": (-5000) & ((1 << 64) - 1)}
LOSS_HEX = "45000003e800140003010000deadbeef"
LOSS_FIELDS = {"cause": 5, "orders_lost": 1000, "exceptions_lost": 20, "events_lost": 3, "summaries_lost": 1,
               "time": 0xDEADBEEF}
SUMMARY_HEX = "5880000080000000100002fffff00007"
SUMMARY_FIELDS = {"time_status": 2, "time_low": 0x1000001, "reserved": 0, "folded0": 1, "folded1": 2,
                  "folded2": 0xFFFFF, "folded3": 7}
BATCH_HEADER_HEX = "4F47 01 02 00000010 00 00 000012345678"

CASES = [(records.ORDER, ORDER_HEX, ORDER_FIELDS), (records.EXCEPTION, EXCEPTION_HEX, EXCEPTION_FIELDS),
         (records.EVENT, EVENT_HEX, EVENT_FIELDS), (records.LOSS, LOSS_HEX, LOSS_FIELDS),
         (records.SUMMARY, SUMMARY_HEX, SUMMARY_FIELDS)]


def order(time_low, time_status=records.LOCKED, sequence=1):
    return records.encode_record(records.ORDER, time_low=time_low & 0x7FFFFFF, time_status=time_status,
                                 sequence=sequence)


def decode_file(path, lock_step=None, output_format="jsonl"):
    output = io.StringIO()
    decoder = Decoder(path, lock_step=lock_step, output=output, output_format=output_format)
    decoder.report = lambda message: None
    decoder.run()
    return decoder, output.getvalue()


class Records(unittest.TestCase):
    def test_encode_every_type(self):
        for kind, text, fields in CASES:
            with self.subTest(kind=records.TYPE_NAMES[kind]):
                self.assertEqual(records.encode_record(kind, **fields).hex(), text)

    def test_decode_every_type(self):
        for kind, text, fields in CASES:
            with self.subTest(kind=records.TYPE_NAMES[kind]):
                decoded = records.decode_record(bytes.fromhex(text))
                self.assertEqual(decoded.pop("type"), kind)
                self.assertEqual(decoded, fields)

    def test_layouts_fill_128_bits(self):
        for kind, layout in records.LAYOUTS.items():
            self.assertEqual(4 + sum(high - low + 1 for _, high, low in layout), 128, records.TYPE_NAMES[kind])

    def test_batch_header(self):
        body = [bytes.fromhex(ORDER_HEX), bytes.fromhex(LOSS_HEX)]
        payload = records.encode_batch(0x10, 0, 0x12345678, body)
        self.assertEqual(payload[:16], bytes.fromhex(BATCH_HEADER_HEX))
        batch, decoded = records.decode_batch(payload)
        self.assertEqual((batch.sequence, batch.time_status, batch.time, batch.count), (0x10, 0, 0x12345678, 2))
        self.assertEqual([record["type"] for record in decoded], [1, 4])

    def test_unknown_type_refused(self):
        with self.assertRaisesRegex(RecordError, "unknown record type 6"):
            records.decode_record(bytes.fromhex("6" + "0" * 31))
        with self.assertRaisesRegex(RecordError, "unknown record type 0"):
            records.decode_record(bytes(16))
        with self.assertRaisesRegex(RecordError, "record type 9 is not one of 1 to 5"):
            records.encode_record(9)

    def test_field_too_wide_refused(self):
        with self.assertRaisesRegex(RecordError, "time_low 134217728 does not fit 27 bits"):
            records.encode_record(records.ORDER, time_low=1 << 27)
        with self.assertRaisesRegex(RecordError, "order record has no field argument"):
            records.encode_record(records.ORDER, argument=1)

    def test_batch_counts_refused(self):
        with self.assertRaisesRegex(RecordError, "0 records, a batch holds 1 to 88"):
            records.encode_batch(1, 0, 0, [])
        with self.assertRaisesRegex(RecordError, "89 records, a batch holds 1 to 88"):
            records.encode_batch(1, 0, 0, [order(0)] * 89)


class BadBatches(unittest.TestCase):
    def setUp(self):
        self.good = bytearray(records.encode_batch(5, 0, 1000, [order(10), order(20)]))

    def test_wrong_magic(self):
        self.good[1] = 0x48
        with self.assertRaisesRegex(RecordError, "magic 0x4F48, expected 0x4F47"):
            records.decode_batch(bytes(self.good))

    def test_wrong_version(self):
        self.good[2] = 2
        with self.assertRaisesRegex(RecordError, "batch 5: version 2, expected 1"):
            records.decode_batch(bytes(self.good))

    def test_count_zero(self):
        self.good[3] = 0
        with self.assertRaisesRegex(RecordError, "record count 0, a batch holds 1 to 88"):
            records.decode_batch(bytes(self.good))

    def test_count_89(self):
        self.good[3] = 89
        with self.assertRaisesRegex(RecordError, "record count 89"):
            records.decode_batch(bytes(self.good))

    def test_count_disagrees_with_length(self):
        self.good[3] = 3
        with self.assertRaisesRegex(RecordError, "2 records in 48 bytes disagree with the record count 3"):
            records.decode_batch(bytes(self.good))

    def test_truncated_record(self):
        with self.assertRaisesRegex(RecordError, "truncated record 2 of 2, 9 of 16 bytes"):
            records.decode_batch(bytes(self.good[:-7]))

    def test_short_header(self):
        with self.assertRaisesRegex(RecordError, "shorter than the 16-byte header"):
            records.decode_batch(bytes(self.good[:10]))

    def test_unknown_record_type(self):
        self.good[32] = 0x70
        with self.assertRaisesRegex(RecordError, "batch 5: record 2: unknown record type 7"):
            records.decode_batch(bytes(self.good))


class TimeExtension(unittest.TestCase):
    def test_latest_not_after_header(self):
        header = 0x123456789ABC
        self.assertEqual(records.extend_time((header - 1000) & 0x7FFFFFF, header), header - 1000)
        self.assertEqual(records.extend_time(header & 0x7FFFFFF, header), header)

    def test_across_a_27_bit_boundary(self):
        header = 0x5_0000_0010
        self.assertEqual(records.extend_time((header - 0x20) & 0x7FFFFFF, header), header - 0x20)

    def test_nearest(self):
        reference = 0x5_0000_0010
        self.assertEqual(records.extend_time_nearest((reference + 500) & 0x7FFFFFF, reference), reference + 500)
        self.assertEqual(records.extend_time_nearest((reference - 500) & 0x7FFFFFF, reference), reference - 500)


class DecodeFiles(unittest.TestCase):
    STEP = 5_000_000_000

    def setUp(self):
        self.directory = tempfile.TemporaryDirectory()
        self.path = os.path.join(self.directory.name, "records.cap")

    def tearDown(self):
        self.directory.cleanup()

    def lines(self, text):
        import json
        return [json.loads(line) for line in text.splitlines()]

    def locked_stream(self, with_event=True):
        """Batch 1 unlocked, then a locked batch holding an unlocked record stamped before the step."""
        raw = 0x2_0000_0000
        header_locked = raw + 3000 + self.STEP
        first = records.encode_batch(1, records.UNLOCKED, raw, [order(raw - 100, records.UNLOCKED)])
        body = [order(raw + 2000, records.UNLOCKED, 2), order(header_locked - 50, records.LOCKED, 3)]
        if with_event:
            body.append(records.encode_record(records.EVENT, event=0x10, time=raw + 2500 + self.STEP,
                                              argument=self.STEP))
        second = records.encode_batch(2, records.LOCKED, header_locked, body)
        return [first, second], raw

    def test_capture_file_with_lock_event(self):
        payloads, raw = self.locked_stream()
        write_capture(self.path, payloads)
        decoder, text = decode_file(self.path)
        times = [line["time"] for line in self.lines(text)]
        self.assertEqual(times[:3], [raw - 100, raw + 2000, raw + 3000 + self.STEP - 50])
        self.assertEqual(decoder.across_bases, 1)
        self.assertIn("TIME_LOCKED event at", " ".join(decoder.step_sources))

    def test_user_step_when_no_event(self):
        payloads, raw = self.locked_stream(with_event=False)
        write_capture(self.path, payloads)
        decoder, text = decode_file(self.path, lock_step=self.STEP + 4000)
        self.assertEqual(self.lines(text)[1]["time"], raw + 2000)
        self.assertEqual(list(decoder.step_sources), ["--lock-step"])

    def test_unresolved_without_step(self):
        payloads, _ = self.locked_stream(with_event=False)
        write_capture(self.path, payloads)
        decoder, text = decode_file(self.path)
        self.assertIsNone(self.lines(text)[1]["time"])
        self.assertEqual(decoder.unresolved, 1)
        self.assertIn("1 record(s) left at their 27-bit time", "\n".join(decoder.summary()))

    def test_gaps_repeats_losses_and_host_drops(self):
        loss = records.encode_record(records.LOSS, cause=4, orders_lost=7, exceptions_lost=2, time=5000)
        payloads = [records.encode_batch(sequence, 0, 1 << 30, [order(sequence), loss])
                    for sequence in (1, 2, 5, 6, 6, 7)]
        write_capture(self.path, payloads, host_drops=1)
        decoder, _ = decode_file(self.path)
        self.assertEqual((decoder.gaps, decoder.missing, decoder.repeats), (1, 2, 1))
        self.assertEqual(decoder.losses["orders_lost"], 42)
        self.assertEqual(decoder.loss_records_by_cause["core reset"], 6)
        summary = "\n".join(decoder.summary())
        self.assertIn("1 missing batch(es) were lost before the host socket", summary)
        self.assertIn("records by type: order 6, exception 0, event 0, loss 6, summary 0", summary)

    def test_bad_datagrams_each_named(self):
        good = records.encode_batch(1, 0, 1 << 30, [order(1)])
        wrong_magic = b"\x4f\x48" + good[2:]
        wrong_version = good[:2] + b"\x02" + good[3:]
        unknown_type = good[:16] + b"\x60" + good[17:]
        write_capture(self.path, [good, wrong_magic, wrong_version, good[:-3], unknown_type])
        decoder, _ = decode_file(self.path)
        self.assertEqual(decoder.batches, 1)
        self.assertEqual(len(decoder.bad), 4)
        for text, expected in zip(decoder.bad, ("magic 0x4F48", "version 2", "truncated record 1 of 1",
                                                "unknown record type 6")):
            self.assertIn(expected, text)

    def test_pcap_and_pcapng(self):
        payloads = [records.encode_batch(sequence, 0, 1 << 30, [order(sequence)]) for sequence in (1, 2, 4)]
        frames = [udp_frame(payload) for payload in payloads]
        frames.insert(1, udp_frame(b"\x4f\x53\x01\x01" + bytes(12), destination_port=40000))
        for writer in (write_pcap, write_pcapng):
            with self.subTest(format=writer.__name__):
                write = os.path.join(self.directory.name, "records." + writer.__name__)
                writer(write, frames)
                decoder, text = decode_file(write)
                self.assertEqual(decoder.batches, 3)
                self.assertEqual(decoder.source.skipped, 1)
                self.assertEqual(decoder.missing, 1)
                self.assertEqual(len(text.splitlines()), 3)

    def test_command_line_csv_and_exit_codes(self):
        write_capture(self.path, [records.encode_batch(1, 0, 1 << 30, [order(1), bytes.fromhex(EVENT_HEX)])])
        result = subprocess.run([sys.executable, os.path.join(HOST, "hoga"), "decode", self.path],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stderr)
        lines = result.stdout.splitlines()
        self.assertTrue(lines[0].startswith("batch,index,type,time,time_status"))
        self.assertIn(",event,", lines[2])
        self.assertIn("TIME_LOCKED", lines[2])
        self.assertIn(",-5000,", lines[2])
        with open(self.path, "ab") as handle:
            handle.write(b"\0" * 5)
        result = subprocess.run([sys.executable, os.path.join(HOST, "hoga"), "decode", self.path, "--format", "none"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 8)
        self.assertIn("ends inside an entry header", result.stderr)

    def test_not_a_capture(self):
        with open(self.path, "wb") as handle:
            handle.write(b"plain text\n")
        result = subprocess.run([sys.executable, os.path.join(HOST, "hoga"), "decode", self.path],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("neither a capture of this tool, a pcap nor a pcapng file", result.stdout)


if __name__ == "__main__":
    unittest.main()
