# Scales the resistance and capacitance of one SPEF net in place, as if its wire were that many times longer
import re
import sys
from pathlib import Path


def plain(name):
    return name.replace("\\", "")


def main(spef_path, pin, factor):
    instance, _, pin_name = pin.rpartition("/")
    text = Path(spef_path).read_text()
    index = next((found for found, name in re.findall(r"^(\*\d+) (\S+)$", text, re.M) if plain(name) == instance), None)
    if index is None:
        print(f"{instance} is not in {spef_path}")
        return 1
    connection = f"{index}:{pin_name}"

    lines = text.splitlines(keepends=True)
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET "):
            start = number
        elif start is not None and line.split()[:2] == ["*I", connection]:
            break
    else:
        print(f"no net of {spef_path} reaches {pin}")
        return 1

    # SCALED NET
    net, total = lines[start].split()[1:3]
    lines[start] = f"*D_NET {net} {float(total) * factor:g}\n"
    section = None
    number = start + 1
    while not lines[number].startswith("*END"):
        fields = lines[number].split()
        if fields and fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif section in ("*CAP", "*RES") and len(fields) >= 3:
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            lines[number] = " ".join(fields) + "\n"
        number += 1
    Path(spef_path).write_text("".join(lines))
    print(f"net {net} on {pin}: resistance and capacitance times {factor:g}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: lengthen_net.py SPEF INSTANCE/PIN FACTOR")
    sys.exit(main(sys.argv[1], sys.argv[2], float(sys.argv[3])))
