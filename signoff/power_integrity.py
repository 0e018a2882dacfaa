import argparse
import csv
import itertools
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
SOLVE_AGREEMENT = 0.01                  # current of a pass's solve against its core current
RAILS = ("VDD", "VSS")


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


def read_json(lines, path, number):
    """The JSON of one power report, from its opening line on."""
    body = []
    for line in lines:
        body.append(line)
        if line == "}":
            return json.loads("\n".join(body))
    raise ValueError(f"{path}: pass {number} ends inside a power report")


def mbist_activity(path):
    """Database, parasitics, supply pins and, for each pass, its pin counts, its power groups in W as simulated and
    with the pads idle, its SRAMs' power in W and each rail's solve."""
    views = {}
    sources = {}
    passes = []
    lines = iter(Path(path).read_text().splitlines())
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] in ("DATABASE", "SPEF"):
            views[words[0]] = words[1]
            continue
        if len(words) == 8 and words[0] == "SOURCE":
            sources.setdefault(words[1], []).append(words[2])
            continue
        if len(words) != 3 or words[0] != "PASS" or int(words[1]) != len(passes) + 1:
            raise ValueError(f"{path}: line not understood: {line!r}")
        number = len(passes) + 1
        window = {"pins": {}, "reports": [], "srams": {}, "solves": {}, "raised": ""}
        rail = None
        for line in lines:
            words = line.split()
            if words == ["END", str(number)]:
                break
            if rail:
                if words[:1] == ["SOLVE"]:
                    rail = None
                else:
                    window["solves"][rail]["log"].append(line)
                    continue
            if line == "{":
                window["reports"].append(read_json(itertools.chain([line], lines), path, number))
            elif words == ["IDLE", "PADS"] and len(window["reports"]) == 1:
                pass
            elif words[:1] == ["RAISED"]:
                window["raised"] = " ".join(words[1:])
            elif len(words) == 3 and words[0] == "SRAM":
                window["srams"][words[1].replace("\\", "")] = float(words[2])
            elif len(words) == 4 and words[0] == "SOLVE":
                rail = words[1]
                window["solves"][rail] = {"voltages": words[2], "currents": words[3], "log": []}
            elif len(words) == 2 and words[1].isdigit() and not window["reports"]:
                window["pins"][words[0]] = int(words[1])
            else:
                raise ValueError(f"{path}: line not understood in pass {number}: {line!r}")
        else:
            raise ValueError(f"{path}: pass {number} has no end")
        if len(window["reports"]) != 2:
            raise ValueError(f"{path}: pass {number} holds {len(window['reports'])} power reports, not 2")
        window["simulated"], window["groups"] = [{name: group["total"] for name, group in report.items()}
                                                 for report in window.pop("reports")]
        for groups in (window["simulated"], window["groups"]):
            if set(groups) != set(POWER_GROUPS) | {"Total"}:
                raise ValueError(f"{path}: pass {number} gives the groups {sorted(groups)}")
            if abs(sum(groups[name] for name in POWER_GROUPS) - groups["Total"]) > 1e-3 * groups["Total"]:
                raise ValueError(f"{path}: pass {number}: the groups do not add up to the total")
        read = window["pins"].get("vcd", 0)
        if read < ANNOTATED_MIN * sum(window["pins"].values()):
            raise ValueError(f"{path}: pass {number}: the activity sets {read} of {sum(window['pins'].values())} pins")
        if set(window["solves"]) != set(RAILS):
            raise ValueError(f"{path}: pass {number} solves {sorted(window['solves'])}, not {' and '.join(RAILS)}")
        passes.append(window)
    if set(views) != {"DATABASE", "SPEF"}:
        raise ValueError(f"{path} names no database or parasitics")
    if set(sources) != set(RAILS) or "none" in sources["VDD"] + sources["VSS"]:
        raise ValueError(f"{path}: the rails' pins are not all on bond pads: {sources}")
    return views, sources, passes


def solve_figures(rail, solve):
    """Power in W, worst drop in V with its instance and place, and the largest branch current in A with its place,
    from the solver's report and its voltage and current files."""
    text = "\n".join(solve["log"])
    total = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", text, re.M)
    if not total or not worst:
        raise ValueError(f"the {rail} solve gives no total power or worst drop")
    drops = {}
    worst_at = None
    with open(solve["voltages"]) as voltages:
        for row in csv.DictReader(voltages):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            name = row["Instance"].replace("\\", "")
            drops[name] = max(drop, drops.get(name, 0.0))
            if worst_at is None or drop > worst_at[0]:
                worst_at = (drop, name, float(row["X location"]), float(row["Y location"]))
    if worst_at is None:
        raise ValueError(f"the {rail} solve's voltage file {solve['voltages']} is empty")
    branch = via = None
    with open(solve["currents"]) as currents:
        for row in csv.reader(currents):
            if row[0] == "Node0 Layer":
                continue
            item = (float(row[6]), row[0], row[3], float(row[1]), float(row[2]))
            branch = max(branch or item, item)
            if row[0] != row[3]:
                via = max(via or item, item)
    if branch is None or via is None:
        raise ValueError(f"the {rail} solve's current file {solve['currents']} holds no wire or no via")
    return {"power": float(total.group(1)), "drop": max(float(worst.group(1)), worst_at[0]), "at": worst_at[1:],
            "drops": drops, "branch": branch, "via": via}


