# Metal fill into a DEF copy

import argparse
import sys
import time

import klayout.db as db

FILLER = 22
METALS = [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5"),
          (126, "TopMetal1"), (134, "TopMetal2")]


def log(message):
    print(f"fill-def: {message}", flush=True)


def fail(message):
    log(message)
    sys.exit(1)


def fill_shapes(layout, name, layer):
    """Fill of one layer, flat, from the fill cells placed in the top, and the count of shapes on the
    fill datatype elsewhere"""
    top = layout.top_cell()
    index = layout.find_layer(layer, FILLER)
    if index is None:
        fail(f"no {name} fill layer ({layer}/{FILLER}) in the GDS")
    region = db.Region()
    for child in top.each_child_cell():
        cell = layout.cell(child)
        if not cell.name.startswith("fill_"):
            continue
        for parent in cell.each_parent_inst():
            if parent.parent_cell_index() == top.cell_index():
                region += db.Region(cell.begin_shapes_rec(index)).transformed(parent.inst().cplx_trans)
    outside = db.Region(top.begin_shapes_rec(index)).count() - region.count()
    return region, outside


def rectangles(region):
    """Boxes of a Manhattan region: a box stays whole, a polygon is cut into horizontal slabs"""
    boxes = []
    for polygon in region.each():
        if polygon.is_box():
            boxes.append(polygon.bbox())
            continue
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                fail(f"fill shape {polygon} is not Manhattan")
            boxes.append(piece.bbox())
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--net", default="VSS")
    args = parser.parse_args()
    start = time.time()

    # Read the fill of every metal from the GDS
    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        fail(f"expected one top cell in {args.gds}, found {len(layout.top_cells())}")
    log(f"read {args.gds}, top {layout.top_cell().name} ({time.time() - start:.0f} s)")

    # Check the DEF's units against the GDS grid
    with open(args.def_in) as source:
        lines = source.readlines()
    units = next((int(line.split()[3]) for line in lines[:50] if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        fail(f"no UNITS DISTANCE MICRONS in {args.def_in}")
    scale = layout.dbu * units
    if abs(scale - round(scale)) > 1e-9:
        fail(f"GDS grid {layout.dbu} um does not map onto {units} DEF units per um")
    scale = int(round(scale))

    # Collect the fill as boxes per layer
    rects = []
    for layer, name in METALS:
        region, outside = fill_shapes(layout, name, layer)
        if region.is_empty():
            fail(f"no {name} fill shapes in the fill cells of {args.gds}")
        boxes = rectangles(region)
        area = sum(box.area() for box in boxes) * layout.dbu ** 2 / 1e6
        # Grow an odd side by one DEF unit: the DEF reader keeps a rectangle as a wire on its
        # centre line and drops one whose width is odd
        for box in boxes:
            left, bottom, right, top = (value * scale for value in (box.left, box.bottom, box.right, box.top))
            right += (right - left) % 2
            top += (top - bottom) % 2
            rects.append(f"      + RECT {name} ( {left} {bottom} ) ( {right} {top} )\n")
        log(f"{name}: {region.count()} shapes, {len(boxes)} boxes, {area:.3f} mm2"
            + (f", {outside} more on {layer}/{FILLER} outside the fill cells, left out" if outside else ""))

    # Find the end of the ground net in SPECIALNETS
    try:
        begin = lines.index(next(line for line in lines if line.startswith("SPECIALNETS")))
        end = lines.index("END SPECIALNETS\n", begin)
    except (StopIteration, ValueError):
        fail(f"no SPECIALNETS section in {args.def_in}")
    head = next((n for n in range(begin, end) if lines[n].split()[:2] == ["-", args.net]), None)
    if head is None:
        fail(f"no special net {args.net} in {args.def_in}")
    tail = next((n for n in range(head, end) if lines[n].rstrip().endswith(";")), None)
    if tail is None or not any("USE GROUND" in lines[n] for n in range(head, tail + 1)):
        fail(f"special net {args.net} in {args.def_in} is not a ground net")

    # Write the copy with the fill as wiring of the ground net before its closing semicolon
    closing = lines[tail].rstrip()
    lines[tail] = closing[:-1].rstrip() + "\n"
    with open(args.def_out, "w") as target:
        target.writelines(lines[:tail + 1])
        target.writelines(rects)
        target.write("      ;\n")
        target.writelines(lines[tail + 1:])
    log(f"wrote {args.def_out}: {len(rects)} fill boxes on {args.net} ({time.time() - start:.0f} s)")


main()
