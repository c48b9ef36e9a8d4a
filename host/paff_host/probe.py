from . import registers
from .link import DeviceError

ID_VALUE = 0x50414646
SCRATCH_PATTERNS = (0x00000000, 0xFFFFFFFF, 0x55555555, 0xAAAAAAAA, 0x5EC0DE01)
FREE_REGION = 133_770_240
FREE_REGION_END = 134_217_728
RING_SLOTS = 21
POLL_CYCLES = 2_000

R = registers.BY_NAME


def decode_version(value):
    major, minor, search = value >> 16, value >> 8 & 0xFF, value & 0xF
    if major == 1 and value & 0xFFFF == 0:
        return True, f"release 1.0, search range R1"
    known = major == 2 and search in (1, 2)
    return known, f"release {major}.{minor}, search range " + (f"R{search}" if search in (1, 2) else f"{search} unknown")


class Probe:
    def __init__(self, link, out):
        self.link = link
        self.out = out
        self.failed = 0

    def step(self, name, passed, detail):
        self.out(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1

    def read_until_served(self, register):
        """Reads a register while its block answers with status 3 (in reset), for up to the time-out."""
        start = self.link.cycle
        while True:
            answer = self.link.access(False, register)
            if answer.status != 3 or self.link.cycle - start >= self.link.timeout:
                return answer, self.link.cycle - start
            self.link.pump(POLL_CYCLES)

    def run(self):
        self.identity()
        self.version()
        self.scratch()
        for channel in range(registers.CHANNELS):
            self.ring_status(channel)
        self.status()
        self.walking("walking-one", [1 << bit for bit in range(32)], FREE_REGION)
        self.walking("walking-zero", [~(1 << bit) & 0xFFFFFFFF for bit in range(32)], FREE_REGION + 128)
        return self.failed == 0

    def identity(self):
        answer, waited = self.read_until_served(R["ID"])
        if answer.status != 1:
            self.step("ID", False, f"status {answer.status} after {waited} fifo cycles")
        else:
            self.step("ID", answer.data == ID_VALUE, f"0x{answer.data:08X}"
                      + (" (PAFF)" if answer.data == ID_VALUE else f", not 0x{ID_VALUE:08X}"))

    def version(self):
        answer = self.link.access(False, R["VERSION"])
        if answer.status != 1:
            self.step("VERSION", False, f"status {answer.status}")
            return
        known, text = decode_version(answer.data)
        self.step("VERSION", known, f"0x{answer.data:08X}, {text}")

    def scratch(self):
        wrong = []
        for pattern in SCRATCH_PATTERNS:
            try:
                self.link.write(R["SCRATCH"], pattern)
                value = self.link.read(R["SCRATCH"])
            except DeviceError as error:
                wrong.append(str(error))
                continue
            if value != pattern:
                wrong.append(f"0x{pattern:08X} read back as 0x{value:08X}")
        self.step("SCRATCH", not wrong, "; ".join(wrong) if wrong else f"{len(SCRATCH_PATTERNS)} patterns written "
                  "and read back")

    def ring_status(self, channel):
        register = registers.channel_register(channel, "RING_STATUS")
        answer, waited = self.read_until_served(register)
        if answer.status != 1:
            self.step(register.name, False, f"status {answer.status} after {waited} fifo cycles")
            return
        committed = register.field("committed").get(answer.data)
        free = register.field("free").get(answer.data)
        self.step(register.name, committed + free <= RING_SLOTS,
                  f"0x{answer.data:08X}, {committed} committed, {free} free")

    def status(self):
        answer = self.link.access(False, R["STATUS"])
        if answer.status != 1:
            self.step("STATUS", False, f"status {answer.status}")
            return
        value = answer.data
        missing = [name for bit, name in ((0, "PLL lock"), (1, "pixel clock 0"), (2, "pixel clock 1"),
                                          (3, "pixel clock 2"), (4, "fifo clock")) if not value >> bit & 1]
        resets = [name for bit, name in enumerate(("pixel0", "pixel1", "pixel2", "memory", "core", "fifo"))
                  if value >> (8 + bit) & 1]
        problems = [f"no {name}" for name in missing] + [f"{name} in reset" for name in resets]
        self.step("STATUS", not problems, f"0x{value:08X}" + (", " + ", ".join(problems) if problems else
                                                              ", PLL locked, every clock present, no reset"))

    def walking(self, name, words, base):
        failures = []
        try:
            for index, word in enumerate(words):
                self.link.write(R["DEBUG_ADDRESS"], base + 4 * index)
                self.link.write(R["DEBUG_WRITE_DATA"], word)
                self.link.write(R["DEBUG_COMMAND"], 2)
            for index, word in enumerate(words):
                self.link.write(R["DEBUG_ADDRESS"], base + 4 * index)
                self.link.write(R["DEBUG_COMMAND"], 1)
                value = self.link.read(R["DEBUG_READ_DATA"])
                if value != word:
                    failures.append(f"0x{word:08X} read back as 0x{value:08X}")
        except DeviceError as error:
            failures.append(str(error))
        last = base + 4 * (len(words) - 1)
        self.step(name, not failures, "; ".join(failures[:4]) + (f" and {len(failures) - 4} more"
                                                                  if len(failures) > 4 else "")
                  if failures else f"{len(words)} words at bytes {base} to {last + 3} written and read back")
