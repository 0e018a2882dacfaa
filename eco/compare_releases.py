import argparse
import difflib
import json
import re
import shutil
import sys
from pathlib import Path

IDENTIFICATION = re.compile(r"^(\s*localparam\s+logic\s+\[15:0\]\s+IDENTIFICATION\s*=\s*)([^;]+);.*$", re.M)
CHANNELS = re.compile(r"^\s*localparam\s+int\s+CHANNELS\s*=\s*(\d+);", re.M)
MASK_RESET = re.compile(r"^\s*element_mask <= '0;\n", re.M)
MASK_WRITE = re.compile(r"^\s*ADDRESS_ELEMENT_MASK: element_mask <= write_data\[[^\]]*\];\n", re.M)
MASK_ANCHOR = re.compile(r"^(\s*assign ctrl_adc_reset = .*;\n)", re.M)
EAST_LOW_ACCESS = re.compile(r"(law_mem u_law_east_low \((?:(?!\);).)*?\.bist_access\s*\()(law_bist_access\[\d\])(\))",
                             re.S)
MASK_FLOPS = re.compile(r"^\s*\w+\s+\\(u_core\.u_spi_regs\.element_mask|u_core\.u_firing_ctrl\.element_drop)"
                        r"\[\d+\]\S*\s*\((.*?)\);\n", re.M | re.S)


def fail(message):
    print(f"compare_releases.py: {message}", file=sys.stderr)
    sys.exit(1)


def replace_once(text, pattern, replacement, what):
    result, count = pattern.subn(replacement, text)
    if count != 1:
        fail(f"{what}: {count} matches where exactly one is expected")
    return result


def identification(path):
    match = IDENTIFICATION.search(Path(path).read_text())
    if not match:
        fail(f"no IDENTIFICATION in {path}")
    return match.group(2).strip()


def east_low_access(path):
    match = EAST_LOW_ACCESS.search(Path(path).read_text())
    if not match:
        fail(f"no access line of law_east_low in {path}")
    return match.group(2)


# ELEMENT_MASK as a constant, without its reset and its write
def hold_mask_rtl(text, value):
    text = replace_once(text, MASK_RESET, "", "reset of element_mask")
    text = replace_once(text, MASK_WRITE, "", "write of element_mask")
    return replace_once(text, MASK_ANCHOR, rf"\1  assign element_mask = {value};\n", "place of the tie")


# The flops of the mask and of its latched copy go, and their outputs are tied to 0. After a reset
# with no ELEMENT_MASK write both hold 0, since the copy loads only the mask.
def hold_mask_netlist(text, channels):
    ties = []

    def tie(match):
        output = re.search(r"\.Q\(\s*(.*?)\s*\)\s*(,|$)", match.group(2), re.S)
        if not output:
            fail(f"a flop of {match.group(1)} has no Q pin")
        ties.append(f"  assign {output.group(1)} = 1'b0;\n")
        return ""

    text = MASK_FLOPS.sub(tie, text)
    if len(ties) != 2 * channels:
        fail(f"{len(ties)} flops of element_mask and element_drop in the netlist, {2 * channels} expected")
    end = text.rfind("endmodule")
    return text[:end] + "".join(ties) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, required=True, help="design.json of the release's sources")
    parser.add_argument("--identification-from", type=Path, help="spi_regs.sv of the other release")
    parser.add_argument("--access-from", type=Path, help="olifants_core.sv whose MBIST pass law_east_low takes")
    parser.add_argument("--hold-mask", action="store_true", help="tie element_mask in the RTL copy")
    parser.add_argument("--mask-value", type=int, default=0, help="the value it is tied to")
    parser.add_argument("--held-netlist", type=Path, help="netlist to copy with the mask held")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # SOURCES
    design = json.loads(args.design.read_text())
    shutil.rmtree(args.out, ignore_errors=True)
    (args.out / "rtl").mkdir(parents=True)
    changes = []
    files = []
    package = next(Path(name) for name in design["files"] if Path(name).name == "olifants_pkg.sv")
    channels = int(CHANNELS.search(package.read_text()).group(1))
    for name in design["files"]:
        source = Path(name)
        text = source.read_text()
        original = text
        if source.name == "spi_regs.sv":
            if args.identification_from:
                value = identification(args.identification_from)
                text = replace_once(text, IDENTIFICATION, rf"\g<1>{value};", "IDENTIFICATION")
            if args.hold_mask:
                text = hold_mask_rtl(text, f"{channels}'d{args.mask_value}" if args.mask_value else "'0")
        if source.name == "olifants_core.sv" and args.access_from:
            text = replace_once(text, EAST_LOW_ACCESS, rf"\g<1>{east_low_access(args.access_from)}\g<3>",
                                "access line of law_east_low")
        copy = args.out / "rtl" / source.name
        copy.write_text(text)
        files.append(str(copy))
        changes += difflib.unified_diff(original.splitlines(True), text.splitlines(True),
                                        f"a/{name}", f"b/{copy}")
    design["files"] = files
    (args.out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    # NETLIST
    if args.held_netlist:
        text = args.held_netlist.read_text()
        held = hold_mask_netlist(text, channels)
        copy = args.out / args.held_netlist.name
        copy.write_text(held)
        changes += difflib.unified_diff(text.splitlines(True), held.splitlines(True),
                                        f"a/{args.held_netlist}", f"b/{copy}")

    # SUMMARY
    (args.out / "changes.diff").write_text("".join(changes))
    for line in changes:
        if line.startswith("+++ "):
            print(f"changed {line[6:].strip()}")
    removed = sum(1 for line in changes if line.startswith("-") and not line.startswith("---"))
    added = sum(1 for line in changes if line.startswith("+") and not line.startswith("+++"))
    print(f"{removed} lines out and {added} in, in {args.out / 'changes.diff'}")


if __name__ == "__main__":
    main()
