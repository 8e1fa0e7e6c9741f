"""Redoes the metal fill of a released GDS only where a metal-only ECO changed the routes."""

import argparse
import multiprocessing
import os
import re
import sys

import klayout.db as db

import fill_gds
from fill_gds import ALIGNED_TO_POLYGON, DRAWN_DATATYPES, FILL, FILL_DATATYPE, tile_fill

# Layers a metal-only ECO may change
METAL_STACK = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}
# Base layers named in messages
BASE_NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 28: "SalBlock", 31: "NWell",
    44: "ThickGateOx", 46: "PWell", 189: "prBoundary",
}


class RefillError(Exception):
    pass


def fill_cell_name(name, width, height):
    return f"fill_{name}_{width:g}x{height:g}"


def layer_label(key):
    name = METAL_STACK.get(key[0]) or BASE_NAMES.get(key[0]) or "layer"
    return f"{name} {key[0]}/{key[1]}"


def read_layout(path, role):
    if not os.path.isfile(path):
        raise RefillError(f"{role} GDS {path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise RefillError(f"cannot read {role} GDS {path}: {str(error).splitlines()[0]}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise RefillError(f"{role} GDS {path} has {len(tops)} top cells, expected one")
    return layout


def strap_keepouts(args, chip, dbu):
    """Boxes without fill by layer name, as fill_gds.py reads --straps and --keepout."""
    keepouts = {}
    if args.straps:
        if not os.path.isfile(args.straps):
            raise RefillError(f"straps file {args.straps} not found")
        with open(args.straps) as handle:
            text = handle.read()
        rows = sorted({float(y) for x, y in re.findall(r'\[\s*"[^"]+"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]', text)})
        if not rows:
            raise RefillError(f"no supply taps in {args.straps}")
        for y in rows:
            keepouts.setdefault(args.strap_layer, []).append(
                (chip.left, int(round((y - args.strap_margin) / dbu)), chip.right, int(round((y + args.strap_margin) / dbu))))
    for item in args.keepout:
        try:
            layer, corners = item.split(":")
            box = tuple(int(round(float(value) / dbu)) for value in corners.split(","))
        except ValueError:
            raise RefillError(f"keepout {item} is not LAYER:x0,y0,x1,y1")
        if len(box) != 4:
            raise RefillError(f"keepout {item} is not LAYER:x0,y0,x1,y1")
        keepouts.setdefault(layer, []).append(box)
    return keepouts


def released_fill_cells(released):
    """The released fill cells by cell index, as (layer row of FILL, size index)."""
    top = released.top_cell()
    cells = {}
    for row, (name, number, sizes, space, keep) in enumerate(FILL):
        for size_index, (width, height) in enumerate(sizes):
            cell = released.cell(fill_cell_name(name, width, height))
            if cell is None:
                continue
            expected = db.Box(0, 0, int(round(width / released.dbu)), int(round(height / released.dbu)))
            shapes = [(released.get_info(index), shape.polygon) for index in released.layer_indexes()
                      for shape in cell.shapes(index).each()]
            if (cell.child_instances() or len(shapes) != 1
                    or (shapes[0][0].layer, shapes[0][0].datatype) != (number, FILL_DATATYPE)
                    or not shapes[0][1].is_box() or shapes[0][1].bbox() != expected):
                raise RefillError(f"released cell {cell.name} is not a fill cell as fill_gds.py writes it")
            for parent in cell.each_parent_inst():
                if parent.parent_cell_index() != top.cell_index():
                    raise RefillError(f"released fill cell {cell.name} is placed outside the top cell")
                if parent.child_inst().is_complex():
                    raise RefillError(f"released fill cell {cell.name} is placed rotated or magnified off the grid")
            cells[cell.cell_index()] = (row, size_index)
    if not cells:
        raise RefillError("the released GDS has no fill cells")
    return cells


# DIFFERENCES
def changed_layers(released, merged, fill_cells):
    """The XOR of the drawn shapes per (layer, datatype), fill left out.

    A hierarchical diff narrows down where the layouts can differ, and the
    exact XOR is then taken of the flat shapes there only."""
    tops = (released.top_cell(), merged.top_cell())
    fill_layers = {(number, FILL_DATATYPE) for name, number, sizes, space, keep in FILL}
    instances = ([], [])
    polygons = {}
    selected = (set(), set())
    whole = set()
    state = {"top": False, "cells": None, "layer": None}

    def begin_cell(first, second):
        state["top"] = first.cell_index() == tops[0].cell_index()
        state["cells"] = (first, second)

    def begin_layer(info, first, second):
        state["layer"] = (info.layer, info.datatype)

    def instance_event(side):
        layout = (released, merged)[side]

        def event(array, prop_id):
            if state["top"]:
                if side == 0 and array.cell_index in fill_cells:
                    return
                instances[side].append(array.dup())
            else:
                selected[side].add(array.cell_index)
                selected[side].update(layout.cell(array.cell_index).called_cells())
        return event

    def polygon_event(polygon, prop_id):
        if state["top"]:
            polygons.setdefault(state["layer"], db.Region()).insert(polygon)
        else:
            for side in (0, 1):
                selected[side].add(state["cells"][side].cell_index())

    def layer_event(info):
        whole.add((info.layer, info.datatype))

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    diff.on_instance_in_a_only = instance_event(0)
    diff.on_instance_in_b_only = instance_event(1)
    diff.on_polygon_in_a_only = polygon_event
    diff.on_polygon_in_b_only = polygon_event
    diff.on_box_in_a_only = lambda box, prop_id: polygon_event(db.Polygon(box), prop_id)
    diff.on_box_in_b_only = lambda box, prop_id: polygon_event(db.Polygon(box), prop_id)
    diff.on_path_in_a_only = lambda path, prop_id: polygon_event(path.polygon(), prop_id)
    diff.on_path_in_b_only = lambda path, prop_id: polygon_event(path.polygon(), prop_id)
    diff.on_layer_in_a_only = layer_event
    diff.on_layer_in_b_only = layer_event
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextDetails)
    diff.compare(tops[0], tops[1], flags, 0)

    # Texts carry no geometry and take no part.
    layouts = (released, merged)
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()
                   if info.layer >= 0 and info.datatype >= 0} - fill_layers)
    extent = db.Region(tops[0].bbox()) + db.Region(tops[1].bbox())
    changes = {}
    for key in keys:
        indexes = [layout.find_layer(*key) for layout in layouts]
        candidates = db.Region()
        if key in polygons:
            candidates += polygons[key]
        for side in (0, 1):
            index = indexes[side]
            if index is None:
                continue
            cache = {}
            for array in instances[side]:
                if array.cell_index not in cache:
                    cache[array.cell_index] = db.Region(layouts[side].cell(array.cell_index).begin_shapes_rec(index))
                shapes = cache[array.cell_index]
                if not shapes.is_empty():
                    for trans in array.each_cplx_trans():
                        candidates.insert(shapes.transformed(trans))
            if selected[side]:
                shapes = tops[side].begin_shapes_rec(index)
                shapes.unselect_all_cells()
                shapes.select_cells(sorted(selected[side]))
                candidates.insert(shapes)
        if key in whole:
            candidates = extent.dup()
        if candidates.is_empty():
            continue
        area = candidates.extents().merged()
        flat = []
        for side in (0, 1):
            region = db.Region()
            if indexes[side] is not None:
                region.insert(db.RecursiveShapeIterator(layouts[side], tops[side], indexes[side], area, False))
            flat.append(region)
        changed = ((flat[0] ^ flat[1]) & area).merged()
        if not changed.is_empty():
            changes[key] = changed
    return changes


