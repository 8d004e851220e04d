import os
import subprocess
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from layout_files import platform_dir, tech_lef  # noqa: E402

# A block of 10 x 5 um with one M5 pin on its south edge, placed N at the
# origin and FS above it. The top's net n1 runs on M4 at y = 1.0 um across
# both placements, and net n2 lands on the pin of the first one.
BLOCK_LEF = """VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 2.988 0 3.012 0.084 ;
    END
  END a
END blk
END LIBRARY
"""

TOP_DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u0 blk + FIXED ( 0 0 ) N ;
    - u1 blk + FIXED ( 0 10000 ) FS ;
END COMPONENTS
NETS 2 ;
    - n1 ( x A ) + USE SIGNAL
      + ROUTED M4 ( 1000 1000 ) ( 4000 * ) ;
    - n2 ( u0 a ) + USE SIGNAL
      + ROUTED M5 ( 3000 42 ) ( 3000 600 ) ;
END NETS
END DESIGN
"""


def block_def(wires):
    nets = "\n".join(f"    - w{index} + USE SIGNAL\n      + ROUTED {wire} ;" for index, wire in enumerate(wires))
    return f"""VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
NETS {len(wires)} ;
{nets}
END NETS
END DESIGN
"""


def run(tmp_path, *args, top=TOP_DEF, block_wires=("M4 ( 6000 3000 ) ( 8000 * )",), block=None):
    (tmp_path / "blk.lef").write_text(BLOCK_LEF)
    (tmp_path / "top.def").write_text(top)
    (tmp_path / "blk.def").write_text(block or block_def(block_wires))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "top_wires.py"),
                             "--def", str(tmp_path / "top.def"), "--master", "blk",
                             "--lef", tech_lef(platform_dir()), "--lef", str(tmp_path / "blk.lef"),
                             "--block-def", str(tmp_path / "blk.def"), *args],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def obstructions(tmp_path):
    return [line.split() for line in (tmp_path / "top_wires.txt").read_text().splitlines()]


def covered(tmp_path, layer="M4"):
    region = db.Region()
    for name, *box in obstructions(tmp_path):
        if name == layer:
            region.insert(db.Box(*(int(value) for value in box)))
    return region.merged()


def exactly(*boxes):
    return db.Region([db.Box(*box) for box in boxes]).merged()


def test_wires_mapped_for_both_orientations(tmp_path):
    status, output = run(tmp_path, "--out", str(tmp_path / "top_wires.txt"))
    assert status == 0, output
    # n1 is 24 nm wide with 12 nm ends; in the FS copy it lies at
    # y = 5000 - (10000 - 1000) < 0, outside the block.
    assert (covered(tmp_path) ^ exactly((988, 988, 4012, 1012))).is_empty()
    # n2 lands on the pin of u0: only its part 121 nm beyond the pin stays
    m5 = covered(tmp_path, "M5")
    assert (m5 ^ exactly((2988, 84 + 121, 3012, 612))).is_empty()
    assert "1 shapes of the top cut back at the block's pins of their own net" in output


def test_flipped_copy_lands_mirrored(tmp_path):
    top = TOP_DEF.replace("( 1000 1000 ) ( 4000 * )", "( 1000 14000 ) ( 4000 * )")
    status, output = run(tmp_path, "--out", str(tmp_path / "top_wires.txt"), top=top)
    assert status == 0, output
    # y = 14000 in the FS copy at y = 10000 is 5000 - 4000 = 1000 in the block
    assert (covered(tmp_path) ^ exactly((988, 988, 4012, 1012))).is_empty()


def test_new_wire_near_top_fails(tmp_path):
    (tmp_path / "changed.def").write_text(block_def(["M4 ( 6000 3000 ) ( 8000 * )", "M4 ( 4000 1046 ) ( 5000 * )"]))
    status, output = run(tmp_path, "--check", str(tmp_path / "changed.def"))
    assert status == 1
    assert "FAIL top wire clearance: 1 of 1 new shapes" in output
    assert "w1 on M4" in output


def test_new_wire_clear_passes(tmp_path):
    (tmp_path / "changed.def").write_text(block_def(["M4 ( 6000 3000 ) ( 8000 * )", "M4 ( 5000 1144 ) ( 6000 * )"]))
    status, output = run(tmp_path, "--check", str(tmp_path / "changed.def"))
    assert status == 0, output
    assert "PASS top wire clearance: 1 new shapes" in output


def check(tmp_path, wire):
    (tmp_path / "changed.def").write_text(block_def(["M4 ( 6000 3000 ) ( 8000 * )", wire]))
    return run(tmp_path, "--check", str(tmp_path / "changed.def"))


# n1 spans x = 988 to 4012 and y = 988 to 1012 on M4.
def test_wire_at_spacing_along_top_wire_passes(tmp_path):
    status, output = check(tmp_path, "M4 ( 2000 1048 ) ( 3000 * )")
    assert status == 0, output


def test_wire_inside_spacing_fails(tmp_path):
    status, output = check(tmp_path, "M4 ( 2000 1046 ) ( 3000 * )")
    assert status == 1
    assert "spacing 24 to n1 in u0" in output


# The keep-out's side extension of 24.25 nm is 24 in database units, so a
# line end one track beside n1's end leaves n1's corner on the keep-out's edge.
def test_line_end_one_track_beside_top_line_end_passes(tmp_path):
    status, output = check(tmp_path, "M4 ( 4000 1048 ) ( 5000 * )")
    assert status == 0, output


def test_line_ends_in_line_too_near_fail(tmp_path):
    status, output = check(tmp_path, "M4 ( 4064 1000 ) ( 5000 * )")
    assert status == 1
    assert "end-of-line keep-out 48/24/48" in output
    status, output = check(tmp_path, "M4 ( 4060 1000 ) ( 5000 * )")
    assert status == 1
    assert "end-to-end spacing 40" in output


def test_line_ends_in_line_at_keepout_pass(tmp_path):
    status, output = check(tmp_path, "M4 ( 4072 1000 ) ( 5000 * )")
    assert status == 0, output


def test_unknown_via_fails(tmp_path):
    (tmp_path / "changed.def").write_text(block_def(["M4 ( 6000 3000 ) NO_SUCH_VIA"]))
    status, output = run(tmp_path, "--check", str(tmp_path / "changed.def"))
    assert status == 1
    assert "unknown via NO_SUCH_VIA" in output


def test_top_net_beside_new_wire_is_listed(tmp_path):
    (tmp_path / "changed.def").write_text(block_def(["M4 ( 6000 3000 ) ( 8000 * )", "M4 ( 4000 1036 ) ( 5000 * )"]))
    status, output = run(tmp_path, "--near", str(tmp_path / "changed.def"), "--nets-out", str(tmp_path / "nets.txt"))
    assert status == 0, output
    assert (tmp_path / "nets.txt").read_text().split()[:3] == ["n1", "u0", "M4"]


def test_top_net_at_spacing_is_not_listed(tmp_path):
    (tmp_path / "changed.def").write_text(block_def(["M4 ( 6000 3000 ) ( 8000 * )", "M4 ( 4000 1048 ) ( 5000 * )"]))
    status, output = run(tmp_path, "--near", str(tmp_path / "changed.def"), "--nets-out", str(tmp_path / "nets.txt"))
    assert status == 0, output
    assert (tmp_path / "nets.txt").read_text() == ""


# Net a leaves its pin on M5 up to y = 227 nm and turns onto M4, where n2,
# the top's wire of the same net, runs on over the pin's track up to 612 nm.
def pinned_def(pin_wire=None):
    net = f"    - a ( PIN a ) + USE SIGNAL\n      + ROUTED {pin_wire} ;\n" if pin_wire else ""
    return f"""VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 42 ) N ;
