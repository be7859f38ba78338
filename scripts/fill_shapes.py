"""Metal fill of the finished GDS as boxes for the layout database: one line per box, LAYER X0 Y0 X1 Y1 in nm.

Usage: python3 scripts/fill_shapes.py FINAL.gds TOP SHAPES.txt
"""

import sys

import klayout.db as db

# GDS layer of each routing layer; fill is on the kit's filler datatype
FILLER = 22
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


def main():
    gds_file, top_name, shapes_file = sys.argv[1:4]
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"fill_shapes: no cell {top_name} in {gds_file}")
    scale = round(0.001 / layout.dbu)
    counts = {}
    with open(shapes_file, "w") as out:
        for name, number in LAYERS.items():
            index = layout.find_layer(number, FILLER)
            count = 0
            if index is not None:
                for shape in top.begin_shapes_rec(index).each():
                    box = shape.shape().bbox().transformed(shape.trans())
                    if not shape.shape().is_box():
                        raise SystemExit(f"fill_shapes: {name} fill shape that is not a box at {box}")
                    out.write(f"{name} {box.left // scale} {box.bottom // scale} {box.right // scale} {box.top // scale}\n")
                    count += 1
            counts[name] = count
    print("fill_shapes: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    if not all(counts.values()):
        raise SystemExit("fill_shapes: a routing layer has no fill")


if __name__ == "__main__":
    main()
