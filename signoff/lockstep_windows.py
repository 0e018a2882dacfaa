import math
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
BOARD_WINDOWS = {                       # input: (from ns, to ns, what the board does), after a rising clk_core edge
    "rst_n": (3.0, 9.0, "changes"),
    "trig": (3.0, 9.0, "changes"),
    "adc_clk": (1.0, 5.0, "rises"),
}
PATH_COUNTS = {"rst_n": 1, "trig": 1, "adc_clk": 6}   # the Gray pointer's three bits, each rising and falling
NUMBER = r"(-?[0-9.]+)"
PATH_LINE = re.compile(rf"^PATH (\S+) (\S+) (rise|fall) data {NUMBER} {NUMBER} clock {NUMBER} {NUMBER} "
                       rf"(setup|recovery) {NUMBER} (hold|removal) {NUMBER}$")
CROSSING_LINE = re.compile(rf"^CROSSING (\S+) (\S+) (rise|fall) {NUMBER} {NUMBER}$")


def fail(message):
    print(f"FAIL lockstep windows: {message}")
    return 1


def read_report(report_path):
    text = Path(report_path).read_text()
    corner = re.search(r"^CORNER (\S+)$", text, re.M)
    period = re.search(rf"^PERIOD {NUMBER}$", text, re.M)
    if not corner or not period:
        raise ValueError(f"{report_path} names no corner or period")
    paths = {name: [] for name in BOARD_WINDOWS}
    crossings = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith(("CORNER ", "PERIOD ")):
            continue
        path = PATH_LINE.match(line)
        crossing = CROSSING_LINE.match(line)
        if path and path.group(1) in paths:
            values = [float(value) for value in path.group(4, 5, 6, 7, 9, 11)]
            paths[path.group(1)].append(dict(zip(
                ("earliest_data", "latest_data", "earliest_clock", "latest_clock", "setup", "hold"), values),
                endpoint=path.group(2), transition=path.group(3), checks=path.group(8, 10)))
        elif crossing:
            crossings.append((float(crossing.group(4)), float(crossing.group(5))))
        else:
            raise ValueError(f"{report_path}:{number} cannot be read: {line[:80]}")
    for name, count in PATH_COUNTS.items():
        if len(paths[name]) != count:
            raise ValueError(f"{report_path} holds {len(paths[name])} {name} paths, not {count}")
    if len(crossings) != PATH_COUNTS["adc_clk"]:
        raise ValueError(f"{report_path} holds {len(crossings)} Gray pointer crossings, not {PATH_COUNTS['adc_clk']}")
    return corner.group(1), float(period.group(1)), paths, crossings


# SAMPLING ZONE
# A change at the pin inside the zone meets the first stage within its setup or hold of a clock edge.
def zone(paths):
    start = min(path["earliest_clock"] - path["setup"] - path["latest_data"] for path in paths)
    end = max(path["latest_clock"] + path["hold"] - path["earliest_data"] for path in paths)
    return start, end


# The zone moved by whole periods, so that it starts within one period from low
def shifted(interval, low, period):
    turns = math.floor((interval[0] - low) / period)
    return interval[0] - turns * period, interval[1] - turns * period


# The zone repeats every core period. The margin is its distance to the nearest copy of the window, and
# negative where it reaches that far into it.
def margin(interval, window, period):
    return min(max(window[0] + turns * period - interval[1], interval[0] - window[1] - turns * period)
               for turns in range(-2, 3))


def main(report_paths):
    try:
        reports = {corner: (period, paths, crossings)
                   for corner, period, paths, crossings in map(read_report, report_paths)}
    except (OSError, ValueError) as error:
        return fail(str(error))
    missing = [corner for corner in CORNERS if corner not in reports]
    if missing:
        return fail(f"no report of the {', '.join(missing)} corner")
    period = reports["slow"][0]
    if any(reports[corner][0] != period for corner in CORNERS):
        return fail("the corners differ in the core clock period")

    # BY INPUT AND CORNER
    zones = {}
    for name in BOARD_WINDOWS:
        for corner in CORNERS:
            paths = reports[corner][1][name]
            zones[name, corner] = shifted(zone(paths), 0.0, period)
            start, end = zones[name, corner]
            line = (f"{name:<8} {corner:<5} zone {start:6.3f} to {end:6.3f} ns, data {min(p['earliest_data'] for p in paths):.3f}"
                    f" to {max(p['latest_data'] for p in paths):.3f} ns from the pin, clock {min(p['earliest_clock'] for p in paths):.3f}"
                    f" to {max(p['latest_clock'] for p in paths):.3f} ns")
            if name == "adc_clk":
                crossings = reports[corner][2]
                line += (f", Gray pointer crossing {min(low for low, high in crossings):.3f}"
                         f" to {max(high for low, high in crossings):.3f} ns")
            else:
                path = paths[0]
                line += (f", {path['checks'][0]} {path['setup']:.3f}, {path['checks'][1]} {path['hold']:.3f} ns"
                         f" at {path['endpoint']} ({path['transition']})")
            print(line)

    # WIDEST OVER CORNERS
    print()
    print(f"{'input':<8} " + " ".join(f"{corner + ' zone (ns)':>16}" for corner in CORNERS)
          + f" {'widest (ns)':>16} {'board window (ns)':>18} {'margin (ns)':>12}")
    failures = []
    margins = []
    for name, (low, high, action) in BOARD_WINDOWS.items():
        first = zones[name, "slow"][0] - period / 2
        corner_zones = [shifted(zones[name, corner], first, period) for corner in CORNERS]
        widest = (min(start for start, end in corner_zones), max(end for start, end in corner_zones))
        widest = shifted(widest, 0.0, period)
        distance = margin(widest, (low, high), period)
        margins.append(distance)
        cells = " ".join(f"{f'{start:.2f} to {end:.2f}':>16}" for start, end in (zones[name, corner] for corner in CORNERS))
        print(f"{name:<8} {cells} {f'{widest[0]:.2f} to {widest[1]:.2f}':>16} {f'{action} {low:g} to {high:g}':>18}"
              f" {distance:>12.2f}")
        if distance < 0.0:
            failures.append(f"{name} zone {widest[0]:.2f} to {widest[1]:.2f} ns reaches {-distance:.2f} ns into"
                            f" its window, {action} {low:g} to {high:g} ns")

    print(f"FIGURE lockstep_margin_ns {min(margins):.2f}")
    if failures:
        return fail("; ".join(failures))
    print(f"PASS lockstep windows: every zone clear of its board window by {min(margins):.2f} ns or more")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]) if len(sys.argv) == 4 else fail("usage: lockstep_windows.py SLOW TYP FAST"))
