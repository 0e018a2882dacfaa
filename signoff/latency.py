import re
import sys
from pathlib import Path

LIMIT_CYCLES = 13
PORTS = 9                               # out_data[7:0] and out_frame


def fail(message):
    print(f"FAIL latency: {message}")
    return 1


def main(simulation_log, timing_report):
    try:
        simulation = Path(simulation_log).read_text()
        timing = Path(timing_report).read_text()
    except OSError as error:
        return fail(str(error))

    edges = re.search(r"^EDGES read_to_low_byte (\d+)$", simulation, re.M)
    period = re.search(r"^PERIOD ([0-9.]+)$", timing, re.M)
    paths = re.findall(r"^PATH (\S+) (rise|fall) (\S+) insertion ([-0-9.]+) clock_to_q ([-0-9.]+) output ([-0-9.]+)$",
                       timing, re.M)
    if not edges or not period or len(paths) != 2 * PORTS or "PASS latency edges" not in simulation:
        return fail("edge count, period or link paths missing")

    # WORST LINK OUTPUT
    edges = int(edges.group(1))
    period = float(period.group(1))
    port, transition, register, insertion, clock_to_q, output = max(
        paths, key=lambda path: sum(float(value) for value in path[3:]))
    insertion, clock_to_q, output = float(insertion), float(clock_to_q), float(output)
    latency = edges * period + insertion + clock_to_q + output
    limit = LIMIT_CYCLES * period

    print(f"worst link output: {port} {transition}, launched by {register}")
    print(f"{'part':<36} {'ns':>8}")
    print(f"{f'{edges} edges to the low byte launch':<36} {edges * period:>8.3f}")
    print(f"{'clock insertion from the pin':<36} {insertion:>8.3f}")
    print(f"{'clock to output':<36} {clock_to_q:>8.3f}")
    print(f"{'output pad at 8 pF':<36} {output:>8.3f}")
    print(f"{'last byte valid at the pad':<36} {latency:>8.3f}")
    print(f"FIGURE latency_ns {latency:.2f}")
    verdict = "PASS" if latency <= limit else "FAIL"
    print(f"{verdict} latency: {latency:.2f} ns against {limit:.1f} ns ({latency / period:.2f} of {LIMIT_CYCLES} cycles)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]) if len(sys.argv) == 3 else fail("usage: latency.py SIMULATION_LOG TIMING_REPORT"))
