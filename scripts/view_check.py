"""Timing views of both levels against the flat analysis of the netlists and extracted parasitics.

    python3 scripts/view_check.py --tile build/signoff/bcu_tile --top build/signoff/bcu \\
        --tile-views build/tile/views --handoff build/handoff/bcu --out build/checks/views
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from argparse import Namespace
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402
from flat_timing import CannotRun, count  # noqa: E402

ROOT = flat_timing.ROOT
TOP = flat_timing.TOP
TILE = flat_timing.TILE

# every session runs view_check.tcl, which reads the design through flat_timing.tcl and then writes the
# slack at each view pin and input port
flat_timing.SESSION = Path(__file__).resolve().with_suffix(".tcl")

MODES = flat_timing.MODES
CORNERS = ("SS", "FF")
VIEW_NAME = {"SS": "slow", "FF": "fast"}
CHECKS = ("setup", "hold")
EDGES = ("rise", "fall")

# Flat pin slacks are rounded to 0.1 ps. 0.5 ps keeps the rounding of both figures out of the verdict, while a
# view's own error at its pin, such as a pin capacitance that moves the driver's delay by 1 ps, still shows.
TOLERANCE = 0.5

# the edge handed over at bcu's clk pin, in ps; tck is given the same, since none is specified for it
HANDOVER_SLEW = {"SS": 21.0, "FF": 10.0}
CASE_PORTS = ("scan_enable", "test_mode")
CLOCKS = ("clk", "tck")
WRAPPER = "bcu_view_wrapper"
# the identity between a Liberty value and the slack it gives must hold to the Liberty's own digits
IDENTITY = 0.01

CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
ARC_TYPES = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
             "min_clock_tree_path", "max_clock_tree_path", "three_state_enable", "three_state_disable"}

SAMPLE_TILE_PIN = "west_const[2]"
SAMPLE_BCU_PIN = "in_valid"
LOWERED = 30.0


def slack_value(text):
    return None if text == "none" else float(text)


def show(value):
    return "none" if value is None else f"{value:.1f}"


# Liberty

def read_liberty(path):
    """Cell name and, for each pin, its direction and its check values by (check, data edge) as a list of
    (related pin, clock edge, ps)."""
    if not path.is_file():
        raise CannotRun(f"no Liberty view at {path}")
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;\s*$')
    values = re.compile(r'^\s*values\s*\(\s*"([^"]*)"\s*\)\s*;\s*$')
    cell = None
    pins = {}
    stack = []
    timing = None
    for line_number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        place = f"{path}:{line_number}"
        match = group.match(line)
        if match:
            kind, name = match.groups()
            stack.append((kind, name))
            if kind == "cell":
                if cell is not None:
                    raise CannotRun(f"{place}: a second cell in a view of one block")
                cell = name
            elif kind == "pin" and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                pins[name] = {"direction": None, "checks": {}}
            elif kind == "timing" and len(stack) >= 2 and stack[-2][0] == "pin":
                timing = {"related": None, "type": None, "values": {}}
            elif kind in ("rise_constraint", "fall_constraint") and timing is not None:
                if name != "scalar":
                    raise CannotRun(f"{place}: a check table ({name}) where a scalar value is expected")
            continue
        if line.strip() == "}":
            if not stack:
                raise CannotRun(f"{place}: unbalanced braces")
            kind, name = stack.pop()
            if kind == "timing" and timing is not None:
                pin = stack[-1][1]
                if timing["type"] in CHECK_TYPES:
                    check, clock_edge = CHECK_TYPES[timing["type"]]
                    if not timing["related"] or not timing["values"]:
                        raise CannotRun(f"{path}: a {timing['type']} check of {pin} without its related pin or value")
                    for edge, value in timing["values"].items():
                        pins[pin]["checks"].setdefault((check, edge), []).append((timing["related"], clock_edge, value))
                elif timing["type"] not in ARC_TYPES:
                    raise CannotRun(f"{path}: timing type {timing['type']} of {pin} is not known to this check")
                timing = None
            continue
        inside = [kind for kind, _ in stack]
        match = values.match(line)
        if match and inside[-1:] in (["rise_constraint"], ["fall_constraint"]) and timing is not None:
            try:
                timing["values"][inside[-1].split("_")[0]] = float(match.group(1))
            except ValueError:
                raise CannotRun(f"{place}: cannot read '{line.strip()}'")
            continue
        match = attribute.match(line)
        if match and inside[-1:] == ["timing"] and timing is not None:
            if match.group(1) == "related_pin":
                timing["related"] = match.group(2)
            elif match.group(1) == "timing_type":
                timing["type"] = match.group(2)
        elif match and inside[-1:] == ["pin"] and stack[-1][1] in pins and match.group(1) == "direction":
            pins[stack[-1][1]]["direction"] = match.group(2)
    if stack:
        raise CannotRun(f"{path}: unbalanced braces")
    if cell is None or not pins:
        raise CannotRun(f"{path} holds no cell with pins")
    return cell, pins


def lowered_hold(source, target, pin, amount):
    """A copy of a view with one pin's rising-data hold value lowered."""
    text = source.read_text()
    block = re.search(rf'\n(\s*)pin\("{re.escape(pin)}"\) \{{\n.*?\n\1\}}', text, re.S)
    if not block:
        raise CannotRun(f"{source} has no pin {pin}")
    body = block.group(0)
    changed, found = re.subn(r'(timing_type : hold_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)',
                             lambda match: f"{match.group(1)}{float(match.group(2)) - amount:.5f}", body)
    if found != 1:
        raise CannotRun(f"{source}: pin {pin} has {found} rising hold values, one is expected")
    target.write_text(text[:block.start()] + changed + text[block.end():])


