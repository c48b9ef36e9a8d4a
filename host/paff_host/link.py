import sys
from dataclasses import dataclass

from . import framing, registers
from .framing import Answer

# An answer can lawfully wait for a full trace dump on the link (110,400 fifo cycles at 30 MB/s) on top of the
# receiver's own time-out (16,384), which is longer than a memory reset with its SDRAM initialization.
LONGEST_ANSWER_DELAY = 110_400 + 16_384
RESENDS = 3
# a packet cut by a fifo reset never completes, so the wait for its missing bytes is taken in parts
PARTIAL_RUN = 20_000
SCRATCH_MARKER = 0x5EC0DE5A


class LinkFailure(Exception):
    """The link cannot carry on: stalled, or a request that stays unanswered."""


@dataclass
class Counts:
    lost_answers: int = 0
    resent_requests: int = 0
    wrong_answers: int = 0
    crc_failures: int = 0
    aborted_packets: int = 0
    cut_packets: int = 0
    undecodable_packets: int = 0


class Link:
    def __init__(self, transport, timeout_cycles, verbose=False):
        self.transport = transport
        self.timeout = timeout_cycles
        self.verbose = verbose
        self.parser = framing.PacketParser()
        self.counts = Counts()
        self.errors = 0
        self.sequence = 0
        self.listeners = []
        self.backlog = []
        self.dumps = 0
        self.last_byte = transport.cycle
        self._silent = 0
        self._waiting = None  # (sequences, address) of the request in flight
        self._answer = None

    @property
    def cycle(self):
        return self.transport.cycle

    def report(self, message):
        self.errors += 1
        print(f"paff-host: link: {message}", file=sys.stderr)

    def note(self, message):
        if self.verbose:
            print(f"paff-host: {message}", file=sys.stderr)

    # bytes and packets

    def _take(self, data):
        if not data:
            return
        self.last_byte = self.transport.cycle
        self._silent = 0
        failures, cut = self.parser.crc_failures, self.parser.cut_packets
        packets = self.parser.feed(data, self.transport.cycle)
        if self.parser.crc_failures != failures:
            self.counts.crc_failures += self.parser.crc_failures - failures
            self.report(f"{self.parser.crc_failures - failures} CRC failure(s) at fifo cycle {self.cycle}, "
                        "the packet is dropped")
        if self.parser.cut_packets != cut:
            self.counts.cut_packets += self.parser.cut_packets - cut
            self.report(f"packet cut short before fifo cycle {self.cycle}, resumed at the next whole packet")
        for packet in packets:
            self._dispatch(packet)

    def _dispatch(self, packet):
        if packet.aborted:
            self.counts.aborted_packets += 1
            self.report(f"aborted packet of type 0x{packet.type:02x} at fifo cycle {packet.cycle}")
        elif packet.type == framing.ANSWER:
            self._on_answer(Answer.parse(packet.payload))
        elif packet.type == framing.TRACE_DUMP:
            self.dumps += 1
        if not self.listeners:
            self.backlog.append(packet)
        for listener in self.listeners:
            listener(packet)

    def listen(self, listener):
        """Adds a listener, which first gets every packet that arrived while there was none."""
        self.listeners.append(listener)
        for packet in self.backlog:
            listener(packet)
        self.backlog.clear()

    def _on_answer(self, answer):
        if self._waiting and answer.sequence in self._waiting[0] and answer.address == self._waiting[1]:
            self._answer = answer
            return
        self.counts.wrong_answers += 1
        if self._waiting:
            self.report(f"wrong answer: sequence {answer.sequence} address 0x{answer.address:04X}, waiting for "
                        f"sequence {self._waiting[0][-1]} address 0x{self._waiting[1]:04X}")
        else:
            self.report(f"answer with sequence {answer.sequence} address 0x{answer.address:04X} and no request")

    def pump(self, cycles):
        """Let `cycles` fifo cycles pass, taking every packet that arrives."""
        end = self.cycle + cycles
        while self.cycle < end:
            self._take(self.transport.receive(end - self.cycle, early=False))

    def _receive_until(self, deadline, done):
        while not done() and self.cycle < deadline:
            remaining = deadline - self.cycle
            needed = self.parser.needed()
            if needed:
                # the device writes one byte every second cycle at most, so the rest cannot come sooner
                self._take(self.transport.receive(min(remaining, 2 * needed, PARTIAL_RUN), early=False))
            else:
                self._take(self.transport.receive(remaining, early=True))

    # requests

    def _send(self, write, address, data):
        self.sequence = (self.sequence + 1) & 0xFF
        self.transport.send(framing.request(framing.WRITE if write else framing.READ, self.sequence, address, data))
        return self.sequence

    def _attempt(self, write, address, data, sequences):
        start = self.cycle
        sequences.append(self._send(write, address, data))
        self._waiting = (sequences, address)
        self._answer = None
        self._receive_until(start + self.timeout, lambda: self._answer is not None)
        answer, self._answer, self._waiting = self._answer, None, None
        if answer is None:
            if self.last_byte <= start:
                self._silent += 1
                if self._silent >= 2:
                    raise LinkFailure(f"stalled after {self.cycle - self.last_byte} fifo cycles")
            return None
        self._check_answer(write, address, data, answer)
        return answer

    def _check_answer(self, write, address, data, answer):
        expected = 0 if address == 0x0002 and data & 0x3F else data
        wrong = None
        if answer.status > 4:
            wrong = f"status {answer.status}"
        elif write and answer.status == 1 or not write and answer.status == 0:
            wrong = f"status {answer.status} for a {'write' if write else 'read'}"
        elif write and answer.status == 0 and answer.data != expected:
            wrong = f"data 0x{answer.data:08X}, written 0x{expected:08X}"
        if wrong:
            self.counts.wrong_answers += 1
            self.report(f"wrong answer to 0x{address:04X}: {wrong}")

    def access(self, write, register, data=0):
        """One register access with the resend rules. Returns the answer, or None for a write whose answer was
        lost and that is not sent again: an action whose effect was seen, or a write of a register that is not
        read-write."""
        action = write and registers.is_action(register, data) and not self._without_effect(register, data)
        resendable = not write or register.access == "RW" and not action
        kind = "write" if write else "read"
        before = self._before(register, data) if action else None
        sequences = []
        for attempt in range(RESENDS + 1):
            if attempt:
                self.counts.resent_requests += 1
            start = self.cycle
            answer = self._attempt(write, register.address, data, sequences)
            if answer is not None:
                return answer
            self.counts.lost_answers += 1
            if action:
                self.pump(max(0, start + LONGEST_ANSWER_DELAY - self.cycle))
                seen = self._effect_seen(register, data, before)
                self.report(f"answer to {register.name} lost, effect {'seen' if seen else 'not seen'}")
                if seen:
                    return None
                if attempt == RESENDS:
                    break
                before = self._before(register, data)
                continue
            if not resendable:
                self.report(f"no answer to the {kind} of {register.name} within {self.timeout} fifo cycles, "
                            "not sent again")
                return None
            if attempt < RESENDS:
                self.report(f"no answer to the {kind} of {register.name} within {self.timeout} fifo cycles, "
                            "sent again")
        raise LinkFailure(f"no answer to the {kind} of {register.name} after {RESENDS} resends")

    def read(self, register):
        answer = self.access(False, register)
        if answer.status != 1:
            raise DeviceError(register, answer)
        return answer.data

    def write(self, register, data):
        answer = self.access(True, register, data)
        if answer is not None and answer.status != 0:
            raise DeviceError(register, answer)
        return answer

    # action writes and their effect

    @staticmethod
    def _without_effect(register, data):
        if register.name == "RESET_COMMAND":
            return not data & 0x3F
        if register.name == "DEBUG_COMMAND":
            return data & 3 not in (1, 2)
        return False

    def _served(self, write, name, data=0):
        """An access repeated while its block answers that it is in reset, for up to the time-out."""
        start = self.cycle
        while True:
            answer = self.access(write, registers.BY_NAME[name], data)
            if answer is None or answer.status != 3 or self.cycle - start >= self.timeout:
                return answer
            self.pump(2_000)

    def wait_ready(self, memory=False):
        """Reads ID until the core domain serves it, and with `memory` CH0.RING_STATUS until the SDRAM is
        initialized, so that a command can start right after power-up."""
        for name in ("ID", "CH0.RING_STATUS") if memory else ("ID",):
            answer = self._served(False, name)
            if answer.status != 1:
                raise DeviceError(registers.BY_NAME[name], answer)

    def _read_quietly(self, name):
        answer = self._served(False, name)
        return answer.data if answer.status == 1 else None

    def _before(self, register, data):
        name = register.name
        if name.endswith("SETTINGS_COMMIT"):
            return self._read_quietly(register.effect)
        if name == "RESET_COMMAND":
            if data & 0x10:
                self._served(True, "SCRATCH", SCRATCH_MARKER)
            return self._read_quietly("LINK_STATUS")
        if name == "TRACE_CONTROL":
            return self.dumps, self._read_quietly("TRACE_STATUS")
        if name == "DEBUG_COMMAND" and data & 3 == 1:
            return self._read_quietly("DEBUG_READ_DATA")
        return None

    def _effect_seen(self, register, data, before):
        name = register.name
        if name.endswith("SETTINGS_COMMIT"):
            now = self._read_quietly(register.effect)
            return before is not None and now is not None and now & 0xFFFF == (before + 1) & 0xFFFF
        if name == "RESET_COMMAND":
            # a request that the receiver took is carried out, and one dropped for its CRC is counted
            status = self._read_quietly("LINK_STATUS")
            taken = status is not None and before is not None and (
                status & 0xFFFF == before & 0xFFFF or data & 0x20 and status == 0)
            if data & 0x10:
                taken = taken and self._read_quietly("SCRATCH") == 0
            return bool(taken)
        if name == "TRACE_CONTROL":
            dumps, status = before
            now = self._read_quietly("TRACE_STATUS")
            return self.dumps > dumps or now is not None and (now & 0b1001 or now != status)
        if name == "DEBUG_COMMAND":
            if data & 3 == 1:
                return self._read_quietly("DEBUG_READ_DATA") != before
            written = self._read_quietly("DEBUG_WRITE_DATA")
            self.write(register, 1)
            return written is not None and self._read_quietly("DEBUG_READ_DATA") == written
        return self._read_quietly(name) == data


class DeviceError(Exception):
    def __init__(self, register, answer):
        super().__init__(f"{register.name} answered with status {answer.status} "
                         f"({framing.STATUS_TEXT.get(answer.status, 'unknown')})")
        self.register = register
        self.answer = answer
