#!/usr/bin/env python3
# Functional patch between two netlists
"""Find the logic by which a resynthesized netlist differs from a placed one.

Register, clock gate, memory and pad outputs are the cut points, matched by
instance name. Every net of both netlists gets a signature from random
simulation of the cut points. An endpoint (register, gate, memory or pad input,
or an output port) whose signature differs has changed. The new netlist's cone
of each changed endpoint is walked back to nets whose signatures the placed
netlist already has, and the cells in between are the patch. The signatures
only propose the patch; the equivalence checks on the patched layout prove it.
"""

import argparse
import fnmatch
import json
import random
import re
import sys

SIGNATURE_BITS = 4096


def read_liberty(paths):
    """Return {cell: {"inputs": [...], "outputs": {pin: function or None}, "state": bool}}."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            state = bool(re.search(r"\n\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body))
            inputs = []
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_end = pin_start
                depth = 1
                while depth:
                    next_open = body.find("{", pin_end)
                    next_close = body.find("}", pin_end)
                    if next_open != -1 and next_open < next_close:
                        depth += 1
                        pin_end = next_open + 1
                    else:
                        depth -= 1
                        pin_end = next_close + 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) in ("output", "inout"):
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():])
                if direction.group(1) == "input":
                    inputs.append(bus.group(1))
                else:
                    outputs[bus.group(1)] = None
            cells[name] = {"inputs": inputs, "outputs": outputs, "state": state}
        fanout = re.search(r"default_max_fanout\s*:\s*([\d.]+)", text)
        if fanout and "max_fanout" not in cells:
            cells["max_fanout"] = int(float(fanout.group(1)))
    return cells


def compile_function(function, inputs):
    """Turn a Liberty function into a Python expression over signature integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return "(MASK ^ %s)" % primary()
        if token == "(":
            text = alternatives()
            if take() != ")":
                raise ValueError(function)
            result = "(%s)" % text
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        elif token in inputs:
            result = "p['%s']" % token
        else:
            raise ValueError("unknown name %s in %s" % (token, function))
        while peek() == "'":
            take()
            result = "(MASK ^ %s)" % result
        return result

    def exclusive():
        text = primary()
        while peek() == "^":
            take()
            text = "(%s ^ %s)" % (text, primary())
        return text

    def conjunction():
        text = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            text = "(%s & %s)" % (text, exclusive())
        return text

    def alternatives():
        text = conjunction()
        while peek() in ("+", "|"):
            take()
            text = "(%s | %s)" % (text, conjunction())
        return text

    expression = alternatives()
    if position[0] != len(tokens):
        raise ValueError("unread tokens in %s" % function)
    return compile(expression, function, "eval")


