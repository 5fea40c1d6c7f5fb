#!/usr/bin/env python3
"""Spare-cell map for hand-off: sets, squares, places, clock leaves and their use in B0."""

import argparse
import collections
import csv
import math
import os
import re
import sys

SQUARE_UM = 25.0
MAP_HEADER = ["instance", "master", "x_um", "y_um", "clock_net", "chain"]
COLUMNS = ["set", "square_x_um", "square_y_um", "instance", "master", "x_um", "y_um",
           "clock_net", "clock_driver", "clock_driver_master", "chain", "b0_use"]
ECO_LINE = re.compile(r"^\s*eco:\s+use\s+(\S+)\s+for\s+(\S.*?)\s*$")


class MapError(Exception):
    pass


def read_lef_masters(paths):
    """Output pins and size of every cell master in the given LEF files."""
    outputs = {}
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
            outputs[name] = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs[name].add(pin.group(1))
    if not outputs:
        raise MapError("no cell master in %s" % " ".join(paths))
    return outputs, sizes


def core_origin(def_path):
    """Lower-left corner of the rows, in um, from the DEF's header."""
    units = None
    xs = []
    ys = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", line)
            if match:
                xs.append(int(match.group(1)))
                ys.append(int(match.group(2)))
    if units is None or not xs:
        raise MapError("%s gives no units or rows before its components" % def_path)
    return min(xs) / units, min(ys) / units


def plain(name):
    return name[1:] if name.startswith("\\") else name


def netlist_connections(path, outputs, spare_flops):
    """Driver of every net, and the clock net of each spare flop, from the netlist's instances."""
    with open(path) as handle:
        text = handle.read()
    driver = {}
    clock_of = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    instances = 0
    for match in statement.finditer(text):
        master, instance, pins = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        instances += 1
        instance = plain(instance.strip())
        master_outputs = outputs.get(master, ())
        for pin, net in connection.findall(pins):
            net = plain(net.strip())
            if pin in master_outputs and net:
                driver[net] = (instance, master)
            if pin == "CLK" and instance in spare_flops:
                clock_of[instance] = net
    if instances == 0:
        raise MapError("no instances read from %s" % path)
    return driver, clock_of


