"""The deck of gaps at short edges and corners, on small drawn cases."""
import os
import subprocess
import sys

import klayout.db as db
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
M2 = (20, 0)
M3 = (30, 0)


def wire(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.Box(x1, y1, x2, y2))


# Each case: rule, shapes in nm (x1, y1, x2, y2) on M2; the first set breaks
# the rule by 1 nm, the second meets it exactly.
CASES = {
    # two wires side by side, 100 nm long
    "S.1": ([(0, 0, 100, 18), (0, 35, 100, 53)], [(0, 0, 100, 18), (0, 36, 100, 54)]),
    # a wire's end (18 nm) facing the side of a long wire
    "S.2": ([(0, 0, 200, 18), (80, 42, 98, 142)], [(0, 0, 200, 18), (80, 43, 98, 143)]),
    # two ends of 30 nm wide wires on one track
    "S.3": ([(0, 0, 100, 30), (126, 0, 226, 30)], [(0, 0, 100, 30), (127, 0, 227, 30)]),
    # two ends of 18 nm wide wires on one track
    "S.4": ([(0, 0, 100, 18), (130, 0, 230, 18)], [(0, 0, 100, 18), (131, 0, 231, 18)]),
    # two wires' corners, 14 nm apart on each axis (19.8 nm) and 15 (21.2 nm)
    "S.6": ([(0, 0, 100, 18), (114, 32, 214, 50)], [(0, 0, 100, 18), (115, 33, 215, 51)]),
}


def draw(path, shapes_by_case, layer=M2):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gaps_case")
    index = layout.layer(*layer)
    for n, shapes in enumerate(shapes_by_case):
        for x1, y1, x2, y2 in shapes:
            wire(top, index, x1 + 2000 * n, y1, x2 + 2000 * n, y2)
    layout.write(str(path))


def run(gds, tmp_path):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_gaps.py"), str(gds),
                             "--top", "gaps_case", "--report", str(tmp_path / "gaps.lyrdb"), "--threads", "1"],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout


@pytest.mark.parametrize("rule", sorted(CASES))
def test_rule_breaks_by_one_nm(rule, tmp_path):
    gds = tmp_path / "bad.gds"
    draw(gds, [CASES[rule][0]])
    status, output = run(gds, tmp_path)
    assert status == 1, output
    assert f"M2.{rule} 1 (1 in gaps_case) at" in output
    assert output.count(" in gaps_case") == 2, output


def test_rules_met_exactly(tmp_path):
    gds = tmp_path / "good.gds"
    draw(gds, [good for _, good in CASES.values()])
    status, output = run(gds, tmp_path)
    assert status == 0, output
    assert output.startswith("PASS gaps: no marker of 15 rules")


def test_dense_tracks_pass(tmp_path):
    # Wires on the 36 nm pitch with ends staggered by a track: sides 18 nm
    # apart, and corners only across a projection.
    gds = tmp_path / "dense.gds"
    draw(gds, [[(0, 0, 300, 18), (150, 36, 450, 54), (0, 72, 300, 90)]])
    status, output = run(gds, tmp_path)
    assert status == 0, output


def test_other_layer(tmp_path):
    gds = tmp_path / "m3.gds"
    draw(gds, [CASES["S.6"][0]], layer=M3)
    status, output = run(gds, tmp_path)
    assert status == 1
    assert "M3.S.6 1 (1 in gaps_case) at" in output


def test_missing_gds(tmp_path):
    status, output = run(tmp_path / "none.gds", tmp_path)
    assert status == 2
    assert output.startswith("FAIL gaps: no GDS")


def test_pad_end_beside_wire(tmp_path):
    # A via pad of 288 x 34 nm across the tracks, its end 24 nm from a
    # wire's side, on the layout grid of 0.25 nm: S.2 asks 25 nm.
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("gaps_case")
    index = layout.layer(*M3)
    for x1, y1, x2, y2 in [(0, 0, 288, 34), (312, -200, 330, 300), (2000, 0, 2288, 34), (2313, -200, 2331, 300)]:
        top.shapes(index).insert(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))
    gds = tmp_path / "pad.gds"
    layout.write(str(gds))
    status, output = run(gds, tmp_path)
    assert status == 1, output
    assert "FAIL gaps: 1 marker in" in output and "M3.S.2 1 (1 in gaps_case) at (0.312,0) in gaps_case" in output, output
