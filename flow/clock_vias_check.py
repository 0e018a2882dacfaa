import argparse
import csv
import sys
from collections import Counter, defaultdict
from pathlib import Path

GDS_CUTS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}


class Problems:
    def __init__(self):
        self.items = defaultdict(list)

    def add(self, kind, text):
        self.items[kind].append(text)

    def report(self):
        for kind, texts in self.items.items():
            print(f"error: {len(texts)} {kind}, first: {texts[0]}")
        return sum(len(texts) for texts in self.items.values())


def read_tsv(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} holds no row")
    return rows


def sections(path):
    """The COMPONENTS text, and the text of every net in NETS by name."""
    components = []
    nets = {}
    where = None
    name = None
    for line in Path(path).read_text().split("\n"):
        if line.startswith("COMPONENTS "):
            where = "components"
        elif line.startswith("END COMPONENTS"):
            where = None
        elif line.startswith("NETS "):
            where = "nets"
        elif line.startswith("END NETS"):
            where = None
        elif where == "components":
            components.append(line)
        elif where == "nets":
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                nets[name] = []
            if name:
                nets[name].append(line)
    if not components or not nets:
        raise ValueError(f"{path} has no COMPONENTS or NETS")
    return components, {key: "\n".join(value) for key, value in nets.items()}


def compare_defs(label, before, after, changed, problems):
    components_before, nets_before = sections(before)
    components_after, nets_after = sections(after)
    if components_before != components_after:
        problems.add("component sections that differ", label)
    if set(nets_before) != set(nets_after):
        problems.add("net lists that differ", label)
    differ = {name for name in nets_before if nets_before[name] != nets_after.get(name)}
    unexpected = differ - changed
    unchanged = changed - differ
    for name in sorted(unexpected):
        problems.add("nets changed outside the plan", f"{label}: {name}")
    for name in sorted(unchanged):
        problems.add("planned nets left unchanged", f"{label}: {name}")
    print(f"{label}: {len(components_before)} component lines equal: {components_before == components_after}, "
          f"{len(differ)} of {len(nets_before)} nets differ, all of them planned: {not unexpected}")


def compare_vias(before_path, after_path, plan, problems):
    before = read_tsv(before_path)
    after = read_tsv(after_path)
    planned = {(row["net"], row["cut_layer"], int(row["x"]), int(row["y"])): row for row in plan}
    after_at = {(row["net"], row["cut_layer"], int(row["x"]), int(row["y"])): row for row in after}
    cuts = Counter()
    for row in before:
        key = (row["net"], row["cut_layer"], int(row["x"]), int(row["y"]))
        new = after_at.get(key)
        if key in planned and planned[key]["kind"] == "moved":
            box = [int(planned[key][name]) for name in ("x0", "y0", "x1", "y1")]
            new = after_at.get((key[0], key[1], (box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
        if new is None:
            problems.add("database vias lost", str(key))
            continue
        if key in planned:
            if new["via"] != planned[key]["new_via"] or int(new["cuts"]) != int(planned[key]["cuts"]):
                problems.add("replaced vias not as planned", f"{key}: {new['via']} with {new['cuts']} cuts")
            cuts[(row["cut_layer"], int(new["cuts"]))] += 1
        elif (new["via"], new["cuts"]) != (row["via"], row["cuts"]):
            problems.add("vias changed outside the plan", str(key))
    if len(before) != len(after):
        problems.add("via counts that differ", f"{len(before)} before, {len(after)} after")
    missing = set(planned) - {(row["net"], row["cut_layer"], int(row["x"]), int(row["y"])) for row in before}
    for key in sorted(missing):
        problems.add("planned vias not in the database", str(key))
    print(f"database: {len(after)} clock net vias, replaced as planned: "
          + ", ".join(f"{count} {layer} with {number} cuts" for (layer, number), count in sorted(cuts.items())))


def count_cuts(gds_path, plan, problems, label):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    found = Counter()
    short = 0
    for row in plan:
        layer = layout.find_layer(*GDS_CUTS[row["cut_layer"]])
        if layer is None:
            problems.add("GDS without a cut layer", f"{label}: {row['cut_layer']}")
            return
        box = db.Box(int(row["x0"]), int(row["y0"]), int(row["x1"]), int(row["y1"]))
        count = 0
        iterator = top.begin_shapes_rec_touching(layer, box.enlarged(-1, -1))
        while not iterator.at_end():
            count += 1
            iterator.next()
        found[row["cut_layer"]] += count
        if label == "after" and count != int(row["cuts"]):
            short += 1
            problems.add("new vias without every cut in the GDS", f"{row['net']} {row['cut_layer']} at "
                         f"({row['x']}, {row['y']}): {count} of {row['cuts']}")
    print(f"GDS {label} ({gds_path}): cuts in the new vias' boxes: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(found.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def-before", required=True)
    parser.add_argument("--def-after", required=True)
    parser.add_argument("--written-before", required=True)
    parser.add_argument("--written-after", required=True)
    parser.add_argument("--vias-before", required=True)
    parser.add_argument("--vias-after", required=True)
    parser.add_argument("--netlist-before", required=True)
    parser.add_argument("--netlist-after", required=True)
    parser.add_argument("--gds-before")
    parser.add_argument("--gds-after")
    arguments = parser.parse_args()

    problems = Problems()
    try:
        plan = read_tsv(arguments.plan)
        changed = {row["net"] for row in plan}
        compare_defs("edited DEF", arguments.def_before, arguments.def_after, changed, problems)
        compare_defs("written DEF", arguments.written_before, arguments.written_after, changed, problems)
        compare_vias(arguments.vias_before, arguments.vias_after, plan, problems)
        if Path(arguments.netlist_before).read_bytes() != Path(arguments.netlist_after).read_bytes():
            problems.add("netlists that differ", arguments.netlist_after)
        if arguments.gds_after:
            count_cuts(arguments.gds_after, plan, problems, "after")
        if arguments.gds_before:
            count_cuts(arguments.gds_before, plan, problems, "before")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL clock vias check: {error}")
        return 1
    count = problems.report()
    print(("PASS" if not count else "FAIL") + f" clock vias check: {len(plan)} vias replaced"
          + (f", {count} problems" if count else ""))
    return 0 if not count else 1


if __name__ == "__main__":
    sys.exit(main())
