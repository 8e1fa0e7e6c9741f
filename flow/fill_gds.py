"""Adds metal fill to the streamed GDS, in tiles, up to the kit's density rules."""

import argparse
import multiprocessing
import re
import sys

import klayout.db as db

# Layer, fill shapes from the largest down, space between fill shapes and
# space to other shapes, all in um. The kit asks 0.42 um from a fill shape
# to other metal and between fill shapes, and a fill shape on Metal1 to
# Metal5 from 1 um to 5 um wide (5 um to 10 um on the top metals, with 3 um
# of space), as its extra rules (MnFil.a1, MnFil.b) and main rules (MnFil.a2,
# MnFil.c) state.
FILL = [
    ("Metal2", 10, [(5.0, 5.0), (2.0, 2.0), (1.0, 5.0), (1.0, 2.0), (1.0, 1.0)], 0.45, 0.43),
    ("Metal3", 30, [(5.0, 5.0), (2.0, 2.0), (5.0, 1.0), (2.0, 1.0), (1.0, 1.0)], 0.45, 0.43),
    ("Metal4", 50, [(5.0, 5.0), (2.0, 2.0), (1.0, 1.0)], 0.6, 0.5),
    ("Metal5", 67, [(5.0, 5.0), (2.0, 2.0), (1.0, 1.0)], 0.6, 0.5),
    ("TopMetal1", 126, [(10.0, 5.0)], 3.0, 3.5),
    ("TopMetal2", 134, [(5.0, 10.0)], 3.0, 3.5),
]
# The top metals' gaps between the 40 um grid's straps are barely wider
# than one fill shape with its space, so there each free polygon gets a
# fill pattern aligned to its own corner rather than to the tile's grid.
ALIGNED_TO_POLYGON = ("TopMetal1", "TopMetal2")
# Metal2 and Metal3 carry the most routing, and with no fill shape narrower
# than 1 um they fall short of the global density of 35% on the tile's grid
# alone. There the grid's leftover takes further patterns, each aligned to
# the gaps it fills, and strips 1 um wide along the routing direction.
OFF_GRID = ("Metal2", "Metal3")
OFF_GRID_NUMBERS = {number for name, number, *_ in FILL if name in OFF_GRID}
DRAWN_DATATYPES = (0, 2)
FILL_DATATYPE = 22

LAYOUT = None


def tile_fill(job):
    """Arrays of fill shapes of one layer in one tile, as (size index, origin,
    steps and counts), in database units."""
    number, sizes, space, keep, box, keepouts, aligned = job
    dbu = LAYOUT.dbu
    top = LAYOUT.top_cell()
    tile = db.Box(*box)
    reach = int(round(keep / dbu)) + 1
    shapes = db.Region()
    for datatype in DRAWN_DATATYPES:
        index = LAYOUT.find_layer(number, datatype)
        if index is not None:
            shapes.insert(db.Region(top.begin_shapes_rec_touching(index, tile.enlarged(db.Vector(reach, reach)))))
    half = int(round(space / 2 / dbu))
    free = db.Region(tile) - shapes.merged().sized(int(round(keep / dbu)) - half)
    for keepout in keepouts:
        free -= db.Region(db.Box(*keepout))
    arrays = []
    scratch = db.Layout()
    scratch.dbu = dbu
    for size_index, (width, height) in enumerate(sizes):
        if free.is_empty():
            break
        cell = scratch.create_cell(f"fill_{size_index}")
        shape = db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))
        cell.shapes(scratch.layer(1, 0)).insert(shape)
        target = scratch.create_cell(f"target_{size_index}")
        footprint = shape.enlarged(db.Vector(half, half))
        if aligned:
            target.fill_region(free, cell.cell_index(), footprint, None)
        else:
            target.fill_region(free, cell.cell_index(), footprint, db.Point(tile.left + half, tile.bottom + half))
            rest = free - placed(target).sized(half)
            if number in OFF_GRID_NUMBERS and not rest.is_empty():
                target.fill_region_multi(rest, cell.cell_index(), footprint, db.Vector(footprint.width(), 0),
                                         db.Vector(0, footprint.height()), db.Vector(0, 0), None, db.Box())
        used = placed(target)
        for instance in target.each_inst():
            array = instance.cell_inst
            arrays.append((size_index, array.trans.disp.x, array.trans.disp.y, array.a.x, array.a.y,
                           array.b.x, array.b.y, max(1, array.na), max(1, array.nb)))
        free -= used.sized(half)
    return arrays


def placed(target):
    """The fill shapes placed in target so far, each array by its extent."""
    used = db.Region()
    for instance in target.each_inst():
        used.insert(instance.bbox())
    return used


def main():
    global LAYOUT
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", type=float, default=200.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--keepout", nargs="*", default=[],
                        help="LAYER:x0,y0,x1,y1 in um, an area that takes no fill on that layer")
    parser.add_argument("--straps", help="sign-off power sources, whose rows the chip grid crosses on --strap-layer")
    parser.add_argument("--strap-layer", default="TopMetal2")
    parser.add_argument("--strap-margin", type=float, default=15.0, help="um kept free each side of a strap's centre")
    args = parser.parse_args()

    LAYOUT = db.Layout()
    LAYOUT.read(args.gds)
    top = LAYOUT.top_cell()
    dbu = LAYOUT.dbu
    chip = top.bbox()

    keepouts = {}
    # The chip grid's straps cross the block at the rows of the supply taps,
    # so those bands take no fill on the strap layer.
    if args.straps:
        with open(args.straps) as handle:
            rows = sorted({float(y) for x, y in re.findall(r'\[\s*"[^"]+"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]', handle.read())})
        if not rows:
            print(f"fill: no supply taps in {args.straps}", file=sys.stderr)
            return 1
        for y in rows:
            keepouts.setdefault(args.strap_layer, []).append(
                (chip.left, int(round((y - args.strap_margin) / dbu)), chip.right, int(round((y + args.strap_margin) / dbu))))
    for item in args.keepout:
        layer, corners = item.split(":")
        keepouts.setdefault(layer, []).append(tuple(int(round(float(value) / dbu)) for value in corners.split(",")))

    # JOBS BY LAYER AND TILE
    tile = int(round(args.tile / dbu))
    jobs = []
    for name, number, sizes, space, keep in FILL:
        for x in range(chip.left, chip.right, tile):
            for y in range(chip.bottom, chip.top, tile):
                box = (x, y, min(chip.right, x + tile), min(chip.top, y + tile))
                jobs.append((number, sizes, space, keep, box, keepouts.get(name, []), name in ALIGNED_TO_POLYGON))

    # FILL
    # The workers share the layout read above, and the fill shapes go into
    # one cell a layer and size, placed in the design's top cell.
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = pool.map(tile_fill, jobs, chunksize=8)
    arrays = {}
    for job, found in zip(jobs, results):
        arrays.setdefault(job[0], []).extend(found)
    for name, number, sizes, space, keep in FILL:
        cells = []
        for width, height in sizes:
            cell = LAYOUT.create_cell(f"fill_{name}_{width:g}x{height:g}")
            cell.shapes(LAYOUT.layer(number, FILL_DATATYPE)).insert(
                db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu))))
            cells.append(cell)
        count = 0
        for size_index, x, y, ax, ay, bx, by, na, nb in arrays.get(number, []):
            top.insert(db.CellInstArray(cells[size_index].cell_index(), db.Trans(db.Vector(x, y)),
                                        db.Vector(ax, ay), db.Vector(bx, by), na, nb))
            count += na * nb
        print(f"fill: {name} {count} shapes")
    LAYOUT.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
