import importlib.util
import os

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPEC = importlib.util.spec_from_file_location("equivalence", os.path.join(ROOT, "tools", "equivalence.py"))
equivalence = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(equivalence)

# A clock gate, a scan flop whose next state reads SI only under SE, and a
# buffer, in the Liberty forms that the fold reads.
LIBERTY = """
library (mini) {
  cell (GATE) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; }
  }
  cell (SFLOP) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!((SE*SI)+(!SE*D))"; }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (BUF) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
}
"""

NETLIST = """module top (clk, en, d, scan_en, q);
 input clk;
 input en;
 input d;
 input scan_en;
 output q;
 BUF buf_en (.A(en), .Y(en_b));
 GATE gate_a (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk_a));
 GATE gate_a_clone1 (.CLK(clk), .ENA(ENABLE), .SE(scan_en), .GCLK(gclk_b));
 SFLOP reg_a (.CLK(gclk_a), .D(d), .SE(scan_en), .SI(chain_a), .QN(qa));
 SFLOP reg_b (.CLK(gclk_b), .D(d), .SE(scan_en), .SI(chain_b), .QN(qb));
 SFLOP spare_0_flop (.CLK(gclk_a), .D(SPARE_D), .SE(scan_en), .SI(chain_c), .QN(qs));
endmodule
"""


def fold(tmp_path, enable="en_b", spare_d="d"):
    library = tmp_path / "mini.lib"
    library.write_text(LIBERTY)
    netlist = tmp_path / "net.v"
    netlist.write_text(NETLIST.replace("ENABLE", enable).replace("SPARE_D", spare_d))
    report = []
    count = equivalence.merge_copies(str(netlist), [str(library)], ["scan_en=0"], {"spare_0_flop"}, report)
    return count, netlist.read_text(), report


def test_a_gate_copy_behind_a_buffer_and_a_spare_twin_fold(tmp_path):
    count, text, report = fold(tmp_path)
    assert count == 2
    assert "gate_a_clone1" not in text and "spare_0_flop" not in text
    assert "assign gclk_b = gclk_a ;" in text
    # The spare flop reads a different scan input, which scan_en at 0 hides
    assert "assign qs = qa ;" in text
    assert report == ["gate_a_clone1 gate_a\n", "spare_0_flop reg_a\n"]


def test_a_gate_copy_with_a_moved_enable_stops_the_proof(tmp_path):
    with pytest.raises(SystemExit, match="gate_a_clone1 differs from gate_a at its enable input"):
        fold(tmp_path, enable="d")


def test_a_spare_flop_without_a_twin_stays(tmp_path):
    count, text, report = fold(tmp_path, spare_d="en")
    assert count == 1
    assert "spare_0_flop (" in text
    assert "spare_0_flop no twin\n" in report
