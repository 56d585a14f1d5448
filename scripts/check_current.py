#!/usr/bin/env python3
# Current density of the supply wires and vias

import argparse
import bisect
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def progress(message):
    print(f"check_current: {message}", flush=True)


def read_tech_lef(path):
    """Layer order, kind and DC limit (mA per um or per cut) of the technology LEF, and its fixed vias."""
    layers = {}
    order = []
    vias = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"TYPE\s+(\w+)", body)
        limit = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)", body)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            layers[name] = {
                "kind": kind.group(1),
                "limit": float(limit.group(1)) if limit else None,
            }
            order.append(name)
    for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        body = match.group(2)
        cuts = 0
        names = []
        for layer_block in re.split(r"\bLAYER\s+", body)[1:]:
            layer = layer_block.split()[0].rstrip(";")
            names.append(layer)
            if layers.get(layer, {}).get("kind") == "CUT":
                cuts += len(re.findall(r"\bRECT\b", layer_block))
        if cuts:
            vias[match.group(1)] = {"layers": names, "cuts": cuts, "half": (0.5, 0.5)}
    return layers, order, vias


def read_def(path, nets):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # Read the generated vias
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", statement)
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
        size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", statement)
        spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", statement)
        enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        if not (name and layers):
            continue
        rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
        cut_x, cut_y = (int(value) for value in size.groups()) if size else (0, 0)
        space_x, space_y = (int(value) for value in spacing.groups()) if spacing else (0, 0)
        margin = max(int(value) for value in enclosure.groups()) if enclosure else 0
        half_x = ((columns * cut_x + (columns - 1) * space_x) / 2 + margin) / units
        half_y = ((rows * cut_y + (rows - 1) * space_y) / 2 + margin) / units
        vias[name.group(1)] = {"layers": list(layers.groups()), "cuts": rows * columns, "half": (half_x, half_y)}

    # Read the special wiring of each supply net
    wires = {net: [] for net in nets}
    placed_vias = {net: [] for net in nets}
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"check_current: {path} has no SPECIALNETS")
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in nets:
            continue
        net = head.group(1)
        for piece in re.split(r"\+\s*ROUTED\b|\+\s*FIXED\b|\+\s*COVER\b|\bNEW\b", statement)[1:]:
            match = re.match(r"\s*(\S+)\s+(\d+)(.*)", piece, re.S)
            if not match:
                continue
            layer, width, rest = match.group(1), int(match.group(2)) / units, match.group(3)
            shape = re.search(r"\+\s*SHAPE\s+(\w+)", rest)
            shape = shape.group(1) if shape else ""
            tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|([A-Za-z_]\w*)", rest.split("+ SHAPE")[-1] if "+ SHAPE" in rest else rest)
            points = []
            last_x = last_y = 0.0
            for x_text, y_text, word in tokens:
                if word:
                    if word in ("SHAPE", shape, "STYLE", "MASK", "RECT"):
                        continue
                    if points:
                        placed_vias[net].append((word, points[-1]))
                    continue
                x = last_x if x_text == "*" else int(x_text) / units
                y = last_y if y_text == "*" else int(y_text) / units
                points.append((x, y))
                last_x, last_y = x, y
            if width > 0:
                for start, end in zip(points, points[1:]):
                    wires[net].append({"layer": layer, "start": start, "end": end, "width": width, "shape": shape})
    return vias, wires, placed_vias


def read_currents(path):
    segments = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != CURRENT_HEADER:
            raise SystemExit(f"check_current: {path}: header {header}, expected {CURRENT_HEADER}")
        for row in rows:
            if len(row) != 7:
                raise SystemExit(f"check_current: {path}: row {row} has {len(row)} fields, expected 7")
            segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             abs(float(row[6]))))
    return segments


class WireIndex:
    def __init__(self, wires):
        self.lines = defaultdict(list)
        for wire in wires:
            (x0, y0), (x1, y1) = wire["start"], wire["end"]
            if y0 == y1:
                self.lines[(wire["layer"], "h")].append((y0, min(x0, x1), max(x0, x1), wire))
            elif x0 == x1:
                self.lines[(wire["layer"], "v")].append((x0, min(y0, y1), max(y0, y1), wire))
        self.keys = {}
        self.widest = {}
        for key, entries in self.lines.items():
            entries.sort(key=lambda entry: entry[0])
            self.keys[key] = [entry[0] for entry in entries]
            self.widest[key] = max(entry[3]["width"] for entry in entries)

    def find(self, layer, x0, y0, x1, y1):
        """The widest wire under both ends of the segment, or None."""
        if y0 == y1:
            key, across, low, high = (layer, "h"), y0, min(x0, x1), max(x0, x1)
        elif x0 == x1:
            key, across, low, high = (layer, "v"), x0, min(y0, y1), max(y0, y1)
        else:
            return None
        if key not in self.lines:
            return None
        reach = self.widest[key] / 2 + 0.001
        first = bisect.bisect_left(self.keys[key], across - reach)
        last = bisect.bisect_right(self.keys[key], across + reach)
        best = None
        for centre, start, end, wire in self.lines[key][first:last]:
            half = wire["width"] / 2
            if abs(centre - across) <= half + 0.001 and start - half - 0.001 <= low and high <= end + half + 0.001:
                if best is None or wire["width"] > best["width"]:
                    best = wire
        return best


