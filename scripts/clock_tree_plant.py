#!/usr/bin/env python3
# Planted faults for the clock tree check

import argparse
import re
import sys

# A routed wire of one straight segment: keyword, layer, start and end point
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s*$")

# Items of the check, with the counts or the delay that each verdict line gives
COUNTS = {
    "parasitics": (r"^(\d+) of \d+ tree nets without parasitics", ("nets without parasitics",)),
    "sinks": (r", (\d+) without an arrival, (\d+) clock pins", ("pins without an arrival", "clock pins not reached")),
    "trunk width": (r"^(\d+) of \d+ segments .*, (\d+) ruled nets unrouted$",
                    ("narrow segments", "ruled nets unrouted")),
    "trunk path": (r", (\d+) without the rule", ("trunk nets without the rule",)),
}

# Insertion and skew move by a few picoseconds with any change of wire, so a planted copy is held to
# the baseline's verdict on them and not to their delays.
DELAYS = {
    "insertion": r"^(\d+\.\d+) ns from the pad",
    "skew": r"^(\d+\.\d+) ns over",
}
ITEMS = ("parasitics", "sinks", "insertion", "skew", "trunk width", "trunk path")
VERDICT = re.compile(r"^clock-tree: (%s) (PASS|FAIL), (.*)$" % "|".join(ITEMS))


def progress(message):
    print(f"clock-tree-plant: {message}", flush=True)


def pad_net(lines, pad, path):
    """First and last line of the NETS statement of the net on the pad's core-side pin."""
    connection = f"( {pad} p2c )"
    section = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+", line)), len(lines))
    found = next((i for i in range(section, len(lines)) if connection in lines[i]), None)
    if found is None:
        sys.exit(f"clock-tree-plant: no net on {connection} in {path}")
    start = next(i for i in range(found, section, -1) if lines[i].lstrip().startswith("- "))
    end = next(i for i in range(start, len(lines)) if lines[i].rstrip().endswith(";"))
    return start, end


def narrow_trunk(def_in, def_out, pad):
    """Draw the longest straight segment of the pad's core net at the default width."""
    with open(def_in) as source:
        lines = source.readlines()
    start, end = pad_net(lines, pad, def_in)
    net = lines[start].split()[1]

    # Pick its longest straight segment that the router drew at the rule's width
    best = None
    for i in range(start, end + 1):
        match = SEGMENT.match(lines[i])
        if not match:
            continue
        x1, y1, x2, y2 = match.group(3, 4, 5, 6)
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
        if best is None or length > best[1]:
            best = (i, length, match)
    if best is None:
        sys.exit(f"clock-tree-plant: net {net} has no straight segment at the rule's width")

    # Mark it as a taper, which the router draws at the layer's default width
    i, length, match = best
    lines[i] = f"{match.group(1)}{match.group(2)} TAPER {lines[i][match.end(2) + 1:]}"
    with open(def_out, "w") as target:
        target.writelines(lines)
    progress(f"narrowed {match.group(2)} segment at ({match.group(3)} {match.group(4)}) of net {net}, "
             f"{length} database units long, in {def_out}")


def unrule_trunk(def_in, def_out, pad):
    """Take the rule off the pad's core net and draw its wire at the default width."""
    with open(def_in) as source:
        lines = source.readlines()
    start, end = pad_net(lines, pad, def_in)
    net = lines[start].split()[1]
    changed = 0
    for i in range(start, end + 1):
        if " + NONDEFAULTRULE clock_trunk" in lines[i]:
            lines[i] = lines[i].replace(" + NONDEFAULTRULE clock_trunk", "")
            changed += 1
    if not changed:
        sys.exit(f"clock-tree-plant: net {net} has no rule clock_trunk in {def_in}")
    with open(def_out, "w") as target:
        target.writelines(lines)
    progress(f"took the rule clock_trunk off net {net} in {def_out}")


def spef_node(lines, pin):
    """Node name of an instance pin in a SPEF, through its name map."""
    instance, port = pin.rsplit("/", 1)
    escaped = re.sub(r"([.\[\]])", r"\\\1", instance)
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[1] == escaped and fields[0].startswith("*"):
            return f"{fields[0]}:{port}"
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
    return f"{escaped}:{port}"


def slow_pin(spef_in, spef_out, pin, ohms):
    """Give the resistors that reach a pin the resistance given, taken together."""
    with open(spef_in) as source:
        lines = source.readlines()
    node = spef_node(lines, pin)

    # Change the resistor in its net's RES section
    hits = []
    in_resistors = False
    for i, line in enumerate(lines):
        if line.startswith("*RES"):
            in_resistors = True
        elif line.startswith("*"):
            in_resistors = False
        elif in_resistors:
            fields = line.split()
            if len(fields) == 4 and node in fields[1:3]:
                hits.append((i, fields))
    if not hits:
        sys.exit(f"clock-tree-plant: no resistor reaches {pin} in {spef_in}")

    # Where several wires meet at the pin, each gets as many times the resistance, so that together
    # they give the resistance asked for
    each = ohms * len(hits)
    for i, fields in hits:
        lines[i] = f"{fields[0]} {fields[1]} {fields[2]} {each:g}\n"
        progress(f"resistor {fields[1]} to {fields[2]} raised from {fields[3]} to {each:g} ohm in {spef_out}")
    with open(spef_out, "w") as target:
        target.writelines(lines)


