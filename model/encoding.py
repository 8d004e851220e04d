from dataclasses import dataclass


@dataclass(frozen=True)
class Field:
    name: str
    high: int
    low: int

    @property
    def width(self):
        return self.high - self.low + 1


class Layout:
    """A named set of fields in a word of a given width, none of them overlapping."""

    def __init__(self, name, width, fields):
        self.name = name
        self.width = width
        self.fields = {field.name: field for field in fields}
        taken = {}
        for field in fields:
            if field.high < field.low or field.high >= width:
                raise ValueError(f"{name}: field {field.name} [{field.high}:{field.low}] is outside {width} bits")
            for bit in range(field.low, field.high + 1):
                if bit in taken:
                    raise ValueError(f"{name}: bit {bit} is in both {taken[bit]} and {field.name}")
                taken[bit] = field.name

    def pack(self, **values):
        word = 0
        for name, value in values.items():
            field = self.fields[name]
            if not 0 <= value < (1 << field.width):
                raise ValueError(f"{self.name}: {name} = {value} does not fit {field.width} bits")
            word |= value << field.low
        return word

    def unpack(self, word):
        if not 0 <= word < (1 << self.width):
            raise ValueError(f"{self.name}: word wider than {self.width} bits")
        return {name: (word >> field.low) & ((1 << field.width) - 1) for name, field in self.fields.items()}


# CORE PORT
LOAD, STORE = 0, 1
LOAD_DATA, STORE_ACK, INVAL = 1, 2, 3

CORE_REQUEST = Layout("core_req", 64, [
    Field("op", 63, 63), Field("id", 61, 58), Field("mask", 57, 42), Field("address", 40, 0),
])
CORE_RESPONSE = Layout("core_rsp", 64, [
    Field("type", 63, 62), Field("id", 61, 58), Field("chunk", 57, 56), Field("line", 40, 6),
])

# CROSSBAR
PROBE_REQUEST, SPILL_REQUEST = 1, 2

XBAR_PROBE = Layout("xbar_req PROBE", 64, [
    Field("type", 63, 61), Field("unique", 60, 60), Field("upgrade", 59, 59),
    Field("miss_entry", 53, 52), Field("line", 34, 0),
])
XBAR_SPILL = Layout("xbar_req SPILL", 64, [
    Field("type", 63, 61), Field("dirty", 60, 60), Field("writeback_only", 59, 59),
    Field("queue_entry", 58, 57), Field("state", 56, 55), Field("line", 34, 0),
])

FOUND_ARRAYS, FOUND_RECEIVE_BUFFER, FOUND_SPILL_QUEUE = 0, 1, 2

XBAR_ANSWER = Layout("xbar_ans", 16, [
    Field("transaction", 15, 12), Field("hit", 11, 11), Field("state", 10, 9), Field("data", 8, 8),
    Field("found", 7, 6), Field("queue_entry", 5, 4), Field("shared_dropped", 3, 3),
])

EVENT_PROBE, EVENT_NOTICE, EVENT_SNOOP_INV, EVENT_SNOOP_SHARE, EVENT_INSTALL, EVENT_SPILL_GO = 1, 2, 3, 4, 5, 6
DESTINATION_MESH, DESTINATION_DROP = 8, 15

XBAR_EVENTS = {
    EVENT_PROBE: Layout("xbar_evt PROBE", 64, [
        Field("type", 63, 61), Field("transaction", 60, 57), Field("requester", 56, 53),
        Field("unique", 52, 52), Field("line", 34, 0)]),
    EVENT_NOTICE: Layout("xbar_evt NOTICE", 64, [
        Field("type", 63, 61), Field("transaction", 60, 57), Field("unique", 52, 52),
        Field("miss_entry", 51, 50), Field("line", 34, 0)]),
    EVENT_SNOOP_INV: Layout("xbar_evt SNOOP_INV", 64, [
        Field("type", 63, 61), Field("transaction", 60, 57), Field("line", 34, 0)]),
    EVENT_SNOOP_SHARE: Layout("xbar_evt SNOOP_SHARE", 64, [
        Field("type", 63, 61), Field("transaction", 60, 57), Field("line", 34, 0)]),
    EVENT_INSTALL: Layout("xbar_evt INSTALL", 64, [
        Field("type", 63, 61), Field("transaction", 60, 57), Field("state", 49, 48), Field("line", 34, 0)]),
    EVENT_SPILL_GO: Layout("xbar_evt SPILL_GO", 64, [
        Field("type", 63, 61), Field("transaction", 60, 57), Field("destination", 56, 53),
        Field("queue_entry", 51, 50)]),
}

XBAR_DOUT_TAG = Layout("xbar_dout_tag", 12, [
    Field("destination", 11, 8), Field("transaction", 7, 4), Field("beat", 3, 2), Field("state", 1, 0),
])
XBAR_DIN_TAG = Layout("xbar_din_tag", 8, [
    Field("transaction", 7, 4), Field("beat", 3, 2), Field("state", 1, 0),
])

# MESH PORT
READ_SHARED, READ_UNIQUE, UPGRADE, WRITEBACK, SNOOP_ANSWER = 1, 2, 3, 4, 5
FILL, SNOOP_INV, SNOOP_SHARE = 1, 2, 3

MESH_OUT_REQUEST = Layout("mesh_out_hdr", 64, [
    Field("type", 63, 61), Field("transaction", 59, 56), Field("line", 34, 0),
])
MESH_OUT_SNOOP_ANSWER = Layout("mesh_out_hdr SNOOP_ANSWER", 64, [
    Field("type", 63, 61), Field("snoop_id", 59, 56), Field("held", 55, 55), Field("data", 54, 54),
    Field("line", 34, 0),
])
# The note gives bits [6:3] as 0 and [5:2] as the id, which overlap. Bit 6
# alone is taken as 0 here, which is the only reading that fits an id of
# four bits.
MESH_OUT_DATA_TAG = Layout("mesh_out_data_tag", 8, [
    Field("snoop", 7, 7), Field("id", 5, 2), Field("beat", 1, 0),
])
MESH_IN_FILL = Layout("mesh_in_hdr FILL", 64, [
    Field("type", 63, 61), Field("transaction", 59, 56), Field("state", 55, 54),
])
MESH_IN_SNOOP = Layout("mesh_in_hdr SNOOP", 64, [
    Field("type", 63, 61), Field("snoop_id", 59, 56), Field("line", 34, 0),
])
MESH_IN_DATA_TAG = Layout("mesh_in_data_tag", 6, [
    Field("transaction", 5, 2), Field("beat", 1, 0),
])

# TAG ENTRY
TAG_ENTRY = Layout("tag entry", 32, [
    Field("tag", 26, 0), Field("state", 28, 27), Field("spilled_in", 29, 29), Field("priority", 31, 30),
])
