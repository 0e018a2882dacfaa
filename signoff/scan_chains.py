import argparse
import re
import sys
from pathlib import Path

from netlist import BUFFER, INVERTER, Netlist, plain, rewire

CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
MUX = re.compile(r"sg13g2_mux2_")
FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dll")
SCAN_PIN = {"flop": "SCD", "latch": "D"}
SCAN_IN = "adc_data[{}]"
SCAN_OUT = "out_data[{}]"
CLOCK_PORT = "clk_core"
TEST_PORT = "test_mode"


def clock_phase(netlist, net, pads):
    """Inversions between the core clock pad and a clock pin, with test_mode at 1."""
    inversions = 0
    while True:
        name, _ = netlist.driver(net)
        if name is None:
            raise ValueError(f"clock net {net} has no driver")
        cell = netlist.cells[name]
        if name == pads[CLOCK_PORT]:
            return inversions % 2
        if BUFFER.match(cell):
            net = netlist.pins[name]["A"]
        elif INVERTER.match(cell):
            inversions += 1
            net = netlist.pins[name]["A"]
        elif CLOCK_GATE.match(cell):
            net = netlist.pins[name]["CLK"]
        elif MUX.match(cell) and netlist.source(netlist.pins[name]["S"])[0] == pads[TEST_PORT]:
            net = netlist.pins[name]["A1"]
        else:
            raise ValueError(f"clock net {net} reaches {name} ({cell}), not the {CLOCK_PORT} pad")


def element(netlist, name, pads):
    cell = netlist.cells.get(name)
    if cell and FLOP.match(cell):
        return name, "flop", clock_phase(netlist, netlist.pins[name]["CLK"], pads)
    if cell and LATCH.match(cell):
        return name, "latch", clock_phase(netlist, netlist.pins[name]["GATE_N"], pads)
    raise ValueError(f"{name} ({cell or 'missing'}) is neither a scan flop nor a lockup latch")


def trace(netlist, chain, pads):
    """Elements of one chain from its scan-out register back to its scan-in pad."""
    tail, inverted = netlist.source(netlist.pins[pads[SCAN_OUT.format(chain)]]["c2p"])
    if tail is None or not FLOP.match(netlist.cells[tail]):
        raise ValueError(f"{SCAN_OUT.format(chain)} is not driven by a scan flop")
    elements = []
    name = tail
    while name != pads[SCAN_IN.format(chain)]:
        elements.append(element(netlist, name, pads))
        net = netlist.pins[name][SCAN_PIN[elements[-1][1]]]
        if len(elements) > len(netlist.cells):
            raise ValueError(f"chain {chain} loops")
        name, inversions = netlist.source(net)
        inverted ^= inversions
        if name is None:
            raise ValueError(f"chain {chain} is open at net {net}")
    return elements[::-1], inverted


def shift_cycles(elements):
    """Rising clk_core edges from a bit launched on the scan-in pin to its capture in the tail.

    Time counts in half periods from the launching rising edge (even is rising). A flop captures at
    the first edge of its own kind after the bit arrives. A latch on GATE_N opens while its clock
    pin is low and passes a bit at once if it is open just after the bit arrives."""
    time = 0
    for _, kind, phase in elements:
        if kind == "flop":
            time += 1 if (time + phase) % 2 else 2
        elif (time % 2 == 1) == bool(phase):
            time += 1
    return time // 2


def chain_list(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            current = chains.setdefault(int(fields[1]), {"length": int(fields[2]), "elements": []})
        elif fields:
            current["elements"].append(plain(fields[0]))
    return chains


def reset_nets(netlist):
    nets = set()
    for name, cell in netlist.cells.items():
        if FLOP.match(cell) or LATCH.match(cell):
            net = netlist.pins[name].get("RESET_B")
            if net and not net[0].isdigit():
                nets.add(net)
    return sorted(nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="expected shift lengths for the testbench")
    parser.add_argument("--resets", help="reset nets for the testbench to watch")
    parser.add_argument("--skip", help="CHAIN:INDEX, write a copy in which that element drops out of its chain")
    parser.add_argument("--fault-netlist")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.models)
    ports = [CLOCK_PORT, TEST_PORT] + [SCAN_IN.format(i) for i in range(arguments.chains)] \
        + [SCAN_OUT.format(i) for i in range(arguments.chains)]
    pads = {port: netlist.pad_of(port) for port in ports}
    listed = chain_list(arguments.chain_list)

    # FAULT COPY
    if arguments.skip:
        chain, index = (int(value) for value in arguments.skip.split(":"))
        elements, _ = trace(netlist, chain, pads)
        victim, dropped = elements[index][0], elements[index - 1][0]
        bypass = netlist.pins[dropped][SCAN_PIN[elements[index - 1][1]]]
        text = rewire(Path(arguments.netlist).read_text(), victim, "SCD", netlist.spelling[bypass])
        Path(arguments.fault_netlist).write_text(text)
        print(f"fault: {dropped} drops out of chain {chain}, {victim} takes its scan input")
        return 0

    # TRACE AND COMPARE
    # The shift length comes from the chain list, so that a wrong connection in the netlist shows in the
    # simulation as well as in the trace.
    failures = 0
    plusargs = []
    print(f"{'chain':>5} {'listed':>6} {'traced':>6} {'falling':>7} {'latches':>7} {'cycles':>6} {'inverted':>8}  result")
    for chain in range(arguments.chains):
        problems = []
        names = listed.get(chain, {"elements": []})["elements"]
        try:
            expected = [element(netlist, name, pads) for name in names]
        except ValueError as error:
            expected = []
            problems.append(f"chain list: {error}")
        try:
            elements, inverted = trace(netlist, chain, pads)
        except ValueError as error:
            elements, inverted = [], None
            problems.append(str(error))
        traced = [name for name, _, _ in elements]
        if elements and traced != names:
            difference = next((i for i, pair in enumerate(zip(names, traced)) if pair[0] != pair[1]),
                              min(len(names), len(traced)))
            problems.append(f"netlist differs from the chain list at element {difference}")
        if chain not in listed or listed[chain]["length"] != len(names):
            problems.append("chain list incomplete")
        falling = sum(1 for _, kind, phase in expected if kind == "flop" and phase)
        latches = sum(1 for _, kind, _ in expected if kind == "latch")
        cycles = shift_cycles(expected) if expected else "-"
        if expected and inverted is not None:
            plusargs += [f"+cycles{chain}={cycles}", f"+inverted{chain}={inverted}"]
        result = "FAIL " + "; ".join(problems) if problems else "ok"
        failures += bool(problems)
        print(f"{chain:>5} {len(names):>6} {len(traced):>6} {falling:>7} {latches:>7} {cycles:>6} "
              f"{'-' if inverted is None else inverted:>8}  {result}")

    if sorted(listed) != list(range(arguments.chains)):
        print(f"FAIL chain list holds chains {sorted(listed)}, {arguments.chains} expected")
        failures += 1

    # TESTBENCH INPUTS
    nets = reset_nets(netlist)
    lines = [f"localparam int RESET_NETS = {len(nets)};", "wire [RESET_NETS-1:0] reset_nets;"]
    lines += [f"assign reset_nets[{i}] = dut.{netlist.spelling[net]};" for i, net in enumerate(nets)]
    if arguments.plusargs:
        Path(arguments.plusargs).write_text("\n".join(plusargs) + "\n")
    if arguments.resets:
        Path(arguments.resets).write_text("\n".join(lines) + "\n")
    print(f"reset nets at flops and latches: {len(nets)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
