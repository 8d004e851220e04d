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
