import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_floorplan.py")
CASE = os.path.join(ROOT, "tests", "cases", "l2_slice_core_pin_on_spine_edge.def")


def check_pin_sides(path):
    return subprocess.run([sys.executable, SCRIPT, "--placed", path, "--floorplan", path, "--checks", "pin_sides"],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


class PinSides(unittest.TestCase):
    def test_core_pin_on_spine_edge_fails(self):
        result = check_pin_sides(CASE)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("core_req_valid on the south edge, wanted north", result.stdout)

    def test_same_pins_pass_with_the_core_pin_back_north(self):
        with open(CASE) as case:
            text = case.read().replace("PLACED ( 137052 42 ) S", "PLACED ( 137052 148998 ) N")
        with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as moved:
            moved.write(text)
        try:
            result = check_pin_sides(moved.name)
        finally:
            os.unlink(moved.name)
        self.assertEqual(result.returncode, 0, result.stdout)


if __name__ == "__main__":
    unittest.main()
