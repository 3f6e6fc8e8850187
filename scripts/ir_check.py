#!/usr/bin/env python3
import argparse
import re
import shutil
import struct
import sys
import zlib
from pathlib import Path

SUPPLY = 0.7
RAILS = ("VDD", "VSS")
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# static drop is linear in current, so the drop at the virus power is scaled to 1.25 times that power
SCALE = 1.25
LIMIT_PCT = 3.0
MIN_ACTIVITY_PCT = 95.0

# each level's share of the limit at 1.25 times, which also sets its maps' colour scale
SHARE_PCT = {"tile": 0.625, "top": 2.375}
BIN_UM = {"tile": 1.0, "top": 2.0}
ZOOM = {"tile": 4, "top": 2}


class CheckError(Exception):
    pass


def read_power(folder):
    path = folder / "power.txt"
    if not path.exists():
        raise CheckError(f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (-?[0-9.eE+-]+)", line)
        if not match:
            raise CheckError(f"{path}: unparsed line '{line}'")
        values[match.group(1)] = float(match.group(2))
    for key in ("cells_w", "liberty_macros_w", "macros_w", "total_w", "activity_nets_pct", "activity_cycles",
                "supply_pins_joined"):
        if key not in values:
            raise CheckError(f"{path}: {key} missing")
    if values["total_w"] <= 0.0:
        raise CheckError(f"{path}: no power")
    if values["activity_nets_pct"] < MIN_ACTIVITY_PCT:
        raise CheckError(f"{path}: activity on {values['activity_nets_pct']:.1f}% of the nets, "
                         f"at least {MIN_ACTIVITY_PCT:.0f}% needed")
    return values


def read_drops(folder, rail):
    path = folder / f"{rail}.voltage.csv"
    if not path.exists():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != HEADER:
        raise CheckError(f"{path}: not a voltage file")
    points = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.rsplit(",", 5)
        try:
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: unparsed line '{line}'") from None
        drop = SUPPLY - volts if rail == "VDD" else volts
        if not -1e-6 <= drop <= SUPPLY:
            raise CheckError(f"{path}:{number}: {volts} V is not a voltage of {rail}")
        points.append((x, y, drop * SCALE, fields[0]))
    if not points:
        raise CheckError(f"{path}: no instance")
    return points


def worst(points):
    return max(points, key=lambda point: point[2])


# pictures: a map of the worst drop in each bin, a colour bar and one line of text
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "-": "000000111000000",
    " ": "000000000000000", "%": "101001010100101", "V": "101101101101010", "D": "110101101101110",
    "S": "111100111001111", "m": "000110111101101", "t": "010111010010011", "o": "000111101101111",
    "a": "000011101101011", "x": "000101010101101", "i": "010000010010010", "l": "010010010010011",
    "e": "000111111100111", "p": "000111101111100",
}


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = ((0.0, (20, 30, 160)), (0.25, (0, 150, 255)), (0.5, (40, 200, 60)), (0.75, (250, 220, 0)),
             (1.0, (230, 20, 20)))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (max(fraction, 0.0) - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def draw_text(canvas, left, top, text, size=2):
    for index, char in enumerate(text):
        glyph = GLYPHS.get(char, GLYPHS[" "])
        for bit, on in enumerate(glyph):
            if on == "1":
                for dy in range(size):
                    for dx in range(size):
                        row = top + (bit // 3) * size + dy
                        column = left + (index * 4 + bit % 3) * size + dx
                        if 0 <= row < len(canvas) and 0 <= column < len(canvas[0]):
                            canvas[row][column] = (255, 255, 255)


def write_png(path, canvas):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in canvas)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", len(canvas[0]), len(canvas), 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def read_macros(folder):
    path = folder / "macros.txt"
    if not path.exists():
        raise CheckError(f"{path} is missing")
    boxes = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{path}: unparsed line '{line}'")
        boxes[fields[0]] = tuple(float(value) for value in fields[1:])
    return boxes


def draw_map(path, level, rail, points, boxes):
    bin_um = BIN_UM[level]
    zoom = ZOOM[level]
    scale_mv = SHARE_PCT[level] / 100 * SUPPLY * 1000
    columns = int(max([point[0] for point in points] + [box[2] for box in boxes.values()]) / bin_um) + 1
    rows = int(max([point[1] for point in points] + [box[3] for box in boxes.values()]) / bin_um) + 1
    bins = [[None] * columns for _ in range(rows)]

    def mark(row, column, drop):
        if 0 <= row < rows and 0 <= column < columns and (bins[row][column] is None or drop > bins[row][column]):
            bins[row][column] = drop

    # a macro's area shows the drop at its supply pins
    for x, y, drop, where in points:
        if where in boxes:
            left, bottom, right, top = boxes[where]
            for row in range(int(bottom / bin_um), int(top / bin_um)):
                for column in range(int(left / bin_um), int(right / bin_um)):
                    mark(row, column, drop)
    # a load terminal under a via onto a macro's pins (scripts/ir_virus.tcl) stands for the macro's area
    # around it: the tiles' vias lie 5.4 um apart, so each fills the bins next to its own
    for x, y, drop, where in points:
        reach = 1 if ".ir_tap_" in where else 0
        for row in range(int(y / bin_um) - reach, int(y / bin_um) + reach + 1):
            for column in range(int(x / bin_um) - reach, int(x / bin_um) + reach + 1):
                mark(row, column, drop)

    margin = 6
    width = max(columns * zoom + 2 * margin, 330)
    text_height = 14
    canvas = [[(40, 40, 40)] * width for _ in range(text_height + rows * zoom + 2 * margin + 30)]
    top = text_height + margin
    for row in range(rows):
        for column in range(columns):
            value = bins[rows - 1 - row][column]
            pixel = (70, 70, 70) if value is None else colour(value * 1000 / scale_mv)
            for dy in range(zoom):
                line = canvas[top + row * zoom + dy]
                for dx in range(zoom):
                    line[margin + column * zoom + dx] = pixel
    high = worst(points)[2] * 1000
    draw_text(canvas, margin, 3, f"{rail} {level} max {high:.2f} mV {high / SUPPLY / 10:.2f}%")
    bar = top + rows * zoom + margin
    bar_width = width - 2 * margin
    for column in range(bar_width):
        pixel = colour(column / (bar_width - 1))
        for dy in range(8):
            canvas[bar + dy][margin + column] = pixel
    draw_text(canvas, margin, bar + 12, "0")
    label = f"{scale_mv:.2f} mV"
    draw_text(canvas, width - margin - len(label) * 8, bar + 12, label)
    write_png(path, canvas)


def check(level, folder, tile_folder):
    power = read_power(folder)
    boxes = read_macros(folder)
    rows = []
    passed = True
    for rail in RAILS:
        points = read_drops(folder, rail)
        x, y, drop, where = worst(points)
        draw_map(folder / f"{rail}.png", level, rail, points, boxes)
        total = drop
        tile_drop = None
        if tile_folder is not None:
            read_power(tile_folder)
            tile_drop = worst(read_drops(tile_folder, rail))[2]
            total += tile_drop
        over = total / SUPPLY * 100 > LIMIT_PCT
        passed = passed and not over
        rows.append((rail, drop, tile_drop, total, "FAIL" if over else "pass", f"{where} ({x:.2f}, {y:.2f})"))

    lines = [f"{level}: static IR drop at {SCALE} times power-virus power, limit {LIMIT_PCT}% of {SUPPLY} V "
             f"for the tile and the top together",
             f"power at the virus activity: {power['cells_w'] * 1000:.2f} mW from Liberty (macros' own "
             f"{power['liberty_macros_w'] * 1000:.2f} mW), {power['macros_w'] * 1000:.2f} mW added to the macros, "
             f"{power['total_w'] * 1000:.2f} mW in all; drops scaled by {SCALE}",
             f"activity on {power['activity_nets_pct']:.2f}% of the nets over {power['activity_cycles']:.0f} cycles; "
             f"{power['supply_pins_joined']:.0f} supply pins had no net in the database and were joined for the analysis",
             "",
             f"{'rail':5} {'level_mV':>9} {'level_%':>8} {'share_%':>8} {'tile_mV':>8} {'total_mV':>9} {'total_%':>8} "
             f"{'result':>6}  worst at"]
    for rail, drop, tile_drop, total, result, where in rows:
        tile_text = "-" if tile_drop is None else f"{tile_drop * 1000:.2f}"
        lines.append(f"{rail:5} {drop * 1000:9.2f} {drop / SUPPLY * 100:8.3f} {SHARE_PCT[level]:8.3f} {tile_text:>8} "
                     f"{total * 1000:9.2f} {total / SUPPLY * 100:8.3f} {result:>6}  {where}")
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    return passed, lines


def self_test(level, folder, tile_folder, work):
    def lower_first(path, volts):
        lines = path.read_text().splitlines()
        fields = lines[1].rsplit(",", 1)
        lines[1] = f"{fields[0]},{volts:.6f}"
        path.write_text("\n".join(lines) + "\n")

    def damage_line(copy):
        path = copy / "VSS.voltage.csv"
        lines = path.read_text().splitlines()
        lines[len(lines) // 2] = "TAP,VSS,M1,12.5"
        path.write_text("\n".join(lines) + "\n")

    def damage_activity(copy):
        path = copy / "power.txt"
        path.write_text(re.sub(r"activity_nets_pct \S+", "activity_nets_pct 60.00", path.read_text()))

    def damage_sum(copy):
        # each level under the limit alone, both together over it
        level_drop = worst(read_drops(copy, "VDD"))[2]
        tile_drop = LIMIT_PCT / 100 * SUPPLY - level_drop + 0.001
        lower_first(copy / "tile" / "VDD.voltage.csv", SUPPLY - tile_drop / SCALE)

    cases = {
        "drop over the limit": lambda copy: lower_first(copy / "VDD.voltage.csv", SUPPLY * (1 - LIMIT_PCT / 100)),
        "VSS voltages missing": lambda copy: (copy / "VSS.voltage.csv").unlink(),
        "unparsed voltage line": damage_line,
        "VDD voltages empty": lambda copy: (copy / "VDD.voltage.csv").write_text(HEADER + "\n"),
        "power missing": lambda copy: (copy / "power.txt").unlink(),
        "activity on too few nets": damage_activity,
        "macro outlines missing": lambda copy: (copy / "macros.txt").unlink(),
    }
    if tile_folder is not None:
        cases["tile and top together over the limit"] = damage_sum
        cases["tile voltages missing"] = lambda copy: (copy / "tile" / "VDD.voltage.csv").unlink()
    shutil.rmtree(work, ignore_errors=True)
    failures = 0
    for name, damage in [("unchanged", None)] + list(cases.items()):
        copy = work / re.sub(r"\W+", "_", name)
        shutil.copytree(folder, copy)
        if tile_folder is not None:
            shutil.copytree(tile_folder, copy / "tile")
        if damage:
            damage(copy)
        try:
            passed, _ = check(level, copy, copy / "tile" if tile_folder is not None else None)
            reason = "passed" if passed else "over the limit"
        except CheckError as error:
            passed, reason = False, str(error)
        expected = damage is None
        failures += passed != expected
        verdict = "as expected" if passed == expected else "WRONG"
        print(f"self-test {name}: {'passes' if passed else 'fails'} ({reason}), {verdict}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="worst static drop of each rail at 1.25 times power-virus power")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--ir", required=True, help="the level's power.txt and RAIL.voltage.csv")
    parser.add_argument("--tile", help="the tile's folder, whose worst drop adds to the top's")
    parser.add_argument("--self-test", help="a folder for damaged copies, each of which must fail")
    args = parser.parse_args()

    if args.level == "top" and not args.tile:
        sys.exit("ir_check.py: the top needs --tile")
    tile = Path(args.tile) if args.tile else None
    if args.self_test:
        sys.exit(0 if self_test(args.level, Path(args.ir), tile, Path(args.self_test)) else 1)
    try:
        passed, lines = check(args.level, Path(args.ir), tile)
    except CheckError as error:
        sys.exit(f"ir_check.py: {error}")
    print("\n".join(lines))
    if not passed:
        sys.exit(f"ir_check.py: static drop over {LIMIT_PCT}% of {SUPPLY} V")


if __name__ == "__main__":
    main()
