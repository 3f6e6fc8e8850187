"""Slew at every clock-tree pin of one level's final layout, at each corner and mode, against the SDC's clock-path limit.

    python3 scripts/clock_slew.py --level bcu_tile --out build/checks/clock_slew/bcu_tile
    python3 scripts/clock_slew.py --level bcu --views build/tile/views --out build/checks/clock_slew/bcu
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import CannotRun, clock_path_limits, count, level_files, liberty, tile_instances, timer_spef

ROOT = Path(__file__).resolve().parent.parent
SESSION = Path(__file__).resolve().with_suffix(".tcl")

MODES = {"bcu_tile": ("func", "shift"), "bcu": ("func", "mbist", "shift")}
CORNERS = ("SS", "TT", "FF")
TILE_VIEWS = {"SS": "slow", "TT": "typ", "FF": "fast"}
SESSION_MINUTES = 30
WORST_SHOWN = 10


def tile_view(views, corner):
    path = views / f"bcu_tile_{TILE_VIEWS[corner]}.lib"
    if not path.is_file():
        raise CannotRun(f"no Liberty view of bcu_tile at {path}")
    return path


def mode_limit(sdc, extra_sdc):
    limits = clock_path_limits(sdc) + (clock_path_limits(extra_sdc) if extra_sdc else [])
    if not limits:
        raise CannotRun(f"{sdc} and the files it sources set no clock-path slew limit (set_max_transition -clock_path)")
    return min(limits)


# one session for each mode and corner

def run_session(args, mode, corner, inputs):
    folder = args.out / mode / corner
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    sdc = [args.constraints / f"{args.level}_{mode}.sdc"] + ([args.extra_sdc] if args.extra_sdc else [])
    environment = dict(os.environ,
                       SLEW_OUT=str(folder),
                       SLEW_LIBS=" ".join(str(path) for path in inputs["libs"][corner]),
                       SLEW_NETLIST=str(inputs["netlist"]),
                       SLEW_TOP=args.level,
                       SLEW_SPEF=str(inputs["spef"][corner]),
                       SLEW_SDC=" ".join(str(path.resolve()) for path in sdc))
    command = ["sta", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit", str(SESSION)]
    log = folder / "session.log"

    # wait4 gives the session's own peak memory, which the pool's other sessions would blur in getrusage
    start = time.monotonic()
    with open(log, "w") as writer:
        process = subprocess.Popen(command, stdout=writer, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
        timer = threading.Timer(SESSION_MINUTES * 60, process.kill)
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
    process.returncode = os.waitstatus_to_exitcode(status)
    seconds = time.monotonic() - start
    code = "time-out" if seconds >= SESSION_MINUTES * 60 else process.returncode

    result = read_session(folder, log, code)
    result.update(seconds=round(seconds, 1), peak_mib=round(usage.ru_maxrss / 1024))
    return result


def read_session(folder, log, code):
    result = {"folder": str(folder), "errors": [], "pins": []}
    text = log.read_text(errors="replace") if log.is_file() else ""
    if code != 0:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        result["errors"].append(f"sta exit {code}: {errors[-1] if errors else 'see ' + str(log)}")
    spef_warnings = len(re.findall(r"^Warning 16\d\d: .*\.spef line", text, re.M))
    if spef_warnings:
        result["errors"].append(f"{count(spef_warnings, 'SPEF name')} not found in the netlist, see {log}")

    figures = folder / "figures.txt"
    lines = figures.read_text().splitlines() if figures.is_file() else []
    if "done" not in lines:
        result["errors"].append(f"the session did not finish, see {log}")
        return result
    for line in lines:
        words = line.split()
        try:
            if words[0] in ("clock_pins", "unannotated_clock_drivers") and len(words) == 2:
                result[words[0]] = int(words[1])
            elif words != ["done"]:
                raise ValueError
        except (ValueError, IndexError):
            result["errors"].append(f"cannot read '{line}' in {figures}")

    pins = folder / "pins.txt"
    for line in pins.read_text().splitlines() if pins.is_file() else []:
        words = line.split(maxsplit=3)
        try:
            if len(words) != 4 or words[2] not in ("port", "pin"):
                raise ValueError
            result["pins"].append({"slew": float(words[0]), "clocks": words[1], "kind": words[2], "name": words[3]})
        except ValueError:
            result["errors"].append(f"cannot read '{line}' in {pins}")
    for key in ("clock_pins", "unannotated_clock_drivers"):
        if key not in result:
            result["errors"].append(f"{figures} has no {key}")
    if result.get("clock_pins") != len(result["pins"]):
        result["errors"].append(f"{pins} holds {len(result['pins'])} pins, the session wrote {result.get('clock_pins')}")
    return result


def judge(mode, corner, result, limit, tiles):
    """The reasons the session can't be judged, and the pins over the limit."""
    where = f"{mode} {corner}"
    problems = [f"{where}: {error}" for error in result["errors"]]
    if problems:
        return problems, []
    pins = [entry for entry in result["pins"] if entry["kind"] == "pin"]
    if not pins:
        problems.append(f"{where}: no clock reaches a pin")
    if not any(entry["kind"] == "port" for entry in result["pins"]):
        problems.append(f"{where}: no clock enters at a port")
    if result["unannotated_clock_drivers"]:
        problems.append(f"{where}: {count(result['unannotated_clock_drivers'], 'clock driver')} without parasitics, "
                        f"see {result['folder']}/annotation.rpt")
    names = {entry["name"] for entry in pins}
    missing = [tile for tile in tiles if f"{tile}/clk" not in names]
    if missing:
        problems.append(f"{where}: no clock reaches the clk pin of {', '.join(missing)}")
    over = sorted((entry for entry in result["pins"] if entry["slew"] > limit), key=lambda entry: -entry["slew"])
    return problems, over


