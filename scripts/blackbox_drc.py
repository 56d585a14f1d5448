# The kit's DRC decks where our shapes enter the kit's black-box cells in the final GDS
#
# Sign-off's drc takes the kit's pads, I/O fillers, corners, bond pads and SRAMs as black boxes: it
# checks our metal against theirs, but not what our shapes do with the shapes inside them (a grid via
# drawn over a pad's own via array, say). For every such instance that our shapes (wires, vias, grid,
# cells, fill, seal ring) enter, this check cuts a window out of the final GDS: the box of our shapes
# inside the instance's outline, grown by --margin. It runs the kit's main deck (ihp-sg13g2.drc, every
# table) and its maximal deck (sg13g2_maximal.drc) on the windows, and both again on the same windows
# with the black-box cells alone. A marker of the whole layout that the cells alone do not give, and
# that touches an instance's outline grown by --judge, is a fault of ours. The cut makes shapes that
# the die does not have: where it cuts the cells' shapes, both runs give the same markers, and it cuts
# our shapes only --margin outside the outlines, where their markers are not judged. Only the back
# end's layers go into the windows (BACK_END below).

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

import klayout.db as db

BLACK_BOXES = re.compile(r"^(sg13g2_IOPad\w+|sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+|RM_IHPSG13_\w+)$")
# Each of these must be found in the GDS, so that a renamed cell cannot drop out of the check
REQUIRED = ["sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_Corner", "bondpad_70x70", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
DECKS = {
    "main": os.path.join(DECK_DIR, "ihp-sg13g2.drc"),
    "maximal": os.path.join(DECK_DIR, "rule_decks/sg13g2_maximal.drc"),
}
WINDOW_TOP = "blackbox_windows"
# The back end, whose layers alone the windows hold: Metal1 to TopMetal2 with their vias, the MIM
# layers, the passivation and pad openings, and the metal fill keep-out. Every shape of ours inside a
# black-box outline lies on one of them (the check fails otherwise), so the kit cells' front end,
# which takes most of the decks' time, is left out of both runs.
BACK_END = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134, 36, 129, 9, 41, 160}


def log(message):
    print(f"blackbox-drc: {message}", flush=True)


def fail(message):
    log(message)
    sys.exit(1)


def black_box_instances(layout, top, masters=None):
    """Outlines in dbu of the top cell's black-box instances, by master"""
    found = {}
    for inst in top.each_inst():
        name = inst.cell.name
        if BLACK_BOXES.match(name) and (masters is None or name in masters):
            found.setdefault(name, []).append(inst.bbox())
    return found


def write_windows(layout, top, boxes, path):
    """Cut the boxes out of the top cell into one new top cell and write that cell's tree"""
    clips = layout.multi_clip(top.cell_index(), boxes)
    window = layout.create_cell(WINDOW_TOP)
    for clip in clips:
        window.insert(db.CellInstArray(clip, db.Trans()))
    options = db.SaveLayoutOptions()
    options.add_cell(window.cell_index())
    layout.write(path, options)


def cells_alone(layout, top):
    """Strip the top cell to its black-box instances"""
    for index in layout.layer_indexes():
        top.shapes(index).clear()
    doomed = [inst for inst in top.each_inst() if not BLACK_BOXES.match(inst.cell.name)]
    for inst in doomed:
        inst.delete()
    layout.cleanup()


def plant_via(layout, top, outlines):
    """A TopVia2 cut half a micron off a cut inside the first VDD pad, in the top cell; returns it"""
    via_layer = layout.find_layer(133, 0)
    if via_layer is None:
        fail("plant: the GDS has no TopVia2 layer")
    pad = outlines["sg13g2_IOPadVdd"][0]
    it = top.begin_shapes_rec_touching(via_layer, pad)
    while not it.at_end():
        if it.cell().name == "sg13g2_IOPadVdd":
            cut = it.shape().bbox().transformed(it.trans())
            planted = cut.moved(int(round(0.5 / layout.dbu)), 0)
            top.shapes(via_layer).insert(planted)
            log(f"plant: TopVia2 cut at {planted.to_dtype(layout.dbu)} over the pad's cut at {cut.to_dtype(layout.dbu)}")
            return planted
        it.next()
    fail("plant: no TopVia2 cut inside the supply pad")


