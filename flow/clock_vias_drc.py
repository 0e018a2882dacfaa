import argparse
import csv
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db


def windows(plan_path, margin):
    region = db.Region()
    with open(plan_path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            x0 = min(int(row["x0"]), int(row["x"]))
            y0 = min(int(row["y0"]), int(row["y"]))
            x1 = max(int(row["x1"]), int(row["x"]))
            y1 = max(int(row["y1"]), int(row["y"]))
            region.insert(db.Box(x0, y0, x1, y1).enlarged(margin, margin))
    if region.is_empty():
        raise ValueError(f"{plan_path} names no via")
    return region.merged()


def clip(gds_path, region, out_path):
    """Everything of the layout inside the windows, flattened into one cell."""
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    clipped = db.Layout()
    clipped.dbu = layout.dbu
    cell = clipped.create_cell("CLIPS")
    boxes = [polygon.bbox() for polygon in region.each()]
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        gathered = db.Region()
        for box in boxes:
            gathered += db.Region(top.begin_shapes_rec_touching(index, box))
        gathered &= region
        if gathered.is_empty():
            continue
        target = clipped.layer(info.layer, info.datatype)
        cell.shapes(target).insert(gathered.merged())
        shapes += gathered.count()
    clipped.write(out_path)
    return shapes


def run_deck(clip_path, run_dir, threads):
    deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "run_drc.py"
    run_dir.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(deck), f"--path={clip_path}", "--topcell=CLIPS", f"--run_dir={run_dir}",
               f"--mp={threads}", "--no_density"]
    with open(run_dir / "drc.log", "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
    reports = sorted(run_dir.glob("*.lyrdb"))
    if not reports:
        raise RuntimeError(f"the DRC deck left no report in {run_dir} (see drc.log)")
    items = Counter()
    for report in reports:
        root = ElementTree.parse(report).getroot()
        for item in root.iter("item"):
            category = (item.findtext("category") or "").strip("'")
            values = tuple(sorted(value.text or "" for value in item.iter("value")))
            items[(category, values)] += 1
    return items, len(reports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--gds-before", required=True)
    parser.add_argument("--gds-after", required=True)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    run_dir = Path(arguments.run_dir)
    run_dir.mkdir(parents=True, exist_ok=True)
    try:
        region = windows(arguments.plan, round(arguments.margin * 1000))
        print(f"{region.count()} windows, {region.area() / 1e6:.0f} um2")
        found = {}
        for label, gds in (("before", arguments.gds_before), ("after", arguments.gds_after)):
            clip_path = run_dir / f"{label}_clips.gds"
            shapes = clip(gds, region, str(clip_path))
            found[label], reports = run_deck(clip_path, run_dir / label, arguments.threads)
            print(f"{label}: {shapes} shapes clipped from {gds}, {sum(found[label].values())} violations "
                  f"in {reports} reports")
    except (OSError, ValueError, RuntimeError, ElementTree.ParseError) as error:
        print(f"FAIL clock vias DRC: {error}")
        return 1

    categories = sorted({category for category, _ in found["before"]} | {category for category, _ in found["after"]})
    new = found["after"] - found["before"]
    gone = found["before"] - found["after"]
    print(f"{'rule':<16} {'before':>7} {'after':>7} {'new':>5}")
    for category in categories:
        before = sum(count for (name, _), count in found["before"].items() if name == category)
        after = sum(count for (name, _), count in found["after"].items() if name == category)
        added = sum(count for (name, _), count in new.items() if name == category)
        print(f"{category:<16} {before:>7} {after:>7} {added:>5}")
    for (category, values), count in sorted(new.items())[:20]:
        print(f"new {category}: {' '.join(values)[:160]}")
    print(("PASS" if not new else "FAIL") + f" clock vias DRC: {sum(new.values())} new violations in the windows, "
          f"{sum(gone.values())} gone")
    return 0 if not new else 1


if __name__ == "__main__":
    sys.exit(main())
