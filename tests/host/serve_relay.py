#!/usr/bin/env python3
"""Stand between the host program and the testbench's serve mode, and log every line.

The host program starts this script as its testbench. It starts the real
testbench on a socket of its own, relays the protocol lines one by one, and
writes each line with its direction to the transcript. A plant, when named,
changes what the host program sees or what the device gets.
"""

import argparse
import json
import os
import signal
import socket
import subprocess
import sys
import tempfile
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import link  # noqa: E402

ACTION_ADDRESSES = {0x0002, 0x0200, 0x0302} | {0x010C + 0x40 * channel for channel in range(3)}


def is_action(frame):
    kind, address, data = frame[2], int.from_bytes(frame[4:6], "little"), int.from_bytes(frame[6:10], "little")
    if kind != link.WRITE or address not in ACTION_ADDRESSES:
        return False
    if address == 0x0002:
        return bool(data & 0x3F)
    if address == 0x0200:
        return bool(data & 1)
    return True


class DeviceBytes:
    """Whole packets towards the host program, edited as the plant asks."""

    def __init__(self, plant):
        self.plant = plant
        self.held = bytearray()
        self.edited = False
        self.swallow = []  # (sequence, address) of answers to drop

    def feed(self, data):
        out = bytearray()
        self.held += data
        while self.held:
            if self.held[0] != 0xA5 or (len(self.held) > 1 and self.held[1] != 0x5A):
                out.append(self.held.pop(0))
                continue
            if len(self.held) < 5:
                break
            size = 7 + int.from_bytes(self.held[3:5], "little")
            if len(self.held) < size:
                break
            packet = bytes(self.held[:size])
            del self.held[:size]
            out += self.edit(packet)
        return bytes(out)

    def edit(self, packet):
        kind = packet[2]
        if self.plant == "record-cost" and kind == link.RECORD and not self.edited:
            # one bit of the first region's frame cost, with S_frame and the CRC made to agree again
            self.edited = True
            body = bytearray(packet[2:-2])
            received = int.from_bytes(packet[-2:], "little")
            difference = received ^ link.crc16(body)
            step = -1 if body[3] & 1 else 1
            body[3] ^= 0x01
            regions = len(body) - 3 - 28
            at = 3 + regions + 16
            total = (int.from_bytes(body[at:at + 4], "little") + step) & 0xFFFFFFFF
            body[at:at + 4] = total.to_bytes(4, "little")
            return link.SYNC + bytes(body) + (link.crc16(body) ^ difference).to_bytes(2, "little")
        if kind == link.ANSWER and len(packet) == 15:
            key = (packet[5], int.from_bytes(packet[7:9], "little"))
            if key in self.swallow:
                self.swallow.remove(key)
                return b""
        return packet


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--transcript", required=True)
    parser.add_argument("--plant", default="", choices=("", "record-cost", "resend-action"))
    parser.add_argument("--resend-after", type=int, default=150000, help="fifo cycles after an action write")
    arguments, rest = parser.parse_known_args()
    if rest[:1] == ["--"]:
        rest = rest[1:]
    if "--serve" not in rest or rest.index("--serve") + 1 >= len(rest):
        print("serve_relay: started without --serve SOCKET", file=sys.stderr)
        return 2
    at = rest.index("--serve")
    outer = rest[at + 1]

    scratch = tempfile.mkdtemp(prefix="relay")
    inner = os.path.join(scratch, "serve.sock")
    child = subprocess.Popen([arguments.testbench] + rest[:at + 1] + [inner] + rest[at + 2:])

    def forward(number, _frame):
        child.send_signal(number)
        try:
            child.wait(10)
        except subprocess.TimeoutExpired:
            child.kill()
        sys.exit(128 + number)

    signal.signal(signal.SIGTERM, forward)
    signal.signal(signal.SIGINT, forward)

    # connect to the testbench once its socket exists
    device = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
    deadline = time.monotonic() + 600
    while True:
        if child.poll() is not None:
            print(f"serve_relay: testbench exited with {child.returncode} before its socket opened", file=sys.stderr)
            return 3
        try:
            device.connect(inner)
            break
        except (FileNotFoundError, ConnectionRefusedError):
            if time.monotonic() > deadline:
                print("serve_relay: testbench socket did not open in 600 s", file=sys.stderr)
                child.kill()
                return 3
            time.sleep(0.02)

    listener = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
    listener.bind(outer)
    listener.listen(1)
    host, _ = listener.accept()
    host_in, host_out = host.makefile("rb"), host.makefile("wb")
    device_in, device_out = device.makefile("rb"), device.makefile("wb")
    log = open(arguments.transcript, "w")
    started = time.monotonic()

    def record(direction, line):
        log.write(json.dumps({"to": direction, "line": line, "wall": round(time.monotonic() - started, 3)}) + "\n")
        log.flush()

    def exchange(line):
        record("device", line)
        device_out.write(line.encode() + b"\n")
        device_out.flush()
        reply = device_in.readline()
        if not reply:
            return None
        return reply.decode().rstrip("\n")

    filter_ = DeviceBytes(arguments.plant)
    cycle = 0
    resend = []  # (cycle, frame)
    host_stream = bytearray()
    while True:
        line = host_in.readline()
        if not line:
            break
        line = line.decode().rstrip("\n")
        words = line.split()

        # a plant that sends an action write a second time, as a host that retries it would
        if arguments.plant == "resend-action" and words[:1] == ["run"]:
            for due, frame in list(resend):
                if cycle >= due:
                    resend.remove((due, frame))
                    filter_.swallow.append((frame[3], int.from_bytes(frame[4:6], "little")))
                    record("host", exchange("send " + frame.hex()))
        if arguments.plant == "resend-action" and words[:1] == ["send"] and len(words) == 2:
            host_stream += bytes.fromhex(words[1])
            while len(host_stream) >= 12:
                if host_stream[:2] != link.SYNC:
                    del host_stream[0]
                    continue
                frame = bytes(host_stream[:12])
                del host_stream[:12]
                if is_action(frame):
                    resend.append((cycle + arguments.resend_after, frame))

        reply = exchange(line)
        if reply is None:
            break
        reply_words = reply.split()
        if reply_words[:1] == ["bytes"] and len(reply_words) == 3:
            cycle = int(reply_words[1])
            if arguments.plant:
                data = b"" if reply_words[2] == "-" else bytes.fromhex(reply_words[2])
                data = filter_.feed(data)
                edited = f"bytes {cycle} {data.hex() if data else '-'}"
                if edited != reply:
                    record("device-original", reply)
                reply = edited
        elif reply_words[:1] == ["cycle"] and len(reply_words) == 2:
            cycle = int(reply_words[1])
        record("host", reply)
        host_out.write(reply.encode() + b"\n")
        host_out.flush()
        if words[:1] == ["quit"]:
            break

    # end of file acts as quit
    try:
        device.shutdown(socket.SHUT_WR)
        while device_in.readline():
            pass
    except OSError:
        pass
    log.close()
    try:
        status = child.wait(120)
    except subprocess.TimeoutExpired:
        child.kill()
        status = 3
    try:
        os.unlink(inner)
        os.rmdir(scratch)
    except OSError:
        pass
    return status


if __name__ == "__main__":
    sys.exit(main())
