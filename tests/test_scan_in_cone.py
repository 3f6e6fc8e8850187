"""The structural check behind the setup false path from scan_in, on small hand-written netlists: the good pair
passes, and each bad variant fails and names the pin or line at fault."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "scan_in_cone.py"
CASES = ROOT / "tests" / "cases" / "scan_in_cone"


class ScanInConeTest(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())

    def check(self, top, tile):
        result = subprocess.run([sys.executable, str(SCRIPT), "--top", str(CASES / top), "--tile", str(CASES / tile),
                                 "--out", str(self.folder)], capture_output=True, text=True, timeout=60)
        return result.returncode, result.stdout + result.stderr

    def summary(self):
        return (self.folder / "summary.txt").read_text().splitlines()

    def assertFails(self, top, tile, *names):
        code, output = self.check(top, tile)
        self.assertEqual(code, 1, output)
        for name in names:
            self.assertIn(name, output)
        self.assertRegex(self.summary()[-1], r"^scan-in cone: FAIL \(\d+ problems?\)$")

    def test_good_pair_passes(self):
        code, output = self.check("good_top.v", "good_tile.v")
        self.assertEqual(code, 0, output)
        lines = self.summary()
        self.assertEqual(lines[-1], "scan-in cone: pass")
        self.assertTrue(lines[0].startswith("scan_in[0] pass: 1 scan flop at SI (tile[0].u_tile/cfg_data_q[0]$_DFF_P_)"))
        self.assertTrue(lines[1].startswith("scan_in[1] pass: 1 scan flop at SI (tile[1].u_tile/cfg_data_q[0]$_DFF_P_)"))
        report = (self.folder / "report.txt").read_text()
        self.assertIn("enters tile[1].u_tile", report)
        self.assertIn("tile[0].u_tile/scan_enable < input3 < scan_enable", report)

    def test_macro_bus_outside_cone_passes(self):
        code, output = self.check("good_macro_top.v", "good_tile.v")
        self.assertEqual(code, 0, output)
        self.assertEqual(self.summary()[-1], "scan-in cone: pass")

    def test_macro_bus_pin(self):
        self.assertFails("bad_macro_top.v", "good_tile.v", "scan_in[0] FAIL", "u_ram/addr_in[2]")

    def test_data_pin(self):
        self.assertFails("bad_d_top.v", "good_tile.v", "scan_in[1] FAIL", "mode_q$_DFF_P_/D")

    def test_logic_gate(self):
        self.assertFails("bad_and_top.v", "good_tile.v", "scan_in[0] FAIL", "u_gate/A")

    def test_scan_enable_from_tie(self):
        self.assertFails("good_top.v", "bad_tie_tile.v", "tile[0].u_tile/cfg_data_q[0]$_DFF_P_/SE",
                         "tile[0].u_tile/tie_se/L")

    def test_scan_enable_inverted(self):
        self.assertFails("bad_inverter_top.v", "good_tile.v", "tile[1].u_tile/cfg_data_q[0]$_DFF_P_/SE", "u_se_inv")

    def test_port_without_load(self):
        self.assertFails("bad_noload_top.v", "good_tile.v", "scan_in[1] has no load")

    def test_driver_loop_ends(self):
        self.assertFails("bad_loop_top.v", "good_tile.v", "loop1/Y")

    def test_unread_statement_stops(self):
        code, output = self.check("bad_parse_top.v", "good_tile.v")
        self.assertEqual(code, 2, output)
        self.assertIn("bad_parse_top.v:42", output)
        self.assertIn("always @(posedge clk)", output)

    def test_missing_netlist_stops(self):
        code, output = self.check("missing_top.v", "good_tile.v")
        self.assertEqual(code, 2, output)
        self.assertIn("missing_top.v", output)

    def test_missing_module_stops(self):
        code, output = self.check("good_top.v", "good_top.v")
        self.assertEqual(code, 2, output)
        self.assertIn("no module bcu_tile", output)


if __name__ == "__main__":
    unittest.main()
