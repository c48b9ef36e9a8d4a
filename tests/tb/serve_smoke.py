#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shlex
import socket
import subprocess
import sys
import tempfile
import time

ID = 0x0000
VERSION = 0x0001
STATUS = 0x0003
PORT_FORMAT = 0x0101
LANE_CONTROL = 0x010E
PORT_CONTROL = 0x0100

BYTES_REPLY = re.compile(r"bytes (\d+) (-|(?:[0-9a-f]{2})+)")


class SmokeFailure(Exception):
    pass


def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = (crc << 1 ^ 0x1021) & 0xFFFF if crc & 0x8000 else crc << 1 & 0xFFFF
    return crc


def request(kind, sequence, address, data):
    body = bytes([kind, sequence]) + address.to_bytes(2, "little") + data.to_bytes(4, "little")
    return b"\xa5\x5a" + body + crc16(body).to_bytes(2, "little")


class Device:
    def __init__(self, command, folder, start_timeout=60.0):
        self.folder = folder
        self.socket_path = os.path.join(folder, "serve.sock")
        self.stderr = open(os.path.join(folder, "stderr.txt"), "w")
        try:
            self.process = subprocess.Popen(command + ["--serve", self.socket_path], stdout=subprocess.DEVNULL,
                                            stderr=self.stderr)
        except OSError as error:
            raise SmokeFailure(f"cannot start {command[0]}: {error}")
        self.connection = None
        deadline = time.monotonic() + start_timeout
        while self.connection is None:
            if self.process.poll() is not None:
                raise SmokeFailure(f"the testbench ended with exit code {self.process.returncode} before it listened")
            if time.monotonic() > deadline:
                raise SmokeFailure(f"no socket at {self.socket_path} after {start_timeout:.0f} s")
            try:
                link = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
                link.connect(self.socket_path)
                self.connection = link
            except OSError:
                link.close()
                time.sleep(0.05)
        self.reader = self.connection.makefile("r", encoding="ascii", newline="\n")
        self.cycle = 0
        self.stream = bytearray()
        self.packets = []
        self.sequence = 0
        self.run_seconds = 0.0
        self.run_cycles = 0

    def call(self, line):
        self.connection.sendall((line + "\n").encode("ascii"))
        reply = self.reader.readline()
        if not reply.endswith("\n"):
            raise SmokeFailure(f"no reply to '{line.split()[0]}', the testbench closed the socket")
        reply = reply[:-1]
        if reply.startswith("error"):
            raise SmokeFailure(f"'{line[:40]}' answered '{reply[:300]}'")
        return reply

    def expect_ok(self, line):
        reply = self.call(line)
        if reply != "ok":
            raise SmokeFailure(f"malformed reply to '{line[:40]}': '{reply[:80]}'")

    def run(self, cycles, any_byte=False):
        started = time.monotonic()
        reply = self.call(f"run {cycles}" + (" any" if any_byte else ""))
        self.run_seconds += time.monotonic() - started
        match = BYTES_REPLY.fullmatch(reply)
        if not match:
            raise SmokeFailure(f"malformed reply to run: '{reply[:80]}'")
        cycle = int(match.group(1))
        if cycle < self.cycle or cycle > self.cycle + cycles:
            raise SmokeFailure(f"run {cycles} from cycle {self.cycle} ended at cycle {cycle}")
        data = b"" if match.group(2) == "-" else bytes.fromhex(match.group(2))
        self.run_cycles += cycle - self.cycle
        self.cycle = cycle
        self.stream += data
        self.parse()
        return data

    def run_to(self, cycle):
        while self.cycle < cycle:
            self.run(cycle - self.cycle)

    def parse(self):
        while True:
            start = self.stream.find(b"\xa5\x5a")
            if start < 0:
                if self.stream:
                    raise SmokeFailure(f"byte {self.stream[0]:02x} outside a packet")
                return
            if start > 0:
                raise SmokeFailure(f"byte {self.stream[0]:02x} outside a packet")
            if len(self.stream) < 5:
                return
            length = self.stream[3] | self.stream[4] << 8
            if len(self.stream) < length + 7:
                return
            body = bytes(self.stream[2:5 + length])
            crc = self.stream[5 + length] | self.stream[6 + length] << 8
            if crc != crc16(body):
                raise SmokeFailure(f"CRC failure on a packet of type {body[0]:02x}, length {length}")
            self.packets.append((self.cycle, body[0], body[3:]))
            del self.stream[:length + 7]

    def access(self, write, address, data=0, budget=20000):
        self.sequence = (self.sequence + 1) & 0xFF
        self.expect_ok("send " + request(0x01 if write else 0x02, self.sequence, address, data).hex())
        limit = self.cycle + budget
        seen = len(self.packets)
        while self.cycle < limit:
            self.run(limit - self.cycle, any_byte=True)
            for _, kind, payload in self.packets[seen:]:
                if kind == 0x81 and payload[0] == self.sequence:
                    status, answered = payload[1], int.from_bytes(payload[2:4], "little")
                    value = int.from_bytes(payload[4:8], "little")
                    if answered != address:
                        raise SmokeFailure(f"answer for {answered:04x}, the request was for {address:04x}")
                    if status != (0 if write else 1):
                        raise SmokeFailure(f"{'write' if write else 'read'} of {address:04x} answered with "
                                           f"status {status}")
                    return value
            seen = len(self.packets)
        raise SmokeFailure(f"no answer to the {'write' if write else 'read'} of {address:04x} within {budget} "
                           "fifo cycles")

    def wait_packet(self, kind, budget):
        limit = self.cycle + budget
        seen = 0
        while True:
            for index in range(seen, len(self.packets)):
                if self.packets[index][1] == kind:
                    return self.packets[index]
            seen = len(self.packets)
            if self.cycle >= limit:
                raise SmokeFailure(f"no packet of type {kind:02x} within {budget} fifo cycles")
            self.run(min(limit - self.cycle, 20000), any_byte=True)

    def quit(self):
        self.expect_ok("quit")
        try:
            code = self.process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            raise SmokeFailure("the testbench did not end within 60 s of quit")
        if code != 0:
            raise SmokeFailure(f"the testbench ended with exit code {code} after quit")

    def close(self):
        if self.connection:
            self.connection.close()
        if self.process.poll() is None:
            self.process.kill()
            self.process.wait()
        self.stderr.close()


