import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SCALE = 1.25                            # 1.25 times the peak workload
SUPPLY_V = 1.2
DERATING = 0.60                         # share of the LEF limit for 125 C and 20 years
BUCKET_UM = 10.0
LIMITS = {"trunk": {"grid": 1.0, "trunk": 1.0}, "all": {"grid": 1.0, "trunk": 0.90, "branch": 1.0}}
TARGETS = {"trunk": 0.90, "branch": 1.0}  # cuts needed per via, for the via array stage
PARALLEL_UM = 5.0                       # two vias of one cut layer closing a loop within this much metal
VIA_COLUMNS = ["net", "cut_layer", "via", "cuts", "x", "y", "bottom", "top", "current_ua", "ratio", "trunk",
               "target", "cuts_needed"]
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
           "Node1 Y location", "Current"]


class Problems:
    def __init__(self):
        self.items = defaultdict(list)

    def add(self, kind, text):
        self.items[kind].append(text)

    def report(self):
        for kind, texts in self.items.items():
            print(f"error: {len(texts)} {kind}, first: {texts[0]}")
        return sum(len(texts) for texts in self.items.values())


# TECHNOLOGY LEF
def read_limits(lef_path, problems):
    """Routing and cut layers in stack order, each with its DC limit (mA/um or mA/um2) and width."""
    layers = []
    current = None
    for line in Path(lef_path).read_text().splitlines():
        fields = line.split("#")[0].replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "LAYER" and len(fields) == 2 and current is None:
            current = {"name": fields[1], "type": None, "width": None, "limit": None, "spacing": None}
        elif current is not None and fields[0] == "END" and fields[1:] == [current["name"]]:
            if current["type"] in ("ROUTING", "CUT"):
                layers.append(current)
            current = None
        elif current is not None and fields[0] == "TYPE":
            current["type"] = fields[1]
        elif current is not None and fields[0] == "WIDTH" and len(fields) == 2:
            current["width"] = float(fields[1])
        elif current is not None and fields[0] == "SPACING" and len(fields) == 2 and current["spacing"] is None:
            current["spacing"] = float(fields[1])
        elif current is not None and fields[0] == "DCCURRENTDENSITY":
            if fields[1:2] == ["AVERAGE"] and len(fields) == 3:
                current["limit"] = float(fields[2])
            else:
                problems.add("unread limits", f"{current['name']}: {line.strip()}")
    return layers


def cut_between(layers):
    """The cut layer between two adjacent routing layers, by their names."""
    cuts = {}
    for index in range(1, len(layers) - 1):
        below, cut, above = layers[index - 1:index + 2]
        if cut["type"] == "CUT" and below["type"] == above["type"] == "ROUTING":
            cuts[frozenset((below["name"], above["name"]))] = cut["name"]
    return cuts


