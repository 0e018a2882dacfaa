import argparse
import re
import sys
from pathlib import Path

INSERTION_LIMIT_NS = 3.5
SKEW_LIMIT_NS = 0.6
HALF_PERIOD_NS = 5.0
KINDS = ("flop", "latch", "gate", "memory")


def fail(message):
    print(f"FAIL clock tree: {message}")
    return 1


def read_sinks(path):
    reference = None
    sinks = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 3:
            reference = (fields[1], float(fields[2]))
        elif fields[0] == "sink" and len(fields) == 7 and fields[1] in KINDS:
            kind, pin, cell, net, rise, fall = fields[1:]
            sinks.append({"kind": kind, "pin": pin, "cell": cell, "net": net, "rise": float(rise), "fall": float(fall)})
        else:
            raise ValueError(f"{path}:{number} cannot be read: {line[:80]}")
    if reference is None:
        raise ValueError(f"{path} names no reference pin")
    return reference, sinks


def measure(sinks_file):
    try:
        (reference_pin, reference_time), sinks = read_sinks(sinks_file)
    except (OSError, ValueError) as error:
        return fail(str(error))
    if not sinks:
        return fail("no sink on the core clock")

    # ARRIVAL OF THE RISING SOURCE EDGE
    # A sink behind an odd number of inversions sees that edge as a fall, and the other transition comes half
    # a period later, so the earlier of the two is the one that the rising edge at the pin causes.
    for sink in sinks:
        sink["insertion"] = min(sink["rise"], sink["fall"]) - reference_time
        sink["inverted"] = sink["fall"] < sink["rise"]
    unknown = [sink["pin"] for sink in sinks if not -1.0 < sink["insertion"] < HALF_PERIOD_NS]
    if unknown:
        return fail(f"{len(unknown)} sinks have no usable arrival, for example {unknown[0]}")

    # TABLE BY KIND
    print(f"core clock from {reference_pin} at the slow corner, routed parasitics, no derates")
    print(f"{'sinks':<8} {'count':>6} {'earliest ns':>12} {'latest ns':>10}")
    for kind in KINDS:
        group = [sink["insertion"] for sink in sinks if sink["kind"] == kind]
        if group:
            print(f"{kind:<8} {len(group):>6} {min(group):>12.3f} {max(group):>10.3f}")
    inverted = sum(sink["inverted"] for sink in sinks)
    if inverted:
        print(f"{inverted} sinks see the rising edge inverted")

    # FIGURES
    # A clock gate's CLK pin is a point inside the tree, and the registers behind it count its delay, so
    # the gates are listed above but left out of the insertion and skew.
    ends = [sink for sink in sinks if sink["kind"] != "gate"]
    if not ends:
        return fail("no register or memory clock pin among the sinks")
    earliest = min(ends, key=lambda sink: sink["insertion"])
    latest = max(ends, key=lambda sink: sink["insertion"])
    insertion = latest["insertion"]
    skew = insertion - earliest["insertion"]
    print(f"earliest {earliest['pin']} {earliest['insertion']:.3f} ns")
    print(f"latest   {latest['pin']} {latest['insertion']:.3f} ns")
    print(f"FIGURE clock_insertion_ns {insertion:.3f}")
    print(f"FIGURE clock_skew_ns {skew:.3f}")
    passed = insertion <= INSERTION_LIMIT_NS and skew <= SKEW_LIMIT_NS
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} clock tree: insertion {insertion:.3f} ns against {INSERTION_LIMIT_NS} ns, "
          f"skew {skew:.3f} ns against {SKEW_LIMIT_NS} ns over {len(ends)} register and memory clock pins")
    return 0 if passed else 1


def lengthen(sinks_file, pin, factor, spef_in, spef_out):
    """Copy the SPEF with the resistance and capacitance of the net on one sink pin scaled by factor."""
    try:
        _, sinks = read_sinks(sinks_file)
        text = Path(spef_in).read_text()
    except (OSError, ValueError) as error:
        return fail(str(error))
    nets = [sink["net"] for sink in sinks if sink["pin"] == pin]
    if not nets:
        return fail(f"{pin} is no core clock sink")

    # The SPEF may name the net through its name map, with the bus brackets escaped.
    names = {nets[0], re.sub(r"([\[\]/.])", r"\\\1", nets[0])}
    for index, name in re.findall(r"^(\*\d+) (\S+)$", text, re.M):
        if name in names:
            names.add(index)

    lines = text.splitlines(keepends=True)
    inside = scaled = False
    section = None
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["*D_NET"]:
            inside = fields[1] in names
            if inside:
                lines[number] = f"*D_NET {fields[1]} {float(fields[2]) * factor:g}\n"
                scaled = True
            continue
        if not inside:
            continue
        if fields[:1] == ["*END"]:
            inside = False
        elif fields[:1] and fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif section in ("*CAP", "*RES") and len(fields) >= 3:
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            lines[number] = " ".join(fields) + "\n"
    if not scaled:
        return fail(f"net {nets[0]} is not in {spef_in}")
    Path(spef_out).write_text("".join(lines))
    print(f"net {nets[0]} on {pin}: resistance and capacitance times {factor:g} in {spef_out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks")
    parser.add_argument("--lengthen", metavar="PIN")
    parser.add_argument("--factor", type=float, default=20.0)
    parser.add_argument("--spef")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.lengthen:
        if not arguments.spef or not arguments.out:
            return fail("--lengthen needs --spef and --out")
        return lengthen(arguments.sinks, arguments.lengthen, arguments.factor, arguments.spef, arguments.out)
    return measure(arguments.sinks)


if __name__ == "__main__":
    sys.exit(main())
