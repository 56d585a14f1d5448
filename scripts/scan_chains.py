#!/usr/bin/env python3
# Scan chains of the stitched netlist

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_PORTS = {"clk_core": 0, "smp_clk": 1, "spi_sclk": 2}
CHAINS = 4
MAX_LENGTH = 8192

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def progress(message):
    print(f"scan_chains: {message}", flush=True)


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    text = Path(path).read_text()
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net and not net.lstrip().startswith("{")}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("Q", "X", "Y", "GCLK", "p2c", "Q_N", "L_HI", "L_LO"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def passes_through(master):
    """The input pin and inversion of a cell that a scan or clock path passes through."""
    if re.match(r"sg13g2_(buf|dlygate|clkbuf)", master):
        return "A", False
    if re.match(r"sg13g2_inv", master):
        return "A", True
    if re.match(r"sg13g2_dl", master):
        return "D", False
    if re.match(r"sg13g2_s?lgcp", master):
        return "CLK", False
    return None, False


def clock_domain(cells, drivers, net):
    for _ in range(200):
        if net not in drivers:
            return None
        name, _ = drivers[net]
        master, pins = cells[name]
        if master.startswith("sg13g2_IOPadIn"):
            return CLOCK_PORTS.get(re.sub(r"\[.*", "", pins.get("pad", "")))
        through, _ = passes_through(master)
        if through is None or through not in pins:
            return None
        net = pins[through]
    return None


def next_flops(cells, loads, net):
    """Scan flops whose scan input the net reaches through buffers, inverters and lockup latches."""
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
            if is_scan_flop(master) and pin == "SCD":
                found.append((name, inverted, passed))
                continue
            through, inverting = passes_through(master)
            if through == pin and not re.match(r"sg13g2_s?lgcp", master):
                output = pins.get("Q") or pins.get("X") or pins.get("Y")
                if output:
                    stack.append((output, inverted ^ inverting, passed + [name]))
    return found


def trace_chains(cells, drivers, loads, count=CHAINS):
    chains = []
    for index in range(count):
        pads = [name for name, (master, pins) in cells.items()
                if master.startswith("sg13g2_IOPadIn") and pins.get("pad") == f"smp_i[{index}]"]
        if len(pads) != 1:
            raise SystemExit(f"scan_chains: no single input pad for smp_i[{index}]")
        net = cells[pads[0]][1]["p2c"]
        chain = []
        parity = False
        latches = 0
        while True:
            found = next_flops(cells, loads, net)
            if not found:
                break
            if len(found) > 1:
                raise SystemExit(f"scan_chains: chain {index} forks after {chain[-1]['name'] if chain else 'its input'} "
                                 f"into {', '.join(name for name, _, _ in found[:4])}")
            name, inverted, passed = found[0]
            if any(flop["name"] == name for flop in chain[-1:]):
                raise SystemExit(f"scan_chains: {name} shifts into itself, so chain {index} is not stitched")
            parity ^= inverted
            latches += sum(1 for cell in passed if re.match(r"sg13g2_dl[hl]", cells[cell][0]))
            master, pins = cells[name]
            chain.append({"name": name, "domain": clock_domain(cells, drivers, pins.get("CLK")), "parity": parity})
            net = pins["Q"]
            if len(chain) > MAX_LENGTH:
                raise SystemExit(f"scan_chains: chain {index} is longer than {MAX_LENGTH} flops or closes on itself")
        chains.append({"flops": chain, "latches": latches})
    return chains


def read_chain_list(path):
    """Ports, lengths and members of each chain, as flow/scan_stitch.tcl lists them."""
    ports = {}
    lengths = {}
    members = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) >= 5:
            ports[int(fields[1])] = (fields[2], fields[3])
            lengths[int(fields[1])] = int(fields[4])
        elif len(fields) == 5 and fields[0].isdigit() and fields[1].isdigit():
            chain, position, kind, name, clock = fields
            members[int(chain)].append((int(position), kind, name.replace("\\", ""), clock))
        else:
            raise SystemExit(f"scan_chains: {path}: cannot read the line {line!r}")
    return ports, lengths, members