# REFILL OF ONE LAYER
def refill_layer(released, merged, fill_cells, row, changed, keepouts, tile, scratch):
    """Windows, fill taken out and the jobs to fill them again on one layer."""
    name, number, sizes, space, keep = FILL[row]
    dbu = merged.dbu
    chip = db.Region(merged.top_cell().bbox())
    released_top = released.top_cell()
    half = int(round(space / 2 / dbu))
    grow = int(round((keep + max(max(size) for size in sizes) + space) / dbu))
    windows = (changed.sized(grow) & chip).merged()
    layer_cells = {index: size_index for index, (cell_row, size_index) in fill_cells.items() if cell_row == row}

    # Fill shapes touching a window
    touched = {}
    for polygon in windows.each():
        for instance in released_top.each_touching_inst(polygon.bbox()):
            if instance.cell_index in layer_cells:
                array = instance.cell_inst
                touched[array] = released.cell(array.cell_index).bbox()
    elements = db.Region()
    elements.merged_semantics = False
    for array, shape in touched.items():
        for trans in array.each_trans():
            elements.insert(shape.transformed(trans))
    removed = {polygon.bbox() for polygon in elements.interacting(windows).each()}
    exploded = {}
    for array, shape in touched.items():
        kept = [trans for trans in array.each_trans() if shape.transformed(trans) not in removed]
        if len(kept) < array.size():
            exploded[array] = kept

    # Refill area
    # The places of the removed shapes, with half the space around them, are
    # filled again along with the windows.
    area = db.Region()
    for box in removed:
        area.insert(box.enlarged(db.Vector(half, half)))
    area = ((area + windows).merged() & chip).merged()

    # Obstacles for the fill jobs
    # tile_fill keeps the keep distance from every drawn shape it reads, so
    # kept fill goes in sized by (space - keep): the new fill then keeps the
    # fill-to-fill space from it.
    bias = int(round(space / dbu)) - int(round(keep / dbu))
    if bias < 0 and min(min(size) for size in sizes) <= 2 * -bias * dbu:
        raise RefillError(f"{name}: the fill-to-fill space cannot be kept with kept fill as obstacles")
    reach = int(round(keep / dbu)) + 1
    chip_box = merged.top_cell().bbox()
    tiles = []
    for x in range(chip_box.left, chip_box.right, tile):
        for y in range(chip_box.bottom, chip_box.top, tile):
            box = db.Box(x, y, min(chip_box.right, x + tile), min(chip_box.top, y + tile))
            if not (area & db.Region(box)).is_empty():
                tiles.append(box)
    jobs = []
    if tiles:
        reached = db.Region()
        for box in tiles:
            reached.insert(box.enlarged(db.Vector(reach, reach)))
        reached.merge()
        top = scratch.top_cell()
        for datatype in DRAWN_DATATYPES:
            index = merged.find_layer(number, datatype)
            if index is not None:
                top.shapes(scratch.layer(number, 0)).insert(
                    db.Region(db.RecursiveShapeIterator(merged, merged.top_cell(), index, reached, False)))
        near = db.Region()
        fill_index = released.find_layer(number, FILL_DATATYPE)
        if fill_index is not None:
            margin = 2 * int(round(space / dbu)) + reach
            near.insert(db.RecursiveShapeIterator(released, released_top, fill_index,
                                                  area.sized(margin).extents().merged(), False))
        near.merged_semantics = False
        kept = near.not_interacting(windows)
        kept.merged_semantics = False
        top.shapes(scratch.layer(number, 2)).insert(kept.sized(bias))

        # Each tile's part outside the refill area goes in as keepout boxes.
        for box in tiles:
            outside = (db.Region(box) - area).decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
            boxes = [(piece.bbox().left, piece.bbox().bottom, piece.bbox().right, piece.bbox().top)
                     for piece in outside.each()]
            jobs.append((number, sizes, space, keep, (box.left, box.bottom, box.right, box.top),
                         keepouts.get(name, []) + boxes, name in ALIGNED_TO_POLYGON))
    return windows, removed, exploded, jobs


