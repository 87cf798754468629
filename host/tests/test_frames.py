# Register frame encoder and decoder
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from heifer_oga_host import frames  # noqa: E402
from heifer_oga_host.frames import FrameError, Operation, read_op, write_op  # noqa: E402

# Typed from the register request header and operation tables of the interface document
READ_STATUS_REQUEST = bytes.fromhex("4F52 0101 01020304" "01 000002 00000000")
READ_STATUS_RESPONSE = bytes.fromhex("4F53 0101 01020304" "81 000002 00FF043D")
TWO_OPS_REQUEST = bytes.fromhex("4F52 0102 DEADBEEF" "02 000004 12345678" "01 000101 00000000")
TWO_OPS_RESPONSE = bytes.fromhex("4F53 0102 DEADBEEF" "82 000004 12345678" "81 000101 0000002A")


def response(count, magic=0x4F53, version=1, tag=1, extra=0, status=0x81):
    body = b"".join(bytes([status]) + (index).to_bytes(3, "big") + b"\0\0\0\0" for index in range(count))
    return magic.to_bytes(2, "big") + bytes([version, count]) + tag.to_bytes(4, "big") + body + b"\0" * extra


class Encoder(unittest.TestCase):
    def test_read_request(self):
        self.assertEqual(frames.encode_request(0x01020304, [read_op(2)]), READ_STATUS_REQUEST)

    def test_write_and_read_request(self):
        self.assertEqual(frames.encode_request(0xDEADBEEF, [write_op(4, 0x12345678), read_op(0x101)]),
                         TWO_OPS_REQUEST)

    def test_thirty_two_operations(self):
        payload = frames.encode_request(7, [read_op(index) for index in range(32)])
        self.assertEqual(len(payload), 8 + 32 * 8)
        self.assertEqual(payload[3], 32)

    def test_count_zero_refused(self):
        with self.assertRaisesRegex(FrameError, "operation count 0, at least 1"):
            frames.encode_request(1, [])

    def test_count_33_refused(self):
        with self.assertRaisesRegex(FrameError, "operation count 33, at most 32"):
            frames.encode_request(1, [read_op(0)] * 33)

    def test_bad_code_refused(self):
        with self.assertRaisesRegex(FrameError, "operation code 3"):
            frames.encode_request(1, [Operation(3, 0)])

    def test_wide_address_refused(self):
        with self.assertRaisesRegex(FrameError, "does not fit 24 bits"):
            frames.encode_request(1, [read_op(0x1000000)])

    def test_wide_data_refused(self):
        with self.assertRaisesRegex(FrameError, "does not fit 32 bits"):
            frames.encode_request(1, [write_op(4, 1 << 32)])


class Decoder(unittest.TestCase):
    def test_read_response(self):
        tag, answered = frames.decode_response(READ_STATUS_RESPONSE, 0x01020304, [read_op(2)])
        self.assertEqual(tag, 0x01020304)
        self.assertEqual((answered[0].status, answered[0].address, answered[0].data), (0x81, 2, 0x00FF043D))

    def test_two_operation_response(self):
        _, answered = frames.decode_response(TWO_OPS_RESPONSE, request=[write_op(4, 0x12345678), read_op(0x101)])
        self.assertEqual([(op.status, op.data) for op in answered], [(0x82, 0x12345678), (0x81, 42)])

    def test_every_status_named(self):
        for status, name in ((0x81, "read done"), (0x82, "write done"), (0xC1, "no such register"),
                             (0xC2, "busy, refused"), (0xC3, "timed out")):
            _, answered = frames.decode_response(response(1, status=status))
            self.assertEqual(answered[0].status_name, name)
            self.assertEqual(answered[0].failed, status >= 0xC1)

    def test_request_round_trip(self):
        tag, operations = frames.decode_request(TWO_OPS_REQUEST)
        self.assertEqual(tag, 0xDEADBEEF)
        self.assertEqual([(op.code, op.address, op.data) for op in operations], [(2, 4, 0x12345678), (1, 0x101, 0)])

    def test_wrong_magic_refused(self):
        with self.assertRaisesRegex(FrameError, "magic 0x4F52, expected 0x4F53"):
            frames.decode_response(response(1, magic=0x4F52))

    def test_wrong_version_refused(self):
        with self.assertRaisesRegex(FrameError, "version 2, expected 1"):
            frames.decode_response(response(1, version=2))

    def test_count_zero_refused(self):
        with self.assertRaisesRegex(FrameError, "operation count 0"):
            frames.decode_response(response(0))

    def test_count_33_refused(self):
        with self.assertRaisesRegex(FrameError, "operation count 33"):
            frames.decode_response(response(33))

    def test_length_disagrees_with_count(self):
        with self.assertRaisesRegex(FrameError, "disagree with the operation count 2"):
            frames.decode_response(response(2)[:-8])
        with self.assertRaisesRegex(FrameError, "disagree with the operation count 1"):
            frames.decode_response(response(1, extra=3))

    def test_short_header_refused(self):
        with self.assertRaisesRegex(FrameError, "shorter than the 8-byte header"):
            frames.decode_response(b"\x4f\x53\x01")

    def test_unknown_status_refused(self):
        with self.assertRaisesRegex(FrameError, "unknown status 0x80"):
            frames.decode_response(response(1, status=0x80))

    def test_tag_mismatch_refused(self):
        with self.assertRaisesRegex(FrameError, "tag 0x00000001, expected 0x00000002"):
            frames.decode_response(response(1), request_tag=2)

    def test_address_echo_checked(self):
        with self.assertRaisesRegex(FrameError, "answers address 0x000000, the request asked for 0x000002"):
            frames.decode_response(response(1), request=[read_op(2)])

    def test_count_against_request(self):
        with self.assertRaisesRegex(FrameError, "2 operations answer a request of 1"):
            frames.decode_response(response(2), request=[read_op(0)])


if __name__ == "__main__":
    unittest.main()
