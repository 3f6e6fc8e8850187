import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "port_fanout.py"
CASES = ROOT / "tests" / "cases" / "port_fanout"


class PortFanoutTest(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())

    def check(self, *netlists, port="out_ready", bound=4, top="bcu"):
        command = [sys.executable, str(SCRIPT)]
        for netlist in netlists:
            command += ["--netlist", str(CASES / netlist)]
        command += ["--top-module", top, "--port", port, "--max-registers", str(bound), "--out", str(self.folder)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        return result.returncode, result.stdout + result.stderr

    def report(self):
        return (self.folder / "report.txt").read_text()

    def assertCannotRun(self, code, output, *texts):
        self.assertEqual(code, 2, output)
        self.assertIn("port fan-out: cannot run", output)
        for text in texts:
            self.assertIn(text, output)

    def test_good_netlist_passes(self):
        code, output = self.check("good_top.v")
        self.assertEqual(code, 0, output)
        self.assertIn("out_ready fan-out: pass, 4 register inputs within the bound of 4", output)
        report = self.report()
        for register in ("beat_read", "beats[0]", "beats[1]", "out_valid"):
            self.assertIn(f"u_stream_out.{register}$_DFF_P_/D", report)
        self.assertIn("SDFHx1_ASAP7_75t_R", report)
        self.assertIn("findings: 0", report)

    def test_good_netlist_with_tile_passes(self):
        code, output = self.check("good_top.v", "tile.v")
        self.assertEqual(code, 0, output)
        self.assertIn("pass, 4 register inputs", output)

    def test_bound_below_count_fails(self):
        code, output = self.check("good_top.v", bound=3)
        self.assertEqual(code, 1, output)
        self.assertIn("out_ready fan-out: FAIL, 4 register inputs over the bound of 3", output)

    def test_wide_fanout_fails(self):
        code, output = self.check("bad_top.v")
        self.assertEqual(code, 1, output)
        self.assertIn("out_ready fan-out: FAIL, 7 register inputs over the bound of 4", output)
        report = self.report()
        for register in ("out_data[0]", "out_data[1]", "out_last"):
            self.assertIn(f"u_stream_out.{register}$_DFF_P_/D", report)
        self.assertIn("path: out_ready > input1 > u_stream_out._110_ > u_stream_out._112_ > "
                      "u_stream_out.out_data[0]$_DFF_P_/D", report)

    def test_scan_pins_reported_apart(self):
        code, output = self.check("good_top.v", "tile.v", port="scan_in", bound=0)
        self.assertEqual(code, 0, output)
        self.assertIn("1 scan pin reached, not counted (u_stream_out.beats[1]$_DFF_P_/SI)", output)
        self.assertIn("scan_in fan-out: pass, 0 register inputs within the bound of 0", output)

    def test_port_without_load_fails(self):
        code, output = self.check("good_top.v", port="test_mode", bound=0)
        self.assertEqual(code, 1, output)
        self.assertIn("test_mode: test_mode has no load", output)
        self.assertIn("test_mode fan-out: FAIL, 1 finding, 0 register inputs within the bound of 0", output)

    def test_clock_block_and_port_findings_fail(self):
        code, output = self.check("bad_pins_top.v", "tile.v")
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL, 5 findings, 4 register inputs within the bound of 4", output)
        self.assertIn("clock pin u_stream_out.hold$_DFF_P_/CLK", output)
        self.assertIn("asynchronous RESETN pin u_stream_out.error$_DFF_P_/RESETN", output)
        self.assertIn("pin u_output.u_macro/addr_in[0] of block fakeram7_256x256", output)
        self.assertIn("pin tile[0].u_tile/din[1] of block bcu_tile", output)
        self.assertIn("output port in_ready", output)
        self.assertIn("u_stream_out.clock_gate/SE", output)

    def test_unread_statement_stops(self):
        code, output = self.check("bad_parse_top.v")
        self.assertCannotRun(code, output, "bad_parse_top.v:44", "assign take = net1 & valid_q;")

    def test_unknown_cell_stops(self):
        code, output = self.check("bad_cell_top.v")
        self.assertCannotRun(code, output, "u_stream_out._102_/A (DLYINVx1_CUSTOM), a cell of unknown family")

    def test_missing_netlist_stops(self):
        code, output = self.check("good_top.v", "missing_tile.v")
        self.assertCannotRun(code, output, "missing_tile.v")

    def test_missing_port_stops(self):
        code, output = self.check("good_top.v", port="out_readyy")
        self.assertCannotRun(code, output, "no input port out_readyy")

    def test_output_port_stops(self):
        code, output = self.check("good_top.v", port="out_valid")
        self.assertCannotRun(code, output, "no input port out_valid")

    def test_missing_module_stops(self):
        code, output = self.check("good_top.v", top="bcu_stream_out")
        self.assertCannotRun(code, output, "no module bcu_stream_out")

    def test_module_in_two_netlists_stops(self):
        code, output = self.check("good_top.v", "good_top.v")
        self.assertCannotRun(code, output, "module bcu is defined in both")


if __name__ == "__main__":
    unittest.main()
