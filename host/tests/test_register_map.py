# Register map check on the committed map and on changed copies
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from heifer_oga_host.regmap import MapError, RegisterMap  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "host", "check_register_map.py")
MOVED = os.path.join(ROOT, "tests", "cases", "host", "registers_moved_address.json")


def check(*arguments):
    result = subprocess.run([sys.executable, CHECK, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def changed_copy(directory, source, old, new):
    target = os.path.join(directory, os.path.basename(source))
    if os.path.isdir(source):
        shutil.copytree(source, target)
        return target
    with open(source) as handle:
        text = handle.read()
    if old not in text:
        raise AssertionError(f"{old!r} is not in {source}")
    with open(target, "w") as handle:
        handle.write(text.replace(old, new, 1))
    return target


class RegisterMapCheck(unittest.TestCase):
    def setUp(self):
        self.directory = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.directory.cleanup()

    def test_committed_map_passes(self):
        status, output = check()
        self.assertEqual(status, 0, output)
        self.assertIn("70 registers, 4300 addresses", output)

    def test_moved_address_fails(self):
        status, output = check("--map", MOVED)
        self.assertEqual(status, 1, output)
        self.assertIn("RTL: SCRATCH at 0x000007 is decoded by no unit", output)
        self.assertIn("document: SCRATCH is at 0x000004, the map says 0x000007", output)

    def test_changed_rtl_decode_fails(self):
        rtl = changed_copy(self.directory.name, os.path.join(ROOT, "rtl"), None, None)
        book = os.path.join(rtl, "book_engine.v")
        with open(book) as handle:
            text = handle.read()
        with open(book, "w") as handle:
            handle.write(text.replace("decode_level_value = creg_addr == 24'h000013",
                                      "decode_level_value = creg_addr == 24'h00001F"))
        status, output = check("--rtl", rtl)
        self.assertEqual(status, 1, output)
        self.assertIn("LEVEL_VALUE at 0x000013 is decoded by no unit", output)

    def test_changed_document_fails(self):
        doc = changed_copy(self.directory.name, os.path.join(ROOT, "doc", "interface.rst"),
                           "bit 10 export link up", "bit 11 export link up")
        status, output = check("--doc", doc)
        self.assertEqual(status, 1, output)
        self.assertIn("STATUS names bits 11", output)

    def test_unparsed_rtl_fails(self):
        rtl = changed_copy(self.directory.name, os.path.join(ROOT, "rtl"), None, None)
        os.remove(os.path.join(rtl, "timebase.v"))
        status, output = check("--rtl", rtl)
        self.assertEqual(status, 1, output)
        self.assertIn("cannot read", output)

    def test_names_and_indices(self):
        register_map = RegisterMap()
        self.assertEqual(register_map.address("frames[2]"), 0x000121)
        self.assertEqual(register_map.address("class_counts[3][6]"), 0x00023E)
        self.assertEqual(register_map.address("BAND_BASE[1][1023]"), 0x0207FF)
        self.assertEqual(register_map.address("histogram[3][463]"), 0x0107CF)
        with self.assertRaisesRegex(MapError, "tap 8 is outside 0 to 7"):
            register_map.address("frames[8]")
        with self.assertRaisesRegex(MapError, "no register is named FRAME"):
            register_map.address("FRAME")
        with self.assertRaisesRegex(MapError, "address 0x000007 is not in the register map"):
            register_map.lookup("0x7")


if __name__ == "__main__":
    unittest.main()
