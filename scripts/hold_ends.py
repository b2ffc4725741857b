#!/usr/bin/env python3
# Hold ends by class and band, from the tables of scripts/hold_ends.tcl

import argparse
import csv
import statistics
import sys

CLASSES = ["pass bus", "other ports", "SRAM inputs", "scan paths",
           "register to register, one unit", "register to register, two units"]
BANDS = [("under 6.0", None, 6.0), ("6.0 to 6.5", 6.0, 6.5), ("6.5 to 8.0", 6.5, 8.0)]
TOUCHED_COLUMNS = ["mode", "end", "hold_ss_ps", "hold_ff_ps", "setup_ss_ps", "net", "net_setup_ss_ps"]
COLUMNS = ["mode", "scene", "end", "class", "x_um", "y_um", "signoff_ps", "flow_ps", "setup_ss_ps",
           "buffer", "buffer_um", "inverters", "inverters_um"]


def fail(message):
    print(f"hold_ends: FAIL: {message}", flush=True)
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                fail(f"{path}: the header is not {' '.join(COLUMNS)}")
            rows = list(reader)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, row in enumerate(rows, 2):
        if row["class"] not in CLASSES:
            fail(f"{path}:{number}: no class {row['class']}")
        for key in ("signoff_ps", "flow_ps", "setup_ss_ps"):
            try:
                row[key] = float(row[key])
            except ValueError:
                fail(f"{path}:{number}: {key} is not a number")
    return rows


def in_band(value, low, high):
    return (low is None or value >= low) and value < high


def main():
    parser = argparse.ArgumentParser(description="Sum up the hold ends near the margin by class and band.")
    parser.add_argument("tables", nargs="+", help="tables of scripts/hold_ends.tcl, one a mode")
    parser.add_argument("--touched", action="append", default=[],
                        help="table of the ends that a metal-only change served, one a mode")
    parser.add_argument("--title", required=True, help="the layout that the tables time")
    parser.add_argument("--output", required=True, help="report to write")
    args = parser.parse_args()

    rows = []
    for path in args.tables:
        rows += read_table(path)
    lines = [f"Hold ends under 8 ps, {args.title}", "",
             "Sign-off's parasitics decide the band; the flow's extraction of the same layout is beside it.", ""]
    for mode in sorted({row["mode"] for row in rows}):
        for scene in ("ss", "ff"):
            chosen = [row for row in rows if row["mode"] == mode and row["scene"] == scene]
            lines.append(f"mode {mode}, {scene}: {len(chosen)} ends under 8 ps")
            if not chosen:
                lines.append("")
                continue
            lines.append(f"  {'class':<34}" + "".join(f"{band:>12}" for band, _, _ in BANDS)
                         + f"{'worst':>9}{'flow':>9}")
            for name in CLASSES:
                members = [row for row in chosen if row["class"] == name]
                counts = [sum(in_band(row["signoff_ps"], low, high) for row in members) for _, low, high in BANDS]
                worst = min((row["signoff_ps"] for row in members), default=None)
                flow = min((row["flow_ps"] for row in members), default=None)
                lines.append(f"  {name:<34}" + "".join(f"{count:>12}" for count in counts)
                             + (f"{worst:>9.2f}{flow:>9.2f}" if members else f"{'':>9}{'':>9}"))
            differences = [row["signoff_ps"] - row["flow_ps"] for row in chosen]
            lines.append(f"  sign-off minus flow: {min(differences):+.2f} to {max(differences):+.2f} ps, "
                         f"median {statistics.median(differences):+.2f} ps")
            lines.append("")
    under = sorted((row for row in rows if row["signoff_ps"] < 6.0), key=lambda row: row["signoff_ps"])
    lines.append(f"Ends under 6.0 ps in sign-off's parasitics: {len({(row['end']) for row in under})}")
    if under:
        lines.append(f"  {'end':<48}{'mode':>6}{'scene':>6}{'sign-off':>9}{'flow':>7}{'setup':>8}"
                     f"  {'nearest buffer':<18}{'um':>6}  {'inverters':<9}{'um':>6}")
        for row in under:
            lines.append(f"  {row['end']:<48}{row['mode']:>6}{row['scene']:>6}{row['signoff_ps']:>9.2f}"
                         f"{row['flow_ps']:>7.2f}{row['setup_ss_ps']:>8.1f}  {row['buffer']:<18}"
                         f"{row['buffer_um']:>6}  {row['inverters']:<9}{row['inverters_um']:>6}")
    touched = []
    for path in args.touched:
        try:
            with open(path) as handle:
                reader = csv.DictReader(handle, delimiter="\t")
                if reader.fieldnames != TOUCHED_COLUMNS:
                    fail(f"{path}: the header is not {' '.join(TOUCHED_COLUMNS)}")
                touched += list(reader)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    if args.touched:
        if not touched:
            fail("the tables of served ends are empty")
        lines += ["", f"Ends that the metal-only change served: {len({row['end'] for row in touched})}",
                  f"  {'end':<48}{'mode':>6}{'hold ss':>9}{'hold ff':>9}{'setup ss':>10}{'net setup ss':>14}"]
        for row in touched:
            lines.append(f"  {row['end']:<48}{row['mode']:>6}{float(row['hold_ss_ps']):>9.2f}"
                         f"{float(row['hold_ff_ps']):>9.2f}{float(row['setup_ss_ps']):>10.1f}"
                         f"{float(row['net_setup_ss_ps']):>14.1f}")
        worst = min(min(float(row["setup_ss_ps"]), float(row["net_setup_ss_ps"])) for row in touched)
        lines.append(f"  worst setup at SS of a served end or of a path through its first net: {worst:+.1f} ps")
        lines.append(f"  worst hold at FF of a served end: {min(float(row['hold_ff_ps']) for row in touched):+.2f} ps")
    try:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {args.output}: {error}")
    print("\n".join(lines))
    print(f"hold_ends: wrote {args.output}")


if __name__ == "__main__":
    main()
