from model.encoding import TAG_ENTRY
from model.slice import E, I, M, S, SliceModel, TagEntry, Victim


def line_in(set_index, tag):
    return (tag << 8) | set_index


def filled(slice_model, set_index, priorities):
    for way, priority in enumerate(priorities):
        slice_model.tags[set_index][way] = TagEntry(tag=way + 1, state=E, priority=priority)
        slice_model.data[set_index][way] = [way] * 4


def test_victim_is_lowest_invalid_way():
    slice_model = SliceModel(0)
    filled(slice_model, 7, [0, 3, 1, 3])
    slice_model.tags[7][2] = TagEntry()
    assert slice_model.insert(line_in(7, 99), E, [0] * 4, spilled=False) is None
    assert slice_model.find(line_in(7, 99)) == 2
    assert [entry.priority for entry in slice_model.tags[7]] == [0, 3, 2, 3]


def test_victim_is_lowest_way_of_highest_priority_and_others_age():
    slice_model = SliceModel(0)
    filled(slice_model, 9, [0, 1, 1, 0])
    victim = slice_model.insert(line_in(9, 50), E, [0] * 4, spilled=False)
    assert victim.line == line_in(9, 2)
    assert [entry.priority for entry in slice_model.tags[9]] == [2, 2, 3, 2]


def test_spilled_line_installs_distant_and_hit_clears_it():
    slice_model = SliceModel(0)
    slice_model.insert(line_in(3, 5), M, [1] * 4, spilled=True)
    entry = slice_model.tags[3][0]
    assert (entry.priority, entry.spilled_in) == (3, True)
    slice_model.touch(line_in(3, 5))
    assert (entry.priority, entry.spilled_in) == (0, False)


def test_victim_actions():
    slice_model = SliceModel(0)
    spill_set = 0x00        # spill-leader set of slice 0
    receive_set = 0x80      # receive-leader set of slice 0
    assert slice_model.victim_action(Victim(line_in(spill_set, 1), E, False)) == "spill"
    assert slice_model.victim_action(Victim(line_in(spill_set, 1), M, True)) == "writeback"
    assert slice_model.victim_action(Victim(line_in(spill_set, 1), S, True)) == "drop"
    assert slice_model.victim_action(Victim(line_in(receive_set, 1), M, False)) == "writeback"
    slice_model.spill_en = False
    assert slice_model.victim_action(Victim(line_in(spill_set, 1), E, False)) == "drop"


def test_store_merge_by_byte_mask():
    slice_model = SliceModel(0)
    slice_model.insert(line_in(1, 1), E, [0x1111_2222, 0, 0, 0], spilled=False)
    slice_model.merge(line_in(1, 1), 0, 0b0001, 0xAB)
    assert slice_model.chunks(line_in(1, 1))[0] == 0x1111_22AB
    assert slice_model.state_of(line_in(1, 1)) == M


def test_tag_word_layout():
    slice_model = SliceModel(0)
    slice_model.tags[0][2] = TagEntry(tag=0x7FFFFFF, state=M, spilled_in=True, priority=3)
    word = slice_model.tag_word(0, 1)
    assert word & 0xFFFF_FFFF == 0xFFFF_FFFF
    assert TAG_ENTRY.unpack(word & 0xFFFF_FFFF)["state"] == M
    assert word >> 32 == 0
    assert slice_model.state_of(line_in(0, 0)) == I
