from dataclasses import dataclass, field

from .encoding import TAG_ENTRY
from .leader import SETS, Policy

WAYS = 4
I, S, E, M = 0, 1, 2, 3
FILL_PRIORITY = 2
SPILL_PRIORITY = 3
HIT_PRIORITY = 0


def set_of(line):
    return line & 0xFF


def tag_of(line):
    return line >> 8


@dataclass
class TagEntry:
    tag: int = 0
    state: int = I
    spilled_in: bool = False
    priority: int = 0

    @property
    def valid(self):
        return self.state != I

    def word(self):
        return TAG_ENTRY.pack(tag=self.tag, state=self.state, spilled_in=int(self.spilled_in), priority=self.priority)


@dataclass
class Victim:
    line: int
    state: int
    spilled_in: bool
    chunks: list = field(default_factory=list)

    @property
    def dirty(self):
        return self.state == M


class SliceModel:
    def __init__(self, slice_id):
        self.slice_id = slice_id
        self.policy = Policy(slice_id)
        self.reset()

    def reset(self):
        """The state after rst_n and the tag sweep."""
        self.tags = [[TagEntry() for _ in range(WAYS)] for _ in range(SETS)]
        self.data = [[None] * WAYS for _ in range(SETS)]
        self.policy.reset()
        self.spill_en = True
        self.ready = True

    # LOOKUP
    def find(self, line):
        entries = self.tags[set_of(line)]
        for way, entry in enumerate(entries):
            if entry.valid and entry.tag == tag_of(line):
                return way
        return None

    def state_of(self, line):
        way = self.find(line)
        return I if way is None else self.tags[set_of(line)][way].state

    def touch(self, line):
        """A local hit: priority to near and spilled-in cleared."""
        entry = self.tags[set_of(line)][self.find(line)]
        entry.priority = HIT_PRIORITY
        entry.spilled_in = False

    def chunks(self, line):
        return list(self.data[set_of(line)][self.find(line)])

    # VICTIM RULE
    @staticmethod
    def victim_way(entries):
        """The lowest invalid way, else the lowest way with the highest priority."""
        for way, entry in enumerate(entries):
            if not entry.valid:
                return way
        highest = max(entry.priority for entry in entries)
        return next(way for way, entry in enumerate(entries) if entry.priority == highest)

    def insert(self, line, state, chunks, spilled):
        """Install a line and return the Victim that it displaced, or None."""
        set_index = set_of(line)
        entries = self.tags[set_index]
        way = self.victim_way(entries)
        victim = None
        if entries[way].valid:
            victim_entry = entries[way]
            victim = Victim(line=(victim_entry.tag << 8) | set_index, state=victim_entry.state,
                            spilled_in=victim_entry.spilled_in, chunks=list(self.data[set_index][way]))
            age = SPILL_PRIORITY - victim_entry.priority
            for other, entry in enumerate(entries):
                if other != way and entry.valid:
                    entry.priority = min(entry.priority + age, SPILL_PRIORITY)
        entries[way] = TagEntry(tag=tag_of(line), state=state, spilled_in=spilled,
                                priority=SPILL_PRIORITY if spilled else FILL_PRIORITY)
        self.data[set_index][way] = list(chunks)
        return victim

    def remove(self, line):
        way = self.find(line)
        entry = self.tags[set_of(line)][way]
        chunks = list(self.data[set_of(line)][way])
        self.tags[set_of(line)][way] = TagEntry()
        self.data[set_of(line)][way] = None
        return entry.state, chunks

    def victim_action(self, victim):
        """'spill', 'writeback' or 'drop' for a victim leaving this slice."""
        if self.policy.spill_mode(set_of(victim.line)) and self.spill_en and not victim.spilled_in:
            return "spill"
        return "writeback" if victim.dirty else "drop"

    # STORE MERGE
    def merge(self, line, chunk_index, mask, data):
        set_index, way = set_of(line), self.find(line)
        old = self.data[set_index][way][chunk_index]
        merged = 0
        for byte in range(16):
            source = data if (mask >> byte) & 1 else old
            merged |= source & (0xFF << (8 * byte))
        self.data[set_index][way][chunk_index] = merged
        self.tags[set_index][way].state = M

    # REGISTERS
    def status(self):
        return self.policy.counter | (self.policy.rx_mode << 10) | (int(self.ready) << 12)

    def ctrl(self):
        return int(self.spill_en)

    def tag_word(self, set_index, pair):
        """The 64-bit word of tag macro pair (0: ways 0 and 1, 1: ways 2 and 3)."""
        even, odd = self.tags[set_index][2 * pair], self.tags[set_index][2 * pair + 1]
        return even.word() | (odd.word() << 32)
