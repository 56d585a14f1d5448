#!/usr/bin/env python3
# Floorplan and scan check of the layout

import argparse
import os
import re
import subprocess
import sys

SETTINGS = "flow/settings.tcl"
INPUT_PORTS = re.compile(r"^(clk_core|smp_.*)$")
OUTPUT_PORTS = re.compile(r"^(out_.*|bist_done|bist_fail)$")
EAST_PORTS = re.compile(r"^(spi_.*|rst_n|test_mode|scan_en|bist_mode)$")
CORE_SUPPLY_PADS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")
SUPPLY_PADS = CORE_SUPPLY_PADS + ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIGNAL_LAYER = "Metal5"


def read_settings():
    """Source the flow's settings in tclsh and return the variables that the checks use."""
    names = ["utilization_target", "signal_layers", "scan_twins", "supply_pad_clearance", "sram_masters", "fill_masters",
             "decap_masters", "utilization_band"]
    script = "source %s\n" % SETTINGS
    script += "".join('puts "%s\\t[string map {\\n { }} [set %s]]"\n' % (name, name) for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value
    return settings


def read_lef_sizes(paths):
    """Return each macro's and site's width and height in microns."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Read the die, rows, components, pins and wired layers of a DEF."""
    text = open(path).read()
    design = {"rows": [], "components": [], "pins": [], "wire_layers": set()}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) for value in die.groups()]
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        design["components"].append({
            "name": words[1].replace("\\", ""),
            "master": words[2],
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
        })
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s*USE\s+(\S+)", entry)
        design["pins"].append({
            "name": words[1],
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
        })
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1)))
    return design


