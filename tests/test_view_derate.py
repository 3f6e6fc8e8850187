import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "view_derate.py"

VIEW = """library (small) {
  cell (block) {
    pin("clk") {
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("100.0");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("120.0");
        }
      }
    }
    pin("data[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
        fall_constraint(scalar) {
          values("15.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-4.0");
        }
        fall_constraint(scalar) {
          values("8.0");
        }
      }
    }
  }
}
"""

SLACKS = """data[0] setup rise 800.0 790.0
data[0] setup fall 800.0 788.5
data[0] hold rise -50.0 -58.0
data[0] hold fall -50.0 -57.0
"""


def run(view=VIEW, slacks=SLACKS):
    with tempfile.TemporaryDirectory() as folder:
        view_path = Path(folder) / "view.lib"
        slacks_path = Path(folder) / "view.slacks"
        view_path.write_text(view)
        slacks_path.write_text(slacks)
        result = subprocess.run([sys.executable, SCRIPT, "--view", view_path, "--slacks", slacks_path,
                                 "--early", "0.95", "--late", "1.05", "--input-slew", "75"], capture_output=True, text=True)
        return result, view_path.read_text()


class ViewDerateTest(unittest.TestCase):
    def test_checks_raised_and_tree_scaled(self):
        result, text = run()
        self.assertEqual(result.returncode, 0, result.stderr)
        for value in ("28.00000", "22.00000", "6.00000", "19.50000", "95.00000", "126.00000"):
            self.assertIn(f'values("{value}")', text)
        self.assertIn("max_transition : 75.00000;", text)

    def test_bad_slacks_cannot_run(self):
        bad = [SLACKS + "data[0] hold rise -50.0\n",
               SLACKS + "data[1] hold rise -50.0 -52.0\n",
               SLACKS.replace("data[0] hold fall -50.0 -57.0\n", ""),
               ""]
        for slacks in bad:
            with self.subTest(slacks=slacks):
                result, text = run(slacks=slacks)
                self.assertEqual(result.returncode, 2)
                self.assertEqual(text, VIEW)

    def test_input_with_own_limit_cannot_run(self):
        view = VIEW.replace("direction : input;", "direction : input;\n      max_transition : 320;")
        result, _ = run(view=view)
        self.assertEqual(result.returncode, 2)

    def test_view_without_tree_cannot_run(self):
        view = VIEW.replace("min_clock_tree_path", "combinational").replace("max_clock_tree_path", "combinational")
        result, _ = run(view=view)
        self.assertEqual(result.returncode, 2)


if __name__ == "__main__":
    unittest.main()