# GEOMETRY
class Shapes:
    def __init__(self, path, problems):
        self.units = None
        self.rects = defaultdict(list)
        self.buckets = defaultdict(lambda: defaultdict(list))
        self.cuts = defaultdict(list)
        self.clocks = {}
        self.found = {}
        self.nets = {}
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split()
            try:
                if fields[0] == "units":
                    self.units = int(fields[1])
                elif fields[0] == "wire":
                    self.add_rect((fields[1], fields[2]), tuple(int(value) for value in fields[3:7]))
                elif fields[0] == "cut":
                    values = tuple(int(value) for value in fields[3:9])
                    self.cuts[(fields[1], fields[2])].append(values)
                elif fields[0] == "clock" and len(fields) == 3:
                    self.clocks[fields[1]] = float(fields[2])
                elif fields[0] == "found" and len(fields) == 3:
                    self.found[fields[1]] = int(fields[2])
                elif fields[0] == "net" and len(fields) == 5:
                    self.nets[fields[1]] = {"clocks": fields[2].split(","), "trunk": fields[3] == "1",
                                            "rule": fields[4], "driver": None, "loads": {}, "pins": [],
                                            "segments": [], "vias": []}
                elif fields[0] == "driver" and len(fields) == 3:
                    self.nets[fields[1]]["driver"] = fields[2]
                elif fields[0] == "load" and len(fields) == 4:
                    self.nets[fields[1]]["loads"][fields[2]] = float(fields[3])
                elif fields[0] == "pin" and len(fields) == 8:
                    self.nets[fields[1]]["pins"].append((fields[2], fields[3], *(int(value) for value in fields[4:8])))
                elif fields[0] == "segment" and len(fields) == 8:
                    self.nets[fields[1]]["segments"].append((fields[2], *(int(value) for value in fields[3:8])))
                elif fields[0] == "via" and len(fields) == 10:
                    self.nets[fields[1]]["vias"].append((fields[2], fields[3], int(fields[4]), float(fields[5]),
                                                         int(fields[6]), int(fields[7]), fields[8], fields[9]))
                else:
                    raise ValueError(fields[0])
            except (IndexError, ValueError):
                problems.add("unread shape lines", f"{path}:{number}")
        if not self.units:
            raise ValueError(f"{path} gives no database units")
        self.size = round(BUCKET_UM * self.units)

    def add_rect(self, key, rect):
        index = len(self.rects[key])
        self.rects[key].append(rect)
        size = round(BUCKET_UM * self.units) if self.units else 40000
        for column in range(rect[0] // size, rect[2] // size + 1):
            for row in range(rect[1] // size, rect[3] // size + 1):
                self.buckets[key][(column, row)].append(index)

    def near(self, key, x0, y0, x1, y1):
        found = set()
        buckets = self.buckets[key]
        for column in range(x0 // self.size, x1 // self.size + 1):
            for row in range(y0 // self.size, y1 // self.size + 1):
                found.update(buckets.get((column, row), ()))
        rects = self.rects[key]
        return [rects[index] for index in found
                if rects[index][0] <= x1 and rects[index][2] >= x0 and rects[index][1] <= y1 and rects[index][3] >= y0]

    def extent(self, key, x, y, across):
        """Width of the merged metal through (x, y), measured along axis across (1 for y, 0 for x)."""
        point = (x, y)
        low = high = point[across]
        touched = False
        while True:
            if across == 1:
                candidates = self.near(key, x, low, x, high)
            else:
                candidates = self.near(key, low, y, high, y)
            new_low = min([rect[across] for rect in candidates], default=low)
            new_high = max([rect[across + 2] for rect in candidates], default=high)
            touched = touched or bool(candidates)
            if (new_low, new_high) == (low, high):
                break
            low, high = new_low, new_high
        return (high - low) if touched else None


def wire_width(shapes, key, start, end):
    """The narrowest cross-section of merged metal along a segment, in database units."""
    dx, dy = abs(end[0] - start[0]), abs(end[1] - start[1])
    directions = [1] if dx > dy else [0] if dy > dx else [0, 1]
    narrowest = None
    for fraction in (0.2, 0.5, 0.8):
        x = round(start[0] + fraction * (end[0] - start[0]))
        y = round(start[1] + fraction * (end[1] - start[1]))
        for across in directions:
            width = shapes.extent(key, x, y, across)
            if width is None:
                return None
            narrowest = width if narrowest is None else min(narrowest, width)
    return narrowest


# CURRENT FILES
def read_currents(path, problems):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if not set(COLUMNS) <= set(header):
            problems.add("current files without the expected columns", f"{path}: {header}")
            return rows
        columns = [header.index(name) for name in COLUMNS]
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(header):
                    raise ValueError
                layer0, x0, y0, layer1, x1, y1, amperes = (row[column] for column in columns)
                amperes = float(amperes)
                if not math.isfinite(amperes):
                    raise ValueError
                rows.append((layer0, float(x0), float(y0), layer1, float(x1), float(y1), abs(amperes)))
            except ValueError:
                problems.add("unread current lines", f"{path}:{number}: {','.join(row)[:80]}")
    if not rows:
        problems.add("empty current files", str(path))
    return rows


def via_arrays(shapes, net, cut_layer):
    """The cuts of each via, as its box around all cuts and its cut area in um2."""
    units = shapes.units
    arrays = {}
    for x, y, x0, y0, x1, y1 in shapes.cuts[(net, cut_layer)]:
        box, area = arrays.get((x, y), ((x0, y0, x1, y1), 0.0))
        box = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
        arrays[(x, y)] = (box, area + (x1 - x0) * (y1 - y0) / units / units)
    return list(arrays.values())


def assign_rows(shapes, arrays, rows):
    """The via array that carries each row of the solver, by row index, or None."""
    # The solver gives each cut of an array its own connection and then merges nearby nodes, so the rows of
    # one array land anywhere on it or beside it. The cuts of an array lie in parallel between the same two
    # landings, so every row goes to the array nearest its node, and the array is judged on all its rows.
    units = shapes.units
    size = round(BUCKET_UM * units)
    buckets = defaultdict(list)
    for index, (box, _) in enumerate(arrays):
        for column in range(box[0] // size, box[2] // size + 1):
            for row in range(box[1] // size, box[3] // size + 1):
                buckets[(column, row)].append(index)

    def distance(point, box):
        dx = max(box[0] - point[0], 0, point[0] - box[2])
        dy = max(box[1] - point[1], 0, point[1] - box[3])
        return math.hypot(dx, dy)

    owners = []
    for start, _ in rows:
        candidates = set()
        for column in (-1, 0, 1):
            for row in (-1, 0, 1):
                candidates.update(buckets.get((start[0] // size + column, start[1] // size + row), ()))
        if not candidates:
            owners.append(None)
            continue
        owners.append(min(candidates, key=lambda index: distance(start, arrays[index][0])))
    return owners


def check_grid(current_files, nets, shapes, layers, problems):
    limits = {layer["name"]: layer for layer in layers}
    cuts = cut_between(layers)
    worst = {}

    def judge(net, layer, ratio, amperes, where):
        entry = worst.setdefault(layer, {"count": 0, "ratio": -1.0})
        entry["count"] += 1
        if ratio > entry["ratio"]:
            entry.update(ratio=ratio, amperes=amperes, where=f"{net} {where}")

    for net in nets:
        path = current_files.get(net)
        if path is None:
            problems.add("missing current files", f"{net}.current.csv")
            continue
        rows = read_currents(path, problems)
        via_rows = defaultdict(list)
        units = shapes.units
        for layer0, x0, y0, layer1, x1, y1, amperes in rows:
            start = (round(x0 * units), round(y0 * units))
            end = (round(x1 * units), round(y1 * units))
            scaled = SCALE * amperes
            if layer0 == layer1:
                layer = limits.get(layer0)
                if layer is None or layer["type"] != "ROUTING" or layer["limit"] is None:
                    problems.add("segments on a layer without a limit", f"{net} {layer0}")
                    continue
                width = wire_width(shapes, (net, layer0), start, end)
                if width is None:
                    problems.add("segments on no shape", f"{net} {layer0} ({x0}, {y0}) to ({x1}, {y1})")
                    continue
                allowed = DERATING * layer["limit"] * 1e-3 * width / units
                judge(net, layer0, scaled / allowed, scaled, f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), "
                      f"{width / units:.2f} um wide")
            else:
                cut = cuts.get(frozenset((layer0, layer1)))
                if cut is None or limits[cut]["limit"] is None:
                    problems.add("vias on a layer without a limit", f"{net} {layer0} to {layer1}")
                    continue
                via_rows[cut].append((start, end, scaled, (x0, y0)))

        # VIAS
        for cut, entries in via_rows.items():
            arrays = via_arrays(shapes, net, cut)
            owners = assign_rows(shapes, arrays, [(start, end) for start, end, *_ in entries])
            carried = defaultdict(float)
            for owner, (start, end, scaled, (x, y)) in zip(owners, entries):
                if owner is None:
                    problems.add("vias with no cut", f"{net} {cut} ({x}, {y})")
                    continue
                carried[owner] += abs(scaled)
            for owner, scaled in carried.items():
                box, area = arrays[owner]
                allowed = DERATING * limits[cut]["limit"] * 1e-3 * area
                x = (box[0] + box[2]) / 2 / units
                y = (box[1] + box[3]) / 2 / units
                judge(net, cut, scaled / allowed, scaled, f"({x:.2f}, {y:.2f}), {area:.3f} um2 of cut")
    return worst


def print_worst(title, worst, layers):
    print(title)
    print(f"{'layer':<10} {'items':>8} {'limit':>12} {'worst uA':>10} {'ratio':>7}  where")
    for layer in layers:
        entry = worst.get(layer["name"])
        if entry is None:
            continue
        unit = "mA/um" if layer["type"] == "ROUTING" else "mA/um2"
        print(f"{layer['name']:<10} {entry['count']:>8} {layer['limit']:>5g} {unit:<6} {entry['amperes'] * 1e6:>10.2f} "
              f"{entry['ratio']:>7.3f}  {entry['where']}")


# CLOCK TRUNK
def spef_caps(path, nets):
    """Total wire capacitance in pF of each named net."""
    text = Path(path).read_text()
    unit = re.search(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(PF|FF)", text, re.M)
    if not unit:
        raise ValueError(f"{path} gives no capacitance unit")
    scale = float(unit.group(1)) * (1.0 if unit.group(2) == "PF" else 1e-3)
    names = {name: name for name in nets}
    names.update({re.sub(r"([\[\]/.])", r"\\\1", name.replace("\\", "")): name for name in nets})
    for index, name in re.findall(r"^(\*\d+) (\S+)$", text, re.M):
        if name in names:
            names[index] = names[name]
    caps = {}
    for name, total in re.findall(r"^\*D_NET (\S+) ([0-9.eE+-]+)", text, re.M):
        if name in names:
            caps[names[name]] = float(total) * scale
    return caps


class Nodes:
    """Points of one net that are joined by metal without length, such as the shapes of one pin."""

    def __init__(self):
        self.parent = {}

    def find(self, key):
        root = key
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while key != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def on_segment(segment, x, y):
    """The point of a segment's centre line under (x, y), if (x, y) lies on its drawn metal."""
    _, width, x0, y0, x1, y1 = segment
    half = width / 2
    if x0 == x1 and abs(x - x0) <= half and min(y0, y1) - half <= y <= max(y0, y1) + half:
        return (x0, min(max(y, min(y0, y1)), max(y0, y1)))
    if y0 == y1 and abs(y - y0) <= half and min(x0, x1) - half <= x <= max(x0, x1) + half:
        return (min(max(x, min(x0, x1)), max(x0, x1)), y0)
    return None


def net_tree(name, net, units, problems):
    """The routed wire of a net as a tree from its driver pin, with every segment and via as an edge."""
    nodes = Nodes()
    points = defaultdict(set)
    segments = []
    for segment in net["segments"]:
        layer, width, x0, y0, x1, y1 = segment
        if (x0, y0) == (x1, y1):
            continue
        if x0 != x1 and y0 != y1:
            problems.add("diagonal clock segments", f"{name} {layer} ({x0}, {y0}) to ({x1}, {y1})")
            continue
        segments.append(segment)
        points[layer].update({(x0, y0), (x1, y1)})
    for _, _, _, _, x, y, bottom, top in net["vias"]:
        points[bottom].add((x, y))
        points[top].add((x, y))
    by_layer = defaultdict(list)
    for segment in segments:
        by_layer[segment[0]].append(segment)

    # PINS
    # A pin is one conductor, so every point of the wire on its shapes joins it. A wire that crosses a pin
    # without a point on it is joined in the middle of its crossing.
    shapes = defaultdict(list)
    for pin, layer, x0, y0, x1, y1 in net["pins"]:
        shapes[pin].append((layer, x0, y0, x1, y1))
    for pin, boxes in shapes.items():
        inside = [(layer, point) for layer, x0, y0, x1, y1 in boxes for point in points[layer]
                  if x0 <= point[0] <= x1 and y0 <= point[1] <= y1]
        for layer, x0, y0, x1, y1 in boxes:
            for _, width, start_x, start_y, end_x, end_y in by_layer[layer]:
                if inside:
                    break
                half = width / 2
                low = (max(min(start_x, end_x), x0), max(min(start_y, end_y), y0))
                high = (min(max(start_x, end_x), x1), min(max(start_y, end_y), y1))
                if start_x == end_x and x0 - half <= start_x <= x1 + half and low[1] <= high[1]:
                    inside.append((layer, (start_x, (low[1] + high[1]) // 2)))
                elif start_y == end_y and y0 - half <= start_y <= y1 + half and low[0] <= high[0]:
                    inside.append((layer, ((low[0] + high[0]) // 2, start_y)))
                points[layer].update(point for _, point in inside)
        for layer, point in inside:
            nodes.join(("pin", pin), (layer, *point))

    # SEGMENTS
    # Segments are cut wherever another point of the wire lies on them, and pieces drawn twice count once.
    edges = {}
    for segment in segments:
        layer, width, x0, y0, x1, y1 = segment
        stops = {(x0, y0), (x1, y1)}
        for point in points[layer]:
            centre = on_segment(segment, *point)
            if centre is not None:
                stops.add(centre)
                if centre != point:
                    nodes.join((layer, *centre), (layer, *point))
        stops = sorted(stops)
        for start, end in zip(stops, stops[1:]):
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            edges[("segment", layer, start, end)] = {"kind": "segment", "layer": layer, "width": width,
                                                     "length": length, "ends": ((layer, *start), (layer, *end)),
                                                     "where": (start, end)}
    for index, (cut, via_name, cuts, area, x, y, bottom, top) in enumerate(net["vias"]):
        edges[("via", index)] = {"kind": "via", "layer": cut, "name": via_name, "cuts": cuts, "area": area,
                                 "length": 0, "ends": ((bottom, x, y), (top, x, y)), "where": (x, y),
                                 "bottom": bottom, "top": top}

    # TREE
    adjacent = defaultdict(list)
    for key, edge in edges.items():
        edge["nodes"] = tuple(nodes.find(end) for end in edge["ends"])
        adjacent[edge["nodes"][0]].append(key)
        adjacent[edge["nodes"][1]].append(key)
    root = nodes.find(("pin", net["driver"]))
    if root not in adjacent:
        problems.add("clock drivers that no wire reaches", f"{name} {net['driver']}")
        return None
    parent = {root: None}
    vias_above = {root: 0}
    order = [root]
    for node in order:
        for key in adjacent[node]:
            edge = edges[key]
            first, second = edge["nodes"]
            other = second if first == node else first
            if other not in parent:
                parent[other] = key
                vias_above[other] = vias_above[node] + (edge["kind"] == "via")
                edge["child"] = other
                edge["first"] = edge["kind"] == "via" and vias_above[node] == 0
                order.append(other)
    unreached = [key for key, edge in edges.items() if edge["nodes"][0] not in parent]
    if unreached:
        problems.add("clock wire pieces apart from their driver", f"{name}: {len(unreached)} pieces")
    for pin in net["loads"]:
        if nodes.find(("pin", pin)) not in parent:
            problems.add("clock loads that no wire reaches", f"{name} {pin}")

    # DOWNSTREAM LOAD
    capacitance = defaultdict(float)
    for pin, value in net["loads"].items():
        capacitance[nodes.find(("pin", pin))] += value
    length = defaultdict(float)
    for node in reversed(order):
        key = parent[node]
        if key is not None:
            edge = edges[key]
            above = edge["nodes"][0] if edge["nodes"][1] == node else edge["nodes"][1]
            capacitance[above] += capacitance[node]
            length[above] += length[node] + edge["length"]
    for edge in edges.values():
        if "child" in edge:
            edge["pins"] = capacitance[edge["child"]]
            edge["below"] = length[edge["child"]] + edge["length"]
        elif edge["nodes"][0] == edge["nodes"][1] and edge["nodes"][0] in parent:
            edge["pins"] = capacitance[edge["nodes"][0]]
            edge["below"] = length[edge["nodes"][0]] + edge["length"]

    # LOOPS
    # Two vias of one cut layer that close a loop through a little metal are separate vias on the same two
    # wires. Each is held to the current of the pair, since the split between them is not solved.
    def path_up(node, stop):
        keys = []
        while node != stop:
            keys.append(parent[node])
            edge = edges[parent[node]]
            node = edge["nodes"][0] if edge["nodes"][1] == node else edge["nodes"][1]
        return keys

    parallel = []
    for key, edge in edges.items():
        first, second = edge["nodes"]
        if "child" in edge or first == second or first not in parent:
            continue
        ancestors = {}
        node = first
        while True:
            ancestors[node] = True
            if parent[node] is None:
                break
            step = edges[parent[node]]
            node = step["nodes"][0] if step["nodes"][1] == node else step["nodes"][1]
        common = second
        while common not in ancestors:
            step = edges[parent[common]]
            common = step["nodes"][0] if step["nodes"][1] == common else step["nodes"][1]
        loop = [key] + path_up(first, common) + path_up(second, common)
        vias = [edges[item] for item in loop if edges[item]["kind"] == "via"]
        metal = sum(edges[item]["length"] for item in loop)
        if len(vias) == 2 and vias[0]["layer"] == vias[1]["layer"] and metal <= PARALLEL_UM * units:
            parallel.append(loop)
        else:
            problems.add("loops in clock wires", f"{name} {edge['layer']} at {edge['where']}")
    for loop in parallel:
        tree = [edges[item] for item in loop if "pins" in edges[item]]
        pins = max(edge["pins"] for edge in tree)
        below = max(edge["below"] for edge in tree)
        for item in loop:
            edges[item]["pins"] = max(edges[item].get("pins", 0.0), pins)
            edges[item]["below"] = max(edges[item].get("below", 0.0), below)
    total = sum(edge["length"] for edge in edges.values())
    return {"root": root, "edges": [edge for edge in edges.values() if "pins" in edge], "length": total}


def check_clocks(shapes, spef, layers, problems):
    """Every segment and via of every clock net, held to the switched charge downstream of it."""
    limits = {layer["name"]: layer for layer in layers}
    units = shapes.units
    items = []
    if not shapes.nets:
        problems.add("clock nets not found", "no net from a clock source")
        return items
    for clock, period in shapes.clocks.items():
        if period <= 0:
            problems.add("clocks without a period", clock)
        print(f"clock {clock}: {1e3 / period if period > 0 else float('nan'):g} MHz, "
              f"{shapes.found.get(clock, 0)} nets from its source")
    caps = spef_caps(spef, list(shapes.nets))

    print(f"{'trunk net':<22} {'rule':<12} {'wire pF':>8} {'pins pF':>8} {'uA':>7}")
    idle = []
    for name, net in shapes.nets.items():
        if not net["loads"] and not net["segments"] and not net["vias"]:
            idle.append(name)
            continue
        if name not in caps:
            problems.add("clock nets without parasitics", name)
            continue
        periods = [shapes.clocks.get(clock, 0.0) for clock in net["clocks"]]
        if not periods or min(periods) <= 0:
            problems.add("clock nets without a clock period", name)
            continue
        hertz = 1e9 / min(periods)
        pins = sum(net["loads"].values())
        amperes = SCALE * (caps[name] + pins) * 1e-12 * SUPPLY_V * hertz
        if net["trunk"]:
            print(f"{name:<22} {net['rule']:<12} {caps[name]:>8.4f} {pins:>8.4f} {amperes * 1e6:>7.1f}")
        if not net["segments"] and not net["vias"]:
            problems.add("clock nets without routing", name)
            continue
        if net["driver"] is None:
            problems.add("clock nets without a driver", name)
            continue
        tree = net_tree(name, net, units, problems)
        if tree is None:
            continue
        for edge in tree["edges"]:
            share = edge["below"] / tree["length"] if tree["length"] else 1.0
            current = SCALE * (edge["pins"] + caps[name] * share) * 1e-12 * SUPPLY_V * hertz
            layer = limits.get(edge["layer"])
            if layer is None or layer["limit"] is None:
                problems.add("clock shapes on a layer without a limit", f"{name} {edge['layer']}")
                continue
            item = {"net": name, "trunk": net["trunk"], "kind": edge["kind"], "layer": edge["layer"],
                    "amperes": current}
            if edge["kind"] == "segment":
                allowed = DERATING * layer["limit"] * 1e-3 * edge["width"] / units
                (x0, y0), (x1, y1) = edge["where"]
                item["where"] = f"({x0 / units:.2f}, {y0 / units:.2f}) to ({x1 / units:.2f}, {y1 / units:.2f})"
            else:
                if edge["area"] <= 0:
                    problems.add("clock vias without a cut", f"{name} {edge['name']}")
                    continue
                allowed = DERATING * layer["limit"] * 1e-3 * edge["area"] / units / units
                x, y = edge["where"]
                item.update(name=edge["name"], cuts=edge["cuts"], x=x, y=y, bottom=edge["bottom"], top=edge["top"],
                            per_cut=allowed / edge["cuts"], first=edge.get("first", False),
                            where=f"{edge['name']} at ({x / units:.2f}, {y / units:.2f}), {edge['cuts']} cuts")
            item["ratio"] = current / allowed
            items.append(item)
    if idle:
        print(f"clock nets with neither loads nor wire: {len(idle)}, first {idle[0]}")
    return items


def worst_by_layer(items):
    worst = {}
    for item in items:
        entry = worst.setdefault(item["layer"], {"count": 0, "ratio": -1.0})
        entry["count"] += 1
        if item["ratio"] > entry["ratio"]:
            entry.update(ratio=item["ratio"], amperes=item["amperes"], where=f"{item['net']} {item['where']}")
    return worst


def print_nets(items, layers):
    """The worst via and segment of each branch net, worst net first."""
    nets = {}
    for item in items:
        entry = nets.setdefault(item["net"], {"via": None, "segment": None})
        if entry[item["kind"]] is None or item["ratio"] > entry[item["kind"]]["ratio"]:
            entry[item["kind"]] = item
    print(f"{'branch net':<40} {'via':>7} {'uA':>7}  {'where':<44} {'segment':>7}  {'layer':<8}")
    for name, entry in sorted(nets.items(), key=lambda pair: -max(item["ratio"] for item in pair[1].values() if item)):
        via, segment = entry["via"], entry["segment"]
        print(f"{name:<40} {via['ratio'] if via else 0:>7.3f} {via['amperes'] * 1e6 if via else 0:>7.2f}  "
              f"{via['where'] if via else '':<44} {segment['ratio'] if segment else 0:>7.3f}  "
              f"{segment['layer'] if segment else '':<8}")
    lowest = next(index for index, layer in enumerate(layers) if layer["type"] == "ROUTING")
    pin_cut = layers[lowest + 1]["name"]
    first_vias = defaultdict(float)
    for item in items:
        if item["kind"] == "via" and item["first"] and item["layer"] == pin_cut:
            first_vias[item["net"]] = max(first_vias[item["net"]], item["ratio"])
    worst_vias = [entry["via"] for entry in nets.values() if entry["via"]]
    at_driver = sum(1 for via in worst_vias if first_vias[via["net"]] >= via["ratio"] * 0.999)
    print(f"worst via equalled by the first {pin_cut} from the driver: {at_driver} of {len(worst_vias)} "
          f"branch nets")


def cuts_needed(item):
    target = TARGETS["trunk" if item["trunk"] else "branch"]
    return target, max(1, math.ceil(item["amperes"] / (item["per_cut"] * target) - 1e-9))


def write_vias(path, items):
    with open(path, "w") as stream:
        stream.write("\t".join(VIA_COLUMNS) + "\n")
        for item in items:
            if item["kind"] != "via":
                continue
            target, needed = cuts_needed(item)
            stream.write("\t".join(str(value) for value in (
                item["net"], item["layer"], item["name"], item["cuts"], item["x"], item["y"], item["bottom"],
                item["top"], f"{item['amperes'] * 1e6:.3f}", f"{item['ratio']:.4f}",
                "yes" if item["trunk"] else "no", f"{target:.2f}", needed)) + "\n")


def write_split_copies(shapes_path, items, layers, directory):
    """Two copies of the shapes: the worst trunk via as an array, and as separate one-cut vias."""
    limits = {layer["name"]: layer for layer in layers}
    vias = [item for item in items if item["kind"] == "via" and item["trunk"]]
    arrays = [item for item in vias if item["cuts"] > 1]
    worst = max(arrays or vias, key=lambda item: item["ratio"])
    cuts = max(2, worst["cuts"])
    spacing = limits[worst["layer"]]["spacing"]
    lines = Path(shapes_path).read_text().splitlines()
    match = f"via {worst['net']} {worst['layer']} {worst['name']} "
    found = [index for index, line in enumerate(lines)
             if line.startswith(match) and line.split()[6:8] == [str(worst["x"]), str(worst["y"])]]
    if len(found) != 1 or spacing is None:
        raise ValueError(f"the worst trunk via of {worst['net']} is not found once in {shapes_path}")
    fields = lines[found[0]].split()
    units = int(lines[0].split()[1])
    one_cut = float(fields[5]) / int(fields[4])
    pitch = round(math.sqrt(one_cut) + spacing * units)
    array = fields[:3] + [f"{fields[3]}_array", str(cuts), str(one_cut * cuts)] + fields[6:]
    separate = []
    for index in range(cuts):
        separate.append(" ".join(fields[:3] + [f"{fields[3]}_single", "1", str(one_cut),
                                               str(worst["x"] + index * pitch), fields[7]] + fields[8:]))
    for layer in fields[8:10]:
        separate.append(f"segment {worst['net']} {layer} {round(limits[layer]['width'] * units)} {worst['x']} "
                        f"{worst['y']} {worst['x'] + (cuts - 1) * pitch} {worst['y']}")
    Path(directory).mkdir(parents=True, exist_ok=True)
    Path(directory, "array.txt").write_text("\n".join(lines[:found[0]] + [" ".join(array)] + lines[found[0] + 1:]) + "\n")
    Path(directory, "separate.txt").write_text("\n".join(lines[:found[0]] + separate + lines[found[0] + 1:]) + "\n")
    print(f"split via\t{worst['net']}\t{worst['layer']}\t{worst['x']}\t{worst['y']}\t{cuts}\t{pitch}\t"
          f"{worst['ratio']:.4f}\t{worst['cuts']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--currents", nargs="+", default=[])
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--judge", choices=sorted(LIMITS), default="trunk")
    parser.add_argument("--vias")
    parser.add_argument("--split-copies")
    parser.add_argument("--skip-grid", action="store_true")
    arguments = parser.parse_args()

    problems = Problems()
    layers = read_limits(arguments.lef, problems)
    try:
        shapes = Shapes(arguments.shapes, problems)
    except (OSError, ValueError) as error:
        print(f"FAIL electromigration: {error}")
        return 1

    current_files = {}
    for path in arguments.currents:
        match = re.match(r"(.+)\.current\.csv$", Path(path).name)
        if match and Path(path).is_file():
            current_files[match.group(1)] = path

    # GRID
    worst = {}
    if not arguments.skip_grid:
        worst = check_grid(current_files, arguments.nets, shapes, layers, problems)
        print_worst(f"grid of {' and '.join(arguments.nets)} at {SCALE} times the current files, against "
                    f"{DERATING:.0%} of the LEF limit", worst, layers)

    # CLOCK NETS
    try:
        items = check_clocks(shapes, arguments.spef, layers, problems)
    except (OSError, ValueError) as error:
        problems.add("unread parasitics", str(error))
        items = []
    trunk = [item for item in items if item["trunk"]]
    branch = [item for item in items if not item["trunk"]]
    print_worst(f"clock trunk at {SCALE} times the current of the capacitance downstream, C x {SUPPLY_V} V x f",
                worst_by_layer(trunk), layers)
    print_worst(f"other clock nets at {SCALE} times the current of the capacitance downstream",
                worst_by_layer(branch), layers)
    limits = LIMITS[arguments.judge]
    print_nets(branch, layers)
    if arguments.vias:
        write_vias(arguments.vias, items)
    if arguments.split_copies:
        write_split_copies(arguments.shapes, items, layers, arguments.split_copies)

    figures = {
        "grid": max((entry["ratio"] for entry in worst.values()), default=float("nan")),
        "trunk": max((item["ratio"] for item in trunk), default=float("nan")),
        "branch": max((item["ratio"] for item in branch), default=float("nan")),
    }
    if "branch" not in limits:
        for kind, limit in ((kind, limit) for kind in ("via", "segment") for limit in (1.0, TARGETS["trunk"])):
            count = sum(1 for item in branch if item["kind"] == kind and item["ratio"] > limit)
            print(f"not judged: {count} clock net {kind}s over {limit:.2f} (known weakness of a frozen layout)")
    count = problems.report()
    judged = [kind for kind in limits if not (kind == "grid" and arguments.skip_grid)]
    ratio = max(figures[kind] for kind in judged)
    print(f"FIGURE em_ratio_max {ratio:.3f}")
    print(f"FIGURE em_clock_trunk_ratio_max {figures['trunk']:.3f}")
    print(f"FIGURE em_clock_branch_ratio_max {figures['branch']:.3f}")
    over = [f"{kind} {figures[kind]:.3f} over {limits[kind]:.2f}" for kind in judged
            if not figures[kind] <= limits[kind]]
    passed = not count and not over and bool(trunk) and bool(branch)
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} electromigration: worst ratio {ratio:.3f} of {DERATING:.0%} of the LEF limit"
          + (f", {', '.join(over)}" if over else "") + (f", {count} items that cannot be judged" if count else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
