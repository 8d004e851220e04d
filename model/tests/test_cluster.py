import pytest

from model import ClusterModel, MeshModel
from model import encoding as enc
from model.cluster import default_chunks
from model.leader import SETS, leader_receives, leader_slice
from model.slice import E, I, M, S, TagEntry


def address_of(set_index, tag, chunk=0):
    return (((tag << 8) | set_index) << 6) | (chunk << 4)


def line_of(address):
    return address >> 6


def test_load_miss_reads_the_mesh_and_counts_the_set():
    cluster = ClusterModel()
    spill_leader_of_1 = 0x01
    outcome = cluster.load(3, address_of(spill_leader_of_1, 7), request_id=5)
    assert [message.kind for message in outcome.mesh] == [enc.READ_SHARED]
    assert outcome.miss_sets == [spill_leader_of_1]
    assert cluster.slices[1].policy.counter == 0x200
    assert all(cluster.slices[n].policy.counter == 0x1FF for n in range(8) if n != 1)
    beats = outcome.responses[3]
    assert [beat.chunk for beat in beats] == [0, 1, 2, 3]
    assert [beat.data for beat in beats] == default_chunks(line_of(address_of(spill_leader_of_1, 7)))
    assert enc.CORE_RESPONSE.unpack(beats[2].header())["id"] == 5
    assert cluster.slices[3].state_of(line_of(address_of(spill_leader_of_1, 7))) == E


def test_probe_events_go_to_the_others_and_notice_to_the_requester():
    cluster = ClusterModel()
    outcome = cluster.load(6, address_of(0x20, 1))
    kinds = {event.slice: event.kind for event in outcome.events}
    assert kinds[6] == enc.EVENT_NOTICE
    assert all(kinds[n] == enc.EVENT_PROBE for n in range(8) if n != 6)


def test_remote_hit_moves_the_one_copy():
    cluster = ClusterModel()
    address = address_of(0x44, 3)
    cluster.store(2, address, 0xFFFF, 0x1234)
    outcome = cluster.load(5, address)
    assert outcome.mesh == []
    assert cluster.holders(line_of(address)) == [5]
    assert cluster.slices[5].state_of(line_of(address)) == M
    assert outcome.kinds(2) == [enc.INVAL]
    assert outcome.responses[5][0].data & 0xFFFF_FFFF == 0x1234
    assert [answer.hit for answer in outcome.answers if answer.slice == 2] == [True]


def test_store_to_shared_line_asks_for_upgrade():
    cluster = ClusterModel(MeshModel(shared_fill=True))
    address = address_of(0x10, 9)
    cluster.load(1, address)
    assert cluster.slices[1].state_of(line_of(address)) == S
    outcome = cluster.store(1, address, 0x1, 0xEE)
    assert outcome.kinds(1)[0] == enc.INVAL
    assert outcome.kinds(1)[-1] == enc.STORE_ACK
    assert [message.kind for message in outcome.mesh] == [enc.UPGRADE]
    assert cluster.slices[1].state_of(line_of(address)) == M


def test_unique_probe_drops_a_remote_shared_copy():
    cluster = ClusterModel(MeshModel(shared_fill=True))
    address = address_of(0x11, 9)
    cluster.load(4, address)
    outcome = cluster.store(0, address, 0x1, 0xEE)
    assert [message.kind for message in outcome.mesh] == [enc.UPGRADE]
    dropped = [answer for answer in outcome.answers if answer.slice == 4][0]
    assert (dropped.hit, dropped.shared_dropped) == (False, True)
    assert outcome.kinds(4) == [enc.INVAL]
    assert cluster.holders(line_of(address)) == [0]


def test_store_miss_reads_unique():
    cluster = ClusterModel()
    outcome = cluster.store(7, address_of(0x33, 2), 0xFFFF, 1)
    assert [message.kind for message in outcome.mesh] == [enc.READ_UNIQUE]


def receive_leader(slice_id):
    return next(s for s in range(SETS) if leader_slice(s) == slice_id and leader_receives(s))


def fill_set(cluster, core, set_index, tags):
    for tag in tags:
        cluster.load(core, address_of(set_index, tag))


def test_victim_spills_to_the_receive_leader():
    cluster = ClusterModel()
    set_index = receive_leader(5)           # a follower of slice 0, which spills at reset
    fill_set(cluster, 0, set_index, range(1, 5))
    outcome = cluster.load(0, address_of(set_index, 5))
    victim_line = line_of(address_of(set_index, 1))
    assert cluster.holders(victim_line) == [5]
    entry = cluster.slices[5].tags[set_index][cluster.slices[5].find(victim_line)]
    assert (entry.spilled_in, entry.priority) == (True, 3)
    assert enc.INVAL in outcome.kinds(0)
    installs = [event for event in outcome.events if event.kind == enc.EVENT_INSTALL]
    assert [event.slice for event in installs] == [5]
    go = [event for event in outcome.events if event.kind == enc.EVENT_SPILL_GO]
    assert go[0].slice == 0 and go[0].fields["destination"] == 5


