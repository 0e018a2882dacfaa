#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LAYER = re.compile(r"^(Metal\d|TopMetal\d)$")
VIA = re.compile(r"^(Via\d|TopVia\d)")


def wiring(path):
    """Each regular net's wiring, as a multiset of (layer, element) pairs."""
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("END NETS", start.end())
    nets = {}
    for match in re.finditer(r"^\s*- (\S+) (.*?);\n", text[start.end():end], re.M | re.S):
        name, body = match.group(1), match.group(2)
        elements = collections.Counter()
        for part in re.split(r"\+ ROUTED |\bNEW ", body)[1:]:
            words = part.replace("+", " ").split()
            if not words or not LAYER.match(words[0]):
                continue
            layer = words[0]
            points = [word for word in words[1:] if word not in ("(", ")")]
            vias = [word for word in points if VIA.match(word)]
            geometry = " ".join(word for word in points if not VIA.match(word))
            elements[(layer, geometry)] += 1
            for via in vias:
                elements[(VIA.match(via).group(1), geometry + " " + via)] += 1
        nets[name] = elements
    return nets


def special_wiring(path):
    """The SPECIALNETS section: supply nets and their wiring, as written."""
    text = open(path).read()
    start = re.search(r"^SPECIALNETS \d+ ;\n", text, re.M)
    if not start:
        sys.exit(f"{path}: no SPECIALNETS section")
    return text[start.start():text.index("END SPECIALNETS", start.end())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    before = wiring(arguments.before)
    after = wiring(arguments.after)
    changed_nets = []
    layers = collections.defaultdict(lambda: [0, 0])
    for name in sorted(set(before) | set(after)):
        old = before.get(name, collections.Counter())
        new = after.get(name, collections.Counter())
        if old == new:
            continue
        changed_nets.append(name)
        for (layer, _), count in (old - new).items():
            layers[layer][0] += count
        for (layer, _), count in (new - old).items():
            layers[layer][1] += count
    special_same = special_wiring(arguments.before) == special_wiring(arguments.after)
    order = sorted(layers, key=lambda name: (name.startswith("Top"), name[-1], not name.startswith(("Via", "TopVia"))))
    with open(arguments.report, "w") as report:
        report.write(f"nets whose wiring changed: {len(changed_nets)}\n")
        report.write(f"supply wiring: {'unchanged' if special_same else 'CHANGED'}\n")
        report.write("changed layers: " + " ".join(order) + "\n")
        for layer in order:
            removed, added = layers[layer]
            report.write(f"  {layer:10s} elements removed {removed:6d}, added {added:6d}\n")
        for name in changed_nets:
            report.write(f"net {name}\n")
    print("".join(open(arguments.report).readlines()[:3 + len(order)]), end="")


if __name__ == "__main__":
    main()
