#!/usr/bin/env python3
# Nets through the corridor beside the north-west SRAMs

import argparse
import re
import sys

VERTICAL_LAYERS = ("Metal2", "Metal4")
SRAM_PREFIX = "RM_IHPSG13"


def progress(message):
    print("corridor_nets: %s" % message, flush=True)


def read_design(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y), int(count) * int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    srams = []
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(%s\S*)\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)" % SRAM_PREFIX, components):
        srams.append((name, master, int(x), int(y)))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    return dbu, rows, srams, nets


def sram_size(master, lef_text):
    match = re.search(r"MACRO %s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(master), lef_text, re.S)
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Count the nets that cross the corridor beside the north-west SRAMs.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the SRAMs' sizes")
    parser.add_argument("--pitch", type=float, default=0.48, help="track pitch of the vertical layers in um")
    arguments = parser.parse_args()

    progress("reading %s" % arguments.def_file)
    dbu, rows, srams, nets = read_design(arguments.def_file)
    lef_text = "".join(open(path).read() for path in arguments.lef)

    # Find the L and the north-west arm's SRAMs
    core_left = min(x for x, _, _ in rows)
    core_right = max(x + length for x, _, length in rows)
    core_bottom = min(y for _, y, _ in rows)
    core_top = max(y for _, y, _ in rows)
    notch_x = (core_left + core_right) // 2
    notch_y = (core_bottom + core_top) // 2
    boxes = []
    for name, master, x, y in srams:
        width, height = sram_size(master, lef_text)
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        if box[2] <= notch_x and box[1] >= notch_y:
            boxes.append(box)
    if not boxes:
        progress("FAIL no SRAM in the north-west arm")
        return 1

    # Cut across the corridor at the middle of each SRAM, where north-south wires have no other way
    corridor_left = max(box[2] for box in boxes)
    width_um = (notch_x - corridor_left) / dbu
    tracks = int(width_um / arguments.pitch)
    progress("corridor from x %.2f to %.2f um (%.2f um), %d tracks on each of %s, beside %d SRAMs" % (
        corridor_left / dbu, notch_x / dbu, width_um, tracks, " and ".join(VERTICAL_LAYERS), len(boxes)))
    wires = []
    for net in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets, re.M | re.S):
        name, body = net.group(1), net.group(2)
        for layer, x, y1, y2 in re.findall(
                r"(Metal\d) (?:TAPER )?(?:STYLE \d+ )?\(\s*(\d+)\s+(\d+)(?:\s+\d+)?\s*\)\s*\(\s*\*\s+(\d+)(?:\s+\d+)?\s*\)", body):
            if layer in VERTICAL_LAYERS and corridor_left <= int(x) <= notch_x:
                wires.append((name, layer, min(int(y1), int(y2)), max(int(y1), int(y2))))
    if not wires:
        progress("FAIL no vertical wire found in the corridor")
        return 1

    # Count each net's vertical wires across each cut, against the corridor's tracks
    worst = 0.0
    for box in sorted(boxes, key=lambda box: box[1]):
        cut_y = (box[1] + box[3]) // 2
        crossing = {layer: set() for layer in VERTICAL_LAYERS}
        for name, layer, low, high in wires:
            if low <= cut_y <= high:
                crossing[layer].add(name)
        every = set().union(*crossing.values())
        share = 100.0 * len(every) / (tracks * len(VERTICAL_LAYERS))
        worst = max(worst, share)
        progress("at y %.2f um: %s, %d nets in all (%.0f%% of the vertical tracks)" % (
            cut_y / dbu, ", ".join("%s %d" % (layer, len(crossing[layer])) for layer in VERTICAL_LAYERS),
            len(every), share))
    progress("busiest cut uses %.0f%% of the corridor's vertical tracks" % worst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
