import argparse
import math
import re
import sys

import odb
from openroad import Design, Tech

# grids, in um: sites and M5 tracks in x, rows and M4 tracks in y
X_GRID = 0.432
Y_GRID = 2.16

# margins and bands, in um, from west to east
EDGE = 10.0
CORE_INSET = 2.16
INPUT_BAND = 14.0
SCALER_BAND = 42.0
SEQUENCER_BAND = 12.0
TABLE_GAP = 6.0
BROADCAST_BAND = 14.0
OUTPUT_BAND = 24.0
MAX_CHANNEL = 10.0
BANK_GAP = 10.0

# keep-outs and pins, in um
MACRO_HALO = 2.0
PIN_PITCH = 0.192
TAP_GAP = 8.0

# sites kept beside each tile's clk pin for its clock driver: two BUFx12 wide, two rows high
DRIVER_SITES = 32
DRIVER_ROWS = 2
# the row's end cap (two sites) stands between the kept sites and the halo
END_CAP_SITES = 4

TILES = 8
TILE_MASTER = "bcu_tile"
TABLE_MASTER = "fakeram_256x128"
SCALED_MASTER = "fakeram7_256x32"
OUTPUT_MASTER = "fakeram7_256x256"


def fail(message):
    sys.exit(f"floorplan.py: {message}")


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def index_of(name):
    # the last array index in a hierarchical name: u_tables.table_bank\[3\].u_sram.u_macro gives 3
    found = re.findall(r"\\?\[(\d+)\\?\]", name) or re.findall(r"(\d+)", name)
    return int(found[-1]) if found else None


def by_index(insts, count, role):
    if len(insts) != count:
        fail(f"expected {count} {role}, found {len(insts)}: {[i.getName() for i in insts]}")
    indexed = sorted(insts, key=lambda inst: (index_of(inst.getName()) is None, index_of(inst.getName()), inst.getName()))
    indices = [index_of(inst.getName()) for inst in indexed]
    if None in indices or len(set(indices)) != count:
        fail(f"{role} have no distinct indices: {[i.getName() for i in insts]}")
    return indexed


def find_macros(block):
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.setdefault(master.getName(), []).append(inst)

    # the 256x128 macros are told apart by the unit that holds them
    wide = macros.get(TABLE_MASTER, [])
    tables = [inst for inst in wide if re.search(r"table|const", inst.getName(), re.I)]
    reorder = [inst for inst in wide if inst not in tables]
    return {
        "tiles": by_index(macros.get(TILE_MASTER, []), TILES, "tiles"),
        "tables": by_index(tables, TILES, "constant tables"),
        "reorder": by_index(reorder, 2, "reorder banks"),
        "scaled": by_index(macros.get(SCALED_MASTER, []), 2, "scaled-residue banks"),
        "output": by_index(macros.get(OUTPUT_MASTER, []), 2, "output banks"),
    }