# sessions

def read_slacks(folder):
    """view_slacks.txt of a session: clock periods and {kind: {(name, check, edge): ps or None}}."""
    path = folder / "view_slacks.txt"
    if not path.is_file():
        raise CannotRun(f"no slacks from the session in {folder}, see {folder / 'session.log'}")
    lines = path.read_text().splitlines()
    if lines[-1:] != ["done"]:
        raise CannotRun(f"{path} is not complete, see {folder / 'session.log'}")
    periods = {}
    slacks = {"tile": {}, "port": {}}
    for line in lines[:-1]:
        words = line.split()
        try:
            if words[0] == "period" and len(words) == 3:
                periods[words[1]] = float(words[2])
            elif words[0] in slacks and len(words) == 5 and words[2] in CHECKS and words[3] in EDGES:
                slacks[words[0]][(words[1], words[2], words[3])] = slack_value(words[4])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CannotRun(f"cannot read '{line}' in {path}")
    return periods, slacks


def session_errors(result):
    """Reasons why a session's figures cannot stand for sign-off's reading of the design."""
    errors = list(result["errors"])
    if errors:
        return errors
    if result.get("unannotated_loads") or result.get("partially_unannotated"):
        errors.append(f"{result['unannotated_loads']} loaded nets without parasitics and "
                      f"{result['partially_unannotated']} partly annotated, see {result['folder']}/annotation.rpt")
    if result.get("spef_warnings"):
        errors.append(f"{result['spef_warnings']} SPEF names not found in the netlist")
    if result.get("registers_ideal"):
        errors.append(f"an ideal clock reaches {count(result['registers_ideal'], 'register')}")
    return errors


def design_session(args, kind, mode, corner, inputs, extra_sdc=None):
    """A session of flat_timing.tcl and the slack writer, in args.out/kind/mode/corner."""
    options = Namespace(out=args.out / kind, constraints=inputs["constraints"], extra_sdc=extra_sdc,
                        pin_slacks=kind == "flat", threads=args.threads)
    result = flat_timing.run_session(options, mode, corner, inputs)
    errors = session_errors(result)
    if errors:
        raise CannotRun(f"{kind} session {mode} {corner}: {errors[0]}")
    return result


