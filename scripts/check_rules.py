#!/usr/bin/env python3
# ============================================================================
# check_rules.py : padding, clock trunk layers and reserved tracks
# ============================================================================
import argparse
import gzip
import json
import math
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


def def_units(path):
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path} has no UNITS DISTANCE MICRONS")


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
        if master is None:
            raise ValueError(f"{name}: no LEF master {component['master']}")
        if component["location"] is None or FILL_CELL.match(component["master"]):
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
# Reserved tracks
# ----------------------------------------------------------------------------
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_technology(paths):
    """Default width of each routing layer and the shapes of each fixed via, in microns."""
    widths = {}
    kinds = {}
    vias = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            section = None
            name = None
            via_layer = None
            for line in source:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "MACRO":
                        break
                    if words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                        section, name = words[0], words[0]
                    elif words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                        section, name = words[0], words[1]
                        if section == "VIA":
                            vias[name] = {}
                            via_layer = None
                elif words[:2] == ["END", name]:
                    section = None
                elif section == "LAYER" and words[0] == "TYPE":
                    kinds.setdefault(name, words[1])
                elif section == "LAYER" and words[0] == "WIDTH" and name not in widths:
                    widths[name] = float(words[1])
                elif section == "VIA" and words[0] == "LAYER":
                    via_layer = words[1]
                elif section == "VIA" and words[0] == "RECT" and via_layer:
                    vias[name].setdefault(via_layer, []).append(tuple(float(value) for value in words[1:5]))
    return {layer: width for layer, width in widths.items() if kinds.get(layer) == "ROUTING"}, vias


def read_kit_tracks(path, layer):
    """Offset and pitch of the layer's first track grid in a make_tracks script."""
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:2] == ["make_tracks", layer]:
                options = dict(zip(words[2::2], words[3::2]))
                return float(options["-x_offset"]), float(options["-x_pitch"])
    raise ValueError(f"{path} has no make_tracks for {layer}")