END PINS
NETS {1 if pin_wire else 0} ;
{net}END NETS
END DESIGN
"""


def check_pin_net(tmp_path, *args):
    (tmp_path / "changed.def").write_text(pinned_def("M5 ( 3000 12 ) ( * 204 ) VIA45 NEW M4 ( 3000 204 ) ( 3500 * )"))
    status, output = run(tmp_path, "--check", str(tmp_path / "changed.def"), *args, block=pinned_def())
    return status, output


def test_pin_net_past_pin_under_own_top_wire_fails(tmp_path):
    status, output = check_pin_net(tmp_path)
    assert status == 1
    assert "a on M5 at (2.988 0.000 3.012 0.216) um: a short outside the pin to n2 in u0" in output
    assert "FAIL top wire clearance: 2 of" in output


def test_pin_net_past_pin_drawn_as_pin_passes(tmp_path):
    (tmp_path / "abstract.lef").write_text(BLOCK_LEF.replace(
        "RECT 2.988 0 3.012 0.084 ;", "RECT 2.988 0 3.012 0.084 ;\n        RECT 2.988 0 3.012 0.227 ;"))
    status, output = check_pin_net(tmp_path, "--abstract", str(tmp_path / "abstract.lef"))
    assert status == 0, output


def near_pin_net(tmp_path, *args):
    (tmp_path / "changed.def").write_text(pinned_def("M5 ( 3000 12 ) ( * 204 ) VIA45 NEW M4 ( 3000 204 ) ( 3500 * )"))
    status, output = run(tmp_path, "--near", str(tmp_path / "changed.def"), "--nets-out", str(tmp_path / "nets.txt"),
                         *args, block=pinned_def())
    return status, output, (tmp_path / "nets.txt").read_text() if status == 0 else ""


def test_top_net_over_own_pin_net_past_pin_is_listed(tmp_path):
    status, output, nets = near_pin_net(tmp_path)
    assert status == 0, output
    assert {line.split()[0] for line in nets.splitlines()} == {"n2"}


def test_top_net_over_own_pin_net_drawn_as_pin_is_not_listed(tmp_path):
    (tmp_path / "abstract.lef").write_text(BLOCK_LEF.replace(
        "RECT 2.988 0 3.012 0.084 ;", "RECT 2.988 0 3.012 0.084 ;\n        RECT 2.988 0 3.012 0.227 ;\n"
        "      LAYER M4 ;\n        RECT 2.988 0.192 3.512 0.216 ;"))
    status, output, nets = near_pin_net(tmp_path, "--abstract", str(tmp_path / "abstract.lef"))
    assert status == 0, output
    assert "n2" not in nets.split()