def refill(args):
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    # INPUTS
    if args.jobs < 1:
        raise RefillError("--jobs must be at least 1")
    if os.path.abspath(args.out) in (os.path.abspath(args.gds), os.path.abspath(args.released)):
        raise RefillError(f"--out {args.out} would overwrite an input")
    merged = read_layout(args.gds, "new")
    released = read_layout(args.released, "released")
    dbu = merged.dbu
    if abs(released.dbu - dbu) > 1e-12:
        raise RefillError(f"database units differ: released {released.dbu:g}, new {dbu:g} um")
    top = merged.top_cell()
    if released.top_cell().name != top.name:
        raise RefillError(f"top cell mismatch: released {released.top_cell().name}, new {top.name}")
    names = {fill_cell_name(name, width, height) for name, number, sizes, space, keep in FILL for width, height in sizes}
    present = sorted(cell.name for cell in merged.each_cell() if cell.name in names)
    if present:
        raise RefillError(f"the new GDS {args.gds} already has fill cells, first {present[0]}")
    fill_cells = released_fill_cells(released)
    chip = top.bbox()
    keepouts = strap_keepouts(args, chip, dbu)
    tile = int(round(args.tile / dbu))
    if tile <= 0:
        raise RefillError("--tile must be positive")

    # CHANGES
    changes = changed_layers(released, merged, fill_cells)
    base = [key for key in changes if key[0] not in METAL_STACK]
    if base:
        details = []
        for key in base:
            where = next(changes[key].each()).bbox().center()
            details.append(f"{layer_label(key)} over {changes[key].area() * dbu * dbu:.3f} um2 in"
                           f" {changes[key].count()} places, first near ({where.x * dbu:.3f}, {where.y * dbu:.3f}) um")
        raise RefillError("the ECO is not metal-only, base layers differ: " + "; ".join(details))
    fill_numbers = {number for name, number, sizes, space, keep in FILL}
    for key in sorted(changes):
        if key[0] not in fill_numbers or key[1] not in DRAWN_DATATYPES:
            say(f"refill: {layer_label(key)} changed over {changes[key].area() * dbu * dbu:.3f} um2, no refill for it")

    # WINDOWS AND JOBS
    scratch = db.Layout()
    scratch.dbu = dbu
    scratch.create_cell(top.name)
    layers = {}
    jobs = []
    for row, (name, number, sizes, space, keep) in enumerate(FILL):
        changed = db.Region()
        for datatype in DRAWN_DATATYPES:
            if (number, datatype) in changes:
                changed += changes[(number, datatype)]
        if changed.is_empty():
            continue
        windows, removed, exploded, layer_jobs = refill_layer(
            released, merged, fill_cells, row, changed.merged(), keepouts, tile, scratch)
        layers[row] = (windows, removed, exploded)
        jobs.extend(layer_jobs)

    # REFILL
    results = []
    if jobs:
        fill_gds.LAYOUT = scratch
        with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
            results = pool.map(tile_fill, jobs, chunksize=1)
    added = {}
    for job, found in zip(jobs, results):
        added.setdefault(job[0], []).extend(found)

    # OUTPUT
    # Kept fill stays as the released arrays, except those that lost a shape
    # to a window, which go in shape by shape.
    exploded = {}
    for windows, removed, layer_exploded in layers.values():
        exploded.update(layer_exploded)
    cells = {}
    for row, (name, number, sizes, space, keep) in enumerate(FILL):
        for size_index, (width, height) in enumerate(sizes):
            cell = merged.create_cell(fill_cell_name(name, width, height))
            cell.shapes(merged.layer(number, FILL_DATATYPE)).insert(
                db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu))))
            cells[(row, size_index)] = cell.cell_index()
    counts = {}
    for index, (row, size_index) in fill_cells.items():
        target = cells[(row, size_index)]
        for parent in released.cell(index).each_parent_inst():
            array = parent.child_inst().cell_inst
            if array in exploded:
                for trans in exploded[array]:
                    top.insert(db.CellInstArray(target, trans))
                counts[row] = counts.get(row, 0) + len(exploded[array])
            else:
                array.cell_index = target
                top.insert(array)
                counts[row] = counts.get(row, 0) + array.size()
    new_counts = {}
    for row, (name, number, sizes, space, keep) in enumerate(FILL):
        for size_index, x, y, ax, ay, bx, by, na, nb in added.get(number, []):
            top.insert(db.CellInstArray(cells[(row, size_index)], db.Trans(db.Vector(x, y)),
                                        db.Vector(ax, ay), db.Vector(bx, by), na, nb))
            new_counts[row] = new_counts.get(row, 0) + na * nb
    try:
        merged.write(args.out)
    except RuntimeError as error:
        raise RefillError(f"cannot write {args.out}: {str(error).splitlines()[0]}")

    # REPORT
    total_windows = 0
    for row, (name, number, sizes, space, keep) in enumerate(FILL):
        total = counts.get(row, 0) + new_counts.get(row, 0)
        if row not in layers:
            say(f"refill: {name} no windows, {total} shapes")
            continue
        windows, removed = layers[row][:2]
        total_windows += windows.count()
        plural = "window" if windows.count() == 1 else "windows"
        say(f"refill: {name} {windows.count()} {plural} over {windows.area() * dbu * dbu:.1f} um2,"
            f" {len(removed)} removed, {new_counts.get(row, 0)} added, {total} shapes")
    if not changes:
        say("refill: no change")
    else:
        say(f"refill: {total_windows} windows on {len(layers)} layers")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the ECO's streamed layout without fill")
    parser.add_argument("--released", required=True, help="the released layout with its fill")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--tile", type=float, default=200.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--keepout", nargs="*", default=[],
                        help="LAYER:x0,y0,x1,y1 in um, an area that takes no fill on that layer")
    parser.add_argument("--straps", help="sign-off power sources, whose rows the chip grid crosses on --strap-layer")
    parser.add_argument("--strap-layer", default="TopMetal2")
    parser.add_argument("--strap-margin", type=float, default=15.0, help="um kept free each side of a strap's centre")
    args = parser.parse_args()
    try:
        lines = refill(args)
    except RefillError as error:
        print(f"refill: {error}", file=sys.stderr)
        if args.report:
            with open(args.report, "w") as handle:
                handle.write(f"refill: failed: {error}\n")
        return 1
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
