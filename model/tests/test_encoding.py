import pytest

from model import encoding as enc


def test_core_request_round_trip():
    word = enc.CORE_REQUEST.pack(op=enc.STORE, id=9, mask=0xF00F, address=(1 << 41) - 16)
    assert enc.CORE_REQUEST.unpack(word) == {"op": 1, "id": 9, "mask": 0xF00F, "address": (1 << 41) - 16}
    assert word >> 62 & 1 == 0 and word >> 41 & 1 == 0


def test_event_types_sit_in_the_top_bits():
    for kind, layout in enc.XBAR_EVENTS.items():
        assert layout.pack(type=kind) >> 61 == kind


def test_value_too_wide_is_refused():
    with pytest.raises(ValueError):
        enc.XBAR_DIN_TAG.pack(beat=4)


def test_mesh_data_tag_as_printed_overlaps():
    # The interface note lists [6:3] as 0 and [5:2] as the id. Taken
    # literally the two fields share bits 5 to 3.
    with pytest.raises(ValueError, match="is in both"):
        enc.Layout("mesh_out_data_tag as printed", 8, [
            enc.Field("snoop", 7, 7), enc.Field("zero", 6, 3), enc.Field("id", 5, 2), enc.Field("beat", 1, 0)])