def wrapper_session(libraries, liberty_file, sdc, folder):
    """bcu's Liberty view alone, in a wrapper of one instance, with the same constraints."""
    cell, pins = read_liberty(liberty_file)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    buses = {}
    for name in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, {"direction": pins[name]["direction"], "bits": []})
        if index is not None:
            buses[base]["bits"].append(index)
    declarations = []
    for base, entry in buses.items():
        if entry["direction"] not in ("input", "output"):
            raise CannotRun(f"{liberty_file}: pin {base} is {entry['direction']}, neither input nor output")
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        declarations.append(f"  {entry['direction']} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in buses)
    netlist = folder / f"{WRAPPER}.v"
    netlist.write_text(f"module {WRAPPER} ({', '.join(buses)});\n" + "\n".join(declarations) +
                       f"\n  {cell} u_view (\n{connections}\n  );\nendmodule\n")

    environment = dict(os.environ, FLAT_OUT=str(folder), FLAT_TOP=WRAPPER, VIEW_WRAPPER=str(netlist),
                       FLAT_LIBS=" ".join(str(path) for path in libraries + [liberty_file]),
                       FLAT_SDC=" ".join(str(path.resolve()) for path in sdc))
    command = ["sta", "-threads", "1", "-no_init", "-no_splash", "-exit", str(flat_timing.SESSION)]
    with open(folder / "session.log", "w") as writer:
        try:
            run = subprocess.run(command, stdout=writer, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                 timeout=3600)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the Liberty session of {liberty_file.name} timed out")
    if run.returncode != 0:
        raise CannotRun(f"the Liberty session of {liberty_file.name} ended with exit {run.returncode}, "
                        f"see {folder / 'session.log'}")
    return read_slacks(folder)


# bcu's constraints for the hand-over analysis

def handover_constraints(constraints, folder, tck_pins):
    """The core and TAP clocks, their uncertainty and the derates as the func mode has them, and input delay 0
    on every data input. Returns the common SDC, one SDC a corner with the clock edge, and the uncertainty."""
    kept = []
    for path in flat_timing.sdc_files(constraints / "bcu_func.sdc"):
        for line in path.read_text().splitlines():
            code = line.split("#", 1)[0].strip()
            words = code.split()
            if not words:
                continue
            if words[0] in ("create_clock", "set_clock_uncertainty", "set_timing_derate") or \
                    (words[0] == "set" and len(words) > 2 and words[1] in ("core_period", "sram_cells")):
                kept.append(code)
    uncertainty = {}
    for code in kept:
        match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks (\w+)\]", code)
        if match:
            uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
        elif code.startswith("set_clock_uncertainty"):
            raise CannotRun(f"cannot read '{code}' in the func constraints")
    created = [code for code in kept if code.startswith("create_clock")]
    derates = [code for code in kept if code.startswith("set_timing_derate")]
    for clock in CLOCKS:
        if not any(f"-name {clock} " in code for code in created):
            raise CannotRun(f"the func constraints create no clock {clock}")
        for check in CHECKS:
            if (clock, check) not in uncertainty:
                raise CannotRun(f"the func constraints give {clock} no {check} uncertainty")
    if len(derates) < 4:
        raise CannotRun(f"the func constraints hold {count(len(derates), 'derate')}, four or more are expected")

    folder.mkdir(parents=True, exist_ok=True)
    tck = " ".join(tck_pins)
    lines = kept + [
        "set_clock_groups -asynchronous -group clk -group tck",
        "",
        "# operation: scan and test controls at 0",
    ] + [f"set_case_analysis 0 [get_ports {port}]" for port in CASE_PORTS] + [
        "",
        "set_input_delay 0 -clock clk [all_inputs -no_clocks]",
        f"unset_input_delay -clock clk [get_ports {{{tck}}}]",
        f"set_input_delay 0 -clock tck [get_ports {{{tck}}}]",
        "set_load 10 [all_outputs]",
    ]
    common = folder / "bcu_handover.sdc"
    common.write_text("\n".join(lines) + "\n")
    edges = {}
    for corner, slew in HANDOVER_SLEW.items():
        edges[corner] = folder / f"handover_{corner}.sdc"
        edges[corner].write_text(f"set_input_transition {slew} [get_ports {{{' '.join(CLOCKS)}}}]\n")
    return common, edges, uncertainty


# reading the flat pin slacks of flat_timing.py

def flat_pin_slacks(folder, work, modes, corners, tile, top):
    """{(mode, corner): {(pin, check, edge): ps or None}} from the output of flat_timing.py --pin-slacks."""
    summary = folder / "summary.json"
    if not (folder / "pin_slacks.txt").is_file() or not summary.is_file():
        raise CannotRun(f"no pin slacks of flat timing in {folder} (pin_slacks.txt and summary.json)")
    try:
        recorded = json.loads(summary.read_text())
        inputs = recorded["inputs"]
        sessions = {(entry["mode"], entry["corner"]): entry for entry in recorded["sessions"]}
    except (ValueError, KeyError, TypeError):
        raise CannotRun(f"cannot read {summary}")
    for name, given in (("tile", tile), ("top", top)):
        if Path(inputs.get(name, "")).resolve() != Path(given).resolve():
            raise CannotRun(f"the flat pin slacks in {folder} are of {name} {inputs.get(name)}, not of {given}")
    found = {}
    for mode in modes:
        missing = [corner for corner in corners if (mode, corner) not in sessions]
        if missing:
            raise CannotRun(f"{folder} holds no flat session of {mode} at {' '.join(missing)}")
        merged = work / mode
        merged.mkdir(parents=True, exist_ok=True)
        flat_timing.merge_pin_slacks(Namespace(out=merged), {(mode, corner): sessions[(mode, corner)]
                                                              for corner in corners})
        for line in (merged / "pin_slacks.txt").read_text().splitlines():
            pin, check, edge, corner, slack = line.split()
            if pin.rsplit("/", 1)[-1] == "clk":
                continue
            found.setdefault((mode, corner), {})[(pin, check, edge)] = slack_value(slack)
    return found


