# Flash update against the model of the register bus's flash path
import os
import random
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from heifer_oga_host import flash, frames  # noqa: E402
from heifer_oga_host.client import AnswerLost, RegisterClient  # noqa: E402
from appliance_model import GOLDEN, PASS, ApplianceModel, ModelTransport  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
UPDATE_BUILD = 0x01020304
GOLDEN_BUILD = 0x0A0B0C0D


def bitstream(seed, size):
    """A stand-in for an ecppack bitstream: its header, the preamble, then random bytes."""
    generator = random.Random(seed)
    return (b"\xff\x00Part: LFE5U-85F-7CABGA554\x00\xff\xff\xbd\xb3" +
            bytes(generator.randrange(256) for _ in range(size)))


class PageDrop:
    """Drops the answer to the second request after the one that starts the given page program."""

    def __init__(self, page):
        self.page = page
        self.pages = 0
        self.countdown = None
        self.dropped = False

    def __call__(self, number, payload):
        _, operations = frames.decode_request(payload)
        if any(op.code == frames.WRITE and op.data == 0x102 for op in operations):
            self.pages += 1
            if self.pages == self.page:
                self.countdown = 2
                return False
        if self.countdown is not None and not self.dropped:
            self.countdown -= 1
            if self.countdown == 0:
                self.dropped = True
                return True
        return False


class FlashUpdate(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.directory = tempfile.TemporaryDirectory()
        cls.update_bit = bitstream(1, 9000)
        cls.golden_bit = bitstream(2, 7000)
        paths = {}
        for name, data in (("update.bit", cls.update_bit), ("golden.bit", cls.golden_bit)):
            paths[name] = os.path.join(cls.directory.name, name)
            with open(paths[name], "wb") as handle:
                handle.write(data)
        cls.flash_bin = os.path.join(cls.directory.name, "flash.bin")
        subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "make_flash_image.py"), "--primary",
                        paths["update.bit"], "--golden", paths["golden.bit"], "--output", cls.flash_bin],
                       check=True, capture_output=True)
        cls.update_path = paths["update.bit"]

    @classmethod
    def tearDownClass(cls):
        cls.directory.cleanup()

    def setUp(self):
        # the flash holds an old primary image and the golden image
        self.model = ApplianceModel(golden_build=GOLDEN_BUILD, images={self.update_bit: UPDATE_BUILD})
        old = bitstream(3, 12000)
        self.model.flash.memory[256:256 + len(old)] = old
        self.model.flash.memory[GOLDEN + 256:GOLDEN + 256 + len(self.golden_bit)] = self.golden_bit
        self.golden_before = bytes(self.model.flash.memory[GOLDEN:])
        self.log = []

    def client(self, drop=None):
        self.transport = ModelTransport(self.model, drop)
        return RegisterClient(self.transport, self.model.map, timeout=0.005, read_retries=3)

    def updater(self, client):
        return flash.FlashUpdater(client, log=self.log.append)

    def test_image_from_flash_bin(self):
        image, kind = flash.load_image(self.flash_bin, GOLDEN)
        self.assertEqual(kind, "flash image")
        self.assertEqual(image[256:256 + len(self.update_bit)], self.update_bit)
        self.assertEqual(len(image) % 256, 0)
        bit_image, kind = flash.load_image(self.update_path, GOLDEN)
        self.assertEqual((kind, bit_image), ("bitstream", image))

    def test_image_past_the_golden_boundary_refused(self):
        path = os.path.join(self.directory.name, "large.bit")
        with open(path, "wb") as handle:
            handle.write(bitstream(4, 70000))
        with self.assertRaisesRegex(flash.FlashError, "past the golden boundary at 0x010000"):
            flash.load_image(path, 0x10000)

    def test_not_an_image_refused(self):
        path = os.path.join(self.directory.name, "text.bin")
        with open(path, "wb") as handle:
            handle.write(b"\0" * 1000)
        with self.assertRaisesRegex(flash.FlashError, "neither a flash image"):
            flash.load_image(path, GOLDEN)

    def test_golden_area_refused_by_the_programmer(self):
        updater = self.updater(self.client())
        with self.assertRaisesRegex(flash.FlashError, "refused the command"):
            updater.erase(GOLDEN)
        with self.assertRaisesRegex(flash.FlashError, "refused the command"):
            updater.program(GOLDEN + 0x1000, b"\0" * 256)
        self.assertEqual(bytes(self.model.flash.memory[GOLDEN:]), self.golden_before)
        self.assertEqual(self.model.flash.golden_writes, 0)

    def test_update_lost_answer_restart_and_reboot(self):
        image, _ = flash.load_image(self.flash_bin, GOLDEN)

        # an answer lost inside the fifth page program stops the update with chip select asserted
        drop = PageDrop(5)
        with self.assertRaises(AnswerLost):
            self.updater(self.client(drop)).update(image)
        self.assertTrue(drop.dropped)
        self.assertEqual(self.model.programmer.period, PASS)

        # the update started again closes that period first, then programs and verifies
        self.updater(self.client()).update(image)
        self.assertEqual(self.model.flash.errors, [])
        self.assertEqual(bytes(self.model.flash.memory[:len(image)]), image)
        self.assertEqual(bytes(self.model.flash.memory[GOLDEN:]), self.golden_before)

        # the reboot's answer is lost, and the client polls until the update image answers
        client = self.client()
        after = flash.reboot(client, wait=1.0, log=self.log.append, settle=0)
        self.assertEqual(self.model.reboots, 1)
        self.assertGreaterEqual(client.resent, 1)
        self.assertEqual(after["build"], UPDATE_BUILD)
        told = flash.which_image(after, None, UPDATE_BUILD, GOLDEN_BUILD)
        self.assertIn("the update image runs", told[0])

    def test_restart_without_closing_corrupts(self):
        # the same drop, with the closing step left out: the write enable goes out as page data
        image, _ = flash.load_image(self.flash_bin, GOLDEN)
        with self.assertRaises(AnswerLost):
            self.updater(self.client(PageDrop(5))).update(image)
        updater = self.updater(self.client())
        updater.close_select = lambda: None
        with self.assertRaises(flash.FlashError):
            updater.update(image)

    def test_golden_image_reported_after_a_failed_update(self):
        image, _ = flash.load_image(self.flash_bin, GOLDEN)
        updater = self.updater(self.client())
        updater.close_select()
        updater.erase(0)
        after = flash.reboot(self.client(), wait=1.0, log=self.log.append, settle=0)
        self.assertEqual(after["build"], GOLDEN_BUILD)
        self.assertIn("the golden image runs", flash.which_image(after, None, UPDATE_BUILD, GOLDEN_BUILD)[0])
        told = flash.which_image(after, {"build": UPDATE_BUILD, "version": 0x10001})
        self.assertIn("do not tell which image runs", told[0])
        self.assertIn("BUILD changed", told[0])
        del image


if __name__ == "__main__":
    unittest.main()
