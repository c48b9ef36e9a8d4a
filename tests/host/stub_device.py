#!/usr/bin/env python3
"""A register-only stand-in for the serve mode, for the relay's own tests.

It answers read and write requests 40 fifo cycles after their last byte and
sends one result record packet of four regions at cycle 1000. It knows no
other part of the device.
"""

import socket
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, __file__.rsplit("/", 1)[0])
import link  # noqa: E402


def packet(kind, payload):
    body = bytes([kind]) + len(payload).to_bytes(2, "little") + payload
    return link.SYNC + body + link.crc16(body).to_bytes(2, "little")


def main():
    path = sys.argv[sys.argv.index("--serve") + 1]
    listener = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
    listener.bind(path)
    listener.listen(1)
    connection, _ = listener.accept()
    reader, writer = connection.makefile("rb"), connection.makefile("wb")

    registers = {0x0000: 0x50414646, 0x0004: 0}
    incoming = bytearray()
    outgoing = []  # (due cycle, bytes)
    record = packet(link.RECORD, bytes(range(16)) + bytes(28))
    outgoing.append((1000, record))
    cycle = 0
    while True:
        line = reader.readline()
        if not line:
            break
        words = line.decode().split()
        reply = "error not understood"
        if words[:1] == ["send"] and len(words) == 2:
            incoming += bytes.fromhex(words[1])
            reply = "ok"
        elif words[:1] == ["run"] and len(words) in (2, 3):
            limit = cycle + int(words[1])
            stop_early = len(words) == 3 and words[2] == "any"
            while len(incoming) >= 12:
                frame, incoming[:] = bytes(incoming[:12]), incoming[12:]
                kind, sequence, address = frame[2], frame[3], int.from_bytes(frame[4:6], "little")
                data = int.from_bytes(frame[6:10], "little")
                if kind == link.WRITE:
                    registers[address] = data
                    answer = bytes([sequence, 0]) + frame[4:6] + frame[6:10]
                else:
                    answer = bytes([sequence, 1]) + frame[4:6] + registers.get(address, 0).to_bytes(4, "little")
                outgoing.append((cycle + 40, packet(link.ANSWER, answer)))
            due = sorted(at for at, _ in outgoing)
            if stop_early and due and due[0] <= limit:
                cycle = max(cycle + 1, due[0])
            else:
                cycle = limit
            ready = [data for at, data in outgoing if at <= cycle]
            outgoing = [(at, data) for at, data in outgoing if at > cycle]
            out = b"".join(ready)
            reply = f"bytes {cycle} {out.hex() if out else '-'}"
        elif words[:1] == ["cycle"]:
            reply = f"cycle {cycle}"
        elif words[:1] in (["fault"], ["log"], ["video"]):
            reply = "ok"
        elif words[:1] == ["quit"]:
            writer.write(b"ok\n")
            writer.flush()
            break
        writer.write(reply.encode() + b"\n")
        writer.flush()
    return 0


if __name__ == "__main__":
    sys.exit(main())
