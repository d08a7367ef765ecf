#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as kdb

THREADS = 6
TILE = 105.0  # tile edge in um, a whole number of every fill pitch below
FILL = 22
SEAL_MARGIN = 2.0

EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
PASSIV = (9, 0)
FEOL_LAYERS = [(1, 0), (1, 2), (5, 0), (5, 2), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0),
               (46, 21), (1, 23), (5, 23)]

# Front-end fill is a GatPoly square over a smaller Activ square, so every Activ filler edge lies under
# GatPoly filler (GFil.j).  GatPoly is kept 1.1 um from every front-end shape and cell outline (AFil.c,
# GFil.d, GFil.e, GFil.f); the Activ square then clears the Activ, NWell, TRANS and PWell:block limits.
FEOL_PITCH = 5.0
FEOL_GATPOLY = 4.2
FEOL_ACTIV = 3.4
FEOL_SPACE = 1.1

# Metal fill is a lattice of squares, sparse enough for the density maximum in open areas, and on
# Metal1 to Metal5 then free-form pieces in what is left between the wires.  The pieces are cut on a
# grid, so that none exceeds the maximum width (MFil.a2), and opened to the minimum width (MFil.a1); a
# piece that still breaks the width or space rule after opening is dropped.  The squares are spaced so
# that the channels between them are too narrow for a piece.
# name: layer, spacing to fill and metal, spacing to TRANS, minimum width, square, pitch, free-form
METALS = {"Metal1": (8, 0.42, 1.0, 1.0, 3.2, 5.0, True),
          "Metal2": (10, 0.42, 1.0, 1.0, 3.2, 5.0, True),
          "Metal3": (30, 0.42, 1.0, 1.0, 3.2, 5.0, True),
          "Metal4": (50, 0.42, 1.0, 1.0, 3.2, 5.0, True),
          "Metal5": (67, 0.42, 1.0, 1.0, 3.2, 5.0, True),
          "TopMetal1": (126, 3.0, 4.9, 5.0, 7.5, 10.5, False),
          "TopMetal2": (134, 3.0, 4.9, 5.0, 7.5, 10.5, False)}


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(value) / units for value in box.groups())
    return x1 - x0, y1 - y0, x0, y0


def run(command, log):
    print(" ".join(command))
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"metal_fill: {command[0]} failed, see {log}")


class TileCollector(kdb.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, result, dbu, clip):
        self.tiles[(ix, iy)] = result.dup()

    def region(self):
        merged = kdb.Region()
        for key in sorted(self.tiles):
            merged.insert(self.tiles[key])
        return merged


def lattice(scratch, die, pitch_x, pitch_y, width, height):
    # A box of width x height centred in each pitch cell, cells aligned to the die origin.
    name = f"lattice_{pitch_x}_{pitch_y}_{width}_{height}"
    layer = scratch.layer(1, 0)
    holder = scratch.cell(name)
    if holder is None:
        dbu = scratch.dbu
        cell = scratch.create_cell(f"box_{pitch_x}_{pitch_y}_{width}_{height}")
        x0 = round((pitch_x - width) / 2 / dbu)
        y0 = round((pitch_y - height) / 2 / dbu)
        cell.shapes(layer).insert(kdb.Box(x0, y0, x0 + round(width / dbu), y0 + round(height / dbu)))
        columns = int(die.width() * dbu / pitch_x) + 2
        rows = int(die.height() * dbu / pitch_y) + 2
        holder = scratch.create_cell(name)
        holder.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(die.left, die.bottom),
                                        kdb.Vector(round(pitch_x / dbu), 0), kdb.Vector(0, round(pitch_y / dbu)),
                                        columns, rows))
    return holder.begin_shapes_rec(layer)


def tiled(layout, die, inputs, script, border):
    processor = kdb.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = layout.dbu
    processor.frame = kdb.DBox(die.left * layout.dbu, die.bottom * layout.dbu,
                               die.right * layout.dbu, die.top * layout.dbu)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.tile_size(TILE, TILE)
    processor.tiles(int(die.width() * layout.dbu / TILE) + 1, int(die.height() * layout.dbu / TILE) + 1)
    processor.tile_border(border, border)
    for name, value in inputs.items():
        processor.input(name, value)
    collector = TileCollector()
    processor.output("fill", collector)
    processor.queue(script)
    processor.execute("fill")
    return collector.region()


