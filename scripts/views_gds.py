"""GDS read back by KLayout against the DEF's design name and die outline: views_gds.py GDS DEF"""

import re
import sys

import klayout.db as kdb


def def_outline(path):
    design = units = die = None
    with open(path) as handle:
        for line in handle:
            if match := re.match(r"\s*DESIGN\s+(\S+)\s*;", line):
                design = match.group(1)
            elif match := re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line):
                units = int(match.group(1))
            elif match := re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line):
                die = [int(value) for value in match.groups()]
            elif re.match(r"\s*(COMPONENTS|PINS|NETS)\b", line):
                break
    if None in (design, units, die):
        sys.exit(f"FAIL gds: no DESIGN, UNITS or rectangular DIEAREA in the head of {path}")
    return design, [value / units for value in die]


def main():
    gds, def_path = sys.argv[1:3]
    design, die = def_outline(def_path)

    layout = kdb.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    faults = []
    if tops != [design]:
        faults.append(f"top cells {tops}, the DEF's design is {design}")
    else:
        # Half a database unit absorbs the rounding between the two grids
        box = layout.top_cell().dbbox()
        outline = [box.left, box.bottom, box.right, box.top]
        if any(abs(have - want) > 0.5 * layout.dbu for have, want in zip(outline, die)):
            faults.append(f"outline {outline} um, the DEF's die is {die} um")

    print(f"gds: {gds} has {layout.cells()} cells, top {tops}")
    for fault in faults:
        print(f"FAIL gds: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS gds read-back: top cell {design}, outline {die} um as in the DEF")


if __name__ == "__main__":
    main()
