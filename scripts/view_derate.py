"""Put the constraints' derates into a timing view that write_timing_model wrote without them.

The check values of each input pin are raised by the difference between the pin's worst slack as
write_timing_model took it and as the constraints time it (a slacks file of 'pin check edge plain derated'
lines in ps, check 'setup' or 'hold', edge 'rise' or 'fall', written by the view's session with input delay 0
on every data input; setup is taken at the input slew limit). Every input pin with a check gets that limit as
its max_transition. The clock pin's minimum and
maximum clock-tree path values are scaled by the early and late derates. Delay arcs are left alone, since
the top's timer derates them itself.

Exit 0 when the view is written, 2 when it cannot be: a slacks line that does not parse, a pin or check in
the slacks that the view lacks, a check value in the view that no slack line covers, or no clock-tree path.
"""

import argparse
import re
import sys
from pathlib import Path

CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
TREE_TYPES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


class CannotRun(Exception):
    pass


def read_slacks(path):
    shifts = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or words[1] not in ("setup", "hold") or words[2] not in ("rise", "fall"):
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        pin, check, edge, plain, derated = words
        if plain == "none" and derated == "none":
            continue
        try:
            plain, derated = float(plain), float(derated)
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'") from None
        # a derated slack lower than the plain one raises the check by the difference
        shifts[(pin, check, edge)] = plain - derated
    if not shifts:
        raise CannotRun(f"{path}: no slack lines")
    return shifts


def derate_view(text, shifts, early, late, input_slew):
    lines = text.splitlines(keepends=True)
    pin = timing_type = edge = None
    used = set()
    changed = {"checks": 0, "tree": 0, "limits": 0}
    checked = {key[0] for key in shifts}
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin, timing_type, edge = match.group(1), None, None
            continue
        if re.match(r'\s*bus\(', line):
            pin = timing_type = edge = None
            continue
        match = re.match(r"(\s*)direction\s*:\s*input\s*;", line)
        if match and pin in checked:
            lines[index] = line + f"{match.group(1)}max_transition : {input_slew:.5f};\n"
            changed["limits"] += 1
            continue
        if re.match(r"\s*max_transition\s*:", line) and pin in checked:
            raise CannotRun(f"input {pin} has a max_transition of its own")
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(", line)
        if match:
            edge = EDGES[match.group(1)]
            continue
        match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line, re.S)
        if not match or timing_type not in CHECK_TYPES and timing_type not in TREE_TYPES:
            continue
        if edge is None or pin is None:
            raise CannotRun(f"line {index + 1}: a value outside a pin's timing group")
        numbers = [float(value) for value in match.group(2).split(",")]
        if timing_type in CHECK_TYPES:
            key = (pin, CHECK_TYPES[timing_type], edge)
            if key not in shifts:
                raise CannotRun(f"no slack for the {key[1]} check of {pin}, data {edge}")
            numbers = [value + shifts[key] for value in numbers]
            used.add(key)
            changed["checks"] += 1
        else:
            factor = early if TREE_TYPES[timing_type] == "early" else late
            numbers = [value * factor for value in numbers]
            changed["tree"] += 1
        lines[index] = match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + match.group(3)
        edge = None
    missing = sorted(set(shifts) - used)
    if missing:
        raise CannotRun(f"{len(missing)} slacks for checks that the view lacks, first {missing[0]}")
    if not changed["tree"]:
        raise CannotRun("the view has no clock-tree path")
    if changed["limits"] != len(checked):
        raise CannotRun(f"{len(checked)} inputs with slacks, {changed['limits']} input pins found in the view")
    return "".join(lines), changed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--view", required=True, type=Path, help="Liberty view, rewritten in place")
    parser.add_argument("--slacks", required=True, type=Path)
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--input-slew", type=float, required=True, help="slew limit of the inputs, ps")
    args = parser.parse_args()
    try:
        if not args.view.is_file():
            raise CannotRun(f"no view at {args.view}")
        if not args.slacks.is_file():
            raise CannotRun(f"no slacks at {args.slacks}")
        text, changed = derate_view(args.view.read_text(), read_slacks(args.slacks), args.early, args.late,
                                    args.input_slew)
    except CannotRun as error:
        print(f"view_derate: {error}", file=sys.stderr)
        return 2
    args.view.write_text(text)
    shifts = read_slacks(args.slacks)
    print(f"view_derate: {args.view.name}: {changed['checks']} check values raised by up to "
          f"{max(shifts.values()):.1f} ps, {changed['tree']} clock-tree path values scaled, "
          f"{changed['limits']} inputs limited to {args.input_slew:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
