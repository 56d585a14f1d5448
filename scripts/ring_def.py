#!/usr/bin/env python3
# Outline, ring and pins of a layout, as a DEF for sign-off's frozen check

import argparse
import hashlib
import re
import sys

RING_MASTERS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")

def ring_cells(text):
    """Return the ring's cells as {name: (master, place and orientation)}."""
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    cells = {}
    for entry in section.group(1).split(";") if section else []:
        words = entry.split()
        if len(words) > 2 and words[2].startswith(RING_MASTERS):
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*\S+)", entry)
            cells[words[1]] = (words[2], " ".join(place.group(1).split()) if place else None)
    return cells


def read_names(names_file):
    """Return the renames of a table of ring DEF names and layout names, bond pads included."""
    names = {}
    for line in open(names_file):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2:
            print("ring_def: FAIL, %s has a line of %d names: %s" % (names_file, len(words), line.strip()))
            sys.exit(1)
        names[words[0]] = words[1]
        names["IO_BOND_" + words[0]] = "IO_BOND_" + words[1]
    if not names:
        print("ring_def: FAIL, %s holds no name" % names_file)
        sys.exit(1)
    return names


def renamed(cells, names):
    """Return the ring DEF's cells under the layout's names."""
    if not names:
        return cells
    missing = sorted(name for name in names if name not in cells)
    if missing:
        print("ring_def: FAIL, the ring DEF has no cell %s to rename" % " ".join(missing[:5]))
        sys.exit(1)
    print("ring_def: %d ring cells renamed" % len(names))
    return {names.get(name, name): cell for name, cell in cells.items()}


def compare(ring_file, def_file, names=None):
    """Fail unless every ring cell of the ring DEF stands in the layout as it was, and no other is added."""
    print("ring_def: comparing the ring of %s with %s" % (def_file, ring_file))
    frozen = renamed(ring_cells(open(ring_file).read()), names)
    layout = ring_cells(open(def_file).read())
    if not frozen:
        print("ring_def: FAIL, %s holds no ring cell" % ring_file)
        sys.exit(1)
    differ = sorted(name for name in set(frozen) | set(layout) if frozen.get(name) != layout.get(name))
    for name in differ[:10]:
        print("ring_def: %s was %s and is %s" % (name, frozen.get(name), layout.get(name)))
    if differ:
        print("ring_def: FAIL, %d of %d ring cells differ" % (len(differ), len(frozen)))
        sys.exit(1)
    print("ring_def: PASS, %d ring cells in place" % len(frozen))


def ring_pads(text):
    """Return the ring's pads, corners and bond pads as {name: (master, side)}, and the names on each side
    in order along it, by side and kind."""
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        return {}, {}
    left, bottom, right, top = (int(value) for value in die.groups())
    middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    pads = {}
    along = {}
    for entry in section.group(1).split(";") if section else []:
        words = entry.split()
        if len(words) < 3 or not words[2].startswith(RING_MASTERS) or words[2].startswith("sg13g2_Filler"):
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not place:
            pads[words[1]] = (words[2], "unplaced")
            continue
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        vertical = "south" if y < middle_y else "north"
        horizontal = "west" if x < middle_x else "east"

        # Name a corner by its quadrant, and a pad by its edge: the pads of the west and east edges
        # are turned by 90 degrees
        if words[2].startswith("sg13g2_Corner"):
            side = "%s-%s" % (vertical, horizontal)
        elif orientation in ("E", "W", "FE", "FW"):
            side = horizontal
        else:
            side = vertical
        kind = "bond pad" if words[2].startswith("bondpad") else "pad"
        pads[words[1]] = (words[2], side)
        along[words[1]] = (side, kind, y if side in ("west", "east") else x)
    order = {}
    for name, (side, kind, position) in sorted(along.items(), key=lambda item: item[1]):
        order.setdefault((side, kind), []).append(name)
    return pads, order


