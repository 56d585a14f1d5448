#!/usr/bin/env python3
# Node balance of the heaviest Metal1 pieces in sign-off's current files (ir/NET.current.csv)
#
# An analysis, not a check: it passes or fails nothing. The current file gives each piece of the grid
# between two nodes with the magnitude of its current. For each Metal1 piece above --threshold it
# follows the chain of pieces that carry the same current (within 1%) to both ends, and calls the
# chain balanced where each end passes at least half that current on to other pieces. A chain end
# that does not, and holds no cell terminal of ir/NET.voltage.csv, does not conserve current. It then
# gives the heaviest rail piece (both nodes on one row) whose chain is balanced, as a share of the
# allowed density that the project's current-density check applies (half the DC limit of 1.0 mA/um,
# currents at 1.25 times peak, on the 0.44 um rail).

import argparse
import collections
import csv

RAIL_WIDTH_UM = 0.44
ALLOWED_MA_PER_UM = 0.5
SCALE = 1.25


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("current_csv")
    parser.add_argument("--threshold", type=float, default=0.08, help="mA")
    arguments = parser.parse_args()

    degree = collections.defaultdict(list)
    pieces = []
    terminals = set()
    with open(arguments.current_csv) as stream:
        rows = csv.reader(stream)
        header = next(rows)
        if header[-1] != "Current":
            raise SystemExit(f"{arguments.current_csv}: not a current file")
        for row in rows:
            a = (row[0], float(row[1]), float(row[2]))
            b = (row[3], float(row[4]), float(row[5]))
            current = float(row[6]) * 1e3
            pieces.append((a, b, current))
            degree[a].append((current, b))
            degree[b].append((current, a))
    with open(arguments.current_csv.replace(".current.csv", ".voltage.csv")) as stream:
        for row in list(csv.reader(stream))[1:]:
            terminals.add((row[2], float(row[3]), float(row[4])))

    def ends(piece):
        a, b, current = piece
        found = []
        for start, previous in ((a, b), (b, a)):
            node, came = start, previous
            for _ in range(100):
                onward = [(j, other) for j, other in degree[node] if other != came and abs(j - current) < 0.01 * current]
                if len(onward) != 1:
                    break
                came, node = node, onward[0][1]
            found.append(node)
        return found

    def balanced(piece):
        for end in ends(piece):
            passed = sum(j for j, other in degree[end] if abs(j - piece[2]) >= 0.01 * piece[2])
            if passed < 0.5 * piece[2] and end not in terminals:
                return False
        return True

    metal1 = sorted((piece for piece in pieces if piece[0][0] == "Metal1" and piece[1][0] == "Metal1"),
                    key=lambda piece: -piece[2])
    heavy = [piece for piece in metal1 if piece[2] > arguments.threshold]
    unbalanced = [piece for piece in heavy if not balanced(piece)]
    print(f"{arguments.current_csv}: {len(heavy)} Metal1 pieces above {arguments.threshold} mA, "
          f"{len(unbalanced)} of them in chains that do not conserve current")
    if heavy:
        a, b, current = heavy[0]
        print(f"  heaviest piece ({a[1]:.2f}, {a[2]:.2f}) to ({b[1]:.2f}, {b[2]:.2f}): {current:.4f} mA, "
              f"{current * SCALE / RAIL_WIDTH_UM / ALLOWED_MA_PER_UM:.1%} of allowed, chain ends "
              + ", ".join(f"({node[1]:.3f}, {node[2]:.3f})" for node in ends(heavy[0])))
    for piece in metal1:
        if piece[0][2] == piece[1][2] and balanced(piece):
            a, b, current = piece
            print(f"  heaviest balanced rail piece ({a[1]:.2f}, {a[2]:.2f}) to ({b[1]:.2f}, {b[2]:.2f}): "
                  f"{current:.4f} mA, {current * SCALE / RAIL_WIDTH_UM / ALLOWED_MA_PER_UM:.1%} of allowed")
            break


if __name__ == "__main__":
    main()
