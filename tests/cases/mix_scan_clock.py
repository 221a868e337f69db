#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from scan_flush import MODEL_FILES, Chains, Netlist, NetlistError, cell_pins  # noqa: E402

# copy of the top's netlist with one clk flop moved from the middle of a clk
# chain into the middle of the pclk chain. its old neighbours are joined, so
# the clk chain stays whole, and the chain report copy gets both new lengths,
# so that only the one-clock rule can fail
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out-netlist", required=True)
parser.add_argument("--out-chains", required=True)
args = parser.parse_args()

model_dir = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
try:
    cells = cell_pins([model_dir / name for name in MODEL_FILES] + sorted((ROOT / "rtl/macros").glob("*.v"))
                      + [Path(args.slice_netlist)])
    top = Netlist(args.netlist, "aou", cells)
    chains = Chains(top, {"aou_slice": Chains(Netlist(args.slice_netlist, "aou_slice", cells))})
except (NetlistError, OSError) as error:
    sys.exit(f"mix_scan_clock: {error}")

lines = Path(args.chains).read_text().splitlines()
rows = {}
for line in lines[1:]:
    match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$", line)
    if not match:
        sys.exit(f"mix_scan_clock: unparsed chain report line '{line}'")
    rows[int(match.group(1))] = [match.group(2), int(match.group(3)), match.group(4), match.group(5)]
source = next((bit for bit, row in sorted(rows.items()) if row[0] == "clk" and not chains.trace(bit)["through"]), None)
target = next((bit for bit, row in sorted(rows.items()) if row[0] == "pclk"), None)
if source is None or target is None:
    sys.exit("mix_scan_clock: the report has no clk chain of the top's own or no pclk chain")
for bit in (source, target):
    if chains.trace(bit)["errors"]:
        sys.exit(f"mix_scan_clock: chain {bit} does not trace: {chains.trace(bit)['errors'][0]}")

source_flops = [name for name, _ in chains.trace(source)["flops"]]
target_flops = [name for name, _ in chains.trace(target)["flops"]]
if len(source_flops) < 3 or len(target_flops) < 2:
    sys.exit("mix_scan_clock: chains too short")
moved = source_flops[len(source_flops) // 2]
successor = source_flops[len(source_flops) // 2 + 1]
after = target_flops[len(target_flops) // 2]
instances = top.instances

# new scan inputs, taken as the netlist writes them
edits = {
    successor: instances[moved]["raw"]["SI"],
    moved: instances[after]["raw"]["SI"],
    after: instances[moved]["raw"]["QN"],
}
text = top.text
for name in sorted(edits, key=lambda name: instances[name]["start"], reverse=True):
    start, end = instances[name]["start"], instances[name]["end"]
    statement, count = re.subn(r"\.SI\(" + re.escape(instances[name]["raw"]["SI"]) + r"\)",
                               lambda match: f".SI({edits[name]})", text[start:end])
    if count != 1:
        sys.exit(f"mix_scan_clock: {name}: scan input not found")
    text = text[:start] + statement + text[end:]
Path(args.out_netlist).write_text(text)

rows[source][1] -= 1
rows[target][1] += 1
with open(args.out_chains, "w") as stream:
    stream.write(lines[0] + "\n")
    for bit, (clock, length, first, last) in sorted(rows.items()):
        stream.write(f"{bit:<6} {clock:<6} {length:>6}  {first}  {last}\n")
print(f"mix_scan_clock: {moved} moved from chain {source} ({rows[source][0]}) into chain {target} "
      f"({rows[target][0]}) ahead of {after}, {successor} now follows its old predecessor")
