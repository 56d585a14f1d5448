#!/usr/bin/env python3
# SRAM access power from counted clock edges
#
# Reads the lines that tests/sram_access_monitor.sv prints at the end of a run, one for each SRAM
# instance, with the rising edges of A_CLK in each joint state of {A_MEN, A_WEN, A_REN} and of
# A_BIST_CLK in each joint state of {A_BIST_MEN, A_BIST_WEN, A_BIST_REN}. Each edge takes the
# rise_power of its clock pin's internal_power group whose 'when' matches the state, read from the
# SRAM's Liberty. The energy over the run's length gives the access power. With sign-off's
# power/instances.tsv it also gives the engine's figure and the difference, and the largest
# difference of each master, which is the per-macro power that sign-off's configuration adds.
#
# Every input must be complete: a missing or unreadable monitor line, an instance without a row or
# a row without an instance, an edge in an unknown or unexpected state, or a state without an
# energy fails the run (exit 1); nothing counts as zero.

import argparse
import csv
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path

STATES = [f"{state:03b}" for state in range(8)]
CLOCKS = {"clk": ("A_CLK", ["A_MEN", "A_WEN", "A_REN"]),
          "bist": ("A_BIST_CLK", ["A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"])}
FIELDS = [f"{clock}{state}" for clock in CLOCKS for state in STATES] + ["clkx", "bistx", "bist_en"]
LINE = re.compile(r"^sram_access: (\S+) master=(\S+) (.*) end_ns=([0-9.]+)\s*$")


class Fail(Exception):
    pass


def progress(message):
    print(f"sram_access_power: {message}", flush=True)


def read_liberty(path):
    """Master name and, for each clock and state, the rise energy in pJ of the clock pin."""
    text = Path(path).read_text()
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not cell:
        raise Fail(f"{path}: no cell group")
    units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
    volts = re.search(r"voltage_unit\s*:\s*\"1V\"", text)
    if not units or not volts:
        raise Fail(f"{path}: energy unit is not 1 pF x 1 V squared (1 pJ)")
    energies = {}
    for clock, (pin, enables) in CLOCKS.items():
        start = re.search(rf"^\s*pin\s*\(\s*{pin}\s*\)\s*\{{", text, re.M)
        if not start:
            raise Fail(f"{path}: no pin {pin}")
        body = text[start.end():]
        end = re.search(r"^\s*(pin|bus)\s*\(", body, re.M)
        body = body[:end.start()] if end else body
        table = {}
        for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*\"([^\"]+)\"\s*;\s*"
                                 r"rise_power\s*\(\s*\"scalar\"\s*\)\s*\{\s*values\s*\(\s*\"?([0-9.eE+-]+)\"?\s*\)",
                                 body):
            terms = [term.strip() for term in group.group(1).split("&")]
            bits = {}
            for term in terms:
                name = term.lstrip("!").strip()
                if name not in enables:
                    raise Fail(f"{path}: {pin} condition '{group.group(1)}' names {name}")
                bits[name] = "0" if term.startswith("!") else "1"
            if len(bits) != 3:
                raise Fail(f"{path}: {pin} condition '{group.group(1)}' does not fix all three enables")
            state = "".join(bits[name] for name in enables)
            if state in table:
                raise Fail(f"{path}: {pin} has two energies for state {state}")
            table[state] = float(group.group(2))
        missing = [state for state in STATES if state not in table]
        if missing:
            raise Fail(f"{path}: {pin} has no rise energy for state {', '.join(missing)}")
        energies[clock] = table
    return cell.group(1), energies


def read_log(path):
    """Counts of each instance, by the monitor's lines."""
    counts = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith("sram_access:"):
            continue
        match = LINE.match(line)
        if not match:
            raise Fail(f"{path}:{number}: monitor line not read: {line[:120]}")
        path_name, master, rest, end_ns = match.groups()
        fields = dict(item.split("=", 1) for item in rest.split())
        if sorted(fields) != sorted(["master"] * 0 + FIELDS):
            raise Fail(f"{path}:{number}: fields {sorted(set(FIELDS) ^ set(fields))} missing or unknown")
        values = {}
        for name in FIELDS:
            if not fields[name].isdigit():
                raise Fail(f"{path}:{number}: {name}={fields[name]} is not a count")
            values[name] = int(fields[name])
        # The monitor sits one level below the SRAM instance; the bench's top is the first level
        parts = path_name.split(".")
        if len(parts) < 3 or parts[-1] != "u_access_monitor":
            raise Fail(f"{path}:{number}: monitor path {path_name} is not <bench>.<dut>...<sram>.u_access_monitor")
        instance = ".".join(parts[2:-1])
        if instance in counts:
            raise Fail(f"{path}:{number}: a second line for {instance}")
        counts[instance] = {"master": master, "end_ns": float(end_ns), **values}
    if not counts:
        raise Fail(f"{path}: no monitor line")
    return counts