def drop_net(spef_in, spef_out, pin):
    """Leave out the net that connects a pin."""
    with open(spef_in) as source:
        lines = source.readlines()
    node = spef_node(lines, pin)

    # Find the D_NET section whose connections hold the pin
    start = None
    for i, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = i
        elif start is not None and line.startswith("*I ") and line.split()[1] == node:
            break
    else:
        sys.exit(f"clock-tree-plant: no net connects {pin} in {spef_in}")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("*END"))
    with open(spef_out, "w") as target:
        target.writelines(lines[:start] + lines[end + 1:])
    progress(f"left out net {lines[start].split()[1]} of {pin} in {spef_out}")


def move_pin(spef_in, spef_out, pin, to):
    """Connect a pin's node to another pin of the same instance, as an extraction of a changed netlist would."""
    with open(spef_in) as source:
        lines = source.readlines()
    node = spef_node(lines, pin)
    moved = f"{node.rsplit(':', 1)[0]}:{to}"
    changed = 0
    for i, line in enumerate(lines):
        if node in line.split():
            lines[i] = " ".join(moved if field == node else field for field in line.split()) + "\n"
            changed += 1
    if not changed:
        sys.exit(f"clock-tree-plant: no node {node} of {pin} in {spef_in}")
    with open(spef_out, "w") as target:
        target.writelines(lines)
    progress(f"node {node} renamed {moved} on {changed} lines in {spef_out}")


def report(message):
    print(f"clock-tree-test: {message}", flush=True)


class Run:
    """Verdicts of one run of the check, read from its log."""

    def __init__(self, log, status):
        # The status is None for a log whose exit status was checked when it was written
        self.log = log
        self.lines = {}
        self.passed = {}
        self.counts = {}
        self.delays = {}
        self.problems = []
        overall = []
        try:
            with open(log) as source:
                text = source.read().splitlines()
        except OSError as error:
            self.problems.append(f"no log ({error.strerror})")
            return
        for line in text:
            match = VERDICT.match(line)
            if match:
                item, verdict, detail = match.groups()
                if item in self.lines:
                    self.problems.append(f"{item} judged twice")
                self.lines[item] = line
                self.passed[item] = verdict == "PASS"
                self.counts[item], self.delays[item] = self.measure(item, detail)
            elif re.fullmatch(r"clock-tree: (PASS|FAIL)", line):
                overall.append(line.split()[1] == "PASS")

        # Refuse a run that stopped early or whose verdicts disagree
        missing = [item for item in ITEMS if item not in self.lines]
        if missing:
            self.problems.append(f"no verdict on {', '.join(missing)}")
        if len(overall) != 1:
            self.problems.append(f"{len(overall)} closing verdicts where one is expected")
        elif self.lines and overall[0] != all(self.passed.values()):
            self.problems.append("the closing verdict disagrees with the items")
        elif status is not None and overall[0] != (status == 0):
            self.problems.append(f"exit status {status} disagrees with the closing verdict")
        for item, passed in self.passed.items():
            if passed and self.counts[item] is None and self.delays[item] is None:
                self.problems.append(f"{item} passed without a count or delay that the test can read")

    @staticmethod
    def measure(item, detail):
        """Counts or delay of a verdict line, None where the line gives none."""
        if item in COUNTS:
            match = re.search(COUNTS[item][0], detail)
            return (tuple(int(value) for value in match.groups()) if match else None), None
        match = re.search(DELAYS[item], detail)
        return None, (float(match.group(1)) if match else None)

    def describe(self, item):
        counts = self.counts[item]
        if counts is None:
            return "no count"
        return " and ".join(f"{value} {name}" for value, name in zip(counts, COUNTS[item][1]))

    def usable(self, name):
        for problem in self.problems:
            report(f"{name}: {problem} in {self.log}")
        return not self.problems


def baseline(log, status):
    """Show the verdicts of the unplanted run and name the items it fails on already."""
    run = Run(log, status)
    for item in ITEMS:
        if item in run.lines:
            print(run.lines[item], flush=True)
    if not run.usable("baseline"):
        sys.exit(1)
    failing = [item for item in ITEMS if not run.passed[item]]
    for item in failing:
        if item in COUNTS:
            report(f"the baseline itself fails on {item}, with {run.describe(item)}")
        else:
            report(f"the baseline itself fails on {item}, at {run.delays[item]} ns")
    if not failing:
        report("the baseline passes on every item")