def smoke(command, sequence, folder):
    began = time.monotonic()
    log = os.path.join(folder, "log")
    device = Device(command, folder)
    try:
        device.expect_ok(f"log {log}")
        if device.run(240):
            raise SmokeFailure("bytes from the device before any request")

        identity = device.access(False, ID)
        if identity != 0x50414646:
            raise SmokeFailure(f"ID reads {identity:08x}, not PAFF")
        version = device.access(False, VERSION)
        if version >> 16 != 2 or version & 0xF not in (1, 2):
            raise SmokeFailure(f"VERSION reads {version:08x}, not release 2 with range 1 or 2")

        # SDRAM initialization takes about 200 us
        device.run_to(24000)
        status = device.access(False, STATUS)
        if status & 0x1F != 0x1F:
            raise SmokeFailure(f"STATUS {status:08x}, expected the PLL locked and every clock present")

        for address, value in ((PORT_FORMAT, 32 << 16 | 256), (LANE_CONTROL, 1), (PORT_CONTROL, 1)):
            if device.access(True, address, value) != value:
                raise SmokeFailure(f"write answer of {address:04x} does not carry {value:08x}")
        device.expect_ok(f"video 0 {sequence} 0 0 0")

        arrival, _, payload = device.wait_packet(0x90, 600000)
        regions = (len(payload) - 28) // 4
        tail = payload[4 * regions:]
        # 16 regions a band and two bands of the 32 padded decimated rows
        if len(payload) != 4 * 32 + 28:
            raise SmokeFailure(f"record of {len(payload)} bytes, 256 x 64 gives {4 * 32 + 28}")
        count = int.from_bytes(tail[4:8], "little")
        width = int.from_bytes(tail[10:12], "little")
        if tail[0] != 0 or tail[1] & 2 or count != 0 or width != 256:
            raise SmokeFailure(f"first record: channel {tail[0]}, flags {tail[1]:02x}, count {count}, width {width}")
        events = [(payload[0], payload[1]) for _, kind, payload in device.packets if kind == 0x92]
        if (0, 2) not in events:
            raise SmokeFailure(f"no lock event of channel 0 before its record, events {events}")
        device.quit()
    finally:
        device.close()

    commands = pathlib.Path(log, "sdram_commands.csv").read_text().splitlines()
    if not commands or commands[0] != "fifo_cycle,command,mode":
        raise SmokeFailure("sdram_commands.csv has no header line")
    modes = [line for line in commands[1:] if line.split(",")[1:2] == ["LOAD MODE"]]
    if len(modes) != 1 or not modes[0].split(",")[2]:
        raise SmokeFailure(f"sdram_commands.csv has {len(modes)} LOAD MODE lines with a value, expected 1")
    settings = pathlib.Path(log, "settings.csv").read_text().splitlines()
    if settings != ["fifo_cycle,channel,pending_set"]:
        raise SmokeFailure(f"settings.csv is {settings[:3]}, expected the header alone")
    if json.loads(pathlib.Path(log, "trace_expected.json").read_text()) != []:
        raise SmokeFailure("trace_expected.json lists a dump, none was armed")

    seconds = time.monotonic() - began
    rate = device.run_cycles / device.run_seconds if device.run_seconds else 0
    return (f"first record at fifo cycle {arrival}, {device.cycle} cycles in {seconds:.1f} s, "
            f"{rate:.0f} fifo cycles a second inside run")