def write_flat_summary(folder, tile, top, results):
    """summary.json and the merged pin_slacks.txt, as flat_timing.py writes them, for a later --flat."""
    sessions = [dict(result, mode=mode, corner=corner) for (mode, corner), result in results.items()]
    summary = {"inputs": {"tile": str(tile), "top": str(top)}, "sessions": sessions}
    (folder / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    flat_timing.merge_pin_slacks(Namespace(out=folder), results)


# comparisons

def compare_tiles(view, flat):
    """Rows of (pin, check, edge, corner, mode, view slack, flat slack, lenience) for every pin edge."""
    rows = []
    for key in sorted(view):
        mode, corner = key
        pins, flats = view[key], flat[key]
        if set(pins) != set(flats):
            extra = sorted({pin for pin, _, _ in set(pins) ^ set(flats)})
            raise CannotRun(f"{mode} {corner}: the view session and the flat analysis time different tile pins "
                            f"({count(len(extra), 'pin')} apart, first {extra[0]})")
        for (pin, check, edge), view_slack in sorted(pins.items()):
            flat_slack = flats[(pin, check, edge)]
            if flat_slack is None:
                lenience = None
            elif view_slack is None:
                lenience = float("inf")
            else:
                lenience = view_slack - flat_slack
            rows.append((pin, check, edge, corner, mode, view_slack, flat_slack, lenience))
    return rows


def compare_bcu(corner, pins, flat, liberty_session, uncertainty, liberty_name):
    """Rows of (pin, check, edge, corner, Liberty value, requirement, shortfall) and the number of pin edges on
    which the Liberty session gave the slack that the value stands for."""
    periods, flat_slacks = flat
    session_periods, session_slacks = liberty_session
    ports = {name for name, _, _ in flat_slacks["port"]}
    for name in ports:
        if name not in pins or pins[name]["direction"] != "input":
            raise CannotRun(f"{liberty_name} has no input pin {name} of bcu's netlist")
    rows = []
    identities = 0
    for name in sorted(pins):
        for check in CHECKS:
            for edge in EDGES:
                entries = pins[name]["checks"].get((check, edge), [])
                if entries and name not in ports:
                    raise CannotRun(f"{liberty_name} checks pin {name}, which bcu's netlist does not have")
                if name not in ports:
                    continue
                slack = flat_slacks["port"][(name, check, edge)]
                if not entries:
                    if slack is not None:
                        rows.append((name, check, edge, corner, None, None, float("inf"), "none"))
                    continue
                # at input delay 0, V against the capture edge at t gives t - V - u, so V = t - slack - u matches
                given = []
                for related, clock_edge, value in entries:
                    if related not in periods or related not in session_periods:
                        raise CannotRun(f"{liberty_name}: {name} is checked against {related}, "
                                        f"which the sessions do not clock")
                    period = periods[related]
                    at = {("setup", "rise"): period, ("setup", "fall"): period / 2,
                          ("hold", "rise"): 0.0, ("hold", "fall"): period / 2}[(check, clock_edge)]
                    margin = uncertainty[(related, check)]
                    given.append((at - value - margin, at, value, margin, f"{related} {clock_edge}"))
                expected, at, value, margin, against = min(given)
                measured = session_slacks["port"].get((name, check, edge))
                if measured is None or abs(measured - expected) > IDENTITY:
                    raise CannotRun(f"{liberty_name}: {name} {check} {edge} reads {show(measured)} ps in the Liberty "
                                    f"session, where the value {value:.2f} ps and {margin:.0f} ps of uncertainty give "
                                    f"{expected:.2f} ps")
                identities += 1
                if slack is not None:
                    required = at - slack - margin
                    rows.append((name, check, edge, corner, value, required, required - value, against))
    return rows, identities


# report

def tile_report(rows, corners, modes):
    views = ", ".join(f"{corner} {TILE}_{VIEW_NAME[corner]}.lib" for corner in corners)
    lines = ["tile input pins: view slack at the top against the flat slack through the pin, ps",
             f"modes {' '.join(modes)}; {views}",
             f"{'corner':<6} {'check':<5} {'compared':>8} {'lenient':>7} {'pins':>5} {'worst':>7}  where"]
    lenient = [row for row in rows if row[7] is not None and row[7] > TOLERANCE]
    for corner in corners:
        for check in CHECKS:
            compared = [row for row in rows if row[3] == corner and row[1] == check and row[7] is not None]
            found = [row for row in lenient if row[3] == corner and row[1] == check]
            worst = max(found, key=lambda row: row[7], default=None)
            where = f"{worst[0]} {worst[2]} {worst[4]}" if worst else ""
            lines.append(f"{corner:<6} {check:<5} {len(compared):>8} {len(found):>7} "
                         f"{len({row[0] for row in found}):>5} {show(worst[7]) if worst else '-':>7}  {where}")
    lines += ["", "worst lenience by tile, check and corner",
              f"{'tile':<16} {'corner':<6} {'check':<5} {'pins':>5} {'worst':>7}  {'pin':<28} {'edge':<4} {'mode':<5} "
              f"{'view':>7} {'flat':>7}"]
    by_tile = {}
    for row in lenient:
        by_tile.setdefault((row[0].split("/")[0], row[3], row[1]), []).append(row)
    for (tile, corner, check), found in sorted(by_tile.items()):
        worst = max(found, key=lambda row: row[7])
        lines.append(f"{tile:<16} {corner:<6} {check:<5} {len({row[0] for row in found}):>5} {show(worst[7]):>7}  "
                     f"{worst[0].split('/', 1)[1]:<28} {worst[2]:<4} {worst[4]:<5} {show(worst[5]):>7} {show(worst[6]):>7}")
    return lines, lenient


def bcu_report(rows, identities, corners):
    edges = ", ".join(f"{HANDOVER_SLEW[corner]:.0f} ps at {corner} ({TOP}_{VIEW_NAME[corner]}.lib)" for corner in corners)
    lines = ["bcu input pins: hand-off Liberty check value against the flat requirement, ps",
             f"func case analysis (scan_enable, test_mode 0), input delay 0 on every data input, clk and tck at {edges}",
             f"{'corner':<6} {'check':<5} {'compared':>8} {'lenient':>7} {'pins':>5} {'worst':>7}  where"]
    lenient = [row for row in rows if row[6] > TOLERANCE]
    for corner in corners:
        for check in CHECKS:
            compared = [row for row in rows if row[3] == corner and row[1] == check]
            found = [row for row in lenient if row[3] == corner and row[1] == check]
            worst = max(found, key=lambda row: row[6], default=None)
            where = f"{worst[0]} {worst[2]}" if worst else ""
            lines.append(f"{corner:<6} {check:<5} {len(compared):>8} {len(found):>7} "
                         f"{len({row[0] for row in found}):>5} {show(worst[6]) if worst else '-':>7}  {where}")
    lines.append(f"Liberty session: each value V gave the slack t - V - uncertainty, t being the capture edge, "
                 f"on {count(identities, 'pin edge')}")
    return lines, lenient


def check(args):
    started = time.time()
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "summary.txt").unlink(missing_ok=True)
    corners = list(args.corners)
    for mode in args.modes:
        if not (args.constraints / f"bcu_{mode}.sdc").is_file():
            raise CannotRun(f"no constraints at {args.constraints / f'bcu_{mode}.sdc'}")
    tile_netlist, tile_spef = flat_timing.level_files(Path(args.tile), corners)
    top_netlist, top_spef = flat_timing.level_files(Path(args.top), corners)
    tiles = flat_timing.tile_instances(top_netlist)
    tile_views = {corner: Path(args.tile_views) / f"{TILE}_{VIEW_NAME[corner]}.lib" for corner in corners}
    handoff = {corner: Path(args.handoff) / f"{TOP}_{VIEW_NAME[corner]}.lib" for corner in corners}
    for corner in corners:
        if "tile" in args.parts and not tile_views[corner].is_file():
            raise CannotRun(f"no view of the tile at {tile_views[corner]}")
        if "bcu" in args.parts and not handoff[corner].is_file():
            raise CannotRun(f"no hand-off Liberty at {handoff[corner]}")
    for given in (args.flat, args.handover_flat):
        if given and not Path(given).is_dir():
            raise CannotRun(f"no folder {given}")

    jobs = []
    if "tile" in args.parts:
        if not args.flat:
            jobs += [("flat", mode, corner) for mode in args.modes for corner in corners]
        jobs += [("view", mode, corner) for mode in args.modes for corner in corners]
    if "bcu" in args.parts:
        pins = {corner: read_liberty(handoff[corner])[1] for corner in corners}
        tck_pins = sorted({name for entries in pins.values() for name, pin in entries.items()
                           if any(related == "tck" for checks in pin["checks"].values() for related, _, _ in checks)})
        if not tck_pins:
            raise CannotRun("the hand-off Liberty checks no pin against tck")
        handover_sdc, handover_edges, uncertainty = handover_constraints(args.constraints, args.out / "constraints",
                                                                         tck_pins)
        if not args.handover_flat:
            jobs += [("bcu", "handover", corner) for corner in corners]
        jobs += [("liberty", "handover", corner) for corner in corners]

    # the timer's copies of the SPEF, only where a session reads them
    parasitics = args.out / "flat" / "parasitics"
    needed = {kind for kind, _, _ in jobs}
    top_timer = {corner: flat_timing.timer_spef(spef, parasitics / f"{TOP}_{corner}.spef")
                 for corner, spef in top_spef.items()} if needed - {"liberty"} else {}
    tile_timer = {corner: flat_timing.timer_spef(spef, parasitics / f"{TILE}_{corner}.spef")
                  for corner, spef in tile_spef.items()} if needed & {"flat", "bcu"} else {}
    libraries = {corner: flat_timing.liberty(corner, args.out / "liberty") for corner in corners}
    flat_inputs = {"netlists": [tile_netlist, top_netlist], "tiles": tiles, "tile_spef": tile_timer,
                   "top_spef": top_timer, "libs": libraries, "constraints": args.constraints}
    view_inputs = {"netlists": [top_netlist], "tiles": [], "tile_spef": {}, "top_spef": top_timer,
                   "libs": {corner: libraries[corner] + [tile_views[corner]] for corner in corners},
                   "constraints": args.constraints}
    handover_inputs = dict(flat_inputs, constraints=args.out / "constraints")

    print(f"view check of {TOP} and {count(len(tiles), TILE)} at {' '.join(corners)}, {' '.join(args.parts)}: "
          f"{count(len(jobs), 'session')}, {args.jobs} at a time")

    def run(job):
        kind, mode, corner = job
        if kind == "flat":
            return design_session(args, kind, mode, corner, flat_inputs)
        if kind == "view":
            return design_session(args, kind, mode, corner, view_inputs)
        if kind == "bcu":
            return design_session(args, kind, mode, corner, handover_inputs, handover_edges[corner])
        return wrapper_session(libraries[corner], handoff[corner], [handover_sdc, handover_edges[corner]],
                               args.out / "wrapper" / corner)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {job: pool.submit(run, job) for job in jobs}
        results = {}
        failures = []
        for job, future in futures.items():
            try:
                results[job] = future.result()
            except CannotRun as error:
                failures.append(str(error))
    if failures:
        others = f" (and {count(len(failures) - 1, 'other session')})" if len(failures) > 1 else ""
        raise CannotRun(failures[0] + others)

    report = []
    lenient_rows = []
    if "tile" in args.parts:
        flat_folder = Path(args.flat) if args.flat else args.out / "flat"
        if not args.flat:
            write_flat_summary(flat_folder, args.tile, args.top,
                               {(mode, corner): result for (kind, mode, corner), result in results.items()
                                if kind == "flat"})
        flat = flat_pin_slacks(flat_folder, args.out / "flat_by_mode", args.modes, corners, args.tile, args.top)
        view = {}
        for mode in args.modes:
            for corner in corners:
                view[(mode, corner)] = read_slacks(args.out / "view" / mode / corner)[1]["tile"]
                if not view[(mode, corner)]:
                    raise CannotRun(f"view session {mode} {corner}: no tile instance was timed with its view")
        rows = compare_tiles(view, flat)
        lines, lenient = tile_report(rows, corners, args.modes)
        report += lines + [""]
        lenient_rows += [(row[7], f"tile {row[0]} {row[1]} {row[2]} {row[3]} {row[4]} view {show(row[5])} "
                                  f"flat {show(row[6])} lenient {show(row[7]) if row[5] is not None else 'no check'}")
                         for row in lenient]
    if "bcu" in args.parts:
        handover_folder = Path(args.handover_flat) if args.handover_flat else args.out / "bcu" / "handover"
        rows = []
        identities = 0
        for corner in corners:
            flat = read_slacks(handover_folder / corner)
            session = read_slacks(args.out / "wrapper" / corner)
            found, matched = compare_bcu(corner, pins[corner], flat, session, uncertainty, handoff[corner].name)
            rows += found
            identities += matched
        lines, lenient = bcu_report(rows, identities, corners)
        report += lines + [""]
        lenient_rows += [(row[6], f"bcu {row[0]} {row[1]} {row[2]} {row[3]} against {row[7]} liberty {show(row[4])} "
                                  f"required {show(row[5])} lenient {show(row[6]) if row[4] is not None else 'no check'}")
                         for row in lenient]

    verdict = "pass" if not lenient_rows else count(len(lenient_rows), "lenient pin edge")
    closing = [f"view check: {verdict} ({TOLERANCE} ps tolerance, {time.time() - started:.0f} s)"]
    listed = [text for _, text in lenient_rows]
    (args.out / "summary.txt").write_text("\n".join(report + listed + [""] + closing) + "\n")
    shown = 20
    worst_first = [text for _, text in sorted(lenient_rows, key=lambda row: -row[0])]
    print("\n".join(report + worst_first[:shown]))
    if len(lenient_rows) > shown:
        print(f"... {len(lenient_rows) - shown} more in {args.out / 'summary.txt'}")
    print("\n".join(closing))
    return 1 if lenient_rows else 0