def caught(base_log, plant_log, status, planted, text):
    """Pass when the planted item alone moves, from a pass to a fail or to a larger count."""
    base = Run(base_log, None)
    run = Run(plant_log, status)
    if not base.usable("baseline"):
        return False
    if planted in run.lines:
        print(run.lines[planted], flush=True)
    if not run.usable("planted copy"):
        return False
    misses = []

    # Judge the planted item
    if run.passed[planted]:
        misses.append(f"{planted} still passes")
    elif not base.passed[planted]:
        if planted in COUNTS:
            before, after = base.counts[planted], run.counts[planted]
            larger = before is not None and after is not None and after != before and \
                all(a >= b for a, b in zip(after, before))
            if not larger:
                misses.append(f"{planted} fails with {run.describe(planted)}, "
                              f"against the baseline's {base.describe(planted)}")
        else:
            before, after = base.delays[planted], run.delays[planted]
            if before is None or after is None or after <= before:
                misses.append(f"{planted} fails at {after} ns, no later than the baseline's {before} ns")
    if text and text not in run.lines[planted]:
        misses.append(f"{planted} does not name '{text}'")

    # Hold every other item to the baseline
    for item in ITEMS:
        if item == planted:
            continue
        if run.passed[item] != base.passed[item]:
            verdicts = ("FAIL", "PASS")
            misses.append(f"{item} turned from {verdicts[base.passed[item]]} to {verdicts[run.passed[item]]}")
        elif item in COUNTS and run.counts[item] != base.counts[item]:
            misses.append(f"{item} moved from {base.describe(item)} to {run.describe(item)}")

    for miss in misses:
        report(f"planted copy: {miss}")
    if misses:
        return False
    if base.passed[planted]:
        report(f"caught, {planted} fails where the baseline passed, every other item unchanged")
    elif planted in COUNTS:
        report(f"caught, {planted} rose from {base.describe(planted)} in the baseline to {run.describe(planted)}, "
               f"every other item unchanged")
    else:
        report(f"caught, {planted} rose from {base.delays[planted]} ns in the baseline to {run.delays[planted]} ns, "
               f"every other item unchanged")
    return True


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a layout or extraction with one clock tree fault, "
                                                 "or judge the check's verdicts on such copies.")
    faults = parser.add_subparsers(dest="command", required=True)
    for name, text in (("narrow-trunk", "narrow one segment of the net at a clock pad"),
                       ("unrule-trunk", "take the trunk rule off the net at a clock pad")):
        fault = faults.add_parser(name, help=text)
        fault.add_argument("def_in")
        fault.add_argument("def_out")
        fault.add_argument("--pad", required=True, help="clock pad instance, such as u_pad_clk_core")
    slow = faults.add_parser("slow-pin", help="slow the wire at one pin")
    slow.add_argument("spef_in")
    slow.add_argument("spef_out")
    slow.add_argument("--pin", required=True, help="instance/pin, with the layout's names")
    slow.add_argument("--ohms", required=True, type=float)
    drop = faults.add_parser("drop-net", help="leave out the parasitics of the net at one pin")
    drop.add_argument("spef_in")
    drop.add_argument("spef_out")
    drop.add_argument("--pin", required=True, help="instance/pin, with the layout's names")
    move = faults.add_parser("move-pin", help="move the connection at one pin to another pin")
    move.add_argument("spef_in")
    move.add_argument("spef_out")
    move.add_argument("--pin", required=True, help="instance/pin, with the layout's names")
    move.add_argument("--to", required=True, help="other pin of the same instance, such as A_MEN")
    base = faults.add_parser("baseline", help="show the verdicts of the unplanted run")
    base.add_argument("log")
    base.add_argument("--status", required=True, type=int, help="exit status of the run")
    judge = faults.add_parser("caught", help="pass when a planted copy fails on its planted item alone")
    judge.add_argument("base_log")
    judge.add_argument("plant_log")
    judge.add_argument("--status", required=True, type=int, help="exit status of the planted run")
    judge.add_argument("--item", required=True, choices=ITEMS)
    judge.add_argument("--text", default="", help="text that the planted item's verdict must hold")
    args = parser.parse_args()

    if args.command == "narrow-trunk":
        narrow_trunk(args.def_in, args.def_out, args.pad)
    elif args.command == "unrule-trunk":
        unrule_trunk(args.def_in, args.def_out, args.pad)
    elif args.command == "slow-pin":
        slow_pin(args.spef_in, args.spef_out, args.pin, args.ohms)
    elif args.command == "drop-net":
        drop_net(args.spef_in, args.spef_out, args.pin)
    elif args.command == "move-pin":
        move_pin(args.spef_in, args.spef_out, args.pin, args.to)
    elif args.command == "baseline":
        baseline(args.log, args.status)
    elif not caught(args.base_log, args.plant_log, args.status, args.item, args.text):
        sys.exit(1)


if __name__ == "__main__":
    main()
