#!/usr/bin/env python3
"""Base layers of two GDS files: every layer below M1 of the kit's layer map, flattened, must match."""

import argparse
import os
import re
import sys

import klayout.db as db

# The interconnect from M1 up, and layers that carry no mask: outline, text and die area
NOT_BASE = re.compile(r"^(M[1-9]|V[1-9]|BOUNDARY|TEXT|Die)$")


def layer_names(layer_properties):
    """Name of each layer number in the kit's layer properties, such as 19 for M1."""
    with open(layer_properties) as handle:
        text = handle.read()
    names = {}
    for layer, _, title in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
        names.setdefault(int(layer), title.split()[0])
    if "M1" not in names.values():
        raise ValueError("%s names no M1 layer" % layer_properties)
    return names


def flat_region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="GDS of the first revision")
    parser.add_argument("second", help="GDS of the second revision")
    parser.add_argument("--top", default="scrub_engine", help="top cell")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/asap7/KLayout/asap7.lyp"),
                        help="the kit's layer properties")
    arguments = parser.parse_args()

    try:
        names = layer_names(arguments.layers)
    except (OSError, ValueError) as error:
        print("compare_base_layers: FAIL, %s" % error)
        return 1
    layouts = []
    present = set()
    for path in (arguments.first, arguments.second):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(arguments.top)
        if top is None:
            print("compare_base_layers: FAIL, %s has no cell %s" % (path, arguments.top))
            return 1
        layouts.append((layout, top))
        present |= {(info.layer, info.datatype) for info in layout.layer_infos()}

    unknown = sorted(pair for pair in present if pair[0] not in names)
    if unknown:
        print("compare_base_layers: FAIL, layers outside the kit's map: %s" %
              ", ".join("%d/%d" % pair for pair in unknown))
        return 1

    base = sorted(pair for pair in present if not NOT_BASE.match(names[pair[0]]))
    if not base:
        print("compare_base_layers: FAIL, neither file has a layer below M1")
        return 1

    different = []
    for layer, datatype in base:
        regions = [flat_region(layout, top, layer, datatype) for layout, top in layouts]
        difference = regions[0] ^ regions[1]
        print("%3d/%-3d %-8s %10d %10d shapes, %s" % (layer, datatype, names[layer], regions[0].count(),
                                                    regions[1].count(),
                                                    "same" if difference.is_empty() else
                                                    "%d shapes differ" % difference.count()))
        if not difference.is_empty():
            different.append("%d/%d %s" % (layer, datatype, names[layer]))

    if different:
        print("compare_base_layers: FAIL, %d layers below M1 differ: %s" % (len(different), ", ".join(different)))
        return 1
    print("compare_base_layers: PASS, %d layers below M1 are the same" % len(base))
    return 0


if __name__ == "__main__":
    sys.exit(main())
