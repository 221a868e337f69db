#!/usr/bin/env python3
"""Static IR drop along the top's north row, before and after the north-edge eco.

Reads sign-off's voltage files (ir/VDD.voltage.csv and ir/VSS.voltage.csv) of
the 1.1 and 1.2 runs and the eco stage's log, which gives the removed row and
the core after the eco. The north row is the top row of each database: the
removed row in 1.1, the row below it in 1.2. Every cell terminal on either rail
of that row counts. Prints the worst drop on each rail there and sign-off's
worst point of each run.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from integration_figures import Report, Unread, ir_drop, match, number, read_text, supply_volts  # noqa: E402


def stage_rows(log):
    text = read_text(log)
    row = match(r"^north: row \S+ \S+ to \S+ um, y (\S+) to (\S+) um", text, f"{log}: removed row", re.M)
    core = match(r"core now \S+ \S+ to \S+ (\S+) um", text, f"{log}: core after the eco", re.M)
    low, high = number(row.group(1), str(log)), number(row.group(2), str(log))
    top = number(core.group(1), str(log))
    height = high - low
    if abs(top - low) > 1e-6:
        raise Unread(f"{log}: the core ends at {top} um, not at the removed row's lower edge {low} um")
    return (low, high), (top - height, top)


def row_drop(folder, rail, volts, band):
    path = folder / "ir" / f"{rail}.voltage.csv"
    lines = read_text(path).splitlines()
    header = [field.strip() for field in lines[0].split(",")]
    if header[:3] != ["Instance", "Terminal", "Layer"] or len(header) < 6:
        raise Unread(f"{path}: unexpected header '{lines[0]}'")
    low, high = band
    worst = None
    count = 0
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) < 6:
            raise Unread(f"{path}: short line '{line}'")
        y = number(fields[4], f"{path}: y of {fields[0]}")
        if y < low - 0.01 or y > high + 0.01:
            continue
        voltage = number(fields[5], f"{path}: voltage of {fields[0]}")
        drop = volts - voltage if rail == "VDD" else voltage
        count += 1
        if worst is None or drop > worst[0]:
            worst = (drop, fields[0], number(fields[3], f"{path}: x of {fields[0]}"), y)
    if worst is None:
        raise Unread(f"{path}: no terminal between y {low} and {high} um")
    return worst, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path, help="sign-off folder of the 1.1 top")
    parser.add_argument("--after", required=True, type=Path, help="sign-off folder of the 1.2 top")
    parser.add_argument("--stage-log", required=True, type=Path, help="log of the eco stage")
    args = parser.parse_args()
    try:
        removed, remaining = stage_rows(args.stage_log)
        for name, folder, band in (("1.1", args.before, removed), ("1.2", args.after, remaining)):
            report = Report(folder)
            volts = supply_volts(report)
            for rail in ("VDD", "VSS"):
                (drop, inst, x, y), count = row_drop(folder, rail, volts, band)
                percent, limit, millivolts, at = ir_drop(report, rail)
                print(f"north_ir {name} {rail}: north row y {band[0]:.3f} to {band[1]:.3f} um, {count} terminals, "
                      f"worst {drop * 1000:.2f} mV ({drop / volts * 100:.3f}%) at {inst} ({x:.2f}, {y:.2f}); "
                      f"worst point of the block {percent:.2f}% (limit {limit:g}%) at {at}")
    except Unread as error:
        print(f"FAIL  north_ir: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