def read_netlist(path):
    """Return (ports {name: direction}, instances {name: (master, {pin: net})})."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S).group(1)
    statements = module.split(";")[1:]
    ports = {}
    instances = {}
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
        if declaration:
            kind = declaration.group(1)
            if kind == "wire":
                continue
            names = [name.strip() for name in declaration.group(5).split(",")]
            for name in names:
                name = clean_name(name)
                if declaration.group(2):
                    high = int(declaration.group(3))
                    low = int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, bit)] = kind
                else:
                    ports[name] = kind
            continue
        if statement.startswith("assign"):
            raise SystemExit("netlist_patch: assign statements are not read: %s" % statement[:80])
        instance = re.match(identifier + r"\s+" + identifier + r"\s*\((.*)\)\s*$", statement, flags=re.S)
        if not instance:
            if statement.startswith("(") or statement.startswith("module"):
                continue
            raise SystemExit("netlist_patch: unread statement in %s: %s" % (path, statement[:120]))
        master = instance.group(1)
        name = clean_name(instance.group(2))
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
            connection = pin.group(2).strip()
            if not connection:
                continue
            if connection.startswith("{"):
                nets = [clean_name(net) for net in connection.strip("{}").split(",")]
                for index, net in enumerate(nets):
                    pins["%s[%d]" % (pin.group(1), len(nets) - 1 - index)] = net
            else:
                pins[pin.group(1)] = clean_name(connection)
        instances[name] = (master, pins)
    return ports, instances


def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, library, seeds):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.seeds = seeds
        self.driver = {}
        self.loads = {}
        self.unknown = set()
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if cell is None:
                    self.unknown.add(master)
                    continue
                if pin.split("[")[0] in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if self.unknown:
            sys.exit("netlist_patch: no Liberty view for %s" % " ".join(sorted(self.unknown)))
        self.signature = {}

    def is_cut(self, instance):
        master = self.instances[instance][0]
        cell = self.library.get(master)
        return cell is None or cell["state"] or any(f is None for f in cell["outputs"].values())

    def source_signature(self, key):
        if key not in self.seeds:
            generator = random.Random(key)
            self.seeds[key] = generator.getrandbits(SIGNATURE_BITS)
        return self.seeds[key]

    def evaluate(self, mask, compiled):
        for net in list(self.driver) + [p for p, d in self.ports.items() if d == "input"]:
            self.net_signature(net, mask, compiled)

    def net_signature(self, net, mask, compiled):
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current not in self.driver:
                if self.ports.get(current) == "input":
                    self.signature[current] = self.source_signature("port:" + current)
                else:
                    self.signature[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.instances[instance]
            if self.is_cut(instance):
                self.signature[current] = self.source_signature("cut:%s/%s" % (instance, pin))
                stack.pop()
                continue
            cell = self.library[master]
            pending = [pins[i] for i in cell["inputs"] if i in pins and pins[i] not in self.signature]
            if pending:
                stack.extend(pending)
                continue
            values = {i: self.signature.get(pins.get(i), 0) for i in cell["inputs"]}
            for output, function in cell["outputs"].items():
                if output in pins:
                    key = (master, output)
                    if key not in compiled:
                        compiled[key] = compile_function(function, cell["inputs"])
                    self.signature[pins[output]] = eval(compiled[key], {"MASK": mask, "p": values}) & mask
            stack.pop()
        return self.signature[net]

    def endpoints(self):
        """Inputs of cut cells and output ports, keyed by name."""
        points = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_cut(name):
                continue
            inputs = set(self.library[master]["inputs"])
            for pin, net in pins.items():
                if pin.split("[")[0] in inputs:
                    points["%s/%s" % (name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points["port:" + port] = port
        return points


def read_locations(def_path):
    """Placed instance origins from a DEF, in DEF units."""
    locations = {}
    in_components = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                locations[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="netlist of the layout to patch")
    parser.add_argument("--placed-def", required=True, help="its DEF, for cell locations")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore-pins", nargs="*", default=[], help="endpoint pins (MASTER/PIN) that only the layout has")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at a value (PORT=0 or PORT=1)")
    parser.add_argument("--max-inputs", type=int, default=6, help="inputs of one endpoint's patch function")
    parser.add_argument("--module", default="netlist_patch_logic")
    parser.add_argument("--check", action="store_true", help="only compare the endpoints, and fail on a difference")
    parser.add_argument("--out-rtl", help="patch logic as RTL")
    parser.add_argument("--out", help="patch connections as JSON")
    parser.add_argument("--report", help="readable summary")
    options = parser.parse_args()

    print("netlist_patch: reading the Liberty views")
    library = read_liberty(options.liberty)
    mask = (1 << SIGNATURE_BITS) - 1
    seeds = {}
    for hold in options.hold:
        port, value = hold.split("=")
        seeds["port:" + port] = mask if value == "1" else 0
    compiled = {}

    print("netlist_patch: simulating %s" % options.placed)
    placed = Netlist(options.placed, library, seeds)
    placed.evaluate(mask, compiled)

    # The same with no input held, so that a net stands in for another only where they agree in
    # every mode
    free_seeds = {key: value for key, value in seeds.items() if not key.startswith("port:")}
    placed_free = Netlist(options.placed, library, free_seeds)
    placed_free.evaluate(mask, compiled)
    print("netlist_patch: simulating %s" % options.new)
    new = Netlist(options.new, library, seeds)
    new.evaluate(mask, compiled)

    # Compare every endpoint that both netlists have
    placed_points = placed.endpoints()
    new_points = new.endpoints()
    ignored = set(options.ignore_pins)
    changed = []
    missing = []
    for point, net in sorted(new_points.items()):
        if point not in placed_points:
            missing.append(point)
            continue
        if new.signature.get(net, 0) != placed.signature.get(placed_points[point], 0):
            changed.append(point)
    only_placed = []
    for point in placed_points:
        if point in new_points:
            continue
        instance = point.rsplit("/", 1)[0]
        master = placed.instances.get(instance, ("",))[0]
        pin_key = "%s/%s" % (master, point.rsplit("/", 1)[-1])
        if any(fnmatch.fnmatchcase(pin_key, pattern) for pattern in ignored) or instance not in new.instances:
            continue
        only_placed.append(point)
    for point in changed:
        print("netlist_patch: changed %s" % point)
    print("netlist_patch: %d endpoints compared, %d changed, %d only in the new netlist, %d only in the layout"
          % (len(new_points), len(changed), len(missing), len(only_placed)))
    if missing or only_placed:
        for point in (missing + only_placed)[:20]:
            print("netlist_patch: unmatched endpoint %s" % point)
        sys.exit("netlist_patch: the netlists differ in their registers, memories or pads")

    if options.check:
        if changed:
            sys.exit("netlist_patch: %d endpoints of %s differ from %s" % (len(changed), options.placed, options.new))
        print("netlist_patch: every endpoint of %s matches %s" % (options.placed, options.new))
        return
    if not changed:
        sys.exit("netlist_patch: the netlists have the same function, so there is nothing to patch")
    if any(point.startswith("port:") for point in changed):
        sys.exit("netlist_patch: an output port changed; only cell pins are patched")

    # Candidate inputs of the patch: the nets in the layout's cones of the changed endpoints
    candidates = set()
    for point in changed:
        stack = [placed_points[point]]
        while stack:
            net = stack.pop()
            if net in candidates:
                continue
            candidates.add(net)
            if net not in placed.driver:
                continue
            driver, _ = placed.driver[net]
            if placed.is_cut(driver):
                continue
            master, pins = placed.instances[driver]
            stack.extend(pins[pin] for pin in library[master]["inputs"] if pin in pins)

    # the old next values of the other registers in the changed registers' units
    units = {point.rsplit("/", 1)[0].rsplit(".", 1)[0] for point in changed}
    for point, net in placed_points.items():
        if point.startswith("port:"):
            continue
        instance, pin = point.rsplit("/", 1)
        if instance.rsplit(".", 1)[0] in units and pin == "D":
            candidates.add(net)

    # and the layout's nets that match a net of the new cones
    placed_by_signature = {}
    for net, signature in placed.signature.items():
        placed_by_signature.setdefault(signature, net)
    walked = set()
    for point in changed:
        stack = [new_points[point]]
        while stack:
            net = stack.pop()
            if net in walked:
                continue
            walked.add(net)
            match = placed_by_signature.get(new.signature.get(net, 0))
            if match is not None:
                candidates.add(match)
            if net not in new.driver:
                continue
            driver, _ = new.driver[net]
            if new.is_cut(driver):
                continue
            master, pins = new.instances[driver]
            stack.extend(pins[pin] for pin in library[master]["inputs"] if pin in pins)
    candidates = sorted(net for net in candidates if placed.signature.get(net, 0) not in (0, mask))

    # Layout nets by function, and their drivers' places
    locations = read_locations(options.placed_def)
    by_signature = {}
    for net, signature in placed.signature.items():
        if net in placed.driver:
            by_signature.setdefault(signature, []).append(net)

    max_fanout = library.get("max_fanout")
    if max_fanout is None:
        sys.exit("netlist_patch: no default_max_fanout in the Liberty views")
    planned_loads = {}

    def nearest(net, target):
        """Of the nets equal to one, the one nearest a point with a load to spare."""
        def distance(other):
            location = locations.get(placed.driver[other][0])
            if location is None or target is None:
                return float("inf")
            return abs(location[0] - target[0]) + abs(location[1] - target[1])
        equal = [other for other in by_signature[placed.signature[net]]
                 if placed_free.signature.get(other) == placed_free.signature.get(net)]
        # Each net read takes one more load at most, as the patch buffers a net that it reads often
        equal = [other for other in equal if other in planned_loads or len(placed.loads.get(other, [])) < max_fanout]
        if not equal:
            sys.exit("netlist_patch: every net equal to %s is at its fanout limit of %d" % (net, max_fanout))
        choice = min(sorted(equal), key=distance)
        planned_loads[choice] = 1
        return choice

    # Keep one net of each function, the one that the fewest buffers separate from its source
    by_function = {}
    for net in candidates:
        by_function.setdefault(placed.signature[net], net)
    candidates = sorted(by_function.values())
    print("netlist_patch: %d candidate nets in the changed cones" % len(candidates))

    def conflicts(chosen, target):
        """Samples in groups of equal chosen values that disagree on the target."""
        groups = [mask]
        for net in chosen:
            value = placed.signature[net]
            groups = [g & (mask ^ value) for g in groups] + [g & value for g in groups]
        count = 0
        for group in groups:
            if group & target and group & (mask ^ target):
                count += bin(group).count("1")
        return count, groups

    # Express each new endpoint function over its old value and the fewest candidate nets
    functions = []
    for point in changed:
        target = new.signature[new_points[point]]
        chosen = [placed_points[point]]
        count, groups = conflicts(chosen, target)
        while count:
            if len(chosen) == options.max_inputs:
                sys.exit("netlist_patch: %s needs more than %d inputs" % (point, options.max_inputs))
            free = [net for net in candidates if net not in chosen]
            best = min(free, key=lambda net: (conflicts(chosen + [net], target)[0], net))
            if conflicts(chosen + [best], target)[0] < count:
                chosen.append(best)
            else:
                # Where no single net helps, take the best pair
                pairs = [(a, b) for i, a in enumerate(free) for b in free[i + 1:]]
                best = min(pairs, key=lambda pair: (conflicts(chosen + list(pair), target)[0], pair))
                if conflicts(chosen + list(best), target)[0] >= count or len(chosen) + 2 > options.max_inputs:
                    sys.exit("netlist_patch: no candidate net brings %s closer" % point)
                chosen.extend(best)
            print("netlist_patch: %s reads %s, %d samples in conflict"
                  % (point, " ".join(chosen[1:]), conflicts(chosen, target)[0]))
            count, groups = conflicts(chosen, target)
        # Rows of the table: each observed combination of inputs and the new value
        rows = {}
        for index in range(2 ** len(chosen)):
            group = groups[index] if index < len(groups) else 0
            if not group:
                continue
            bits = tuple((index >> position) & 1 for position in range(len(chosen)))
            rows[bits] = 1 if group & target else 0
        # Of equal nets, read the one whose driver lies nearest the endpoint's register
        target_location = locations.get(point.rsplit("/", 1)[0])
        chosen = [chosen[0]] + [nearest(net, target_location) for net in chosen[1:]]
        functions.append({"endpoint": point, "inputs": chosen, "rows": rows})

    # Patch logic as a module of its own, for synthesis with the design's library
    inputs = sorted({net for function in functions for net in function["inputs"]})
    port_of = {net: "in_%d" % index for index, net in enumerate(inputs)}
    lines = ["// Patch logic, generated by scripts/netlist_patch.py", "",
             "module %s (" % options.module]
    ports = ["  input  logic %s" % port_of[net] for net in inputs]
    ports += ["  output logic out_%d" % index for index in range(len(functions))]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    for index, function in enumerate(functions):
        lines.append("  // %s" % function["endpoint"])
        terms = []
        for bits, value in sorted(function["rows"].items()):
            if value:
                literals = [("" if bit else "!") + port_of[net] for bit, net in zip(bits, function["inputs"])]
                terms.append("(" + " && ".join(literals) + ")")
        lines.append("  assign out_%d = %s;" % (index, " || ".join(terms) if terms else "1'b0"))
        lines.append("")
    lines.append("endmodule")
    with open(options.out_rtl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    connections = {
        "inputs": {port_of[net]: net for net in inputs},
        "loads": {net: len(placed.loads.get(net, [])) for net in inputs},
        "max_fanout": max_fanout,
        "outputs": {"out_%d" % index: {"endpoint": f["endpoint"], "old_net": placed_points[f["endpoint"]]}
                    for index, f in enumerate(functions)},
    }
    with open(options.out, "w") as handle:
        json.dump(connections, handle, indent=1, sort_keys=True)

    # Summary
    report = [
        "Netlist difference",
        "",
        "layout netlist       %s (%d instances)" % (options.placed, len(placed.instances)),
        "new netlist          %s (%d instances)" % (options.new, len(new.instances)),
        "signature bits       %d" % SIGNATURE_BITS,
        "endpoints compared   %d" % len(new_points),
        "endpoints changed    %d" % len(changed),
        "patch inputs         %d layout nets" % len(inputs),
        "",
        "Changed endpoint and the layout nets its new function reads (its old value first)",
    ]
    for function in functions:
        observed = len(function["rows"])
        report.append("  %s" % function["endpoint"])
        report.append("      %s (%d of %d input combinations seen)" % (
            " ".join(function["inputs"]), observed, 2 ** len(function["inputs"])))
    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
