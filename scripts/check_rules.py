#!/usr/bin/env python3
# ============================================================================
# check_rules.py : padding and clock trunk layers of a routed block
# ============================================================================
import argparse
import gzip
import json
import re
import sys
from collections import defaultdict

# Cells that pass the clock on, so a net that reaches only these is a trunk.
TREE_CELL = re.compile(r"^(BUF|INV|HB|ICG)")
# Fill and decap cells carry no padding and need none beside them.
FILL_CELL = re.compile(r"^(FILLER|DECAP)")


# ----------------------------------------------------------------------------
# LEF masters
# ----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            master = None
            pin = None
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["width"] = float(words[1])
                    master["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    master["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    master["pins"][pin]["use"] = words[1]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in masters and pin is None:
                    master = None
    return masters


def signal_pins(master):
    return [name for name, pin in master["pins"].items() if pin["use"] not in ("POWER", "GROUND")]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def statements(path, section):
    """Yields the ';'-terminated statements of one DEF section as word lists."""
    inside = False
    words = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            words.extend(stripped.split())
            if stripped.endswith(";"):
                yield words
                words = []


def read_def(path):
    design = {"units": 1000, "components": {}, "nets": {}, "pins": {}, "rows": []}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                design["units"] = int(match.group(1))
            match = re.match(r"\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if match:
                design["rows"].append([int(value) for value in match.groups()])
            if line.startswith("COMPONENTS"):
                break

    for words in statements(path, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["components"][name] = {"master": master, "location": location}

    for words in statements(path, "PINS"):
        if words[0] != "-":
            continue
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                place = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][name] = {"net": net, "location": place}

    for words in statements(path, "NETS"):
        if words[0] != "-":
            continue
        name = words[1]
        net = {"terms": [], "use": "SIGNAL", "segments": []}
        index = 2
        while index < len(words) and words[index] == "(":
            net["terms"].append((words[index + 1], words[index + 2]))
            index += 4
        layer = None
        points = []
        while index < len(words):
            word = words[index]
            if word == "USE":
                net["use"] = words[index + 1]
                index += 2
                continue
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                add_segments(net, layer, points)
                layer = words[index + 1]
                points = []
                index += 2
                continue
            if word == "RECT":
                index += 6
                continue
            if word == "(" and layer is not None:
                end = words.index(")", index)
                values = words[index + 1:end]
                previous = points[-1] if points else (0, 0)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = end + 1
                continue
            if word.startswith("+") or word == ";":
                add_segments(net, layer, points)
                layer = None
                points = []
            index += 1
        add_segments(net, layer, points)
        design["nets"][name] = net
    return design


def add_segments(net, layer, points):
    for start, end in zip(points, points[1:]):
        if start != end:
            net["segments"].append((layer, start, end))


# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
def check_padding(design, masters, site):
    padded = {name for name, master in masters.items()
              if master["class"].startswith("CORE") and len(signal_pins(master)) >= 5}
    rows = defaultdict(list)
    units = design["units"]
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if component["location"] is None or master is None or FILL_CELL.match(component["master"]):
            continue
        if not master["class"].startswith("CORE"):
            continue
        x, y, _ = component["location"]
        rows[y].append((x, x + round(master["width"] * units), name, component["master"] in padded))

    violations = []
    padded_count = 0
    for row in rows.values():
        row.sort()
        padded_count += sum(1 for cell in row if cell[3])
        for left, right in zip(row, row[1:]):
            if not (left[3] or right[3]):
                continue
            gap = right[0] - left[1]
            if gap < site:
                violations.append({"left": left[2], "right": right[2], "gap_um": gap / units})
    return padded_count, violations


# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
def check_trunks(design, masters, clock_port, layers, access_um):
    units = design["units"]
    access = round(access_um * units)
    nets = design["nets"]

    # Output pin of each tree cell, so the walk can step from net to net.
    driven = {}
    for name, net in nets.items():
        for instance, pin in net["terms"]:
            if instance == "PIN":
                continue
            master = masters.get(design["components"].get(instance, {}).get("master"))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driven[instance] = name

    start = design["pins"][clock_port]["net"] if clock_port in design["pins"] else clock_port
    trunks = []
    leaves = 0
    queue = [start]
    seen = set()
    while queue:
        name = queue.pop()
        if name in seen or name not in nets:
            continue
        seen.add(name)
        loads = [(instance, pin) for instance, pin in nets[name]["terms"]
                 if instance != "PIN" and driven.get(instance) != name]
        tree_loads = [instance for instance, _ in loads
                      if TREE_CELL.match(design["components"][instance]["master"])]
        if len(tree_loads) == len(loads):
            trunks.append(name)
        else:
            leaves += 1
        for instance in tree_loads:
            if instance in driven:
                queue.append(driven[instance])

    def boxes(name):
        found = []
        for instance, _ in nets[name]["terms"]:
            if instance == "PIN":
                continue
            component = design["components"][instance]
            master = masters[component["master"]]
            x, y, orient = component["location"]
            width = round(master["width"] * units)
            height = round(master["height"] * units)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            found.append((x - access, y - access, x + width + access, y + height + access))
        for pin in design["pins"].values():
            if pin["net"] == name and pin["location"]:
                x, y = pin["location"]
                found.append((x - access, y - access, x + access, y + access))
        return found

    def inside(point, box):
        return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]

    off_layer = []
    trunk_length = defaultdict(float)
    for name in trunks:
        allowed = boxes(name)
        for layer, start_point, end_point in nets[name]["segments"]:
            length = (abs(end_point[0] - start_point[0]) + abs(end_point[1] - start_point[1])) / units
            trunk_length[layer] += length
            if layer in layers:
                continue
            if any(inside(start_point, box) and inside(end_point, box) for box in allowed):
                continue
            off_layer.append({"net": name, "layer": layer, "length_um": round(length, 3),
                              "from": [start_point[0] / units, start_point[1] / units]})
    return trunks, leaves, dict(trunk_length), off_layer


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--layers", nargs="+", default=["M5", "M6"])
    parser.add_argument("--access-um", type=float, default=1.0)
    parser.add_argument("--json")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    site = min(row[4] for row in design["rows"]) if design["rows"] else 54

    padded_count, padding = check_padding(design, masters, site)
    trunks, leaves, lengths, off_layer = check_trunks(design, masters, args.clock, set(args.layers),
                                                      args.access_um)

    print(f"Padding: {padded_count} padded cells, {len(padding)} violations")
    for item in padding[:20]:
        print(f"  {item['left']} | {item['right']}  gap {item['gap_um']:.3f} um")
    print(f"Clock trunks: {len(trunks)} nets above {leaves} leaf nets, "
          f"allowed layers {' '.join(args.layers)}, pin access within {args.access_um} um")
    for layer in sorted(lengths):
        print(f"  {layer:4s} {lengths[layer]:10.2f} um")
    print(f"  {len(off_layer)} trunk wires off their layers, "
          f"{sum(item['length_um'] for item in off_layer):.2f} um")
    for item in off_layer[:20]:
        print(f"  {item['net']} {item['layer']} {item['length_um']} um at {item['from']}")

    if args.json:
        with open(args.json, "w") as sink:
            json.dump({"padded_cells": padded_count, "padding_violations": padding,
                       "trunk_nets": trunks, "leaf_nets": leaves, "trunk_length_um": lengths,
                       "trunk_off_layer": off_layer}, sink, indent=1)

    if not lengths:
        print("  no trunk wires: the layout is not routed, so the layer rule is unchecked")
    failed = bool(padding or off_layer or not trunks or not lengths)
    print("RULES FAIL" if failed else "RULES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
