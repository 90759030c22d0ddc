#!/usr/bin/env python3
"""List the masks that differ between two GDS files, layer by layer

Each layer of either file is read flat from its top cell (in klayout's deep
mode, which keeps the hierarchy for speed), and the two are compared by XOR.
A mask is a drawing layer (datatype 0); pin, label, net and blockage data
are compared too and listed apart, since they make no mask. The names are
the kit's layer map (the platform's KLayout layer properties).

With --move-one, one standard-cell instance of the second file's top cell is
first moved by one placement site, as a check that the comparison sees a
change to the base layers: the list must then name them.
"""

import argparse
import os
import re
import sys

import klayout.db as kdb

LYP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
METAL = re.compile(r"^(M[1-9]|V[1-9])$")


def layer_names():
    names = {}
    with open(LYP) as handle:
        text = handle.read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            layer, datatype = int(match.group(1)), int(match.group(2))
            names[(layer, datatype)] = name.split()[3] if len(name.split()) > 3 else name
    return names


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def move_one(layout):
    """Move one standard-cell instance of the top cell by one site (54 nm)"""
    top = layout.top_cell()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.endswith("_ASAP7_75t_R") or name.endswith("_ASAP7_75t_L"):
            if not name.startswith(("FILLER", "TAP", "DECAP")):
                before = inst.dcplx_trans
                inst.transform(kdb.DTrans(0.054, 0.0))
                print(f"mask_diff: moved {name} at {before.disp} by 0.054 um")
                return
    raise SystemExit("mask_diff: no standard cell to move")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--out", required=True, help="report of every layer")
    parser.add_argument("--move-one", action="store_true")
    parser.add_argument("--expect", help="comma-separated masks that may differ; any other fails")
    args = parser.parse_args()
    names = layer_names()
    base, changed = read(args.base), read(args.changed)
    if args.move_one:
        move_one(changed)
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise SystemExit(f"mask_diff: database units differ ({base.dbu}, {changed.dbu})")
    keys = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    store = kdb.DeepShapeStore()
    rows = []
    for key in sorted(keys):
        regions = []
        for layout in (base, changed):
            index = layout.find_layer(kdb.LayerInfo(*key))
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        name = names.get(key, "unnamed")
        kind = "mask" if key[1] == 0 else "data"
        rows.append((key, name, kind, not difference.is_empty(), area, regions[0].count(), regions[1].count()))
    lines = [f"# {args.base} against {args.changed}" + (" (one cell moved)" if args.move_one else ""),
             "layer/datatype name kind differs xor_area_um2 shapes_base shapes_changed"]
    for key, name, kind, differs, area, count_a, count_b in rows:
        lines.append(f"{key[0]}/{key[1]} {name} {kind} {'yes' if differs else 'no'} {area:.4f} {count_a} {count_b}")
    masks = [name for key, name, kind, differs, *_ in rows if differs and kind == "mask"]
    data = [f"{name}/{key[1]}" for key, name, kind, differs, *_ in rows if differs and kind == "data"]
    lines.append(f"masks that differ: {' '.join(masks) if masks else 'none'}")
    lines.append(f"other data that differs: {' '.join(data) if data else 'none'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"mask_diff: masks that differ: {' '.join(masks) if masks else 'none'}")
    print(f"mask_diff: other data that differs: {' '.join(data) if data else 'none'}")
    if args.expect is not None:
        allowed = set(args.expect.split(","))
        extra = [mask for mask in masks if mask not in allowed]
        if extra:
            print(f"mask_diff: FAIL, masks outside {sorted(allowed)}: {' '.join(extra)}")
            sys.exit(1)
        print(f"mask_diff: every differing mask is among {','.join(sorted(allowed))}")


if __name__ == "__main__":
    main()
