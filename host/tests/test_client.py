# Register client against the appliance model
import os
import socket
import sys
import threading
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from heifer_oga_host import frames  # noqa: E402
from heifer_oga_host.client import (AnswerLost, MalformedAnswer, NoAnswer, OperationFailed,  # noqa: E402
                                    RegisterClient, UdpTransport)
from appliance_model import ApplianceModel, ModelTransport  # noqa: E402


def client_for(model, drop=None, retries=3):
    transport = ModelTransport(model, drop)
    return RegisterClient(transport, model.map, timeout=0.01, read_retries=retries), transport


class Client(unittest.TestCase):
    def setUp(self):
        self.model = ApplianceModel()

    def test_read_by_name_and_address(self):
        client, _ = client_for(self.model)
        self.assertEqual(client.read("ID"), 0x4F470230)
        self.assertEqual(client.read(0x000002), 0x00FF043D)
        self.assertEqual(client.read("TAP_STATUS[3]"), 0x0F)

    def test_many_reads_split_into_requests(self):
        client, transport = client_for(self.model)
        values = client.read_many([f"histogram[0][{index}]" for index in range(100)])
        self.assertEqual(transport.sent, 4)
        self.assertEqual(values[41], 17)

    def test_lost_read_sent_again(self):
        client, transport = client_for(self.model, drop=lambda number, payload: number == 1)
        self.assertEqual(client.read("ID"), 0x4F470230)
        self.assertEqual((transport.sent, client.resent), (2, 1))

    def test_read_gives_up(self):
        client, transport = client_for(self.model, drop=lambda number, payload: True, retries=2)
        with self.assertRaisesRegex(NoAnswer, "after 3 sends"):
            client.read("ID")
        self.assertEqual(transport.sent, 3)

    def test_lost_write_never_sent_again(self):
        client, transport = client_for(self.model, drop=lambda number, payload: True)
        with self.assertRaisesRegex(AnswerLost, "not sent again"):
            client.write("SCRATCH", 5)
        self.assertEqual(transport.sent, 1)
        self.assertEqual(self.model.values[4], 5)

    def test_mixed_request_with_a_write_not_sent_again(self):
        client, transport = client_for(self.model, drop=lambda number, payload: True)
        with self.assertRaises(AnswerLost):
            client.request([frames.read_op(0), frames.write_op(4, 1)])
        self.assertEqual(transport.sent, 1)

    def test_stale_answer_ignored(self):
        client, transport = client_for(self.model)
        transport.queue.append((frames.encode_response(client.tag - 5, [frames.Operation(1, 0, 7, 0x81)]),
                                transport.source))
        self.assertEqual(client.read("ID"), 0x4F470230)
        self.assertEqual(client.stale, 1)

    def test_foreign_source_ignored(self):
        client, transport = client_for(self.model)
        transport.queue.append((frames.encode_response(client.tag + 1, [frames.Operation(1, 0, 7, 0x81)]),
                                ("192.0.2.9", 20296)))
        self.assertEqual(client.read("ID"), 0x4F470230)
        self.assertEqual(client.foreign, 1)

    def test_malformed_answer(self):
        client, transport = client_for(self.model)
        transport.queue.append((frames.encode_response(client.tag + 1, [frames.Operation(1, 9, 7, 0x81)]),
                                transport.source))
        with self.assertRaisesRegex(MalformedAnswer, "answers address 0x000009"):
            client.read("ID")

    def test_no_such_register(self):
        client, _ = client_for(self.model)
        with self.assertRaisesRegex(OperationFailed, "0x000007: no such register"):
            client.read(0x000007)
        with self.assertRaisesRegex(OperationFailed, "ID: no such register"):
            client.write("ID", 1)

    def test_mdio_busy_sent_again_once_free(self):
        client, transport = client_for(self.model)
        client.write("PHY_CONTROL", 0x004)
        self.model.reset_pending = 0
        client.write("MDIO_COMMAND", 1 << 30 | 2 << 21 | 1 << 16)
        self.assertGreaterEqual(client.resent, 1)
        self.assertEqual(self.model.mdio_data, 0x7949)

    def test_domain_reset_sent_again_while_pending(self):
        client, _ = client_for(self.model)
        client.write("DOMAIN_RESET", 1)
        client.write("DOMAIN_RESET", 2)
        self.assertEqual(client.resent, 1)

    def test_other_busy_not_sent_again(self):
        client, transport = client_for(self.model)
        self.model.values[self.model.map.address("STATUS")] |= 1 << 6
        with self.assertRaisesRegex(OperationFailed, "MOVE_COMMAND: busy, refused"):
            client.write("MOVE_COMMAND", 5)
        self.assertEqual((transport.sent, client.resent), (1, 0))


class Udp(unittest.TestCase):
    def test_udp_transport_on_loopback(self):
        model = ApplianceModel()
        server = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        server.bind(("127.0.0.1", 0))
        port = server.getsockname()[1]

        def answer():
            payload, source = server.recvfrom(2048)
            server.sendto(model.handle(payload), source)

        thread = threading.Thread(target=answer)
        thread.start()
        transport = UdpTransport("127.0.0.1", port)
        client = RegisterClient(transport, model.map, timeout=2.0)
        self.assertEqual(client.read("VERSION"), 0x00010001)
        thread.join()
        transport.close()
        server.close()


if __name__ == "__main__":
    unittest.main()
