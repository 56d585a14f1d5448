#!/usr/bin/env python3
# Scan chain description for pattern generation

import argparse
import re
import sys
from pathlib import Path

from scan_chains import MAX_LENGTH, is_scan_flop, read_netlist, clock_domain, next_flops, passes_through

CLOCK_NAMES = {0: "clk_core", 1: "smp_clk", 2: "spi_sclk", None: "none"}
SCAN_INPUT = "smp_i[{}]"


def progress(message):
    print(f"scan-description: {message}", flush=True)


def is_latch(master):
    return re.match(r"sg13g2_dl[hl]", master) is not None


def port_pad(cells, kind, port):
    pads = [name for name, (master, pins) in cells.items()
            if master.startswith(kind) and pins.get("pad") == port]
    if len(pads) != 1:
        raise SystemExit(f"scan-description: no single {kind} pad on {port}")
    return pads[0]


def scan_output(cells, loads, net):
    """Output pad that a chain's last bit reaches through buffers, inverters and the scan-out multiplexer."""
    found = []
    stack = [(net, False, [])]
    seen = set()
    while stack:
        current, inverted, passed = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if master.startswith("sg13g2_IOPadOut") and pin == "c2p":
                found.append((name, pins.get("pad"), inverted, passed))
                continue
            through, inverting = passes_through(master)
            if re.match(r"sg13g2_mux2", master) and pin == "A1":
                through, inverting = "A1", False
            if through == pin and not is_latch(master) and not re.match(r"sg13g2_s?lgcp", master):
                output = pins.get("X") or pins.get("Y")
                if output:
                    stack.append((output, inverted ^ inverting, passed + [name]))
    if len(found) != 1:
        raise SystemExit(f"scan-description: the last bit reaches {len(found)} output pads, not one")
    return found[0]


def trace(cells, drivers, loads, index):
    """Cells of one chain in shift order, lockup latches included, from its scan input pad."""
    port = SCAN_INPUT.format(index)
    net = cells[port_pad(cells, "sg13g2_IOPadIn", port)][1]["p2c"]
    entries = []
    flops = 0
    parity = False
    while True:
        found = next_flops(cells, loads, net)
        if not found:
            break
        if len(found) > 1:
            raise SystemExit(f"scan-description: chain {index} forks after position {len(entries) - 1} into "
                             f"{', '.join(name for name, _, _ in found[:4])}")
        name, inverted, passed = found[0]
        for cell in passed:
            master, pins = cells[cell]
            if is_latch(master):
                entries.append({"kind": "latch", "name": cell, "master": master, "parity": parity,
                                "clock": CLOCK_NAMES[clock_domain(cells, drivers, pins.get("GATE_N"))]})
        if any(entry["name"] == name for entry in entries[-2:]):
            raise SystemExit(f"scan-description: {name} shifts into itself, so chain {index} is not stitched")
        parity ^= inverted
        master, pins = cells[name]
        entries.append({"kind": "flop", "name": name, "master": master, "parity": parity,
                        "clock": CLOCK_NAMES[clock_domain(cells, drivers, pins.get("CLK"))]})
        flops += 1
        if flops > MAX_LENGTH:
            raise SystemExit(f"scan-description: chain {index} is longer than {MAX_LENGTH} flops or closes on itself")
        net = pins["Q"]
    if not flops:
        raise SystemExit(f"scan-description: {port} reaches no scan flop")
    pad, output, inverted, passed = scan_output(cells, loads, net)
    selects = [cell for cell in passed if re.match(r"sg13g2_mux2", cells[cell][0])]
    return {"index": index, "scan_in": port, "scan_out": output, "out_pad": pad, "select": selects,
            "entries": entries, "flops": flops, "out_parity": parity ^ inverted}


def segments(chain):
    """Runs of flops on one clock, between lockup latches."""
    runs = []
    for position, entry in enumerate(chain["entries"]):
        if entry["kind"] != "flop":
            continue
        if runs and runs[-1]["clock"] == entry["clock"] and runs[-1]["last"] == position - 1:
            runs[-1]["last"] = position
            runs[-1]["flops"] += 1
        else:
            runs.append({"clock": entry["clock"], "first": position, "last": position, "flops": 1})
    return runs


def read_chain_list(path):
    summary = {}
    members = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 8:
            latches = [] if fields[7] == "-" else fields[7].split(",")
            summary[int(fields[1])] = {"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[4]),
                                       "latches": latches}
        elif len(fields) == 5 and fields[0].isdigit() and fields[1].isdigit():
            members.setdefault(int(fields[0]), []).append(
                (int(fields[1]), fields[2], fields[3].replace("\\", ""), fields[4]))
        else:
            raise SystemExit(f"scan-description: {path}: cannot read the line {line!r}")
    return summary, members


