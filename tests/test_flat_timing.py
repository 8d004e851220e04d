import os
import re
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


def case(name):
    return os.path.join(CASES, name)


def start(out, **changes):
    env = dict(os.environ, PLATFORM_DIR=PLATFORM, MODE="func", CORNER="SS", SDC=case("flat_func.sdc"),
               TOP_NETLIST=case("flat_cluster.v"), TOP_SPEF=case("flat_cluster.spef"),
               SLICE_NETLIST=case("flat_slice.v"), SLICE_SPEF=case("flat_slice.spef"), OUT=str(out))
    env.update(changes)
    job = subprocess.Popen(["sta", "-no_init", "-threads", "1", "-exit", SCRIPT], env=env, cwd=ROOT,
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return job, os.path.join(str(out), f"{env['MODE']}_{env['CORNER']}.summary")


def finish(job, summary):
    output, _ = job.communicate(timeout=120)
    text = open(summary).read() if os.path.exists(summary) else ""
    return job.returncode, output, text


# Each run spends most of its time reading the kit's libraries, so the runs
# that get that far go side by side.
@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    base = tmp_path_factory.mktemp("flat")
    spef = open(case("flat_cluster.spef")).read()
    cut = base / "cut.spef"
    cut.write_text(re.sub(r"\*D_NET mesh_q .*?\*END\n", "", spef, flags=re.S))
    jobs = {
        "func": start(base / "func"),
        "late": start(base / "late", SLICE_NETLIST=case("flat_slice_late.v"), SLICE_SPEF=case("flat_slice_late.spef")),
        "shift": start(base / "shift", MODE="shift", CORNER="FF", SDC=case("flat_shift.sdc")),
        "foreign": start(base / "foreign", TOP_SPEF=case("flat_slice.spef")),
        "unannotated": start(base / "unannotated", TOP_SPEF=str(cut)),
    }
    return {name: finish(*job) for name, job in jobs.items()}


def test_good_case_passes(runs):
    status, output, summary = runs["func"]
    assert status == 0, output
    assert summary.startswith("PASS func SS: setup +")
    assert re.search(r"^    top\s+17\s", summary, re.M)
    assert re.search(r"^    u_slice7 SRAM\s+1\s", summary, re.M)
    assert "port registers 25," in summary


def test_shift_mode_clocks_gated_registers(runs):
    status, output, summary = runs["shift"]
    assert status == 0, output
    assert summary.startswith("PASS shift FF:")
    assert re.search(r"^    u_slice0\s+4\s", summary, re.M)


# Three more buffers at each slice's clock root clock its registers some 110 ps
# after the top's.
def test_late_slice_clock_fails_hold_at_the_core_ports(runs):
    status, output, summary = runs["late"]
    assert status == 1
    assert summary.startswith("FAIL func SS:")
    assert re.search(r"^ +-\d+\.\d  u_slice\d/core_reg/D  from core_in\[\d\]$", summary, re.M)
    assert re.search(r"port registers 25, worst 1\d\d\.\d ps from the top's mean .*, bound 45\.5 ps, 16 over", summary)


def test_parasitics_of_another_netlist_fail(runs):
    status, output, summary = runs["foreign"]
    assert status == 1
    assert summary.startswith("FAIL func SS: top parasitics:")
    assert "not in the netlist" in summary


def test_net_without_parasitics_fails(runs):
    status, output, summary = runs["unannotated"]
    assert status == 1
    assert summary.startswith("FAIL func SS: 1 nets have no parasitics")
    assert "mesh_reg/QN" in summary


def test_missing_netlist_fails(tmp_path):
    status, output, summary = finish(*start(tmp_path, SLICE_NETLIST=case("no_such_slice.v")))
    assert status == 1
    assert summary.startswith("FAIL func SS: SLICE_NETLIST names")
    assert "cannot be read" in summary