def read_spare_cells(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != MAP_HEADER:
        raise MapError("%s does not begin with %s" % (path, ",".join(MAP_HEADER)))
    cells = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(MAP_HEADER):
            raise MapError("%s line %d cannot be read" % (path, number))
        cell = dict(zip(MAP_HEADER, row))
        try:
            cell["x"] = float(cell["x_um"])
            cell["y"] = float(cell["y_um"])
        except ValueError:
            raise MapError("%s line %d has no place" % (path, number))
        match = re.match(r"^spare_(\d+_\d+|[a-z]+\d*)_(.+)$", cell["instance"])
        if not match:
            raise MapError("%s line %d: %s names no set" % (path, number, cell["instance"]))
        cell["set"] = match.group(1)
        cells.append(cell)
    if not cells:
        raise MapError("%s lists no spare cell" % path)
    return cells


def read_eco_log(path, known):
    """Spare cells that the ECO log uses, with their purpose."""
    uses = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            match = ECO_LINE.match(line)
            if not match:
                continue
            instance, purpose = match.groups()
            if instance not in known:
                raise MapError("%s line %d uses %s, which is no spare cell" % (path, number, instance))
            if instance in uses:
                raise MapError("%s line %d uses %s a second time" % (path, number, instance))
            uses[instance] = purpose
    return uses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="the flow's spare_cells.csv")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the core's corner")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--eco-log", help="ECO log with lines 'eco: use INSTANCE for PURPOSE'")
    parser.add_argument("--out", required=True, help="folder of spare_map.csv and spare_map.txt")
    arguments = parser.parse_args()

    outputs, sizes = read_lef_masters(arguments.lef)
    origin_x, origin_y = core_origin(arguments.def_file)
    cells = read_spare_cells(arguments.cells)
    known = {cell["instance"] for cell in cells}
    flops = {cell["instance"] for cell in cells if cell["clock_net"]}
    driver, clock_of = netlist_connections(arguments.netlist, outputs, flops)
    uses = read_eco_log(arguments.eco_log, known) if arguments.eco_log else {}

    # Sets and their squares
    # A set named by its square keeps it; a set beside a B0 register takes the square of its flop.
    by_set = collections.OrderedDict()
    for cell in cells:
        by_set.setdefault(cell["set"], []).append(cell)
    square = {}
    for name, members in by_set.items():
        flop = [cell for cell in members if cell["instance"] in flops]
        if len(flop) != 1:
            raise MapError("set %s has %d scan flops" % (name, len(flop)))
        match = re.match(r"^(\d+)_(\d+)$", name)
        if match:
            column, row = int(match.group(1)), int(match.group(2))
        else:
            column = math.floor((flop[0]["x"] - origin_x) / SQUARE_UM)
            row = math.floor((flop[0]["y"] - origin_y) / SQUARE_UM)
        square[name] = (origin_x + column * SQUARE_UM, origin_y + row * SQUARE_UM)

    # Clock leaf of each flop
    # The flow's map is written at the end of the layout, so its clock net must be the netlist's.
    leaf = {}
    for instance in sorted(flops):
        net = clock_of.get(instance)
        if net is None:
            raise MapError("%s is not in %s" % (instance, arguments.netlist))
        listed = next(cell["clock_net"] for cell in cells if cell["instance"] == instance)
        if listed != net:
            raise MapError("%s lists %s on clock net %s, the netlist %s; the map is older than the netlist"
                           % (arguments.cells, instance, listed, net))
        if net not in driver:
            raise MapError("no driver of %s, the clock of %s" % (net, instance))
        leaf[instance] = (net,) + driver[net]

    os.makedirs(arguments.out, exist_ok=True)
    map_path = os.path.join(arguments.out, "spare_map.csv")
    with open(map_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        for name, members in by_set.items():
            for cell in members:
                net, buffer, buffer_master = leaf.get(cell["instance"], ("", "", ""))
                writer.writerow([name, "%.3f" % square[name][0], "%.3f" % square[name][1], cell["instance"],
                                 cell["master"], cell["x_um"], cell["y_um"], net, buffer, buffer_master,
                                 cell["chain"], uses.get(cell["instance"], "")])

    # Summary
    missing = sorted({cell["master"] for cell in cells if cell["master"] not in sizes})
    if missing:
        raise MapError("no LEF size for %s" % ", ".join(missing))
    area = sum(sizes[cell["master"]] for cell in cells)
    squares = [name for name in by_set if re.match(r"^\d+_\d+$", name)]
    beside = [name for name in by_set if name not in squares]
    lines = [
        "Spare cells, written by scripts/spare_map.py from %s and %s" % (arguments.cells, arguments.netlist),
        "",
        "Sets      %d, %d in 25 um squares of logic and %d beside the B0 registers (%s)"
        % (len(by_set), len(squares), len(beside), ", ".join(beside)),
        "Cells     %d, %.1f um2, %d used in B0" % (len(cells), area, len(uses)),
        "Leaves    %d clock nets under %d drivers" % (len({value[0] for value in leaf.values()}),
                                                       len({value[1] for value in leaf.values()})),
        "",
        "%-28s %7s %7s" % ("Master", "cells", "used"),
    ]
    masters = collections.Counter(cell["master"] for cell in cells)
    used = collections.Counter(cell["master"] for cell in cells if cell["instance"] in uses)
    for master in sorted(masters):
        lines.append("%-28s %7d %7d" % (master, masters[master], used[master]))
    lines += ["", "Sets beside the B0 registers",
              "%-8s %6s %18s %18s %-28s %-30s %5s" % ("set", "cells", "square (um)", "flop (um)", "clock net",
                                                     "driver", "chain")]
    for name in beside:
        members = by_set[name]
        flop = next(cell for cell in members if cell["instance"] in flops)
        net, buffer, buffer_master = leaf[flop["instance"]]
        lines.append("%-8s %6d %18s %18s %-28s %-30s %5s" % (
            name, len(members), "(%.1f, %.1f)" % square[name], "(%.1f, %.1f)" % (flop["x"], flop["y"]),
            net, "%s (%s)" % (buffer, buffer_master.split("_")[0]), flop["chain"]))
    lines += ["", "Uses in B0"]
    if uses:
        for instance in sorted(uses):
            lines.append("  %-30s %s" % (instance, uses[instance]))
    else:
        lines.append("  none")
    summary_path = os.path.join(arguments.out, "spare_map.txt")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("spare_map: %d cells in %d sets, %d used in B0, written to %s" % (len(cells), len(by_set), len(uses),
                                                                          map_path))


if __name__ == "__main__":
    try:
        main()
    except (OSError, MapError) as error:
        print("spare_map: FAIL, %s" % error)
        sys.exit(1)
