import csv
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run(b_case, tmp_path):
    table = tmp_path / "map.csv"
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "spare_map.py"), "--level", "case", "one change",
                             os.path.join(CASES, "spare_map_a.def"), os.path.join(CASES, b_case), "--csv", str(table),
                             "--rst", str(tmp_path / "map.rst")], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout, table


def test_spare_map_counts_the_taken_inverter(tmp_path):
    status, output, table = run("spare_map_b.def", tmp_path)
    assert status == 0
    assert "takes 1 gates and 0 flops from 1 of 2 groups; 9 gates and 2 flops are left" in output
    rows = list(csv.DictReader(open(table)))
    assert [row["inv"] for row in rows] == ["one change", "free"]
    assert all(row[kind] == "free" for row in rows for kind in ("nand", "nor", "aoi", "xor", "flop"))


def test_spare_map_refuses_a_moved_cell(tmp_path):
    status, output, table = run("spare_map_b_moved.def", tmp_path)
    assert status == 1
    assert "spare_0_nand was moved" in output
    assert not table.exists()


def test_spare_map_refuses_an_added_cell(tmp_path):
    status, output, table = run("spare_map_b_added.def", tmp_path)
    assert status == 1
    assert "logic_c was added" in output
    assert not table.exists()


def test_spare_map_missing_file(tmp_path):
    status, output, table = run("no_such_layout.def", tmp_path)
    assert status == 2
    assert output.startswith("FAIL spare map")
