"""GDS of the finished chip: the DEF streamed with the cells' own layouts, the kit's seal ring, then our own fill.

Usage: python3 flow/gds.py FINAL.def FINAL.gds
"""

import os
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as db

FLOW = pathlib.Path(__file__).resolve().parent
THREADS = 4

# GDS layers and datatypes that the fill reads or writes
ACTIV, GATPOLY, PASSIV, TRANS, EDGE_SEAL, NO_METAL_FILL = 1, 5, 9, 26, 39, 160
DRAWING, PIN, FILLER, NO_FILL = 0, 2, 22, 23

# Metal fill by layer: GDS layer, preferred direction, and the side and gap of the coarse squares.
# The coarse squares set the density where the die is open, so each layer gets the size that keeps
# it under the 60% global limit; bars and small squares then fill what routing leaves free.
METALS = {
    "Metal1": (8, "horizontal", 4.0, 1.0),
    "Metal2": (10, "vertical", 4.5, 0.45),
    "Metal3": (30, "horizontal", 4.0, 1.0),
    "Metal4": (50, "vertical", 3.5, 1.5),
    "Metal5": (67, "horizontal", 3.0, 2.0),
}
TOP_METALS = {"TopMetal1": (126, "vertical"), "TopMetal2": (134, "horizontal")}

# Clearances in microns, a little over the kit's fill rules (MFil.b and c 0.42, TM1Fil.b and c 3.0)
METAL_SPACE = 0.45
TOP_METAL_SPACE = 3.2
SEAL_CLEARANCE = 3.0

# Fill over the monitor's notch goes into this cell, placed once, so that one instance clears it
NOTCH_CELL = "bindura_notch_fill"


def settings(*names):
    """Values of the layout settings, read by Tcl so that the views match the layout stages."""
    script = f"source {FLOW / 'settings.tcl'}\n" + "".join(f"puts [list ${name}]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return [line.strip().strip("{}").split() for line in result.stdout.splitlines()]


def def_header(def_file):
    """Design name and die box of a DEF, in microns."""
    units = 1000.0
    design = None
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                x0, y0, x1, y1 = (float(words[i]) / units for i in (2, 3, 6, 7))
                return design, db.DBox(x0, y0, x1, y1)
    raise SystemExit(f"gds: no DIEAREA in {def_file}")


def notch_box(def_file):
    """The monitor's notch, as the Metal1 routing blockage of the DEF, in microns."""
    units = 1000.0
    boxes = []
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:4] == ["-", "LAYER", "Metal1", "RECT"]:
                x0, y0, x1, y1 = (float(words[i]) / units for i in (5, 6, 9, 10))
                boxes.append(db.DBox(x0, y0, x1, y1))
            elif words[:1] == ["NETS"]:
                break
    if len(boxes) != 1:
        raise SystemExit(f"gds: {len(boxes)} Metal1 routing blockages in {def_file}, expected the notch's one")
    return boxes[0]


def to_dbu(layout, microns):
    """A length in database units."""
    return round(microns / layout.dbu)


def lef_classes(lef_files):
    """Class of each LEF macro (CORE, BLOCK, PAD, COVER)."""
    classes = {}
    for lef_file in lef_files:
        macro = None
        with open(lef_file) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["CLASS"] and macro is not None:
                    classes[macro] = words[1].rstrip(";")
                    macro = None
    return classes


def outlines(layout, top, classes):
    """Boxes of the placed cells: every cell, the pad ring's cells, and the blocks by the GDS layers they draw."""
    cells, ring, blocks = db.Region(), db.Region(), {}
    for instance in top.each_inst():
        kind = classes.get(instance.cell.name.split("$")[0])
        if kind is None:
            continue
        box = instance.bbox()
        cells.insert(box)
        if kind in ("PAD", "COVER"):
            ring.insert(box)
        elif kind != "CORE":
            for index in layout.layer_indexes():
                if not instance.cell.bbox(index).empty():
                    blocks.setdefault(layout.get_info(index).layer, db.Region()).insert(box)
    return cells.merged(), ring.merged(), blocks


def free_area(layout, top, frame, keep, sources):
    """Where a fill may go: the frame less keep, and less each source layer grown by its clearance.
    Worked out in tiles of 250 um on several threads; the tiles' border covers the largest clearance."""
    tiles = db.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = THREADS
    tiles.tile_size(250.0, 250.0)
    tiles.tile_border(15.0, 15.0)
    tiles.input("frame", frame)
    tiles.input("keep", keep)
    expression = "(frame & _tile) - keep"
    for number, (layer, datatype, clearance) in enumerate(sources):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            tiles.input(f"source{number}", top.begin_shapes_rec(index))
            expression += f" - source{number}.sized({to_dbu(layout, clearance)})"
    area = db.Region()
    tiles.output("area", area)
    tiles.queue(f"_output(area, {expression})")
    tiles.execute("fill area")
    return area.merged()


