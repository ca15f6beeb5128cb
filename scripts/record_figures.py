#!/usr/bin/env python3
# ============================================================================
# record_figures.py : main sign-off figures of each level into the run table
# ============================================================================

import csv
import json
import sys

levels = sys.argv[1:-1]
target = sys.argv[-1]

rows = []
for level in levels:
    report = json.load(open(f"build/signoff/{level}/report.json"))
    figures = report["figures"]
    record = report["checks"].get("record")
    if record is None:
        sys.exit(f"record_figures: {level} has no record check in its report")
    names = [item["name"] for item in record["items"] if item["name"] in figures]
    if not names:
        sys.exit(f"record_figures: {level} names no figure to record")
    for name in sorted(names):
        value = figures[name]
        text = f"{value:.6g}" if isinstance(value, float) else str(value)
        rows.append((level, name, text))

with open(target, "w", newline="") as output:
    writer = csv.writer(output, lineterminator="\n")
    writer.writerow(("name", "figure", "value"))
    writer.writerows(rows)
print(f"record_figures: {len(rows)} figures of {', '.join(levels)} written to {target}")
