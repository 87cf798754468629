# Capture on the loopback interface at a low rate, with a burst into a stopped capture
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from capture_run import CaptureProcess  # noqa: E402
from heifer_oga_host.decode import Decoder  # noqa: E402
from replay import replay  # noqa: E402


class LowRateCapture(unittest.TestCase):
    def test_host_drops_apart_from_the_gap(self):
        with tempfile.TemporaryDirectory() as directory:
            path = os.path.join(directory, "low.cap")
            capture = CaptureProcess(path, receive_buffer=16384)
            try:
                sent = replay(capture.port, 100, rate=2000, first=1, log=None)[0]
                capture.pause()
                sent += replay(capture.port, 300, rate=0, first=101, log=None)[0]
            finally:
                capture.resume()
            sent += replay(capture.port, 100, rate=2000, first=401, skip={450}, log=None)[0]
            figures = capture.finish()
            print(f"\n    low-rate capture: {sent} sent, {figures['datagrams']} captured, host drops "
                  f"{figures['drops']}, {figures['missing']} missing in {figures['gaps']} gap(s), "
                  f"kernel granted {capture.granted} bytes", end=" ")
            self.assertEqual(sent, 499)
            self.assertGreater(figures["drops"], 0)
            self.assertEqual(figures["datagrams"] + figures["drops"], sent)
            self.assertEqual(figures["missing"], figures["drops"] + 1)
            self.assertEqual(figures["before_socket"], 1)

            decoder = Decoder(path)
            decoder.report = lambda message: None
            decoder.run()
            self.assertEqual(decoder.batches, figures["datagrams"])
            self.assertEqual(decoder.missing, figures["missing"])
            self.assertEqual(decoder.source.host_drops, figures["drops"])
            self.assertIn("1 missing batch(es) were lost before the host socket", "\n".join(decoder.summary()))


if __name__ == "__main__":
    unittest.main()