def main():
    parser = argparse.ArgumentParser(description="Scan chains of the stitched netlist")
    parser.add_argument("netlist", help="stitched netlist")
    parser.add_argument("chain_list", help="chain list of the stitching step")
    parser.add_argument("--hex", required=True, help="chain table for the testbench")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    progress(f"reading {arguments.netlist}")
    cells, drivers, loads = read_netlist(arguments.netlist)
    flops = {name for name, (master, _) in cells.items() if is_scan_flop(master)}
    progress(f"{len(cells)} cells, {len(flops)} scan flops")

    # Take the chain count from the chain list, whose chain c runs from smp_i[c] to out_soft[c]
    ports, lengths, members = read_chain_list(arguments.chain_list)
    chain_count = len(ports)
    if not chain_count or sorted(ports) != list(range(chain_count)):
        raise SystemExit(f"scan_chains: {arguments.chain_list} lists the chains {sorted(ports)}, not 0 onwards")
    for index, (scan_in, scan_out) in sorted(ports.items()):
        if (scan_in, scan_out) != (f"smp_i[{index}]", f"out_soft[{index}]"):
            raise SystemExit(f"scan_chains: chain {index} runs from {scan_in} to {scan_out}, "
                             f"not from smp_i[{index}] to out_soft[{index}]")
    progress(f"{chain_count} chains in {arguments.chain_list}")
    chains = trace_chains(cells, drivers, loads, chain_count)

    # Compare the traced chains with the chain list
    names = {None: "no clock pad", 0: "clk_core", 1: "smp_clk", 2: "spi_sclk"}
    lines = []
    problems = []
    traced = set()
    for index, chain in enumerate(chains):
        domains = defaultdict(int)
        for flop in chain["flops"]:
            domains[flop["domain"]] += 1
        mix = ", ".join(f"{count} {names[domain]}" for domain, count in sorted(domains.items(), key=lambda item: str(item[0])))
        listed = [entry for entry in members.get(index, []) if entry[1] == "flop"]
        lines.append(f"chain {index}: smp_i[{index}] to out_soft[{index}], {len(chain['flops'])} flops ({mix}), "
                     f"{chain['latches']} lockup latches, {'inverting' if chain['flops'] and chain['flops'][-1]['parity'] else 'not inverting'}, "
                     f"{lengths.get(index, 0)} in the chain list")
        if not len(chain["flops"]) == lengths.get(index, -1) == len(listed):
            problems.append(f"chain {index} has {len(chain['flops'])} flops in the netlist, {lengths.get(index, 0)} in "
                            f"the list's summary and {len(listed)} in its entries")
        for position, (flop, entry) in enumerate(zip(chain["flops"], listed)):
            if flop["name"].replace("\\", "") != entry[2] or names[flop["domain"]] != entry[3]:
                problems.append(f"chain {index} flop {position}: {flop['name']} on {names[flop['domain']]} in the "
                                f"netlist, {entry[2]} on {entry[3]} in the list")
                break
        if domains.get(None):
            problems.append(f"chain {index} has {domains[None]} flops whose clock reaches no clock pad")
        traced |= {flop["name"] for flop in chain["flops"]}
    unlisted = sorted(set(members) - set(ports))
    if unlisted:
        problems.append(f"the chain list has entries of chains {unlisted} but no summary line for them")
    left = sorted(flops - traced)
    if left:
        problems.append(f"{len(left)} scan flops are on no chain, such as {', '.join(left[:3])}")
    lines += [f"problem: {problem}" for problem in problems]
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        progress(line)

    # Write the chain count, the lengths, the parity of each chain and the domain of each position
    words = [len(chains)] + [len(chain["flops"]) for chain in chains]
    words += [int(chain["flops"][-1]["parity"]) if chain["flops"] else 0 for chain in chains]
    for chain in chains:
        codes = [3 if flop["domain"] is None else flop["domain"] for flop in chain["flops"]]
        words += codes + [3] * (MAX_LENGTH - len(codes))
    Path(arguments.hex).write_text(f"// Generated by scripts/scan_chains.py from {arguments.netlist}\n"
                                   + "\n".join(f"{word:x}" for word in words) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