def dbu_of(layout, microns):
    return round(microns / layout.dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.time()
    scripts = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/scripts"
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    width, height, x0, y0 = die_size(args.def_file)
    original = kdb.Layout()
    original.read(args.gds)
    kept = {cell.name for cell in original.each_cell()}
    del original

    # SEAL RING
    sealed = work / "sealed.gds"
    run(["klayout", "-n", "sg13g2", "-zz", "-r", str(scripts / "sealring.py"),
         "-rd", f"width={width}", "-rd", f"height={height}", "-rd", f"offset_x={x0}", "-rd", f"offset_y={y0}",
         "-rd", f"input={args.gds}", "-rd", f"output={sealed}"], work / "sealring.log")

    # The seal ring is flattened into the design's own top cell, so that the layout keeps exactly the
    # cells of the database.
    layout = kdb.Layout()
    layout.read(str(sealed))
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"metal_fill: {len(top)} top cells in {sealed}")
    top = top[0]
    added = [index for index in top.each_child_cell() if layout.cell(index).name not in kept]
    transforms_of = {index: [] for index in added}
    for instance in top.each_inst():
        if instance.cell_index in transforms_of:
            transforms_of[instance.cell_index] += list(instance.cell_inst.each_cplx_trans())
    placements = 0
    for index in added:
        cell = layout.cell(index)
        cell.flatten(True)
        transforms = transforms_of[index]
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            for transform in transforms:
                top.shapes(layer).insert(shapes, transform)
        placements += len(transforms)
    for index in added:
        layout.delete_cell(index)
    layout.cleanup()
    print(f"metal_fill: seal ring, {placements} placements of {len(added)} added cells flattened into {top.name}")

    def layer_of(number, datatype):
        return layout.layer(number, datatype)

    def top_region(number, datatype):
        return kdb.Region(top.shapes(layer_of(number, datatype)))

    # FILL AREA
    die = kdb.Box(dbu_of(layout, x0), dbu_of(layout, y0), dbu_of(layout, x0 + width), dbu_of(layout, y0 + height))
    scratch = kdb.Layout()
    scratch.dbu = layout.dbu
    seal_hole = top_region(*EDGE_SEAL).merged().holes()
    # The seal ring has 45-degree corners, and fill sized off them would leave the 5 nm grid, so the fill
    # area is built from whole pitch cells well inside the ring.
    cells = kdb.Region(lattice(scratch, die, FEOL_PITCH, FEOL_PITCH, FEOL_PITCH, FEOL_PITCH))
    cells.merged_semantics = False
    inside_seal = cells.inside(seal_hole.sized(-dbu_of(layout, SEAL_MARGIN))).merged()
    outlines = kdb.Region()
    blocks = {values[0]: kdb.Region() for values in METALS.values()}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA"):
            continue
        boxes = [cell.bbox().transformed(transform) for transform in instance.cell_inst.each_cplx_trans()]
        outlines.insert(boxes)
        # A macro or pad cell takes no fill on the metals it draws, however empty its inside looks.
        if cell.bbox().height() * layout.dbu > 10.0:
            for number in blocks:
                if not cell.begin_shapes_rec(layer_of(number, 0)).at_end():
                    blocks[number].insert(boxes)
    outlines.merge()
    print(f"metal_fill: {top.name} has {outlines.count()} merged cell outlines, {time.time() - start:.0f} s")

    fill_layers = {}

    # ACTIV AND GATPOLY FILL
    feol_keep = outlines.sized(dbu_of(layout, FEOL_SPACE))
    for number, datatype in FEOL_LAYERS:
        spacing = 0.0 if datatype == 23 else FEOL_SPACE
        feol_keep += top_region(number, datatype).sized(dbu_of(layout, spacing))
    feol_area = inside_seal - feol_keep
    gatpoly = tiled(layout, die,
                    {"area": feol_area,
                     "lattice": lattice(scratch, die, FEOL_PITCH, FEOL_PITCH, FEOL_GATPOLY, FEOL_GATPOLY)},
                    "_output(fill, lattice.inside(area & _tile), false)", 0.0)
    activ = gatpoly.sized(-dbu_of(layout, (FEOL_GATPOLY - FEOL_ACTIV) / 2))
    fill_layers[(5, FILL)] = gatpoly
    fill_layers[(1, FILL)] = activ
    print(f"metal_fill: GatPoly fill {gatpoly.area() * layout.dbu ** 2:.0f} um2, "
          f"Activ fill {activ.area() * layout.dbu ** 2:.0f} um2 in {gatpoly.count()} squares, {time.time() - start:.0f} s")

    # METAL FILL
    for name, (number, space, trans_space, min_width, square, pitch, free_form) in METALS.items():
        inputs = {"area": inside_seal - blocks[number].sized(dbu_of(layout, space)),
                  "trans": top.begin_shapes_rec(layer_of(*TRANS)),
                  "squares": lattice(scratch, die, pitch, pitch, square, square)}
        keep = [f"trans.sized({dbu_of(layout, trans_space)})"]
        for datatype in (0, 2, 29):
            inputs[f"metal{datatype}"] = top.begin_shapes_rec(layer_of(number, datatype))
            keep.append(f"metal{datatype}.sized(space)")
        for datatype, key in ((23, "nofill"), (24, "slit")):
            inputs[key] = top.begin_shapes_rec(layer_of(number, datatype))
            keep.append(key)
        inputs["nometal"] = top.begin_shapes_rec(layer_of(*NO_METAL_FILL))
        inputs["passiv"] = top.begin_shapes_rec(layer_of(*PASSIV))
        keep += ["nometal", "passiv.sized(space)"]
        script = [f"var space = {dbu_of(layout, space)};",
                  f"var free = (_tile.sized(-{dbu_of(layout, space / 2)}) & area) - ({' + '.join(keep)});",
                  "var square = squares.inside(free);"]
        if free_form:
            inputs["cells"] = lattice(scratch, die, pitch, pitch, pitch - space, pitch - space)
            half = dbu_of(layout, min_width / 2)
            script += ["var rest = (free - square.sized(space)) & cells;",
                       f"var pieces = rest.sized(-{half}).sized({half});",
                       f"var bad = pieces.width_check({dbu_of(layout, min_width)}).polygons(1) + "
                       "pieces.space_check(space).polygons(1);",
                       "_output(fill, square + pieces.not_interacting(bad), false);"]
        else:
            script.append("_output(fill, square, false);")
        fill = tiled(layout, die, inputs, "\n".join(script), 2 * trans_space)
        fill_layers[(number, FILL)] = fill
        print(f"metal_fill: {name} fill {fill.area() * layout.dbu ** 2:.0f} um2 in {fill.count()} shapes, "
              f"{time.time() - start:.0f} s")

    # A layer without fill means the DEF's die does not match the layout or a layer is missing.
    for (number, datatype), region in fill_layers.items():
        if region.is_empty():
            sys.exit(f"metal_fill: no fill on layer {number}/{datatype}")
        top.shapes(layer_of(number, datatype)).insert(region)
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"metal_fill: {args.out}, die {width} x {height} um, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
