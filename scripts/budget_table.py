# ============================================================================
# budget_table.py : the partition's port budgets against each copy
# ============================================================================

import re
import sys

LINE = re.compile(r"^(PASS|FAIL) (\w+) (\w+): (\S+) (\S+) (input|output)\s+sees\s+(-?[\d.]+) to\s+(-?[\d.]+) ns "
                  r"\([^)]*\), budget (-?[\d.]+) to (-?[\d.]+) ns$")
DONE = re.compile(r"^flat_timing (\w+) (\w+): (\d+) failures$")
SOURCE = re.compile(r"^flat: (trg_\w+) from (\S+), parasitics (.+)$")

# Each row is a port group in one mode. A copy's figure is the least delay
# that it sees at either corner and the most, so that one table covers
# both the hold side (fast) and the setup side (slow).
rows = {}
copies = set()
sessions = []
sources = {}
failures = 0
for log in sys.argv[1:]:
    finished = False
    for line in open(log):
        line = line.rstrip("\n")
        match = LINE.match(line)
        if match:
            verdict, mode, corner, copy, group, direction, low, high, least, most = match.groups()
            key = (mode, group, direction)
            row = rows.setdefault(key, {"budget": (float(least), float(most)), "copies": {}, "verdicts": set()})
            if row["budget"] != (float(least), float(most)):
                sys.exit(f"budget_table: {group} has two budgets in {mode}")
            seen = row["copies"].setdefault(copy, [float(low), float(high)])
            seen[0] = min(seen[0], float(low))
            seen[1] = max(seen[1], float(high))
            row["verdicts"].add(verdict)
            copies.add(copy)
            continue
        match = DONE.match(line)
        if match:
            finished = True
            sessions.append(f"{match.group(1)} {match.group(2)}")
            failures += int(match.group(3))
            continue
        match = SOURCE.match(line)
        if match:
            sources[match.group(1)] = f"{match.group(2)}, {match.group(3).split(' at ')[0]}"
    if not finished:
        sys.exit(f"budget_table: {log} has no closing line, so its session did not finish")
if not rows:
    sys.exit("budget_table: no budget lines read")

copies = sorted(copies)
print("Port budgets of trg_part, one set for the four copies, in ns from the mean clock arrival at the")
print("partition's registers. Each copy's figures are the least and most delay that it sees at its")
print("ports, over the slow and fast corners, from flat timing of both routed levels.")
print()
for level in sorted(sources):
    print(f"  {level}: {sources[level]}")
print(f"  sessions: {', '.join(sorted(sessions))}")
print()
header = f"{'mode':<6} {'group':<13} {'dir':<7} {'budget':>15}" + "".join(f" {copy:>15}" for copy in copies) + "  verdict"
print(header)
print("-" * len(header))
for (mode, group, direction), row in sorted(rows.items()):
    cells = []
    for copy in copies:
        if copy in row["copies"]:
            low, high = row["copies"][copy]
            cells.append(f"{low:6.2f} to {high:5.2f}")
        else:
            cells.append("untimed")
    least, most = row["budget"]
    verdict = "FAIL" if "FAIL" in row["verdicts"] else "PASS"
    print(f"{mode:<6} {group:<13} {direction:<7} {least:6.2f} to {most:5.2f}" + "".join(f" {cell:>15}" for cell in cells)
          + f"  {verdict}")
print()
print(f"budget_table: {len(rows)} rows, {failures} failures")
sys.exit(1 if failures else 0)
