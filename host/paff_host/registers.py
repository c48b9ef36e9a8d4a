from dataclasses import dataclass

CHANNELS = 3
CHANNEL_BASE = 0x0100
CHANNEL_STRIDE = 0x40


@dataclass(frozen=True)
class Field:
    name: str
    low: int
    width: int

    def get(self, value):
        return value >> self.low & ((1 << self.width) - 1)

    def put(self, value, word=0):
        mask = ((1 << self.width) - 1) << self.low
        return word & ~mask | (value << self.low) & mask


@dataclass(frozen=True)
class Register:
    address: int
    name: str
    access: str
    reset: object  # int, or "live"
    fields: tuple = ()
    action: bool = False
    effect: str = ""  # register whose reading shows that an action write took effect
    channel: int = -1

    @property
    def plain(self):
        return self.access == "RW" and not self.action

    def field(self, name):
        for item in self.fields:
            if item.name == name:
                return item
        raise KeyError(f"{self.name} has no field {name}")

    def decode(self, value):
        return {item.name: item.get(value) for item in self.fields}


def _fields(*items):
    return tuple(Field(name, low, width) for name, low, width in items)


# global, memory, trace and host link registers, as in the interface document
_GLOBAL = (
    Register(0x0000, "ID", "RO", 0x50414646),
    Register(0x0001, "VERSION", "RO", 0x00020102, _fields(("range", 0, 4), ("minor", 8, 8), ("major", 16, 16))),
    Register(0x0002, "RESET_COMMAND", "WO", 0,
             _fields(("pixel0", 0, 1), ("pixel1", 1, 1), ("pixel2", 2, 1), ("memory", 3, 1), ("core", 4, 1),
                     ("fifo", 5, 1)),
             action=True, effect="LINK_STATUS"),
    Register(0x0003, "STATUS", "RO", "live",
             _fields(("pll_locked", 0, 1), ("pixel_clocks", 1, 3), ("fifo_clock", 4, 1), ("resets", 8, 6))),
    Register(0x0004, "SCRATCH", "RW", 0),
    Register(0x0008, "BUS_CYCLES", "RO", 0),
    Register(0x0009, "BUS_DATA_CYCLES", "RO", 0),
    Register(0x000A, "BUS_WINDOW", "RW", 0x00FFFFFF, action=True, effect="BUS_WINDOW"),
    Register(0x0200, "TRACE_CONTROL", "RW", 0, _fields(("arm", 0, 1), ("lane", 1, 2), ("trigger", 4, 4)),
             action=True, effect="TRACE_STATUS"),
    Register(0x0201, "TRACE_POSITION", "RW", 0, _fields(("position", 0, 13))),
    Register(0x0202, "TRACE_MATCH", "RW", 0, _fields(("region", 0, 12))),
    Register(0x0203, "TRACE_STATUS", "RO", 0,
             _fields(("armed", 0, 1), ("triggered", 1, 1), ("full", 2, 1), ("uploading", 3, 1))),
    Register(0x0300, "DEBUG_ADDRESS", "RW", 0, _fields(("byte_address", 2, 25))),
    Register(0x0301, "DEBUG_WRITE_DATA", "RW", 0),
    Register(0x0302, "DEBUG_COMMAND", "WO", 0, _fields(("command", 0, 2)), action=True, effect="DEBUG_READ_DATA"),
    Register(0x0303, "DEBUG_READ_DATA", "RO", 0),
    Register(0x0400, "LINK_STATUS", "RO", 0, _fields(("crc_drops", 0, 16), ("aborted", 16, 16))),
    Register(0x0401, "RESULT_CONTROL", "RW", 3, _fields(("records", 0, 1), ("events", 1, 1)),
             action=True, effect="RESULT_CONTROL"),
)

