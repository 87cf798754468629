# hoga commands over UDP against the appliance model
import os
import socket
import subprocess
import sys
import tempfile
import threading
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from appliance_model import ApplianceModel  # noqa: E402
from heifer_oga_host import frames  # noqa: E402
from test_flash import bitstream  # noqa: E402

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(HOST)


class Server:
    """The model on a loopback UDP port, dropping answers to writes when told to."""

    def __init__(self, model):
        self.model = model
        self.drop_writes = False
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("127.0.0.1", 0))
        self.socket.settimeout(0.1)
        self.port = self.socket.getsockname()[1]
        self.running = True
        self.thread = threading.Thread(target=self.serve)
        self.thread.start()

    def serve(self):
        while self.running:
            try:
                payload, source = self.socket.recvfrom(2048)
            except socket.timeout:
                continue
            answer = self.model.handle(payload)
            writes = any(op.code == frames.WRITE for op in frames.decode_request(payload)[1])
            if answer is not None and not (self.drop_writes and writes):
                self.socket.sendto(answer, source)

    def stop(self):
        self.running = False
        self.thread.join()
        self.socket.close()


class Commands(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.directory = tempfile.TemporaryDirectory()
        cls.update = os.path.join(cls.directory.name, "update.bit")
        with open(cls.update, "wb") as handle:
            handle.write(bitstream(5, 3000))
        with open(cls.update, "rb") as handle:
            image = handle.read()
        cls.model = ApplianceModel(images={image: 0x01020304})
        cls.model.silent_after_reboot = 2
        cls.server = Server(cls.model)

    @classmethod
    def tearDownClass(cls):
        cls.server.stop()
        cls.directory.cleanup()

    def hoga(self, *arguments, port=None):
        command = [sys.executable, os.path.join(HOST, "hoga"), "--appliance", "127.0.0.1", "--register-port",
                   str(port or self.server.port), "--timeout", "0.2", *arguments]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        return result.returncode, result.stdout + result.stderr

    def test_status(self):
        status, output = self.hoga("status")
        self.assertEqual(status, 0, output)
        for text in ("ID 0x4F470230 (560 sessions)", "time_locked        1", "tap_up             tap0",
                     "T - R 123456789 ticks", "down_events", "NO_SESSION", "dropped_quantity", "batches_sent"):
            self.assertIn(text, output)

    def test_read_write_and_statuses(self):
        self.assertEqual(self.hoga("write", "SCRATCH", "0x55")[0], 0)
        status, output = self.hoga("read", "SCRATCH", "0x7")
        self.assertEqual(status, 5, output)
        self.assertIn("0x00000055", output)
        self.assertIn("no such register (0xC1)", output)
        status, output = self.hoga("write", "ID", "1")
        self.assertEqual(status, 2, output)
        status, output = self.hoga("read", "NOT_A_REGISTER")
        self.assertEqual(status, 2, output)
        self.assertIn("no register is named NOT_A_REGISTER", output)

    def test_no_answer(self):
        silent = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        silent.bind(("127.0.0.1", 0))
        status, output = self.hoga("--retries", "1", "read", "ID", port=silent.getsockname()[1])
        silent.close()
        self.assertEqual(status, 3, output)
        self.assertIn("after 2 sends", output)

    def test_lost_write_answer(self):
        self.server.drop_writes = True
        try:
            status, output = self.hoga("write", "SCRATCH", "1")
        finally:
            self.server.drop_writes = False
        self.assertEqual(status, 4, output)
        self.assertIn("it was not sent again", output)

    def test_flash_update_and_reboot(self):
        status, output = self.hoga("flash-update", self.update, "--build", "0x01020304", "--reboot-wait", "10")
        self.assertEqual(status, 0, output)
        self.assertIn("reboot: the update image runs", output)


if __name__ == "__main__":
    unittest.main()
