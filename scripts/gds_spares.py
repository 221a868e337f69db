#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def fail(text):
    print(f"gds_spares: {text}")
    print("gds_spares FAIL")
    sys.exit(1)


def instance_name(layout, instance):
    if not instance.prop_id:
        return None
    for _, value in layout.properties(instance.prop_id):
        if isinstance(value, str):
            return value
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--block", default="aou_slice")
parser.add_argument("--reference", required=True, help="the block's own gds")
args = parser.parse_args()

reference = db.Layout()
try:
    reference.read(args.reference)
except RuntimeError as error:
    fail(f"{args.reference}: {error}")
expect = sum(1 for child in reference.top_cell().each_inst()
             if (instance_name(reference, child) or "").startswith("spare_"))
if expect == 0:
    fail(f"{args.reference}: no spare cells in {reference.top_cell().name}")

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds}: {error}")
top = layout.top_cell()
copies = [instance for instance in top.each_inst() if instance.cell.name == args.block]
if not copies:
    fail(f"{args.gds}: no instance of {args.block} in {top.name}")

# the copies share one cell, so each is counted through its own reference
failed = False
for instance in copies:
    names = [instance_name(layout, child) for child in instance.cell.each_inst()]
    if all(name is None for name in names):
        fail(f"{args.gds}: the cells inside {args.block} carry no instance names")
    spares = sorted(name for name in names if name and name.startswith("spare_"))
    clusters = sorted({name.split("_")[1] for name in spares})
    result = "ok" if len(spares) == expect else "FAIL"
    failed |= result == "FAIL"
    print(f"{instance_name(layout, instance) or '?':<12} at {instance.trans}: {len(spares)} spare cells"
          f" in {len(clusters)} clusters, cell {instance.cell.name}  {result}")
print(f"gds_spares: {len(copies)} copies of {args.block} in {top.name}, {expect} spare cells expected in each")
if failed:
    print("gds_spares FAIL")
    sys.exit(1)
print("gds_spares PASS")
