from dataclasses import dataclass, field

from . import encoding as enc
from .leader import SLICES
from .slice import E, I, M, S, SliceModel, set_of

CHUNK_MASK = (1 << 128) - 1


@dataclass
class Response:
    """One header on core_rsp (with its data for LOAD_DATA)."""
    kind: int
    line: int
    request_id: int = 0
    chunk: int = 0
    data: int = 0

    def header(self):
        values = {"type": self.kind, "line": self.line}
        if self.kind != enc.INVAL:
            values["id"] = self.request_id
        if self.kind == enc.LOAD_DATA:
            values["chunk"] = self.chunk
        return enc.CORE_RESPONSE.pack(**values)


@dataclass
class MeshMessage:
    """One header on mesh_out_hdr, with the chunks that follow it."""
    kind: int
    line: int
    transaction: int = 0
    held: bool = False
    chunks: list = None

    def header(self):
        if self.kind == enc.SNOOP_ANSWER:
            return enc.MESH_OUT_SNOOP_ANSWER.pack(type=self.kind, snoop_id=self.transaction, held=int(self.held),
                                                  data=int(self.chunks is not None), line=self.line)
        return enc.MESH_OUT_REQUEST.pack(type=self.kind, transaction=self.transaction, line=self.line)


@dataclass
class Event:
    """One ordered event on xbar_evt to one slice."""
    slice: int
    kind: int
    fields: dict

    def word(self):
        return enc.XBAR_EVENTS[self.kind].pack(type=self.kind, **self.fields)


@dataclass
class Answer:
    """One answer on xbar_ans."""
    slice: int
    hit: bool
    state: int = I
    data: bool = False
    shared_dropped: bool = False

    def word(self, transaction=0):
        return enc.XBAR_ANSWER.pack(transaction=transaction, hit=int(self.hit), state=self.state,
                                    data=int(self.data), shared_dropped=int(self.shared_dropped))


@dataclass
class Outcome:
    """All that one request made visible."""
    responses: dict = field(default_factory=lambda: {core: [] for core in range(SLICES)})
    mesh: list = field(default_factory=list)
    events: list = field(default_factory=list)
    answers: list = field(default_factory=list)
    miss_sets: list = field(default_factory=list)

    def kinds(self, core):
        return [response.kind for response in self.responses[core]]


def default_chunks(line):
    """The mesh's contents of a line that nobody has written: a pattern made from the address."""
    return [((line << 2 | chunk) * 0x9E3779B97F4A7C15_2545F4914F6CDD1D) & CHUNK_MASK for chunk in range(4)]


class MeshModel:
    """Home memory behind the mesh port. It serves one cluster, so a read fill is E unless shared_fill is set."""

    def __init__(self, shared_fill=False):
        self.memory = {}
        self.shared_fill = shared_fill

    def read(self, line):
        return list(self.memory.get(line, default_chunks(line)))

    def write(self, line, chunks):
        self.memory[line] = list(chunks)

    def fill_state(self, kind):
        if kind == enc.READ_SHARED and self.shared_fill:
            return S
        return E