def read_instances(path, masters):
    """Sign-off's figure in mW of each instance of the SRAM masters."""
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise Fail(f"{path}: header is not instance, cell, ..., total_w")
        for number, row in enumerate(reader, 2):
            if row["cell"] not in masters:
                continue
            try:
                rows[row["instance"]] = (row["cell"], float(row["total_w"]) * 1000.0)
            except (TypeError, ValueError):
                raise Fail(f"{path}:{number}: total_w '{row['total_w']}' is not a number")
    return rows


def read_table_total(path):
    """Sum of every instance's total in mW."""
    total = 0.0
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle, delimiter="\t"), 2):
            try:
                total += float(row["total_w"]) * 1000.0
            except (TypeError, ValueError):
                raise Fail(f"{path}:{number}: total_w '{row['total_w']}' is not a number")
    return total


def parse_pairs(items, what):
    pairs = {}
    for item in items or []:
        if "=" not in item:
            raise Fail(f"{what} '{item}' is not NAME=VALUE")
        name, value = item.split("=", 1)
        pairs[name] = value
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="simulator log with the monitor's lines")
    parser.add_argument("--liberty", action="append", required=True, help="an SRAM master's Liberty")
    parser.add_argument("--instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--report", help="sign-off's report.json, whose workload_ns the run must match")
    parser.add_argument("--config", help="sign-off configuration whose [power] macro_mw must match the count")
    parser.add_argument("--states", default="000,100,101,110",
                        help="states in which an edge may come, for both clocks")
    parser.add_argument("--expect", action="append",
                        help="known answer MASTER_PATTERN:FIELD=COUNT, for every instance of the master")
    parser.add_argument("--expect-mw", action="append", help="known answer MASTER=MW of each instance, to 0.1%%")
    parser.add_argument("--tolerance-mw", type=float, default=0.001,
                        help="how far macro_mw may lie below the counted difference (rounding)")
    parser.add_argument("--over-mw", type=float, default=0.010,
                        help="how far macro_mw may lie above the counted difference, since the engine's figure "
                             "moves a little with each new layout")
    parser.add_argument("--run", default="", help="name of the run, for the document's head")
    parser.add_argument("--out", required=True, help="table of every instance (TSV)")
    parser.add_argument("--doc", help="document of the figures (reStructuredText)")
    arguments = parser.parse_args()

    energies = {}
    sources = {}
    for path in arguments.liberty:
        master, table = read_liberty(path)
        energies[master] = table
        sources[master] = path
        for clock in CLOCKS:
            progress(f"{master} {CLOCKS[clock][0]} rise energy in pJ: "
                     + ", ".join(f"{state} {table[clock][state]:g}" for state in STATES))

    allowed = set(arguments.states.split(","))
    if not allowed or not allowed <= set(STATES):
        raise Fail(f"--states {arguments.states} is not a list of three-bit states")

    counts = read_log(arguments.log)
    problems = []
    ends = {round(count["end_ns"], 3) for count in counts.values()}
    if len(ends) != 1:
        problems.append(f"the monitor lines end at different times: {sorted(ends)}")
    end_ns = max(ends)
    if end_ns <= 0:
        raise Fail("the run has no length")
    report = None
    if arguments.report:
        report = json.loads(Path(arguments.report).read_text())
        workload = report.get("figures", {}).get("workload_ns")
        if workload is None:
            raise Fail(f"{arguments.report}: no workload_ns figure")
        if abs(workload - end_ns) > 1e-4 * workload:
            problems.append(f"the count's run ends at {end_ns:.3f} ns, sign-off's workload at {workload:.3f} ns")

    rows = []
    for instance in sorted(counts):
        count = counts[instance]
        master = count["master"]
        if master not in energies:
            problems.append(f"{instance}: no Liberty given for {master}")
            continue
        for clock in CLOCKS:
            if count[f"{clock}x"]:
                problems.append(f"{instance}: {count[clock + 'x']} {CLOCKS[clock][0]} edges with an unknown enable")
            for state in STATES:
                if count[f"{clock}{state}"] and state not in allowed:
                    problems.append(f"{instance}: {count[clock + state]} {CLOCKS[clock][0]} edges in state "
                                    f"{state}, which the run should never reach")
        energy = sum(count[f"{clock}{state}"] * energies[master][clock][state]
                     for clock in CLOCKS for state in STATES)
        rows.append({"instance": instance, "master": master, "count": count, "energy_pj": energy,
                     "access_mw": energy / count["end_ns"]})

    # Known answers
    for item in arguments.expect or []:
        match = re.fullmatch(r"([^:]+):(\w+)=(\d+)", item)
        if not match or match.group(2) not in FIELDS:
            raise Fail(f"--expect '{item}' is not MASTER_PATTERN:FIELD=COUNT")
        pattern, field, value = match.group(1), match.group(2), int(match.group(3))
        chosen = [row for row in rows if re.search(pattern, row["master"])]
        if not chosen:
            problems.append(f"known answer {item}: no instance of {pattern}")
        for row in chosen:
            if row["count"][field] != value:
                problems.append(f"known answer {item}: {row['instance']} has {field}={row['count'][field]}")
    for master, value in parse_pairs(arguments.expect_mw, "--expect-mw").items():
        chosen = [row for row in rows if row["master"] == master]
        if not chosen:
            problems.append(f"known power {master}={value}: no instance")
        for row in chosen:
            if abs(row["access_mw"] - float(value)) > 1e-3 * float(value):
                problems.append(f"known power {master}={value} mW: {row['instance']} has {row['access_mw']:.5f} mW")

    # Sign-off's figures
    added = {}
    if arguments.config:
        config = tomllib.loads(Path(arguments.config).read_text())
        added = {name: float(value) for name, value in config.get("power", {}).get("macro_mw", {}).items()}
    if arguments.instances:
        engine = read_instances(arguments.instances, set(energies))
        for row in rows:
            if row["instance"] not in engine:
                problems.append(f"{row['instance']}: no row in {arguments.instances}")
                continue
            master, total = engine[row["instance"]]
            if master != row["master"]:
                problems.append(f"{row['instance']}: {master} in {arguments.instances}, {row['master']} in the log")
            row["engine_mw"] = total
            row["difference_mw"] = row["access_mw"] - row["engine_mw"]
        for instance in sorted(set(engine) - set(counts)):
            problems.append(f"{instance}: a row in {arguments.instances} but no monitor line in {arguments.log}")

    # The instance table holds the engine's figures, and the run's power_mw those plus the per-macro power
    if arguments.instances and arguments.report and arguments.config:
        table_mw = read_table_total(arguments.instances)
        instances = {master: sum(1 for row in rows if row["master"] == master) for master in added}
        expected = table_mw + sum(value * instances[master] for master, value in added.items())
        run_mw = report["figures"].get("power_mw")
        if run_mw is None or abs(run_mw - expected) > 2e-3 * run_mw:
            problems.append(f"the instance table ({table_mw:.2f} mW) and {arguments.config}'s macro_mw give "
                            f"{expected:.2f} mW, the run's power_mw is {run_mw}: the configuration is not the run's")
        else:
            progress(f"the run's power_mw {run_mw:.2f} is the instance table's {table_mw:.2f} and the per-macro power")

    per_master = {}
    for row in rows:
        if "difference_mw" in row:
            best = per_master.get(row["master"])
            if best is None or row["difference_mw"] > best["difference_mw"]:
                per_master[row["master"]] = row
    if arguments.config and arguments.instances:
        for master, row in sorted(per_master.items()):
            if master not in added:
                problems.append(f"{arguments.config}: no [power] macro_mw.{master} (count gives "
                                f"{row['difference_mw']:.3f} mW)")
            elif not -arguments.tolerance_mw <= added[master] - row["difference_mw"] <= arguments.over_mw:
                problems.append(f"{arguments.config}: macro_mw.{master} = {added[master]} mW, the count gives "
                                f"{row['difference_mw']:.4f} mW ({row['instance']}); it may lie {arguments.tolerance_mw} mW "
                                f"below and {arguments.over_mw} mW above")

    # Table of every instance
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "master"] + FIELDS + ["end_ns", "access_mw", "engine_mw",
                                                          "difference_mw"])
        for row in rows:
            writer.writerow([row["instance"], row["master"]] + [row["count"][name] for name in FIELDS]
                            + [f"{row['count']['end_ns']:.3f}", f"{row['access_mw']:.5f}"]
                            + [f"{row[name]:.5f}" if name in row else "" for name in
                               ("engine_mw", "difference_mw")])
    for row in rows:
        shown = " ".join(f"{name}={row['count'][name]}" for name in FIELDS if row["count"][name])
        tail = (f", engine {row['engine_mw']:.4f} mW, difference "
                f"{row['difference_mw']:+.4f} mW" if "difference_mw" in row else "")
        progress(f"{row['instance']}: {shown}; access {row['access_mw']:.4f} mW{tail}")
    for master, row in sorted(per_master.items()):
        progress(f"largest difference of {master}: {row['difference_mw']:+.4f} mW at {row['instance']}")

    if problems:
        for problem in problems:
            print(f"sram_access_power: FAIL {problem}")
        return 1

    if arguments.doc:
        write_doc(arguments, rows, per_master, energies, sources, added, end_ns)
    progress(f"PASS, {len(rows)} SRAM instances over {end_ns:.3f} ns")
    return 0


