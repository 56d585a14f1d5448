#!/usr/bin/env python3
# Board timing of the die from its Liberty models

import argparse
import re
import sys
import textwrap
from bisect import bisect_right
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
CORNER_NAMES = {"slow": "slow", "typ": "typical", "fast": "fast"}
CLOCKS = ("clk_core", "smp_clk", "spi_sclk")
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def progress(message):
    print(f"board-timing: {message}", flush=True)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    """Liberty as nested groups: each group is (name, arguments, attributes, children)."""
    stream = tokens(text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes = {}
        children = []
        while stream[position] != "}":
            key = stream[position]
            position += 1
            if stream[position] == ":":
                attributes[key] = stream[position + 1].strip('"')
                position += 2
                if stream[position] == ";":
                    position += 1
                continue
            if stream[position] != "(":
                raise ValueError(f"cannot read the Liberty near {key!r}")
            position += 1
            values = []
            while stream[position] != ")":
                if stream[position] != ",":
                    values.append(stream[position].strip('"'))
                position += 1
            position += 1
            if stream[position] == "{":
                position += 1
                children.append(group(key, values))
            else:
                attributes[key] = values
                if stream[position] == ";":
                    position += 1
        position += 1
        return (name, arguments, attributes, children)

    if stream[0] != "library" or stream[1] != "(":
        raise ValueError("no library group")
    end = stream.index(")")
    position = end + 2
    return group("library", stream[2:end])


def numbers(values):
    return [float(value) for item in values for value in item.split(",") if value.strip()]


def lookup(table, templates, variables):
    """Bilinear value of a table at the named variables, held to its index range."""
    name, arguments, attributes, _ = table
    template = templates.get(arguments[0] if arguments else "scalar", {})
    names = [template.get("variable_1"), template.get("variable_2")]
    indices = [numbers(attributes.get("index_1", template.get("index_1", []))),
               numbers(attributes.get("index_2", template.get("index_2", [])))]
    values = numbers(attributes["values"])
    if not indices[0]:
        return values[0]
    points = []
    for axis in (0, 1):
        index = indices[axis]
        if not index:
            points.append((0, 0, 0.0))
            continue
        value = min(max(variables[names[axis]], index[0]), index[-1])
        upper = min(max(bisect_right(index, value), 1), len(index) - 1)
        lower = upper - 1
        span = index[upper] - index[lower]
        points.append((lower, upper, (value - index[lower]) / span if span else 0.0))
    columns = len(indices[1]) or 1

    def at(row, column):
        return values[row * columns + column]

    (row_low, row_high, row_weight), (column_low, column_high, column_weight) = points
    low = at(row_low, column_low) * (1 - column_weight) + at(row_low, column_high) * column_weight
    high = at(row_high, column_low) * (1 - column_weight) + at(row_high, column_high) * column_weight
    return low * (1 - row_weight) + high * row_weight


def read_model(path, transition, load):
    """Setup, hold and clock-to-output of every pin, worst of rising and falling, by related clock."""
    library = parse(Path(path).read_text())
    templates = {child[1][0]: child[2] for child in library[3] if child[0] == "lu_table_template"}
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    variables = {"input_net_transition": transition, "related_pin_transition": transition,
                 "constrained_pin_transition": transition, "total_output_net_capacitance": load}
    figures = {}
    pins = [child for child in cells[0][3] if child[0] == "pin"]
    pins += [bit for child in cells[0][3] if child[0] == "bus" for bit in child[3] if bit[0] == "pin"]
    for pin in pins:
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type")
            clock = timing[2].get("related_pin")
            tables = {child[0]: child for child in timing[3]}
            if kind in ("setup_rising", "hold_rising"):
                value = max(lookup(tables[name], templates, variables)
                            for name in ("rise_constraint", "fall_constraint") if name in tables)
                figures[(pin[1][0], clock, kind.split("_")[0])] = value
            elif kind == "rising_edge":
                delays = [lookup(tables[name], templates, variables) for name in ("cell_rise", "cell_fall")
                          if name in tables]
                # The model keeps its early arc in the group with an sdf_cond
                if "sdf_cond" in timing[2]:
                    figures[(pin[1][0], clock, "min")] = min(delays)
                else:
                    figures[(pin[1][0], clock, "max")] = max(delays)
    return figures


def group_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def group_label(pin, figures):
    bits = sorted(int(match.group(1)) for key in figures
                  if (match := re.match(rf"{re.escape(pin)}\[(\d+)\]$", key[0])))
    return f"``{pin}[{bits[-1]}:{bits[0]}]``" if bits else f"``{pin}``"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Board timing of the die from its Liberty models")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typ", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--transition", type=float, default=1.0, help="input transition at every pad, ns")
    parser.add_argument("--load", type=float, default=10.0, help="load on every output, pF")
    parser.add_argument("--skip", nargs="*", default=["bist_mode", "rst_n"],
                        help="asynchronous inputs, which enter through synchronizers")
    arguments = parser.parse_args()

    models = {corner: getattr(arguments, corner) for corner in CORNERS}
    figures = {}
    for corner, path in models.items():
        progress(f"reading {path}")
        try:
            figures[corner] = read_model(path, arguments.transition, arguments.load)
        except (OSError, ValueError, KeyError, IndexError) as error:
            progress(f"FAIL, cannot read {path}: {error}")
            return 1
        progress(f"{corner}: {len(figures[corner])} figures")

    # Take the worst bit of each bus, corner by corner
    keys = sorted({(group_name(pin), clock, kind) for corner in CORNERS for pin, clock, kind in figures[corner]})
    worst = {}
    for corner in CORNERS:
        for (pin, clock, kind), value in figures[corner].items():
            key = (group_name(pin), clock, kind, corner)
            pick = min if kind == "min" else max
            worst[key] = pick(worst.get(key, value), value)
    groups = sorted({(pin, clock) for pin, clock, _ in keys}, key=lambda item: (CLOCKS.index(item[1]), item[0]))
    labels = {pin: group_label(pin, figures["slow"]) for pin, _ in groups}

    def value(pin, clock, kind, corner):
        figure = worst.get((pin, clock, kind, corner))
        if figure is None:
            raise SystemExit(f"board-timing: FAIL, no {kind} of {pin} against {clock} at the {corner} corner")
        return f"{figure:.2f}"

    inputs = [(pin, clock) for pin, clock in groups
              if any(key[:2] == (pin, clock) and key[2] == "setup" for key in keys) and pin not in arguments.skip]
    outputs = [(pin, clock) for pin, clock in groups if any(key[:2] == (pin, clock) and key[2] == "max" for key in keys)]
    input_rows = [[labels[pin], f"``{clock}``"] + [value(pin, clock, "setup", corner) for corner in CORNERS]
                  + [value(pin, clock, "hold", corner) for corner in CORNERS] for pin, clock in inputs]
    output_rows = [[labels[pin], f"``{clock}``", value(pin, clock, "min", "fast"), value(pin, clock, "min", "typ"),
                    value(pin, clock, "max", "typ"), value(pin, clock, "max", "slow")] for pin, clock in outputs]
    largest_setup = max(float(row[2 + index]) for row in input_rows for index in range(3))
    largest_hold = max(float(row[5 + index]) for row in input_rows for index in range(3))

    sources = ", ".join(models.values())
    lines = [f".. Generated by scripts/board_timing.py from {sources}; do not edit.", "",
             "These are the die's timing requirements and delays at its bond pads, taken from the Liberty "
             "models of the final layout in mode ``func`` at the slow, typical and fast corners. Each "
             "figure counts from the rising edge of the clock at its own pad, so the clock tree inside the "
             "die is already included. Every figure is the worst bit of its bus, in ns.", "",
             f"The models are evaluated at a transition of {arguments.transition:g} ns on every input pad, the "
             f"clocks included, and a load of {arguments.load:g} pF on every output pad, the board load of the "
             "constraints. They hold no on-chip variation derate and no clock uncertainty, which the die's own "
             "constraints add when it is timed, so leave margin beyond these figures.", "",
             "Inputs", "~~~~~~", "",
             "You must present each input at its pad for at least the setup time before the clock's rising edge "
             "and hold it for at least the hold time after it. A negative figure means that the window opens "
             f"after the edge or closes before it. The largest setup over the corners is {largest_setup:.2f} ns "
             f"and the largest hold is {largest_hold:.2f} ns.", ""]
    lines += table(["Port", "Clock", "Setup slow", "Setup typical", "Setup fast",
                    "Hold slow", "Hold typical", "Hold fast"], input_rows)
    lines += ["", f"{' and '.join(f'``{pin}``' for pin in arguments.skip)} are asynchronous and enter through "
              "synchronizers, so no setup or hold applies at the board. ``test_mode`` and ``scan_en`` stay low "
              "in functional operation and have no timing arcs in the models.", "",
              "Outputs", "~~~~~~~", "",
              "Each output changes between the minimum and the maximum delay after the clock's rising edge at its "
              "pad. The minimum is taken at the fast corner and the maximum at the slow corner, with the typical "
              "corner's pair beside them.", ""]
    lines += table(["Port", "Clock", "Minimum fast", "Minimum typical", "Maximum typical", "Maximum slow"],
                   output_rows)
    lines += ["", "``bist_done`` and ``bist_fail`` are levels that you read after ``bist_done`` has risen, and "
              "their delays from ``clk_core`` matter only for the first read.", ""]
    wrapped = [line if line.startswith(("..", "=")) or "  " in line else textwrap.fill(line, 100) for line in lines]
    Path(arguments.output).write_text("\n".join(wrapped))
    progress(f"{len(input_rows)} input and {len(output_rows)} output rows written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
