#!/usr/bin/env python3
# Read-back of the die's GDS

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

EDGESEAL = (39, 0)
FILL_PREFIX = "fill_"


def main():
    parser = argparse.ArgumentParser(description="Read the die's GDS back and hold it to its abstract")
    parser.add_argument("gds")
    parser.add_argument("lef", help="abstract of the die, for its name and size")
    arguments = parser.parse_args()

    problems = []
    lef = Path(arguments.lef).read_text() if Path(arguments.lef).is_file() else ""
    macro = re.search(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M | re.S)
    if not macro:
        print(f"views-check: GDS FAIL, no macro with a size in {arguments.lef}")
        return 1
    name, width, height = macro.group(1), float(macro.group(2)), float(macro.group(3))

    # Read the layout and find its one top cell
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"views-check: GDS FAIL, {arguments.gds} cannot be read: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        print(f"views-check: GDS FAIL, top cells {tops} where {name} alone was expected")
        return 1
    top = layout.top_cell()

    # Hold the outline to the abstract, and look for the seal ring and the fill
    box = top.dbbox()
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001 or box.left != 0 or box.bottom != 0:
        problems.append(f"outline {box} differs from {width} by {height} um")
    seal = layout.find_layer(*EDGESEAL)
    sealed = seal is not None and not top.dbbox(seal).empty()
    if not sealed:
        problems.append("no seal ring on EdgeSeal")
    fills = [layout.cell(index).name for index in top.each_child_cell()
             if layout.cell(index).name.startswith(FILL_PREFIX)]
    if not fills:
        problems.append("no fill cells")
    for problem in problems:
        print(f"views-check: problem: {problem}")
    print(f"views-check: GDS {'FAIL' if problems else 'PASS'}, top {name} of {box.width():.2f} by "
          f"{box.height():.2f} um, {layout.cells()} cells, seal ring {'drawn' if sealed else 'missing'}, "
          f"{len(fills)} fill cells")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