def run_deck(name, gds, out_dir, threads, timeout):
    """One deck on one GDS; returns the report's path, or fails"""
    report = os.path.join(out_dir, f"{name}.lyrdb")
    deck_log = os.path.join(out_dir, f"{name}.log")
    command = ["klayout", "-b", "-r", DECKS[name],
               "-rd", f"input={gds}", "-rd", f"topcell={WINDOW_TOP}", "-rd", f"report={report}",
               "-rd", f"log={deck_log}", "-rd", "run_mode=deep", "-rd", f"threads={threads}",
               "-rd", "tables=main", "-rd", "no_feol=false", "-rd", "no_beol=false",
               "-rd", "no_offgrid=false", "-rd", "no_angle=false", "-rd", "no_pin=false",
               "-rd", "no_forbidden=false", "-rd", "no_recommended=false", "-rd", "precheck_drc=false"]
    started = time.time()
    with open(os.path.join(out_dir, f"{name}.stdout"), "w") as stdout:
        try:
            status = subprocess.run(command, stdout=stdout, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"{name} deck on {gds} did not finish in {timeout} s"
    if status != 0:
        return None, f"{name} deck on {gds} exited {status}, see {out_dir}/{name}.stdout"
    if not os.path.isfile(report):
        return None, f"{name} deck on {gds} wrote no report {report}"
    log(f"{name} deck on {os.path.basename(gds)}: {time.time() - started:.0f} s")
    return report, None


NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def marker_box(value):
    """The bounding box in um of one marker value (box, polygon, edge, edge pair)"""
    numbers = [float(n) for n in NUMBER.findall(value.split(":", 1)[1] if ":" in value else value)]
    if len(numbers) < 4 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return db.DBox(min(xs), min(ys), max(xs), max(ys))


def cell_placements(layout, window_index, cell_index, memo):
    """Every transformation from a cell into the window cell, by the cell's parents"""
    if cell_index not in memo:
        if cell_index == window_index:
            memo[cell_index] = [db.ICplxTrans()]
        else:
            found = []
            for parent in layout.cell(cell_index).each_parent_inst():
                above = cell_placements(layout, window_index, parent.parent_cell_index(), memo)
                if above:
                    members = list(parent.child_inst().cell_inst.each_cplx_trans())
                    found.extend(up * member for up in above for member in members)
            memo[cell_index] = found
    return memo[cell_index]


def placements(layout, window, cell_name, variant, cache):
    """Every transformation from a cell into the window cell; a variant keeps those of its orientation"""
    key = (cell_name, variant)
    if key not in cache:
        cell = layout.cell(cell_name)
        if cell is None:
            fail(f"a marker names the cell {cell_name}, which the window's layout does not have")
        found = cell_placements(layout, window.cell_index(), cell.cell_index(), cache.setdefault("memo", {}))
        if variant:
            found = [t for t in found
                     if db.Trans(t.rot() % 4, t.is_mirror(), 0, 0).to_s().split()[0] == variant]
        if not found:
            fail(f"a marker names the cell {cell_name} ({variant or 'no variant'}), which the window does not place")
        cache[key] = found
    return cache[key]


def read_markers(report, layout, window):
    """Markers of one report as {(category, box in dbu in the window)}; fails on what it can't read"""
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"cannot parse {report}: {error}")
    items = root.find("items")
    if items is None or root.find("categories") is None or root.find("cells") is None:
        fail(f"{report} has no categories, cells or items section")
    cells = set()
    for cell in root.find("cells").findall("cell"):
        name = (cell.findtext("name") or "").strip()
        variant = (cell.findtext("variant") or "").strip()
        cells.add(f"{name}:{variant}" if variant else name)
    cache = {}
    markers = set()
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        values = item.find("values")
        if not category or not cell or values is None:
            fail(f"{report}: an item without category, cell or values")
        if cell not in cells:
            fail(f"{report}: a marker of {category} in the cell {cell}, which the report does not list")
        name, _, variant = cell.partition(":")
        transforms = placements(layout, window, name, variant, cache)
        for value in values.findall("value"):
            text = (value.text or "").strip()
            box = marker_box(text)
            if box is None:
                fail(f"{report}: cannot read the marker '{text[:80]}' of {category}")
            local = box.to_itype(layout.dbu)
            for transform in transforms:
                placed = local.transformed(transform)
                markers.add((category, placed.left, placed.bottom, placed.right, placed.top))
    return markers


