import argparse
import re
import sys
from pathlib import Path

from clock_vias_route_check import reroute_nets


def split(path):
    """The DEF lines, the VIAS entries by name, and the NETS entries by name with their line spans."""
    lines = Path(path).read_text().split("\n")
    vias = {}
    nets = {}
    where = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("VIAS "):
            where = "vias"
        elif line.startswith("END VIAS"):
            where = None
        elif line.startswith("NETS "):
            where = "nets"
        elif line.startswith("END NETS"):
            where = None
            name = None
        elif where == "vias" and line.lstrip().startswith("- "):
            vias[line.split()[1]] = [number, number]
            name = line.split()[1]
        elif where == "vias" and name:
            vias[name][1] = number
        elif where == "nets":
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                nets[name] = [number, number]
            elif name:
                nets[name][1] = number
    if not nets:
        raise ValueError(f"{path} has no NETS")
    return lines, vias, nets


POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
RECT = re.compile(r"^(\s*(?:\+ \w+|NEW) \S+(?: TAPER)?) \(\s*(-?\d+)\s+(-?\d+)\s*\) RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def shapes(text):
    """A net's DEF text with each patch written by its corners, since the router moves a patch's anchor."""
    normal = []
    for line in text:
        line = line.rstrip().rstrip(";").rstrip()
        match = RECT.match(line)
        if match:
            x, y, x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
            line = f"{match.group(1).strip()} RECT {x + x0} {y + y0} {x + x1} {y + y1}"
        else:
            last = [None, None]

            def expand(point):
                for axis in (0, 1):
                    if point.group(axis + 1) != "*":
                        last[axis] = point.group(axis + 1)
                return f"( {last[0]} {last[1]} )"

            line = POINT.sub(expand, line)
        normal.append(" ".join(line.split()))
    return sorted(normal)


def extents(text):
    """The box of the points of each wire statement in a net's DEF text."""
    boxes = []
    for line in text:
        points = []
        last = None
        for match in POINT.finditer(line.split(" RECT ")[0]):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
            last = (x, y)
        if points and ("ROUTED" in line or "FIXED" in line or line.lstrip().startswith("NEW")):
            boxes.append((min(x for x, _ in points), min(y for _, y in points),
                          max(x for x, _ in points), max(y for _, y in points)))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def-in", required=True, help="DEF with the new arrays")
    parser.add_argument("--def-fixed", required=True, help="the same DEF as given to the router")
    parser.add_argument("--routed", required=True, help="DEF written by the router")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--windows", required=True, help="plan rows and the wires of the rerouted nets, for DRC")
    arguments = parser.parse_args()

    try:
        rerouted = reroute_nets(arguments.nets)
        lines, vias, nets = split(arguments.def_in)
        routed_lines, routed_vias, routed_nets = split(arguments.routed)
        fixed_lines, _, fixed_nets = split(arguments.def_fixed)
    except (OSError, ValueError) as error:
        print(f"FAIL clock vias merge: {error}")
        return 1
    missing = sorted(rerouted - set(routed_nets) - set(nets))
    if missing or set(nets) != set(routed_nets):
        print(f"FAIL clock vias merge: the two DEFs hold different nets ({' '.join(missing[:5])})")
        return 1

    # The router may add a stub to a FIXED clock net whose moved array it takes for an open. The stub is
    # dropped with the rest of its output for that net, and any other change fails.
    planned = {line.split("\t")[0] for line in Path(arguments.plan).read_text().split("\n")[1:] if line}
    moved = []
    stubs = []
    for name, (first, last) in fixed_nets.items():
        if name in rerouted:
            continue
        routed_first, routed_last = routed_nets[name]
        before = shapes(fixed_lines[first:last + 1])
        after = shapes(routed_lines[routed_first:routed_last + 1])
        if before == after:
            continue
        if name in planned and not set(before) - set(after):
            stubs.append(name)
        else:
            moved.append(name)
    if moved:
        print(f"FAIL clock vias merge: the router changed {len(moved)} nets on FIXED wires, first: {moved[0]}")
        return 1
    if stubs:
        print(f"clock vias merge: router stubs dropped from {len(stubs)} clock nets: {' '.join(stubs)}")

    # Only the rerouted nets take the router's wires. Every other net keeps its input text, on ROUTED wires,
    # and the router was seen to leave its shapes as they were.
    replace = {}
    used = set()
    for name in rerouted:
        first, last = routed_nets[name]
        text = routed_lines[first:last + 1]
        replace[nets[name][0]] = (nets[name][1], text)
        for line in text:
            fields = line.replace(";", " ").split()
            used.update(field for field in fields if field in routed_vias)
    added = sorted(name for name in used if name not in vias)
    out = []
    number = 0
    while number < len(lines):
        if number in replace:
            last, text = replace[number]
            out += text
            number = last + 1
            continue
        line = lines[number]
        if line.startswith("VIAS ") and added:
            out.append(f"VIAS {int(line.split()[1]) + len(added)} ;")
        elif line.startswith("END VIAS") and added:
            for name in added:
                first, last = routed_vias[name]
                out += routed_lines[first:last + 1]
            out.append(line)
        else:
            out.append(line)
        number += 1
    if added and not any(line.startswith("VIAS ") for line in lines):
        print("FAIL clock vias merge: the router used new vias and the input has no VIAS section")
        return 1
    Path(arguments.def_out).write_text("\n".join(out))

    # DRC WINDOWS
    rows = Path(arguments.plan).read_text().rstrip("\n").split("\n")
    header = rows[0].split("\t")
    for name in sorted(rerouted):
        first, last = nets[name]
        routed_first, routed_last = routed_nets[name]
        for box in extents(lines[first:last + 1]) + extents(routed_lines[routed_first:routed_last + 1]):
            values = dict.fromkeys(header, "-")
            values.update(net=name, x=box[0], y=box[1], x0=box[0], y0=box[1], x1=box[2], y1=box[3])
            rows.append("\t".join(str(values[key]) for key in header))
    Path(arguments.windows).write_text("\n".join(rows) + "\n")
    print(f"clock vias merge: {len(rerouted)} nets take the router's wires, {len(nets) - len(rerouted)} keep "
          f"their input text, {len(added)} via definitions added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
