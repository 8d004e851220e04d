import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *args],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout


def case(name):
    return os.path.join(CASES, name)


# SLVT SHARE

def test_slvt_within_limit():
    status, output = run("check_slvt.py", case("slvt_30pct.v"))
    assert status == 0
    assert "PASS slvt: 30.0% of 10 cells" in output


def test_slvt_over_limit():
    status, output = run("check_slvt.py", case("slvt_40pct.v"))
    assert status == 1
    assert "FAIL slvt: 40.0% of 10 cells" in output


def test_slvt_missing_file():
    status, output = run("check_slvt.py", case("no_such_netlist.v"))
    assert status == 2
    assert output.startswith("FAIL slvt")


def test_slvt_unknown_master(tmp_path):
    netlist = tmp_path / "odd.v"
    netlist.write_text("module odd (a);\n input a;\n MYSTERY_CELL u0 (.A(a));\nendmodule\n")
    status, output = run("check_slvt.py", str(netlist))
    assert status == 2
    assert "MYSTERY_CELL" in output


# SPARES

def test_spares_good():
    status, output = run("check_spares.py", case("spares_good.def"))
    assert status == 0
    assert "PASS spares" in output
    assert "0 of 120 cells beyond 20 um" in output


def test_spares_incomplete_group_and_far_cell():
    status, output = run("check_spares.py", case("spares_bad.def"))
    assert status == 1
    assert "group spare_1 lacks xor" in output
    assert "FAIL spares" in output


def test_spares_area_share_too_small():
    status, output = run("check_spares.py", case("spares_good.def"), "--least-share", "25")
    assert status == 1
    assert "FAIL spares: 19.37% of cell area" in output


def test_spares_unparsed_component(tmp_path):
    text = open(case("spares_good.def")).read().replace("    - u_logic_3 INVx2", "    -u_logic_3 INVx2")
    broken = tmp_path / "broken.def"
    broken.write_text(text)
    status, output = run("check_spares.py", str(broken))
    assert status == 2
    assert "unparsed component" in output


# CHANNELS

def test_channels_good():
    status, output = run("check_channels.py", case("channels_good.def"), "--block-lef", case("channels_slice.lef"))
    assert status == 0
    assert "PASS channels: widest 10.000 um" in output


def test_channels_too_wide():
    status, output = run("check_channels.py", case("channels_bad.def"), "--block-lef", case("channels_slice.lef"))
    assert status == 1
    assert "FAIL channels: widest 14.000 um between u_slice5 and u_slice6" in output


def test_channels_without_outline():
    status, output = run("check_channels.py", case("channels_good.def"))
    assert status == 2
    assert "FAIL channels" in output


# M6 SHARE

@pytest.mark.parametrize("view, status, figure", [
    ("m6_good.lef", 0, "PASS m6_share: 812 of 2344"),
    ("m6_bad.lef", 1, "FAIL m6_share: 562 of 2344"),
    ("m6_good.def", 0, "PASS m6_share: 797 of 2343"),
    ("m6_bad.def", 1, "FAIL m6_share: 774 of 2343"),
])
def test_m6_share(view, status, figure):
    result, output = run("check_m6_share.py", case(view))
    assert result == status
    assert figure in output


def test_m6_share_without_bands(tmp_path):
    text = open(case("m6_good.def")).read().replace("LAYER M6 RECT", "LAYER M5 RECT")
    slice_def = tmp_path / "no_bands.def"
    slice_def.write_text(text)
    status, output = run("check_m6_share.py", str(slice_def))
    assert status == 2
    assert "no M6 blockage spans the die" in output