# one block per channel at 0x0100 + 0x40 c
_CHANNEL = (
    (0x00, "PORT_CONTROL", "RW", 0, _fields(("enable", 0, 1)), False, ""),
    (0x01, "PORT_FORMAT", "RW", 0x021C0780, _fields(("width", 0, 11), ("field_lines", 16, 11), ("edge", 31, 1)),
     False, ""),
    (0x02, "RING_RESUME", "RW", 2, _fields(("free_slots", 0, 5)), False, ""),
    (0x03, "PORT_STATUS", "RO", "live",
     _fields(("locked", 0, 1), ("pixel_clock", 1, 1), ("capturing", 2, 1), ("paused", 3, 1)), False, ""),
    (0x04, "PICTURE_COUNT", "RO", 0, (), False, ""),
    (0x05, "MISSED_TOTAL", "RO", 0, (), False, ""),
    (0x06, "RING_STATUS", "RO", 0x00001500, _fields(("committed", 0, 5), ("free", 8, 5)), False, ""),
    (0x08, "H_TAPS", "RW", 0x08181808, _fields(("tap0", 0, 8), ("tap1", 8, 8), ("tap2", 16, 8), ("tap3", 24, 8)),
     False, ""),
    (0x09, "V_TAPS", "RW", 0x08181808, _fields(("tap0", 0, 8), ("tap1", 8, 8), ("tap2", 16, 8), ("tap3", 24, 8)),
     False, ""),
    (0x0A, "LAMBDA", "RW", 4, _fields(("lambda", 0, 8)), False, ""),
    (0x0B, "WEIGHTS", "RW", 0x01000100, _fields(("w_frame", 0, 16), ("w_field", 16, 16)), False, ""),
    (0x0C, "SETTINGS_COMMIT", "WO", 0, (), True, "SETTINGS_STATUS"),
    (0x0D, "SETTINGS_STATUS", "RO", 0, _fields(("pending", 0, 16), ("active", 16, 16)), False, ""),
    (0x0E, "LANE_CONTROL", "RW", 0, _fields(("enable", 0, 1)), False, ""),
    (0x0F, "LANE_STATUS", "RO", 0, _fields(("reference_valid", 0, 1), ("analyzing", 1, 1), ("stalled", 2, 1)),
     False, ""),
    (0x10, "LANE_CYCLES", "RO", 0, (), False, ""),
    (0x11, "RECORD_COUNT", "RO", 0, (), False, ""),
)


def _channel_registers():
    for channel in range(CHANNELS):
        base = CHANNEL_BASE + CHANNEL_STRIDE * channel
        for offset, name, access, reset, fields, action, effect in _CHANNEL:
            yield Register(base + offset, f"CH{channel}.{name}", access, reset, fields, action,
                           f"CH{channel}.{effect}" if effect else "", channel)


REGISTERS = tuple(sorted((*_GLOBAL, *_channel_registers()), key=lambda register: register.address))
BY_NAME = {register.name: register for register in REGISTERS}
BY_ADDRESS = {register.address: register for register in REGISTERS}

# TRACE_CONTROL is an action only when it arms the unit
ARM = 1


def is_action(register, value):
    if register.name == "TRACE_CONTROL":
        return bool(value & ARM)
    return register.action


def channel_register(channel, name):
    return BY_NAME[f"CH{channel}.{name}"]


def lookup(text):
    """A register by name (CHn.NAME for a channel) or by address, or an Unknown one at that address."""
    if text.upper() in BY_NAME:
        return BY_NAME[text.upper()]
    try:
        address = int(text, 0)
    except ValueError:
        raise KeyError(f"no register named {text}") from None
    if not 0 <= address <= 0xFFFF:
        raise KeyError(f"address {text} is outside 0x0000 to 0xFFFF")
    if address in BY_ADDRESS:
        return BY_ADDRESS[address]
    return Register(address, f"0x{address:04X}", "?", None)


def format_reset(register):
    if register.reset is None:
        return "?"
    if register.reset == "live":
        return "live"
    return f"0x{register.reset:08X}"
