SETS = 256
SLICES = 8
COUNTER_MAX = 0x3FF
COUNTER_RESET = 0x1FF


def leader_slice(set_index):
    return (set_index & 0x7) ^ ((set_index >> 3) & 0x7)


def leader_receives(set_index):
    return ((set_index >> 7) ^ (set_index >> 3)) & 1


class Policy:
    """The saturating counter and the modes that l2_policy derives from it."""

    def __init__(self, slice_id):
        self.slice_id = slice_id
        self.counter = COUNTER_RESET

    def reset(self):
        self.counter = COUNTER_RESET

    def is_leader(self, set_index):
        return leader_slice(set_index) == self.slice_id

    def cluster_miss(self, set_index):
        if not self.is_leader(set_index):
            return
        if leader_receives(set_index):
            self.counter = max(self.counter - 1, 0)
        else:
            self.counter = min(self.counter + 1, COUNTER_MAX)

    @property
    def rx_mode(self):
        return 0b10 | (self.counter >> 9)

    def spill_mode(self, set_index):
        if self.is_leader(set_index):
            return not leader_receives(set_index)
        return not (self.counter >> 9)

    def receives(self, set_index):
        """The top's view: whether this slice takes a spill of set_index."""
        if self.is_leader(set_index):
            return bool(leader_receives(set_index) and (self.rx_mode >> 1) & 1)
        return bool(self.rx_mode & 1)
