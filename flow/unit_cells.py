import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign")

counts = defaultdict(int)
flops = defaultdict(int)
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = CELL.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name = match.groups()
        if master.startswith(("sg13g2_IOPad", "RM_IHPSG13")):
            continue
        parts = re.sub(r"\[\d+\]", "[*]", name).split(".")
        if parts[0] == "u_core":
            parts = parts[1:]
        depth = 3 if parts[0] == "g_slice[*]" else 1
        unit = ".".join(parts[:depth]) if len(parts) > depth else ".".join(parts[:-1]) or "(core)"
        counts[unit] += 1
        if master.startswith(("sg13g2_dfrbp", "sg13g2_sdf", "sg13g2_dl")):
            flops[unit] += 1

print(f"{'unit':36} {'cells':>8} {'flops':>7}")
for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
    print(f"{unit:36} {count:8d} {flops[unit]:7d}")
print(f"{'total':36} {sum(counts.values()):8d} {sum(flops.values()):7d}")