def mbist_check(passes, activity, views, sources, core_mw):
    """Core current of every pass, SRAMs and logic, against 1.25 times the peak's core current, and each pass's own
    static solve against 2% per rail; the number of passes over the current limit, of rails over 2% and of solves
    whose current differs from the pass's core current, by name."""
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
    print(f"(their energy is drawn from IOVDD), on the database {views['DATABASE']}")
    print(f"with the parasitics {views['SPEF']}")
    print("The SRAMs count with the larger of the Liberty's BIST write energy and the power of their activity,")
    print("which also holds the clock pins of their idle ports.")
    print(f"{'pass':<5} {'memories':>8} {'SRAM Liberty mW':>16} {'SRAM activity mW':>17} {'logic mW':>9} "
          f"{'SRAM mA':>8} {'logic mA':>9} {'core mA':>8} {'limit mA':>9}")
    failures = {"passes over 1.25 times the peak's core current": 0, f"rails over {DROP_LIMIT_PCT}% in MBIST": 0,
                "solves off their pass's core current": 0, "SRAM activity apart from the Liberty": 0}
    figures = []
    for number, (members, window) in enumerate(zip(passes, activity), 1):
        memories = sum(count for _, count, _, _ in members)
        writing = sum(count * write for _, count, write, _ in members) * CLOCK_MHZ * 1e-3
        groups = window["groups"]
        for name in LOGIC_GROUPS + ("Macro",):
            if abs(groups[name] - window["simulated"][name]) > 1e-4 * window["simulated"][name]:
                raise ValueError(f"pass {number}: idle pads changed the {name} power from "
                                 f"{window['simulated'][name]:.6e} to {groups[name]:.6e} W")
        if groups["Pad"] > 1e-3 * groups["Total"]:
            raise ValueError(f"pass {number}: the idle pads still draw {groups['Pad'] * 1e3:.3f} mW")
        sram = groups["Macro"] * 1e3
        logic = sum(groups[name] for name in LOGIC_GROUPS) * 1e3
        if abs(sum(window["srams"].values()) * 1e3 - sram) > 1e-3 * sram:
            raise ValueError(f"pass {number}: the SRAM instances draw {sum(window['srams'].values()) * 1e3:.3f} mW "
                             f"and the Macro group {sram:.3f} mW")
        if abs(sram - writing) > SRAM_AGREEMENT * writing:
            print(f"pass {number}: the SRAMs' activity gives {sram:.2f} mW and their BIST write energy "
                  f"{writing:.2f} mW, more than {SRAM_AGREEMENT:.0%} apart")
            failures["SRAM activity apart from the Liberty"] += 1
        sram_ma = max(sram, writing) / SUPPLY_V
        logic_ma = logic / SUPPLY_V
        core_ma = sram_ma + logic_ma
        window["core_ma"] = core_ma
        figures.append((core_ma, logic_ma, sram_ma, number))
        print(f"{number:<5} {memories:>8} {writing:>16.2f} {sram:>17.2f} {logic:>9.2f} "
              f"{sram_ma:>8.2f} {logic_ma:>9.2f} {core_ma:>8.2f} {limit_ma:>9.2f}")
        failures["passes over 1.25 times the peak's core current"] += core_ma > limit_ma
    print(f"limit: 1.25 times the peak's core current, {SCALE:.2f} x {core_mw / SUPPLY_V:.2f} mA")
    core_ma, logic_ma, sram_ma, _ = max(figures)
    print(f"FIGURE mbist_core_ma {core_ma:.2f}")
    print(f"FIGURE mbist_logic_ma {logic_ma:.2f}")
    print(f"FIGURE mbist_sram_ma {sram_ma:.2f}")

    print()
    print("static drop of each pass: a solve of its own on the routed grid at the pass's own current, each cell")
    print("loaded with its power in the pass and the pads idle. Each rail is fed at its pins on the bond pads of")
    print("the core supply pads, through the pad cells' supply pins:")
    for rail in RAILS:
        print(f"{rail:<8} {', '.join(name.removeprefix('IO_BOND_') for name in sources[rail])}")
    print(f"{'pass':<5} {'rail':<5} {'solve mA':>9} {'core mA':>8} {'drop %':>7} {'drop mV':>8} {'limit %':>8}  worst at")
    worst_drop = 0.0
    solved = {}
    for number, window in enumerate(activity, 1):
        for rail in RAILS:
            solve = solve_figures(rail, window["solves"][rail])
            solved[number, rail] = solve
            solve_ma = solve["power"] * 1e3 / SUPPLY_V
            percent = 100 * solve["drop"] / SUPPLY_V
            name, x, y = solve["at"]
            print(f"{number:<5} {rail:<5} {solve_ma:>9.2f} {window['core_ma']:>8.2f} {percent:>7.3f} "
                  f"{solve['drop'] * 1e3:>8.2f} {DROP_LIMIT_PCT:>8.1f}  {name} ({x:.1f}, {y:.1f})")
            failures[f"rails over {DROP_LIMIT_PCT}% in MBIST"] += percent > DROP_LIMIT_PCT
            failures["solves off their pass's core current"] += (abs(solve_ma - window["core_ma"])
                                                                 > SOLVE_AGREEMENT * window["core_ma"])
            worst_drop = max(worst_drop, percent)
    print(f"limit: {DROP_LIMIT_PCT}% of {SUPPLY_V} V per rail")
    print(f"The current of each solve must lie within {SOLVE_AGREEMENT:.0%} of its pass's core current.")
    for number, window in enumerate(activity, 1):
        if window["raised"]:
            print(f"pass {number}: raised {window['raised']}")

    print()
    print("SRAM currents in the solves, with the drop at each macro's supply pin")
    print(f"{'memory':<45}" + "".join(f" {f'pass {number} mA':>10} {'VDD mV':>7} {'VSS mV':>7}"
                                      for number in range(1, len(activity) + 1)))
    for name in activity[0]["srams"]:
        row = f"{name:<45}"
        for number, window in enumerate(activity, 1):
            drops = [solved[number, rail]["drops"].get(name) for rail in RAILS]
            if None in drops:
                raise ValueError(f"pass {number}: {name} is not on the grid of every rail")
            row += f" {window['srams'][name] * 1e3 / SUPPLY_V:>10.2f} {drops[0] * 1e3:>7.2f} {drops[1] * 1e3:>7.2f}"
        print(row)
    print()
    print("Largest grid branch and via currents of each solve, for information, since electromigration is judged")
    print("on the functional workload")
    print(f"{'pass':<5} {'rail':<5} {'branch mA':>9}  {'at':<30} {'via mA':>7}  at")
    for (number, rail), solve in solved.items():
        amps, layer, _, x, y = solve["branch"]
        via_amps, lower, upper, via_x, via_y = solve["via"]
        print(f"{number:<5} {rail:<5} {amps * 1e3:>9.2f}  {f'{layer} ({x:.1f}, {y:.1f})':<30} {via_amps * 1e3:>7.2f}  "
              f"{lower} to {upper} ({via_x:.1f}, {via_y:.1f})")
    print(f"FIGURE ir_drop_mbist_pct {worst_drop:.3f}")
    return failures, core_ma, limit_ma, worst_drop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run with its power and ir checks")
    parser.add_argument("--run", default="", help="name of the run, for the report")
    parser.add_argument("--mbist-pass", action="append", default=[], metavar="MACRO=COUNT,...",
                        help="memories under test together in one MBIST pass, once for each pass")
    parser.add_argument("--mbist-power", metavar="REPORT",
                        help="power and static solves of each MBIST pass, in the order of the passes")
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
        views, sources, activity = mbist_activity(arguments.mbist_power) if passes else ({}, {}, [])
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
    failures = {}
    if passes:
        try:
            failures, mbist_core, limit_ma, mbist_drop = mbist_check(passes, activity, views, sources, core)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL power integrity: {error}")
            return 1
        mbist_text = (f", MBIST core {mbist_core:.2f} mA against {limit_ma:.2f} mA and its worst static drop"
                      f" {mbist_drop:.3f}% in its own solve")
    if failed:
        print(f"FAIL power integrity: {failed} rails over {DROP_LIMIT_PCT}% at 1.25 times peak")
        return 1
    if any(failures.values()):
        counts = ", ".join(f"{count} {name}" for name, count in failures.items() if count)
        print(f"FAIL power integrity: {counts}{mbist_text}")
        return 1
    print(f"PASS power integrity: static drop {worst:.3f}% at 1.25 times peak against {DROP_LIMIT_PCT}% per rail"
          f"{mbist_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
