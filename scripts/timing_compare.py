#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="report.json of the start")
parser.add_argument("--after", required=True, help="report.json of the eco")
parser.add_argument("--label", nargs=2, default=["before", "after"])
parser.add_argument("--limit", type=float, default=1.0, help="move in ps that must be traced")
args = parser.parse_args()


def figures(path):
    report = Path(path)
    if not report.is_file():
        sys.exit(f"timing_compare: missing {path}")
    data = json.loads(report.read_text())
    found = {}
    for name, value in data.get("figures", {}).items():
        match = re.match(r"^(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns$", name)
        if match:
            found[match.groups()] = value * 1000.0
    if not found:
        sys.exit(f"timing_compare: no slack figures in {path}")
    return found


before = figures(args.before)
after = figures(args.after)
if set(before) != set(after):
    sys.exit("timing_compare: the two runs report different modes or corners")
print(".. list-table::\n   :header-rows: 1\n")
print(f"   * - Check\n     - Mode\n     - Corner\n     - {args.label[0]} (ps)\n     - {args.label[1]} (ps)\n     - Move (ps)")
moves = 0
for key in sorted(before, key=lambda key: (key[0], key[1], "SSTTFF".index(key[2]))):
    move = after[key] - before[key]
    flag = " (traced)" if abs(move) > args.limit else ""
    moves += abs(move) > args.limit
    print(f"   * - {key[0]}\n     - {key[1]}\n     - {key[2]}\n     - {before[key]:+.2f}\n     - {after[key]:+.2f}\n     - {move:+.2f}{flag}")
print(f"\n{moves} moves above {args.limit} ps")