def fill_cell(layout, name, shapes):
    """A cell of fill shapes on the filler datatype, each given as (GDS layer, x0, y0, x1, y1) in um."""
    cell = layout.create_cell(name)
    for layer, *box in shapes:
        cell.shapes(layout.layer(layer, FILLER)).insert(db.DBox(*box))
    return cell


def place(layout, top, area, patterns):
    """Fill coarse to fine. Each pattern is (cell, pitch, gap) and takes what the ones before left free,
    at least its gap away from them. Every pattern steps from the origin, so fill stays on the grid."""
    for cell, (pitch_x, pitch_y), gap in patterns:
        rest = db.Region()
        top.fill_region(area, cell.cell_index(), cell.bbox(), db.Vector(to_dbu(layout, pitch_x), 0),
                        db.Vector(0, to_dbu(layout, pitch_y)), db.Point(0, 0), rest,
                        db.Vector(to_dbu(layout, gap), to_dbu(layout, gap)), None)
        area = rest


def metal_patterns(layout, name, layer, direction, side, gap, space):
    """Coarse squares, then bars of 5 x 1 um and 2 x 1 um along the preferred direction, then 1 um squares."""
    patterns = [(fill_cell(layout, f"fill_{name}_{round(side * 1000)}", [(layer, 0, 0, side, side)]),
                 (side + gap, side + gap), max(gap, space))]
    for length in (5.0, 2.0, 1.0):
        width, height = (length, 1.0) if direction == "horizontal" else (1.0, length)
        cell = fill_cell(layout, f"fill_{name}_{round(width * 1000)}x{round(height * 1000)}",
                         [(layer, 0, 0, width, height)])
        patterns.append((cell, (width + space, height + space), space))
    return patterns


def fill(layout, top, classes):
    """Activ and GatPoly fill outside every cell, metal fill on Metal1 to TopMetal2 clear of the pad ring and of each
    block's own layers. Fill sits in the top cell as instances of fill cells, on the kit's filler datatype."""
    cells, ring, blocks = outlines(layout, top, classes)
    seal = db.Region(top.begin_shapes_rec(layout.layer(EDGE_SEAL, DRAWING))).holes()
    frame = seal.sized(-to_dbu(layout, SEAL_CLEARANCE))

    # Activ and GatPoly
    # A GatPoly bar crosses each Activ square with 0.25 um end caps, as the kit's own pattern does (GFil.j 0.18).
    # Cells are kept 1.5 um away (AFil.c to e, AFil.i, GFil.d to f) and bond pads 11.5 um (Pad.d1R 11.2).
    started = time.time()
    area = free_area(layout, top, frame, cells.sized(to_dbu(layout, 1.5)),
                     [(PASSIV, DRAWING, 11.5), (TRANS, DRAWING, 1.1), (ACTIV, NO_FILL, 0.0), (GATPOLY, NO_FILL, 0.0)])
    device = fill_cell(layout, "fill_Activ_GatPoly", [(ACTIV, 0.25, 0.0, 4.85, 4.0), (GATPOLY, 0.0, 0.6, 5.1, 3.4)])
    place(layout, top, area, [(device, (6.0, 6.0), 1.0)])
    print(f"gds: Activ and GatPoly fill in {time.time() - started:.0f} s")

    # Metal1 to Metal5
    for name, (layer, direction, side, gap) in METALS.items():
        started = time.time()
        keep = (ring + blocks.get(layer, db.Region())).sized(to_dbu(layout, 1.0))
        area = free_area(layout, top, frame, keep, [(layer, DRAWING, METAL_SPACE), (layer, PIN, METAL_SPACE),
                         (layer, NO_FILL, 0.0), (NO_METAL_FILL, DRAWING, 0.0), (TRANS, DRAWING, 1.0)])
        place(layout, top, area, metal_patterns(layout, name, layer, direction, side, gap, METAL_SPACE))
        print(f"gds: {name} fill in {time.time() - started:.0f} s")

    # TopMetal1 and TopMetal2
    # Bars of 10 x 5 um, then 5 um squares (TM1Fil.a 5 um wide, TM1Fil.a1 10 um long at most)
    for name, (layer, direction) in TOP_METALS.items():
        started = time.time()
        keep = (ring + blocks.get(layer, db.Region())).sized(to_dbu(layout, TOP_METAL_SPACE))
        area = free_area(layout, top, frame, keep, [(layer, DRAWING, TOP_METAL_SPACE), (layer, PIN, TOP_METAL_SPACE),
                         (layer, NO_FILL, 0.0), (NO_METAL_FILL, DRAWING, 0.0), (TRANS, DRAWING, 4.9)])
        width, height = (10.0, 5.0) if direction == "horizontal" else (5.0, 10.0)
        bar = fill_cell(layout, f"fill_{name}_{round(width * 1000)}x{round(height * 1000)}",
                        [(layer, 0, 0, width, height)])
        square = fill_cell(layout, f"fill_{name}_5000", [(layer, 0, 0, 5.0, 5.0)])
        place(layout, top, area, [(bar, (width + TOP_METAL_SPACE, height + TOP_METAL_SPACE), TOP_METAL_SPACE),
                                  (square, (5.0 + TOP_METAL_SPACE, 5.0 + TOP_METAL_SPACE), TOP_METAL_SPACE)])
        print(f"gds: {name} fill in {time.time() - started:.0f} s")

    # Fill shapes by layer, for the log
    counts = {}
    for instance in top.each_inst():
        if instance.cell.name.startswith("fill_"):
            layer = instance.cell.name.split("_")[1]
            counts[layer] = counts.get(layer, 0) + instance.size()
    print("gds: fill shapes " + ", ".join(f"{layer} {count}" for layer, count in counts.items()))


