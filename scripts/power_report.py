#!/usr/bin/env python3
# Power-integrity report of a sign-off run

import argparse
import csv
import hashlib
import json
import os
import re
import struct
import subprocess
import sys
import textwrap
import tomllib
import zlib
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pad_map  # noqa: E402

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NETS = ("VDD", "VSS")
LOAD_SCALE = 1.25
DROP_LIMIT_PCT = 2.0
WORST_COUNT = 5
IDLE_GROUP = "cells without logic (fill, antenna, corner, bond pad)"
NUMBER = r"-?[\d.]+(?:[eE][-+]?\d+)?"


class InputError(Exception):
    pass


def progress(message):
    print(f"power_report: {message}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    if not os.access(path, os.R_OK):
        raise InputError(f"{path} cannot be read")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


# Run record

def read_run(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns",
              "ir_drop_pct"]
    # A whole run also gives the slack and area that the run table holds; a run of the power and ir
    # checks alone (signoff run --only power,ir) does not
    if not report.get("not_run"):
        wanted += ["setup_slack_ns", "hold_slack_ns", "cell_area_um2"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    for check in ("power", "ir"):
        if check not in report.get("checks", {}):
            raise InputError(f"{path}: no {check} check")
    return report


def signed_layout(config_path):
    """The DEF that a sign-off configuration signs off: [files] def, with [vars] filled in."""
    try:
        config = tomllib.loads(need(config_path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{config_path}: {error}") from None
    name = config.get("files", {}).get("def")
    if not name:
        raise InputError(f"{config_path}: no def under [files]")
    variables = {**os.environ, **{key: str(value) for key, value in config.get("vars", {}).items()}}

    def fill(match):
        if match.group(1) not in variables:
            raise InputError(f"{config_path}: no value for ${match.group(1)} in [files] def")
        return variables[match.group(1)]

    return os.path.normpath(re.sub(r"\$(\w+)", fill, name))


def check_layout(report, def_path, config_path):
    """The DEF must be the layout that the run signed off. An ECO's run also records the frozen
    check's start layout, so the configuration tells which recorded DEF was signed off."""
    recorded = {os.path.normpath(name): digest for name, digest in report.get("inputs", {}).items()
                if name.endswith(".def")}
    signed = signed_layout(config_path)
    if signed not in recorded:
        raise InputError(f"the run records no {signed}, the DEF of {config_path}; it records "
                         f"{', '.join(sorted(recorded)) or 'no DEF'}")
    if os.path.normpath(str(def_path)) != signed:
        raise InputError(f"{def_path} is not {signed}, the layout that {config_path} signs off")
    digest = hashlib.sha256(need(def_path).read_bytes()).hexdigest()
    if digest != recorded[signed]:
        raise InputError(f"{def_path} is not the layout that the run signed off (sha256 differs)")
    return digest


def check_commit(report, commit):
    """Every tracked input of the run must read the same at the commit."""
    checked = 0
    for name, digest in report.get("inputs", {}).items():
        if name.startswith("build/"):
            continue
        shown = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True)
        if shown.returncode != 0:
            raise InputError(f"commit {commit} has no {name}: {shown.stderr.decode().strip()}")
        if hashlib.sha256(shown.stdout).hexdigest() != digest:
            raise InputError(f"{name} at commit {commit} differs from the run's input")
        checked += 1
    return checked


def check_run_table(path, run, report):
    """A row of the run table under this name must carry the run's slack and cell area."""
    if not Path(path).is_file():
        return "no run table"
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            if row.get("run") != run:
                continue
            figures = report["figures"]
            pairs = [("wns_ns", figures.get("setup_slack_ns"), 0.001), ("hold_ns", figures.get("hold_slack_ns"), 0.001),
                     ("area_um2", figures.get("cell_area_um2"), 1.0)]
            for column, value, tolerance in pairs:
                if value is None:
                    continue
                if row.get(column) and abs(number(row[column], f"{path} {run} {column}") - value) > tolerance:
                    raise InputError(f"{path}: {run} gives {column} {row[column]}, the run's report {value:g}")
            return "matches the run table"
    return "not yet in the run table"


def bench_test(workload):
    """The bench test that a workload names: "test=NAME", alone or with other plusargs."""
    match = re.search(r"test=([^,\s]+)", workload)
    if not match:
        raise InputError(f"workload {workload!r} names no bench test")
    return match.group(1)


def read_power_settings(path):
    try:
        config = tomllib.loads(need(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    power = config.get("power")
    if not power or "mode" not in power or "workload" not in power:
        raise InputError(f"{path}: no [power] section with mode and workload")
    typical = [corner["name"] for corner in config.get("corner", []) if corner.get("role") == "typical"]
    added = {name: float(value) for name, value in power.get("macro_mw", {}).items()}
    return power["mode"], power["workload"], typical[0] if typical else "typical", added


# Power

def read_power_log(path):
    pins = None
    finished = False
    for line_number, line in enumerate(need(path).read_text().splitlines(), 1):
        match = re.fullmatch(r"PINS (\d+)", line.strip())
        if match:
            pins = int(match.group(1))
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        elif line.strip():
            raise InputError(f"{path}:{line_number}: cannot parse '{line}'")
    if not finished or pins is None:
        raise InputError(f"{path}: the power run did not finish")
    return pins


def group_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM " + re.search(r"_(\d+x\d+)_", cell).group(1)
    if cell.startswith("sg13g2_IOPad"):
        return {"sg13g2_IOPadOut16mA": "output pads", "sg13g2_IOPadIn": "input pads",
                "sg13g2_IOPadAnalog": "ADC sites"}.get(cell, "supply pads")
    if re.match(r"sg13g2_(fill|decap|Filler|Corner|antenna)|bondpad", cell):
        return IDLE_GROUP
    if re.match(r"clk(buf|load|inv)_", name) or re.search(r"lgcp", cell):
        return "clock tree and gates"
    if re.search(r"dfrbp|sdfbbp|dll|dlh", cell):
        return "registers and latches"
    return "combinational logic"


def read_instances(path, added=None):
    """Power of each group in mW, and the names of the cells that draw no current. The table holds the
    engine's figures; the configuration's per-macro power (added, in mW) joins each instance of its
    master as internal power, as it joins the run's totals and supply currents. The third result gives
    each master's instances, engine figure and addition, in mW."""
    added = added or {}
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    macros = defaultdict(lambda: [0, 0.0, 0.0])
    idle = set()
    with open(need(path), newline="") as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if header != INSTANCE_HEADER:
            raise InputError(f"{path}: header {header}, expected {INSTANCE_HEADER}")
        for line_number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise InputError(f"{path}:{line_number}: {len(row)} fields, expected 6")
            where = f"{path}:{line_number}"
            internal, switching, leakage, total = (number(value, where) for value in row[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{where}: the parts do not add up to the total")
            name = group_of(row[0], row[1])
            if name == IDLE_GROUP:
                idle.add(row[0])
            group = groups[name]
            group[0] += 1
            group[1] += internal * 1000 + added.get(row[1], 0.0)
            if row[1] in added:
                macro = macros[row[1]]
                macro[0] += 1
                macro[1] += total * 1000
                macro[2] += added[row[1]]
            group[2] += switching * 1000
            group[3] += leakage * 1000
    for master in added:
        if master not in macros:
            raise InputError(f"the configuration adds {added[master]} mW to {master}, which {path} does not hold")
    return dict(groups), idle, dict(macros)


def check_groups(groups, figures):
    """The instance table must give the power report's own groups."""
    def total(*names):
        return sum(sum(group[1:]) for name, group in groups.items() if name in names)
    srams = [name for name in groups if name.startswith("SRAM")]
    pairs = [("total", sum(sum(group[1:]) for group in groups.values()), figures["power_mw"]),
             ("clock", total("clock tree and gates"), figures["clock_power_mw"]),
             ("SRAMs", total(*srams), figures["macro_power_mw"]),
             ("pads", total("output pads", "input pads", "ADC sites", "supply pads"), figures["pad_power_mw"])]
    for label, ours, theirs in pairs:
        if abs(ours - theirs) > 0.01 * max(theirs, 0.01):
            raise InputError(f"the instance table gives {ours:.3f} mW for {label}, the power report {theirs:.3f} mW")


def read_io_voltage(power_tcl):
    text = need(power_tcl).read_text()
    libraries = [name for name in re.findall(r'"([^"]+\.lib)"', text) if "sg13g2_io" in Path(name).name]
    if len(libraries) != 1:
        raise InputError(f"{power_tcl}: {len(libraries)} pad libraries, expected one")
    match = re.search(r"voltage_map\s*\(\s*iovdd\s*,\s*(" + NUMBER + r")\s*\)", need(libraries[0]).read_text())
    if not match:
        raise InputError(f"{libraries[0]}: no voltage_map for iovdd")
    return float(match.group(1)), libraries[0]


# IR drop

def read_ir_log(path):
    values = {}
    warnings = []
    finished = False
    for line_number, line in enumerate(need(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or re.fullmatch(r"#+[\w ]*#+", text) or text.startswith("[INFO"):
            continue
        if text.startswith("[WARNING"):
            warnings.append(text)
            continue
        if text == "SCRIPT FINISHED":
            finished = True
            continue
        match = re.fullmatch(r"([\w -]+?)\s*:\s*(\S+)(?:\s+(V|W|A|%))?", text)
        if not match:
            raise InputError(f"{path}:{line_number}: cannot parse '{line}'")
        values[match.group(1)] = match.group(2)
    if not finished:
        raise InputError(f"{path}: the ir run did not finish")
    for key in ("Net", "Total power", "Supply voltage", "Worstcase IR drop", "Average IR drop", "Percentage drop"):
        if key not in values:
            raise InputError(f"{path}: no '{key}'")
    return {"net": values["Net"], "power_mw": number(values["Total power"], path) * 1000,
            "supply": number(values["Supply voltage"], path),
            "worst_mv": number(values["Worstcase IR drop"], path) * 1000,
            "average_mv": number(values["Average IR drop"], path) * 1000,
            "percent": number(values["Percentage drop"], path), "warnings": warnings}


def read_voltages(path, supply):
    """Drop of every terminal in mV, towards the rail's own level."""
    xs, ys, drops, names = [], [], [], []
    with open(need(path), newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}: header {header}, expected {VOLTAGE_HEADER}")
        for line_number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise InputError(f"{path}:{line_number}: {len(row)} fields, expected 6")
            where = f"{path}:{line_number}"
            xs.append(number(row[3], where))
            ys.append(number(row[4], where))
            drops.append(abs(number(row[5], where) - supply) * 1000)
            names.append(row[0].replace("\\", ""))
    if not drops:
        raise InputError(f"{path}: no terminal")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops), names


def worst_instances(xs, ys, drops, names, idle, count):
    worst = {}
    for index in numpy.argsort(-drops):
        if names[index] not in worst and names[index] not in idle:
            worst[names[index]] = (drops[index], xs[index], ys[index])
        if len(worst) == count:
            break
    return [(name, *values) for name, values in worst.items()]


def read_sources(path):
    text = need(path).read_text()
    match = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not match:
        raise InputError(f"{path}: no sources")
    sources = [(layer, [int(value) / 1000 for value in re.findall(r"\d+", box)])
               for layer, box in re.findall(r'\[list "(\w+)" \[list ([^\]]*)\]\]', match.group(1))]
    if not sources or any(len(box) != 4 for _, box in sources):
        raise InputError(f"{path}: cannot read the source boxes")
    return sources


def pad_currents(path, sources):
    """Current through the edge of each source box, summed over every wire and via that leaves it."""
    boxes = [box for _, box in sources]
    found = [0.0] * len(boxes)
    low_x = min(box[0] for box in boxes) - 1
    high_x = max(box[2] for box in boxes) + 1
    low_y = min(box[1] for box in boxes) - 1
    high_y = max(box[3] for box in boxes) + 1
    total = 0.0
    with open(need(path), newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != CURRENT_HEADER:
            raise InputError(f"{path}: header {header}, expected {CURRENT_HEADER}")
        for line_number, row in enumerate(rows, 2):
            if len(row) != 7:
                raise InputError(f"{path}:{line_number}: {len(row)} fields, expected 7")
            where = f"{path}:{line_number}"
            x0, y0, x1, y1, amperes = (number(row[index], where) for index in (1, 2, 4, 5, 6))
            total += abs(amperes)
            near = (low_x <= x0 <= high_x and low_y <= y0 <= high_y) or (low_x <= x1 <= high_x and low_y <= y1 <= high_y)
            if not near:
                continue
            for index, (left, bottom, right, top) in enumerate(boxes):
                first = left <= x0 <= right and bottom <= y0 <= top
                second = left <= x1 <= right and bottom <= y1 <= top
                if first != second:
                    found[index] += abs(amperes) * 1000
    return found


# Current density, from the report of scripts/check_current.py

def read_density(path):
    nets = {}
    net = None
    context = None
    item_pattern = re.compile(r"^\s+(" + NUMBER + r")%\s+(\w+)\s+(\w+)\s+(\(" + NUMBER + ", " + NUMBER + r"\)(?: to \(" +
                              NUMBER + ", " + NUMBER + r"\))?)\s+(" + NUMBER + r") mA over (.+?)\s+= (" + NUMBER +
                              r") (mA/um|mA/cut)$")
    for line_number, line in enumerate(need(path).read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        match = re.fullmatch(r"(\w+): (\d+) items, (\d+) over the limit, currents scaled by (" + NUMBER +
                             r"), limits at (\d+)% of DCCURRENTDENSITY", line)
        if match:
            net = match.group(1)
            nets[net] = {"items": int(match.group(2)), "over": int(match.group(3)),
                         "scale": float(match.group(4)), "share": int(match.group(5)) / 100,
                         "layers": {}, "unjudged": [], "legs": [], "stacks": [], "corner": None,
                         "outside": None, "connections": []}
            context = None
            continue
        if net is None:
            raise InputError(f"{where}: cannot parse '{line}' before a net's first line")
        record = nets[net]
        match = re.fullmatch(r"  (\w+): (\d+) items, limit (" + NUMBER + r") (mA/um|mA/cut)", line)
        if match:
            layer = match.group(1)
            record["layers"][layer] = {"items": int(match.group(2)), "limit": float(match.group(3)),
                                       "unit": match.group(4), "worst": []}
            context = ("layer", layer)
            continue
        match = item_pattern.match(line)
        if match:
            item = {"ratio": float(match.group(1)) / 100, "kind": match.group(2), "layer": match.group(3),
                    "at": match.group(4), "milliamps": float(match.group(5)), "size": match.group(6),
                    "density": float(match.group(7)), "unit": match.group(8)}
            if context and context[0] == "layer" and item["layer"] == context[1]:
                record["layers"][context[1]]["worst"].append(item)
            elif context and context[0] == "leg":
                record["legs"][-1]["worst"] = item
                context = None
            elif context and context[0] == "connection" and item["layer"] == context[1]:
                record["connections"][-1]["worst"] = item
                context = None
            else:
                raise InputError(f"{where}: item outside a layer or ring leg: '{line}'")
            continue
        match = re.fullmatch(r"  (\w+): (\d+) segments (.+?) not judged, largest (" + NUMBER + r") mA at (.+)", line)
        if match:
            record["unjudged"].append({"layer": match.group(1), "count": int(match.group(2)), "where": match.group(3),
                                       "milliamps": float(match.group(4)), "at": match.group(5)})
            context = None
            continue
        # The supply pads' connections outside the core ring, each layer's and kind's worst item
        match = re.fullmatch(r"  supply pad connections outside the ring: (\d+) items", line)
        if match:
            record["outside"] = int(match.group(1))
            context = None
            continue
        if line == "  supply pad connections: not found (no ring wire)":
            raise InputError(f"{where}: the current check found no core ring")
        match = re.fullmatch(r"    (\d+) (\w+) items on (\w+), worst:", line)
        if match and record["outside"] is not None:
            record["connections"].append({"count": int(match.group(1)), "kind": match.group(2),
                                          "layer": match.group(3), "worst": None})
            context = ("connection", match.group(3))
            continue
        if line == "  ring along the notch:":
            context = None
            continue
        if line.startswith("  ring along the notch: not found"):
            context = None
            continue
        match = re.fullmatch(r"    (\w+) ring (\(.+?\)) to (\(.+?\)), (\d+) segments, worst:", line)
        if match:
            record["legs"].append({"layer": match.group(1), "from": match.group(2), "to": match.group(3),
                                   "segments": int(match.group(4)), "worst": None})
            context = ("leg", None)
            continue
        match = re.fullmatch(r"    (\w+) ring (\(.+?\)) to (\(.+?\)) carries no segment", line)
        if match:
            record["legs"].append({"layer": match.group(1), "from": match.group(2), "to": match.group(3),
                                   "segments": 0, "worst": None})
            continue
        match = re.fullmatch(r"  via stacks within (" + NUMBER + r") um of the inner corner \((" + NUMBER + "), (" +
                             NUMBER + r")\): (\d+)", line)
        if match:
            record["corner"] = {"radius": float(match.group(1)), "x": float(match.group(2)),
                                "y": float(match.group(3)), "count": int(match.group(4))}
            continue
        match = re.fullmatch(r"    stack at \((" + NUMBER + "), (" + NUMBER + r")\) through (.+), worst (\w+) at (" +
                             NUMBER + ")%", line)
        if match:
            record["stacks"].append({"x": float(match.group(1)), "y": float(match.group(2)),
                                     "layers": match.group(3), "layer": match.group(4),
                                     "ratio": float(match.group(5)) / 100})
            continue
        raise InputError(f"{where}: cannot parse '{line}'")
    if set(nets) != set(NETS):
        raise InputError(f"{path}: nets {sorted(nets)}, expected {list(NETS)}")
    for name, record in nets.items():
        if not record["layers"] or any(not layer["worst"] for layer in record["layers"].values()):
            raise InputError(f"{path}: {name} has a layer without items")
        if record["outside"] is None or any(entry["worst"] is None for entry in record["connections"]) or \
                sum(entry["count"] for entry in record["connections"]) != record["outside"]:
            raise InputError(f"{path}: {name} has no complete list of the supply pad connections outside the ring")
        if abs(record["scale"] - LOAD_SCALE) > 1e-9:
            raise InputError(f"{path}: currents scaled by {record['scale']:g}, expected {LOAD_SCALE:g}")
    return nets


def read_dc_limits(path):
    limits = {}
    order = []
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", need(path).read_text(), re.M | re.S):
        limit = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+(" + NUMBER + ")", match.group(2))
        if limit:
            limits[match.group(1)] = float(limit.group(1))
            order.append(match.group(1))
    if not limits:
        raise InputError(f"{path}: no DCCURRENTDENSITY")
    return limits, order


# Layout

def read_layout(def_path, lef_folder):
    text = need(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    notches = re.findall(r"^\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    if len(notches) != 1:
        raise InputError(f"{def_path}: {len(notches)} hard placement blockages, expected the notch alone")
    notch = [int(value) / units for value in notches[0]]
    srams = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (RM_IHPSG13\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        lef = need(Path(lef_folder) / f"{master}.lef").read_text()
        size = re.search(r"SIZE\s+(" + NUMBER + r")\s+BY\s+(" + NUMBER + ")", lef)
        width, height = float(size.group(1)), float(size.group(2))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        srams.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, width, height))
    if not srams:
        raise InputError(f"{def_path}: no SRAM")
    return {"die": die, "notch": notch, "srams": srams}


def read_pads(def_path, lef_folder):
    sizes = pad_map.read_pad_sizes(str(need(Path(lef_folder) / "sg13g2_io.lef")))
    die, placed = pad_map.read_pads(str(def_path))
    pads = []
    for name, master, x, y, orient in placed:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - (x + width), "north": die[3] - (y + height)}
        side = min(gaps, key=gaps.get)
        centre = (x + width / 2, y + height / 2)
        along = centre[1] if side in ("west", "east") else centre[0]
        pads.append({"name": name, "kind": pad_map.KINDS.get(master, master), "side": side, "along": along,
                     "centre": centre})
    return pads


# Picture

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
}
RAMP = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)


def colour(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(RAMP) - 1)
    lower = numpy.minimum(position.astype(int), len(RAMP) - 2)
    fraction = (position - lower)[..., None]
    return (RAMP[lower] * (1 - fraction) + RAMP[lower + 1] * fraction).astype(numpy.uint8)


def text(image, left, top, string, scale=2, ink=(0, 0, 0)):
    for offset, character in enumerate(string):
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (offset * 6 + column) * scale
                    y = top + row * scale
                    image[y:y + scale, x:x + scale] = ink


def outline(image, box, ink, width=1, dash=0):
    left, bottom, right, top = box
    for thickness in range(width):
        rows = [bottom + thickness, top - thickness]
        columns = [left + thickness, right - thickness]
        for y in rows:
            for x in range(left, right + 1):
                if not dash or (x // dash) % 2 == 0:
                    image[y, x] = ink
        for x in columns:
            for y in range(bottom, top + 1):
                if not dash or (y // dash) % 2 == 0:
                    image[y, x] = ink


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).parent.mkdir(parents=True, exist_ok=True)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) +
                           chunk(b"IEND", b""))


def draw_picture(path, layout, rails, top_mv):
    """One panel per rail: the worst drop in each bin of the die, the SRAMs in white, the notch dashed."""
    bin_um, pixels_per_bin = 8.0, 2
    die = layout["die"]
    columns = int(numpy.ceil((die[2] - die[0]) / bin_um))
    rows = int(numpy.ceil((die[3] - die[1]) / bin_um))
    panel_width, panel_height = columns * pixels_per_bin, rows * pixels_per_bin
    margin, title, bar = 20, 30, 90
    image = numpy.full((panel_height + 2 * margin + title, 2 * panel_width + 3 * margin + bar, 3), 255, numpy.uint8)

    def to_pixel(x, y, left):
        return left + int(round((x - die[0]) / bin_um * pixels_per_bin)), \
            margin + title + panel_height - 1 - int(round((y - die[1]) / bin_um * pixels_per_bin))

    for index, (net, (xs, ys, drops)) in enumerate(rails):
        left = margin + index * (panel_width + margin)
        grid = numpy.full((rows, columns), -1.0)
        column = numpy.clip(((xs - die[0]) / bin_um).astype(int), 0, columns - 1)
        row = numpy.clip(((ys - die[1]) / bin_um).astype(int), 0, rows - 1)
        numpy.maximum.at(grid, (row, column), drops)
        panel = numpy.where((grid < 0)[..., None], numpy.uint8(225), colour(grid / top_mv))
        panel = numpy.repeat(numpy.repeat(panel[::-1], pixels_per_bin, axis=0), pixels_per_bin, axis=1)
        image[margin + title:margin + title + panel_height, left:left + panel_width] = panel

        # Draw the die, the SRAMs and the notch
        def box(x0, y0, x1, y1):
            left_pixel, bottom_pixel = to_pixel(x0, y1, left)
            right_pixel, top_pixel = to_pixel(x1, y0, left)
            right_pixel = min(right_pixel, left + panel_width - 1)
            return left_pixel, bottom_pixel, right_pixel, min(top_pixel, image.shape[0] - 1)

        outline(image, box(*die), (0, 0, 0), width=2)
        for _, _, x, y, width, height in layout["srams"]:
            outline(image, box(x, y, x + width, y + height), (255, 255, 255), width=2)
        outline(image, box(*layout["notch"]), (0, 0, 0), width=2, dash=8)
        text(image, left + panel_width // 2 - 18, margin, net, scale=3)

    # Draw the colour bar
    bar_left = margin + 2 * (panel_width + margin)
    bar_top, bar_bottom = margin + title, margin + title + panel_height - 1
    for y in range(bar_top, bar_bottom + 1):
        image[y, bar_left:bar_left + 24] = colour(numpy.array((bar_bottom - y) / (bar_bottom - bar_top)))
    for fraction in (0.0, 0.5, 1.0):
        y = int(round(bar_bottom - fraction * (bar_bottom - bar_top)))
        image[y, bar_left + 24:bar_left + 30] = (0, 0, 0)
        label = f"{fraction * top_mv:g}"
        text(image, bar_left + 33, min(max(y - 7, 0), image.shape[0] - 15), label)
    text(image, bar_left, margin + 4, "mV", scale=2)
    write_png(path, image)


# Tables

def milliwatts(value, digits=2):
    return f"{round(value, digits) + 0.0:.{digits}f}"


def rst_table(header, rows):
    cells = [list(header)] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule, ""]


def text_table(header, rows):
    cells = [list(header)] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Power-integrity report of a sign-off run")
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--commit", default="", help="commit of the run's layout and sources")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the run signed off")
    parser.add_argument("--lef-folder", required=True, help="folder of the technology, pad and SRAM LEFs")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] section")
    parser.add_argument("--density", required=True, help="report of scripts/check_current.py on the run")
    parser.add_argument("--runs", default="runs/runs.csv", help="run table")
    parser.add_argument("--out", required=True, help="folder of the full report")
    parser.add_argument("--figures", required=True, help="reStructuredText excerpt to write")
    parser.add_argument("--picture", required=True, help="PNG of the drop over the die")
    arguments = parser.parse_args()

    signoff = Path(arguments.signoff)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Check that every input is there before reading any
    inputs = [signoff / "report.json", signoff / "power" / "power.log", signoff / "power" / "instances.tsv",
              signoff / "power" / "power.tcl", arguments.def_file, arguments.config, arguments.density,
              Path(arguments.lef_folder) / "sg13g2_tech.lef"]
    for net in NETS:
        inputs += [signoff / "ir" / f"{net}.{kind}" for kind in ("log", "tcl", "voltage.csv", "current.csv")]
    for path in inputs:
        need(path)
    progress(f"run {arguments.run}: {len(inputs)} inputs in {signoff} and beside it")

    # Read the run and tie it to the layout and commit
    report = read_run(signoff / "report.json")
    figures = report["figures"]
    digest = check_layout(report, arguments.def_file, arguments.config)
    progress(f"{arguments.def_file} is the layout of the run (sha256 {digest[:12]})")
    if arguments.commit:
        checked = check_commit(report, arguments.commit)
        progress(f"{checked} tracked inputs of the run match commit {arguments.commit}")
    table_note = check_run_table(arguments.runs, arguments.run, report)
    progress(f"{arguments.run}: {table_note}")
    mode, workload, corner, added = read_power_settings(arguments.config)

    # Read the power by group
    pins = read_power_log(signoff / "power" / "power.log")
    groups, idle, macros = read_instances(signoff / "power" / "instances.tsv", added)
    check_groups(groups, figures)
    io_volts, io_library = read_io_voltage(signoff / "power" / "power.tcl")
    progress(f"power: {figures['power_mw']:.1f} mW over {sum(group[0] for group in groups.values())} instances, "
             f"{pins} annotated pins")

    # Read the drop of each rail
    rails = {}
    core_volts = None
    for net in NETS:
        log = read_ir_log(signoff / "ir" / f"{net}.log")
        core_volts = core_volts or log["supply"]
        if log["net"] != net:
            raise InputError(f"{signoff / 'ir' / f'{net}.log'} is the log of {log['net']}")
        xs, ys, drops, names = read_voltages(signoff / "ir" / f"{net}.voltage.csv", log["supply"])
        sources = read_sources(signoff / "ir" / f"{net}.tcl")
        progress(f"{net}: {len(drops)} terminals, worst drop {drops.max():.2f} mV, {len(sources)} sources")
        currents = pad_currents(signoff / "ir" / f"{net}.current.csv", sources)
        rails[net] = {"log": log, "xs": xs, "ys": ys, "drops": drops, "names": names, "sources": sources,
                      "currents": currents, "worst": worst_instances(xs, ys, drops, names, idle, WORST_COUNT * 4)}
        if abs(drops.max() - log["worst_mv"]) > 0.05 * log["worst_mv"] + 0.05:
            raise InputError(f"{net}: the voltage file's worst drop {drops.max():.2f} mV differs from the log's "
                             f"{log['worst_mv']:.2f} mV")
        expected = log["power_mw"] / core_volts
        if abs(sum(currents) - expected) > 0.02 * expected:
            raise InputError(f"{net}: the supply pads carry {sum(currents):.2f} mA in the current file, "
                             f"against {expected:.2f} mA from the power")
        progress(f"{net}: supply pads carry {sum(currents):.2f} mA, the power gives {expected:.2f} mA")

    # Read the current density and the DC limits
    density = read_density(arguments.density)
    dc_limits, layer_order = read_dc_limits(Path(arguments.lef_folder) / "sg13g2_tech.lef")
    progress(f"current density: {sum(density[net]['over'] for net in NETS)} items over the limit")

    # Match each source box to its pad
    layout = read_layout(arguments.def_file, arguments.lef_folder)
    pads = read_pads(arguments.def_file, arguments.lef_folder)
    pad_rows = []
    for net in NETS:
        candidates = [pad for pad in pads if pad["kind"] == net]
        for (layer, box), milliamps in zip(rails[net]["sources"], rails[net]["currents"]):
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            pad = min(candidates,
                      key=lambda pad: (pad["centre"][0] - centre[0]) ** 2 + (pad["centre"][1] - centre[1]) ** 2)
            pad_rows.append((pad, net, milliamps))
    pad_rows.sort(key=lambda row: (pad_map.SIDE_ORDER.index(row[0]["side"]), row[0]["along"]))
    io_milliwatts = sum(sum(groups[name][1:]) for name in ("output pads", "input pads", "supply pads")
                        if name in groups)
    adc_milliwatts = sum(groups["ADC sites"][1:]) if "ADC sites" in groups else 0.0
    io_pads = {kind: [pad for pad in pads if pad["kind"] == kind] for kind in ("IOVDD", "IOVSS")}
    if not io_pads["IOVDD"] or not io_pads["IOVSS"]:
        raise InputError(f"{arguments.def_file}: no IOVDD or IOVSS pad")
    io_each = io_milliwatts / io_volts / len(io_pads["IOVDD"])

    # Verdicts
    verdicts = []
    for net in NETS:
        scaled = rails[net]["log"]["percent"] * LOAD_SCALE
        verdicts.append((f"IR drop, {net}", scaled <= DROP_LIMIT_PCT,
                         f"{scaled:.2f}% at {LOAD_SCALE:g} times peak power, limit {DROP_LIMIT_PCT:g}%"))
        worst_ratio = max(item["ratio"] for layer in density[net]["layers"].values() for item in layer["worst"])
        verdicts.append((f"Current density, {net}", density[net]["over"] == 0,
                         f"{density[net]['over']} items over, worst at {worst_ratio:.1%} of the allowed density"))

    # Draw the drop over the die
    top_mv = max(float(rails[net]["drops"].max()) for net in NETS)
    top_mv = numpy.ceil(top_mv * 2) / 2
    draw_picture(arguments.picture, layout,
                 [(net, (rails[net]["xs"], rails[net]["ys"], rails[net]["drops"])) for net in NETS], top_mv)
    progress(f"picture: {arguments.picture}, scale 0 to {top_mv:.1f} mV")

    # Build the tables
    power_rows = []
    order = ["registers and latches", "combinational logic", "clock tree and gates", "SRAM 64x64", "SRAM 256x64",
             "output pads", "input pads", "supply pads", "ADC sites", IDLE_GROUP]
    for name in order + sorted(set(groups) - set(order)):
        if name in groups:
            count, internal, switching, leakage = groups[name]
            power_rows.append((name[0].upper() + name[1:], f"{count:,}", milliwatts(internal), milliwatts(switching),
                               milliwatts(leakage, 3), milliwatts(internal + switching + leakage)))
    power_rows.append(("Whole die", f"{sum(group[0] for group in groups.values()):,}",
                       f"{figures['internal_power_mw']:.2f}", f"{figures['switching_power_mw']:.2f}",
                       f"{figures['leakage_power_mw']:.3f}", f"{figures['power_mw']:.2f}"))
    power_header = ("Group", "Instances", "Internal mW", "Switching mW", "Leakage mW", "Total mW")

    drop_rows = []
    for net in NETS:
        log = rails[net]["log"]
        drop_rows.append((net, f"{log['power_mw']:.1f}", f"{log['worst_mv']:.1f}", f"{log['average_mv']:.1f}",
                          f"{log['percent']:.2f}", f"{log['percent'] * LOAD_SCALE:.2f}", f"{DROP_LIMIT_PCT:g}"))
    drop_header = ("Rail", "Power mW", "Worst mV", "Average mV", "Worst % at peak",
                   f"Worst % at {LOAD_SCALE:g}x", "Limit %")

    def worst_rows(count):
        return [(net, f"``{name}``", f"({x:.1f}, {y:.1f})", f"{drop:.2f}")
                for net in NETS for name, drop, x, y in rails[net]["worst"][:count]]
    worst_header = ("Rail", "Instance", "Location um", "Drop mV")

    density_rows = []
    for layer in layer_order:
        found = [(net, item, density[net]["layers"][layer]) for net in NETS if layer in density[net]["layers"]
                 for item in density[net]["layers"][layer]["worst"][:1]]
        if not found:
            continue
        net, item, record = max(found, key=lambda entry: entry[1]["ratio"])
        unit = record["unit"]
        density_rows.append((layer, f"{dc_limits[layer]:g} {unit}", f"{record['limit']:g} {unit}", net, item["kind"],
                             item["at"], f"{item['density']:.4f} {unit}", f"{item['ratio']:.1%}"))
    density_header = ("Layer", "DC limit", "Allowed", "Rail", "Worst item", "Location um", "Density at 1.25x",
                      "Share of allowed")

    notch_rows = []
    for net in NETS:
        for leg in density[net]["legs"]:
            worst = leg["worst"]
            notch_rows.append((net, f"{leg['layer']} ring leg {leg['from']} to {leg['to']}",
                               f"{worst['milliamps']:.2f} mA at {worst['at']}" if worst else "no current",
                               f"{worst['ratio']:.1%}" if worst else "--"))
        inner = density[net]["corner"]
        if inner:
            stacks = density[net]["stacks"]
            worst = max(stacks, key=lambda stack: stack["ratio"]) if stacks else None
            notch_rows.append((net, f"{inner['count']} via stacks within {inner['radius']:g} um of "
                                    f"({inner['x']:.2f}, {inner['y']:.2f})",
                               f"worst {worst['layer']} at ({worst['x']:.2f}, {worst['y']:.2f})" if worst else "none",
                               f"{worst['ratio']:.1%}" if worst else "--"))
    notch_header = ("Rail", "Item", "Worst", "Share of allowed")

    pad_header = ("Pad", "Side", "Centre um", "Rail", "Current at peak mA", f"At {LOAD_SCALE:g}x mA", "Source")
    pad_table = [(f"``{pad['name']}``", pad["side"], f"{pad['along']:.0f}", net, f"{milliamps:.2f}",
                  f"{milliamps * LOAD_SCALE:.2f}", "current file") for pad, net, milliamps in pad_rows]
    for kind in ("IOVDD", "IOVSS"):
        for pad in sorted(io_pads[kind], key=lambda pad: (pad_map.SIDE_ORDER.index(pad["side"]), pad["along"])):
            pad_table.append((f"``{pad['name']}``", pad["side"], f"{pad['along']:.0f}", kind, f"{io_each:.2f}",
                              f"{io_each * LOAD_SCALE:.2f}", "power / supply"))

    # Write the full report
    lines = [f"Power-integrity report of sign-off run {arguments.run}", ""]
    lines += [f"commit: {arguments.commit or 'not given'}", f"layout: {arguments.def_file} (sha256 {digest})",
              f"run table: {table_note}", f"workload: {workload}, mode {mode}, corner {corner}, "
              f"{figures['workload_ns'] / 1000:.1f} us, {pins} annotated pins", ""]
    lines += ["Verdicts", ""]
    lines += [f"  {'PASS' if passed else 'FAIL'}  {name}: {detail}" for name, passed, detail in verdicts]
    lines += ["", "Power by group", ""] + text_table(power_header, power_rows)
    lines += [f"pad power without the ADC sites {io_milliwatts:.2f} mW, on {io_volts:g} V ({io_library})", ""]
    lines += ["Static IR drop", ""] + text_table(drop_header, drop_rows)
    lines += ["Worst instances", ""] + text_table(worst_header, worst_rows(20))
    lines += ["Current density", ""] + text_table(density_header, density_rows)
    lines += ["Notch", ""] + text_table(notch_header, notch_rows)
    lines += ["Segments not judged (cell, SRAM and pad pins and via enclosures)", ""]
    lines += text_table(("Rail", "Layer", "Segments", "Where", "Largest mA"),
                        [(net, entry["layer"], entry["count"], entry["where"], f"{entry['milliamps']:.3f}")
                         for net in NETS for entry in density[net]["unjudged"]])
    lines += ["Supply pads", ""] + text_table(pad_header, pad_table)
    for net in NETS:
        for warning in rails[net]["log"]["warnings"]:
            lines.append(f"{net} log: {warning}")
    (out / "power_report.txt").write_text("\n".join(lines) + "\n")
    progress(f"full report: {out / 'power_report.txt'}")

    # Write the excerpt for the documents
    def paragraph(*parts):
        return textwrap.fill("".join(parts), 100, break_on_hyphens=False).splitlines() + [""]

    picture = os.path.relpath(arguments.picture, os.path.dirname(os.path.abspath(arguments.figures)) or ".")
    commit = f" on the layout and sources of commit ``{arguments.commit}``" if arguments.commit else ""
    core_mw = figures["power_mw"] - figures["pad_power_mw"]
    unjudged = max((entry for net in NETS for entry in density[net]["unjudged"]),
                   key=lambda entry: entry["milliamps"], default=None)
    rst = [f".. Generated by scripts/power_report.py from sign-off run {arguments.run}; do not edit.", ""]
    scope = (f" (its {' and '.join(sorted(report['checks']))} checks alone)" if report.get("not_run") else "")
    rst += paragraph(f"Every figure below comes from sign-off run {arguments.run}{scope}{commit}. Its power check takes "
                     f"the switching activity of the testbench run ``{bench_test(workload)}`` in mode ``{mode}`` "
                     f"({figures['workload_ns'] / 1000:.1f} us of traffic, {pins:,} annotated pins) and computes "
                     f"the power at the {corner} corner. This workload is the peak load that the limits refer to.")
    rst += ["Power", "~~~~~", ""] + rst_table(power_header, power_rows)
    rst += paragraph(f"The core draws {core_mw:.1f} mW from VDD. The eight ADC sites have no net connected, yet "
                     f"the pad model gives them {adc_milliwatts:.1f} mW of switching power. No signal switches "
                     f"there, so that figure is left out of the supply currents. The other pads take "
                     f"{io_milliwatts:.2f} mW.")
    if macros:
        rst += paragraph("The SRAM rows hold the per-macro power of the configuration's ``[power] macro_mw``, which "
                         "sign-off adds to the engine's figure of each instance, in its totals and supply currents: "
                         + "; ".join(f"{value[2] / value[0]:.3f} mW on each {master} ({value[0]} "
                                     f"{'instance' if value[0] == 1 else 'instances'}, engine {value[1]:.2f} mW "
                                     f"in all)"
                                     for master, value in sorted(macros.items()))
                         + ". The SRAM access power section of the power-integrity guide gives the count behind it.")
    rst += ["Static IR drop", "~~~~~~~~~~~~~~", ""] + rst_table(drop_header, drop_rows)
    rst += paragraph(f"Static drop scales with the current, so {LOAD_SCALE:g} times the peak power gives "
                     f"{LOAD_SCALE:g} times the drop. The worst instances of each rail (fill cells left out) are:")
    rst += rst_table(worst_header, worst_rows(WORST_COUNT))
    rst += [f".. image:: {picture}", "   :width: 100%", "   :alt: Static drop of VDD and VSS over the die", ""]
    rst += paragraph(f"The picture shows the worst drop in each 8 um square of the die, from 0 to {top_mv:g} mV. "
                     "Grey squares hold no supply terminal. The SRAMs are outlined in white and the notch is dashed.")
    rst += ["Current density", "~~~~~~~~~~~~~~~", ""]
    rst += paragraph(f"Every current is taken at {LOAD_SCALE:g} times the peak power, and the allowed density is "
                     f"{density['VDD']['share']:.0%} of the technology LEF's DC limit, per um of width for wires "
                     f"and per cut for vias. The table gives the worst item of each layer over both rails.")
    rst += rst_table(density_header, density_rows)
    rst += paragraph("The ring legs along the notch and the via stacks around its inner corner are:")
    rst += rst_table(notch_header, notch_rows)
    connection_rows = [(net, entry["layer"], entry["kind"], f"{entry['count']:,}", entry["worst"]["at"],
                        f"{entry['worst']['milliamps']:.3f} mA", f"{entry['worst']['ratio']:.1%}")
                       for net in NETS for entry in density[net]["connections"]]
    rst += paragraph("Between the core ring and the pad cells' supply bars, the supply pads' straps and vias "
                     "give, the worst of each layer:")
    rst += rst_table(("Net", "Layer", "Kind", "Items", "Worst at", "Current", "Of allowed"), connection_rows)
    if unjudged:
        rst += paragraph("Segments inside the pins of cells, SRAMs and pads are not judged, because the DEF does not "
                         f"give their width. The largest of them carries {unjudged['milliamps']:.1f} mA at "
                         f"{LOAD_SCALE:g} times peak power ({unjudged['layer']}).")
    rst += ["Supply pads", "~~~~~~~~~~~", "", ".. supply pad table", ""] + rst_table(pad_header, pad_table)
    rst += paragraph("Each core supply pad's current is summed over every wire and via that leaves its bond pad in "
                     f"the run's current files. They add up to {sum(rails['VDD']['currents']):.1f} mA on VDD and "
                     f"{sum(rails['VSS']['currents']):.1f} mA on VSS. Sign-off does not analyse IOVDD and IOVSS, "
                     f"so their current is the pads' power without the ADC sites ({io_milliwatts:.2f} mW) "
                     f"divided by {io_volts:g} V and shared equally among the pads. Both are averages over the "
                     "workload.")
    rst += [".. end of the supply pad table", ""]
    rst += ["Verdicts", "~~~~~~~~", ""]
    rst += rst_table(("Limit", "Result", "Figure"),
                     [(name, "pass" if passed else "**fail**", detail) for name, passed, detail in verdicts])
    Path(arguments.figures).write_text("\n".join(rst))
    progress(f"figures: {arguments.figures}")

    failed = [name for name, passed, _ in verdicts if not passed]
    if failed:
        progress(f"FAIL {', '.join(failed)}")
        return 1
    progress("PASS every limit of the power-integrity guide")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"power_report: FAIL {error}", flush=True)
        sys.exit(1)
