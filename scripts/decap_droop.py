#!/usr/bin/env python3
# Decap budget and first-order droop by region

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tomllib

SETTINGS = "flow/settings.tcl"
VDD = 1.2


def fail(message):
    print("decap_droop: FAIL, %s" % message)
    sys.exit(1)


def read_settings(names):
    """Source the flow's settings in tclsh and return the variables named."""
    script = "source %s\n" % SETTINGS
    script += "".join('puts "%s\\t[string map {\\n { }} [set %s]]"\n' % (name, name) for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail("cannot read %s: %s" % (SETTINGS, result.stderr.strip()))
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


def read_liberty_pins(path):
    """Return each cell's pins as {pin: (direction, capacitance in pF)}, and the sequential cells."""
    cells = {}
    sequential = set()
    cell = pin = None
    depth = 0
    with open(path) as liberty:
        for line in liberty:
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if match:
                cell = match.group(1)
                cells[cell] = {}
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if match and cell:
                pin = match.group(1)
                cells[cell][pin] = ["input", 0.0]
            if cell and re.match(r"(ff|latch|statetable)\s*\(", stripped):
                sequential.add(cell)
            if pin:
                match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                if match:
                    cells[cell][pin][0] = match.group(1)
                match = re.match(r"capacitance\s*:\s*([0-9.eE+-]+)", stripped)
                if match:
                    cells[cell][pin][1] = float(match.group(1))
    return cells, sequential


def read_def(path):
    """Read rows, components and nets' pins of a DEF."""
    text = open(path).read()
    design = {"rows": [], "components": {}, "nets": {}}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("%s has no COMPONENTS section" % path)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not placed:
            fail("%s is not placed in %s" % (words[1], path))
        design["components"][words[1].replace("\\", "")] = (words[2], int(placed.group(2)), int(placed.group(3)),
                                                           placed.group(4))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail("%s has no NETS section" % path)
    for entry in section.group(1).split(";"):
        header = entry.split("+", 1)[0]
        words = header.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
        design["nets"][words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return design


def read_power(path):
    """Return each instance's internal, switching and leakage power in watts."""
    power = {}
    with open(path) as table:
        header = table.readline().split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            fail("%s does not have the power table's header" % path)
        for number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                fail("%s line %d has %d fields" % (path, number, len(words)))
            power[words[0]] = (float(words[2]), float(words[3]), float(words[4]))
    return power


def read_activity(path):
    """Return each pin's toggle rate per second, by INSTANCE.PIN."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as activity:
        for line in activity:
            match = pattern.match(line.strip())
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
            elif line.startswith("set "):
                fail("cannot read activity line %r" % line.strip()[:80])
    return rates


def read_spef_caps(path):
    """Return each net's total capacitance in pF."""
    names = {}
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET"):
                    words = line.split()
                    if len(words) == 2 and words[0][1:].isdigit():
                        names[words[0]] = words[1].replace("\\", "")
                        continue
                    if words and words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                        in_map = False
                elif line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                caps[names.get(words[1], words[1]).replace("\\", "")] = float(words[2])
    if not caps:
        fail("%s holds no net" % path)
    return caps


def regions_of(design, sizes, sram_boxes, strip_margin):
    """Return the regions as boxes in database units: hub, arms, and the SRAM strips."""
    dbu = design["dbu"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = sizes[site]
        boxes.append((x, y, x + round(count_x * width * dbu), y + round(count_y * height * dbu)))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    notch = ((core[0] + core[2]) // 2, (core[1] + core[3]) // 2)
    margin = round(strip_margin * dbu)
    strips = [(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin) for box in sram_boxes]
    return core, notch, strips


def region_of(point, core, notch, strips):
    x, y = point
    for box in strips:
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return "SRAM strips"
    if x < notch[0] and y < notch[1]:
        return "hub"
    if x < notch[0]:
        return "north-west arm"
    return "south-east arm"


REGIONS = ["hub", "north-west arm", "south-east arm", "SRAM strips"]


def write_report(path, figures, window, target, static, budget):
    """Write the figures as a reStructuredText table."""
    columns = ["Region", "Logic cells", "Charge per cycle (pC)", "In the first %.0f ns (pC)" % window,
               "Above the average (pC)", "Intrinsic (nF)", "Decap cells", "Decap (nF)", "Need (nF)", "Droop (mV)"]
    rows = []
    for region in REGIONS:
        f = figures[region]
        rows.append([region, "{:,}".format(f["cells"]), "%.1f" % (f["q_cycle"] * 1e12), "%.1f" % (f["q_window"] * 1e12),
                     "%.1f" % (f["q_excess"] * 1e12), "%.3f" % (f["c_intrinsic"] * 1e9), "{:,}".format(f["decaps"]),
                     "%.3f" % (f["c_decap"] * 1e9), "%.3f" % (f["needed"] * 1e9), "%.1f" % f["droop"]])
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
    rule = " ".join("=" * width for width in widths)
    lines = [".. Generated by scripts/decap_droop.py; do not edit.", "", rule,
             " ".join(column.ljust(width) for column, width in zip(columns, widths)), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    lines.append("Droop target %.0f mV. Static drop at peak power: %.2f%% on VDD and %.2f%% on VSS." % (
        target, 100 * static["VDD"] / VDD, 100 * static["VSS"] / VDD))
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Charge, capacitance and first-order droop of each region.")
    parser.add_argument("def_file")
    parser.add_argument("signoff_dir", help="a whole sign-off run of that layout")
    parser.add_argument("--report", help="table of the figures, for the documents")
    parser.add_argument("--budget", action="store_true", help="give the decap each region needs, not the droop")
    parser.add_argument("--config", required=True,
                        help="the run's sign-off configuration, whose [power] macro_mw the run added to each macro")
    arguments = parser.parse_args()

    settings = read_settings(["sram_masters", "decap_masters", "decap_capacitance_ff", "droop_window_ns",
                              "droop_target_mv", "clock_period_ns", "sram_strip_margin", "droop_settle_ns", "sram_access_ns", "static_drop_room_pct"])
    views = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    lefs = [os.path.join(views, "lef", name + ".lef") for name in ("sg13g2_stdcell", "sg13g2_io", "bondpad_70x70")]
    lefs += [os.path.join(views, "lef", name + ".lef") for name in settings["sram_masters"].split()]
    sizes = read_lef_sizes(lefs)
    decap_cap = dict(zip(settings["decap_masters"].split(), map(float, settings["decap_capacitance_ff"].split())))
    window = float(settings["droop_window_ns"])
    target = float(settings["droop_target_mv"])
    static_room = float(settings["static_drop_room_pct"])
    period = float(settings["clock_period_ns"])
    settle = float(settings["droop_settle_ns"])
    sram_access = float(settings["sram_access_ns"])

    # Read the layout and the sign-off run
    paths = {
        "power": os.path.join(arguments.signoff_dir, "power", "instances.tsv"),
        "activity": os.path.join(arguments.signoff_dir, "activity", "activity.tcl"),
        "spef": os.path.join(arguments.signoff_dir, "parasitics", "typ_1p20V_25C.spef"),
        "liberty": os.path.join(views, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    }
    for name, path in paths.items():
        if not os.path.isfile(path):
            fail("no %s file %s" % (name, path))
    print("decap_droop: reading %s and the sign-off run in %s" % (arguments.def_file, arguments.signoff_dir))
    design = read_def(arguments.def_file)
    signoff_def = os.path.join(arguments.signoff_dir, "layout", "final.def")
    if not os.path.isfile(signoff_def):
        fail("no layout %s in the sign-off run" % signoff_def)
    power = read_power(paths["power"])
    # The power table holds the engine's figures; the run's power also holds the configuration's
    # per-macro power, which is added here to each instance of its master as internal power
    try:
        with open(arguments.config, "rb") as stream:
            added_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail("cannot read %s: %s" % (arguments.config, error))
    masters = {name: entry[0] for name, entry in design["components"].items()}
    for master, value in added_mw.items():
        chosen = [name for name, cell in masters.items() if cell == master and name in power]
        if not chosen:
            fail("%s adds %s mW to %s, which the layout's power table does not hold" % (arguments.config, value, master))
        for name in chosen:
            internal, switching, leakage = power[name]
            power[name] = (internal + float(value) * 1e-3, switching, leakage)
        print("decap_droop: %s mW added to each of %d instances of %s" % (value, len(chosen), master))
    report_path = os.path.join(arguments.signoff_dir, "report.json")
    try:
        with open(report_path) as stream:
            run_power = json.load(stream)["figures"]["power_mw"]
    except (OSError, KeyError, ValueError) as error:
        fail("no power_mw in %s: %s" % (report_path, error))
    table_power = sum(sum(entry) for entry in power.values()) * 1e3
    if abs(table_power - run_power) > 0.002 * run_power:
        fail("the power table with %s's macro_mw gives %.2f mW, the run's power_mw is %.2f mW: "
             "the configuration is not the run's" % (arguments.config, table_power, run_power))
    print("decap_droop: the power table with the per-macro power gives %.2f mW, as the run does" % table_power)
    rates = read_activity(paths["activity"])
    caps = read_spef_caps(paths["spef"])
    pins, sequential = read_liberty_pins(paths["liberty"])
    dbu = design["dbu"]

    # Hold the layout to the one that the run signed off, apart from decap and fill
    def logic_of(components):
        return {name: entry[0] for name, entry in components.items()
                if not entry[0].startswith(("sg13g2_decap", "sg13g2_fill"))}
    signed = logic_of(read_def(signoff_def)["components"])
    given = logic_of(design["components"])
    if signed != given:
        differ = sorted(set(signed.items()) ^ set(given.items()))
        fail("%s is not the layout that the run signed off: %d cells differ, such as %s" % (
            arguments.def_file, len(differ), differ[0][0]))

    # Find the regions
    sram_boxes = []
    for name, (master, x, y, orient) in design["components"].items():
        if master in settings["sram_masters"].split():
            width, height = sizes[master]
            sram_boxes.append((x, y, x + round(width * dbu), y + round(height * dbu)))
    core, notch, strips = regions_of(design, sizes, sram_boxes, float(settings["sram_strip_margin"]))
    cell_region = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            fail("%s has a master %s without a size" % (name, master))
        width, height = sizes[master]
        cell_region[name] = region_of((x + round(width * dbu / 2), y + round(height * dbu / 2)), core, notch, strips)

    # Charge per cycle, and the part in the window after the rising edge
    figures = {region: {"cells": 0, "decaps": 0, "q_cycle": 0.0, "q_window": 0.0, "c_intrinsic": 0.0,
                        "c_decap": 0.0, "leakage": 0.0, "decap_leakage": 0.0} for region in REGIONS}
    unpowered = 0
    for name, (master, x, y, orient) in design["components"].items():
        region = cell_region[name]
        if master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")) or master.startswith("sg13g2_fill"):
            continue
        entry = power.get(name)
        if entry is None:
            unpowered += 1
            continue
        internal, switching, leakage = entry
        figures[region]["leakage"] += leakage
        if master in decap_cap:
            figures[region]["decaps"] += 1
            figures[region]["c_decap"] += decap_cap[master] * 1e-15
            figures[region]["decap_leakage"] += leakage
            continue
        figures[region]["cells"] += 1
        to_charge = period * 1e-9 / VDD
        figures[region]["q_cycle"] += (internal + switching) * to_charge

        # Share each cell's charge out over the cycle: SRAMs draw theirs over the read access, registers
        # and clock cells half theirs at the falling edge, and logic over the time that data settles
        if master.startswith("RM_IHPSG13"):
            window_power = (internal + switching) * min(1.0, window / sram_access)
        elif master in sequential:
            window_power = internal / 2 + switching
        elif name.startswith(("clkbuf", "clkload")) or master.startswith(("sg13g2_lgcp", "sg13g2_slgcp")):
            window_power = (internal + switching) / 2
        else:
            window_power = (internal + switching) * min(1.0, window / settle)
        figures[region]["q_window"] += window_power * to_charge
    if unpowered:
        fail("%d cells of the layout are not in the power table" % unpowered)

    # Intrinsic capacitance: every net that does not switch in a cycle, held by its driver
    frequency = 1e3 / period
    for net, net_pins in design["nets"].items():
        driver = None
        for inst, pin in net_pins:
            if inst == "PIN" or inst not in design["components"]:
                continue
            master = design["components"][inst][0]
            if pins.get(master, {}).get(pin, ["input"])[0] == "output":
                driver = (inst, pin)
                break
        if driver is None or net not in caps:
            continue
        toggles = rates.get("%s.%s" % driver, 0.0) / (frequency * 1e6)
        figures[cell_region[driver[0]]]["c_intrinsic"] += max(0.0, 1.0 - toggles) * caps[net] * 1e-12

    # Read the static drop of both rails at peak power, which the droop target leaves room for
    static = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(arguments.signoff_dir, "ir", net + ".voltage.csv")
        if not os.path.isfile(path):
            fail("no static drop file %s" % path)
        volts = []
        with open(path) as table:
            header = table.readline().strip().split(",")
            if header[-1] != "Voltage":
                fail("%s does not have the drop table's header" % path)
            for number, line in enumerate(table, 2):
                try:
                    volts.append(float(line.strip().split(",")[-1]))
                except ValueError:
                    fail("cannot read %s line %d" % (path, number))
        if not volts:
            fail("%s holds no voltage" % path)
        static[net] = (VDD - min(volts)) if net == "VDD" else max(volts)
    static_pct = 100 * (static["VDD"] + static["VSS"]) / VDD
    print("decap_droop: static drop at peak power %.2f%% on VDD and %.2f%% on VSS, %.2f%% together (room left %.1f%%)" % (
        100 * static["VDD"] / VDD, 100 * static["VSS"] / VDD, static_pct, static_room))

    # Report
    failures = []
    if static_pct > static_room:
        failures.append("the static drop of both rails, %.2f%%, leaves less room than the droop target takes" % static_pct)
    print("decap_droop: region          cells  decaps  Q/cycle pC  Q in %.1f ns pC  excess pC  C intrinsic nF  C decap nF  "
          "needed nF  droop mV  target mV" % window)
    for region in REGIONS:
        f = figures[region]
        # The pads keep up the cycle's average current, and the region's capacitance gives the rest
        f["q_excess"] = max(0.0, f["q_window"] - f["q_cycle"] * window / period)
        total_c = f["c_intrinsic"] + f["c_decap"]
        droop = f["q_excess"] / total_c * 1e3 if total_c > 0 else float("inf")
        f["droop"] = droop
        f["needed"] = max(0.0, f["q_excess"] / (target * 1e-3) - f["c_intrinsic"])
        print("decap_droop: %-15s %6d %7d %11.1f %16.1f %10.1f %15.3f %11.3f %10.3f %9.1f %10.1f" % (
            region, f["cells"], f["decaps"], f["q_cycle"] * 1e12, f["q_window"] * 1e12, f["q_excess"] * 1e12,
            f["c_intrinsic"] * 1e9, f["c_decap"] * 1e9, f["needed"] * 1e9, droop, target))
        if not arguments.budget and droop > target:
            failures.append("%s droops %.1f mV, over the target of %.1f mV" % (region, droop, target))
    if arguments.report:
        write_report(arguments.report, figures, window, target, static, arguments.budget)
        print("decap_droop: wrote %s" % arguments.report)
    if failures:
        for failure in failures:
            print("decap_droop: %s" % failure)
        print("decap_droop: FAIL")
        sys.exit(1)
    print("decap_droop: PASS")


if __name__ == "__main__":
    main()
