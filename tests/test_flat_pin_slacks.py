"""The merge of the flat analysis's pin slacks, which the ECO's flat round reads: good sessions give the
worst slack over the modes through tile input and output pins, and each bad session file stops it."""

import importlib.util
import shutil
import sys
import tempfile
import unittest
from argparse import Namespace
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "flat_pin_slacks"


def load_flat_timing():
    spec = importlib.util.spec_from_file_location("flat_timing", ROOT / "scripts" / "flat_timing.py")
    module = importlib.util.module_from_spec(spec)
    sys.modules["flat_timing"] = module
    spec.loader.exec_module(module)
    return module


flat_timing = load_flat_timing()

PIN = "tile[2].u_tile/west_const[2]"
OUTPUTS = ("tile[1].u_tile/east_residue[20]", "tile[1].u_tile/east_valid")


def output_lines(lines):
    return sum(1 for line in lines if line.split()[0] in OUTPUTS)


class PinSlackMergeTest(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.folder)

    def session(self, mode, corner, lines, written=None, outputs=None, errors=()):
        folder = self.folder / mode / corner
        folder.mkdir(parents=True)
        (folder / "pin_slacks.txt").write_text("".join(line + "\n" for line in lines))
        return {"folder": str(folder), "errors": list(errors),
                "pin_slacks": len(lines) if written is None else written,
                "output_pin_slacks": output_lines(lines) if outputs is None else outputs}

    def case_session(self, mode, corner):
        folder = CASES / mode / corner
        lines = (folder / "pin_slacks.txt").read_text().splitlines()
        return {"folder": str(folder), "errors": [], "pin_slacks": len(lines), "output_pin_slacks": output_lines(lines)}

    def merge(self, results):
        args = Namespace(out=self.folder)
        flat_timing.merge_pin_slacks(args, results)
        return (self.folder / "pin_slacks.txt").read_text().splitlines()

    def test_worst_over_modes(self):
        results = {("func", "FF"): self.case_session("func", "FF"), ("shift", "FF"): self.case_session("shift", "FF")}
        self.assertEqual(self.merge(results), (CASES / "pin_slacks.txt").read_text().splitlines())

    def test_no_output_pin_stops(self):
        results = {("func", "FF"): self.session("func", "FF", [f"{PIN} hold rise -9.0", f"{PIN} hold fall 3.5"])}
        with self.assertRaisesRegex(flat_timing.CannotRun, "no slack through a tile output pin"):
            self.merge(results)

    def test_unreadable_output_slack_stops(self):
        lines = [f"{PIN} hold rise -9.0", f"{OUTPUTS[0]} hold rise -0.4ps"]
        results = {("func", "FF"): self.session("func", "FF", lines)}
        with self.assertRaisesRegex(flat_timing.CannotRun, "cannot read"):
            self.merge(results)

    def test_unreadable_slack_stops(self):
        lines = [f"{PIN} hold rise -9.0ps", f"{OUTPUTS[0]} hold rise 1.0"]
        results = {("func", "FF"): self.session("func", "FF", lines)}
        with self.assertRaisesRegex(flat_timing.CannotRun, "cannot read"):
            self.merge(results)

    def test_unknown_check_stops(self):
        lines = [f"{PIN} removal rise 1.0", f"{OUTPUTS[0]} hold rise 1.0"]
        results = {("func", "FF"): self.session("func", "FF", lines)}
        with self.assertRaisesRegex(flat_timing.CannotRun, "cannot read"):
            self.merge(results)

    def test_short_file_stops(self):
        lines = [f"{PIN} hold rise 1.0", f"{OUTPUTS[0]} hold rise 1.0"]
        results = {("func", "FF"): self.session("func", "FF", lines, written=3)}
        with self.assertRaisesRegex(flat_timing.CannotRun, "holds 2 lines"):
            self.merge(results)

    def test_failed_session_stops(self):
        lines = [f"{PIN} hold rise 1.0", f"{OUTPUTS[0]} hold rise 1.0"]
        results = {("func", "FF"): self.session("func", "FF", lines, errors=["sta exit 1"])}
        with self.assertRaisesRegex(flat_timing.CannotRun, "no pin slacks"):
            self.merge(results)

    def test_missing_file_stops(self):
        folder = self.folder / "func" / "FF"
        folder.mkdir(parents=True)
        results = {("func", "FF"): {"folder": str(folder), "errors": [], "pin_slacks": 1, "output_pin_slacks": 1}}
        with self.assertRaisesRegex(flat_timing.CannotRun, "no pin slacks"):
            self.merge(results)


if __name__ == "__main__":
    unittest.main()