# a stand-in that answers every run with a malformed line
def fake_server(kind, path):
    listener = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
    listener.bind(path)
    listener.listen(1)
    connection, _ = listener.accept()
    reader = connection.makefile("r", encoding="ascii")
    for line in reader:
        verb = line.split()[0] if line.split() else ""
        if verb == "run" and kind == "malformed":
            reply = "bytes 10 A5Z"
        elif verb == "quit":
            connection.sendall(b"ok\n")
            return 0
        else:
            reply = "ok"
        connection.sendall((reply + "\n").encode("ascii"))
    return 0


def expect_failure(name, command, sequence, reason):
    with tempfile.TemporaryDirectory(prefix="serve_smoke_") as folder:
        try:
            result = smoke(command, sequence, folder)
        except SmokeFailure as failure:
            if reason in str(failure):
                print(f"serve smoke self-test {name}: caught ({failure})")
                return True
            print(f"serve smoke self-test {name}: failed for another reason: {failure}")
            return False
        print(f"serve smoke self-test {name}: not caught, the smoke test passed ({result})")
        return False


def main():
    parser = argparse.ArgumentParser(description="serve mode smoke test of the device testbench")
    parser.add_argument("--tb", help="testbench command, split like a shell line")
    parser.add_argument("--sequence", help="generated sequence folder of 256 x 64 pictures (static_256x64)")
    parser.add_argument("--self-test", action="store_true",
                        help="the smoke test must fail on a planted model error and on a malformed reply")
    parser.add_argument("--fake-server", choices=("malformed",), help=argparse.SUPPRESS)
    parser.add_argument("--serve", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.fake_server:
        return fake_server(arguments.fake_server, arguments.serve)
    if not arguments.tb or not arguments.sequence:
        parser.error("--tb and --sequence are needed")
    command = shlex.split(arguments.tb)
    if not os.access(command[0], os.X_OK):
        print(f"serve smoke: failed: no testbench at {command[0]}")
        return 1
    if not os.path.isfile(os.path.join(arguments.sequence, "pictures.raw")):
        print(f"serve smoke: failed: no generated sequence in {arguments.sequence}")
        return 1
    sequence = os.path.abspath(arguments.sequence)

    if arguments.self_test:
        fake = [sys.executable, os.path.abspath(__file__), "--fake-server", "malformed"]
        caught = [expect_failure("planted SDRAM power-up", command + ["+plant_power_up"], sequence, "model"),
                  expect_failure("malformed reply", fake, sequence, "malformed reply")]
        print(f"serve smoke self-test: {sum(caught)} of {len(caught)} plants caught")
        return 0 if all(caught) else 1

    with tempfile.TemporaryDirectory(prefix="serve_smoke_") as folder:
        try:
            result = smoke(command, sequence, folder)
        except SmokeFailure as failure:
            print(f"serve smoke: failed: {failure}")
            stderr = pathlib.Path(folder, "stderr.txt")
            if stderr.exists():
                for line in stderr.read_text().splitlines()[-10:]:
                    print(f"  {line}")
            return 1
    print(f"serve smoke: passed, {result}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