def our_shapes(layout, top):
    """Strip the top cell to what is ours: every shape and instance but the black-box instances"""
    doomed = [inst for inst in top.each_inst() if BLACK_BOXES.match(inst.cell.name)]
    for inst in doomed:
        inst.delete()


def windows_of(ours, ours_top, outlines, margin):
    """For each black-box outline that our shapes enter, the box of our shapes inside it, grown"""
    # Datatype 4 is the kit's boundary purpose (prBoundary, EdgeSeal.boundary): outlines, not material
    layers = [layer for layer in ours.layer_indexes() if ours.get_info(layer).datatype != 4]
    windows = []
    for name, boxes in sorted(outlines.items()):
        for outline in boxes:
            inside = db.Box()
            for layer in layers:
                it = ours_top.begin_shapes_rec_touching(layer, outline)
                while not it.at_end():
                    shape_box = it.shape().bbox().transformed(it.trans()) & outline
                    if not shape_box.empty() and shape_box.area() > 0:
                        inside += shape_box
                    it.next()
            if not inside.empty():
                windows.append((name, outline, inside.enlarged(margin, margin)))
    return windows


def front_end_inside(ours, ours_top, outlines, reach):
    """Our shapes off the back end's layers inside an outline, and the count within reach outside them"""
    inside, near = [], 0
    for layer in ours.layer_indexes():
        info = ours.get_info(layer)
        if info.layer in BACK_END or info.datatype == 4:
            continue
        for name, boxes in outlines.items():
            for outline in boxes:
                it = ours_top.begin_shapes_rec_touching(layer, outline.enlarged(reach, reach))
                while not it.at_end():
                    shape_box = it.shape().bbox().transformed(it.trans())
                    overlap = shape_box & outline
                    if not overlap.empty() and overlap.area() > 0:
                        inside.append(f"{info} of {it.cell().name} in {name} at {overlap.to_dtype(ours.dbu)}")
                    else:
                        near += 1
                    it.next()
    return inside, near


