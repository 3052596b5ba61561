"""Mask change list: a layer-by-layer XOR of two merged GDS files of the same top.

Every layer of either file is compared over the whole top cell, flattened. A layer with any
difference is listed with its changed area and the box that holds the changes, and the check
fails when a layer outside the allowed list differs or a change lies outside the named
blocks' instances.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb


def layer_names(lyp):
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", Path(lyp).read_text()):
        names[(int(match.group(1)), int(match.group(2)))] = f"{match.group(3)} {match.group(4)}"
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--blocks", nargs="+", default=[], help="cells whose instances may hold changes")
    parser.add_argument("--allowed", nargs="+", required=True, help="layer names that may change, such as M4")
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.lyp)
    layouts = []
    for path in (args.before, args.after):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts
    if before.dbu != after.dbu:
        sys.exit("mask_changes: the two files have different database units")

    areas = kdb.Region()
    top_after = after.cell(args.top)
    for instance in top_after.each_inst():
        if instance.cell.name in args.blocks:
            areas.insert(instance.bbox())
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})

    lines = []
    faults = 0
    changed = 0
    for layer, datatype in layers:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = kdb.Region()
            if index is not None:
                region = kdb.Region(layout.cell(args.top).begin_shapes_rec(index))
            region.merged_semantics = True
            regions.append(region)
        regions[0].threads = args.threads
        difference = regions[0] ^ regions[1]
        name = names.get((layer, datatype), "unnamed")
        if difference.is_empty():
            continue
        changed += 1
        box = difference.bbox()
        area = difference.area() * before.dbu * before.dbu
        outside = difference - areas
        metal = name.split()[0]
        verdict = "allowed"
        if metal not in args.allowed:
            verdict = "NOT ALLOWED"
            faults += 1
        if not outside.is_empty():
            verdict += ", outside the blocks"
            faults += 1
        lines.append(f"{layer}/{datatype} {name}: {difference.count()} polygons, {area:.4f} um2 changed, "
                     f"box ({box.left * before.dbu:.3f}, {box.bottom * before.dbu:.3f}) to "
                     f"({box.right * before.dbu:.3f}, {box.top * before.dbu:.3f}), {verdict}")
    lines.append(f"mask_changes: {changed} of {len(layers)} layers differ, {faults} faults")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