def compare(chains, summary, members):
    problems = []
    for chain in chains:
        index = chain["index"]
        listed = summary.get(index)
        if listed is None:
            problems.append(f"chain {index} is not in the chain list")
            continue
        latches = [entry["name"] for entry in chain["entries"] if entry["kind"] == "latch"]
        traced = {"scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "length": chain["flops"],
                  "latches": latches}
        for key, value in traced.items():
            if listed[key] != value:
                problems.append(f"chain {index} {key}: {value} in the netlist, {listed[key]} in the chain list")
        entries = [(position, entry["kind"], entry["name"], entry["clock"])
                   for position, entry in enumerate(chain["entries"])]
        others = members.get(index, [])
        if len(entries) != len(others):
            problems.append(f"chain {index} has {len(entries)} cells in the netlist and {len(others)} in the chain list")
        for ours, theirs in zip(entries, others):
            if ours != theirs:
                problems.append(f"chain {index} position {ours[0]}: {' '.join(map(str, ours[1:]))} in the netlist, "
                                f"{' '.join(map(str, theirs[1:]))} in the chain list")
                break
    for index in sorted(set(summary) - {chain["index"] for chain in chains}):
        problems.append(f"chain {index} of the chain list is not in the netlist")
    for index in sorted(set(members) - set(summary)):
        problems.append(f"chain {index} has entries in the chain list but no summary line")
    return problems


def write_description(path, chains, netlist, chain_list, top):
    yes_no = {True: "yes", False: "no"}
    lines = [f"# Scan chains of {top}, traced in {netlist} by scripts/scan_description.py and checked against "
             f"{chain_list}",
             "# Shift with test_mode and scan_en at 1 and one shift clock on clk_core, smp_clk and spi_sclk. Every flop",
             "# takes its bit on the rising edge of its clock, and a lockup latch is open while its clock is low.",
             "# Position 0 takes the scan input; inverted tells whether a cell holds the complement of what entered.",
             "",
             "# chain scan_in scan_out flops lockup_latches scan_out_inverted"]
    for chain in chains:
        latches = sum(1 for entry in chain["entries"] if entry["kind"] == "latch")
        lines.append(f"chain {chain['index']} {chain['scan_in']} {chain['scan_out']} {chain['flops']} {latches} "
                     f"{yes_no[chain['out_parity']]}")
    lines += ["", "# segment chain first_position last_position clock flops"]
    for chain in chains:
        for run in segments(chain):
            lines.append(f"segment {chain['index']} {run['first']} {run['last']} {run['clock']} {run['flops']}")
    lines += ["", "# latch chain position instance clock"]
    for chain in chains:
        for position, entry in enumerate(chain["entries"]):
            if entry["kind"] == "latch":
                lines.append(f"latch {chain['index']} {position} {entry['name']} {entry['clock']}")
    lines += ["", "# chain position kind instance master clock inverted"]
    for chain in chains:
        for position, entry in enumerate(chain["entries"]):
            lines.append(f"{chain['index']} {position} {entry['kind']} {entry['name']} {entry['master']} "
                         f"{entry['clock']} {yes_no[entry['parity']]}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    temporary = Path(f"{path}.new")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(path)


def main():
    parser = argparse.ArgumentParser(description="Scan chain description of the final netlist")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("chain_list", help="chain list of the stitching step")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="moorcroft_dfe")
    arguments = parser.parse_args()

    # Take the chain count from the chain list, whose chains are numbered from 0
    summary, members = read_chain_list(arguments.chain_list)
    if not summary:
        raise SystemExit(f"scan-description: {arguments.chain_list} lists no chain")
    if sorted(summary) != list(range(len(summary))):
        raise SystemExit(f"scan-description: {arguments.chain_list} lists the chains {sorted(summary)}, not 0 onwards")
    progress(f"{len(summary)} chains in {arguments.chain_list}")

    progress(f"reading {arguments.netlist}")
    cells, drivers, loads = read_netlist(arguments.netlist)
    flops = {name for name, (master, _) in cells.items() if is_scan_flop(master)}
    progress(f"{len(cells)} cells, {len(flops)} scan flops")

    chains = [trace(cells, drivers, loads, index) for index in range(len(summary))]
    for chain in chains:
        runs = segments(chain)
        latches = len(runs) - 1
        progress(f"chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']} through "
                 f"{', '.join(chain['select']) or 'no multiplexer'}, {chain['flops']} flops in {len(runs)} "
                 f"segments ({', '.join(run['clock'] for run in runs)}), {latches} lockup latches")

    # Check the traced chains against the chain list and the netlist's scan flops
    problems = compare(chains, summary, members)
    traced = {entry["name"] for chain in chains for entry in chain["entries"] if entry["kind"] == "flop"}
    left = sorted(flops - traced)
    if left:
        problems.append(f"{len(left)} scan flops are on no chain, such as {', '.join(left[:3])}")
    for chain in chains:
        for run in segments(chain):
            if run["clock"] == "none":
                problems.append(f"chain {chain['index']} has flops from position {run['first']} whose clock reaches no pad")
        latches = [position for position, entry in enumerate(chain["entries"]) if entry["kind"] == "latch"]
        if len(latches) != len(segments(chain)) - 1:
            problems.append(f"chain {chain['index']} has {len(latches)} lockup latches for {len(segments(chain))} segments")
    if problems:
        for problem in problems:
            progress(f"problem: {problem}")
        progress(f"FAIL, the netlist and {arguments.chain_list} disagree; nothing written")
        return 1

    write_description(arguments.output, chains, arguments.netlist, arguments.chain_list, arguments.top)
    progress(f"PASS, {len(chains)} chains agree with {arguments.chain_list}; written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