def check(args):
    for stale in ("summary.txt", "summary.json"):
        (args.out / stale).unlink(missing_ok=True)

    # limits and inputs
    limits = {}
    for mode in args.modes:
        sdc = args.constraints / f"{args.level}_{mode}.sdc"
        if not sdc.is_file():
            raise CannotRun(f"no constraints at {sdc}")
        limits[mode] = mode_limit(sdc, args.extra_sdc)
    netlist, parasitics = level_files(args.signoff, args.corners)
    inputs = {"netlist": netlist,
              "spef": {corner: timer_spef(spef, args.out / "parasitics" / f"{args.level}_{corner}.spef")
                       for corner, spef in parasitics.items()},
              "libs": {corner: liberty(corner, args.out / "liberty") for corner in args.corners}}
    tiles = []
    if args.level == "bcu":
        tiles = tile_instances(netlist)
        for corner in args.corners:
            inputs["libs"][corner].append(tile_view(args.views, corner))

    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    print(f"clock slew of {args.level}: {count(len(sessions), 'session')}, {args.jobs} at a time")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run_session, args, *key, inputs) for key in sessions}
        results = {key: future.result() for key, future in futures.items()}

    # summary
    rows = [f"{'mode':<6} {'corner':<6} {'limit':>6} {'pins':>6} {'worst':>7} {'over':>5} {'seconds':>8} {'MiB':>6}  worst pin"]
    problems, misses, listing = [], [], []
    for (mode, corner), result in results.items():
        limit = limits[mode][0]
        cannot, over = judge(mode, corner, result, limit, tiles)
        problems += cannot
        usage = f"{result.get('seconds', 0):>8.0f} {result.get('peak_mib', 0):>6}"
        if cannot:
            rows.append(f"{mode:<6} {corner:<6} {limit:>6.1f} {'-':>6} {'-':>7} {'-':>5} {usage}  cannot run")
            continue
        worst = max(result["pins"], key=lambda entry: entry["slew"])
        rows.append(f"{mode:<6} {corner:<6} {limit:>6.1f} {len(result['pins']):>6} {worst['slew']:>7.1f} "
                    f"{len(over):>5} {usage}  {worst['name']}")
        if over:
            misses.append(f"{mode} {corner}: {count(len(over), 'clock pin')} over the {limit:.1f} ps limit "
                          f"of {limits[mode][2]}, worst {over[0]['slew']:.1f} ps at {over[0]['name']}")
        listing += [f"{mode:<6} {corner:<3} {entry['slew']:7.1f} ps  {entry['kind']:<4} {entry['clocks']:<8} {entry['name']}"
                    for entry in over]

    closing = [""] + [f"CANNOT RUN  {problem}" for problem in problems] + [f"FAIL  {miss}" for miss in misses]
    verdict = "cannot run" if problems else "fail" if misses else "pass"
    closing.append(f"clock slew of {args.level}: {verdict}")
    shown = []
    for (mode, corner), result in results.items():
        if result["errors"] or not result["pins"]:
            continue
        shown += [""] + [f"{mode:<6} {corner:<3} {entry['slew']:7.1f} ps  {entry['name']}"
                         for entry in sorted(result["pins"], key=lambda entry: -entry["slew"])[:WORST_SHOWN]]
    print("\n".join(rows + closing))

    args.out.mkdir(parents=True, exist_ok=True)
    heading = ["", "pins over the limit"] if listing else []
    (args.out / "summary.txt").write_text("\n".join(rows + ["", f"{WORST_SHOWN} worst pins"] + shown + heading + listing
                                                    + closing) + "\n")
    summary = {"verdict": verdict, "problems": problems, "misses": misses,
               "inputs": {"level": args.level, "signoff": str(args.signoff), "constraints": str(args.constraints),
                          "views": str(args.views) if tiles else None, "modes": list(args.modes),
                          "corners": list(args.corners), "extra_sdc": str(args.extra_sdc) if args.extra_sdc else None},
               "limits_ps": {mode: {"limit": limit, "objects": objects, "place": place}
                             for mode, (limit, objects, place) in limits.items()},
               "sessions": [{"mode": mode, "corner": corner, "folder": result["folder"], "errors": result["errors"],
                             "seconds": result.get("seconds"), "peak_mib": result.get("peak_mib"),
                             "clock_pins": len(result["pins"]),
                             "worst": max(result["pins"], key=lambda entry: entry["slew"], default=None),
                             "over": [entry for entry in result["pins"] if entry["slew"] > limits[mode][0]]}
                            for (mode, corner), result in results.items()]}
    (args.out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"every pin over the limit in {args.out / 'summary.txt'}")
    return 2 if problems else 1 if misses else 0


