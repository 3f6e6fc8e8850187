"""Flat timing of bcu with its eight bcu_tile instances, from sign-off's final netlists and parasitics.

    python3 scripts/flat_timing.py --tile build/signoff/bcu_tile --top build/signoff/bcu --out build/checks/flat
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = Path(__file__).resolve().with_suffix(".tcl")

# clock skew limits of the specification, in ps
FLAT_SKEW = 100.0
TILE_SKEW = 80.0

TOP = "bcu"
TILE = "bcu_tile"
TILES = 8
MODES = ("func", "mbist", "shift")
CORNERS = ("SS", "FF")
ALL_CORNERS = ("SS", "TT", "FF")

STANDARD_CELL = r"_ASAP7_75t_(R|L|SL|SRAM)$"
CELL_LIBRARIES = ("AO_{}_211120.lib.gz", "INVBUF_{}_220122.lib.gz", "OA_{}_211120.lib.gz", "SEQ_{}_220123.lib",
                  "SIMPLE_{}_211120.lib.gz")
THRESHOLDS = ("LVT", "RVT", "SLVT")
SRAMS = ("fakeram_256x128", "fakeram7_256x32", "fakeram7_256x256")

# a clock gate held open (SE at 1 in shift mode) passes no rising edge in OpenSTA, because the condition of its
# falling-only arc then disables the default arc; the run-time copy of the library drops that condition
HELD_GATE = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')

PATHS_SHOWN = 50
# the checks whose slack through each tile pin every corner gives (--pin-slacks)
PIN_CHECKS = {"SS": "setup hold", "TT": "setup hold", "FF": "setup hold"}
SESSION_HOURS = 3


class CannotRun(Exception):
    pass


def count(number, noun, plural=None):
    return f"{number} {noun}" if number == 1 else f"{number} {plural or noun + 's'}"


# constraints

def sdc_files(sdc):
    """The SDC and the files that it sources, in order."""
    found = [sdc]
    for line in sdc.read_text().splitlines():
        match = re.match(r"\s*source\s+(.*)", line)
        if not match:
            continue
        names = re.findall(r"[\w./-]+\.(?:tcl|sdc)", match.group(1))
        if not names:
            raise CannotRun(f"{sdc}: cannot read the sourced file in '{line.strip()}'")
        path = Path(names[-1])
        if not path.is_absolute():
            path = sdc.parent / path.name
        if path.resolve() == Path("/opt/signoff/sdc.tcl"):
            continue
        if not path.is_file():
            raise CannotRun(f"{sdc} sources {path}, which does not exist")
        found += sdc_files(path)
    return found


def clock_path_limits(sdc):
    """Every set_max_transition -clock_path in the SDC and the files it sources: (ps, objects, place)."""
    limits = []
    for path in sdc_files(sdc):
        for number, line in enumerate(path.read_text().splitlines(), 1):
            code = line.split("#", 1)[0]
            if "set_max_transition" not in code:
                continue
            words = code.split()
            place = f"{path}:{number}"
            values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
            if words[0] != "set_max_transition" or len(values) != 1:
                raise CannotRun(f"{place}: cannot read '{line.strip()}'")
            if "-clock_path" in words:
                limits.append((float(values[0]), " ".join(words[words.index(values[0]) + 1:]), place))
    return limits


# inputs

def level_files(folder, corners):
    netlist = folder / "layout" / "final.v"
    if not netlist.is_file():
        raise CannotRun(f"no final netlist at {netlist}; run signoff on that level first")
    parasitics = {}
    for corner in corners:
        spef = folder / "parasitics" / f"{corner}.spef"
        if not spef.is_file():
            raise CannotRun(f"no parasitics at {spef}; every corner needs that level's extracted SPEF")
        parasitics[corner] = spef
    return netlist, parasitics


def tile_instances(netlist):
    names = re.findall(rf"^\s*{TILE}\s+(\\\S+|[\w$]+)\s*\(", netlist.read_text(), re.M)
    names = [name.lstrip("\\") for name in names]
    if len(names) != TILES:
        raise CannotRun(f"{netlist} holds {count(len(names), TILE + ' instance')}, the design has {TILES}")
    return names


def divider_of(spef):
    with open(spef, errors="replace") as reader:
        for number, line in enumerate(reader):
            if line.startswith("*DIVIDER"):
                return line.split()[1]
            if number > 200:
                break
    raise CannotRun(f"{spef} has no *DIVIDER line in its header")


def timer_spef(spef, copy):
    """The SPEF itself, or a copy whose names the timer can find.

    A flat layout keeps '/' inside its names, and sign-off then writes '|' as the divider. The verilog reader stores such
    a name with the slash escaped, so the copy escapes every slash and goes back to '/' as the divider."""
    divider = divider_of(spef)
    if divider == "/":
        return spef
    if copy.is_file() and copy.stat().st_mtime > spef.stat().st_mtime:
        return copy
    copy.parent.mkdir(parents=True, exist_ok=True)
    body = False
    with open(spef, errors="replace") as reader, open(copy.with_suffix(".part"), "w") as writer:
        for line in reader:
            if not body:
                if line.startswith("*DIVIDER"):
                    line = "*DIVIDER /\n"
                body = line.startswith(("*NAME_MAP", "*PORTS", "*D_NET"))
            if body:
                line = re.sub(r"(?<!\\)/", r"\\/", line)
                line = re.sub(rf"(?<!\\){re.escape(divider)}", "/", line)
            writer.write(line)
    copy.with_suffix(".part").rename(copy)
    return copy


def liberty(corner, folder):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    mended = 0
    for threshold in THRESHOLDS:
        for name in CELL_LIBRARIES:
            path = platform / f"asap7sc7p5t_{name.format(f'{threshold}_{corner}_nldm')}"
            if not path.is_file():
                raise CannotRun(f"no library {path}")
            if name.startswith("SEQ"):
                text, changed = HELD_GATE.subn(r"\1", path.read_text(errors="replace"))
                if changed:
                    path = folder / path.name
                    path.parent.mkdir(parents=True, exist_ok=True)
                    path.write_text(text)
                    mended += changed
            files.append(path)
    for sram in SRAMS:
        path = platform / f"{sram}.lib"
        if not path.is_file():
            raise CannotRun(f"no Liberty view of {sram} at {path}")
        files.append(path)
    if not mended:
        raise CannotRun(f"the clock gate's conditional arc was not found in the {corner} libraries")
    return files


# one session for each mode and corner

def run_session(args, mode, corner, inputs):
    folder = args.out / mode / corner
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    sdc = [args.constraints / f"bcu_{mode}.sdc"] + ([args.extra_sdc] if args.extra_sdc else [])
    parasitics = ["", str(inputs["top_spef"][corner])]
    for tile in inputs["tiles"]:
        parasitics += [tile, str(inputs["tile_spef"][corner])]
    environment = dict(os.environ,
                       FLAT_OUT=str(folder),
                       FLAT_LIBS=" ".join(str(path) for path in inputs["libs"][corner]),
                       FLAT_NETLISTS=" ".join(str(path) for path in inputs["netlists"]),
                       FLAT_TOP=TOP,
                       FLAT_TILES=" ".join("{" + tile + "}" for tile in inputs["tiles"]),
                       FLAT_PARASITICS=" ".join("{" + item + "}" for item in parasitics),
                       FLAT_SDC=" ".join(str(path.resolve()) for path in sdc),
                       FLAT_CELLS=STANDARD_CELL,
                       FLAT_PATHS=str(PATHS_SHOWN),
                       FLAT_PIN_SLACKS="1" if args.pin_slacks else "0",
                       FLAT_PIN_CHECKS=PIN_CHECKS[corner])
    command = ["sta", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit", str(SESSION)]
    log = folder / "session.log"
    try:
        with open(log, "w") as writer:
            run = subprocess.run(command, stdout=writer, stderr=subprocess.STDOUT, env=environment,
                                 timeout=SESSION_HOURS * 3600, cwd=ROOT)
        code = run.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    return read_session(folder, log, code)


def read_session(folder, log, code):
    result = {"folder": str(folder), "errors": [], "skew": [], "clock_slew": [], "paths": [], "budget_references": {}}
    text = log.read_text(errors="replace") if log.is_file() else ""
    if code != 0:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        result["errors"].append(f"sta exit {code}: {errors[-1] if errors else 'see ' + str(log)}")
    result["spef_warnings"] = len(re.findall(r"^Warning 16\d\d: .*\.spef line", text, re.M))

    figures = folder / "figures.txt"
    lines = figures.read_text().splitlines() if figures.is_file() else []
    if "done" not in lines:
        result["errors"].append(f"the session did not finish, see {log}")
        return result
    for line in lines:
        words = line.split()
        key = words[0]
        try:
            if key in ("setup_wns", "hold_wns"):
                result[key] = None if words[1] == "none" else float(words[1])
            elif key in ("setup_tns", "hold_tns"):
                result[key] = float(words[1])
            elif key in ("registers_without_edge", "registers_ideal", "registers_unclocked", "clock_network_pins",
                         "unannotated_loads"):
                result[key] = int(words[1])
            elif key == "skew":
                clock, group, skew, registers, early, late = words[1:7]
                result["skew"].append({"clock": clock, "group": group, "skew": float(skew),
                                       "registers": int(registers), "early": float(early), "late": float(late)})
            elif key == "clock_slew":
                clock, region, slew, pin = words[1:5]
                result["clock_slew"].append({"clock": clock, "region": region, "slew": float(slew), "pin": pin})
            elif key in ("pin_slacks", "output_pin_slacks"):
                result[key] = int(words[1])
            elif key == "budget_reference":
                result["budget_references"][words[1]] = words[2]
            elif key in ("setup_path", "hold_path"):
                region, slack, start_region, start, end = words[1:6]
                result["paths"].append({"check": key[:-5], "region": region, "slack": float(slack),
                                        "from": start_region, "startpoint": start, "endpoint": end})
            elif key != "done":
                raise ValueError("unknown figure")
        except (ValueError, IndexError):
            result["errors"].append(f"cannot read '{line}' in {figures}")

    annotation = folder / "annotation.rpt"
    text = annotation.read_text(errors="replace") if annotation.is_file() else ""
    found = re.search(r"^Found (\d+) unannotated drivers\.", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers\.", text, re.M)
    if not found or not partial:
        result["errors"].append(f"cannot read the annotation counts in {annotation}")
    else:
        result["unannotated"] = int(found.group(1))
        result["partially_unannotated"] = int(partial.group(1))
    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "registers_without_edge", "registers_ideal",
                "registers_unclocked", "clock_network_pins", "unannotated_loads"):
        if key not in result:
            result["errors"].append(f"{figures} has no {key}")
    return result


def judge(mode, corner, result, slew_limit=None):
    misses = [f"{mode} {corner}: {error}" for error in result["errors"]]
    if misses:
        return misses
    for check in ("setup", "hold"):
        worst = result[f"{check}_wns"]
        if worst is None:
            misses.append(f"{mode} {corner}: no {check} path is constrained")
        elif worst < 0:
            misses.append(f"{mode} {corner}: {check} WNS {worst:.1f} ps, TNS {result[check + '_tns']:.1f} ps")
    if result["unannotated_loads"] or result["partially_unannotated"]:
        misses.append(f"{mode} {corner}: {result['unannotated_loads']} loaded nets without parasitics and "
                      f"{result['partially_unannotated']} partly annotated, see {result['folder']}/annotation.rpt")
    if result["spef_warnings"]:
        misses.append(f"{mode} {corner}: {result['spef_warnings']} SPEF names not found in the netlist")
    if result["registers_without_edge"]:
        misses.append(f"{mode} {corner}: {result['registers_without_edge']} registers with no clock-to-output arc")
    if result["registers_ideal"]:
        misses.append(f"{mode} {corner}: an ideal clock reaches {count(result['registers_ideal'], 'register')}")
    if not result["skew"]:
        misses.append(f"{mode} {corner}: no clock reaches a register")
    for entry in result["skew"]:
        limit = FLAT_SKEW if entry["group"] in ("flat", "top") else TILE_SKEW
        if entry["skew"] > limit:
            misses.append(f"{mode} {corner}: {entry['clock']} skew {entry['skew']:.1f} ps over {limit:.0f} ps "
                          f"in {entry['group']}")
    if slew_limit is not None:
        limit, _, place = slew_limit
        if not result["clock_slew"]:
            misses.append(f"{mode} {corner}: no clock slew was read")
        for entry in result["clock_slew"]:
            if entry["slew"] > limit:
                misses.append(f"{mode} {corner}: {entry['clock']} clock slew {entry['slew']:.1f} ps over {limit:g} ps "
                              f"({place}) in {entry['region']} at {entry['pin']}")
    return misses


def table(results):
    rows = [f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'TNS':>10} {'hold WNS':>9} {'TNS':>9} "
            f"{'skew flat':>9} {'tile max':>9} {'clock slew':>10}"]

    def number(value):
        return "-" if value is None else f"{value:.1f}"

    for (mode, corner), result in results.items():
        if result["errors"]:
            rows.append(f"{mode:<6} {corner:<6} cannot run: {result['errors'][0]}")
            continue
        clocked = [entry for entry in result["skew"] if entry["clock"] == "clk"]
        flat = max((entry["skew"] for entry in clocked if entry["group"] == "flat"), default=None)
        tile = max((entry["skew"] for entry in clocked if entry["group"] not in ("flat", "top")), default=None)
        slew = max((entry["slew"] for entry in result["clock_slew"]), default=None)
        rows.append(f"{mode:<6} {corner:<6} {number(result['setup_wns']):>10} {number(result['setup_tns']):>10} "
                    f"{number(result['hold_wns']):>9} {number(result['hold_tns']):>9} "
                    f"{number(flat):>9} {number(tile):>9} {number(slew):>10}")
    return rows


def check(args):
    for stale in ("summary.txt", "summary.json", "pin_slacks.txt"):
        (args.out / stale).unlink(missing_ok=True)
    tile_folder, top_folder = Path(args.tile), Path(args.top)
    constraints = [args.constraints / f"bcu_{mode}.sdc" for mode in args.modes]
    for sdc in constraints:
        if not sdc.is_file():
            raise CannotRun(f"no constraints at {sdc}")
    corners = list(args.corners)
    limited = [limit for sdc in sorted(args.constraints.glob("*.sdc")) for limit in clock_path_limits(sdc)]
    if limited and not args.corners_given:
        corners = list(ALL_CORNERS)
        print(f"{limited[0][2]} limits the clock-path slew, so every corner is timed: {' '.join(corners)}")

    slew_limits = {}
    for mode, sdc in zip(args.modes, constraints):
        mode_limits = clock_path_limits(sdc) + (clock_path_limits(args.extra_sdc) if args.extra_sdc else [])
        slew_limits[mode] = min(mode_limits, default=None)

    tile_netlist, tile_spef = level_files(tile_folder, corners)
    top_netlist, top_spef = level_files(top_folder, corners)
    inputs = {"netlists": [tile_netlist, top_netlist], "tiles": tile_instances(top_netlist),
              "tile_spef": {corner: timer_spef(spef, args.out / "parasitics" / f"{TILE}_{corner}.spef")
                            for corner, spef in tile_spef.items()},
              "top_spef": {corner: timer_spef(spef, args.out / "parasitics" / f"{TOP}_{corner}.spef")
                           for corner, spef in top_spef.items()},
              "libs": {corner: liberty(corner, args.out / "liberty") for corner in corners}}

    sessions = [(mode, corner) for mode in args.modes for corner in corners]
    print(f"flat timing of {TOP} with {count(len(inputs['tiles']), TILE)}: {count(len(sessions), 'session')}, "
          f"{args.jobs} at a time")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run_session, args, *key, inputs) for key in sessions}
        results = {key: future.result() for key, future in futures.items()}

    misses = []
    for (mode, corner), result in results.items():
        misses += judge(mode, corner, result, slew_limits[mode])
    rows = table(results)
    rows.append("")
    for (mode, corner), result in results.items():
        for entry in result.get("skew", []):
            rows.append(f"{mode:<6} {corner:<3} {entry['clock']:<4} skew {entry['skew']:6.1f} ps in {entry['group']:<16} "
                        f"({entry['registers']} registers, {entry['early']:.1f} to {entry['late']:.1f} ps)")
        for clock, pin in result.get("budget_references", {}).items():
            rows.append(f"{mode:<6} {corner:<3} {clock:<4} port budgets count from {pin}")
        if result.get("registers_unclocked"):
            rows.append(f"{mode:<6} {corner:<3} no clock reaches {count(result['registers_unclocked'], 'register')}, "
                        f"see {result['folder']}/unclocked.rpt")
    rows.append("")
    for (mode, corner), result in results.items():
        for path in result.get("paths", []):
            rows.append(f"{mode:<6} {corner:<3} worst {path['check']:<5} {path['slack']:8.1f} ps into {path['region']:<16} "
                        f"from {path['from']}: {path['startpoint']} -> {path['endpoint']}")
    closing = [""] + [f"FAIL  {miss}" for miss in misses]
    closing.append(f"flat timing: {'pass' if not misses else count(len(misses), 'miss', 'misses')}")
    print("\n".join(table(results) + closing))
    print(f"skew of every tile and worst paths in {args.out / 'summary.txt'}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "summary.txt").write_text("\n".join(rows + closing) + "\n")
    summary = {"verdict": "pass" if not misses else "fail", "misses": misses,
               "limits_ps": {"flat_skew": FLAT_SKEW, "tile_skew": TILE_SKEW,
                             "clock_path": {mode: None if limit is None else limit[0] for mode, limit in slew_limits.items()}},
               "inputs": {"tile": str(tile_folder), "top": str(top_folder), "corners": corners, "modes": list(args.modes),
                          "extra_sdc": str(args.extra_sdc) if args.extra_sdc else None},
               "sessions": [dict(result, mode=mode, corner=corner) for (mode, corner), result in results.items()]}
    (args.out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    if args.pin_slacks:
        merge_pin_slacks(args, results)
    return 1 if misses else 0


def merge_pin_slacks(args, results):
    """The worst slack over the modes through each tile input and output pin, by check, data edge at the pin
    and corner, in pin_slacks.txt: 'pin check edge corner slack' in ps, 'none' where no constrained path
    passes."""
    merged = {}
    for (mode, corner), result in results.items():
        path = Path(result["folder"]) / "pin_slacks.txt"
        if result["errors"] or not path.is_file():
            raise CannotRun(f"no pin slacks from the {mode} {corner} session ({path})")
        lines = path.read_text().splitlines()
        if len(lines) != result.get("pin_slacks", -1) or not lines:
            raise CannotRun(f"{path} holds {len(lines)} lines, the session wrote {result.get('pin_slacks')}")
        if not result.get("output_pin_slacks"):
            raise CannotRun(f"{path} holds no slack through a tile output pin")
        for line in lines:
            words = line.split()
            if len(words) != 4 or words[1] not in ("setup", "hold") or words[2] not in ("rise", "fall"):
                raise CannotRun(f"cannot read '{line}' in {path}")
            try:
                slack = None if words[3] == "none" else float(words[3])
            except ValueError:
                raise CannotRun(f"cannot read '{line}' in {path}")
            key = (words[0], words[1], words[2], corner)
            if key not in merged or (slack is not None and (merged[key] is None or slack < merged[key])):
                merged[key] = slack
    rows = [f"{pin} {check} {edge} {corner} {'none' if slack is None else f'{slack:.1f}'}"
            for (pin, check, edge, corner), slack in sorted(merged.items())]
    (args.out / "pin_slacks.txt").write_text("\n".join(rows) + "\n")
    print(f"pin slacks of {count(len({key[0] for key in merged}), 'tile pin')} in {args.out / 'pin_slacks.txt'}")


# bad inputs, each of which must fail

def self_test(args):
    folder = args.out
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    script = [sys.executable, str(Path(__file__).resolve()), "--tile", str(args.tile), "--jobs", "1",
              "--threads", str(args.threads), "--modes", "func", "--corners", "SS"]

    # a top level without parasitics
    bare = folder / "bare_top"
    (bare / "layout").mkdir(parents=True)
    shutil.copy(Path(args.top) / "layout" / "final.v", bare / "layout" / "final.v")

    # the core clock at 400 ps
    fast = folder / "constraints"
    shutil.copytree(args.constraints, fast)
    text = (fast / "bcu_func.sdc").read_text()
    text, changed = re.subn(r"^set core_period \S+", "set core_period 400", text, flags=re.M)
    if not changed:
        raise CannotRun("bcu_func.sdc does not set core_period")
    (fast / "bcu_func.sdc").write_text(text)

    # one register of the fourth tile clocked 1 ns late, by a delay on its clock wire
    late = folder / "late_register.sdc"
    late.write_text("foreach pin [all_registers -clock_pins] {\n"
                    "  if {[string first {tile[3].u_tile/} [get_full_name $pin]] != 0} continue\n"
                    "  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter {direction == output}]\n"
                    "  if {[llength $driver] != 1} continue\n"
                    "  set_assigned_delay -net -from $driver -to $pin 1000\n"
                    "  break\n"
                    "}\n")

    # a clock-path limit below the slew of every clock pin
    tight = folder / "tight_clock_limit.sdc"
    tight.write_text("set_max_transition -clock_path 5 [all_clocks]\n")

    def session(name):
        path = folder / name / "summary.json"
        sessions = json.loads(path.read_text())["sessions"] if path.is_file() else []
        return sessions[0] if sessions and not sessions[0]["errors"] else None

    def tile_skew(result, tile):
        return max(entry["skew"] for entry in result["skew"] if entry["group"] == tile)

    # each bad input must fail, and its figure must move away from the good run's by what was broken
    cases = [
        ("no_parasitics", ["--top", str(bare)], r"cannot run: no parasitics at", None),
        ("short_period", ["--top", str(args.top), "--constraints", str(fast)], r"FAIL  func SS: setup WNS -",
         lambda good, bad: bad["setup_wns"] < good["setup_wns"] - 300),
        ("late_register", ["--top", str(args.top), "--extra-sdc", str(late)], r"FAIL  func SS: clk skew .* in tile\[3\]\.u_tile",
         lambda good, bad: tile_skew(bad, "tile[3].u_tile") > tile_skew(good, "tile[3].u_tile") + 400),
        ("tight_clock_limit", ["--top", str(args.top), "--extra-sdc", str(tight)], r"FAIL  func SS: clk clock slew .* over 5 ps",
         None),
    ]

    def run_case(name, options):
        command = script + options + ["--out", str(folder / name)]
        with open(folder / f"{name}.log", "w") as writer:
            return subprocess.run(command, stdout=writer, stderr=subprocess.STDOUT, cwd=ROOT).returncode

    runs = [("good", ["--top", str(args.top)])] + [(name, options) for name, options, _, _ in cases]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = {name: pool.submit(run_case, name, options) for name, options in runs}
        codes = {name: future.result() for name, future in codes.items()}

    good = session("good")
    print(f"good inputs: exit {codes['good']}" + ("" if good else ", and no figures to compare with"))
    failures = []
    for name, _, expected, moved in cases:
        output = (folder / f"{name}.log").read_text()
        lines = [line for line in output.splitlines() if re.search(expected, line)]
        bad = session(name)
        if codes[name] != 0 and lines and (moved is None or (good and bad and moved(good, bad))):
            print(f"{name}: fails as expected, {lines[0].strip()}")
        else:
            failures.append(name)
            print(f"{name}: expected a failure matching '{expected}' apart from the good run, got exit {codes[name]}, "
                  f"see {folder / (name + '.log')}")
    if failures:
        print(f"self-test of flat timing: {count(len(failures), 'failure')}: {', '.join(failures)}")
        return 1
    print(f"self-test of flat timing: pass, {len(cases)} bad inputs caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tile", default="build/signoff/bcu_tile", help="sign-off output folder of bcu_tile")
    parser.add_argument("--top", default="build/signoff/bcu", help="sign-off output folder of bcu")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", choices=ALL_CORNERS)
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints")
    parser.add_argument("--extra-sdc", type=Path, help=argparse.SUPPRESS)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--self-test", action="store_true", help="run the bad inputs instead, each of which must fail")
    parser.add_argument("--pin-slacks", action="store_true",
                        help="also write the worst slack through each tile pin (pin_slacks.txt), for the ECO")
    args = parser.parse_args()
    args.corners_given = args.corners is not None
    args.corners = args.corners or list(CORNERS)
    if shutil.which("sta") is None:
        print("flat timing cannot run: sta is not on the PATH")
        return 2
    try:
        return self_test(args) if args.self_test else check(args)
    except CannotRun as error:
        print(f"flat timing cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