def box_of(component, sizes, dbu):
    """Return the placed box of a component in database units."""
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file", nargs="?", default="build/flow/place.def")
    parser.add_argument("--routed", action="store_true",
                        help="the layout is routed and repaired, so its utilization is held to the band around the target")
    arguments = parser.parse_args()
    failures = []

    print("check_floorplan: reading %s and %s" % (arguments.def_file, SETTINGS))
    settings = read_settings()
    views = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(views, name + ".lef") for name in ("sg13g2_stdcell", "sg13g2_io", "bondpad_70x70")]
    lefs += [os.path.join(views, name + ".lef") for name in settings["sram_masters"].split()]
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]

    # Find the L: the rows' bounding box less its northeast quarter
    row_boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = sizes[site]
        row_boxes.append((x, y, x + round(count_x * width * dbu), y + round(count_y * height * dbu)))
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    notch = ((core[0] + core[2]) // 2, (core[1] + core[3]) // 2, core[2], core[3])
    l_area = ((core[2] - core[0]) * (core[3] - core[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])) / dbu ** 2
    print("check_floorplan: core %.2f x %.2f um, notch above (%.2f, %.2f), L %.0f um2" % (
        (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu, notch[0] / dbu, notch[1] / dbu, l_area))

    # Keep the notch empty of rows, cells and SRAMs
    for row_box in row_boxes:
        if overlaps(row_box, notch):
            failures.append("a row at y %.2f reaches into the notch" % (row_box[1] / dbu))
    cell_area = 0.0
    sram_boxes = []
    pads = []
    fill_masters = set(settings["fill_masters"].split())
    regions = {
        "hub": (core[0], core[1], notch[0], notch[1]),
        "north-west arm": (core[0], notch[1], notch[0], core[3]),
        "south-east arm": (notch[0], core[1], core[2], notch[1]),
    }
    region_cells = {name: [0, 0.0, 0.0] for name in regions}
    decap_masters = set(settings["decap_masters"].split())
    region_decap = {name: [0, 0.0] for name in regions}
    for component in design["components"]:
        master = component["master"]
        if master not in sizes:
            failures.append("%s has a master %s that the kit's LEFs lack" % (component["name"], master))
            continue
        if component["location"] is None:
            failures.append("%s is not placed" % component["name"])
            continue
        box = box_of(component, sizes, dbu)
        if master.startswith("sg13g2_IOPad"):
            pads.append((component, box))
            continue
        if master.startswith(("sg13g2_Filler", "sg13g2_Corner", "bondpad")) or master in fill_masters:
            continue
        width, height = sizes[master]

        # Count decap beside the cells, never in the utilization
        if master in decap_masters:
            center = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            for name, region in regions.items():
                if region[0] <= center[0] < region[2] and region[1] <= center[1] < region[3]:
                    region_decap[name][0] += 1
                    region_decap[name][1] += width * height
            continue
        cell_area += width * height
        center = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        for name, region in regions.items():
            if region[0] <= center[0] < region[2] and region[1] <= center[1] < region[3]:
                is_sram = master.startswith("RM_IHPSG13")
                region_cells[name][0] += 0 if is_sram else 1
                region_cells[name][1 if not is_sram else 2] += width * height
        if overlaps(box, notch):
            failures.append("%s lies in the notch" % component["name"])
        if master.startswith("RM_IHPSG13"):
            sram_boxes.append((component["name"], box))
            if component["orient"] not in ("N", "FS"):
                failures.append("%s stands in %s, not R0 or MX" % (component["name"], component["orient"]))
    utilization = cell_area / l_area
    target = float(settings["utilization_target"])
    print("check_floorplan: utilization over the L %.1f%% (target %.0f%% after clock tree and repair)" % (
        100 * utilization, 100 * target))
    band = settings["utilization_band"].strip()
    if arguments.routed and band:
        print("check_floorplan: routed utilization held within %.1f points of the target" % (100 * float(band)))
        if abs(utilization - target) > float(band):
            failures.append("utilization %.1f%% lies more than %.1f points from the target of %.0f%%" % (
                100 * utilization, 100 * float(band), 100 * target))
    elif utilization > target:
        failures.append("utilization %.1f%% leaves no room below the target of %.0f%%" % (100 * utilization, 100 * target))
    print("check_floorplan: %d SRAMs, all in R0 or MX unless listed below" % len(sram_boxes))

    # Report each region's share of the cells and its utilization, over its area and over its free rows
    total_cells = sum(counts[0] for counts in region_cells.values())
    print("check_floorplan: region          cells  share  cell_um2  sram_um2  area_um2  row_um2  utilization  row_density")
    for name, region in regions.items():
        count, standard_area, sram_area = region_cells[name]
        area = (region[2] - region[0]) * (region[3] - region[1]) / dbu ** 2
        row_area = sum(max(0, min(box[2], region[2]) - max(box[0], region[0])) *
                       max(0, min(box[3], region[3]) - max(box[1], region[1])) for box in row_boxes) / dbu ** 2
        print("check_floorplan: %-14s %6d %5.1f%% %9.0f %9.0f %9.0f %8.0f %11.1f%% %11.1f%%" % (
            name, count, 100 * count / max(total_cells, 1), standard_area, sram_area, area, row_area,
            100 * (standard_area + sram_area) / area, 100 * standard_area / max(row_area, 1)))

    decap_count = sum(counts[0] for counts in region_decap.values())
    decap_area = sum(counts[1] for counts in region_decap.values())
    print("check_floorplan: decap, not counted above: %d cells, %.0f um2 (%.1f%% of the L)" % (
        decap_count, decap_area, 100 * decap_area / l_area))
    for name in regions:
        print("check_floorplan: decap in the %-14s %6d cells %9.0f um2" % (name, *region_decap[name]))

    # Every register is a scan flop
    twins = settings["scan_twins"].split()
    plain_masters = set(twins[0::2])
    plain = [c["name"] for c in design["components"] if c["master"] in plain_masters or c["master"].startswith("sg13g2_df")]
    scan = [c for c in design["components"] if c["master"].startswith("sg13g2_sdf")]
    print("check_floorplan: %d scan flops, %d plain flops" % (len(scan), len(plain)))
    for name in plain[:10]:
        failures.append("%s is a plain flop" % name)
    if len(plain) > 10:
        failures.append("and %d more plain flops" % (len(plain) - 10))
    if not scan:
        failures.append("no scan flop in the design")

    # Pad sides: the pin of each signal port lies on its pad's outer edge
    die = design["die"]

    def side(box):
        """Name the die edge nearest to a box, with the notch's two edges apart."""
        gaps = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
        edge = min(gaps, key=gaps.get)
        if edge == "east":
            return "east_above_notch" if (box[1] + box[3]) // 2 >= notch[1] else "east_below_notch"
        if edge == "north":
            return "north_east" if (box[0] + box[2]) // 2 >= notch[0] else "north_west"
        return edge

    for pin in design["pins"]:
        name = pin["name"]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            failures.append("port %s has no placed pin" % name)
            continue
        where = side(pin["location"] * 2)
        if INPUT_PORTS.match(name):
            allowed = ("west", "north_west")
        elif OUTPUT_PORTS.match(name):
            allowed = ("south",)
        elif EAST_PORTS.match(name):
            allowed = ("east_below_notch",)
        else:
            allowed = ()
        if where not in allowed:
            failures.append("port %s sits on the %s side, not %s" % (name, where, " or ".join(allowed) or "any"))
        for layer in pin["layers"]:
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
                failures.append("port %s has a pin on %s" % (name, layer))
    print("check_floorplan: %d signal port pins checked for side and layer" % sum(
        pin["use"] not in ("POWER", "GROUND") for pin in design["pins"]))

    # Core supply pads off the notch's edges, and an I/O filler beside every supply pad
    clearance = round(float(settings["supply_pad_clearance"]) * dbu)
    for pad, box in pads:
        edge = side(box)
        if pad["master"] in CORE_SUPPLY_PADS and edge in ("north_east", "east_above_notch"):
            failures.append("core supply pad %s sits on the notch's %s edge" % (pad["name"], edge))
        if pad["master"] in SUPPLY_PADS:
            for other, other_box in pads:
                if other is pad:
                    continue
                grown = (box[0] - clearance + 1, box[1] - clearance + 1, box[2] + clearance - 1, box[3] + clearance - 1)
                if overlaps(grown, other_box):
                    failures.append("supply pad %s has no filler site beside %s" % (pad["name"], other["name"]))
    print("check_floorplan: %d pads checked for edges and filler sites" % len(pads))

    # Signals stay on Metal1 to Metal5
    low, high = settings["signal_layers"].split("-")
    if LAYER_ORDER.index(high) > LAYER_ORDER.index(TOP_SIGNAL_LAYER) or LAYER_ORDER.index(low) < 0:
        failures.append("the flow routes signals on %s" % settings["signal_layers"])
    for layer in design["wire_layers"]:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
            failures.append("a signal net is wired on %s" % layer)
    print("check_floorplan: signal layers %s, %d layers wired" % (settings["signal_layers"], len(design["wire_layers"])))

    # The chains' count, balance and shift are judged by the scan simulation, not here
    print("check_floorplan: scan chains not judged here")

    if failures:
        for failure in failures:
            print("check_floorplan: FAIL %s" % failure)
        print("check_floorplan: %d failures" % len(failures))
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