class ClusterModel:
    """The eight slices, the top and the mesh behind it.

    Every request runs to completion before the next one starts, in the order in which the caller
    gives them. This is one legal serialization of the ordering point, so the model predicts states,
    data, messages and counters, but not cycle timing, transaction numbers, or an order that the
    interface leaves free. Fill credits are always free between requests, so no spill misses a
    receiver for want of one.
    """

    def __init__(self, mesh=None):
        self.slices = [SliceModel(number) for number in range(SLICES)]
        self.mesh = mesh if mesh is not None else MeshModel()
        self.reset_core()

    def reset_core(self):
        """rst_n alone: every line held in the cluster is lost, and the mesh keeps its memory."""
        for slice_model in self.slices:
            slice_model.reset()
        self.previous_receiver = SLICES - 1
        self.transaction = 0

    # CORE REQUESTS
    def load(self, core, address, request_id=0):
        outcome = Outcome()
        line = address >> 6
        requester = self.slices[core]
        if requester.find(line) is not None:
            requester.touch(line)
        else:
            self._miss(core, line, unique=False, upgrade=False, outcome=outcome)
        for chunk, data in enumerate(requester.chunks(line)):
            outcome.responses[core].append(Response(enc.LOAD_DATA, line, request_id, chunk, data))
        return outcome

    def store(self, core, address, mask, data, request_id=0):
        outcome = Outcome()
        line = address >> 6
        requester = self.slices[core]
        state = requester.state_of(line)
        if state in (E, M):
            requester.touch(line)
        elif state == S:
            requester.remove(line)
            outcome.responses[core].append(Response(enc.INVAL, line))
            self._miss(core, line, unique=True, upgrade=True, outcome=outcome)
        else:
            self._miss(core, line, unique=True, upgrade=False, outcome=outcome)
        requester.merge(line, (address >> 4) & 3, mask, data & CHUNK_MASK)
        outcome.responses[core].append(Response(enc.STORE_ACK, line, request_id))
        return outcome

    # MESH SNOOPS
    def snoop(self, kind, line, snoop_id=0):
        outcome = Outcome()
        event = enc.EVENT_SNOOP_INV if kind == enc.SNOOP_INV else enc.EVENT_SNOOP_SHARE
        transaction = self._next_transaction()
        held, dirty_chunks = False, None
        for slice_model in self.slices:
            outcome.events.append(Event(slice_model.slice_id, event, {"transaction": transaction, "line": line}))
            state = slice_model.state_of(line)
            if state == I:
                outcome.answers.append(Answer(slice_model.slice_id, hit=False))
                continue
            held = True
            chunks = slice_model.chunks(line)
            if kind == enc.SNOOP_INV:
                slice_model.remove(line)
                outcome.responses[slice_model.slice_id].append(Response(enc.INVAL, line))
            else:
                entry = slice_model.tags[set_of(line)][slice_model.find(line)]
                entry.state = S
            if state == M:
                dirty_chunks = chunks
            outcome.answers.append(Answer(slice_model.slice_id, hit=True, state=state, data=state == M))
        if dirty_chunks is not None:
            self.mesh.write(line, dirty_chunks)
        outcome.mesh.append(MeshMessage(enc.SNOOP_ANSWER, line, snoop_id, held, dirty_chunks))
        return outcome

    # PROBE TRANSACTION
    def _miss(self, core, line, unique, upgrade, outcome):
        transaction = self._next_transaction()
        found, shared_dropped = None, False
        for other in range(SLICES):
            if other == core:
                outcome.events.append(Event(other, enc.EVENT_NOTICE,
                                            {"transaction": transaction, "unique": int(unique), "line": line}))
                outcome.answers.append(Answer(other, hit=False))
                continue
            outcome.events.append(Event(other, enc.EVENT_PROBE, {"transaction": transaction, "requester": core,
                                                                 "unique": int(unique), "line": line}))
            holder = self.slices[other]
            state = holder.state_of(line)
            if state == I:
                outcome.answers.append(Answer(other, hit=False))
            elif unique and state == S:
                holder.remove(line)
                outcome.responses[other].append(Response(enc.INVAL, line))
                shared_dropped = True
                outcome.answers.append(Answer(other, hit=False, state=S, shared_dropped=True))
            else:
                state, chunks = holder.remove(line)
                outcome.responses[other].append(Response(enc.INVAL, line))
                found = (state, chunks)
                outcome.answers.append(Answer(other, hit=True, state=state, data=True))
        if found is None:
            if unique:
                kind = enc.UPGRADE if (upgrade or shared_dropped) else enc.READ_UNIQUE
            else:
                kind = enc.READ_SHARED
            outcome.mesh.append(MeshMessage(kind, line, transaction))
            outcome.miss_sets.append(set_of(line))
            for slice_model in self.slices:
                slice_model.policy.cluster_miss(set_of(line))
            found = (self.mesh.fill_state(kind), self.mesh.read(line))
        state, chunks = found
        self._install(core, line, state, chunks, spilled=False, outcome=outcome)

    # INSTALLS AND VICTIMS
    def _install(self, slice_id, line, state, chunks, spilled, outcome):
        victim = self.slices[slice_id].insert(line, state, chunks, spilled)
        if victim is not None:
            self._evict(slice_id, victim, outcome)

    def _evict(self, spiller, victim, outcome):
        outcome.responses[spiller].append(Response(enc.INVAL, victim.line))
        action = self.slices[spiller].victim_action(victim)
        if action == "drop":
            return
        transaction = self._next_transaction()
        if action == "spill":
            receiver = self._choose_receiver(spiller, set_of(victim.line))
            if receiver is not None:
                outcome.events.append(Event(receiver, enc.EVENT_INSTALL,
                                            {"transaction": transaction, "state": victim.state, "line": victim.line}))
                outcome.events.append(Event(spiller, enc.EVENT_SPILL_GO,
                                            {"transaction": transaction, "destination": receiver}))
                self._install(receiver, victim.line, victim.state, victim.chunks, spilled=True, outcome=outcome)
                return
        if victim.dirty:
            outcome.events.append(Event(spiller, enc.EVENT_SPILL_GO,
                                        {"transaction": transaction, "destination": enc.DESTINATION_MESH}))
            outcome.mesh.append(MeshMessage(enc.WRITEBACK, victim.line, transaction, chunks=victim.chunks))
            self.mesh.write(victim.line, victim.chunks)
        else:
            outcome.events.append(Event(spiller, enc.EVENT_SPILL_GO,
                                        {"transaction": transaction, "destination": enc.DESTINATION_DROP}))

    def _choose_receiver(self, spiller, set_index):
        for step in range(1, SLICES + 1):
            candidate = (self.previous_receiver + step) % SLICES
            if candidate == spiller:
                continue
            if self.slices[candidate].ready and self.slices[candidate].policy.receives(set_index):
                self.previous_receiver = candidate
                return candidate
        return None

    def _next_transaction(self):
        number = self.transaction
        self.transaction = (self.transaction + 1) % 16
        return number

    # OBSERVATION
    def holders(self, line):
        return [slice_model.slice_id for slice_model in self.slices if slice_model.find(line) is not None]

    def line_data(self, line):
        """The current contents of a line, wherever it is."""
        for slice_model in self.slices:
            if slice_model.find(line) is not None:
                return slice_model.chunks(line)
        return self.mesh.read(line)

    def check(self):
        """Raise AssertionError when a rule that always holds is broken."""
        seen = {}
        for slice_model in self.slices:
            for set_index, entries in enumerate(slice_model.tags):
                for entry in entries:
                    if not entry.valid:
                        continue
                    line = (entry.tag << 8) | set_index
                    assert line not in seen, f"line {line:#x} in slices {seen[line]} and {slice_model.slice_id}"
                    seen[line] = slice_model.slice_id
                    assert 0 <= entry.priority <= 3, f"priority {entry.priority} of line {line:#x}"
            assert 0 <= slice_model.policy.counter <= 0x3FF