def compare_order(ring_file, def_file, names=None):
    """Fail unless every pad of the ring DEF stands on the same side of the layout in the same order,
    with the same master, and no pad is added. Positions and fillers are free."""
    print("ring_def: comparing the sides and order of the pads of %s with %s" % (def_file, ring_file))
    frozen, frozen_order = ring_pads(open(ring_file).read())
    if names:
        frozen = renamed(frozen, names)
        frozen_order = {key: [names.get(name, name) for name in order] for key, order in frozen_order.items()}
    layout, layout_order = ring_pads(open(def_file).read())
    if not frozen:
        print("ring_def: FAIL, %s holds no ring pad" % ring_file)
        sys.exit(1)
    problems = []
    for name in sorted(set(frozen) | set(layout)):
        if name not in layout:
            problems.append("%s (%s) is missing" % (name, frozen[name][0]))
        elif name not in frozen:
            problems.append("%s (%s) is added on the %s side" % (name, layout[name][0], layout[name][1]))
        elif frozen[name] != layout[name]:
            problems.append("%s was %s on the %s side and is %s on the %s side" % (name, *frozen[name], *layout[name]))
    for key in sorted(set(frozen_order) | set(layout_order)):
        was = [name for name in frozen_order.get(key, []) if name in layout]
        now = [name for name in layout_order.get(key, []) if name in frozen]
        if was != now:
            index = next(index for index, (old, new) in enumerate(zip(was + [None], now + [None])) if old != new)
            problems.append("the %ss of the %s side differ in order from place %d: %s, was %s" % (
                key[1], key[0], index + 1, " ".join(now[index:index + 3]), " ".join(was[index:index + 3])))
    for problem in problems[:10]:
        print("ring_def: %s" % problem)
    if problems:
        print("ring_def: FAIL, %d %s in the sides and order of %d ring pads" % (
            len(problems), "difference" if len(problems) == 1 else "differences", len(frozen)))
        sys.exit(1)
    sides = {}
    for master, side in frozen.values():
        sides[side] = sides.get(side, 0) + 1
    print("ring_def: %s" % ", ".join("%d on the %s side" % (sides[side], side) for side in sorted(sides)))
    print("ring_def: PASS, %d ring pads on their sides in their order" % len(frozen))


def main():
    parser = argparse.ArgumentParser(description="Keep the header, outline, rows and pins of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--release", help="release that the DEF belongs to")
    parser.add_argument("--compare", metavar="RING_DEF", help="compare the layout's ring with a ring DEF instead")
    parser.add_argument("--order", action="store_true",
                        help="with --compare, compare only the pads' sides, order and masters, not their positions")
    parser.add_argument("--names", metavar="TABLE",
                        help="with --compare, rename the ring DEF's cells by a table of old and new names")
    arguments = parser.parse_args()
    if (arguments.order or arguments.names) and not arguments.compare:
        parser.error("--order and --names need --compare")
    if arguments.compare:
        names = read_names(arguments.names) if arguments.names else None
        (compare_order if arguments.order else compare)(arguments.compare, arguments.def_file, names)
        return
    if not arguments.output or not arguments.release:
        parser.error("give the output and --release")

    # Read the layout and note its checksum
    data = open(arguments.def_file, "rb").read()
    text = data.decode()
    digest = hashlib.sha256(data).hexdigest()[:12]
    print("ring_def: reading %s (sha256 %s)" % (arguments.def_file, digest))

    # Keep the header up to the die, every row, and the pins
    header = re.search(r"^(.*?^DIEAREA[^;]*;\n)", text, re.S | re.M)
    rows = re.findall(r"^ROW [^;]*;\n", text, re.M)
    pins = re.search(r"^PINS \d+ ;.*?^END PINS\n", text, re.S | re.M)
    if not header or not rows or not pins:
        print("ring_def: FAIL, %s lacks its header, rows or pins" % arguments.def_file)
        sys.exit(1)
    lines = ["# Generated by scripts/ring_def.py from the final DEF of release %s (sha256 %s); do not edit.\n" % (
        arguments.release, digest)]
    # Keep the ring's cells
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    ring = [entry.strip() + " ;\n" for entry in section.split(";")
            if len(entry.split()) > 2 and entry.split()[2].startswith(RING_MASTERS)]
    lines += [header.group(1), "\n"] + rows + ["\n", "COMPONENTS %d ;\n" % len(ring)] + ring
    lines += ["END COMPONENTS\n\n", pins.group(0), "\n", "END DESIGN\n"]
    open(arguments.output, "w").write("".join(lines))
    print("ring_def: wrote %s with %d rows, %d ring cells and %s" % (
        arguments.output, len(rows), len(ring), pins.group(0).split("\n")[0]))


if __name__ == "__main__":
    main()
