from .leader import SLICES

TARGET_TOP = 8
ID_VALUE = 0x4C32_0001
CTRL, STATUS = 0, 1
TOP_ID, TOP_STATUS = 0, 1


class RegisterModel:
    def __init__(self, cluster):
        self.cluster = cluster

    def access(self, write, address, wdata=0, core_in_reset=False):
        """One four-phase access. Returns (rdata, error); rdata is 0 for writes and errors."""
        target, register = address >> 4, address & 0xF
        if target > TARGET_TOP or core_in_reset:
            return 0, True
        if target == TARGET_TOP:
            return (0 if write else self._top(register)), False
        slice_model = self.cluster.slices[target]
        if write:
            if register == CTRL:
                slice_model.spill_en = bool(wdata & 1)
            return 0, False
        if register == CTRL:
            return slice_model.ctrl(), False
        if register == STATUS:
            return slice_model.status(), False
        return 0, False

    def _top(self, register):
        if register == TOP_ID:
            return ID_VALUE
        if register == TOP_STATUS:
            ready = [slice_model.ready for slice_model in self.cluster.slices]
            return sum(int(bit) << number for number, bit in enumerate(ready)) | (int(all(ready)) << SLICES)
        return 0

    def read(self, address, core_in_reset=False):
        return self.access(False, address, 0, core_in_reset)

    def write(self, address, wdata, core_in_reset=False):
        return self.access(True, address, wdata, core_in_reset)
