import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SCALE = 1.25                            # 1.25 times the peak workload
SUPPLY_V = 1.2
CLOCK_HZ = 100e6
DERATING = 0.60                         # share of the LEF limit for 125 C and 20 years
BUCKET_UM = 10.0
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
            current = {"name": fields[1], "type": None, "width": None, "limit": None}
        elif current is not None and fields[0] == "END" and fields[1:] == [current["name"]]:
            if current["type"] in ("ROUTING", "CUT"):
                layers.append(current)
            current = None
        elif current is not None and fields[0] == "TYPE":
            current["type"] = fields[1]
        elif current is not None and fields[0] == "WIDTH" and len(fields) == 2:
            current["width"] = float(fields[1])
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
        self.trunk = {}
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
                elif fields[0] == "trunk":
                    self.trunk[fields[1]] = {"rule": fields[2], "loads": [], "segments": [], "vias": []}
                elif fields[0] == "load":
                    self.trunk[fields[1]]["loads"].append((fields[2], float(fields[3])))
                elif fields[0] == "segment":
                    self.trunk[fields[1]]["segments"].append((fields[2], *(int(value) for value in fields[3:8])))
                elif fields[0] == "via":
                    self.trunk[fields[1]]["vias"].append((fields[2], fields[3], int(fields[4]), float(fields[5]),
                                                          int(fields[6]), int(fields[7])))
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
    names.update({re.sub(r"([\[\]/.])", r"\\\1", name): name for name in nets})
    for index, name in re.findall(r"^(\*\d+) (\S+)$", text, re.M):
        if name in names:
            names[index] = names[name]
    caps = {}
    for name, total in re.findall(r"^\*D_NET (\S+) ([0-9.eE+-]+)", text, re.M):
        if name in names:
            caps[names[name]] = float(total) * scale
    return caps


def check_trunk(shapes, spef, layers, problems):
    """Every wire and via of a trunk net is held to the net's whole switched charge, an upper bound."""
    limits = {layer["name"]: layer for layer in layers}
    units = shapes.units
    worst = {}
    if not shapes.trunk:
        problems.add("trunks not found", "no net from the clock pad")
        return worst
    caps = spef_caps(spef, list(shapes.trunk))
    print(f"{'trunk net':<22} {'rule':<12} {'wire pF':>8} {'pins pF':>8} {'uA':>7}")
    for net, trunk in shapes.trunk.items():
        if net not in caps:
            problems.add("trunk nets without parasitics", net)
            continue
        pins = sum(cap for _, cap in trunk["loads"])
        amperes = SCALE * (caps[net] + pins) * 1e-12 * SUPPLY_V * CLOCK_HZ
        print(f"{net:<22} {trunk['rule']:<12} {caps[net]:>8.4f} {pins:>8.4f} {amperes * 1e6:>7.1f}")
        if not trunk["segments"]:
            problems.add("trunk nets without routing", net)

        def judge(layer, ratio, where):
            entry = worst.setdefault(layer, {"count": 0, "ratio": -1.0})
            entry["count"] += 1
            if ratio > entry["ratio"]:
                entry.update(ratio=ratio, amperes=amperes, where=f"{net} {where}")

        for layer, width, x0, y0, x1, y1 in trunk["segments"]:
            if layer not in limits or limits[layer]["limit"] is None:
                problems.add("trunk segments on a layer without a limit", f"{net} {layer}")
                continue
            allowed = DERATING * limits[layer]["limit"] * 1e-3 * width / units
            judge(layer, amperes / allowed, f"({x0 / units:.2f}, {y0 / units:.2f}), {width / units:.2f} um wide")
        for cut, name, cuts, area, x, y in trunk["vias"]:
            if cut not in limits or limits[cut]["limit"] is None or area <= 0:
                problems.add("trunk vias without a limit or cut", f"{net} {name}")
                continue
            allowed = DERATING * limits[cut]["limit"] * 1e-3 * area / units / units
            judge(cut, amperes / allowed, f"{name} at ({x / units:.2f}, {y / units:.2f}), {cuts} cuts")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--currents", nargs="+", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--spef", required=True)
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

    worst = check_grid(current_files, arguments.nets, shapes, layers, problems)
    print_worst(f"grid of {' and '.join(arguments.nets)} at {SCALE} times the current files, against "
                f"{DERATING:.0%} of the LEF limit", worst, layers)

    try:
        trunk = check_trunk(shapes, arguments.spef, layers, problems)
    except (OSError, ValueError) as error:
        problems.add("unread parasitics", str(error))
        trunk = {}
    print_worst(f"core clock trunk at {SCALE} times its average current C x {SUPPLY_V} V x {CLOCK_HZ / 1e6:g} MHz",
                trunk, layers)

    count = problems.report()
    ratio = max((entry["ratio"] for entry in list(worst.values()) + list(trunk.values())), default=float("nan"))
    print(f"FIGURE em_ratio_max {ratio:.3f}")
    passed = not count and bool(worst) and bool(trunk) and ratio <= 1.0
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} electromigration: worst ratio {ratio:.3f} of {DERATING:.0%} of the LEF limit"
          + (f", {count} items that cannot be judged" if count else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
