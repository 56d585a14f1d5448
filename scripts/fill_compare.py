# Timing and capacitance with and without metal fill

import argparse
import json
import os
import re
import statistics
import sys

MODES = ["func", "shift", "bist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SLOW, FAST = CORNERS[0], CORNERS[-1]


def log(message):
    print(f"fill-compare: {message}", flush=True)


def fail(message):
    log(message)
    sys.exit(1)


def read_spef(path):
    """Total capacitance in pF of every net, and the net on every instance pin it connects"""
    if not os.path.isfile(path):
        fail(f"no {path}")
    names, caps, pins = {}, {}, {}
    unit = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                scale, prefix = line.split()[1:3]
                unit = float(scale) * {"PF": 1.0, "FF": 1e-3}[prefix.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                caps[net] = float(total) * unit
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith(("*CAP", "*RES", "*END")):
                section = None
            elif section == "conn" and line.startswith("*I"):
                pin = line.split()[1]
                instance, _, port = pin.rpartition(":")
                pins[f"{names.get(instance, instance)}/{port}"] = net
            elif line.startswith("*") and net is None and re.match(r"\*\d+ ", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip().replace("\\", "")
    if unit is None or not caps:
        fail(f"no *C_UNIT or no *D_NET in {path}")
    return caps, pins


def capacitance(args):
    """Compare the total net capacitance of two extractions of the same layout"""
    bare, _ = read_spef(args.bare)
    filled, _ = read_spef(args.filled)
    common = sorted(set(bare) & set(filled))
    if len(common) != len(bare) or len(common) != len(filled):
        fail(f"the extractions hold different nets: {len(bare)} and {len(filled)}, {len(common)} in both")

    # Totals over every net
    total_bare = sum(bare.values())
    total_filled = sum(filled.values())
    ratios = [filled[net] / bare[net] for net in common if bare[net] > 0]
    rose = sum(1 for net in common if filled[net] > bare[net] * 1.001)
    fell = sum(1 for net in common if filled[net] < bare[net] * 0.999)
    print(f"nets {len(common)}, capacitance rose on {rose} and fell on {fell} (by over 0.1%)")
    print(f"total {total_bare:.3f} pF without fill, {total_filled:.3f} pF with fill "
          f"({100 * (total_filled / total_bare - 1):+.2f}%)")
    quantiles = statistics.quantiles(ratios, n=20)
    print(f"per-net change: median {100 * (statistics.median(ratios) - 1):+.2f}%, "
          f"95th percentile {100 * (quantiles[-1] - 1):+.2f}%, largest {100 * (max(ratios) - 1):+.2f}%")

    # Sample of nets: evenly spread over the names, and the largest rises in fF
    print(f"{'net':60} {'bare fF':>9} {'fill fF':>9} {'change':>8}")
    step = max(1, len(common) // args.sample)
    sample = common[::step][:args.sample]
    largest = sorted(common, key=lambda net: filled[net] - bare[net], reverse=True)[:args.sample]
    for net in sample + largest:
        print(f"{net[-60:]:60} {1000 * bare[net]:9.2f} {1000 * filled[net]:9.2f} "
              f"{100 * (filled[net] / bare[net] - 1) if bare[net] else 0:+7.2f}%")

    if total_filled <= total_bare or rose == 0:
        fail("the fill raised no capacitance: it did not reach the extraction")


def slack_figures(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    table = {}
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if not isinstance(figures.get(key), (int, float)):
                    fail(f"no {key} in {path}")
                table[side, mode, corner] = figures[key]
    return table, report


def slack(args):
    """Table of setup and hold slack per mode and corner"""
    bare, bare_report = slack_figures(args.bare)
    filled, filled_report = slack_figures(args.filled)
    for name, report in (("without fill", bare_report), ("with fill", filled_report)):
        failed = [item["name"] for item in report["checks"].get("slack", {}).get("items", [])
                  if item.get("status") != "pass"]
        if "slack" not in report["checks"]:
            fail(f"the run {name} has no slack check")
        log(f"slack check {name}: {report['checks']['slack']['status']}"
            + (f", failing {', '.join(failed)}" if failed else ""))

    print(f"{'mode':6} {'corner':16} {'setup bare':>11} {'setup fill':>11} {'change':>8} "
          f"{'hold bare':>10} {'hold fill':>10} {'change':>8}")
    for mode in MODES:
        for corner in CORNERS:
            row = [bare["setup", mode, corner], filled["setup", mode, corner],
                   bare["hold", mode, corner], filled["hold", mode, corner]]
            print(f"{mode:6} {corner:16} {row[0]:11.4f} {row[1]:11.4f} {row[1] - row[0]:+8.4f} "
                  f"{row[2]:10.4f} {row[3]:10.4f} {row[3] - row[2]:+8.4f}")
    for side, corner in (("setup", SLOW), ("hold", FAST)):
        worst_bare = min(bare[side, mode, corner] for mode in MODES)
        worst_filled = min(filled[side, mode, corner] for mode in MODES)
        print(f"worst {side} at {corner}: {worst_bare:.4f} ns without fill, {worst_filled:.4f} ns with fill "
              f"({1000 * (worst_filled - worst_bare):+.1f} ps)")


def last_time(text):
    return float(re.findall(r"(-?\d+\.\d+)\s*$", text.rstrip())[0])


def read_paths(path):
    """Paths of a full report: start, end, group, slack, times, and the driver pins of the launch
    clock path, the data path and the capture clock path"""
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as source:
        blocks = source.read().split("Startpoint: ")[1:]
    row = re.compile(r"\s*(\d+)?\s+(\d+\.\d+)?\s+(\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) [\^v] (\S+) \(")
    paths = []
    for block in blocks:
        found = re.search(r"(-?\d+\.\d+)\s+slack \(", block)
        if found is None or "data required time" not in block:
            fail(f"a path in {path} has no slack or required time")
        arrival, required = block.split("data arrival time")[:2]
        required = required.split("data required time")[0]
        start = block.split()[0]
        rows, clock, capture = [], [], []
        launched = False
        latency = 0.0
        for line in arrival.splitlines():
            match = row.match(line)
            if not match:
                continue
            pin = match.group(6)
            if not launched and pin.startswith(start + "/"):
                launched = True
                latency = float(match.group(5))
            if match.group(2):
                (rows if launched else clock).append(pin)
        for line in required.splitlines():
            match = row.match(line)
            if match and match.group(2):
                capture.append(match.group(6))
        paths.append({"start": start, "end": re.search(r"Endpoint: (\S+)", block).group(1),
                      "group": re.search(r"Path Group: (.+)", block).group(1).strip(),
                      "slack": float(found.group(1)), "rows": rows, "clock": clock, "capture": capture,
                      "latency": latency, "arrival": last_time(arrival), "required": last_time(required)})
    return paths


def worst_path(folder, side, corner, report):
    """The path of the worst slack item of one side at one corner, over the modes"""
    items = [item for item in report["checks"]["slack"]["items"]
             if item["name"].split("/")[0] == side and item["name"].split("/")[2] == corner]
    if not items:
        fail(f"no {side} item at {corner} in {folder}")
    worst = min(items, key=lambda item: float(item["text"].split()[0]))
    mode = worst["name"].split("/")[1]
    text = worst["text"].split(", ", 1)[1]
    matches = [path for path in read_paths(os.path.join(folder, "timing", mode, corner, f"{side}.rpt"))
               if text.startswith(path["start"] + "/") and f" to {path['end']}/" in text]
    if matches:
        return mode, min(matches, key=lambda path: path["slack"])
    fail(f"the worst {side} path at {corner} ({text}) is not in the {mode} report of {folder}")


def paths(args):
    """Worst setup path at the slow corner and worst hold path at the fast corner, with and without
    fill, and the capacitance that the fill added along each"""
    runs = {}
    for name, folder in (("without fill", args.bare), ("with fill", args.filled)):
        _, report = slack_figures(os.path.join(folder, "report.json"))
        caps, pins = read_spef(os.path.join(folder, "parasitics", f"{SLOW}.spef"))
        runs[name] = (folder, report, caps, pins)
    _, _, bare_caps, pins = runs["without fill"]
    _, _, filled_caps, _ = runs["with fill"]

    for side, corner in (("setup", SLOW), ("hold", FAST)):
        found = {name: worst_path(folder, side, corner, report) for name, (folder, report, _, _) in runs.items()}
        shown = set()
        for name, (mode, path) in found.items():
            print(f"worst {side} at {corner} {name}: {path['slack']:.4f} ns in {mode}, "
                  f"{path['start']} to {path['end']}")
            other = "with fill" if name == "without fill" else "without fill"
            same = [candidate for candidate in read_paths(os.path.join(runs[other][0], "timing", mode, corner,
                                                                       f"{side}.rpt"))
                    if (candidate["start"], candidate["end"], candidate["group"]) ==
                    (path["start"], path["end"], path["group"])]
            if same:
                print(f"  the same path {other}: {same[0]['slack']:.4f} ns")
                before, after = (same[0], path) if name == "with fill" else (path, same[0])
                print(f"  fill moves its launch clock by {1000 * (after['latency'] - before['latency']):+.1f} ps, "
                      f"its arrival by {1000 * (after['arrival'] - before['arrival']):+.1f} ps "
                      f"and its required time by {1000 * (after['required'] - before['required']):+.1f} ps")
            else:
                print(f"  the same path is not among the reported paths {other}")
            if (path["start"], path["end"]) in shown:
                continue
            shown.add((path["start"], path["end"]))

            # Net capacitance along the data path and the launch clock path
            print(f"  {'driver pin':70} {'bare fF':>9} {'fill fF':>9}")
            for part, rows in (("data path", path["rows"]), ("launch clock path", path["clock"]),
                               ("capture clock path", path["capture"])):
                added, count = 0.0, 0
                for pin in rows:
                    net = pins.get(pin)
                    if net is None or net not in bare_caps:
                        continue
                    added += filled_caps[net] - bare_caps[net]
                    count += 1
                    if part == "data path":
                        print(f"  {pin[-70:]:70} {1000 * bare_caps[net]:9.2f} {1000 * filled_caps[net]:9.2f}")
                print(f"  fill adds {1000 * added:.2f} fF along the {part} ({count} nets, {SLOW} extraction)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("capacitance")
    command.add_argument("bare")
    command.add_argument("filled")
    command.add_argument("--sample", type=int, default=10)
    command.set_defaults(run=capacitance)
    command = commands.add_parser("slack")
    command.add_argument("bare")
    command.add_argument("filled")
    command.set_defaults(run=slack)
    command = commands.add_parser("paths")
    command.add_argument("bare")
    command.add_argument("filled")
    command.set_defaults(run=paths)
    args = parser.parse_args()
    args.run(args)


main()
