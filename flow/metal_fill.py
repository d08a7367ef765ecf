#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

import klayout.db as kdb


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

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

    # METAL FILL
    # Activ and GatPoly fill is left out: on a die of this size it runs for far over half an hour.
    filled = work / "filled.gds"
    run(["klayout", "-n", "sg13g2", "-zz", "-r", str(scripts / "filler.py"),
         "-rd", f"output_file={filled}", "-rd", "no_activ", str(sealed)], work / "filler.log")

    # The seal ring and fill cells are flattened into the design's own top cell, so that the
    # layout keeps exactly the cells of the database.
    layout = kdb.Layout()
    layout.read(str(filled))
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"metal_fill: {len(top)} top cells in {filled}")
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
    flattened = len(added)
    layout.write(args.out)
    print(f"metal_fill: {args.out}, die {width} x {height} um, {placements} placements of {flattened} added cells "
          f"flattened into {top.name}")


if __name__ == "__main__":
    main()
