#!/usr/bin/env python3
import re
import sys

# copy a stitched netlist with one scan input moved back by one flop, so the
# chain skips that flop
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
instances = re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
scan_input = {}
driver = {}
for name, body in instances:
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    scan_input[name] = pins["SI"]
    driver[pins["QN"]] = name
chosen = None
for name, net in list(scan_input.items())[len(scan_input) // 2:]:
    previous = driver.get(net)
    if previous and scan_input[previous] in driver:
        chosen = name
        break
if not chosen:
    sys.exit("no flop whose scan input comes from another chained flop")
previous = driver[scan_input[chosen]]
new_net = scan_input[previous]
start = text.index(chosen + " ")
end = text.index(");", start)
body, count = re.subn(r"\.SI\(\s*" + re.escape(scan_input[chosen]) + r"\s*\)", lambda match: f".SI({new_net} )", text[start:end])
if count != 1:
    sys.exit(f"{chosen}: scan input not found")
open(target, "w").write(text[:start] + body + text[end:])
print(f"{chosen}: SI moved from {scan_input[chosen]} to {new_net}, skipping {previous}")
