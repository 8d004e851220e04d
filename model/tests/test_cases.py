import pytest

from model import generate
from model.leader import SETS, leader_receives, leader_slice


def read_memh(text):
    return [int(line, 16) for line in text.splitlines() if line and not line.startswith("//")]


def expected_after(sets_text, expect_text):
    """Compare a case's expectation with the model run on its set sequence; return the slices that differ."""
    trace = generate.run_policy(read_memh(sets_text))
    return [slice_id for slice_id, value in enumerate(read_memh(expect_text)) if trace[-1][slice_id] != value]


def test_committed_cases_are_current():
    assert generate.main(["--check"]) == 0


def test_leader_table_matches_the_functions():
    table = read_memh((generate.CASES / "leader_sets.memh").read_text())
    assert table == [(leader_receives(s) << 3) | leader_slice(s) for s in range(SETS)]


@pytest.mark.parametrize("name", ["policy_short", "policy_long"])
def test_policy_expectations(name):
    sets = (generate.CASES / f"{name}_sets.memh").read_text()
    expect = (generate.CASES / f"{name}_expect.memh").read_text()
    assert expected_after(sets, expect) == []


def test_long_sequence_reaches_both_limits():
    trace = generate.run_policy(generate.long_sequence())
    assert any(step[0] & 0x3FF == 0x3FF for step in trace)
    assert any(step[1] & 0x3FF == 0 for step in trace)


@pytest.mark.xfail(strict=True, reason="a wrong expectation must be caught")
def test_wrong_expectation_is_caught():
    sets = (generate.CASES / "policy_short_sets.memh").read_text()
    expect = (generate.CASES / "policy_short_expect.memh").read_text().replace("e00", "e01", 1)
    assert expected_after(sets, expect) == []