def notch_fill(layout, top, notch):
    """Every fill instance that touches the notch, moved from the top cell into the notch cell."""
    cell = layout.create_cell(NOTCH_CELL)
    box = notch.to_itype(layout.dbu)
    arrays = [instance for instance in top.each_overlapping_inst(box)
              if instance.cell.name.startswith("fill_") and instance.is_regular_array()]
    for instance in arrays:
        instance.explode()
    moved = 0
    for instance in list(top.each_overlapping_inst(box)):
        if not instance.cell.name.startswith("fill_"):
            continue
        cell.insert(instance.cell_inst)
        instance.delete()
        moved += 1
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    print(f"gds: {NOTCH_CELL} holds {moved} fill cells over the notch {notch}, extent {cell.dbbox()}")


def kit_script(name, options):
    """Run one of the kit's KLayout scripts in the sg13g2 technology."""
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(kit / "tech" / "scripts" / name)]
    for option in options:
        command += ["-rd", option]
    subprocess.run(command, env=env, check=True)


def main():
    def_file, gds_file = (pathlib.Path(arg).resolve() for arg in sys.argv[1:3])
    (tech_lef,), cell_lefs, cell_gds, (layer_map,), (allow_empty,) = settings(
        "tech_lef", "cell_lefs", "cell_gds", "layer_map", "gds_allow_empty")
    design, die = def_header(def_file)
    notch = notch_box(def_file)

    # Stream the DEF
    # LEF paths are given whole: the technology file's would count from the DEF's folder and lose the vias.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = layer_map
    config.lef_files = [tech_lef] + cell_lefs
    config.read_lef_with_def = False
    config.macro_layout_files = cell_gds
    config.create_other_layers = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_lef_pins = False
    config.produce_fills = False
    layout = db.Layout()
    layout.read(str(def_file), options)

    # Only the chip's cell stays on top, and every cell below it has a layout
    top = layout.cell(design)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    empty = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not re.fullmatch(allow_empty, cell.name.split("$")[0]):
            empty.add(cell.name)
    print(f"gds: top cell {top.name}, {len(list(top.called_cells()))} cells below it")
    if empty:
        raise SystemExit(f"gds: cells without a layout: {' '.join(sorted(empty))}")

    merged = gds_file.with_name(gds_file.stem + "_merged.gds")
    layout.write(str(merged))
    print(f"gds: die {die.width():.2f} x {die.height():.2f} um")

    # Seal ring in the chip's own cell, round the die
    sealed = gds_file.with_name(gds_file.stem + "_sealed.gds")
    kit_script("sealring.py", [f"input={merged}", f"output={sealed}", f"width={die.width()}", f"height={die.height()}",
                               f"offset_x={die.left}", f"offset_y={die.bottom}"])

    # Fill inside the seal ring
    # The monitor's notch is filled like any open area, because the density windows over it fail without
    # fill. Its fill then moves into a cell of its own, which the monitor's integration removes.
    layout = db.Layout()
    layout.read(str(sealed))
    fill(layout, layout.cell(design), lef_classes(cell_lefs))
    notch_fill(layout, layout.cell(design), notch)
    layout.write(str(gds_file))

    for stage in (merged, sealed):
        stage.unlink()
    print(f"gds: wrote {gds_file}, {gds_file.stat().st_size / 1e6:.1f} MB")


if __name__ == "__main__":
    main()
