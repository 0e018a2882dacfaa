import argparse
import csv
import math
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

BUCKET = 4000                            # spatial index cell, database units
HOT_BUCKET = 5000                        # shapes are kept only in these cells around the clock vias
FILLER_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
TABLE_COLUMNS = ["net", "cut_layer", "via", "cuts", "x", "y", "bottom_layer", "top_layer", "current_ua",
                 "ratio", "trunk", "cuts_needed", "target"]
TABLE_ALIASES = {"cut": "cut_layer", "layer": "cut_layer", "via_name": "via", "name": "via",
                 "bottom": "bottom_layer", "top": "top_layer", "current": "current_ua", "ua": "current_ua",
                 "current_a": "current_ua", "is_trunk": "trunk", "needed": "cuts_needed", "cutsneeded": "cuts_needed"}


def fail(text):
    print(f"FAIL clock vias: {text}")
    sys.exit(1)


def dbu(value):
    return int(round(float(value) * 1000))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return math.hypot(dx, dy)


def run_length(a, b):
    """Parallel run of two separate rectangles, or 0 where they only face each other diagonally."""
    x_run = min(a[2], b[2]) - max(a[0], b[0])
    y_run = min(a[3], b[3]) - max(a[1], b[1])
    return max(x_run, y_run, 0)


def between(a, b):
    """The space between two separate rectangles, across their common run or at their nearest corners."""
    xs = sorted((a[0], a[2], b[0], b[2]))
    ys = sorted((a[1], a[3], b[1], b[3]))
    return (xs[1], ys[1], xs[2], ys[2])


