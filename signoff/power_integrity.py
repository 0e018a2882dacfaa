import argparse
import json
import sys

SCALE = 1.25                            # 1.25 times the peak workload
SUPPLY_V = 1.2
DROP_LIMIT_PCT = 2.0                    # per rail at 1.25 times peak


def figure(report, check, name):
    value = report["checks"][check]["figures"].get(name)
    if value is None or value.get("value") is None:
        raise KeyError(f"{check} gives no {name}")
    return value["value"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run with its power and ir checks")
    parser.add_argument("--run", default="", help="name of the run, for the report")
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
    if failed:
        print(f"FAIL power integrity: {failed} rails over {DROP_LIMIT_PCT}% at 1.25 times peak")
        return 1
    print(f"PASS power integrity: static drop {worst:.3f}% at 1.25 times peak against {DROP_LIMIT_PCT}% per rail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
