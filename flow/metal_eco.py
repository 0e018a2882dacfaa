#!/usr/bin/env python3
import argparse
import random
import re
import sys

from mask_eco import SEQUENTIAL, Netlist, database_name, read_lef_pins, read_liberty_functions

SPARE = re.compile(r"^spare_([a-z]+[0-9]*[a-z])_(mux2|nand2|nor2|inv|buf|flop|tielow|tiehigh)_(\d+)$")
ELEMENTS = 8
LINES = 2


def read_placement(path):
    """Lower-left corner of every component in the DEF, in microns."""
    places = {}
    units = 1000
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def register(netlist, text):
    names = [name for name in netlist.registers() if text in name]
    if len(names) != 1:
        sys.exit(f"metal eco: {len(names)} registers match {text}")
    return names[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of release 1.1")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of release 1.1")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions, widths = read_lef_pins(arguments.lef)
    functions = read_liberty_functions(arguments.liberty)
    netlist = Netlist(arguments.netlist, directions, widths)
    places = read_placement(arguments.def_path)

    # SPARE CELLS
    spares = {}
    tie_high = {}
    for name, master in netlist.masters.items():
        match = SPARE.match(name)
        if not match:
            continue
        group, kind = match.group(1), match.group(2)
        if kind == "tiehigh":
            tie_high[group] = netlist.pins[name]["L_HI"]
        elif kind != "tielow":
            spares.setdefault(kind, []).append((name, group))
    used = set()

    def distance(first, second):
        return abs(places[first][0] - places[second][0]) + abs(places[first][1] - places[second][1])

    def nearest(kind, target):
        free = [(distance(name, target), name, group) for name, group in spares[kind] if name not in used]
        if not free:
            sys.exit(f"metal eco: no free spare {kind}")
        _, name, group = min(free)
        used.add(name)
        return name, group

    # Each entry: instance, pin, old net (cut), new net
    rewires = []
    new_nets = []
    changes = []

    def rewire(instance, pin, net):
        old = netlist.pins[instance].get(pin)
        rewires.append((instance, pin, old, net))

    # RANGE EVENTS OF DROPPED ELEMENTS
    # Each range register takes event AND NOT drop through a spare MUX2, whose A1 stays tied low. The mask
    # register drives the first adder level beside it, so its far MUX2 cells hang on a spare buffer next
    # to it, which keeps that load off the adder paths.
    for element in range(ELEMENTS):
        drop = register(netlist, f"u_firing_ctrl.element_drop[{element}]$")
        drop_net = netlist.pins[drop]["Q"]
        buffer, _ = nearest("buf", drop)
        buffered = f"eco_drop_{element}"
        new_nets.append(buffered)
        rewire(buffer, "A", drop_net)
        rewire(buffer, "X", buffered)
        for line in range(LINES):
            flop = register(netlist, f"g_slice[{element}].u_slice.g_engine[{line}].u_focal_law.range_error$")
            event = netlist.pins[flop]["D"]
            mux, group = nearest("mux2", flop)
            net = f"eco_range_{element}_{line}"
            new_nets.append(net)
            rewire(mux, "A0", event)
            rewire(mux, "S", buffered)
            rewire(mux, "X", net)
            rewire(flop, "D", net)
            changes.append(("range", flop, mux, group, event, drop_net, net))

    # REVISION 3
    # ID bit 4 is loaded as 1: the load of miso_shift[4] ORs in the net that is 1 exactly when the read
    # address is 0 in the cycle that loads the shift register. That net is found by its function.
    shift = register(netlist, "u_spi_regs.miso_shift[4]$")
    names = [f"u_spi_regs.frame[{bit}]$" for bit in range(7)] + ["u_spi_mosi_sync.q"]
    names += [f"u_spi_regs.bit_count[{bit}]$" for bit in range(5)]
    names += ["u_spi_regs.armed$", "u_spi_cs_n_sync.q", "u_spi_sclk_sync.q", "u_spi_regs.sclk_history$"]
    leaves = [register(netlist, name) for name in names]
    width = 1 << len(leaves)
    mask = (1 << width) - 1
    columns = []
    for index in range(len(leaves)):
        block = ((1 << (1 << index)) - 1) << (1 << index)
        word = 0
        period = 2 << index
        for start in range(0, width, period):
            word |= block << start
        columns.append(word & mask)
    matches = None
    for seed in (1, 2, 3):
        random.seed(seed)
        sources = {"mask": mask, "sg13g2_tielo": 0, "sg13g2_tiehi": mask}
        sources.update({f"{leaf}/Q": column for leaf, column in zip(leaves, columns)})

        class Words(dict):
            def __missing__(self, key):
                self[key] = random.getrandbits(width)
                return self[key]

        sources = Words(sources)
        frame = columns[0:7]
        mosi = columns[7]
        count = columns[8:13]
        armed, chip_select, sclk, history = columns[13:17]
        address_zero = mask
        for word in frame[:6] + [mosi]:
            address_zero &= ~word & mask
        count_seven = count[0] & count[1] & count[2] & ~count[3] & ~count[4] & mask
        load = armed & sclk & ~history & count_seven & frame[6] & ~chip_select & mask
        target = load & address_zero
        memo = {}
        found = set()
        for net, (driver, pin) in netlist.driver.items():
            if not driver.startswith("u_core.u_spi_regs.") or SEQUENTIAL.match(netlist.masters[driver]):
                continue
            if netlist.value(net, functions, sources, memo) == target:
                found.add(net)
        matches = found if matches is None else matches & found
    if len(matches) != 1:
        sys.exit(f"metal eco: {len(matches)} nets load ID bit 4 ({' '.join(sorted(matches))})")
    select = matches.pop()
    data = netlist.pins[shift]["D"]
    mux, group = nearest("mux2", shift)
    net = "eco_id_4"
    new_nets.append(net)
    rewire(mux, "A0", data)
    rewire(mux, "A1", tie_high[group])
    rewire(mux, "S", select)
    rewire(mux, "X", net)
    rewire(shift, "D", net)
    changes.append(("id", shift, mux, group, data, select, net))

    # CHECK
    # The rewired netlist, simulated on random words: each range register's D is event AND NOT drop, and
    # the shift register's D is the old D OR the select.
    for instance, pin, old, net in rewires:
        netlist.pins[instance][pin] = net
    netlist.driver = {}
    netlist.loads = {}
    for name, pins in netlist.pins.items():
        master_pins = directions.get(netlist.masters[name], {})
        for pin, net in pins.items():
            if master_pins.get(pin) == "OUTPUT":
                netlist.driver[net] = (name, pin)
            elif master_pins.get(pin) == "INPUT":
                netlist.loads.setdefault(net, []).append((name, pin))
    random.seed(4)
    words = {"mask": (1 << 4096) - 1, "sg13g2_tielo": 0, "sg13g2_tiehi": (1 << 4096) - 1}

    class Random(dict):
        def __missing__(self, key):
            self[key] = random.getrandbits(4096)
            return self[key]

    words = Random(words)
    memo = {}
    value = lambda net: netlist.value(net, functions, words, memo)
    for kind, flop, mux, group, first, second, net in changes:
        now = value(netlist.pins[flop]["D"])
        expected = value(first) & ~value(second) if kind == "range" else value(first) | value(second)
        if now != expected & words["mask"]:
            sys.exit(f"metal eco: {flop} D is not the planned function")

    # TIE NETS
    cut_ties = sorted({old for _, _, old, _ in rewires if old and "_tie" in old})
    with open(arguments.output, "w") as output:
        output.write(f"# Generated by flow/metal_eco.py from {arguments.netlist}; do not edit.\n")
        output.write("set eco_new_nets {" + " ".join(new_nets) + "}\n")
        output.write("set eco_rewires {\n")
        for instance, pin, old, net in rewires:
            output.write(f"  {{{{{database_name(instance)}}} {pin} {{{old or ''}}} {{{net}}}}}\n")
        output.write("}\n")
    with open(arguments.report, "w") as report:
        report.write("metal eco plan\n")
        report.write(f"spare cells used: {len(used)}\n")
        report.write(f"new nets: {len(new_nets)}\n")
        report.write(f"tie nets cut: {len(cut_ties)}\n")
        report.write(f"ID bit 4 select net: {select}\n")
        for kind, flop, mux, group, first, second, net in changes:
            report.write(f"{kind} {flop} <- {mux} ({group}, {distance(mux, flop):.1f} um): "
                         f"{first}, {second} -> {net}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
