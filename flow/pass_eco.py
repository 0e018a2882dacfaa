#!/usr/bin/env python3
import argparse
import random
import re
import sys

from mask_eco import SEQUENTIAL, Netlist, database_name, read_lef_pins, read_liberty_functions
from metal_eco import read_placement

LAW_MEMORIES = ["west_low", "east_low", "west_high", "east_high"]
MOVED = "east_low"
WIDTH = 4096


def access_register(netlist, memory):
    names = [name for name in netlist.registers() if name.startswith(f"u_core.u_law_{memory}.u_collar.access_q")]
    if len(names) != 1:
        sys.exit(f"pass eco: {len(names)} access registers in law_{memory}'s collar")
    return names[0]


def owner(instance):
    match = re.match(r"u_core\.u_law_([a-z]+_[a-z]+)\.", instance)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of release 2.0")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of release 2.0")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    directions, widths = read_lef_pins(arguments.lef)
    functions = read_liberty_functions(arguments.liberty)
    netlist = Netlist(arguments.netlist, directions, widths)
    places = read_placement(arguments.def_path)

    # ACCESS LINES
    # Every net of the design is evaluated on random register and port words. The access line of each pass
    # is known by the function at the D pin of its collars' access registers.
    random.seed(21)

    class Words(dict):
        def __missing__(self, key):
            self[key] = random.getrandbits(WIDTH)
            return self[key]

    words = Words({"mask": (1 << WIDTH) - 1, "sg13g2_tielo": 0, "sg13g2_tiehi": (1 << WIDTH) - 1})
    memo = {}

    def value(net):
        return netlist.value(net, functions, words, memo)

    registers = {memory: access_register(netlist, memory) for memory in LAW_MEMORIES}
    lines = {memory: value(netlist.pins[register]["D"]) for memory, register in registers.items()}
    first, second = lines["west_low"], lines["west_high"]
    if lines["east_low"] != first or lines["east_high"] != second or first == second or first & second:
        sys.exit("pass eco: the access registers do not see two exclusive access lines, low and high pair")
    if not first or not second:
        sys.exit("pass eco: an access line is constant on random words")

    # PASS-DEPENDENT PINS
    # A net that carries either line, or its inverse, is a copy of it. Every load of a copy that is not
    # itself a buffer or inverter of the line is a pin that depends on the pass.
    mask = words["mask"]
    copies = {}
    for net, (driver, _) in netlist.driver.items():
        if SEQUENTIAL.match(netlist.masters[driver]) or netlist.is_leaf_master(netlist.masters[driver]):
            continue
        word = value(net)
        for name, line in (("first", first), ("second", second)):
            if word == line:
                copies[net] = (name, True)
            elif word == ~line & mask:
                copies[net] = (name, False)
    pins = []
    for net, (line, polarity) in sorted(copies.items()):
        for instance, pin in netlist.loads.get(net, []):
            outputs = [netlist.pins[instance][name] for name, direction in directions.get(netlist.masters[instance], {}).items()
                       if direction == "OUTPUT" and name in netlist.pins[instance]]
            if outputs and all(output in copies for output in outputs):
                continue
            pins.append((instance, pin, net, line, polarity))
    if not pins:
        sys.exit("pass eco: no pin depends on the pass")

    # PLAN
    # Each pin of the moved memory that takes the first line takes the nearest copy of the second line of
    # the same polarity. A pin of the moved memory that mixes the line with other logic cannot be moved by
    # rewiring alone.
    def distance(first_cell, second_cell):
        return abs(places[first_cell][0] - places[second_cell][0]) + abs(places[first_cell][1] - places[second_cell][1])

    rewires = []
    for instance, pin, net, line, polarity in pins:
        if owner(instance) != MOVED:
            continue
        if line != "first":
            sys.exit(f"pass eco: {instance}/{pin} of law_{MOVED} already takes the second line")
        if not SEQUENTIAL.match(netlist.masters[instance]) and not netlist.masters[instance].startswith("RM_"):
            sys.exit(f"pass eco: {instance}/{pin} of law_{MOVED} mixes the first line into other logic")
        targets = [(distance(netlist.driver[candidate][0], instance), candidate)
                   for candidate, (other, same) in copies.items() if other == "second" and same == polarity]
        if not targets:
            sys.exit(f"pass eco: no copy of the second line for {instance}/{pin}")
        length, target = min(targets)
        rewires.append((instance, pin, net, target, length))

    # CHECK
    # The rewired netlist again on new random words: the moved memory's pins carry the second line, and
    # every other pass-dependent pin keeps its own.
    for instance, pin, old, new, _ in rewires:
        netlist.pins[instance][pin] = new
        netlist.loads[old].remove((instance, pin))
        netlist.loads.setdefault(new, []).append((instance, pin))
    random.seed(22)
    words.clear()
    words.update({"mask": mask, "sg13g2_tielo": 0, "sg13g2_tiehi": mask})
    memo.clear()
    first = value(netlist.pins[registers["west_low"]]["D"])
    second = value(netlist.pins[registers["west_high"]]["D"])
    for instance, pin, net, line, polarity in pins:
        moved = owner(instance) == MOVED
        expected = second if moved or line == "second" else first
        expected = expected if polarity else ~expected & mask
        if value(netlist.pins[instance][pin]) != expected:
            sys.exit(f"pass eco: {instance}/{pin} does not carry the planned line after the change")
    if value(netlist.pins[registers[MOVED]]["D"]) != second:
        sys.exit(f"pass eco: law_{MOVED}'s access register does not take the second line")

    with open(arguments.output, "w") as output:
        output.write(f"# Generated by flow/pass_eco.py from {arguments.netlist}; do not edit.\n")
        output.write("set eco_new_nets {}\n")
        output.write("set eco_rewires {\n")
        for instance, pin, old, new, _ in rewires:
            output.write(f"  {{{{{database_name(instance)}}} {pin} {{{old}}} {{{new}}}}}\n")
        output.write("}\n")
    with open(arguments.report, "w") as report:
        report.write("MBIST pass ECO plan\n")
        report.write(f"copies of the access lines: {sum(1 for line, _ in copies.values() if line == 'first')} first, "
                     f"{sum(1 for line, _ in copies.values() if line == 'second')} second\n")
        report.write(f"pins that depend on the pass: {len(pins)}\n")
        for instance, pin, net, line, polarity in pins:
            where = f"({places[instance][0]:.1f}, {places[instance][1]:.1f})" if instance in places else ""
            report.write(f"  {instance}/{pin} {where}: {'' if polarity else 'inverse of the '}{line} line, net {net}, "
                         f"driven by {netlist.driver[net][0]}\n")
        report.write(f"pins rewired: {len(rewires)}\n")
        for instance, pin, old, new, length in rewires:
            report.write(f"  {instance}/{pin}: {old} -> {new} (driver {netlist.driver[new][0]}, {length:.1f} um away)\n")
        report.write("spare cells used: 0\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
