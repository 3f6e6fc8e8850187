"""The merge of the flat analysis's pin slacks, which the ECO's flat round reads: good sessions give the
worst slack over the modes, and each bad session file stops it."""

import importlib.util
import sys
import tempfile
import unittest
from argparse import Namespace
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def load_flat_timing():
    spec = importlib.util.spec_from_file_location("flat_timing", ROOT / "scripts" / "flat_timing.py")
    module = importlib.util.module_from_spec(spec)
    sys.modules["flat_timing"] = module
    spec.loader.exec_module(module)
    return module


flat_timing = load_flat_timing()

PIN = "tile[2].u_tile/west_const[2]"


class PinSlackMergeTest(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())

    def session(self, mode, corner, lines, written=None, errors=()):
        folder = self.folder / mode / corner
        folder.mkdir(parents=True)
        (folder / "pin_slacks.txt").write_text("".join(line + "\n" for line in lines))
        return {"folder": str(folder), "errors": list(errors),
                "pin_slacks": len(lines) if written is None else written}

    def merge(self, results):
        args = Namespace(out=self.folder)
        flat_timing.merge_pin_slacks(args, results)
        return (self.folder / "pin_slacks.txt").read_text().splitlines()

    def test_worst_over_modes(self):
        results = {
            ("func", "FF"): self.session("func", "FF", [f"{PIN} hold rise -9.0", f"{PIN} hold fall none"]),
            ("shift", "FF"): self.session("shift", "FF", [f"{PIN} hold rise -4.0", f"{PIN} hold fall 3.5"]),
        }
        self.assertEqual(self.merge(results), [f"{PIN} hold fall FF 3.5", f"{PIN} hold rise FF -9.0"])

    def test_unreadable_slack_stops(self):
        results = {("func", "FF"): self.session("func", "FF", [f"{PIN} hold rise -9.0ps"])}
        with self.assertRaises(flat_timing.CannotRun):
            self.merge(results)

    def test_unknown_check_stops(self):
        results = {("func", "FF"): self.session("func", "FF", [f"{PIN} removal rise 1.0"])}
        with self.assertRaises(flat_timing.CannotRun):
            self.merge(results)

    def test_short_file_stops(self):
        results = {("func", "FF"): self.session("func", "FF", [f"{PIN} hold rise 1.0"], written=2)}
        with self.assertRaises(flat_timing.CannotRun):
            self.merge(results)

    def test_failed_session_stops(self):
        results = {("func", "FF"): self.session("func", "FF", [f"{PIN} hold rise 1.0"], errors=["sta exit 1"])}
        with self.assertRaises(flat_timing.CannotRun):
            self.merge(results)

    def test_missing_file_stops(self):
        folder = self.folder / "func" / "FF"
        folder.mkdir(parents=True)
        results = {("func", "FF"): {"folder": str(folder), "errors": [], "pin_slacks": 1}}
        with self.assertRaises(flat_timing.CannotRun):
            self.merge(results)


if __name__ == "__main__":
    unittest.main()
