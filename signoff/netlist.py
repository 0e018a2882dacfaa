import argparse
import re
import sys
from pathlib import Path

BUFFER = re.compile(r"sg13g2_(buf|dlygate)|assign$")
INVERTER = re.compile(r"sg13g2_inv_")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[(){},.;]")


def plain(name):
    """Netlist, DEF and Tcl spellings of one name, reduced to one form."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def output_pins(model_files):
    """Output pins of every module in the cell and macro models."""
    outputs = {}
    module = None
    for path in model_files:
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if found and module:
                outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


class Netlist:
    def __init__(self, path, model_files):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.spelling = {}
        outputs = output_pins(model_files)
        tokens = TOKEN.findall(Path(path).read_text())
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in ("module", "input", "output", "inout", "wire"):
                while tokens[position] != ";":
                    position += 1
                position += 1
                continue
            if word == "endmodule":
                break
            if word == "assign":
                target, value = plain(tokens[position + 1]), plain(tokens[position + 2])
                self.cells[f"assign {target}"] = "assign"
                self.pins[f"assign {target}"] = {"A": value, "X": target}
                self.drivers[target] = (f"assign {target}", "X")
                self.loads.setdefault(value, []).append((f"assign {target}", "A"))
                position += 4
                continue
            cell, name = word, plain(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    nets = []
                    while tokens[position] != ")":
                        if tokens[position] not in "{},":
                            nets.append(plain(tokens[position]))
                            self.spelling[nets[-1]] = tokens[position] + (" " if tokens[position][0] == "\\" else "")
                        position += 1
                    pins[pin] = nets[0] if len(nets) == 1 else nets
                position += 1
            position += 2
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, nets in pins.items():
                for net in nets if isinstance(nets, list) else [nets]:
                    if pin in outputs.get(cell, ()):
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def pad_of(self, port):
        for name, pin in self.loads.get(port, []):
            if pin == "pad":
                return name
        for name, pins in self.pins.items():
            if pins.get("pad") == port:
                return name
        raise LookupError(f"no pad carries {port}")

    def driver(self, net):
        return self.drivers.get(net, (None, None))

    def source(self, net):
        """First cell behind buffers and inverters that drives a net, and the inversions on the way."""
        inversions = 0
        while True:
            name, _ = self.driver(net)
            if name is None or not (BUFFER.match(self.cells[name]) or INVERTER.match(self.cells[name])):
                return name, inversions % 2
            inversions += bool(INVERTER.match(self.cells[name]))
            net = self.pins[name]["A"]


def rewire(text, instance, pin, net):
    """Netlist text with one pin of one instance moved onto another net or a constant."""
    start = re.search(r"(?<=\s)\\?" + re.escape(instance) + r"\s+\(", text).start()
    end = text.index(";", start)
    body, count = re.subn(r"\." + pin + r"\([^)]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise LookupError(f"{instance} has no pin {pin}")
    return text[:start] + body + text[end:]


# FAULT COPIES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--register-of", required=True, help="output port whose register is changed")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True, help="net or constant for that pin")
    arguments = parser.parse_args()
    netlist = Netlist(arguments.netlist, arguments.models)
    pad = netlist.pad_of(arguments.register_of)
    register, _ = netlist.source(netlist.pins[pad]["c2p"])
    text = rewire(Path(arguments.netlist).read_text(), register, arguments.pin, arguments.net)
    Path(arguments.copy).write_text(text)
    print(f"fault: {arguments.pin} of {register} on {arguments.net}")


if __name__ == "__main__":
    sys.exit(main())