def min_side(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def covered(rect, shapes):
    """Area of rect left outside the union of shapes, on a grid of their edges."""
    xs = sorted({rect[0], rect[2]} | {min(max(s[i], rect[0]), rect[2]) for s in shapes for i in (0, 2)})
    ys = sorted({rect[1], rect[3]} | {min(max(s[i], rect[1]), rect[3]) for s in shapes for i in (1, 3)})
    outside = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cell = (x0, y0, x1, y1)
            if x1 > x0 and y1 > y0 and not any(s[0] <= x0 and s[2] >= x1 and s[1] <= y0 and s[3] >= y1
                                               for s in shapes):
                outside += area(cell)
    return outside


def union_area(rects):
    xs = sorted({r[i] for r in rects for i in (0, 2)})
    ys = sorted({r[i] for r in rects for i in (1, 3)})
    total = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(r[0] <= x0 and r[2] >= x1 and r[1] <= y0 and r[3] >= y1 for r in rects):
                total += (x1 - x0) * (y1 - y0)
    return total


# TECHNOLOGY AND CELL LEF
class Tech:
    def __init__(self, path):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.rules = {}
        lines = Path(path).read_text().splitlines()
        index = 0
        while index < len(lines):
            fields = lines[index].split("#")[0].replace(";", " ").split()
            index += 1
            if not fields:
                continue
            if fields[0] == "LAYER" and len(fields) == 2:
                index = self.read_layer(fields[1], lines, index)
            elif fields[0].upper() == "VIA" and len(fields) >= 2:
                index = self.read_via(fields[1], lines, index)
            elif fields[0].upper() == "VIARULE" and len(fields) >= 3 and fields[2] == "GENERATE":
                index = self.read_rule(fields[1], lines, index)
        self.routing = [name for name in self.order if self.layers[name]["type"] == "ROUTING"]
        self.cut_between = {}
        for position, name in enumerate(self.order):
            if self.layers[name]["type"] == "CUT" and 0 < position < len(self.order) - 1:
                self.cut_between[name] = (self.order[position - 1], self.order[position + 1])

    def read_layer(self, name, lines, index):
        layer = {"type": None, "width": None, "spacing": None, "table": None, "area": 0, "cut_width": None}
        table = []
        while index < len(lines):
            text = lines[index].split("#")[0]
            fields = text.replace(";", " ").split()
            index += 1
            if not fields:
                continue
            if fields[0] == "END" and fields[1:] == [name]:
                break
            if fields[0] == "TYPE":
                layer["type"] = fields[1]
            elif fields[0] == "WIDTH" and len(fields) == 2:
                layer["width"] = dbu(fields[1])
            elif fields[0] == "SPACING" and len(fields) == 2:
                layer["spacing"] = dbu(fields[1])
            elif fields[0] == "AREA":
                layer["area"] = float(fields[1]) * 1e6
            elif fields[0] in ("SPACINGTABLE", "PARALLELRUNLENGTH", "WIDTH") or table:
                table.append(text)
                if ";" in text:
                    numbers = " ".join(table).replace(";", " ").split()
                    if numbers[0] == "SPACINGTABLE":
                        layer["table"] = self.parse_table(numbers)
                    table = []
        if layer["type"] == "ROUTING" and layer["table"] is None and layer["spacing"] is not None:
            layer["table"] = ([0], [0], [[layer["spacing"]]])
        self.layers[name] = layer
        self.order.append(name)
        return index

    @staticmethod
    def parse_table(numbers):
        runs = []
        position = numbers.index("PARALLELRUNLENGTH") + 1
        while numbers[position] != "WIDTH":
            runs.append(dbu(numbers[position]))
            position += 1
        widths, values = [], []
        while position < len(numbers) and numbers[position] == "WIDTH":
            widths.append(dbu(numbers[position + 1]))
            values.append([dbu(value) for value in numbers[position + 2:position + 2 + len(runs)]])
            position += 2 + len(runs)
        return widths, runs, values

    def read_via(self, name, lines, index):
        rects = []
        layer = None
        while index < len(lines):
            fields = lines[index].split("#")[0].replace(";", " ").split()
            index += 1
            if not fields:
                continue
            if fields[0] == "END" and fields[1:2] == [name]:
                break
            if fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT":
                x0, y0, x1, y1 = (dbu(value) for value in fields[1:5])
                rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        self.vias[name] = rects
        return index

    def read_rule(self, name, lines, index):
        rule = {"layers": [], "enclosure": {}, "cut": None, "pitch": None}
        layer = None
        while index < len(lines):
            fields = lines[index].split("#")[0].replace(";", " ").split()
            index += 1
            if not fields:
                continue
            if fields[0] == "END" and fields[1:2] == [name]:
                break
            if fields[0] == "LAYER":
                layer = fields[1]
                rule["layers"].append(layer)
            elif fields[0] == "ENCLOSURE":
                rule["enclosure"][layer] = (dbu(fields[1]), dbu(fields[2]))
            elif fields[0] == "RECT":
                x0, y0, x1, y1 = (dbu(value) for value in fields[1:5])
                rule["cut"] = (layer, x1 - x0, y1 - y0)
            elif fields[0] == "SPACING":
                rule["pitch"] = (dbu(fields[1]), dbu(fields[3]))
        self.rules[name] = rule
        return index

    def spacing(self, layer, width, run):
        widths, runs, values = self.layers[layer]["table"]
        row = 0
        for position, value in enumerate(widths):
            if width > value:
                row = position
        column = 0
        for position, value in enumerate(runs):
            if run > value:
                column = position
        return values[row][column]


class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.size = (0, 0)
        self.origin = (0, 0)
        self.pins = {}
        self.directions = {}
        self.uses = {}
        self.obs = []


def read_cells(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        in_obs = False
        for raw in Path(path).read_text(errors="replace").splitlines():
            fields = raw.split("#")[0].replace(";", " ").split()
            if not fields:
                continue
            key = fields[0]
            if key == "MACRO":
                macro = Macro(fields[1])
                macros[macro.name] = macro
                pin, in_obs = None, False
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None and not in_obs:
                macro.cls = " ".join(fields[1:])
            elif key == "SIZE":
                macro.size = (dbu(fields[1]), dbu(fields[3]))
            elif key == "ORIGIN":
                macro.origin = (dbu(fields[1]), dbu(fields[2]))
            elif key == "PIN":
                pin = fields[1]
                macro.pins.setdefault(pin, [])
            elif key == "DIRECTION" and pin:
                macro.directions[pin] = fields[1]
            elif key == "USE" and pin:
                macro.uses[pin] = fields[1]
            elif key == "OBS":
                in_obs, pin = True, None
            elif key == "LAYER":
                layer = fields[1]
            elif key == "RECT" and (pin or in_obs):
                values = fields[1:]
                if values[0] == "MASK":
                    values = values[2:]
                x0, y0, x1, y1 = (dbu(value) for value in values[:4])
                rect = (layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                (macro.obs if in_obs else macro.pins[pin]).append(rect)
            elif key == "END" and len(fields) == 2:
                if pin and fields[1] == pin:
                    pin = None
                elif macro and fields[1] == macro.name:
                    macro = None
            elif key == "END" and len(fields) == 1 and in_obs:
                in_obs = False
    return macros


def place(rect, origin, size, orient):
    """A macro rectangle in the layout, for a DEF placement point and orientation."""
    width, height = size
    corners = []
    for px, py in ((rect[0] + origin[0], rect[1] + origin[1]), (rect[2] + origin[0], rect[3] + origin[1])):
        if orient == "N":
            corners.append((px, py))
        elif orient == "S":
            corners.append((width - px, height - py))
        elif orient == "FN":
            corners.append((width - px, py))
        elif orient == "FS":
            corners.append((px, height - py))
        elif orient == "W":
            corners.append((height - py, px))
        elif orient == "E":
            corners.append((py, width - px))
        elif orient == "FW":
            corners.append((py, px))
        elif orient == "FE":
            corners.append((height - py, width - px))
        else:
            raise ValueError(orient)
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# DEF
class Component:
    def __init__(self, name, master, x, y, orient):
        self.name, self.master, self.x, self.y, self.orient = name, master, x, y, orient


class Net:
    def __init__(self, name, first):
        self.name = name
        self.first = first
        self.last = first
        self.pins = []
        self.use = None
        self.rule = None
        self.vias = []                   # (line, via name, x, y, layer of the statement)
        self.shapes = []                 # (layer, rect, via occurrence index or None)


POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


class Design:
    def __init__(self, path, tech, macros):
        self.path = path
        self.tech = tech
        self.macros = macros
        self.lines = Path(path).read_text().split("\n")
        self.sections = {}
        for number, line in enumerate(self.lines):
            for key in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                if line.startswith(key + " "):
                    self.sections[key] = [number, None]
                elif line.startswith("END " + key):
                    self.sections[key][1] = number
        for key in ("COMPONENTS", "SPECIALNETS", "NETS"):
            if key not in self.sections or self.sections[key][1] is None:
                fail(f"{path} has no {key} section")
        self.via_defs = {}
        self.rules = {}
        self.components = {}
        self.nets = {}
        self.read_vias()
        self.read_rules()
        self.read_components()
        self.read_net_headers()

    def section(self, key):
        if key not in self.sections:
            return []
        first, last = self.sections[key]
        return range(first + 1, last)

    def read_vias(self):
        text = " ".join(self.lines[number] for number in self.section("VIAS"))
        for entry in text.split(";"):
            fields = entry.split()
            if len(fields) < 2 or fields[0] != "-":
                continue
            name = fields[1]
            if "VIARULE" in fields:
                values = dict()
                position = 2
                while position < len(fields):
                    if fields[position] == "+":
                        key = fields[position + 1]
                        values[key] = []
                        position += 2
                        while position < len(fields) and fields[position] != "+":
                            values[key].append(fields[position])
                            position += 1
                    else:
                        position += 1
                self.via_defs[name] = self.generated_via(values)
            else:
                rects = []
                for match in re.finditer(r"\+\s*RECT\s+(\S+)\s*(?:\+\s*MASK\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                    x0, y0, x1, y1 = (int(match.group(index)) for index in range(2, 6))
                    rects.append((match.group(1), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                self.via_defs[name] = rects

    @staticmethod
    def generated_via(values):
        cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
        bottom, cut, top = values["LAYERS"]
        space_x, space_y = (int(value) for value in values["CUTSPACING"])
        enclosure = [int(value) for value in values["ENCLOSURE"]]
        rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
        origin = [int(value) for value in values.get("ORIGIN", ["0", "0"])]
        offset = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        x0, y0 = origin[0] - width // 2, origin[1] - height // 2
        rects = []
        for row in range(rows):
            for column in range(columns):
                cx = x0 + column * (cut_x + space_x)
                cy = y0 + row * (cut_y + space_y)
                rects.append((cut, (cx, cy, cx + cut_x, cy + cut_y)))
        rects.append((bottom, (x0 - enclosure[0] + offset[0], y0 - enclosure[1] + offset[1],
                               x0 + width + enclosure[0] + offset[0], y0 + height + enclosure[1] + offset[1])))
        rects.append((top, (x0 - enclosure[2] + offset[2], y0 - enclosure[3] + offset[3],
                            x0 + width + enclosure[2] + offset[2], y0 + height + enclosure[3] + offset[3])))
        return rects

    def via_rects(self, name):
        if name in self.via_defs:
            return self.via_defs[name]
        if name in self.tech.vias:
            return self.tech.vias[name]
        fail(f"via {name} is defined neither in the DEF nor in the LEF")

    def read_rules(self):
        rule = None
        for number in self.section("NONDEFAULTRULES"):
            fields = self.lines[number].split()
            if fields[:1] == ["-"]:
                rule = fields[1]
                self.rules[rule] = {}
            elif fields[:2] == ["+", "LAYER"] and rule:
                self.rules[rule][fields[2]] = int(fields[4])

    def read_components(self):
        for number in self.section("COMPONENTS"):
            line = self.lines[number]
            if not line.lstrip().startswith("- "):
                continue
            fields = line.split()
            match = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not match:
                continue
            self.components[fields[1]] = Component(fields[1], fields[2], int(match.group(1)),
                                                   int(match.group(2)), match.group(3))

    def read_net_headers(self):
        net = None
        for number in self.section("NETS"):
            line = self.lines[number]
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = Net(stripped.split()[1], number)
                self.nets[net.name] = net
            if net is None:
                continue
            net.last = number
            if "+ ROUTED" not in line and not stripped.startswith("NEW") and "(" in line and net.use is None:
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    net.pins.append((inst, pin))
            if "+ USE" in line:
                net.use = line.split("+ USE")[1].split()[0]
            if "+ NONDEFAULTRULE" in line:
                net.rule = line.split("+ NONDEFAULTRULE")[1].split()[0]
            if "+ ROUTED" in line and net.use is None:
                net.use = "SIGNAL"

    # ROUTING
    def routing(self, net):
        """Every shape of a net's routing, and its vias with the line that names each."""
        if net.shapes or net.vias:
            return
        widths = self.rules.get(net.rule, {})
        for number in range(net.first, net.last + 1):
            line = self.lines[number]
            if "+ ROUTED" in line:
                line = line.split("+ ROUTED", 1)[1]
            elif line.lstrip().startswith("NEW "):
                line = line.lstrip()[4:]
            else:
                continue
            self.statement(net, number, line.replace(";", " "), widths)

    def statement(self, net, number, text, widths):
        fields = text.split()
        layer = fields[0]
        taper = "TAPER" in fields[:3]
        width = self.tech.layers[layer]["width"] if taper else widths.get(layer, self.tech.layers[layer]["width"])
        points = []
        last = None
        for match in POINT.finditer(text):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
            last = (x, y)
        rect_match = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", text)
        if rect_match:
            x, y = points[0]
            dx0, dy0, dx1, dy1 = (int(value) for value in rect_match.groups())
            net.shapes.append((layer, (x + dx0, y + dy0, x + dx1, y + dy1), None))
            return
        half = width // 2
        for start, end in zip(points, points[1:]):
            net.shapes.append((layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                       max(start[0], end[0]) + half, max(start[1], end[1]) + half), None))
        tail = text[text.rfind(")") + 1:].split() if ")" in text else fields[1:]
        tail = [word for word in tail if word not in ("TAPER",) and not word.startswith("TAPERRULE")]
        if tail and points:
            name = tail[0]
            x, y = points[-1]
            occurrence = len(net.vias)
            net.vias.append((number, name, x, y, layer))
            for via_layer, rect in self.via_rects(name):
                net.shapes.append((via_layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3]), occurrence))
        elif len(points) == 1 and not tail:
            x, y = points[0]
            net.shapes.append((layer, (x - half, y - half, x + half, y + half), None))

    def special_shapes(self, keep):
        """Shapes of the special nets inside the kept index cells, as (owner, layer, rect)."""
        net = None
        for number in self.section("SPECIALNETS"):
            line = self.lines[number]
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
            if "+ ROUTED" in line:
                text = line.split("+ ROUTED", 1)[1]
            elif stripped.startswith("NEW "):
                text = stripped[4:]
            else:
                continue
            text = text.replace(";", " ")
            fields = text.split()
            layer = fields[0]
            width = int(fields[1])
            points = []
            last = None
            for match in POINT.finditer(text):
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                points.append((x, y))
                last = (x, y)
            half = width // 2
            for start, end in zip(points, points[1:]):
                rect = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                        max(start[0], end[0]) + half, max(start[1], end[1]) + half)
                if keep(rect):
                    yield net, layer, rect
            tail = text[text.rfind(")") + 1:].split()
            if tail and points and tail[0] != "+":
                name = tail[0]
                repeat = re.search(r"DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(-?\d+)\s+(-?\d+)", text)
                columns, rows, step_x, step_y = (int(value) for value in repeat.groups()) if repeat else (1, 1, 0, 0)
                x, y = points[-1]
                for column in range(columns):
                    for row in range(rows):
                        ox, oy = x + column * step_x, y + row * step_y
                        for via_layer, rect in self.via_rects(name):
                            placed = (ox + rect[0], oy + rect[1], ox + rect[2], oy + rect[3])
                            if keep(placed):
                                yield net, via_layer, placed

    def pin_shapes(self, keep):
        net = None
        position = None
        orient = "N"
        layer_rects = []
        for number in self.section("PINS"):
            line = self.lines[number]
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = re.search(r"\+\s*NET\s+(\S+)", line)
                net = net.group(1) if net else stripped.split()[1]
                layer_rects = []
            for match in re.finditer(r"LAYER\s+(\S+)\s*(?:MASK\s+\d+\s*)?(?:SPACING\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                     r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                layer_rects.append((match.group(1), tuple(int(match.group(index)) for index in range(2, 6))))
            placed = re.search(r"(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if placed:
                position = (int(placed.group(1)), int(placed.group(2)))
                orient = placed.group(3)
                for layer, (x0, y0, x1, y1) in layer_rects:
                    corners = [self.rotate(x0, y0, orient), self.rotate(x1, y1, orient)]
                    rect = (min(c[0] for c in corners) + position[0], min(c[1] for c in corners) + position[1],
                            max(c[0] for c in corners) + position[0], max(c[1] for c in corners) + position[1])
                    if keep(rect):
                        yield net, layer, rect

    @staticmethod
    def rotate(x, y, orient):
        return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y),
                "FW": (y, x), "FE": (-y, -x)}[orient]

    def blockage_shapes(self, keep):
        for number in self.section("BLOCKAGES"):
            line = self.lines[number]
            match = re.search(r"-\s*LAYER\s+(\S+).*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                rect = tuple(int(match.group(index)) for index in range(2, 6))
                if keep(rect):
                    yield ("blockage",), match.group(1), rect

    def component_box(self, component):
        macro = self.macros[component.master]
        return place((0, 0, macro.size[0], macro.size[1]), (0, 0), macro.size, component.orient), macro

    def component_shapes(self, component, pin_nets):
        macro = self.macros.get(component.master)
        if macro is None:
            return
        for pin, rects in macro.pins.items():
            owner = pin_nets.get((component.name, pin))
            if owner is None:
                use = macro.uses.get(pin, "SIGNAL")
                owner = "VDD" if use == "POWER" else "VSS" if use == "GROUND" else ("pin", component.name, pin)
            for layer, rect in rects:
                box = place(rect, (-macro.origin[0], -macro.origin[1]), macro.size, component.orient)
                box = (box[0] + component.x, box[1] + component.y, box[2] + component.x, box[3] + component.y)
                yield owner, layer, box, pin
        for layer, rect in macro.obs:
            box = place(rect, (-macro.origin[0], -macro.origin[1]), macro.size, component.orient)
            yield ("obs", component.name), layer, (box[0] + component.x, box[1] + component.y,
                                                  box[2] + component.x, box[3] + component.y), None


# SPATIAL INDEX
class Index:
    def __init__(self):
        self.items = []
        self.buckets = defaultdict(list)
        self.removed = set()

    def add(self, owner, layer, rect, tag=None):
        index = len(self.items)
        self.items.append((owner, layer, rect, tag))
        for column in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for row in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                self.buckets[(layer, column, row)].append(index)
        return index

    def near(self, layer, rect, margin):
        found = set()
        x0, y0, x1, y1 = rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin
        for column in range(x0 // BUCKET, x1 // BUCKET + 1):
            for row in range(y0 // BUCKET, y1 // BUCKET + 1):
                found.update(self.buckets.get((layer, column, row), ()))
        for index in sorted(found - self.removed):
            item = self.items[index]
            box = item[2]
            if box[0] <= x1 and box[2] >= x0 and box[1] <= y1 and box[3] >= y0:
                yield index, item


# VIA ARRAYS
class Arrays:
    def __init__(self, tech):
        self.tech = tech
        self.enclosure = {}
        self.cut_size = {}
        self.cut_space = {}
        for rule in tech.rules.values():
            if rule["cut"] is None:
                continue
            cut_layer, size, _ = rule["cut"]
            self.cut_size[cut_layer] = size
            below, above = tech.cut_between[cut_layer]
            self.enclosure[cut_layer] = (rule["enclosure"][below], rule["enclosure"][above])
        for cut_layer in self.cut_size:
            self.cut_space[cut_layer] = tech.layers[cut_layer]["spacing"]

    def shapes(self, cut_layer, columns, rows, shift):
        """Cuts and landings of a columns x rows array, relative to the via origin. shift places the origin
        on cut (shift[0], shift[1]) of the array."""
        size = self.cut_size[cut_layer]
        pitch = size + self.cut_space[cut_layer]
        below, above = self.tech.cut_between[cut_layer]
        cuts = []
        for column in range(columns):
            for row in range(rows):
                cx = column * pitch - shift[0] - size // 2
                cy = row * pitch - shift[1] - size // 2
                cuts.append((cx, cy, cx + size, cy + size))
        box = (min(c[0] for c in cuts), min(c[1] for c in cuts), max(c[2] for c in cuts), max(c[3] for c in cuts))
        landings = []
        for layer, (end, side) in zip((below, above), self.enclosure[cut_layer]):
            landings.append((layer, self.landing(layer, box, end, side, columns, rows)))
        return cuts, landings

    def landing(self, layer, box, end, side, columns, rows):
        # The larger enclosure goes on the ends of a line of cuts, and the ends grow to the layer's minimum
        # area, because a landing may be all the metal that a stacked via has on its layer.
        along = columns >= rows
        ex, ey = (end, side) if columns > rows else (side, end) if rows > columns else (end, end)
        width = (box[3] - box[1] + 2 * ey) if along else (box[2] - box[0] + 2 * ex)
        length = (box[2] - box[0] + 2 * ex) if along else (box[3] - box[1] + 2 * ey)
        needed = math.ceil(self.tech.layers[layer]["area"] / width / 10) * 10 if self.tech.layers[layer]["area"] else 0
        grow = max(0, (needed - length + 1) // 2)
        grow = (grow + 4) // 5 * 5
        if along:
            ex += grow
        else:
            ey += grow
        return (box[0] - ex, box[1] - ey, box[2] + ex, box[3] + ey)


def read_table(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if not header:
            fail(f"{path} is empty")
        names = []
        for name in header:
            key = re.sub(r"[^a-z0-9]+", "_", name.strip().lower()).strip("_")
            names.append(TABLE_ALIASES.get(key, key))
        missing = [name for name in TABLE_COLUMNS if name not in names]
        if missing:
            fail(f"{path} has no column {', '.join(missing)} (header: {' '.join(header)})")
        for number, fields in enumerate(reader, 2):
            if not fields or not "".join(fields).strip():
                continue
            if len(fields) != len(header):
                fail(f"{path}:{number} has {len(fields)} fields against {len(header)}")
            row = dict(zip(names, fields))
            try:
                row["x"] = int(round(float(row["x"])))
                row["y"] = int(round(float(row["y"])))
                row["cuts"] = int(row["cuts"])
                row["cuts_needed"] = int(row["cuts_needed"])
                row["ratio"] = float(row["ratio"])
                row["target"] = float(row["target"])
                row["trunk"] = row["trunk"].strip().lower() in ("yes", "1", "true", "y")
            except ValueError:
                fail(f"{path}:{number} cannot be read: {' '.join(fields)}")
            row["line"] = number
            rows.append(row)
    if not rows:
        fail(f"{path} has no via")
    return rows


class Stage:
    def __init__(self, arguments):
        self.arguments = arguments
        self.tech = Tech(arguments.lef)
        self.macros = read_cells(arguments.cell_lef)
        self.design = Design(arguments.def_in, self.tech, self.macros)
        self.arrays = Arrays(self.tech)
        self.index = Index()
        self.pin_nets = {}
        self.report = []
        self.new_vias = {}
        self.via_swaps = {}
        self.moves = {}
        self.pad_patches = []
        self.extensions = defaultdict(list)
        self.comp_boxes = defaultdict(list)
        self.kept_pads = 0
        self.new_wires = 0

    def say(self, text=""):
        print(text)
        self.report.append(text)

    # INPUT
    def load(self, rows):
        design = self.design
        for net in design.nets.values():
            for inst, pin in net.pins:
                self.pin_nets[(inst, pin)] = net.name
        self.clock_nets = [net for net in design.nets.values() if net.use == "CLOCK"]
        for net in self.clock_nets:
            design.routing(net)

        # clock drivers
        self.drivers = []
        for net in self.clock_nets:
            for inst, pin in net.pins:
                if inst == "PIN":
                    continue
                component = design.components.get(inst)
                macro = self.macros.get(component.master) if component else None
                if macro and macro.directions.get(pin) == "OUTPUT":
                    self.drivers.append((net, component, pin))

        hot = set()

        def mark(x0, y0, x1, y1):
            for column in range(x0 // HOT_BUCKET - 1, x1 // HOT_BUCKET + 2):
                for row in range(y0 // HOT_BUCKET - 1, y1 // HOT_BUCKET + 2):
                    hot.add((column, row))

        for row in rows:
            mark(row["x"], row["y"], row["x"], row["y"])
        for net, component, pin in self.drivers:
            box, _ = design.component_box(component)
            mark(box[0] + component.x, box[1] + component.y, box[2] + component.x, box[3] + component.y)

        def keep(rect):
            for column in range(rect[0] // HOT_BUCKET, rect[2] // HOT_BUCKET + 1):
                for row in range(rect[1] // HOT_BUCKET, rect[3] // HOT_BUCKET + 1):
                    if (column, row) in hot:
                        return True
            return False

        self.keep = keep

        # every shape near the clock vias and drivers
        clock_names = {net.name for net in self.clock_nets} | {row["net"] for row in rows}
        for net in design.nets.values():
            if net.name in clock_names:
                for occurrence, (layer, rect, via) in enumerate(net.shapes):
                    self.index.add(net.name, layer, rect, ("via", net.name, via) if via is not None else None)
                continue
            if net.first == net.last and "ROUTED" not in design.lines[net.first]:
                continue
            design.routing(net)
            for layer, rect, via in net.shapes:
                if keep(rect):
                    self.index.add(net.name, layer, rect)
            net.shapes, net.vias = [], []
        for owner, layer, rect in design.special_shapes(keep):
            self.index.add(owner, layer, rect)
        for owner, layer, rect in design.pin_shapes(keep):
            self.index.add(owner, layer, rect)
        for owner, layer, rect in design.blockage_shapes(keep):
            self.index.add(owner, layer, rect)
        self.components_near = {}
        for component in design.components.values():
            macro = self.macros.get(component.master)
            if macro is None:
                fail(f"no LEF for {component.master}")
            box, _ = design.component_box(component)
            box = (box[0] + component.x, box[1] + component.y, box[2] + component.x, box[3] + component.y)
            component.box = box
            if keep(box):
                self.comp_boxes_add(component)
                for owner, layer, rect, pin in design.component_shapes(component, self.pin_nets):
                    self.index.add(owner, layer, rect, ("cell", component.name, pin))

    def comp_boxes_add(self, component):
        box = component.box
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.comp_boxes[(column, row)].append(component)

    def components_at(self, rect):
        found = {}
        for column in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for row in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                for component in self.comp_boxes.get((column, row), ()):
                    if touch(component.box, rect):
                        found[component.name] = component
        return list(found.values())

    # RULE CHECK
    def check_metal(self, net, layer, new, ignore):
        """Problems of a new rectangle on a metal layer against everything near it, or an empty list."""
        if self.arguments.unchecked:
            return []
        tech = self.tech
        rules = tech.layers[layer]
        reach = tech.spacing(layer, 10 ** 9, 10 ** 9)
        near = list(self.index.near(layer, new, reach))
        own = [item[2] for index, item in near if item[0] == net and index not in ignore]
        width = max([min_side(new)] + [min_side(rect) for rect in own if overlap(rect, new)])
        minimum = tech.spacing(layer, 0, 0)
        problems = []
        for index, (owner, _, rect, tag) in near:
            if index in ignore:
                continue
            if owner == net:
                if touch(rect, new):
                    continue
                distance = gap(rect, new)
                if distance < minimum and covered(between(rect, new), own + [new]):
                    problems.append(f"{layer} notch {distance / 1000:.3f} um to own metal")
                continue
            distance = gap(rect, new)
            needed = tech.spacing(layer, max(width, min_side(rect)), run_length(rect, new))
            if distance < needed:
                what = owner if isinstance(owner, str) else "/".join(str(part) for part in owner)
                problems.append(f"{layer} {distance / 1000:.3f} um to {what} (needs {needed / 1000:.2f})")
        if rules["area"]:
            joined = [new] + [rect for rect in own if touch(rect, new)]
            if union_area(joined) < rules["area"]:
                problems.append(f"{layer} area {union_area(joined) / 1e6:.3f} um2")
        return problems

    def check_cuts(self, layer, cuts, ignore):
        # Keeping 0.311 um from every other cut leaves the LEF's rule for three adjacent cuts out of play.
        if self.arguments.unchecked:
            return []
        problems = []
        reach = 311
        for cut in cuts:
            for index, (owner, _, rect, tag) in self.index.near(layer, cut, reach):
                if index in ignore:
                    continue
                distance = gap(rect, cut)
                if distance < reach:
                    what = owner if isinstance(owner, str) else "/".join(str(part) for part in owner)
                    problems.append(f"{layer} cut {distance / 1000:.3f} um to {what}")
        return problems

    def build_via_lookup(self):
        # A replaced via loses only its cut. Its metal stays, because the router's patches beside it may
        # join other wires through it, and a gap left there would be a notch.
        self.via_lookup = defaultdict(set)
        self.via_pads = defaultdict(list)
        for index, item in enumerate(self.index.items):
            tag = item[3]
            if tag and tag[0] == "via":
                if self.tech.layers[item[1]]["type"] == "CUT":
                    self.via_lookup[(tag[1], tag[2])].add(index)
                else:
                    self.via_pads[(tag[1], tag[2])].append((item[1], item[2]))

    def keep_pads(self, net, occurrence, shapes):
        for layer, pad in self.via_pads[(net, occurrence)]:
            if covered(pad, [rect for shape_layer, rect in shapes if shape_layer == layer]):
                self.extensions[net].append((layer, pad))
                self.kept_pads += 1

    def candidates(self, cut_layer, count):
        """Array shapes in the order tried: lines with a cut on the origin first, then lines slid along in
        50 nm steps while the origin stays inside them, then square blocks."""
        pitch = self.arrays.cut_size[cut_layer] + self.arrays.cut_space[cut_layer]
        span = (count - 1) * pitch
        slides = sorted(range(0, span + 1, 50), key=lambda shift: (shift % pitch != 0, abs(shift - span / 2)))
        if span not in slides:
            slides.append(span)
        options = []
        for columns, rows in ((count, 1), (1, count)):
            for shift in slides:
                options.append((columns, rows, (shift, 0) if columns > 1 else (0, shift)))
        if count in (3, 4):
            for shift in ((0, 0), (pitch, 0), (0, pitch), (pitch, pitch)):
                options.append((2, 2, shift))
        return options

    def try_array(self, net, occurrence, cut_layer, x, y, count, pin_only):
        ignore = self.via_lookup[(net, occurrence)]
        below, above = self.tech.cut_between[cut_layer]
        results = []
        for columns, rows, shift in self.candidates(cut_layer, count):
            cuts, landings = self.arrays.shapes(cut_layer, columns, rows, shift)
            cuts = [(c[0] + x, c[1] + y, c[2] + x, c[3] + y) for c in cuts]
            landings = [(layer, (r[0] + x, r[1] + y, r[2] + x, r[3] + y)) for layer, r in landings]
            outside = 0
            problems = []
            for layer, rect in landings:
                own = [item[2] for index, item in self.index.near(layer, rect, 0)
                       if item[0] == net and index not in ignore]
                uncovered = covered(rect, own)
                if pin_only and layer == below and uncovered:
                    problems.append(f"{layer} landing leaves the pin by {uncovered / 1e6:.3f} um2")
                outside += uncovered
                if not problems:
                    problems += self.check_metal(net, layer, rect, ignore)
            if not problems:
                problems += self.check_cuts(cut_layer, cuts, ignore)
            results.append({"columns": columns, "rows": rows, "shift": shift, "cuts": cuts,
                            "landings": landings, "outside": outside, "problems": problems})
        fitting = [result for result in results if not result["problems"]]
        fitting.sort(key=lambda result: result["outside"])
        return fitting, results

    def via_name(self, cut_layer, x, y, cuts, landings, extra=()):
        rects = [(layer, (r[0] - x, r[1] - y, r[2] - x, r[3] - y)) for layer, r in landings]
        rects += [(cut_layer, (c[0] - x, c[1] - y, c[2] - x, c[3] - y)) for c in cuts]
        key = tuple(rects)
        if key not in self.new_vias:
            self.new_vias[key] = f"{cut_layer}_array_{len(cuts)}_{len(self.new_vias)}"
        return self.new_vias[key]

    def accept(self, net, occurrence, cut_layer, x, y, choice):
        name = self.via_name(cut_layer, x, y, choice["cuts"], choice["landings"])
        line = self.design.nets[net].vias[occurrence][0]
        self.via_swaps[line] = (self.design.nets[net].vias[occurrence][1], name)
        self.index.removed |= self.via_lookup[(net, occurrence)]
        self.keep_pads(net, occurrence, choice["landings"])
        for layer, rect in choice["landings"]:
            self.index.add(net, layer, rect, ("new", net))
        for cut in choice["cuts"]:
            self.index.add(net, cut_layer, cut, ("new", net))
        return name

    # VIAS OF THE TABLE
    def match_rows(self, rows):
        matched = []
        for row in rows:
            net = self.design.nets.get(row["net"])
            if net is None:
                fail(f"table line {row['line']}: no net {row['net']}")
            self.design.routing(net)
            found = [occurrence for occurrence, (line, name, x, y, layer) in enumerate(net.vias)
                     if x == row["x"] and y == row["y"] and self.via_cut(name) == row["cut_layer"]]
            if not found:
                fail(f"table line {row['line']}: no {row['cut_layer']} via of {row['net']} at ({row['x']}, {row['y']})")
            occurrence = found[0]
            if net.vias[occurrence][1] != row["via"]:
                self.say(f"note: table line {row['line']} names {row['via']}, the DEF has {net.vias[occurrence][1]}")
            matched.append((row, occurrence))
        return matched

    def via_cut(self, name):
        for layer, rect in self.design.via_rects(name):
            if self.tech.layers[layer]["type"] == "CUT":
                return layer
        return None

    def on_cell_pin(self, net, layer, rect):
        """The cell pins of the net that a landing touches, as (instance, pin)."""
        pins = set()
        for index, (owner, _, box, tag) in self.index.near(layer, rect, 0):
            if owner == net and tag and tag[0] == "cell" and touch(box, rect):
                pins.add((tag[1], tag[2]))
        return pins

    # METAL1 OVER FILLER
    def filler_run(self, component, side):
        """The filler cells that adjoin a cell on one side, and the x range they cover."""
        box = component.box
        edge = box[0] if side == "west" else box[2]
        run = []
        while True:
            probe = (edge - 1, box[1] + 1, edge, box[3] - 1) if side == "west" else (edge, box[1] + 1, edge + 1, box[3] - 1)
            neighbours = [other for other in self.components_at(probe)
                          if other.name != component.name and overlap(other.box, probe)]
            if not neighbours:
                fillers = []
                break
            if len(neighbours) != 1 or not neighbours[0].master.startswith(FILLER_PREFIXES):
                break
            run.append(neighbours[0])
            edge = neighbours[0].box[0] if side == "west" else neighbours[0].box[2]
        if not run:
            return run, None
        low = min(cell.box[0] for cell in run)
        high = max(cell.box[2] for cell in run)
        return run, (low, high)

    @staticmethod
    def routes(start, meet, centre):
        """Straight or L-shaped paths from start to meet, each continued to the array's centre."""
        if start[0] == meet[0] or start[1] == meet[1]:
            options = [[start, meet, centre]]
        else:
            options = [[start, (meet[0], start[1]), meet, centre], [start, (start[0], meet[1]), meet, centre]]
        paths = []
        for points in options:
            path = []
            for point in points:
                if path and point == path[-1]:
                    continue
                if len(path) >= 2 and any(path[-2][axis] == path[-1][axis] == point[axis]
                                          and min(path[-2][1 - axis], point[1 - axis]) <= path[-1][1 - axis]
                                          <= max(path[-2][1 - axis], point[1 - axis]) for axis in (0, 1)):
                    path[-1] = point
                    continue
                path.append(point)
            paths.append(path)
        return paths

    def path_rects(self, layer, points):
        """The rectangles of a path of the layer's default width."""
        half = self.tech.layers[layer]["width"] // 2
        if len(points) == 1:
            (x, y), = points
            return [(x - half, y - half, x + half, y + half)]
        return [(min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half)
                for a, b in zip(points, points[1:])]

    def stroke(self, layer, rect):
        """Points of a straight path of the layer's default width along the rectangle's long side and through
        its centre, or None where the rectangle is no longer than that width."""
        half = self.tech.layers[layer]["width"] // 2
        centre = ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
        if rect[2] - rect[0] >= rect[3] - rect[1]:
            points = [(rect[0] + half, centre[1]), (rect[2] - half, centre[1])]
        else:
            points = [(centre[0], rect[1] + half), (centre[0], rect[3] - half)]
        return points if max(rect[2] - rect[0], rect[3] - rect[1]) > 2 * half else None

    def line_of_cuts(self, cut_layer, count, horizontal, start, center):
        size = self.arrays.cut_size[cut_layer]
        pitch = size + self.arrays.cut_space[cut_layer]
        cuts = []
        for number in range(count):
            low = start + number * pitch
            if horizontal:
                cuts.append((low, center - size // 2, low + size, center - size // 2 + size))
            else:
                cuts.append((center - size // 2, low, center - size // 2 + size, low + size))
        box = (min(c[0] for c in cuts), min(c[1] for c in cuts), max(c[2] for c in cuts), max(c[3] for c in cuts))
        below, above = self.tech.cut_between[cut_layer]
        columns, rows = (count, 1) if horizontal else (1, count)
        landings = [(layer, self.arrays.landing(layer, box, end, side, columns, rows))
                    for layer, (end, side) in zip((below, above), self.arrays.enclosure[cut_layer])]
        return cuts, landings

    def relocate(self, net, occurrence, cut_layer, x, y, count, component, pin, filler):
        """A line of cuts moved onto a longer bar of the pin, or onto Metal1 drawn over adjoining filler, with
        the Metal2 wire carried to it."""
        below, above = self.tech.cut_between[cut_layer]
        ignore = self.via_lookup[(net, occurrence)]
        size = self.arrays.cut_size[cut_layer]
        span = count * size + (count - 1) * self.arrays.cut_space[cut_layer]
        end, side = self.arrays.enclosure[cut_layer][0]
        strip_half = self.tech.layers[below]["width"] // 2
        pin_rects = [item[2] for index, item in self.index.near(below, component.box, 0)
                     if item[3] == ("cell", component.name, pin)]
        targets = []

        # on the pin
        for rect in pin_rects:
            for horizontal in (True, False):
                low, high = (rect[0], rect[2]) if horizontal else (rect[1], rect[3])
                across = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
                if high - low < span + 2 * end or across[1] - across[0] < size + 2 * side:
                    continue
                center = (across[0] + across[1]) // 2 // 5 * 5
                for start in range(low + end, high - end - span + 1, 50):
                    cuts, landings = self.line_of_cuts(cut_layer, count, horizontal, start, center)
                    targets.append((cuts, landings, [], "pin", []))

        # over filler
        for direction in (("west", "east") if filler else ()):
            run, fill_span = self.filler_run(component, direction)
            if not run:
                continue
            edge = component.box[0] if direction == "west" else component.box[2]
            for bar in pin_rects:
                if bar[3] - bar[1] < size + 2 * side:
                    continue
                for center in range(bar[1] + size // 2 + side, bar[3] - size // 2 - side + 1, 100):
                    center = center // 5 * 5
                    for step in range(0, 8):
                        if direction == "west":
                            start = edge + 300 - step * 100 - span - end
                            if start - end < fill_span[0]:
                                continue
                        else:
                            start = edge - 300 + step * 100 + end
                            if start + span + end > fill_span[1]:
                                continue
                        cuts, landings = self.line_of_cuts(cut_layer, count, True, start, center)
                        middle = (cuts[0][0] + cuts[-1][2]) // 2
                        reach = bar[0] + size - strip_half if direction == "west" else bar[2] - size + strip_half
                        if (direction == "west" and reach <= middle) or (direction == "east" and reach >= middle):
                            continue
                        strip = [(middle, center), (reach, center)]
                        targets.append((cuts, landings, [(below, rect) for rect in self.path_rects(below, strip)],
                                        f"filler {direction} " + "+".join(cell.name for cell in run), [(below, strip)]))

        def cost(target):
            cuts = target[0]
            cx = (cuts[0][0] + cuts[-1][2]) // 2
            cy = (cuts[0][1] + cuts[-1][3]) // 2
            return abs(cx - x) + abs(cy - y) + (10000 if target[2] else 0)

        # the nearest places on the pin, then the nearest over filler, each group up to the limit of tries
        on_pin = sorted([target for target in targets if not target[2]], key=cost)[:self.arguments.tries]
        over_filler = sorted([target for target in targets if target[2]], key=cost)[:self.arguments.tries]
        problems = defaultdict(int)
        checked = 0
        for cuts, landings, strips, where, strip_paths in on_pin + over_filler:
            checked += 1
            found = self.check_cuts(cut_layer, cuts, ignore)
            for layer, rect in [landings[0]] + strips:
                if found:
                    break
                found += self.check_metal(net, layer, rect, ignore)
            if found:
                problems[found[0]] += 1
                continue
            top = landings[1][1]
            half = self.tech.layers[above]["width"] // 2
            meet = (min(max(x, top[0] + half), top[2] - half), min(max(y, top[1] + half), top[3] - half))
            centre = ((cuts[0][0] + cuts[-1][2]) // 2, (cuts[0][1] + cuts[-1][3]) // 2)
            for points in self.routes((x, y), meet, centre):
                route = self.path_rects(above, points)
                found = []
                for rect in [landings[1][1]] + route:
                    found += self.check_metal(net, above, rect, ignore)
                    if found:
                        break
                if not found:
                    return {"cuts": cuts, "landings": landings, "extensions": strips + [(above, rect) for rect in route],
                            "where": where, "centre": centre, "paths": [(above, points)] + strip_paths}
                problems[found[0]] += 1
        causes = sorted(problems, key=lambda text: -problems[text])[:2]
        return {"problems": [f"{len(targets)} places, {checked} tried" + (", first causes: " + "; ".join(causes)
                                                                          if causes else "")]}

    def accept_relocation(self, net, occurrence, cut_layer, x, y, choice):
        # The array gets a path point of its own, at the centre of its cuts, and is joined to the old via's
        # point by paths, so that odb orders the wire from the driver and the extraction sees it.
        centre = choice["centre"]
        name = self.via_name(cut_layer, centre[0], centre[1], choice["cuts"], choice["landings"])
        line, old = self.design.nets[net].vias[occurrence][:2]
        self.index.removed |= self.via_lookup[(net, occurrence)]
        statements = [(layer, points, name if number == 0 else None)
                      for number, (layer, points) in enumerate(choice["paths"])]
        self.new_wires += len(statements)
        # The old via's pads stay where no other metal of the net covers them, because the router's patches
        # may join other wires through them. Each becomes one centred path of the layer's width, because two
        # paths side by side close a loop through the pin. Where a wider pad's edges are still needed (Metal1
        # pads are 0.21 um across), the pad is kept as a patch beside the path, since dropping them left
        # M1.b notches.
        kept = []
        for layer, pad in self.via_pads[(net, occurrence)]:
            new = [rect for shape_layer, rect in choice["extensions"] + choice["landings"] if shape_layer == layer]
            old_pad = [index for index, item in self.index.near(layer, pad, 0) if item[3] == ("via", net, occurrence)]
            self.index.removed |= set(old_pad)
            own = [item[2] for index, item in self.index.near(layer, pad, 0) if item[0] == net]
            if not covered(pad, new + own):
                continue
            points = self.stroke(layer, pad)
            if points is None:
                fail(f"the {layer} pad of {old} on {net} at ({x}, {y}) cannot be drawn as a path")
            drawn = self.path_rects(layer, points)
            left = covered(pad, new + own + drawn)
            if left:
                self.pad_patches.append((net, layer, x, y, left))
                self.extensions[net].append((layer, pad))
            statements.append((layer, points, None))
            kept += [(layer, pad)] if left else [(layer, rect) for rect in drawn]
            self.kept_pads += 1
        self.moves[line] = (net, old, statements)
        for layer, rect in choice["extensions"] + choice["landings"] + kept:
            self.index.add(net, layer, rect, ("new", net))
        for cut in choice["cuts"]:
            self.index.add(net, cut_layer, cut, ("new", net))
        return name

    # STAGE
    def run(self, rows):
        started = time.time()
        matched = self.match_rows(rows)
        self.load(rows)
        self.build_via_lookup()
        self.say(f"read {self.arguments.def_in}: {len(self.design.components)} components, {len(self.design.nets)} "
                 f"nets, {len(self.clock_nets)} clock nets, {len(self.index.items)} shapes near the clock vias "
                 f"({time.time() - started:.0f} s)")
        by_via = {(row["net"], occurrence): row for row, occurrence in matched}
        self.say("")
        self.say("RULES")
        for cut_layer in sorted(self.arrays.cut_size):
            below, above = self.tech.cut_between[cut_layer]
            (bottom_end, bottom_side), (top_end, top_side) = self.arrays.enclosure[cut_layer]
            self.say(f"{cut_layer}: cut {self.arrays.cut_size[cut_layer]} nm, space {self.arrays.cut_space[cut_layer]} nm "
                     f"in a line (311 nm to any other cut), {below} enclosure {bottom_end}/{bottom_side} nm, "
                     f"{above} {top_end}/{top_side} nm (end/side)")
        for layer in self.tech.routing[:5]:
            widths, runs, values = self.tech.layers[layer]["table"]
            table = "; ".join(f"width > {width} nm: " + ", ".join(f"{value}" for value in row)
                              for width, row in zip(widths, values))
            self.say(f"{layer}: width {self.tech.layers[layer]['width']} nm, area {self.tech.layers[layer]['area'] / 1e6:g} um2, "
                     f"spacing by run {runs} nm: {table}")
        self.outcome = {}

        # DRIVER PINS
        self.say("")
        self.say("CLOCK DRIVER PINS")
        self.say(f"{'net':<34} {'driver':<44} {'master':<18} {'via':<10} {'ratio':>6} {'cuts':>4}  result")
        driver_vias = {}
        for net, component, pin in sorted(self.drivers, key=lambda item: item[0].name):
            pin_rects = [(item[1], item[2]) for index, item in self.index.near("Metal1", component.box, 0)
                         if item[3] == ("cell", component.name, pin)]
            pin_rects += [(item[1], item[2]) for layer in self.tech.routing[1:5]
                          for index, item in self.index.near(layer, component.box, 0)
                          if item[3] == ("cell", component.name, pin)]
            # the router may reach a pin over a short Metal1 wire, so that wire counts as the pin's metal
            pin_rects += [(item[1], item[2]) for layer, rect in list(pin_rects) if layer == "Metal1"
                          for index, item in self.index.near("Metal1", rect, 0)
                          if item[0] == net.name and item[3] is None and touch(item[2], rect)]
            vias = []
            for occurrence, (line, name, x, y, layer) in enumerate(net.vias):
                shapes = self.design.via_rects(name)
                for via_layer, rect in shapes:
                    box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
                    if any(via_layer == pin_layer and touch(box, pin_rect) for pin_layer, pin_rect in pin_rects):
                        vias.append(occurrence)
                        break
            label = f"{component.name}/{pin}"
            if not vias:
                self.say(f"{net.name:<34} {label:<44} {component.master:<18} {'-':<10} {'':>6} {'':>4}  "
                         f"no via on the pin ({'+'.join(sorted({layer for layer, _ in pin_rects}))})")
            for occurrence in vias:
                line, name, x, y, layer = net.vias[occurrence]
                cut_layer = self.via_cut(name)
                row = by_via.get((net.name, occurrence))
                driver_vias[(net.name, occurrence)] = (component, pin)
                if row is None:
                    self.say(f"{net.name:<34} {label:<44} {component.master:<18} {name:<10} {'':>6} {'':>4}  "
                             f"not in the via table")
                    continue
                count = row["cuts_needed"]
                if row["ratio"] <= row["target"] or count <= 1:
                    self.say(f"{net.name:<34} {label:<44} {component.master:<18} {name:<10} {row['ratio']:>6.3f} "
                             f"{count:>4}  within target")
                    continue
                fitting, results = self.try_array(net.name, occurrence, cut_layer, x, y, count, True)
                fillers = []
                for direction in ("west", "east"):
                    run, span = self.filler_run(component, direction)
                    if run:
                        fillers.append(f"{direction} {'+'.join(cell.master for cell in run)} "
                                       f"{(span[1] - span[0]) / 1000:.2f} um")
                if fitting:
                    text = f"pin holds {fitting[0]['columns']}x{fitting[0]['rows']} on the via"
                elif self.tech.cut_between[cut_layer][0] != "Metal1":
                    text = "UNREACHABLE: " + "; ".join(results[0]["problems"][:2])
                else:
                    moved = self.relocate(net.name, occurrence, cut_layer, x, y, count, component, pin, False)
                    if "cuts" in moved:
                        text = f"pin holds {count}x1 on another bar, Metal2 carried to it"
                    elif fillers:
                        over = self.relocate(net.name, occurrence, cut_layer, x, y, count, component, pin, True)
                        text = (("filler reaches: " if "cuts" in over else "UNREACHABLE, filler blocked: ")
                                + ", ".join(fillers) + ("" if "cuts" in over else "; " + over["problems"][0]))
                    else:
                        text = "UNREACHABLE, no filler adjoins; pin: " + moved["problems"][0]
                self.say(f"{net.name:<34} {label:<44} {component.master:<18} {name:<10} {row['ratio']:>6.3f} "
                         f"{count:>4}  {text}")

        # REPLACEMENT
        order = sorted(matched, key=lambda item: (-item[0]["trunk"], -item[0]["ratio"]))
        for row, occurrence in order:
            net = self.design.nets[row["net"]]
            line, name, x, y, layer = net.vias[occurrence]
            cut_layer = row["cut_layer"]
            key = (net.name, occurrence)
            if row["ratio"] <= row["target"] or row["cuts_needed"] <= row["cuts"]:
                self.outcome[key] = ("kept", row, None, "within target")
                continue
            if cut_layer not in self.arrays.cut_size:
                self.outcome[key] = ("left", row, None, f"no array rule for {cut_layer}")
                continue
            below, above = self.tech.cut_between[cut_layer]
            pad = [(via_layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for via_layer, r in self.design.via_rects(name)
                   if via_layer == below]
            pin_only = below == "Metal1"
            counts = [count for count in range(row["cuts_needed"], 1, -1)
                      if row["ratio"] * row["cuts"] / count <= row["target"]]
            chosen = None
            last = []
            for count in counts:
                fitting, results = self.try_array(net.name, occurrence, cut_layer, x, y, count, pin_only)
                if fitting:
                    chosen = fitting[0]
                    break
                last = results
            if chosen:
                new_name = self.accept(net.name, occurrence, cut_layer, x, y, chosen)
                self.outcome[key] = ("array", row, chosen, new_name)
                continue
            pins = self.on_cell_pin(net.name, below, pad[0][1]) if below == "Metal1" else set()
            if pins and counts and self.arguments.relocate and net.name in self.arguments.unordered:
                self.outcome[key] = ("left", row, None, "an array moved along the pin leaves the net's wire with no "
                                     "order from its driver (ODB-0395), so it stays on the via")
                continue
            if pins and counts and self.arguments.relocate:
                driver = driver_vias.get(key)
                instance, pin = (driver[0].name, driver[1]) if driver else sorted(pins)[0]
                component = self.design.components[instance]
                choice = self.relocate(net.name, occurrence, cut_layer, x, y, counts[0], component, pin,
                                       bool(driver) and self.arguments.extend)
                if "cuts" in choice:
                    new_name = self.accept_relocation(net.name, occurrence, cut_layer, x, y, choice)
                    self.outcome[key] = ("moved", row, choice, new_name)
                    continue
                self.outcome[key] = ("left", row, None, f"on {instance}/{pin}: " + "; ".join(choice["problems"]))
                continue
            causes = defaultdict(int)
            for result in last:
                causes[result["problems"][0]] += 1
            cause = "; ".join(sorted(causes, key=lambda text: -causes[text])[:2]) if causes else "no array meets the target"
            self.outcome[key] = ("left", row, None, cause)
        self.print_outcome()
        self.elapsed = time.time() - started

    def print_outcome(self):
        self.say("")
        self.say("ARRAYS")
        self.say(f"{'net':<34} {'cut':<5} {'x':>9} {'y':>9} {'ratio':>6} {'now':>6}  via")
        per_layer = defaultdict(lambda: defaultdict(int))
        left = []
        for (net, occurrence), (kind, row, choice, text) in sorted(self.outcome.items()):
            layer = row["cut_layer"]
            if kind in ("array", "moved"):
                count = len(choice["cuts"])
                per_layer[layer][f"{count} cuts"] += 1
                if kind == "moved":
                    per_layer[layer]["over filler" if choice["where"].startswith("filler") else "moved on the pin"] += 1
                now = row["ratio"] * row["cuts"] / count
                self.say(f"{net:<34} {layer:<5} {row['x']:>9} {row['y']:>9} {row['ratio']:>6.3f} {now:>6.3f}  {text}"
                         + (f" ({choice['columns']}x{choice['rows']})" if kind == "array" else f" ({choice['where']})"))
            elif kind == "left":
                per_layer[layer]["left"] += 1
                left.append((net, layer, row, text))
            else:
                per_layer[layer]["within target"] += 1
        self.say("")
        self.say("VIAS LEFT AS THEY WERE")
        for net, layer, row, text in left:
            self.say(f"{net:<34} {layer:<5} {row['x']:>9} {row['y']:>9} {row['ratio']:>6.3f}  {text}")
        if not left:
            self.say("none")
        self.say("")
        if self.extensions:
            self.say("EXTENSIONS")
            for net, rects in sorted(self.extensions.items()):
                for layer, rect in rects:
                    self.say(f"{net:<34} {layer:<7} ({rect[0]} {rect[1]}) ({rect[2]} {rect[3]})")
            self.say("")
        if self.moves:
            self.say("PATHS OF MOVED ARRAYS")
            for net, old, statements in sorted(self.moves.values(), key=lambda move: move[0]):
                for layer, points, via in statements:
                    self.say(f"{net:<34} {self.path_text(net, layer, points, via)}")
            self.say("")
            self.say("PADS OF MOVED VIAS ALSO KEPT AS PATCHES (area outside their path and other metal)")
            for net, layer, x, y, left in self.pad_patches:
                self.say(f"{net:<34} {layer:<7} {x:>9} {y:>9}  {left / 1e6:.4f} um2")
            if not self.pad_patches:
                self.say("none")
            self.say("")
        self.summary = []
        for layer in sorted(per_layer):
            counts = per_layer[layer]
            replaced = sum(value for key, value in counts.items() if key.endswith("cuts"))
            parts = [f"{counts[key]} by {key}" for key in sorted(counts) if key.endswith("cuts")]
            line = (f"{layer}: {replaced} replaced" + (f" ({', '.join(parts)})" if parts else "")
                    + f", {counts['moved on the pin']} moved on the pin, {counts['over filler']} over filler, "
                    f"{counts['left']} left, "
                    f"{counts['within target']} within target")
            self.summary.append(line)
            self.say(line)

    # OUTPUT
    def path_text(self, net, layer, points, via):
        # Paths of a net with a nondefault rule are tapered to the layer's default width, as they were checked.
        taper = " TAPER" if self.design.nets[net].rule else ""
        return (f"NEW {layer}{taper} " + " ".join(f"( {x} {y} )" for x, y in points)
                + (f" {via}" if via else ""))

    def write(self, def_out, plan_out):
        lines = list(self.design.lines)
        for number, (old, new) in self.via_swaps.items():
            text = lines[number]
            position = text.rfind(old)
            if position < 0 or re.search(r"\S", text[position + len(old):].replace(";", "")):
                fail(f"DEF line {number + 1} does not end in via {old}")
            lines[number] = text[:position] + new + text[position + len(old):]

        # moved arrays
        for number, (net, old, statements) in self.moves.items():
            text = lines[number].rstrip()
            ending = text.endswith(";")
            body = text[:-1].rstrip() if ending else text
            position = body.rfind(old)
            if position < 0 or body[position + len(old):].strip():
                fail(f"DEF line {number + 1} does not end in via {old}")
            body = body[:position].rstrip()
            indent = text[:len(text) - len(text.lstrip())]
            added = [indent + self.path_text(net, layer, points, via) for layer, points, via in statements]
            if len(POINT.findall(body)) < 2:
                # the via's own statement, which goes with it
                if "+ ROUTED" in body:
                    added[0] = body.split("+ ROUTED")[0] + "+ ROUTED " + added[0].strip()[len("NEW "):]
                lines[number] = "\n".join(added)
            else:
                lines[number] = body + "\n" + "\n".join(added)
            if ending:
                lines[number] += " ;"

        for net, rects in self.extensions.items():
            last = self.design.nets[net].last
            text = lines[last].rstrip()
            if not text.endswith(";"):
                fail(f"net {net} does not end on line {last + 1}")
            added = []
            for layer, rect in rects:
                cx, cy = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
                added.append(f"      NEW {layer} ( {cx} {cy} ) RECT ( {rect[0] - cx} {rect[1] - cy} "
                             f"{rect[2] - cx} {rect[3] - cy} )")
            lines[last] = text[:-1].rstrip() + "\n" + "\n".join(added) + " ;"
        definitions = []
        for rects, name in sorted(self.new_vias.items(), key=lambda item: item[1]):
            parts = [f"    - {name}"]
            for layer, rect in rects:
                parts.append(f"      + RECT {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )")
            definitions.append("\n".join(parts) + " ;")
        if definitions:
            if "VIAS" in self.design.sections:
                first, last = self.design.sections["VIAS"]
                count = int(lines[first].split()[1])
                lines[first] = f"VIAS {count + len(definitions)} ;"
                lines[last] = "\n".join(definitions) + "\n" + lines[last]
            else:
                first = self.design.sections["COMPONENTS"][0]
                lines[first] = f"VIAS {len(definitions)} ;\n" + "\n".join(definitions) + "\nEND VIAS\n" + lines[first]
        Path(def_out).write_text("\n".join(lines))
        with open(plan_out, "w") as stream:
            stream.write("net\tcut_layer\tx\ty\told_via\tnew_via\tcuts\tkind\tx0\ty0\tx1\ty1\n")
            for (net, occurrence), (kind, row, choice, text) in sorted(self.outcome.items()):
                if kind in ("array", "moved"):
                    cuts = choice["cuts"]
                    box = (min(c[0] for c in cuts), min(c[1] for c in cuts), max(c[2] for c in cuts),
                           max(c[3] for c in cuts))
                    stream.write(f"{net}\t{row['cut_layer']}\t{row['x']}\t{row['y']}\t{row['via']}\t{text}\t"
                                 f"{len(cuts)}\t{kind}\t" + "\t".join(str(value) for value in box) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--no-extend", dest="extend", action="store_false")
    parser.add_argument("--no-relocate", dest="relocate", action="store_false")
    parser.add_argument("--tries", type=int, default=400)
    parser.add_argument("--unordered", nargs="*", default=[],
                        help="nets whose wire a moved array left with no order in an earlier run")
    parser.add_argument("--unchecked", action="store_true", help="place arrays without the rule checks (fault run)")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    stage = Stage(arguments)
    stage.run(rows)
    stage.write(arguments.def_out, arguments.plan)
    stage.say(f"clock vias: {len(rows)} table rows, {len(stage.via_swaps) + len(stage.moves)} vias replaced, "
              f"{stage.new_wires} new wire paths, {stage.kept_pads} pads of replaced vias kept as wire, "
              f"{stage.elapsed:.0f} s")
    Path(arguments.report).write_text("\n".join(stage.report) + "\n")


if __name__ == "__main__":
    main()
