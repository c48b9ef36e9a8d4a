import os
import pathlib
import shutil
import socket
import subprocess
import sys
import tempfile
import time

FIFO_HZ = 60_000_000
START_SECONDS = 120


class TransportError(Exception):
    """A transport that cannot carry on: no bridge, a simulated device that did not start or died."""


class NoBridge(TransportError):
    pass


class DeviceTransport:
    """The bridge through libftdi1, with time counted in fifo cycles of wall time."""

    simulated = False

    def __init__(self, serial=None):
        from . import ftdi
        try:
            self.bridge = ftdi.Bridge(serial)
        except ftdi.FtdiError as error:
            raise NoBridge(str(error)) from None
        self.start = time.monotonic()

    @property
    def cycle(self):
        return int((time.monotonic() - self.start) * FIFO_HZ)

    def send(self, data):
        from . import ftdi
        try:
            self.bridge.write(data)
        except ftdi.FtdiError as error:
            raise TransportError(f"bridge: {error}") from None

    def receive(self, cycles, early=True):
        from . import ftdi
        deadline = time.monotonic() + cycles / FIFO_HZ
        received = bytearray()
        while True:
            try:
                received += self.bridge.read()
            except ftdi.FtdiError as error:
                raise TransportError(f"bridge: {error}") from None
            if (received and early) or time.monotonic() >= deadline:
                return bytes(received)

    def close(self):
        self.bridge.close()


class SimTransport:
    """The top-level testbench in serve mode, with time counted in simulated fifo cycles."""

    simulated = True

    def __init__(self, testbench, setup=(), log_folder=None, verbose=False):
        self.verbose = verbose
        self.model_errors = []
        self.cycle = 0
        self.process = None
        self.connection = None
        self.folder = pathlib.Path(tempfile.mkdtemp(prefix="paff-host-"))
        path = pathlib.Path(testbench)
        if not path.is_file() or not os.access(path, os.X_OK):
            self._cleanup()
            raise TransportError(f"simulated device did not start: {testbench} is not an executable file")
        address = str(self.folder / "serve.socket")
        self.output = open(self.folder / "testbench.log", "w+")
        try:
            self.process = subprocess.Popen([str(path.resolve()), "--serve", address], cwd=self.folder,
                                            stdin=subprocess.DEVNULL, stdout=self.output,
                                            stderr=None if verbose else self.output)
        except OSError as error:
            self._cleanup()
            raise TransportError(f"simulated device did not start: {error}") from None
        self._connect(address)
        self.reader = self.connection.makefile("r", encoding="ascii", newline="\n")
        for line in setup:
            reply = self.command(line)
            if reply != "ok":
                self.close()
                raise TransportError(f"simulated device refused '{line}': {reply}")
        if log_folder:
            reply = self.command(f"log {pathlib.Path(log_folder).resolve()}")
            if reply != "ok":
                self.close()
                raise TransportError(f"simulated device refused its log folder: {reply}")

    def _tail(self):
        self.output.flush()
        self.output.seek(0)
        lines = [line.strip() for line in self.output.read().splitlines() if line.strip()]
        return lines[-1] if lines else "no output"

    def _connect(self, address):
        limit = time.monotonic() + START_SECONDS
        while True:
            status = self.process.poll()
            if status is not None:
                message = f"simulated device did not start: it exited with {status} ({self._tail()})"
                self._cleanup()
                raise TransportError(message)
            if os.path.exists(address):
                connection = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
                try:
                    connection.connect(address)
                    self.connection = connection
                    return
                except OSError:
                    connection.close()
            if time.monotonic() > limit:
                self._cleanup()
                raise TransportError(f"simulated device did not start: no socket within {START_SECONDS} s")
            time.sleep(0.05)

    def command(self, line):
        """One protocol line and its reply. A model error reported in place of a reply is kept and the line is
        sent once more, because the testbench reports it to the next command that it reads."""
        for attempt in range(2):
            try:
                self.connection.sendall(line.encode("ascii") + b"\n")
                reply = self.reader.readline()
            except OSError as error:
                raise TransportError(f"simulated device: {error}") from None
            if not reply:
                status = self.process.poll()
                raise TransportError(f"simulated device ended ({'exit ' + str(status) if status is not None else 'socket closed'}, "
                                     f"{self._tail()})")
            reply = reply.strip()
            if reply.startswith("error model:"):
                message = reply[len("error model:"):].strip()
                self.model_errors.append(message)
                print(f"paff-host: simulated device: model: {message}", file=sys.stderr)
                continue
            return reply
        return reply

    def send(self, data):
        reply = self.command(f"send {data.hex()}")
        if reply != "ok":
            raise TransportError(f"simulated device: 'send' answered '{reply}'")

    def receive(self, cycles, early=True):
        cycles = max(1, int(cycles))
        reply = self.command(f"run {cycles}{' any' if early else ''}")
        words = reply.split()
        if len(words) != 3 or words[0] != "bytes":
            raise TransportError(f"simulated device: 'run' answered '{reply}'")
        try:
            self.cycle = int(words[1])
            return b"" if words[2] == "-" else bytes.fromhex(words[2])
        except ValueError:
            raise TransportError(f"simulated device: 'run' answered '{reply}'") from None

    def close(self):
        if self.connection:
            try:
                self.command("quit")
            except TransportError:
                pass
            self.connection.close()
            self.connection = None
        self._cleanup()

    def _cleanup(self):
        if self.process:
            try:
                self.process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                self.process.kill()
                self.process.wait()
            self.process = None
        if getattr(self, "output", None):
            self.output.close()
        shutil.rmtree(self.folder, ignore_errors=True)
