from dataclasses import dataclass

EVENT_NAMES = {1: "source_loss", 2: "lock", 3: "pause", 4: "resume"}

# the lane state vector of a trace sample, low bit and width of each field
TRACE_FIELDS = (
    ("region_index", 0, 12),
    ("search_step", 12, 6),
    ("reader_state", 18, 5),
    ("filter_state", 23, 5),
    ("matcher_state", 28, 5),
    ("cost_unit_state", 33, 5),
    ("block_cost", 38, 16),
    ("slot", 54, 5),
    ("reference_valid", 59, 1),
    ("picture_start", 60, 1),
    ("picture_end", 61, 1),
    ("read_data_valid", 62, 1),
    ("write_data_valid", 63, 1),
    ("result_stall", 64, 1),
    ("cycle_count", 65, 7),
)
TRACE_SAMPLE_BYTES = 9
TRACE_DEPTH = 6144


class DecodeError(ValueError):
    pass


def _u16(data, offset):
    return data[offset] | data[offset + 1] << 8


def _u32(data, offset):
    return int.from_bytes(data[offset:offset + 4], "little")


@dataclass
class Record:
    channel: int
    decision: int
    reference_valid: int
    settings_set: int
    picture_count: int
    missed: int
    width: int
    height: int
    regions: int
    s_frame: int
    s_field: int
    lane_cycles: int
    costs: list  # (frame cost, field cost) per region

    @classmethod
    def parse(cls, payload):
        if len(payload) < 32 or len(payload) % 4:
            raise DecodeError(f"record of {len(payload)} bytes is not 4 N + 28 bytes long")
        count = (len(payload) - 28) // 4
        trailer = 4 * count
        if _u16(payload, trailer + 14) != count:
            raise DecodeError(f"record of {count} regions says N = {_u16(payload, trailer + 14)}")
        flags = payload[trailer + 1]
        if flags & 0xFC:
            raise DecodeError(f"record flags 0x{flags:02x} have reserved bits set")
        if payload[trailer] > 2:
            raise DecodeError(f"record of channel {payload[trailer]}")
        return cls(
            channel=payload[trailer],
            decision=flags & 1,
            reference_valid=flags >> 1 & 1,
            settings_set=_u16(payload, trailer + 2),
            picture_count=_u32(payload, trailer + 4),
            missed=_u16(payload, trailer + 8),
            width=_u16(payload, trailer + 10),
            height=_u16(payload, trailer + 12),
            regions=count,
            s_frame=_u32(payload, trailer + 16),
            s_field=_u32(payload, trailer + 20),
            lane_cycles=_u32(payload, trailer + 24),
            costs=[(_u16(payload, 4 * n), _u16(payload, 4 * n + 2)) for n in range(count)],
        )


@dataclass
class Event:
    channel: int
    code: int
    picture_count: int

    @property
    def name(self):
        return EVENT_NAMES.get(self.code, f"code_{self.code}")

    @classmethod
    def parse(cls, payload):
        if len(payload) != 6:
            raise DecodeError(f"event of {len(payload)} bytes")
        if payload[0] > 2:
            raise DecodeError(f"event of channel {payload[0]}")
        return cls(payload[0], payload[1], _u32(payload, 2))


@dataclass
class TraceDump:
    lane: int
    trigger_index: int
    samples: list  # one dict of field values per sample, oldest first

    @classmethod
    def parse(cls, payload):
        if len(payload) < 5:
            raise DecodeError(f"trace dump of {len(payload)} bytes")
        lane, trigger_index, count = payload[0], _u16(payload, 1), _u16(payload, 3)
        if len(payload) != 5 + TRACE_SAMPLE_BYTES * count:
            raise DecodeError(f"trace dump of {len(payload)} bytes says {count} samples")
        if lane > 2 or not 0 < count <= TRACE_DEPTH or trigger_index >= count:
            raise DecodeError(f"trace dump header: lane {lane}, trigger index {trigger_index}, {count} samples")
        samples = []
        for index in range(count):
            vector = int.from_bytes(payload[5 + 9 * index:14 + 9 * index], "little")
            samples.append({name: vector >> low & ((1 << width) - 1) for name, low, width in TRACE_FIELDS})
        return cls(lane, trigger_index, samples)
