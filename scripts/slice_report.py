#!/usr/bin/env python3
# Slice register distances on a layout

import argparse
import re
import sys

LIMIT_UM = 2.0


class ReportError(Exception):
    pass


# Read the planned slots
def read_slots(path):
    slots = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["register", "slot_x", "slot_y"]:
            raise ReportError(f"{path}: the header is not that of a slot list")
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
            slots[fields[0]] = (float(fields[1]), float(fields[2]))
    if not slots:
        raise ReportError(f"{path}: no slots")
    return slots


# Read the placed positions of the listed registers
def read_positions(path, names):
    positions = {}
    units = None
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if in_components and line.startswith("END COMPONENTS"):
                in_components = False
                break
            if in_components:
                match = pattern.match(line)
                if match and match.group(1) in names:
                    positions[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if units is None:
        raise ReportError(f"{path}: no UNITS DISTANCE MICRONS line")
    return positions


def main():
    parser = argparse.ArgumentParser(description="Report each sliced register's distance from its slot.")
    parser.add_argument("def_file")
    parser.add_argument("slots")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        slots = read_slots(args.slots)
        print(f"slice_report: {len(slots)} slots from {args.slots}")
        positions = read_positions(args.def_file, set(slots))
    except (OSError, ReportError, ValueError) as error:
        print(f"slice_report: FAIL: {error}")
        return 2

    # Measure each register against its slot
    missing = sorted(set(slots) - set(positions))
    groups = {}
    lines = []
    for name, (slot_x, slot_y) in sorted(slots.items()):
        if name not in positions:
            continue
        x, y = positions[name]
        distance = abs(x - slot_x) + abs(y - slot_y)
        group = re.sub(r"^.*[.]([a-z0-9_]+_q)\\?\[.*$", r"\1", name)
        groups.setdefault(group, []).append(distance)
        lines.append(f"{name:<50} {slot_x:9.3f} {slot_y:9.3f} {x:9.3f} {y:9.3f} {distance:7.3f}")

    # Write the report
    with open(args.report, "w") as handle:
        handle.write(f"{'group':<14} {'count':>6} {'worst':>8} {'mean':>8}\n")
        for group, distances in sorted(groups.items()):
            handle.write(f"{group:<14} {len(distances):6d} {max(distances):8.3f} {sum(distances) / len(distances):8.3f}\n")
        handle.write("\n" + "\n".join(lines) + "\n")
    worst = max((max(distances) for distances in groups.values()), default=float("inf"))
    for group, distances in sorted(groups.items()):
        print(f"slice_report: {group:<14} {len(distances):5d} registers, worst {max(distances):.3f} um")
    if missing:
        print(f"slice_report: FAIL: {len(missing)} listed registers are not on the layout, first {missing[0]}")
        return 1
    if worst > LIMIT_UM:
        print(f"slice_report: FAIL: worst distance {worst:.3f} um is over {LIMIT_UM} um")
        return 1
    print(f"slice_report: PASS: {len(lines)} registers, worst {worst:.3f} um of {LIMIT_UM} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
