# Loopback capture runs shared by the capture tests
import os
import re
import signal
import socket
import subprocess
import sys

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def free_port():
    with socket.socket(socket.AF_INET, socket.SOCK_DGRAM) as probe:
        probe.bind(("127.0.0.1", 0))
        return probe.getsockname()[1]


class CaptureProcess:
    """hoga capture on the loopback interface, started and read back."""

    def __init__(self, path, receive_buffer, idle=1.0, limit=60.0):
        self.path = path
        self.port = free_port()
        self.process = subprocess.Popen(
            [sys.executable, os.path.join(HOST, "hoga"), "capture", path, "--bind", "127.0.0.1", "--port",
             str(self.port), "--receive-buffer", str(receive_buffer), "--idle", str(idle), "--duration", str(limit)],
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        self.listening = self.process.stdout.readline().strip()
        if "listening" not in self.listening:
            self.process.kill()
            raise RuntimeError(f"capture did not start: {self.listening}")
        self.granted = int(re.search(r"kernel granted (\d+)", self.listening).group(1))

    def pause(self):
        os.kill(self.process.pid, signal.SIGSTOP)

    def resume(self):
        os.kill(self.process.pid, signal.SIGCONT)

    def finish(self, timeout=120):
        output, _ = self.process.communicate(timeout=timeout)
        self.output = self.listening + "\n" + output
        if self.process.returncode != 0:
            raise RuntimeError(f"capture exited {self.process.returncode}: {self.output}")
        figures = {}
        patterns = {"datagrams": r"capture: (\d+) datagrams", "drops": r"host drops (\d+)",
                    "gaps": r"(\d+) gap\(s\)", "missing": r"(\d+) batch\(es\) missing",
                    "repeats": r"(\d+) repeated", "before_socket": r"capture: (-?\d+) missing batch\(es\) not dropped",
                    "span": r"([\d.]+) s from the first", "rate": r"(\d+) datagrams/s"}
        for name, pattern in patterns.items():
            match = re.search(pattern, self.output)
            if not match:
                raise RuntimeError(f"capture summary has no {name}: {self.output}")
            figures[name] = float(match.group(1)) if name == "span" else int(match.group(1))
        return figures
