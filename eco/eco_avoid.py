#!/usr/bin/env python3
"""Spares to avoid after an ECO route left violations

Reads the router's report (route_drc.rpt of eco/eco_route.sh), and for each
violation that names an ECO net (eco_backlog_*) takes the spare on that net
(from the edits of eco/eco_map.py and the netlist dump) nearest to the
violation. Their names are added to the avoid file, so that the next mapping
uses other spares. It fails if a violation names no ECO net or no spare is
found, since another cause needs another cure.
"""

import argparse
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netsim import Netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--drc", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--avoid", required=True)
    args = parser.parse_args()
    netlist = Netlist(args.dump)
    on_net = {}
    with open(args.edits) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                continue
            inst, pin, net = (field.strip("{}") for field in fields)
            if inst.startswith("spare_"):
                on_net.setdefault(net, set()).add(inst)
    text = open(args.drc).read()
    found = []
    for kind, sources, box in re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)", text):
        nets = [n for n in re.findall(r"net:(\S+)", sources) if n.startswith("eco_backlog_") or n in on_net]
        coords = [float(v) for v in re.findall(r"-?\d+\.?\d*", box)[:4]]
        centre = ((coords[0] + coords[2]) / 2, (coords[1] + coords[3]) / 2)
        spares = [inst for net in nets for inst in on_net.get(net, ())]
        if not spares:
            print(f"eco_avoid: {kind} at {box} names no spare of the ECO: {sources}")
            sys.exit(1)
        nearest = min(spares, key=lambda i: (math.dist(netlist.location(i), centre), i))
        found.append(nearest)
        print(f"eco_avoid: {kind} at {box} ({sources}): avoid {nearest}")
    if not found:
        print("eco_avoid: the report names no violation")
        sys.exit(1)
    with open(args.avoid, "a") as handle:
        for name in sorted(set(found)):
            handle.write(name + "\n")


if __name__ == "__main__":
    main()
