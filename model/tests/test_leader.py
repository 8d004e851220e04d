from model.leader import COUNTER_MAX, COUNTER_RESET, SETS, SLICES, Policy, leader_receives, leader_slice


def test_every_set_leads_in_exactly_one_slice():
    counts = {(slice_id, kind): 0 for slice_id in range(SLICES) for kind in (0, 1)}
    for set_index in range(SETS):
        counts[(leader_slice(set_index), leader_receives(set_index))] += 1
    assert set(counts.values()) == {16}


def test_counter_saturates_at_both_ends():
    policy = Policy(0)
    assert policy.counter == COUNTER_RESET
    for _ in range(2000):
        policy.cluster_miss(0x00)
    assert policy.counter == COUNTER_MAX
    receive_leader = next(s for s in range(SETS) if leader_slice(s) == 0 and leader_receives(s))
    for _ in range(2000):
        policy.cluster_miss(receive_leader)
    assert policy.counter == 0


def test_misses_outside_own_leader_sets_do_not_count():
    policy = Policy(4)
    for set_index in range(SETS):
        if leader_slice(set_index) != 4:
            policy.cluster_miss(set_index)
    assert policy.counter == COUNTER_RESET


def test_top_bit_turns_followers_to_receive():
    policy = Policy(2)
    follower = next(s for s in range(SETS) if leader_slice(s) != 2)
    assert policy.rx_mode == 0b10
    assert policy.spill_mode(follower) and not policy.receives(follower)
    policy.cluster_miss(next(s for s in range(SETS) if leader_slice(s) == 2 and not leader_receives(s)))
    assert policy.counter == 0x200
    assert policy.rx_mode == 0b11
    assert not policy.spill_mode(follower) and policy.receives(follower)


def test_spill_and_receive_are_complementary():
    for slice_id in range(SLICES):
        for counter in (0, COUNTER_RESET, 0x200, COUNTER_MAX):
            policy = Policy(slice_id)
            policy.counter = counter
            for set_index in range(SETS):
                assert policy.spill_mode(set_index) != policy.receives(set_index)
