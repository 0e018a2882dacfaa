import argparse
import re
import sys
from pathlib import Path

from collections import Counter

from clock_vias_check import Problems, read_tsv, sections


def reroute_nets(path):
    text = Path(path).read_text()
    match = re.search(r"^set reroute_nets \[list (.*)\]$", text, re.MULTILINE)
    if not match:
        raise ValueError(f"{path} names no nets to route again")
    return set(re.findall(r"\{([^}]*)\}", match.group(1)))


def compare_defs(label, before, after, planned, rerouted, problems):
    components_before, nets_before = sections(before)
    components_after, nets_after = sections(after)
    if components_before != components_after:
        problems.add("component sections that differ", label)
    if set(nets_before) != set(nets_after):
        problems.add("net lists that differ", label)
    differ = {name for name in nets_before if nets_before[name] != nets_after.get(name)}
    for name in sorted(differ - planned - rerouted):
        problems.add("nets changed outside the plan", f"{label}: {name}")
    for name in sorted(planned - differ):
        problems.add("planned nets left unchanged", f"{label}: {name}")
    print(f"{label}: {len(components_before)} component lines equal: {components_before == components_after}, "
          f"{len(differ)} of {len(nets_before)} nets differ ({len(differ & planned)} with new arrays, "
          f"{len(differ & rerouted)} of {len(rerouted)} routed again), none outside them: "
          f"{not differ - planned - rerouted}")


def compare_vias(before_path, after_path, plan, problems):
    """Every clock net via as before, but the planned ones, which must be the new arrays. A moved array
    stands at its own point (new_x, new_y) instead of the old via's."""
    def key(row, x="x", y="y"):
        return (row["net"], row["cut_layer"], int(row[x]), int(row[y]))

    moved = {key(row): key(row, "new_x", "new_y") if "new_x" in row else key(row) for row in plan}
    planned = {moved[key(row)]: row for row in plan}
    before = read_tsv(before_path)
    after = {key(row): row for row in read_tsv(after_path)}
    cuts = Counter()
    seen = set()
    for row in before:
        old = key(row)
        place = moved.get(old, old)
        seen.add(place)
        new = after.get(place)
        if new is None:
            problems.add("database vias lost", str(place))
            continue
        if place in planned:
            if new["via"] != planned[place]["new_via"] or int(new["cuts"]) != int(planned[place]["cuts"]):
                problems.add("replaced vias not as planned", f"{place}: {new['via']} with {new['cuts']} cuts")
            cuts[(row["cut_layer"], int(new["cuts"]))] += 1
        elif (new["via"], new["cuts"]) != (row["via"], row["cuts"]):
            problems.add("vias changed outside the plan", str(place))
    if len(before) != len(after):
        problems.add("via counts that differ", f"{len(before)} before, {len(after)} after")
    for place in sorted(set(planned) - seen):
        problems.add("planned vias not in the database", str(place))
    print(f"database: {len(after)} clock net vias, replaced as planned: "
          + ", ".join(f"{count} {layer} with {number} cuts" for (layer, number), count in sorted(cuts.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--def-before", required=True)
    parser.add_argument("--def-after", required=True)
    parser.add_argument("--vias-before", required=True)
    parser.add_argument("--vias-after", required=True)
    parser.add_argument("--netlist-before", required=True)
    parser.add_argument("--netlist-after", required=True)
    arguments = parser.parse_args()

    problems = Problems()
    try:
        plan = read_tsv(arguments.plan)
        planned = {row["net"] for row in plan}
        rerouted = reroute_nets(arguments.nets)
        if planned & rerouted:
            problems.add("clock nets among the nets routed again", " ".join(sorted(planned & rerouted)))
        compare_defs("written DEF", arguments.def_before, arguments.def_after, planned, rerouted, problems)
        compare_vias(arguments.vias_before, arguments.vias_after, plan, problems)
        if Path(arguments.netlist_before).read_bytes() != Path(arguments.netlist_after).read_bytes():
            problems.add("netlists that differ", arguments.netlist_after)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL clock vias route check: {error}")
        return 1
    count = problems.report()
    print(("PASS" if not count else "FAIL") + f" clock vias route check: {len(plan)} vias replaced, "
          f"{len(rerouted)} nets routed again" + (f", {count} problems" if count else ""))
    return 0 if not count else 1


if __name__ == "__main__":
    sys.exit(main())