# bad inputs, each of which must fail

def self_test(args):
    folder = args.out
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    corner = "FF"
    top_netlist, top_spef = flat_timing.level_files(Path(args.top), [corner])
    tiles = flat_timing.tile_instances(top_netlist)
    view = Path(args.tile_views) / f"{TILE}_{VIEW_NAME[corner]}.lib"
    handoff = Path(args.handoff) / f"{TOP}_{VIEW_NAME[corner]}.lib"
    for path in (view, handoff):
        if not path.is_file():
            raise CannotRun(f"no view at {path}")

    # reference figures: the unchanged views' own slacks stand in for the flat analysis
    libraries = flat_timing.liberty(corner, folder / "liberty")
    top_timer = flat_timing.timer_spef(top_spef[corner], folder / "parasitics" / f"{TOP}_{corner}.spef")
    inputs = {"netlists": [top_netlist], "tiles": [], "top_spef": {corner: top_timer},
              "libs": {corner: libraries + [view]}, "constraints": args.constraints}
    result = design_session(Namespace(out=folder / "reference", threads=args.threads), "view", "func", corner, inputs)
    tile_slacks = read_slacks(Path(result["folder"]))[1]["tile"]
    if not tile_slacks:
        raise CannotRun("the reference session timed no tile view")
    flat = folder / "reference_flat"
    (flat / "func" / corner).mkdir(parents=True)
    lines = [f"{pin} {check} {edge} {show(slack)}" for (pin, check, edge), slack in sorted(tile_slacks.items())]
    (flat / "func" / corner / "pin_slacks.txt").write_text("\n".join(lines) + "\n")
    write_flat_summary(flat, args.tile, args.top, {("func", corner): {
        "folder": str(flat / "func" / corner), "errors": [], "pin_slacks": len(lines)}})
    _, pins = read_liberty(handoff)
    tck_pins = sorted(name for name, pin in pins.items()
                      if any(related == "tck" for checks in pin["checks"].values() for related, _, _ in checks))
    common, edges, _ = handover_constraints(args.constraints, folder / "constraints", tck_pins)
    wrapper_session(libraries, handoff, [common, edges[corner]], folder / "reference_handover" / corner)

    # one pin's rising hold value lowered in a copy of each view
    lenient_views = folder / "lenient_views"
    lenient_views.mkdir()
    lowered_hold(view, lenient_views / view.name, SAMPLE_TILE_PIN, LOWERED)
    lenient_handoff = folder / "lenient_handoff"
    lenient_handoff.mkdir()
    lowered_hold(handoff, lenient_handoff / handoff.name, SAMPLE_BCU_PIN, LOWERED)
    empty = folder / "no_views"
    empty.mkdir()

    script = [sys.executable, str(Path(__file__).resolve()), "--tile", str(args.tile), "--top", str(args.top),
              "--threads", str(args.threads), "--jobs", "1", "--constraints", str(args.constraints),
              "--corners", corner]
    tile_options = ["--parts", "tile", "--modes", "func", "--flat", str(flat), "--handoff", str(args.handoff)]
    bcu_options = ["--parts", "bcu", "--handover-flat", str(folder / "reference_handover"),
                   "--tile-views", str(args.tile_views)]
    tile_row = rf"^tile tile\[\d\]\.u_tile/{re.escape(SAMPLE_TILE_PIN)} hold rise {corner} func .* lenient (\S+)$"
    bcu_row = rf"^bcu {re.escape(SAMPLE_BCU_PIN)} hold rise {corner} .* lenient (\S+)$"
    # name, options, exit code, and the lenient rows expected: pattern and number
    cases = [
        ("missing_view", tile_options + ["--tile-views", str(empty)], 2, r"^view check cannot run: no view of the tile", 0),
        ("tile_views", tile_options + ["--tile-views", str(args.tile_views)], 0, None, 0),
        ("lenient_tile_view", tile_options + ["--tile-views", str(lenient_views)], 1, tile_row, len(tiles)),
        ("handoff", bcu_options + ["--handoff", str(args.handoff)], 0, None, 0),
        ("lenient_handoff", bcu_options + ["--handoff", str(lenient_handoff)], 1, bcu_row, 1),
    ]

    def run_case(name, options):
        command = script + options + ["--out", str(folder / name)]
        with open(folder / f"{name}.log", "w") as writer:
            return subprocess.run(command, stdout=writer, stderr=subprocess.STDOUT, cwd=ROOT).returncode

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = {name: pool.submit(run_case, name, options) for name, options, _, _, _ in cases}
        codes = {name: future.result() for name, future in codes.items()}

    failures = []
    for name, _, expected, pattern, rows in cases:
        log = folder / f"{name}.log"
        summary = folder / name / "summary.txt"
        lines = set(log.read_text().splitlines())
        if summary.is_file():
            lines |= set(summary.read_text().splitlines())
        matched = sorted(line for line in lines if pattern and re.search(pattern, line))
        lenient = [line for line in lines if re.match(r"^(tile|bcu) \S+ (setup|hold) (rise|fall) ", line)]
        moved = [float(re.search(pattern, line).group(1)) for line in matched] if expected == 1 else []
        if codes[name] != expected:
            failures.append(f"{name}: exit {codes[name]} where {expected} is expected, see {log}")
        elif expected == 2 and not matched:
            failures.append(f"{name}: exit 2 without the reason, see {log}")
        elif len(lenient) != rows or len(matched) != (rows if expected != 2 else 1) or \
                any(abs(value - LOWERED) > TOLERANCE for value in moved):
            failures.append(f"{name}: {count(len(lenient), 'lenient row')} where {rows} at the lowered pin, each "
                            f"{LOWERED:.0f} ps, are expected, see {summary}")
        else:
            print(f"{name}: exit {codes[name]} as expected" + (f", {matched[0]}" if matched else ""))
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"self-test of the view check: {count(len(failures), 'failure')}")
        return 1
    print(f"self-test of the view check: pass, {len(cases)} cases")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tile", default="build/signoff/bcu_tile", help="sign-off output folder of bcu_tile")
    parser.add_argument("--top", default="build/signoff/bcu", help="sign-off output folder of bcu")
    parser.add_argument("--tile-views", default="build/tile/views", help="folder of the tile's Liberty views")
    parser.add_argument("--handoff", default="build/handoff/bcu", help="folder of bcu's hand-off Liberty")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--parts", nargs="+", default=["tile", "bcu"], choices=["tile", "bcu"])
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints")
    parser.add_argument("--flat", help="output of an earlier flat_timing.py --pin-slacks on the same inputs")
    parser.add_argument("--handover-flat", help="handover/bcu folder of an earlier run of this check")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--self-test", action="store_true", help="run the bad inputs instead, each of which must fail")
    args = parser.parse_args()
    if shutil.which("sta") is None:
        print("view check cannot run: sta is not on the PATH")
        return 2
    try:
        return self_test(args) if args.self_test else check(args)
    except CannotRun as error:
        print(f"view check cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
