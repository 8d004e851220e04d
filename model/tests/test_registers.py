from model import ClusterModel, RegisterModel
from model.registers import ID_VALUE


def test_top_registers():
    registers = RegisterModel(ClusterModel())
    assert registers.read(0x80) == (ID_VALUE, False)
    assert registers.read(0x81) == (0x1FF, False)
    assert registers.read(0x8F) == (0, False)
    assert registers.write(0x80, 0) == (0, False)
    assert registers.read(0x80) == (ID_VALUE, False)


def test_slice_ctrl_and_status():
    cluster = ClusterModel()
    registers = RegisterModel(cluster)
    assert registers.read(0x30) == (1, False)
    registers.write(0x30, 0xFFFF_FFFE)
    assert registers.read(0x30) == (0, False)
    assert not cluster.slices[3].spill_en
    assert registers.read(0x31) == (0x1000 | 0x800 | 0x1FF, False)
    registers.write(0x31, 0)
    assert registers.read(0x31)[0] == 0x19FF
    assert registers.read(0x3C) == (0, False)


def test_errors():
    registers = RegisterModel(ClusterModel())
    for target in range(9, 16):
        assert registers.read(target << 4) == (0, True)
        assert registers.write(target << 4, 1) == (0, True)
    assert registers.read(0x80, core_in_reset=True) == (0, True)
    assert registers.write(0x10, 0, core_in_reset=True) == (0, True)
