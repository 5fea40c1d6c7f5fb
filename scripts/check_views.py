#!/usr/bin/env python3
"""Check the hand-off views of one build against its final netlist."""

import argparse
import os
import re
import sys

TOP = "scrub_engine"
FILES = [
    TOP + ".gds",
    TOP + ".lef",
    TOP + ".v",
    TOP + "_ss.lib",
    TOP + "_ff.lib",
    TOP + "_ss.spef",
    TOP + "_ff.spef",
    TOP + "_func.sdc",
    TOP + "_shift.sdc",
    "spare_map.csv",
    "spare_map.txt",
]
CLOCKS = ["clk_core", "clk_csr"]


class ViewError(Exception):
    pass


def netlist_ports(path):
    """Port bits of the top module and their directions, from its declarations."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\s*\(" % TOP, text, re.M)
    if not start:
        raise ViewError("%s has no module %s" % (path, TOP))
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    header = body[:body.find(";")]
    names = [name.strip() for name in header.rstrip(") \n").split(",")]
    ports = {}
    declared = re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M)
    for match in declared:
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
            continue
        step = 1 if int(high) >= int(low) else -1
        for bit in range(int(low), int(high) + step, step):
            ports["%s[%d]" % (name, bit)] = direction
    bases = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if not ports or set(names) != bases:
        raise ViewError("%s: the port list and the declarations of %s differ" % (path, TOP))
    return ports


# Liberty groups
TOKEN = re.compile(r"""
    \s*(?:
      (?P<open>[A-Za-z_]\w*)\s*\((?P<group_args>[^()]*)\)\s*\{ |
      (?P<close>\}) |
      (?P<name>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*; |
      (?P<complex>[A-Za-z_]\w*)\s*\((?P<args>(?:[^()"]|"[^"]*")*)\)\s*;
    )""", re.X)


def liberty_groups(path):
    """Tree of Liberty groups, each a dict of kind, name, attributes and groups."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = {"kind": "", "name": "", "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0
    length = len(text.rstrip())
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError("%s: cannot read line %d" % (path, line))
        position = match.end()
        if match.group("open"):
            group = {"kind": match.group("open"), "name": match.group("group_args").strip().strip('"'),
                     "attributes": {}, "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise ViewError("%s: a brace closes no group" % path)
            stack.pop()
        elif match.group("name"):
            stack[-1]["attributes"][match.group("name")] = match.group("value").strip('"')
        else:
            stack[-1]["complex"].setdefault(match.group("complex"), []).append(match.group("args"))
    if len(stack) != 1:
        raise ViewError("%s: a group is not closed" % path)
    return root


def liberty_cell(path):
    root = liberty_groups(path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError("%s holds %d libraries" % (path, len(libraries)))
    cells = [group for group in libraries[0]["groups"] if group["kind"] == "cell" and group["name"] == TOP]
    if len(cells) != 1:
        raise ViewError("%s has no cell %s" % (path, TOP))
    return cells[0]


def liberty_pins(cell):
    """Signal pins of the cell with their directions, bus members taking the bus's where they give none."""
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins[group["name"]] = (group["attributes"].get("direction"), group)
        elif group["kind"] == "bus":
            bus_direction = group["attributes"].get("direction")
            for member in group["groups"]:
                if member["kind"] == "pin":
                    direction = member["attributes"].get("direction", bus_direction)
                    pins[member["name"]] = (direction, member)
    return pins


def first_value(table):
    values = table["complex"].get("values")
    if not values:
        raise ViewError("a delay table of the model has no values")
    return float(values[0].split(",")[0].strip().strip('"'))


def clock_to_output(pins, clock):
    """Largest late clock-to-output of the model at the smallest slew and load, and its output."""
    worst = None
    for name, (direction, pin) in pins.items():
        if direction != "output":
            continue
        for timing in pin["groups"]:
            attributes = timing["attributes"]
            if timing["kind"] != "timing" or attributes.get("related_pin") != clock:
                continue
            if attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            # The model keeps its early arcs in the groups with an sdf_cond.
            if "sdf_cond" in attributes:
                continue
            for table in timing["groups"]:
                if table["kind"] in ("cell_rise", "cell_fall"):
                    delay = first_value(table)
                    if worst is None or delay > worst[0]:
                        worst = (delay, name)
    return worst


def lef_pins(path):
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", match.group(2))
        pins[match.group(1)] = direction.group(1).lower() if direction else None
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the views")
    arguments = parser.parse_args()
    views = arguments.views
    faults = []

    # Every file, not empty
    for name in FILES:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append("%s is missing or empty" % path)
    if faults:
        return faults

    ports = netlist_ports(os.path.join(views, TOP + ".v"))
    print("check_views: %d port bits in the netlist" % len(ports))

    # Every port of the top in the abstract
    pins = lef_pins(os.path.join(views, TOP + ".lef"))
    for port, direction in sorted(ports.items()):
        if pins.get(port) != direction:
            faults.append("%s.lef: %s is %s, not %s" % (TOP, port, pins.get(port, "missing"), direction))

    # Every port of the top in each model, with its direction
    figures = {}
    for corner in ("ss", "ff"):
        path = os.path.join(views, "%s_%s.lib" % (TOP, corner))
        model = liberty_pins(liberty_cell(path))
        missing = [port for port in ports if port not in model]
        extra = [pin for pin in model if pin not in ports]
        wrong = [port for port in ports if port in model and model[port][0] != ports[port]]
        for port in sorted(missing)[:5]:
            faults.append("%s: no pin %s" % (path, port))
        for pin in sorted(extra)[:5]:
            faults.append("%s: pin %s is no port of the netlist" % (path, pin))
        for port in sorted(wrong)[:5]:
            faults.append("%s: %s has direction %s, not %s" % (path, port, model[port][0], ports[port]))
        print("check_views: %s model, %d pins, %d missing, %d extra, %d without the right direction"
              % (corner.upper(), len(model), len(missing), len(extra), len(wrong)))
        for clock in CLOCKS:
            figures[corner, clock] = clock_to_output(model, clock)

    # The corners apart
    # Equal figures mean that both models were written with the same corner's delays.
    for clock in CLOCKS:
        slow = figures["ss", clock]
        fast = figures["ff", clock]
        if slow is None or fast is None:
            faults.append("no clock-to-output arc from %s in the %s model" % (clock, "SS" if slow is None else "FF"))
            continue
        print("check_views: clock to output from %s, SS %.2f ps (%s), FF %.2f ps (%s)"
              % (clock, slow[0], slow[1], fast[0], fast[1]))
        if abs(slow[0] - fast[0]) < 0.005:
            faults.append("SS and FF give %s the same clock-to-output, so the corners were mixed" % clock)
        elif fast[0] > slow[0]:
            faults.append("FF gives %s a later clock-to-output than SS" % clock)

    # Both clocks in each mode's constraints
    for mode in ("func", "shift"):
        path = os.path.join(views, "%s_%s.sdc" % (TOP, mode))
        with open(path) as handle:
            text = handle.read()
        for clock in CLOCKS:
            if not re.search(r"^create_clock -name %s " % clock, text, re.M):
                faults.append("%s does not create %s" % (path, clock))
    return faults


if __name__ == "__main__":
    try:
        problems = main()
    except (OSError, ValueError, ViewError) as error:
        problems = [str(error)]
    for problem in problems:
        print("check_views: FAIL, %s" % problem)
    print("check_views: %s" % ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)
