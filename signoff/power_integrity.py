import argparse
import json
import os
import re
import sys
from pathlib import Path

SCALE = 1.25                            # 1.25 times the peak workload
SUPPLY_V = 1.2
DROP_LIMIT_PCT = 2.0                    # per rail at 1.25 times peak
CLOCK_MHZ = 100.0
SRAM_CORNER = "typ_1p20V_25C"           # the corner of sign-off's power check
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
LOGIC_GROUPS = ("Sequential", "Combinational", "Clock")
ANNOTATED_MIN = 0.95                    # share of pins that a pass's activity must set
SRAM_AGREEMENT = 0.10                   # SRAM power of the activity against the Liberty's BIST energy


def figure(report, check, name):
    value = report["checks"][check]["figures"].get(name)
    if value is None or value.get("value") is None:
        raise KeyError(f"{check} gives no {name}")
    return value["value"]


# MBIST
def bist_energies(liberty):
    """Energy in pJ of one BIST write and one BIST read, from the internal power of the BIST clock pins."""
    text = Path(liberty).read_text()
    energies = {"write": [], "read": []}
    for start in re.finditer(r"pin\(([AB])_BIST_CLK\)\s*\{", text):
        port = start.group(1)
        depth = 0
        for end in range(start.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        for group in re.split(r"internal_power\s*\(\s*\)", text[start.end():end])[1:]:
            when = re.search(r'when\s*:\s*"([^"]*)"', group)
            values = [float(value) for value in re.findall(r"_power\s*\(\s*\"?\w*\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE+]+)", group)]
            if not when or not values:
                continue
            terms = set(when.group(1).replace(" ", "").split("&"))
            enabled = f"{port}_BIST_MEN" in terms
            writing = f"{port}_BIST_WEN" in terms
            reading = f"{port}_BIST_REN" in terms
            if enabled and writing and f"!{port}_BIST_REN" in terms:
                energies["write"].append(sum(values))
            elif enabled and reading and f"!{port}_BIST_WEN" in terms:
                energies["read"].append(sum(values))
    if not energies["write"] or not energies["read"]:
        raise ValueError(f"{liberty} gives no BIST write or read energy")
    return max(energies["write"]), max(energies["read"])


def mbist_passes(specs, library_dir):
    """Each pass as a list of (macro, count, write pJ, read pJ)."""
    passes = []
    energies = {}
    for spec in specs:
        members = []
        for item in spec.split(","):
            macro, _, count = item.partition("=")
            if macro not in energies:
                energies[macro] = bist_energies(Path(library_dir) / f"{macro}_{SRAM_CORNER}.lib")
            members.append((macro, int(count), *energies[macro]))
        passes.append(members)
    return passes


def mbist_activity(path):
    """Netlist, parasitics and, for each pass, its pin counts and power groups in W, from the power report."""
    views = {}
    passes = []
    lines = iter(Path(path).read_text().splitlines())
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] in ("NETLIST", "SPEF"):
            views[words[0]] = words[1]
            continue
        if len(words) != 3 or words[0] != "PASS" or int(words[1]) != len(passes) + 1:
            raise ValueError(f"{path}: line not understood: {line!r}")
        pins = {}
        body = []
        for line in lines:
            words = line.split()
            if words == ["END", str(len(passes) + 1)]:
                break
            if body or line.strip() == "{":
                body.append(line)
            elif len(words) == 2 and words[1].isdigit():
                pins[words[0]] = int(words[1])
            else:
                raise ValueError(f"{path}: line not understood in pass {len(passes) + 1}: {line!r}")
        else:
            raise ValueError(f"{path}: pass {len(passes) + 1} has no end")
        groups = {name: group["total"] for name, group in json.loads("\n".join(body)).items()}
        if set(groups) != set(POWER_GROUPS) | {"Total"}:
            raise ValueError(f"{path}: pass {len(passes) + 1} gives the groups {sorted(groups)}")
        if abs(sum(groups[name] for name in POWER_GROUPS) - groups["Total"]) > 1e-3 * groups["Total"]:
            raise ValueError(f"{path}: pass {len(passes) + 1}: the groups do not add up to the total")
        read = pins.get("vcd", 0)
        if read < ANNOTATED_MIN * sum(pins.values()):
            raise ValueError(f"{path}: pass {len(passes) + 1}: the activity sets {read} of {sum(pins.values())} pins")
        passes.append({"pins": pins, "groups": groups})
    if set(views) != {"NETLIST", "SPEF"}:
        raise ValueError(f"{path} names no netlist or parasitics")
    return views, passes


