#!/usr/bin/env python3
# Table of patch cells for the layout
"""Write the synthesized patch logic as cells and connections to add to the layout.

Each line is one of:
    cell INSTANCE MASTER
    pin INSTANCE PIN NET
    endpoint INSTANCE PIN NET
The patch's input ports become the layout nets they were drawn from, its own nets get
the prefix, and each output net is taken by its changed endpoint.
"""

import argparse
import json
import sys

from netlist_patch import read_netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized patch logic")
    parser.add_argument("--connections", required=True, help="patch connections from netlist_patch.py")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--buffer", default="sg13g2_buf_1", help="master of the fanout buffers")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    ports, instances = read_netlist(options.netlist)
    connections = json.load(open(options.connections))
    inputs = connections["inputs"]
    outputs = connections["outputs"]
    for port, direction in ports.items():
        known = inputs if direction == "input" else outputs
        if port not in known:
            sys.exit("patch_table: port %s of the patch logic has no connection" % port)

    # A layout net that the patch reads more often than its fanout limit allows feeds one buffer,
    # which drives the patch cells in its place
    uses = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net in inputs:
                uses[net] = uses.get(net, 0) + 1
    buffered = {}
    for port, count in sorted(uses.items()):
        layout_net = inputs[port]
        if connections["loads"][layout_net] + count > connections["max_fanout"]:
            buffered[port] = options.prefix + "fanout_" + port
    print("patch_table: %d of %d layout nets read take a buffer for their fanout" % (len(buffered), len(uses)))

    driven = set()
    lines = []
    for port, buffer_net in sorted(buffered.items()):
        instance = options.prefix + "fanout_" + port.replace("in_", "")
        lines.append("cell %s %s" % (instance, options.buffer))
        lines.append("pin %s A %s" % (instance, inputs[port]))
        lines.append("pin %s X %s" % (instance, buffer_net))
    for name, (master, pins) in sorted(instances.items()):
        instance = options.prefix + name.strip("_").replace(".", "_")
        lines.append("cell %s %s" % (instance, master))
        for pin, net in sorted(pins.items()):
            if net in buffered:
                layout_net = buffered[net]
            elif net in inputs:
                layout_net = inputs[net]
            else:
                layout_net = options.prefix + (net if net in outputs else "net" + net.strip("_"))
                driven.add(net)
            lines.append("pin %s %s %s" % (instance, pin, layout_net))

    # Every net of the patch, the layout's and its own, must stay within the fanout limit
    loads = {}
    for line in lines:
        kind, name, pin, net = line.split()[:4] if line.startswith("pin") else (None,) * 4
        if kind == "pin" and pin not in ("X", "Y"):
            loads[net] = loads.get(net, 0) + 1
    for net, count in sorted(loads.items()):
        total = count + connections["loads"].get(net, 0)
        if total > connections["max_fanout"]:
            sys.exit("patch_table: %s would drive %d loads, over the limit of %d" % (net, total, connections["max_fanout"]))
    print("patch_table: every net stays within a fanout of %d" % connections["max_fanout"])

    for port, connection in sorted(outputs.items()):
        if port not in driven:
            sys.exit("patch_table: output %s is not driven by a patch cell" % port)
        instance, pin = connection["endpoint"].rsplit("/", 1)
        lines.append("endpoint %s %s %s" % (instance, pin, options.prefix + port))

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("patch_table: %d cells, %d endpoints" % (len(instances), len(outputs)))


if __name__ == "__main__":
    main()