def back_end_only(layout):
    """Clear every layer off the back end, in every cell"""
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in BACK_END:
            layout.clear_layer(layer)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4, help="threads of each of the four deck runs")
    parser.add_argument("--margin", type=float, default=10.0, help="um around our shapes inside an outline")
    parser.add_argument("--judge", type=float, default=2.0, help="um around each outline where markers count")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each deck run")
    parser.add_argument("--masters", nargs="*", help="only these black-box masters")
    parser.add_argument("--limit", type=int, default=0, help="only this many instances of each master")
    parser.add_argument("--plant", action="store_true", help="plant a TopVia2 cut over a supply pad's cut")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no {args.gds}")
    for deck in DECKS.values():
        if not os.path.isfile(deck):
            fail(f"no kit deck {deck}")
    if args.judge >= args.margin:
        fail("--judge must stay inside --margin, or the cut edges' markers are judged")
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    outlines = black_box_instances(layout, top, args.masters)
    for name in (args.masters or REQUIRED):
        if name not in outlines:
            fail(f"no instance of {name} in the top cell {top.name} of {args.gds}")
    if args.limit:
        outlines = {name: boxes[:args.limit] for name, boxes in outlines.items()}
    count = sum(len(boxes) for boxes in outlines.values())
    log(f"{count} black-box instances of {len(outlines)} masters in {top.name}: "
        + ", ".join(f"{name} {len(boxes)}" for name, boxes in sorted(outlines.items())))
    planted = plant_via(layout, top, outlines) if args.plant else None

    ours = db.Layout()
    ours.read(args.gds)
    ours_top = ours.top_cell()
    our_shapes(ours, ours_top)
    if planted is not None:
        ours_top.shapes(ours.layer(133, 0)).insert(planted)
    margin = int(round(args.margin / layout.dbu))
    judge = int(round(args.judge / layout.dbu))
    windows = windows_of(ours, ours_top, outlines, margin)
    inside, near = front_end_inside(ours, ours_top, outlines, margin)
    if inside:
        for line in inside[:10]:
            log(f"front end of ours inside a black box: {line}")
        fail(f"{len(inside)} shapes of ours off the back end's layers lie inside black-box outlines, "
             "which the back-end windows would not check")
    log(f"no shape of ours off the back end's layers lies inside a black-box outline; {near} lie within "
        f"{args.margin} um outside one, and the windows leave them out")
    ours = None
    entered = {}
    for name, _, _ in windows:
        entered[name] = entered.get(name, 0) + 1
    log(f"our shapes enter {len(windows)} of them: "
        + ", ".join(f"{name} {n}" for name, n in sorted(entered.items())))
    if not windows:
        fail("our shapes enter no black-box instance, which a die with a pad ring cannot be")
    boxes = [window for _, _, window in windows]
    judged = db.Region([outline.enlarged(judge, judge) for _, outline, _ in windows])
    judged.merge()
    area = db.Region(boxes).merged().area() * layout.dbu ** 2
    log(f"windows cover {area:.0f} um2, with {args.margin} um around our shapes inside each outline")

    whole_gds = os.path.join(args.out, "windows.gds")
    alone_gds = os.path.join(args.out, "windows_cells_alone.gds")
    back_end_only(layout)
    write_windows(layout, top, boxes, whole_gds)

    alone = db.Layout()
    alone.read(args.gds)
    alone_top = alone.top_cell()
    cells_alone(alone, alone_top)
    back_end_only(alone)
    write_windows(alone, alone_top, boxes, alone_gds)
    log(f"windows written to {whole_gds} and, with the cells alone, {alone_gds}")

    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for label, gds in (("whole", whole_gds), ("alone", alone_gds)):
            run_dir = os.path.join(args.out, label)
            os.makedirs(run_dir, exist_ok=True)
            for deck in DECKS:
                runs[(label, deck)] = pool.submit(run_deck, deck, gds, run_dir, args.threads, args.timeout)
    reports = {}
    for key, future in runs.items():
        report, error = future.result()
        if error:
            fail(error)
        reports[key] = report

    faults = {}
    kit_markers = 0
    for deck in DECKS:
        whole = read_markers(reports[("whole", deck)], layout, layout.cell(WINDOW_TOP))
        alone_markers = read_markers(reports[("alone", deck)], alone, alone.cell(WINDOW_TOP))
        kit_markers += len(alone_markers)
        for marker in sorted(whole - alone_markers):
            category, left, bottom, right, top_edge = marker
            # A marker of two facing edges can have no area: grow it by a unit
            box = db.Box(left, bottom, right, top_edge).enlarged(1, 1)
            if judged.interacting(db.Region(box)).is_empty():
                continue
            faults.setdefault(f"{deck}/{category}", []).append(box.to_dtype(layout.dbu))

    log(f"the cells alone give {kit_markers} markers in the windows; they are the kit's and are not judged")
    summary = os.path.join(args.out, "faults.txt")
    with open(summary, "w") as out:
        for rule, rule_boxes in sorted(faults.items()):
            rule_boxes.sort(key=lambda b: (b.left, b.bottom))
            places = "; ".join(f"({b.center().x:.3f}, {b.center().y:.3f})" for b in rule_boxes[:3])
            line = f"{rule}: {len(rule_boxes)} markers of ours, at {places} um"
            out.write(line + "\n")
            log(line)
    if faults:
        fail(f"FAIL, {sum(len(b) for b in faults.values())} markers of ours in {len(faults)} rules "
             f"inside the black-box windows, listed in {summary}")
    log(f"PASS, no marker of ours within {args.judge} um of the {len(windows)} black-box instances that "
        f"our shapes enter, on the kit's main and maximal decks")


if __name__ == "__main__":
    main()
