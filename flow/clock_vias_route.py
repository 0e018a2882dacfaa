import argparse
import re
from pathlib import Path

from clock_vias import Stage, fail, gap, min_side, overlap, read_table, run_length

CUT_REACH = 311                          # any other cut, as the array stage keeps


class RouteStage(Stage):
    """The array stage with other signal nets' routed wires taken as movable: an array may cross them, and
    each net that it crosses is routed again afterwards."""

    def __init__(self, arguments):
        super().__init__(arguments)
        self.port_shapes = set()
        self.movable = set()
        self.conflicts = {}
        self.carries = {}

    def load(self, rows):
        design = self.design
        pin_shapes = design.pin_shapes

        def ports(keep):
            for owner, layer, rect in pin_shapes(keep):
                self.port_shapes.add((layer, rect))
                yield owner, layer, rect

        design.pin_shapes = ports
        special = set()
        for number in design.section("SPECIALNETS"):
            stripped = design.lines[number].lstrip()
            if stripped.startswith("- "):
                special.add(stripped.split()[1])
        self.movable = {name for name, net in design.nets.items()
                        if net.use not in ("CLOCK", "POWER", "GROUND") and name not in special}
        super().load(rows)

    def yields(self, item):
        owner, layer, rect, tag = item
        return isinstance(owner, str) and owner in self.movable and tag is None and (layer, rect) not in self.port_shapes

    # RULE CHECK
    def check_metal(self, net, layer, new, ignore):
        reach = self.tech.spacing(layer, 10 ** 9, 10 ** 9)
        skip = set(ignore) | {index for index, item in self.index.near(layer, new, reach) if self.yields(item)}
        return super().check_metal(net, layer, new, skip)

    def check_cuts(self, layer, cuts, ignore):
        skip = set(ignore)
        for cut in cuts:
            skip |= {index for index, item in self.index.near(layer, cut, CUT_REACH) if self.yields(item)}
        return super().check_cuts(layer, cuts, skip)

    def crossed(self, net, layer, rect):
        """Movable nets whose wires a new shape overlaps or comes too close to."""
        found = set()
        if self.tech.layers[layer]["type"] == "CUT":
            for index, item in self.index.near(layer, rect, CUT_REACH):
                if self.yields(item) and gap(item[2], rect) < CUT_REACH:
                    found.add(item[0])
            return found
        reach = self.tech.spacing(layer, 10 ** 9, 10 ** 9)
        near = list(self.index.near(layer, rect, reach))
        width = max([min_side(rect)] + [min_side(item[2]) for index, item in near
                                        if item[0] == net and overlap(item[2], rect)])
        for index, item in near:
            if not self.yields(item):
                continue
            needed = self.tech.spacing(layer, max(width, min_side(item[2])), run_length(item[2], rect))
            if gap(item[2], rect) < needed:
                found.add(item[0])
        return found

    def conflicts_of(self, net, cut_layer, choice):
        shapes = list(choice["landings"]) + list(choice.get("extensions", [])) \
            + [(cut_layer, cut) for cut in choice["cuts"]]
        found = set()
        for layer, rect in shapes:
            found |= self.crossed(net, layer, rect)
        return found

    def try_array(self, net, occurrence, cut_layer, x, y, count, pin_only):
        # The fewest nets to route again come first, then the least metal outside the net's own.
        fitting, results = super().try_array(net, occurrence, cut_layer, x, y, count, pin_only)
        fitting.sort(key=lambda result: (len(self.conflicts_of(net, cut_layer, result)), result["outside"]))
        return fitting, results

    def via_name(self, cut_layer, x, y, cuts, landings, extra=()):
        rects = [(layer, (r[0] - x, r[1] - y, r[2] - x, r[3] - y)) for layer, r in landings]
        rects += [(cut_layer, (c[0] - x, c[1] - y, c[2] - x, c[3] - y)) for c in cuts]
        key = tuple(rects)
        if key not in self.new_vias:
            self.new_vias[key] = f"{cut_layer}_reroute_{len(cuts)}_{len(self.new_vias)}"
        return self.new_vias[key]

    # MOVED ARRAYS
    # A moved array is written at its first cut, and the Metal2 carried to it as a path from the old via's
    # point. The array stage writes it at the old point with the carry as a patch, and odb then finds the
    # net's wire off the driver pin, so sign-off's extraction leaves the net without parasitics.
    def accept_relocation(self, net, occurrence, cut_layer, x, y, choice):
        below, above = self.tech.cut_between[cut_layer]
        first = choice["cuts"][0]
        cx, cy = (first[0] + first[2]) // 2, (first[1] + first[3]) // 2
        top = choice["landings"][1][1]
        half = self.tech.layers[above]["width"] // 2
        mx, my = min(max(x, top[0] + half), top[2] - half), min(max(y, top[1] + half), top[3] - half)
        route = [rect for layer, rect in choice["extensions"] if layer == above]
        corner = (mx, y) if route and route[0][1] == y - half and route[0][3] == y + half else (x, my)
        points = [(x, y)]
        for point in (corner, (mx, my), (cx, cy)):
            if point != points[-1]:
                points.append(point)
        points = [point for index, point in enumerate(points) if index in (0, len(points) - 1)
                  or not (points[index - 1][0] == point[0] == points[index + 1][0]
                          or points[index - 1][1] == point[1] == points[index + 1][1])]
        if any(a[0] != b[0] and a[1] != b[1] for a, b in zip(points, points[1:])):
            fail(f"{net}: the carry to the moved {cut_layer} array at ({cx}, {cy}) is not a straight or L path")
        name = self.via_name(cut_layer, cx, cy, choice["cuts"], choice["landings"])
        line = self.design.nets[net].vias[occurrence][0]
        self.via_swaps[line] = (self.design.nets[net].vias[occurrence][1], name)
        self.carries[line] = (net, cut_layer, (x, y), (cx, cy), above, points)
        self.index.removed |= self.via_lookup[(net, occurrence)]
        self.keep_pads(net, occurrence, choice["extensions"] + choice["landings"])
        for layer, rect in choice["extensions"] + choice["landings"]:
            self.index.add(net, layer, rect, ("new", net))
        for layer, rect in choice["extensions"]:
            if layer != above:
                self.extensions[net].append((layer, rect))
        for cut in choice["cuts"]:
            self.index.add(net, cut_layer, cut, ("new", net))
        return name

    def write(self, def_out, plan_out):
        super().write(def_out, plan_out)
        lines = Path(def_out).read_text().split("\n")
        moved = {}
        for number, (net, cut_layer, (x, y), (cx, cy), layer, points) in self.carries.items():
            name = self.via_swaps[number][1]
            first = self.design.nets[net].first
            found = [index for index in range(first, len(lines))
                     if re.search(rf"\(\s*{x}\s+{y}\s*\)\s+{name}\b", lines[index])]
            if not found:
                fail(f"{net}: no line places {name} at ({x}, {y})")
            text = lines[found[0]]
            end = text.rstrip().endswith(";")
            text = re.sub(rf"\(\s*{x}\s+{y}\s*\)(\s+{name})", rf"( {cx} {cy} )\1", text).rstrip().rstrip(";").rstrip()
            path = " ".join(f"( {px} {py} )" for px, py in points)
            lines[found[0]] = text + f"\n      NEW {layer} {path}" + (" ;" if end else "")
            moved[(net, cut_layer, x, y)] = (cx, cy)
        Path(def_out).write_text("\n".join(lines))
        rows = Path(plan_out).read_text().rstrip("\n").split("\n")
        rows[0] += "\tnew_x\tnew_y"
        for position in range(1, len(rows)):
            fields = rows[position].split("\t")
            cx, cy = moved.get((fields[0], fields[1], int(fields[2]), int(fields[3])), (fields[2], fields[3]))
            rows[position] += f"\t{cx}\t{cy}"
        Path(plan_out).write_text("\n".join(rows) + "\n")

    def gather(self):
        for (net, occurrence), (kind, row, choice, text) in sorted(self.outcome.items()):
            if kind in ("array", "moved"):
                self.conflicts[(net, row["cut_layer"], row["x"], row["y"])] = \
                    sorted(self.conflicts_of(net, row["cut_layer"], choice))
        self.say("")
        self.say("NETS ROUTED AGAIN")
        for (net, cut_layer, x, y), names in sorted(self.conflicts.items()):
            self.say(f"{net:<34} {cut_layer:<5} {x:>9} {y:>9}  {' '.join(names) if names else '-'}")
        return sorted({name for names in self.conflicts.values() for name in names})


