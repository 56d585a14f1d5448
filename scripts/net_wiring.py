#!/usr/bin/env python3
# Wiring of the nets in a routed DEF
"""Read the routed wiring of every net in a DEF.

keepout: write the boxes that the clock nets' wires (or the trunks' alone) take on the lower
layers, for the patch stage to keep its new cells away from them.
compare: list the nets whose wiring differs between two DEFs, and fail when a clock trunk
is among them.
"""

import argparse
import re
import sys


def read_nets(path):
    """Return {net: (is_clock, wiring text)} from the NETS section."""
    nets = {}
    in_nets = False
    current = None
    lines = []
    for line in open(path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
            lines = []
        lines.append(stripped)
        if stripped.endswith(";") and current is not None:
            text = " ".join(lines)
            routed = text.find("+ ROUTED")
            wiring = text[routed:] if routed >= 0 else ""
            nets[current.replace("\\", "")] = ("+ USE CLOCK" in text, wiring, "NONDEFAULTRULE" in text)
            current = None
    return nets


def segments(wiring, layers):
    """Boxes of the wire segments, patches and via points on the given layers, in DEF units."""
    boxes = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", wiring):
        tokens = part.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        if not tokens or tokens[0] not in layers:
            continue
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT" and last is not None:
                x0, y0, x1, y1 = (int(value) for value in tokens[index + 2:index + 6])
                boxes.append((last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                index += 7
            elif token in ("(", "VIRTUAL"):
                jump = token == "VIRTUAL"
                if jump:
                    index += 1
                x, y = tokens[index + 1], tokens[index + 2]
                point = ((last[0] if last else 0) if x == "*" else int(x), (last[1] if last else 0) if y == "*" else int(y))
                if last is not None and not jump:
                    boxes.append((min(last[0], point[0]), min(last[1], point[1]),
                                  max(last[0], point[0]), max(last[1], point[1])))
                else:
                    boxes.append(point + point)
                last = point
                index += 3
                while index < len(tokens) and tokens[index] != ")":
                    index += 1
                index += 1
            else:
                index += 1
    return boxes


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="mode", required=True)
    keepout = sub.add_parser("keepout")
    keepout.add_argument("def_file")
    keepout.add_argument("--layers", nargs="+", required=True)
    keepout.add_argument("--margin", type=int, required=True, help="in DEF units on each side")
    keepout.add_argument("--trunks", action="store_true", help="only the clock nets with a non-default rule")
    keepout.add_argument("--out", required=True)
    compare = sub.add_parser("compare")
    compare.add_argument("before")
    compare.add_argument("after")
    compare.add_argument("--report", required=True)
    options = parser.parse_args()

    if options.mode == "keepout":
        nets = read_nets(options.def_file)
        count = 0
        with open(options.out, "w") as handle:
            for name, (is_clock, wiring, is_trunk) in sorted(nets.items()):
                if not (is_trunk if options.trunks else is_clock):
                    continue
                for x0, y0, x1, y1 in segments(wiring, set(options.layers)):
                    margin = options.margin
                    handle.write("%d %d %d %d %s\n" % (x0 - margin, y0 - margin, x1 + margin, y1 + margin, name))
                    count += 1
        print("net_wiring: %d boxes of clock wiring on %s" % (count, " ".join(options.layers)))
        if count == 0:
            sys.exit("net_wiring: no clock wiring found in %s" % options.def_file)
        return

    before = read_nets(options.before)
    after = read_nets(options.after)
    changed = sorted(name for name in set(before) | set(after)
                     if before.get(name, (False, None, False))[1] != after.get(name, (False, None, False))[1])
    clocks = [name for name in changed if before.get(name, after.get(name))[0]]
    trunks = [name for name in changed if before.get(name, after.get(name))[2]]
    with open(options.report, "w") as handle:
        handle.write("nets whose wiring differs: %d\n" % len(changed))
        handle.write("clock nets among them: %d, trunks with a non-default rule: %d\n" % (len(clocks), len(trunks)))
        for name in changed:
            kind = " (clock trunk)" if name in trunks else " (clock)" if name in clocks else ""
            handle.write("%s%s\n" % (name, kind))
    print("net_wiring: %d nets rerouted, %d of them clock nets, %d clock trunks" % (len(changed), len(clocks), len(trunks)))
    if trunks:
        sys.exit("net_wiring: the wiring of a clock trunk changed: %s" % " ".join(trunks[:10]))


if __name__ == "__main__":
    main()