def write_doc(arguments, rows, per_master, energies, sources, added, end_ns):
    def table(header, body):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
        rule = " ".join("=" * width for width in widths)
        lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        lines += [" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
        return lines + [rule]

    lines = [f".. Generated by scripts/sram_access_power.py from {arguments.log} and sign-off run "
             f"{arguments.run}; do not edit.", ""]
    lines += textwrap.fill(
             f"The counts come from the testbench's workload run with the access monitor bound into every SRAM "
             f"(0 to {end_ns:,.3f} ns). Each rising edge of ``A_CLK`` takes the rise energy of the Liberty's "
             f"``internal_power`` group whose ``when`` matches the joint state of ``A_MEN``, ``A_WEN`` and "
             f"``A_REN``, and each edge of ``A_BIST_CLK`` the one for ``A_BIST_MEN``, ``A_BIST_WEN`` and "
             f"``A_BIST_REN``. Sign-off's figure is the instance's total in ``power/instances.tsv`` of run "
             f"{arguments.run}, which holds the engine's own figures; the run's total power adds the "
             f"configuration's ``macro_mw`` to each instance of its master. A_CLK and A_BIST_CLK are one net "
             f"in the design, so every edge appears on both pins, each with its own enables.", 100,
             break_on_hyphens=False).splitlines()
    lines += ["", "Energies (pJ a rising edge, typical corner)", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~",
              ""]
    header = ["Master", "Clock pin"] + [f"State {state}" for state in STATES]
    body = []
    for master in sorted(energies):
        for clock in CLOCKS:
            body.append([master, CLOCKS[clock][0]] + [f"{energies[master][clock][state]:g}" for state in STATES])
    lines += table(header, body)
    lines += ["", "Sources: " + "; ".join(f"``{Path(sources[master]).name}`` (cell {master})"
                                           for master in sorted(sources)) + ".", ""]
    lines += ["Counts and power per instance", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    header = ["Instance", "Reads (101)", "Writes (110)", "Other A_CLK", "A_BIST_CLK idle", "A_BIST_CLK access",
              "Access mW", "Engine mW", "Difference mW"]
    body = []
    for row in rows:
        count = row["count"]
        reads = count["clk101"] + count["bist101"]
        writes = count["clk110"] + count["bist110"]
        other = sum(count[f"clk{state}"] for state in STATES) - count["clk101"] - count["clk110"]
        bist_access = sum(count[f"bist{state}"] for state in STATES) - count["bist000"]
        body.append([f"``{row['instance']}``", f"{reads:,}", f"{writes:,}", f"{other:,}", f"{count['bist000']:,}",
                     f"{bist_access:,}", f"{row['access_mw']:.3f}",
                     f"{row.get('engine_mw', float('nan')):.3f}", f"{row.get('difference_mw', float('nan')):+.3f}"])
    lines += table(header, body)
    lines += ["", "Per-macro power in sign-off's configuration", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    header = ["Master", "Instances", "Largest difference mW", "At", "Configured macro_mw"]
    body = []
    for master, row in sorted(per_master.items()):
        body.append([master, sum(1 for other in rows if other["master"] == master), f"{row['difference_mw']:.3f}",
                     f"``{row['instance']}``", f"{added[master]:.3f}" if master in added else "none"])
    lines += table(header, body)
    total_access = sum(row["access_mw"] for row in rows)
    total_engine = sum(row.get("engine_mw", 0.0) for row in rows)
    lines += ["", f"Together the SRAMs draw {total_access:.2f} mW by the count, against the engine's "
                  f"{total_engine:.2f} mW.", ""]
    Path(arguments.doc).write_text("\n".join(lines))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Fail, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"sram_access_power: FAIL {error}")
        sys.exit(1)
