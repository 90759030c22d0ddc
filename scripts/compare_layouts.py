#!/usr/bin/env python3
"""Compare two final DEFs"""

import argparse
import collections
import re
import sys

FILLER = re.compile(r"^(FILLER|TAP|DECAP|TAPCELL)", re.IGNORECASE)


def read_def(path):
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word == "COMPONENTS":
                section = "components"
                continue
            if word == "NETS":
                section = "nets"
                continue
            if word == "END":
                section = None
                continue
            if section == "components" and word == "-":
                fields = line.split()
                components[fields[1]] = fields[2]
            elif section == "nets":
                if word == "-":
                    net = line.split()[1]
                    nets[net] = []
                if net is not None:
                    nets[net].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
    if not components or not nets:
        sys.exit(f"compare: {path} has no COMPONENTS or NETS section")
    return components, {name: frozenset(pins) for name, pins in nets.items()}


def cell_kind(name, master):
    if master.startswith(("fakeram",)):
        return "macro"
    if FILLER.match(master) or master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill"
    if name.startswith("hold"):
        return "hold buffer"
    return "cell"


def summary(components):
    counts = collections.Counter(cell_kind(name, master) for name, master in components.items())
    flavours = collections.Counter(master.rsplit("_", 1)[-1] for name, master in components.items()
                                   if cell_kind(name, master) in ("cell", "hold buffer"))
    return counts, flavours


def main():
    parser = argparse.ArgumentParser(description="Compare the cells and nets of two final DEFs")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    print(f"compare: reading {args.before}")
    before_cells, before_nets = read_def(args.before)
    print(f"compare: reading {args.after}")
    after_cells, after_nets = read_def(args.after)

    # counts by kind and flavour
    before_counts, before_flavours = summary(before_cells)
    after_counts, after_flavours = summary(after_cells)
    print(f"{'item':28s} {'before':>10s} {'after':>10s}")
    for kind in ("cell", "hold buffer", "macro", "fill"):
        print(f"{kind:28s} {before_counts[kind]:10d} {after_counts[kind]:10d}")
    for flavour in sorted(set(before_flavours) | set(after_flavours)):
        print(f"{'flavour ' + flavour:28s} {before_flavours[flavour]:10d} {after_flavours[flavour]:10d}")
    print(f"{'nets':28s} {len(before_nets):10d} {len(after_nets):10d}")

    # instances and nets by name
    placed = [name for name in before_cells if cell_kind(name, before_cells[name]) != "fill"]
    common = [name for name in placed if name in after_cells]
    remastered = [name for name in common if before_cells[name] != after_cells[name]]
    added = [name for name in after_cells if name not in before_cells
             and cell_kind(name, after_cells[name]) != "fill"]
    print(f"{'instances in both':28s} {len(common):10d}")
    print(f"{'  of them with a new master':28s} {len(remastered):10d}")
    print(f"{'instances removed':28s} {len(placed) - len(common):10d}")
    print(f"{'instances added':28s} {len(added):10d}")
    common_nets = [name for name in before_nets if name in after_nets]
    rewired = [name for name in common_nets if before_nets[name] != after_nets[name]]
    print(f"{'nets in both':28s} {len(common_nets):10d}")
    print(f"{'  of them with other pins':28s} {len(rewired):10d}")
    print(f"{'nets removed':28s} {len(before_nets) - len(common_nets):10d}")
    print(f"{'nets added':28s} {len(after_nets) - len(common_nets):10d}")


if __name__ == "__main__":
    main()
