#!/usr/bin/env python3
# Changed cells from the comparison of two syntheses

"""List the cells whose inputs differ between the released and the patched synthesis.

Reads the report of eqcheck run on the two netlists with registers paired, and
prints one cell a line in the layout's form of the name (brackets escaped). The
comparison must end NOT-EQUIVALENT with exit code 1, list every difference and
leave no point undecided; anything else fails.
"""

import json
import sys


def fail(message):
    print(f"eco_points: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_points.py REPORT.json EXIT_CODE_FILE")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        with open(sys.argv[2]) as handle:
            exit_code = int(handle.read().strip())
    except (OSError, ValueError) as error:
        fail(f"cannot read the comparison: {error}")

    verdict = report.get("verdict")
    if verdict == "EQUIVALENT" and exit_code == 0:
        fail("the two syntheses are equivalent, so the patches change no logic")
    if verdict != "NOT-EQUIVALENT" or exit_code != 1:
        fail(f"the comparison ended {verdict} with exit code {exit_code}: {report.get('why')}")
    comparison = report.get("comparison") or {}
    diagnosis = report.get("diagnosis") or {}
    if comparison.get("differences_truncated"):
        fail("the list of differences is cut short")
    if diagnosis.get("undecided"):
        fail(f"{diagnosis['undecided']} points are undecided")

    points = [entry["candidate"] for entry in comparison.get("differences", [])]
    points += [entry["candidate"] for entry in diagnosis.get("failing", [])]
    if not points:
        fail("the comparison names no differing point")
    cells = set()
    for point in points:
        name, _, kind = point.rpartition(":")
        if not name:
            fail(f"unread point {point}")
        if kind not in ("data", "input"):
            fail(f"point {point} is not a register or clock-gate input; it needs edits of its own")
        cells.add(name.replace("[", "\\[").replace("]", "\\]"))

    print("# cells whose inputs differ between the released and the patched synthesis")
    for cell in sorted(cells):
        print(cell)
    print(f"eco_points: {len(cells)} cells from {len(points)} differing points", file=sys.stderr)


if __name__ == "__main__":
    main()