def size(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


def plan(macros, dbu):
    """Die size and the lower-left corner and orientation of every macro, in um."""
    tile_w, tile_h = size(macros["tiles"][0], dbu)
    table_w, table_h = size(macros["tables"][0], dbu)
    scaled_w, scaled_h = size(macros["scaled"][0], dbu)
    output_w, output_h = size(macros["output"][0], dbu)

    # the stack: seven tile pitches plus one table height, since each table is centred on its tile
    pitch = snap_down(tile_h + MAX_CHANNEL, Y_GRID)
    if pitch < tile_h:
        fail(f"tile height {tile_h} leaves no channel")
    overhang = (table_h - tile_h) / 2
    tile_y0 = snap_up(EDGE + overhang, Y_GRID)
    height = snap_up(tile_y0 + (TILES - 1) * pitch + tile_h + overhang + EDGE, Y_GRID)
    middle = snap_down(height / 2, Y_GRID)

    # bands from west to east
    x = EDGE + INPUT_BAND
    reorder_x = snap_up(x, X_GRID)
    x = reorder_x + table_w + SCALER_BAND
    scaled_x = snap_up(x, X_GRID)
    x = scaled_x + scaled_w + SEQUENCER_BAND
    table_x = [snap_up(x, X_GRID)]
    table_x.append(snap_up(table_x[0] + table_w + TABLE_GAP, X_GRID))
    x = table_x[1] + table_w + BROADCAST_BAND
    tile_x = snap_up(x, X_GRID)
    x = tile_x + tile_w + OUTPUT_BAND
    output_x = snap_up(x, X_GRID)
    width = snap_up(output_x + output_w + EDGE, X_GRID)

    place = {}

    # reorder and scaled-residue banks in pairs about mid-height, pins east towards the scaler and the sequencer
    for name, bank_x, bank_h in (("reorder", reorder_x, table_h), ("scaled", scaled_x, scaled_h)):
        low, high = macros[name]
        place[low.getName()] = (bank_x, snap_down(middle - BANK_GAP / 2 - bank_h, Y_GRID), "MY")
        place[high.getName()] = (bank_x, snap_up(middle + BANK_GAP / 2, Y_GRID), "MY")

    # tiles in one column, all R0; each table level with its tile, even ones in the western column,
    # mirrored so that its pins face the stack
    for index, (tile, table) in enumerate(zip(macros["tiles"], macros["tables"])):
        y = tile_y0 + index * pitch
        place[tile.getName()] = (tile_x, y, "R0")
        table_y = snap_down(y + tile_h / 2 - table_h / 2, Y_GRID)
        place[table.getName()] = (table_x[index % 2], table_y, "MY")

    # output banks about mid-height, R0 with pins west towards the stack
    low, high = macros["output"]
    place[low.getName()] = (output_x, snap_down(middle - BANK_GAP / 2 - output_h, Y_GRID), "R0")
    place[high.getName()] = (output_x, snap_up(middle + BANK_GAP / 2, Y_GRID), "R0")

    bands = {
        "stack": (tile_x, tile_x + tile_w),
        "output": (output_x, output_x + output_w),
        "pitch": pitch,
        "middle": middle,
    }
    return width, height, place, bands


def write_outline(design, path):
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    width, height, _, bands = plan(find_macros(block), dbu)
    core = (CORE_INSET, CORE_INSET, width - CORE_INSET, height - CORE_INSET)
    lines = [
        "# generated by flow/bcu/floorplan.py from the tile and SRAM sizes",
        f"# tile pitch {bands['pitch']:.3f} um, stack x {bands['stack'][0]:.3f} to {bands['stack'][1]:.3f} um",
        f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}",
        "export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core),
        "export BUMP_DENSE_X = " + " ".join(f"{value:.3f}" for value in (*bands["stack"], *bands["output"])),
        "# keep-out around every macro: tapcell cuts the rows this far from each edge",
        f"export MACRO_ROWS_HALO_X = {MACRO_HALO:.3f}",
        f"export MACRO_ROWS_HALO_Y = {MACRO_HALO:.3f}",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"die {width:.3f} x {height:.3f} um")


def ports(block, pattern):
    # bits of a port bus, highest index first, so that a bus reads north to south
    found = [bterm.getName() for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())]
    return sorted(found, key=lambda name: -(index_of(name) or 0))


def place_pins(design, block, names, x, centre, dbu):
    tech = block.getTech()
    layer = tech.findLayer("M4")
    grid = block.findTrackGrid(layer)
    origin, _, step = (value / dbu for value in grid.getGridPatternY(0))
    length = 4 * step
    x = x + length / 2 if x == 0.0 else x - length / 2
    top = centre + (len(names) - 1) * PIN_PITCH / 2
    for slot, name in enumerate(names):
        y = top - slot * PIN_PITCH
        y = origin + round((y - origin) / step) * step
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer M4 -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{{length:.3f} {layer.getWidth() / dbu:.3f}}} -force_to_die_boundary"
        )