def test_spilled_in_victim_is_not_spilled_again():
    cluster = ClusterModel()
    for slice_model in cluster.slices:
        slice_model.policy.counter = 0x3FF
    set_index = 0x00                                          # spill-leader of slice 0, a follower elsewhere
    fill_set(cluster, 0, set_index, range(1, 6))
    spilled = line_of(address_of(set_index, 1))
    receiver = cluster.holders(spilled)[0]
    assert receiver != 0
    cluster.slices[receiver].policy.counter = 0               # its followers now spill
    events = []
    for tag in range(10, 14):
        events += cluster.load(receiver, address_of(set_index, tag)).events
    assert cluster.holders(spilled) == []
    assert not [event for event in events if event.kind == enc.EVENT_INSTALL and event.fields["line"] == spilled]


def test_no_receiver_writes_back_dirty_and_drops_clean():
    cluster = ClusterModel()
    set_index = next(s for s in range(SETS) if leader_slice(s) == 0 and not leader_receives(s))
    for tag in range(1, 5):
        cluster.store(0, address_of(set_index, tag), 0xFFFF, tag)
    outcome = cluster.load(0, address_of(set_index, 5))
    writebacks = [message for message in outcome.mesh if message.kind == enc.WRITEBACK]
    assert len(writebacks) == 1
    assert cluster.mesh.memory[writebacks[0].line][0] == 1
    cluster.load(0, address_of(set_index, 6))
    outcome = cluster.load(0, address_of(set_index, 7))
    assert [message.kind for message in outcome.mesh].count(enc.WRITEBACK) == 1


def test_receiver_round_robin_skips_the_spiller():
    cluster = ClusterModel()
    for slice_model in cluster.slices:
        slice_model.policy.counter = 0x3FF                    # every follower receives
    set_index = 0x00                                          # spill-leader of slice 0
    receivers = []
    for tag in range(1, 12):
        outcome = cluster.load(0, address_of(set_index, tag))
        receivers += [event.slice for event in outcome.events if event.kind == enc.EVENT_INSTALL]
    assert receivers[:4] == [1, 2, 3, 4]
    assert 0 not in receivers


def test_snoop_invalidate_takes_dirty_data_to_the_mesh():
    cluster = ClusterModel()
    address = address_of(0x70, 4)
    cluster.store(6, address, 0xFFFF, 0xCAFE)
    outcome = cluster.snoop(enc.SNOOP_INV, line_of(address), snoop_id=9)
    answer = outcome.mesh[0]
    fields = enc.MESH_OUT_SNOOP_ANSWER.unpack(answer.header())
    assert (fields["snoop_id"], fields["held"], fields["data"]) == (9, 1, 1)
    assert cluster.holders(line_of(address)) == []
    assert outcome.kinds(6) == [enc.INVAL]
    assert cluster.mesh.read(line_of(address))[0] == 0xCAFE


def test_snoop_share_leaves_a_shared_copy():
    cluster = ClusterModel()
    address = address_of(0x71, 4)
    cluster.load(2, address)
    outcome = cluster.snoop(enc.SNOOP_SHARE, line_of(address))
    assert cluster.slices[2].state_of(line_of(address)) == S
    assert outcome.kinds(2) == []
    assert enc.MESH_OUT_SNOOP_ANSWER.unpack(outcome.mesh[0].header())["data"] == 0


def test_core_reset_loses_the_cluster_contents():
    cluster = ClusterModel()
    address = address_of(0x05, 1)
    cluster.store(0, address, 0xFFFF, 0x77)
    cluster.reset_core()
    assert cluster.holders(line_of(address)) == []
    assert cluster.line_data(line_of(address)) == default_chunks(line_of(address))


def test_random_traffic_keeps_one_copy_and_the_last_store():
    cluster = ClusterModel()
    shadow = {}
    state = 12345
    for step in range(4000):
        state = (state * 1103515245 + 12345) & 0x7FFF_FFFF
        core, set_index, tag, chunk = state % 8, (state >> 3) % 6, (state >> 6) % 9, (state >> 10) % 4
        address = address_of(set_index * 37 % SETS, tag + 1, chunk)
        line = line_of(address)
        kind = (state >> 13) % 10
        if kind < 5:
            beats = cluster.load(core, address).responses[core][-4:]
            expected = shadow.get(line, default_chunks(line))
            assert [beat.data for beat in beats] == expected, f"step {step}"
        elif kind < 9:
            data = state * 0x1_0000_0001
            cluster.store(core, address, 0xFFFF, data)
            chunks = list(shadow.get(line, default_chunks(line)))
            chunks[chunk] = data & ((1 << 128) - 1)
            shadow[line] = chunks
        else:
            cluster.snoop(enc.SNOOP_INV if state & 1 else enc.SNOOP_SHARE, line)
        if step % 40 == 0:
            cluster.check()
    cluster.check()


def test_check_finds_two_copies():
    cluster = ClusterModel()
    for slice_id in (1, 2):
        cluster.slices[slice_id].tags[0][0] = TagEntry(tag=1, state=S)
        cluster.slices[slice_id].data[0][0] = [0] * 4
    with pytest.raises(AssertionError):
        cluster.check()