def mbist_check(passes, activity, views, core_mw, drops):
    """Core current of every pass, SRAMs and logic, against 1.25 times the peak's core current, and the static drop
    of the worse pass; the number of passes over the limit and the number of rails over 2%."""
    limit_ma = SCALE * core_mw / SUPPLY_V
    print()
    print("MBIST: SRAM energy at the typical corner, one BIST access a cycle on every memory of a pass, from")
    print(f"the internal power of the macros' BIST clock pins at {CLOCK_MHZ:.0f} MHz")
    print(f"{'memory':<34} {'write pJ':>9} {'read pJ':>8}")
    for macro, _, write, read in {member[0]: member for members in passes for member in members}.values():
        print(f"{macro:<34} {write:>9.2f} {read:>8.2f}")
    print()
    print("The March C- writes every word in its first element, so a pass draws most while all its memories write.")
    print("Power of each pass from its netlist activity over such a window, typical corner, pads left out")
    print(f"(their energy is drawn from IOVDD), on the netlist {views['NETLIST']}")
    print(f"with the parasitics {views['SPEF']}")
    print("The SRAMs count with the larger of the Liberty's BIST write energy and the power of their activity,")
    print("which also holds the clock pins of their idle ports.")
    print(f"{'pass':<5} {'memories':>8} {'SRAM Liberty mW':>16} {'SRAM activity mW':>17} {'logic mW':>9} "
          f"{'SRAM mA':>8} {'logic mA':>9} {'core mA':>8} {'limit mA':>9}")
    failed = 0
    figures = []
    for number, (members, window) in enumerate(zip(passes, activity), 1):
        memories = sum(count for _, count, _, _ in members)
        writing = sum(count * write for _, count, write, _ in members) * CLOCK_MHZ * 1e-3
        groups = window["groups"]
        sram = groups["Macro"] * 1e3
        logic = sum(groups[name] for name in LOGIC_GROUPS) * 1e3
        if abs(sram - writing) > SRAM_AGREEMENT * writing:
            raise ValueError(f"pass {number}: the SRAMs' activity gives {sram:.2f} mW and their BIST write energy "
                             f"{writing:.2f} mW, more than {SRAM_AGREEMENT:.0%} apart")
        sram_ma = max(sram, writing) / SUPPLY_V
        logic_ma = logic / SUPPLY_V
        core_ma = sram_ma + logic_ma
        figures.append((core_ma, logic_ma, sram_ma, number))
        print(f"{number:<5} {memories:>8} {writing:>16.2f} {sram:>17.2f} {logic:>9.2f} "
              f"{sram_ma:>8.2f} {logic_ma:>9.2f} {core_ma:>8.2f} {limit_ma:>9.2f}")
        failed += core_ma > limit_ma
    print(f"limit: 1.25 times the peak's core current, {SCALE:.2f} x {core_mw / SUPPLY_V:.2f} mA")
    core_ma, logic_ma, sram_ma, worst = max(figures)
    print(f"FIGURE mbist_core_ma {core_ma:.2f}")
    print(f"FIGURE mbist_logic_ma {logic_ma:.2f}")
    print(f"FIGURE mbist_sram_ma {sram_ma:.2f}")

    ratio = core_ma / (core_mw / SUPPLY_V)
    print()
    print(f"static drop of pass {worst}: sign-off's solve at peak scaled by {core_ma:.2f} / {core_mw / SUPPLY_V:.2f} mA"
          f" = {ratio:.3f}, since a static solve is linear")
    print("in its currents. This takes the pass's current as spread over the grid like the peak's, although the SRAMs")
    print("draw most of it, so the figure is an estimate.")
    print(f"{'rail':<8} {'peak %':>8} {'MBIST %':>8} {'MBIST mV':>9} {'limit %':>8}")
    rails_failed = 0
    for rail in ("VDD", "VSS"):
        scaled = ratio * drops[rail]
        print(f"{rail:<8} {drops[rail]:>8.3f} {scaled:>8.3f} {scaled * SUPPLY_V * 10:>9.2f} {DROP_LIMIT_PCT:>8.1f}")
        rails_failed += scaled > DROP_LIMIT_PCT
    drop = max(ratio * value for value in drops.values())
    print(f"FIGURE ir_drop_mbist_pct {drop:.3f}")
    return failed, rails_failed, core_ma, limit_ma, drop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run with its power and ir checks")
    parser.add_argument("--run", default="", help="name of the run, for the report")
    parser.add_argument("--mbist-pass", action="append", default=[], metavar="MACRO=COUNT,...",
                        help="memories under test together in one MBIST pass, once for each pass")
    parser.add_argument("--mbist-power", metavar="REPORT",
                        help="power of each MBIST pass from its activity, in the order of the passes")
    parser.add_argument("--sram-lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                                "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    arguments = parser.parse_args()

    try:
        report = json.load(open(arguments.report))
        power = report["checks"]["power"]
        drop = report["checks"]["ir"]
        if power["status"] not in ("pass", "fail") or drop["status"] not in ("pass", "fail"):
            raise KeyError("the power or ir check did not run")
        total = figure(report, "power", "power_mw")
        pads = figure(report, "power", "pad_power_mw")
        drops = {}
        for item in drop["items"]:
            if item["name"].startswith("drop/"):
                drops[item["name"].split("/", 1)[1]] = float(item["text"].split("%")[0])
        passes = mbist_passes(arguments.mbist_pass, arguments.sram_lib_dir)
        if passes and not arguments.mbist_power:
            raise ValueError("the MBIST passes are given without their power report")
        views, activity = mbist_activity(arguments.mbist_power) if passes else ({}, [])
        if len(activity) != len(passes):
            raise ValueError(f"{len(passes)} MBIST passes, but the power report holds {len(activity)}")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL power integrity: {error}")
        return 1
    if set(drops) != {"VDD", "VSS"}:
        print(f"FAIL power integrity: drop given for {sorted(drops)}, not VDD and VSS")
        return 1

    workload = next((item["text"] for item in power["items"] if item["name"] == "total"), None)
    if workload is None:
        print("FAIL power integrity: the power check gives no total")
        return 1
    core = total - pads
    print(f"power of the peak workload {workload}")
    print(f"run {arguments.run or report.get('name', '')}")
    print(f"{'rail':<8} {'peak mW':>9} {'peak mA':>9} {'1.25x mA':>9}")
    print(f"{'VDD/VSS':<8} {core:>9.2f} {core / SUPPLY_V:>9.2f} {SCALE * core / SUPPLY_V:>9.2f}")
    print(f"{'IOVDD':<8} {pads:>9.2f} {'':>9} {'':>9}  (pad energy from the I/O Liberty, drawn from the pad ring)")
    print()
    print("static drop: sign-off's solve at peak, scaled by 1.25 since a static solve is linear in its currents")
    print(f"{'rail':<8} {'peak %':>8} {'1.25x %':>8} {'1.25x mV':>9} {'limit %':>8}")
    failed = 0
    for rail in ("VDD", "VSS"):
        scaled = SCALE * drops[rail]
        print(f"{rail:<8} {drops[rail]:>8.3f} {scaled:>8.3f} {scaled * SUPPLY_V * 10:>9.2f} {DROP_LIMIT_PCT:>8.1f}")
        failed += scaled > DROP_LIMIT_PCT
    worst = max(SCALE * value for value in drops.values())
    print(f"FIGURE ir_drop_125_pct {worst:.3f}")
    mbist_text = ""
    mbist_failed = mbist_rails_failed = 0
    if passes:
        try:
            mbist_failed, mbist_rails_failed, mbist_core, limit_ma, mbist_drop = mbist_check(passes, activity, views, core,
                                                                                             drops)
        except (ValueError, KeyError) as error:
            print(f"FAIL power integrity: {error}")
            return 1
        mbist_text = (f", MBIST core {mbist_core:.2f} mA against {limit_ma:.2f} mA and its static drop"
                      f" {mbist_drop:.3f}%")
    if failed:
        print(f"FAIL power integrity: {failed} rails over {DROP_LIMIT_PCT}% at 1.25 times peak")
        return 1
    if mbist_failed or mbist_rails_failed:
        print(f"FAIL power integrity: {mbist_failed} MBIST passes over 1.25 times the peak's core current and "
              f"{mbist_rails_failed} rails over {DROP_LIMIT_PCT}% in MBIST{mbist_text}")
        return 1
    print(f"PASS power integrity: static drop {worst:.3f}% at 1.25 times peak against {DROP_LIMIT_PCT}% per rail"
          f"{mbist_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