# bad inputs, each of which must fail

def self_test(args):
    folder = args.out
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    mode = args.modes[0]
    script = [sys.executable, str(Path(__file__).resolve()), "--level", args.level, "--views", str(args.views),
              "--modes", mode, "--corners", "SS", "--jobs", "1", "--threads", str(args.threads)]

    # a limit that every clock pin is over
    tight = folder / "tight_limit.sdc"
    tight.write_text("set_max_transition -clock_path 5 [all_clocks]\n")

    # a layout without parasitics
    bare = folder / "bare_layout"
    (bare / "layout").mkdir(parents=True)
    shutil.copy(args.signoff / "layout" / "final.v", bare / "layout" / "final.v")

    # constraints without a clock-path limit
    unlimited = folder / "constraints"
    shutil.copytree(args.constraints, unlimited)
    removed = 0
    for path in sorted(unlimited.glob("*.*")):
        lines = path.read_text().splitlines(keepends=True)
        kept = [line for line in lines if not re.match(r"\s*set_max_transition\s.*-clock_path", line)]
        removed += len(lines) - len(kept)
        path.write_text("".join(kept))
    if not removed:
        raise CannotRun(f"{args.constraints} sets no clock-path limit to remove")

    cases = [
        ("tight_limit", ["--signoff", str(args.signoff), "--extra-sdc", str(tight)], 1,
         rf"FAIL  {mode} SS: \d+ clock pins? over the 5\.0 ps limit"),
        ("no_parasitics", ["--signoff", str(bare)], 2, r"cannot run: no parasitics at"),
        ("no_limit", ["--signoff", str(args.signoff), "--constraints", str(unlimited)], 2,
         r"cannot run: .* set no clock-path slew limit"),
    ]
    failures = []
    for name, options, expected_code, expected in cases:
        log = folder / f"{name}.log"
        with open(log, "w") as writer:
            code = subprocess.run(script + options + ["--out", str(folder / name)], stdout=writer,
                                  stderr=subprocess.STDOUT, cwd=ROOT).returncode
        lines = [line for line in log.read_text().splitlines() if re.search(expected, line)]
        if code == expected_code and lines:
            print(f"{name}: fails as expected (exit {code}), {lines[0].strip()}")
        else:
            failures.append(name)
            print(f"{name}: expected exit {expected_code} and a line matching '{expected}', got exit {code}, see {log}")
    if failures:
        print(f"self-test of clock slew: {count(len(failures), 'failure')}: {', '.join(failures)}")
        return 1
    print(f"self-test of clock slew: pass, {len(cases)} bad inputs caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=sorted(MODES))
    parser.add_argument("--signoff", type=Path, help="sign-off output folder of the level (build/signoff/LEVEL)")
    parser.add_argument("--views", type=Path, default=Path("build/tile/views"), help="bcu_tile's Liberty views, for bcu")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", choices=MODES["bcu"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints")
    parser.add_argument("--extra-sdc", type=Path, help=argparse.SUPPRESS)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--self-test", action="store_true", help="run the bad inputs instead, each of which must fail")
    args = parser.parse_args()
    args.signoff = (args.signoff or Path("build/signoff") / args.level).resolve()
    for name in ("views", "out", "constraints", "extra_sdc"):
        if getattr(args, name):
            setattr(args, name, getattr(args, name).resolve())
    args.modes = args.modes or list(MODES[args.level])
    if not set(args.modes) <= set(MODES[args.level]):
        parser.error(f"{args.level} has the modes {' '.join(MODES[args.level])}")
    if shutil.which("sta") is None:
        print(f"clock slew of {args.level} cannot run: sta is not on the PATH")
        return 2
    try:
        return self_test(args) if args.self_test else check(args)
    except (CannotRun, OSError) as error:
        print(f"clock slew of {args.level} cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
