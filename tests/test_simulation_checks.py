import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *args],
                            capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout


# FOUR-STATE RESET

def test_reset_xcheck_all_outputs_known(tmp_path):
    status, output = run("run_reset_xcheck.py", "--out", str(tmp_path),
                         "--netlist", os.path.join(CASES, "xcheck_cluster_reset.sv"))
    assert status == 0, output
    assert "PASS reset_xcheck netlist: 0 unknown control outputs" in output


def test_reset_xcheck_unreset_credit(tmp_path):
    status, output = run("run_reset_xcheck.py", "--out", str(tmp_path),
                         "--netlist", os.path.join(CASES, "xcheck_cluster_unreset.sv"))
    assert status == 1
    assert "core_req_credit is unknown" in output
    assert "FAIL reset_xcheck netlist: 600 unknown control outputs" in output


def test_reset_xcheck_missing_netlist(tmp_path):
    status, output = run("run_reset_xcheck.py", "--out", str(tmp_path),
                         "--netlist", os.path.join(CASES, "no_such_cluster.v"))
    assert status == 2
    assert output.startswith("FAIL reset_xcheck")


# SCAN SHIFT

def scan(tmp_path, netlist):
    return run("run_scan_shift.py", os.path.join(CASES, netlist), "--out", str(tmp_path))


def test_scan_shift_good_chains(tmp_path):
    status, output = scan(tmp_path, "scan_slice_good.v")
    assert status == 0, output
    assert "chain 1: 4 flops, shift length 4 inverted: ok" in output
    assert "chain 2: 2 flops, shift length 2: ok" in output
    assert "PASS scan_shift l2_slice: 4 chains, 14 of 14 scan flops on them" in output


def test_scan_shift_rewired_scan_input(tmp_path):
    status, output = scan(tmp_path, "scan_slice_rewired.v")
    assert status == 1
    assert "chain 1: 3 flops, shift length none: netlist: starts at scan_in[2]" in output
    assert "1 of 14 scan flops are on no chain" in output
    assert "FAIL scan_shift l2_slice" in output


def test_scan_shift_through_tied_xor(tmp_path):
    status, output = scan(tmp_path, "scan_slice_xor.v")
    assert status == 0, output
    assert "chain 2: 2 flops, shift length 2: ok" in output
    assert "PASS scan_shift l2_slice: 4 chains, 14 of 14 scan flops on them" in output


def test_scan_shift_through_untied_xor(tmp_path):
    status, output = scan(tmp_path, "scan_slice_xor_untied.v")
    assert status == 1
    assert "passes through c2_hop (XOR2x1_ASAP7_75t_R/Y)" in output
    assert "FAIL scan_shift l2_slice" in output


def test_scan_shift_flop_without_enable(tmp_path):
    status, output = scan(tmp_path, "scan_slice_no_enable.v")
    assert status == 1
    assert "chain 3: 5 flops, shift length none: the input pattern never comes out" in output


def test_scan_shift_flow_log_disagrees(tmp_path):
    log = tmp_path / "place.log"
    log.write_text("SCAN chains of 3, 4, 2, 6 flops\n")
    status, output = run("run_scan_shift.py", os.path.join(CASES, "scan_slice_good.v"), "--out", str(tmp_path),
                         "--flow-log", str(log))
    assert status == 1
    assert "chain 3: 5 flops, shift length 5 inverted: the flow stitched 6" in output


def test_scan_shift_flow_log_without_chains(tmp_path):
    log = tmp_path / "place.log"
    log.write_text("nothing here\n")
    status, output = run("run_scan_shift.py", os.path.join(CASES, "scan_slice_good.v"), "--out", str(tmp_path),
                         "--flow-log", str(log))
    assert status == 2
    assert "no SCAN chains line" in output


def test_scan_shift_cluster_through_slices(tmp_path):
    status, output = run("run_scan_shift.py", "--top", "l2_cluster", os.path.join(CASES, "scan_cluster_top.v"),
                         os.path.join(CASES, "scan_slice_good.v"), "--out", str(tmp_path))
    assert status == 0, output
    assert "chain 29: 4 flops, shift length 4 inverted: ok" in output
    assert "PASS scan_shift l2_cluster: 37 chains, 122 of 122 scan flops on them" in output


def test_scan_shift_cluster_with_a_broken_slice(tmp_path):
    status, output = run("run_scan_shift.py", "--top", "l2_cluster", os.path.join(CASES, "scan_cluster_top.v"),
                         os.path.join(CASES, "scan_slice_rewired.v"), "--out", str(tmp_path))
    assert status == 1
    assert "chain 5: 3 flops, shift length none: netlist: starts at scan_in[6]" in output
    assert "8 of 122 scan flops are on no chain" in output
    assert "FAIL scan_shift l2_cluster" in output