def place(design, out_path):
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    macros = find_macros(block)
    width, height, place_at, bands = plan(macros, dbu)
    die = block.getDieArea()
    if abs(die.xMax() / dbu - width) > 0.01 or abs(die.yMax() / dbu - height) > 0.01:
        fail(f"die is {die.xMax() / dbu} x {die.yMax() / dbu} um, the plan needs {width:.3f} x {height:.3f}")

    for inst in block.getInsts():
        name = inst.getName()
        if not inst.getMaster().isBlock():
            continue
        if name not in place_at:
            fail(f"no place for macro {name}")
        x, y, orient = place_at[name]
        design.evalTclString(
            f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}"
        )

    # the gap between the two table columns is left to the western tables' pin wiring
    for table in macros["tables"][0::2]:
        box = table.getBBox()
        gap = odb.dbBlockage_create(block, box.xMax(), box.yMin(), box.xMax() + int(TABLE_GAP * dbu), box.yMax())
        gap.setSoft()

    # the tile's clock driver goes on sites west of its clk pin, just outside the halo and the row's end cap;
    # the box is kept free by a hard blockage and recorded on the tile for post_cts.tcl, which removes it
    # when placing the driver
    core = block.getCoreArea()
    row = block.getRows()[0].getSite()
    for tile in macros["tiles"]:
        pin = tile.findITerm("clk").getBBox()
        pin_y = (pin.yMin() + pin.yMax()) // 2
        right = tile.getBBox().xMin() - int(MACRO_HALO * dbu)
        right = core.xMin() + (right - core.xMin()) // row.getWidth() * row.getWidth() - END_CAP_SITES * row.getWidth()
        left = right - DRIVER_SITES * row.getWidth()
        bottom = core.yMin() + (pin_y - core.yMin()) // row.getHeight() * row.getHeight()
        top = bottom + DRIVER_ROWS * row.getHeight()
        odb.dbBlockage_create(block, left, bottom, right, top)
        for name, value in (("clock_driver_x0", left), ("clock_driver_y0", bottom),
                            ("clock_driver_x1", right), ("clock_driver_y1", top)):
            odb.dbIntProperty_create(tile, name, value)

    # pins: stream input, clock and reset at mid-height on the west edge, the TAP south of them, stream output
    # and scan out at mid-height on the east edge
    middle = bands["middle"]
    west = ports(block, r"in_data\[\d+\]") + ["in_valid", "in_last", "in_ready", "error", "rst_n", "clk",
                                              "scan_enable", "test_mode"]
    tap = ["tck", "tms", "tdi", "trst_n", "tdo"]
    east = ports(block, r"out_data\[\d+\]") + ["out_valid", "out_last", "out_ready"] + ports(block, r"scan_out\[\d+\]")
    west_span = len(west) * PIN_PITCH
    place_pins(design, block, west, 0.0, middle, dbu)
    place_pins(design, block, tap, 0.0, middle - west_span / 2 - TAP_GAP, dbu)
    place_pins(design, block, east, width, middle, dbu)

    # chains 2t and 2t + 1 begin in tile t, so their scan inputs sit on the west edge level with it; from
    # mid-height the wire to the outer tiles took 250 ps of the 375 ps that func mode leaves a port
    scan_ins = []
    for index, tile in enumerate(macros["tiles"]):
        box = tile.getBBox()
        names = [f"scan_in[{2 * index}]", f"scan_in[{2 * index + 1}]"]
        place_pins(design, block, names, 0.0, (box.yMin() + box.yMax()) / 2 / dbu, dbu)
        scan_ins += names

    placed = set(west + tap + east + scan_ins)
    missing = [bterm.getName() for bterm in block.getBTerms()
               if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in placed]
    if missing:
        fail(f"ports without a place: {missing}")

    design.writeDb(out_path)
    print(f"placed {len(place_at)} macros and {len(placed)} pins")


def main():
    parser = argparse.ArgumentParser(description="bcu floorplan, run by openroad -python")
    parser.add_argument("step", choices=["outline", "place"])
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    if args.step == "outline":
        write_outline(design, args.out)
    else:
        place(design, args.out)


main()
