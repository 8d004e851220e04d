import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from layout_files import platform_dir, tech_lef  # noqa: E402

# A block of 10 x 5 um with one M5 pin, whose abstract has one M4
# obstruction.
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
  OBS
    LAYER M4 ;
     RECT  6 2.988 8 3.012 ;
  END
END blk
END LIBRARY
"""


def block_def(wires, pin_x=3000, pin_wire=None):
    nets = [f"    - w{index} + USE SIGNAL\n      + ROUTED {wire} ;" for index, wire in enumerate(wires)]
    if pin_wire:
        nets.append(f"    - a ( PIN a ) + USE SIGNAL\n      + ROUTED {pin_wire} ;")
    return f"""VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( {pin_x} 42 ) N ;
END PINS
NETS {len(nets)} ;
{chr(10).join(nets)}
END NETS
END DESIGN
"""


def run(tmp_path, changed_wires, pin_x=3000, pin_wire=None):
    (tmp_path / "blk.lef").write_text(BLOCK_LEF)
    (tmp_path / "before.def").write_text(block_def(["M4 ( 6000 3000 ) ( 8000 * )"]))
    (tmp_path / "after.def").write_text(block_def(changed_wires, pin_x, pin_wire))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "stepping_abstract.py"),
                             "--tech-lef", tech_lef(platform_dir()), "--lef", str(tmp_path / "blk.lef"),
                             "--master", "blk", "--before", str(tmp_path / "before.def"),
                             "--after", str(tmp_path / "after.def"), "--out", str(tmp_path / "out.lef")],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def obstructions(path):
    layers = {}
    layer = None
    inside = False
    for line in path.read_text().splitlines():
        words = line.replace(";", "").split()
        if words == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            break
        elif inside and words[0] == "LAYER":
            layer = words[1]
        elif inside and words[0] == "RECT":
            layers.setdefault(layer, []).append(tuple(float(value) for value in words[1:]))
    return layers


def test_new_shapes_added_as_drawn(tmp_path):
    status, output = run(tmp_path, ["M4 ( 6000 3000 ) ( 8000 * )", "M4 ( 1000 1008 ) ( 2000 * ) VIA45"])
    assert status == 0, output
    layers = obstructions(tmp_path / "out.lef")
    assert (6.0, 2.988, 8.0, 3.012) in layers["M4"]
    assert (0.988, 0.996, 2.012, 1.02) in layers["M4"]
    assert len(layers["M4"]) == 3 and len(layers["V4"]) == 1 and len(layers["M5"]) == 1
    assert "PIN a" in (tmp_path / "out.lef").read_text()


def test_removed_shape_stays_obstructed(tmp_path):
    status, output = run(tmp_path, [])
    assert status == 0, output
    assert obstructions(tmp_path / "out.lef") == {"M4": [(6.0, 2.988, 8.0, 3.012)]}


def test_moved_pin_fails(tmp_path):
    status, output = run(tmp_path, ["M4 ( 6000 3000 ) ( 8000 * )"], pin_x=3048)
    assert status == 1
    assert "the change moved, added or removed pin shapes" in output


def pin_rectangles(path):
    rectangles = []
    inside = False
    for line in path.read_text().splitlines():
        words = line.replace(";", "").split()
        if words == ["PIN", "a"]:
            inside = True
        elif inside and words == ["END", "a"]:
            break
        elif inside and words[0] == "RECT":
            rectangles.append(tuple(float(value) for value in words[1:]))
    return rectangles


def test_pin_metal_past_pin_joins_pin(tmp_path):
    status, output = run(tmp_path, ["M4 ( 6000 3000 ) ( 8000 * )"],
                         pin_wire="M5 ( 3000 12 ) ( * 204 ) VIA45 NEW M4 ( 3000 204 ) ( 3500 * )")
    assert status == 0, output
    assert pin_rectangles(tmp_path / "out.lef") == [(2.988, 0.0, 3.012, 0.084), (2.988, 0.0, 3.012, 0.216),
                                                     (2.988, 0.181, 3.012, 0.227)]
    layers = obstructions(tmp_path / "out.lef")
    assert "M5" not in layers
    assert len(layers["M4"]) == 3 and len(layers["V4"]) == 1
