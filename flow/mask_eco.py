#!/usr/bin/env python3
import argparse
import random
import re
import sys

# CELL CLASSES
# A cone stops at these: their outputs are state, supply levels or signals from outside the core logic.
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dllrq|dlhq|dllq|dlhrq|dlhr|dllr)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
PAD = re.compile(r"^sg13g2_IOPad")
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def read_lef_pins(paths):
    """Pin directions and bus widths of every macro in the LEF files."""
    directions = {}
    widths = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                    widths[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                    bus = re.match(r"^(.*)\[(\d+)\]$", pin)
                    if bus:
                        name, bit = bus.group(1), int(bus.group(2))
                        widths[macro][name] = max(widths[macro].get(name, 0), bit + 1)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions, widths


def read_liberty_functions(paths):
    """Output functions of the combinational cells, as Python callables on integer words."""
    functions = {}
    for path in paths:
        cell = pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"v['\1']", match.group(1))
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([01])\b", lambda m: "0" if m.group(1) == "0" else "-1", expression)
                    functions.setdefault(cell, {})[pin] = eval("lambda v: " + expression)
    return functions


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in re.finditer(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


class Netlist:
    """A flat gate-level netlist: instances with their masters and pin nets, and each net's driver and loads."""

    def __init__(self, path, directions, widths):
        self.masters = {}
        self.pins = {}
        self.ports = set()
        with open(path) as source:
            words = list(tokens(source.read()))
        index = 0
        declarations = {"input", "output", "inout", "wire"}
        while index < len(words):
            word = words[index]
            if word == "endmodule":
                break
            if word == "module" or word in declarations:
                end = words.index(";", index)
                if word in ("input", "output", "inout"):
                    for name in words[index + 1:end]:
                        if name not in (",", "[", "]", ":") and not name.isdigit():
                            self.ports.add(name)
                index = end + 1
                continue
            master, name = word, words[index + 1]
            end = words.index(";", index)
            self.masters[name] = master
            self.pins[name] = self.connections(words[index + 3:end - 1], master, widths.get(master, {}))
            index = end + 1

        self.driver = {}
        self.loads = {}
        for name, pins in self.pins.items():
            master_pins = directions.get(self.masters[name], {})
            for pin, net in pins.items():
                if master_pins.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif master_pins.get(pin) == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def connections(words, master, widths):
        pins = {}
        index = 0
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            depth = 0
            start = index + 2
            position = start
            while True:
                if words[position] == "(":
                    depth += 1
                elif words[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            inner = [w for w in words[start + 1:position] if w not in ("{", "}", ",")]
            nets = []
            for item_index, item in enumerate(inner):
                if item == "]":
                    nets[-1] += "[" + inner[item_index - 1] + "]"
                elif item != "[" and not (item_index and inner[item_index - 1] == "["):
                    nets.append(item)
            if pin not in widths:
                if len(nets) == 1:
                    pins[pin] = nets[0]
            else:
                for bit, net in zip(range(widths[pin] - 1, -1, -1), nets):
                    pins[f"{pin}[{bit}]"] = net
            index = position + 1
        return pins

    def is_leaf_master(self, master):
        return bool(SEQUENTIAL.match(master) or CLOCK_GATE.match(master) or TIE.match(master)
                    or PAD.match(master) or not master.startswith("sg13g2_"))

    def cone(self, net, cells):
        """Adds the combinational cells behind net to cells and returns the leaves that feed them."""
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                leaves.add(net)
                continue
            cell = driver[0]
            if self.is_leaf_master(self.masters[cell]):
                leaves.add(net)
                continue
            cells.add(cell)
            for pin, input_net in self.pins[cell].items():
                if (cell, pin) in self.loads.get(input_net, []):
                    stack.append(input_net)
        return leaves

    def value(self, net, functions, sources, memo):
        """Bit-parallel value of net, with random words at the leaves, keyed by the instance and pin that drive them."""
        if net in memo:
            return memo[net]
        driver = self.driver.get(net)
        if driver is None:
            key = "port " + net
        elif TIE.match(self.masters[driver[0]]):
            key = self.masters[driver[0]]
        elif self.is_leaf_master(self.masters[driver[0]]):
            key = "%s/%s" % driver
        else:
            cell = driver[0]
            inputs = {pin: self.value(input_net, functions, sources, memo) for pin, input_net in self.pins[cell].items()
                      if (cell, pin) in self.loads.get(input_net, [])}
            memo[net] = functions[self.masters[cell]][driver[1]](inputs) & sources["mask"]
            return memo[net]
        memo[net] = sources[key]
        return memo[net]

    def registers(self):
        return sorted(name for name, master in self.masters.items() if SEQUENTIAL.match(master))


class BiasedWords(dict):
    """Random words for leaves, each leaf with its own probability of a 1."""

    def __init__(self, fixed, width):
        super().__init__(fixed)
        self.width = width

    def __missing__(self, key):
        word = random.getrandbits(self.width)
        for _ in range(random.choice((0, 0, 1, 2, 3))):
            word = word & random.getrandbits(self.width) if random.random() < 0.5 else word | random.getrandbits(self.width)
        self[key] = word
        return word


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--placed", required=True, help="final netlist of the routed database")
    parser.add_argument("--reference", help="synthesized netlist behind the routed database, to check the register list")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="cell functions for the check against --reference")
    parser.add_argument("--changed", action="append", default=[], help="regular expression for registers whose cone is replaced")
    parser.add_argument("--prefix", default="eco_mask")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions, widths = read_lef_pins(arguments.lef)
    patched = Netlist(arguments.patched, directions, widths)
    placed = Netlist(arguments.placed, directions, widths)

    # REGISTERS
    registers = patched.registers()
    new = [name for name in registers if name not in placed.masters]
    changed = [name for name in registers if name in placed.masters
               and any(re.fullmatch(pattern, name) for pattern in arguments.changed)]
    for pattern in arguments.changed:
        if not any(re.fullmatch(pattern, name) for name in changed):
            sys.exit(f"mask eco: no register of both netlists matches {pattern}")

    # Every register whose cone differs from the one synthesized for the routed database must be on the list.
    if arguments.reference:
        reference = Netlist(arguments.reference, directions, widths)
        # Both netlists see the same random words at the same leaves; a register whose D differs on any of
        # them has a changed next-state function. Each leaf is 1 with a probability drawn from a few, so that
        # wide decoders (register addresses) are hit too. Equal words are no proof, which equivalence gives.
        functions = read_liberty_functions(arguments.liberty)
        random.seed(1)
        width = 4096
        differing = set()
        for round in range(24):
            sources = {"width": width, "mask": (1 << width) - 1, "sg13g2_tielo": 0, "sg13g2_tiehi": (1 << width) - 1}
            sources = BiasedWords(sources, width)
            patched_memo = {}
            reference_memo = {}
            for name in registers:
                if name in reference.masters:
                    now = patched.value(patched.pins[name]["D"], functions, sources, patched_memo)
                    before = reference.value(reference.pins[name]["D"], functions, sources, reference_memo)
                    if now != before:
                        differing.add(name)
        missed = sorted(set(differing) - set(changed))
        unchanged = sorted(set(changed) - set(differing))
        dropped = [name for name in reference.registers() if name not in patched.masters]
        print(f"registers with a changed cone: {len(differing)}, listed {len(changed)}, "
              f"listed but unchanged {len(unchanged)}, dropped {len(dropped)}")
        for name in missed:
            print(f"  not listed: {name}")
        for name in dropped:
            print(f"  dropped: {name}")
        for name in unchanged:
            print(f"  listed, no difference seen: {name}")
        if missed or dropped:
            sys.exit("mask eco: the register list misses changed or dropped registers")

    # CONES
    cells = set()
    leaves = set()
    for name in changed + new:
        leaves |= patched.cone(patched.pins[name]["D"], cells)
    order = sorted(cells)
    cell_name = {cell: f"{arguments.prefix}_{index}" for index, cell in enumerate(order)}

    # Nets inside the cone get new names; leaves name the instance and pin that drives them in both netlists.
    net_name = {}
    for cell in order:
        for pin, net in patched.pins[cell].items():
            if directions[patched.masters[cell]].get(pin) == "OUTPUT":
                net_name[net] = f"{arguments.prefix}_net_{len(net_name)}"
    leaf_of = {}
    for net in sorted(leaves):
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"mask eco: cone leaf {net} has no driver")
        if TIE.match(patched.masters[driver[0]]):
            leaf_of[net] = ("tie", patched.masters[driver[0]])
            continue
        instance, pin = driver
        if instance not in placed.masters:
            if instance in new:
                leaf_of[net] = ("new", instance, pin)
                continue
            sys.exit(f"mask eco: leaf {instance}/{pin} is not in the placed netlist")
        if pin not in placed.pins[instance]:
            sys.exit(f"mask eco: leaf pin {instance}/{pin} is unconnected in the placed netlist")
        leaf_of[net] = ("existing", instance, pin, placed.pins[instance][pin])

    def reference(net):
        if net in net_name:
            return ["net", net_name[net]]
        kind = leaf_of[net]
        if kind[0] == "tie":
            return ["tie", kind[1]]
        if kind[0] == "new":
            return ["pin", database_name(kind[1]), kind[2]]
        return ["pin", database_name(kind[1]), kind[2]]

    # CLOCK AND RESET PEERS
    # Registers of the routed database on the same clock and reset nets, those of the same unit first.
    def peers(name, pin):
        net = patched.pins[name][pin]
        unit = name.rsplit(".", 1)[0]
        names = [load for load, load_pin in patched.loads.get(net, []) if load_pin == pin
                 and load in placed.masters and SEQUENTIAL.match(patched.masters[load])]
        names.sort(key=lambda load: (not load.startswith(unit + "."), load))
        return [database_name(load) for load in names[:12]]

    with open(arguments.output, "w") as data:
        data.write(f"# Generated by flow/mask_eco.py from {arguments.patched} and {arguments.placed}\n")
        data.write("set eco_cells {\n")
        for cell in order:
            data.write(f"  {{{cell_name[cell]} {patched.masters[cell]} {tcl_word(database_name(cell))}}}\n")
        data.write("}\n")
        data.write("set eco_nets {\n")
        for net in sorted(net_name.values(), key=lambda text: int(text.rsplit("_", 1)[1])):
            data.write(f"  {net}\n")
        data.write("}\n")

        # cell, pin, then the net, an existing pin whose net it joins, or a tie level
        data.write("set eco_connections {\n")
        for cell in order:
            for pin, net in sorted(patched.pins[cell].items()):
                target = reference(net)
                data.write(f"  {{{cell_name[cell]} {pin} {' '.join(tcl_word(word) for word in target)}}}\n")
        data.write("}\n")

        data.write("set eco_new_flops {\n")
        for name in new:
            master = SCAN_TWINS[patched.masters[name]]
            clock = peers(name, "CLK")
            reset = peers(name, "RESET_B")
            if not clock or not reset:
                sys.exit(f"mask eco: {name} has no clock or reset peer in the placed netlist")
            data.write(f"  {{{tcl_word(database_name(name))} {master} "
                       f"{{{' '.join(tcl_word(word) for word in clock)}}} "
                       f"{{{' '.join(tcl_word(word) for word in reset)}}}}}\n")
        data.write("}\n")

        # register, then where its D pin goes
        data.write("set eco_d_pins {\n")
        for name in changed + new:
            target = reference(patched.pins[name]["D"])
            data.write(f"  {{{tcl_word(database_name(name))} {' '.join(tcl_word(word) for word in target)}}}\n")
        data.write("}\n")

    existing = sum(1 for kind in leaf_of.values() if kind[0] == "existing")
    print(f"registers: {len(changed)} changed, {len(new)} new")
    print(f"cone: {len(order)} cells, {len(net_name)} nets, {len(leaves)} leaves "
          f"({existing} on the routed database, {len(leaves) - existing} on new flops or ties)")


if __name__ == "__main__":
    main()