def left_rows(stage, rows):
    """Rows over their target whose via the array stage left as it was."""
    design = stage.design
    kept = []
    for row in rows:
        if row["ratio"] <= row["target"] or row["cuts_needed"] <= row["cuts"]:
            continue
        net = design.nets.get(row["net"])
        if net is None:
            fail(f"table line {row['line']}: no net {row['net']}")
        design.routing(net)
        names = [name for line, name, x, y, layer in net.vias
                 if x == row["x"] and y == row["y"] and stage.via_cut(name) == row["cut_layer"]]
        if not names:
            fail(f"table line {row['line']}: no {row['cut_layer']} via of {row['net']} at ({row['x']}, {row['y']})")
        if row["via"] in names:
            kept.append(row)
    if not kept:
        fail("no via over its target is left in the input")
    return kept


def fixed_copy(def_path, fixed_path, movable):
    """The edited DEF with every net but the movable ones on FIXED wires, for the router."""
    lines = Path(def_path).read_text().split("\n")
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside:
            if line.lstrip().startswith("- "):
                name = line.split()[1]
            if name not in movable and "+ ROUTED" in line:
                lines[number] = line.replace("+ ROUTED", "+ FIXED")
    Path(fixed_path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def-fixed", required=True, help="the same DEF with every other net on FIXED wires")
    parser.add_argument("--nets", required=True, help="Tcl file with the nets to route again")
    parser.add_argument("--tries", type=int, default=400)
    parser.add_argument("--unordered", nargs="*", default=[],
                        help="nets whose wire a moved array left with no order in an earlier run")
    arguments = parser.parse_args()
    arguments.extend = True
    arguments.relocate = True
    arguments.unchecked = False

    stage = RouteStage(arguments)
    rows = left_rows(stage, read_table(arguments.table))
    stage.say(f"{len(rows)} vias over their target left by the array stage")
    stage.run(rows)
    reroute = stage.gather()
    stage.write(arguments.def_out, arguments.plan)
    fixed_copy(arguments.def_out, arguments.def_fixed, set(reroute))
    clock_nets = sorted({net for net, _, _, _ in stage.conflicts})
    with open(arguments.nets, "w") as stream:
        # each name braced, because DEF names keep their backslashes
        stream.write("set reroute_nets [list " + " ".join(f"{{{name}}}" for name in reroute) + "]\n")
        stream.write("set array_nets [list " + " ".join(f"{{{name}}}" for name in clock_nets) + "]\n")
    stage.say(f"clock vias routed: {len(rows)} vias left before, {len(stage.via_swaps)} replaced on "
              f"{len(clock_nets)} nets, {len(reroute)} signal nets to route again, {stage.elapsed:.0f} s")
    Path(arguments.report).write_text("\n".join(stage.report) + "\n")


if __name__ == "__main__":
    main()