class ViaIndex:
    def __init__(self, placed, definitions, layers):
        self.grid = defaultdict(list)
        self.entries = []
        self.size = 20.0
        for name, (x, y) in placed:
            definition = definitions.get(name)
            if not definition:
                continue
            metals = frozenset(layer for layer in definition["layers"] if layers.get(layer, {}).get("kind") == "ROUTING")
            cuts = [layer for layer in definition["layers"] if layers.get(layer, {}).get("kind") == "CUT"]
            entry = {"x": x, "y": y, "cuts": definition["cuts"], "half": definition["half"], "cut": cuts[0],
                     "current": 0.0, "segments": 0}
            self.entries.append(entry)
            self.grid[(metals, int(x // self.size), int(y // self.size))].append(entry)
            for metal in metals:
                self.grid[(metal, int(x // self.size), int(y // self.size))].append(entry)

    def near(self, key, x, y):
        for column in (int(x // self.size) - 1, int(x // self.size), int(x // self.size) + 1):
            for row in (int(y // self.size) - 1, int(y // self.size), int(y // self.size) + 1):
                for entry in self.grid.get((key, column, row), []):
                    half_x, half_y = entry["half"]
                    if abs(entry["x"] - x) <= half_x + 0.01 and abs(entry["y"] - y) <= half_y + 0.01:
                        yield entry

    def covers(self, layer, x, y):
        return any(True for _ in self.near(layer, x, y))

    def find(self, layer0, layer1, x, y):
        """The nearest via between the two layers whose cut array or enclosure holds the point."""
        found = list(self.near(frozenset((layer0, layer1)), x, y))
        return min(found, key=lambda entry: math.dist((entry["x"], entry["y"]), (x, y))) if found else None


def cut_between(order, layers, layer0, layer1):
    first, second = sorted((order.index(layer0), order.index(layer1)))
    cuts = [name for name in order[first + 1:second] if layers[name]["kind"] == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


def notch_geometry(wires):
    """Ring legs along the notch (ring wires between the outer sides) and the inner corner where they meet."""
    rings = [wire for wire in wires if wire["shape"] == "RING"]
    upright = [wire for wire in rings if wire["start"][0] == wire["end"][0]]
    level = [wire for wire in rings if wire["start"][1] == wire["end"][1]]
    legs = []
    corner_x = corner_y = None
    if upright:
        low, high = min(wire["start"][0] for wire in upright), max(wire["start"][0] for wire in upright)
        inner = [wire for wire in upright if low < wire["start"][0] < high]
        legs += inner
        if inner:
            corner_x = inner[0]["start"][0]
    if level:
        low, high = min(wire["start"][1] for wire in level), max(wire["start"][1] for wire in level)
        inner = [wire for wire in level if low < wire["start"][1] < high]
        legs += inner
        if inner:
            corner_y = inner[0]["start"][1]
    corner = (corner_x, corner_y) if corner_x is not None and corner_y is not None else None
    return legs, corner


def on_wire(wire, x0, y0, x1, y1):
    (start_x, start_y), (end_x, end_y) = wire["start"], wire["end"]
    half = wire["width"] / 2 + 0.001
    low_x, high_x = min(start_x, end_x) - half, max(start_x, end_x) + half
    low_y, high_y = min(start_y, end_y) - half, max(start_y, end_y) + half
    return all(low_x <= x <= high_x and low_y <= y <= high_y for x, y in ((x0, y0), (x1, y1)))


def check_net(net, path, layers, order, vias, wires, placed, scale, share, corner_radius, worst_count):
    progress(f"{net}: reading {path}")
    segments = read_currents(path)
    progress(f"{net}: {len(segments)} segments, {len(wires)} wires and {len(placed)} vias in the layout")
    wire_index = WireIndex(wires)
    via_index = ViaIndex(placed, vias, layers)
    legs, corner = notch_geometry(wires)

    items = []
    unjudged = defaultdict(int)
    largest = {}
    leg_items = defaultdict(list)

    # Judge each wire segment per micron of width
    via_segments = []
    for layer0, x0, y0, layer1, x1, y1, amperes in segments:
        if layer0 != layer1:
            via_segments.append((layer0, layer1, x0, y0, amperes))
            continue
        if layer0 not in layers:
            raise SystemExit(f"check_current: {net}: layer {layer0} is not in the technology LEF")
        milliamps = amperes * scale * 1000.0
        wire = wire_index.find(layer0, x0, y0, x1, y1)
        if wire is None:
            # A segment off the supply wires runs inside a via's enclosure or a cell's or macro's pin,
            # whose width the DEF does not give, so it is counted and not judged
            place = "via" if via_index.covers(layer0, x0, y0) and via_index.covers(layer0, x1, y1) else "pin"
            unjudged[(layer0, place)] += 1
            if milliamps > largest.get((layer0, place), (0.0, ""))[0]:
                largest[(layer0, place)] = (milliamps, f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
            continue
        width = wire["width"]
        kind = wire["shape"].lower() or "wire"
        limit = layers[layer0]["limit"] * share
        item = {"net": net, "layer": layer0, "kind": kind, "at": f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})",
                "milliamps": milliamps, "size": f"{width:g} um", "density": milliamps / width, "limit": limit,
                "unit": "mA/um", "x": (x0 + x1) / 2, "y": (y0 + y1) / 2}
        item["ratio"] = item["density"] / limit
        items.append(item)
        for number, leg in enumerate(legs):
            if leg["layer"] == layer0 and on_wire(leg, x0, y0, x1, y1):
                leg_items[number].append(item)

    # Sum the segments of each via, since the solver may split an array into several. A via that the
    # DEF does not hold belongs to a cell, macro or pad, and is counted like their pins.
    for layer0, layer1, x0, y0, amperes in via_segments:
        via = via_index.find(layer0, layer1, x0, y0)
        if via is None:
            cut = cut_between(order, layers, layer0, layer1) or f"{layer0}-{layer1}"
            milliamps = amperes * scale * 1000.0
            unjudged[(cut, "cell via")] += 1
            if milliamps > largest.get((cut, "cell via"), (0.0, ""))[0]:
                largest[(cut, "cell via")] = (milliamps, f"({x0:.2f}, {y0:.2f})")
            continue
        via["current"] += amperes
        via["segments"] += 1
    for via in via_index.entries:
        if not via["segments"]:
            continue
        cut = via["cut"]
        if cut not in layers or layers[cut]["limit"] is None:
            raise SystemExit(f"check_current: {net}: cut layer {cut} has no DC limit in the technology LEF")
        milliamps = via["current"] * scale * 1000.0
        limit = layers[cut]["limit"] * share
        item = {"net": net, "layer": cut, "kind": "via", "at": f"({via['x']:.2f}, {via['y']:.2f})",
                "milliamps": milliamps, "size": f"{via['cuts']} cuts", "density": milliamps / via["cuts"],
                "limit": limit, "unit": "mA/cut", "x": via["x"], "y": via["y"]}
        item["ratio"] = item["density"] / limit
        items.append(item)

    # Group the worst items by layer
    by_layer = defaultdict(list)
    for item in items:
        by_layer[item["layer"]].append(item)
    report = []
    failures = [item for item in items if item["ratio"] > 1.0]
    report.append(f"{net}: {len(items)} items, {len(failures)} over the limit, currents scaled by {scale:g}, "
                  f"limits at {share:.0%} of DCCURRENTDENSITY")
    for layer in sorted(by_layer, key=order.index):
        worst = sorted(by_layer[layer], key=lambda item: item["ratio"], reverse=True)[:worst_count]
        report.append(f"  {layer}: {len(by_layer[layer])} items, limit {worst[0]['limit']:g} {worst[0]['unit']}")
        for item in worst:
            report.append(describe(item))
    for layer, place in sorted(unjudged, key=lambda key: (order.index(key[0]), key[1])):
        milliamps, at = largest[(layer, place)]
        where = {"via": "inside via enclosures", "pin": "in cell, macro or pad pins",
                 "cell via": "in cells, macros or pads"}[place]
        report.append(f"  {layer}: {unjudged[(layer, place)]} segments {where} not judged, largest {milliamps:.4f} mA "
                      f"at {at}")

    # Name the ring legs along the notch and the via stacks at the inner corner
    if legs:
        report.append(f"  ring along the notch:")
        for number, leg in enumerate(legs):
            (x0, y0), (x1, y1) = leg["start"], leg["end"]
            found = leg_items.get(number, [])
            if found:
                worst = max(found, key=lambda item: item["ratio"])
                report.append(f"    {leg['layer']} ring ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), "
                              f"{len(found)} segments, worst:")
                report.append(describe(worst, indent=6))
            else:
                report.append(f"    {leg['layer']} ring ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) carries no segment")
    else:
        report.append("  ring along the notch: not found (no ring wire between the outer sides)")
    if corner:
        stacks = defaultdict(list)
        for item in items:
            if item["kind"] == "via" and math.dist((item["x"], item["y"]), corner) <= corner_radius:
                stacks[(round(item["x"]), round(item["y"]))].append(item)
        report.append(f"  via stacks within {corner_radius:g} um of the inner corner ({corner[0]:.2f}, {corner[1]:.2f}): "
                      f"{len(stacks)}")
        for place in sorted(stacks, key=lambda place: -max(item["ratio"] for item in stacks[place])):
            stack = sorted(stacks[place], key=lambda item: order.index(item["layer"]))
            worst = max(stack, key=lambda item: item["ratio"])
            report.append(f"    stack at ({worst['x']:.2f}, {worst['y']:.2f}) through "
                          f"{', '.join(item['layer'] for item in stack)}, worst {worst['layer']} at {worst['ratio']:.1%}")

    # Name the supply pad connections: the straps and vias outside the core ring, which join the ring to
    # the pad cells' supply bars
    rings = [wire for wire in wires if wire["shape"] == "RING"]
    if rings:
        left = min(min(wire["start"][0], wire["end"][0]) - wire["width"] / 2 for wire in rings)
        right = max(max(wire["start"][0], wire["end"][0]) + wire["width"] / 2 for wire in rings)
        bottom = min(min(wire["start"][1], wire["end"][1]) - wire["width"] / 2 for wire in rings)
        top = max(max(wire["start"][1], wire["end"][1]) + wire["width"] / 2 for wire in rings)
        outside = [item for item in items
                   if not (left <= item["x"] <= right and bottom <= item["y"] <= top)]
        report.append(f"  supply pad connections outside the ring: {len(outside)} items")
        by_kind = defaultdict(list)
        for item in outside:
            by_kind[(item["layer"], item["kind"])].append(item)
        for layer, kind in sorted(by_kind, key=lambda key: (order.index(key[0]), key[1])):
            worst = max(by_kind[(layer, kind)], key=lambda item: item["ratio"])
            report.append(f"    {len(by_kind[(layer, kind)])} {kind} items on {layer}, worst:")
            report.append(describe(worst, indent=6))
    else:
        report.append("  supply pad connections: not found (no ring wire)")
    return report, failures


def describe(item, indent=4):
    return (f"{' ' * indent}{item['ratio']:7.1%}  {item['kind']:9} {item['layer']:9} {item['at']:34} "
            f"{item['milliamps']:9.4f} mA over {item['size']:10} = {item['density']:.4f} {item['unit']}")


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply wires and vias")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the supply wiring")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--currents", required=True, help="folder with NET.current.csv for each net")
    parser.add_argument("--nets", default="VDD VSS")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on each current")
    parser.add_argument("--share", type=float, default=0.5, help="share of the DC limit allowed")
    parser.add_argument("--corner-radius", type=float, default=100.0, help="um around the inner corner")
    parser.add_argument("--worst", type=int, default=5, help="items listed per layer")
    parser.add_argument("--report", help="report file")
    arguments = parser.parse_args()

    nets = arguments.nets.split()
    layers, order, lef_vias = read_tech_lef(arguments.lef)
    progress(f"{len(order)} routing and cut layers in {arguments.lef}")
    def_vias, wires, placed = read_def(arguments.def_file, nets)
    progress(f"{sum(len(wires[net]) for net in nets)} supply wires in {arguments.def_file}")
    vias = {**lef_vias, **def_vias}

    report = []
    failures = []
    for net in nets:
        path = Path(arguments.currents) / f"{net}.current.csv"
        if not path.exists():
            raise SystemExit(f"check_current: {path} is missing")
        lines, failed = check_net(net, path, layers, order, vias, wires[net], placed[net], arguments.scale,
                                  arguments.share, arguments.corner_radius, arguments.worst)
        report += lines
        failures += failed

    text = "\n".join(report) + "\n"
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text)
    print(text, end="")
    if failures:
        worst = max(failures, key=lambda item: item["ratio"])
        print(f"check_current: FAIL {len(failures)} items over the limit, worst {worst['net']} {worst['layer']} "
              f"{worst['kind']} at {worst['at']} ({worst['ratio']:.1%})")
        return 1
    print("check_current: every supply wire and via within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
