import argparse
import math
import re
import sys
from pathlib import Path

import odb

# The outline was fixed at RTL freeze: a die of 504.52 x 203.04 um (102,438 um2, the limit), 2.5:1, whose
# core of 9,303 sites by 744 rows was sized from the synthesized cells at 52% utilization. Later RTL is
# placed in the same core, and the flow stops where its cells and macros would fill more than
# UTILIZATION_LIMIT of it.
CORE_SITES = 9303
CORE_ROWS = 744
UTILIZATION_LIMIT = 0.56

CORE_MARGIN = 1.08
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

# store columns, in die coordinates
COLUMN_X = 44.0
COLUMN_PITCH = 94.5
CHANNEL = 24.0
EAST_X = 422.0

# coefficient table, stacked at the north end of the east region
TABLE_GAP = 4.0

# Macro pins sit on the M4 track grid, so a macro's lower edge falls on that grid (upright) or half a
# track off it (flipped in y).
M4_PITCH = 0.048

BANK = re.compile(r"^(?P<column>.+)\.bank_slice\\?\[(?P<bank>\d)\\?\]\.")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the outline (outline.mk) and the macro placement and "
                                     "keep-outs (macros.tcl) of the lsr block from its synthesized database.")
    parser.add_argument("--odb", required=True, help="synthesized database")
    parser.add_argument("--out", required=True, help="folder for outline.mk and macros.tcl")
    return parser.parse_args()


def column_index(path):
    numbers = re.findall(r"\d+", path)
    if not numbers:
        sys.exit(f"floorplan: no column index in {path}")
    return int(numbers[-1])


def write_if_changed(path, text):
    # the flow rebuilds by date, so an unchanged outline keeps its file
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    arguments = parse_arguments()
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    # areas
    cell_area = 0.0
    macro_area = 0.0
    banks = {}
    tables = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / unit / unit
        if not master.isBlock():
            cell_area += area
            continue
        macro_area += area
        name = inst.getName()
        if master.getName() == "fakeram7_256x256":
            match = BANK.match(name)
            if not match:
                sys.exit(f"floorplan: {name} is no bank_slice of a store column")
            # bank index is 2 * local phase + row parity
            bank = int(match["bank"])
            key = (column_index(match["column"]), bank // 2, bank % 2)
            if key in banks:
                sys.exit(f"floorplan: {name} and {banks[key].getName()} both claim column, phase, parity {key}")
            banks[key] = inst
        elif master.getName() == "fakeram7_128x64":
            tables.append(inst)
        else:
            sys.exit(f"floorplan: unexpected macro {name} ({master.getName()})")

    if sorted(banks) != [(k, q, p) for k in range(4) for q in range(2) for p in range(2)]:
        sys.exit(f"floorplan: expected 16 banks over columns 0 to 3, found {sorted(banks)}")
    if len(tables) != 2:
        sys.exit(f"floorplan: expected 2 coefficient macros, found {len(tables)}")

    # outline
    core_width = CORE_SITES * SITE_WIDTH
    core_height = CORE_ROWS * ROW_HEIGHT
    utilization = (cell_area + macro_area) / (core_width * core_height)
    if utilization > UTILIZATION_LIMIT:
        sys.exit(f"floorplan: cells and macros fill {utilization:.1%} of the fixed core, more than {UTILIZATION_LIMIT:.0%}")
    # The die is given to 10 nm, rounded down: the outline limit is the die of 504.52 x 203.04 um
    # (102,438 um2), where core and margins alone would give 504.522 um (102,438.15 um2). The east
    # margin is then 1.078 um.
    die_width = math.floor(round((core_width + 2 * CORE_MARGIN) * 100, 6)) / 100
    die_height = math.floor(round((core_height + 2 * CORE_MARGIN) * 100, 6)) / 100
    core_top = CORE_MARGIN + core_height
    core_right = CORE_MARGIN + core_width

    bank_master = banks[(0, 0, 0)].getMaster()
    bank_width = bank_master.getWidth() / unit
    bank_height = bank_master.getHeight() / unit
    table_master = tables[0].getMaster()
    table_width = table_master.getWidth() / unit
    table_height = table_master.getHeight() / unit
    if core_height < 2 * bank_height + 16:
        sys.exit(f"floorplan: a core {core_height:.2f} um high leaves no spine between the bank rows")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_if_changed(out / "outline.mk",
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} {core_right:.3f} {core_top:.3f}\n")

    # banks: phase 2k left of the channel and 2k+1 right of it, even rows north, odd rows south,
    # oriented so that every rd_out faces the spine and the channel
    orient = {(0, 0): "MY", (1, 0): "R0", (0, 1): "R180", (1, 1): "MX"}
    row_y = {0: math.floor((core_top - bank_height) / M4_PITCH) * M4_PITCH,
             1: math.ceil((CORE_MARGIN - M4_PITCH / 2) / M4_PITCH) * M4_PITCH + M4_PITCH / 2}
    lines = ["# store banks"]
    for (column, phase, parity), inst in sorted(banks.items()):
        x = COLUMN_X + COLUMN_PITCH * column + phase * (bank_width + CHANNEL)
        y = row_y[parity]
        lines.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}}"
                     f" -orientation {orient[(phase, parity)]}")

    lines += ["", "# coefficient table"]
    for index, inst in enumerate(sorted(tables, key=lambda inst: inst.getName())):
        x = core_right - table_width
        y = math.floor((core_top - table_height - index * (table_height + TABLE_GAP)) / M4_PITCH) * M4_PITCH
        lines.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation R0")

    # gaps between back-to-back banks and between the table macros hold no cells
    lines += ["", "# keep-outs", "set block [ord::get_db_block]"]
    keepouts = []
    for column in range(3):
        x = COLUMN_X + COLUMN_PITCH * column + 2 * bank_width + CHANNEL
        for y in row_y.values():
            keepouts.append((x, y, COLUMN_X + COLUMN_PITCH * (column + 1), y + bank_height))
    table_gap_top = math.floor((core_top - table_height) / M4_PITCH) * M4_PITCH
    keepouts.append((core_right - table_width, table_gap_top - TABLE_GAP, core_right, table_gap_top))
    for x1, y1, x2, y2 in keepouts:
        box = " ".join(str(round(value * unit)) for value in (x1, y1, x2, y2))
        lines.append(f"odb::dbBlockage_create $block {box}")
    write_if_changed(out / "macros.tcl", "\n".join(lines) + "\n")

    print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {utilization:.1%}")
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um,"
          f" east region {EAST_X:.1f} to {die_width:.2f} um")


if __name__ == "__main__":
    main()