def def_vias(path, units, lef_vias):
    """Shapes of every via that the DEF names, per layer, in database units."""
    vias = {name: {layer: [tuple(round(value * units) for value in rect) for rect in rects]
                   for layer, rects in shapes.items()}
            for name, shapes in lef_vias.items()}
    for words in statements(path, "VIAS"):
        if words[0] != "-":
            continue
        name = words[1]
        shapes = defaultdict(list)
        options = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                values = [int(word) for word in words[index + 3:index + 11] if word not in "()"]
                shapes[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3])))
                index += 11
            elif words[index] == "+":
                key = words[index + 1]
                end = index + 2
                while end < len(words) and words[end] not in ("+", ";"):
                    end += 1
                options[key] = words[index + 2:end]
                index = end
            else:
                index += 1
        if "LAYERS" in options:
            bottom, _, top = options["LAYERS"]
            cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
            space_x, space_y = (int(value) for value in options["CUTSPACING"])
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            enclosure = [int(value) for value in options["ENCLOSURE"]]
            origin = [int(value) for value in options.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                center_x = origin[0] + shift_x
                center_y = origin[1] + shift_y
                shapes[layer].append((math.floor(center_x - half_x - enclose_x), math.floor(center_y - half_y - enclose_y),
                                      math.ceil(center_x + half_x + enclose_x), math.ceil(center_y + half_y + enclose_y)))
        vias[name] = dict(shapes)
    return vias


def def_rules(path):
    """Wire width of each non-default rule on each layer, in database units."""
    rules = {}
    for words in statements(path, "NONDEFAULTRULES"):
        if words[0] != "-":
            continue
        widths = rules.setdefault(words[1], {})
        for index, word in enumerate(words):
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
    return rules


def transform(rect, x, y, orient):
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
            "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
            "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}[orient]
    points = [turn(a, b) for a, b in corners]
    return (x + min(p[0] for p in points), y + min(p[1] for p in points),
            x + max(p[0] for p in points), y + max(p[1] for p in points))


def point(words, index):
    """Values of the point that opens at words[index], and the index after it."""
    end = words.index(")", index)
    return words[index + 1:end], end + 1


def net_shapes(path, layer, width, rules, vias, metals):
    """Shapes on the layer of every signal and clock net: (net, kind, rect) in database units."""
    shapes = []
    routed = 0
    for words in statements(path, "NETS"):
        if words[0] != "-":
            continue
        name = words[1]
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        wide = max(width, rules.get(rule, {}).get(layer, 0))
        current = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                current = words[index + 1]
                last = None
                index += 2
            elif current is None:
                index += 1
            elif word in ("+", ";"):
                current = None
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == "VIRTUAL":
                values, index = point(words, index + 1)
                last = (int(values[0]), int(values[1]), 0)
            elif word == "RECT":
                values, index = point(words, index + 1)
                if current == layer and last:
                    dx1, dy1, dx2, dy2 = (int(value) for value in values)
                    shapes.append((name, "patch", (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                                                   last[0] + max(dx1, dx2), last[1] + max(dy1, dy2))))
            elif word == "(":
                values, index = point(words, index)
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                extension = int(values[2]) if len(values) > 2 else wide // 2
                routed += 1
                if last and current == layer:
                    half = wide // 2
                    start_extension, end_extension = last[2], extension
                    if x == last[0]:
                        low, high = sorted(((y, end_extension), (last[1], start_extension)))
                        shapes.append((name, "wire", (x - half, low[0] - low[1], x + half, high[0] + high[1])))
                    else:
                        low, high = sorted(((x, end_extension), (last[0], start_extension)))
                        shapes.append((name, "wire", (low[0] - low[1], y - half, high[0] + high[1], y + half)))
                last = (x, y, extension)
            elif word in vias:
                if last is None:
                    raise ValueError(f"net {name}: via {word} without a point")
                for rect in vias[word].get(layer, []):
                    orient = words[index + 1] if words[index + 1] in ORIENTATIONS else "N"
                    shapes.append((name, "via", transform(rect, last[0], last[1], orient)))
                joined = [other for other in vias[word] if other in metals]
                if current in joined and len(joined) == 2:
                    current = joined[1] if joined[0] == current else joined[0]
                index += 2 if words[index + 1] in ORIENTATIONS else 1
                routed += 1
            else:
                raise ValueError(f"net {name}: unread word {word!r} in its routing")
    return shapes, routed


def special_shapes(path, layer, vias, metals):
    """Shapes on the layer of the special (supply) nets: (net, kind, rect) in database units."""
    shapes = []
    for words in statements(path, "SPECIALNETS"):
        if words[0] != "-":
            continue
        name = words[1]
        current = None
        width = 0
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < len(words) \
                    and words[index + 1] in metals:
                current = words[index + 1]
                width = int(words[index + 2])
                last = None
                index += 3
            elif word == "SHIELD":
                current = words[index + 2]
                width = int(words[index + 3])
                last = None
                index += 4
            elif word == "RECT" and index + 1 < len(words) and words[index + 1] in metals:
                rect_layer = words[index + 1]
                first, after = point(words, index + 2)
                second, index = point(words, after)
                if rect_layer == layer:
                    x1, y1, x2, y2 = (int(value) for value in first + second)
                    shapes.append((name, "rect", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif word in ("POLYGON", "VIA"):
                raise ValueError(f"special net {name}: {word} shapes are not read")
            elif word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif word in ("+", ";"):
                current = None
                index += 1
            elif current is None:
                index += 1
            elif word == "MASK":
                index += 2
            elif word == "(":
                values, index = point(words, index)
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                if last and current == layer:
                    half = width // 2
                    if x == last[0]:
                        shapes.append((name, "wire", (x - half, min(y, last[1]) - half,
                                                      x + half, max(y, last[1]) + half)))
                    else:
                        shapes.append((name, "wire", (min(x, last[0]) - half, y - half,
                                                      max(x, last[0]) + half, y + half)))
                last = (x, y)
            elif word in vias:
                if last is None:
                    raise ValueError(f"special net {name}: via {word} without a point")
                index += 1
                orient = "N"
                if index < len(words) and words[index] in ORIENTATIONS:
                    orient = words[index]
                    index += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if index < len(words) and words[index] == "DO":
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        for rect in vias[word].get(layer, []):
                            shapes.append((name, "via", transform(rect, last[0] + column * step_x,
                                                                  last[1] + row * step_y, orient)))
            else:
                raise ValueError(f"special net {name}: unread word {word!r} in its routing")
    return shapes


def pin_shapes(path, layer):
    shapes = []
    for words in statements(path, "PINS"):
        if words[0] != "-":
            continue
        name = words[1]
        kind = "pin"
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            kind = "supply pin"
        pending = []
        index = 2
        while index < len(words):
            if words[index] == "LAYER":
                shape_layer = words[index + 1]
                start = words.index("(", index)
                first, after = point(words, start)
                second, index = point(words, after)
                if shape_layer == layer:
                    x1, y1, x2, y2 = (int(value) for value in first + second)
                    pending.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[index] in ("PLACED", "FIXED", "COVER"):
                values, after = point(words, index + 1)
                orient = words[after]
                shapes.extend((name, kind, transform(rect, int(values[0]), int(values[1]), orient))
                              for rect in pending)
                pending = []
                index = after + 1
            else:
                index += 1
    return shapes


def die_area(path):
    with open(path) as source:
        for line in source:
            if line.startswith("DIEAREA"):
                values = [int(word) for word in re.findall(r"-?\d+", line)]
                return min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path} has no DIEAREA")


def def_tracks(path, layer):
    patterns = []
    with open(path) as source:
        for line in source:
            match = re.match(rf"\s*TRACKS X (-?\d+) DO (\d+) STEP (\d+) .*LAYER {layer}\b", line)
            if match:
                patterns.append(tuple(int(value) for value in match.groups()))
            if line.startswith("COMPONENTS"):
                break
    return patterns


def check_reserved(path, units, technology, kit_tracks, layer, period):
    widths, lef_vias = technology
    if layer not in widths:
        raise ValueError(f"the LEF gives no width for {layer}")
    width = round(widths[layer] * units)
    half = width / 2
    offset, pitch = read_kit_tracks(kit_tracks, layer)
    die = die_area(path)
    first = die[0] + round(offset * units)
    step = round(pitch * units) * period
    count = (die[2] - first) // step + 1

    # A shape is on a reserved track where it overlaps the band that a
    # minimum-width wire on that track would take.
    def track_under(rect):
        index = math.floor((rect[0] - half - first) / step) + 1
        x = first + index * step
        return x if 0 <= index < count and x - half < rect[2] else None

    vias = def_vias(path, units, lef_vias)
    shapes, routed = net_shapes(path, layer, width, def_rules(path), vias, set(widths))
    shapes += pin_shapes(path, layer)
    supply = special_shapes(path, layer, vias, set(widths))
    shapes += [(net, "supply " + kind, rect) for net, kind, rect in supply]
    violations = []
    for net, kind, rect in shapes:
        x = track_under(rect)
        if x is not None:
            violations.append({"net": net, "kind": kind, "track_um": x / units,
                               "rect_um": [value / units for value in rect]})
    grid_on_reserved = sum(1 for origin, lines, spacing in def_tracks(path, layer)
                           for line in range(lines) if (origin + line * spacing - first) % step == 0)
    kinds = defaultdict(int)
    for _, kind, _ in shapes:
        kinds[kind] += 1
    return {"layer": layer, "period": period, "reserved_tracks": count, "first_um": first / units,
            "step_um": step / units, "routed_points": routed, "shapes": dict(kinds),
            "grid_tracks_on_reserved": grid_on_reserved, "violations": violations}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--checks", nargs="+", choices=["padding", "trunks", "reserved"],
                        default=["padding", "trunks"])
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--layers", nargs="+", default=["M5", "M6"])
    parser.add_argument("--access-um", type=float, default=1.0)
    parser.add_argument("--reserved-layer", default="M7")
    parser.add_argument("--reserved-period", type=int, default=4)
    parser.add_argument("--kit-tracks")
    parser.add_argument("--json")
    args = parser.parse_args()
    if "reserved" in args.checks and not args.kit_tracks:
        parser.error("the reserved check needs --kit-tracks")
    try:
        return check(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"Not read: {error}")
        print("RULES FAIL")
        return 1


def check(args):
    failed = False
    result = {}
    if "padding" in args.checks or "trunks" in args.checks:
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        units = design["units"]
    else:
        design = None
        units = def_units(args.def_file)

    if "padding" in args.checks:
        site = min(row[4] for row in design["rows"]) if design["rows"] else 54
        padded_count, padding = check_padding(design, masters, site)
        print(f"Padding: {padded_count} padded cells, {len(padding)} violations")
        for item in padding[:20]:
            print(f"  {item['left']} | {item['right']}  gap {item['gap_um']:.3f} um")
        result.update({"padded_cells": padded_count, "padding_violations": padding})
        failed |= bool(padding)

    if "trunks" in args.checks:
        trunks, leaves, lengths, off_layer = check_trunks(design, masters, args.clock, set(args.layers),
                                                          args.access_um)
        print(f"Clock trunks: {len(trunks)} nets above {leaves} leaf nets, "
              f"allowed layers {' '.join(args.layers)}, pin access within {args.access_um} um")
        for layer in sorted(lengths):
            print(f"  {layer:4s} {lengths[layer]:10.2f} um")
        print(f"  {len(off_layer)} trunk wires off their layers, "
              f"{sum(item['length_um'] for item in off_layer):.2f} um")
        for item in off_layer[:20]:
            print(f"  {item['net']} {item['layer']} {item['length_um']} um at {item['from']}")
        if not lengths:
            print("  no trunk wires: the layout is not routed, so the layer rule is unchecked")
        result.update({"trunk_nets": trunks, "leaf_nets": leaves, "trunk_length_um": lengths,
                       "trunk_off_layer": off_layer})
        failed |= bool(off_layer or not trunks or not lengths)

    if "reserved" in args.checks:
        reserved = check_reserved(args.def_file, units, read_technology(args.lef), args.kit_tracks,
                                  args.reserved_layer, args.reserved_period)
        shapes = reserved["shapes"]
        print(f"Reserved tracks: every {reserved['period']}th {reserved['layer']} track from "
              f"{reserved['first_um']:.3f} um at {reserved['step_um']:.3f} um, {reserved['reserved_tracks']} tracks")
        print(f"  {shapes.get('wire', 0)} wires, {shapes.get('via', 0)} vias, {shapes.get('patch', 0)} patches "
              f"and {shapes.get('pin', 0)} pins of signal and clock nets on {reserved['layer']}")
        print(f"  {shapes.get('supply wire', 0)} wires, {shapes.get('supply via', 0)} vias, "
              f"{shapes.get('supply rect', 0)} rectangles and {shapes.get('supply pin', 0)} pins "
              f"of supply nets on {reserved['layer']}")
        print(f"  {reserved['grid_tracks_on_reserved']} routing grid tracks on reserved positions")
        print(f"  {len(reserved['violations'])} shapes on reserved tracks")
        for item in reserved["violations"][:20]:
            print(f"  {item['net']} {item['kind']} at {item['rect_um']} on the track at {item['track_um']:.3f} um")
        if reserved["routed_points"] == 0:
            print("  no routed wires: the layout is not routed, so the reserved tracks are unchecked")
        result["reserved"] = reserved
        failed |= bool(reserved["violations"] or reserved["routed_points"] == 0)

    if args.json:
        with open(args.json, "w") as sink:
            json.dump(result, sink, indent=1)

    print("RULES FAIL" if failed else "RULES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
