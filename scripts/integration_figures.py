#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent

MODES = ["func", "shift", "capture", "bist"]
SLOW = "SS"
FAST = "FF"
RESETS = {"rst_n", "presetn"}
INTERFACES = [
    ("Receive", lambda port: port.startswith("rx_")),
    ("Host issue", lambda port: port.startswith("host_")),
    ("Completion", lambda port: port.startswith("cpl_")),
    ("APB and BIST", lambda port: port.startswith("apb_") or port in ("mbist_start", "mbist_done", "mbist_fail")),
    ("Scan", lambda port: port.startswith("scan_in") or port.startswith("scan_out")),
]
FLAT_CLASSES = [("top to slice", "top to slice"), ("slice to top", "slice to top"),
                ("slice", "inside a slice"), ("top", "inside the top")]


class Unread(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Unread(f"{path}: missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise Unread(f"{path}: empty")
    return text


def match(pattern, text, where, flags=0):
    found = re.search(pattern, text, flags)
    if not found:
        raise Unread(f"{where}: no line matches /{pattern}/")
    return found


def number(text, where):
    try:
        value = float(text.replace(",", ""))
    except ValueError:
        raise Unread(f"{where}: '{text}' is not a number")
    if value != value or value in (float("inf"), float("-inf")):
        raise Unread(f"{where}: '{text}' is not a finite number")
    return value


class Report:
    def __init__(self, folder):
        self.folder = folder
        self.path = folder / "report.json"
        try:
            self.data = json.loads(read_text(self.path))
        except json.JSONDecodeError as error:
            raise Unread(f"{self.path}: not JSON ({error})")
        for key in ("name", "verdict", "figures", "checks"):
            if key not in self.data:
                raise Unread(f"{self.path}: no '{key}'")
        self.name = self.data["name"]
        failed = [name for name, check in self.data["checks"].items() if check.get("status") in ("fail", "error")]
        self.verdict = self.data["verdict"] + (f" ({', '.join(failed)})" if failed else "")

    def figure(self, name):
        if name not in self.data["figures"]:
            raise Unread(f"{self.path}: no figure {name}")
        value = self.data["figures"][name]
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Unread(f"{self.path}: figure {name} is {value!r}, not a number")
        return float(value)

    def check(self, name):
        if name not in self.data["checks"]:
            raise Unread(f"{self.path}: no check {name}")
        return self.data["checks"][name]

    def item(self, check, name):
        for item in self.check(check).get("items", []):
            if item.get("name") == name:
                return item["text"]
        raise Unread(f"{self.path}: check {check} has no item {name}")

    def notes(self, check):
        return self.check(check).get("notes", [])

    def file(self, *parts):
        return self.folder.joinpath(*parts)


def signed(value):
    return f"{value:+,.1f}"


def plain(value):
    return f"{value:,.1f}"


def port_name(name):
    return f"``{name}``"


def caption(*sources):
    runs = []
    for run, what in sources:
        if (run, what) not in runs:
            runs.append((run, what))
    if len({run for run, _ in runs}) == 1:
        return runs[0][0]
    return " and ".join(f"{run} ({what})" for run, what in runs)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            if cell is None or str(cell).strip() == "":
                raise Unread(f"table '{title}': empty cell in row {row[0]}")
            lines.append(("   * - " if column == 0 else "     - ") + str(cell))
    return lines


# sign-off's endpoint tables
def read_sta(report, mode, corner):
    path = report.file("timing", mode, corner, "sta.tsv")
    ports = {}
    buffers = {}
    slacks = []
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if fields[0] == "port":
            if len(fields) < 6:
                raise Unread(f"{where}: port line with {len(fields)} fields")
            ports[fields[1]] = {"direction": fields[2], "constant": fields[4] == "1"}
            for met in fields[6:]:
                role, _, pin = met.partition(" ")
                if role == "buffer":
                    buffers[pin] = fields[1]
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise Unread(f"{where}: slack line with {len(fields)} fields")
            slacks.append((fields[1], fields[3] == "1", number(fields[4], where), fields[5], fields[6]))
    if not ports:
        raise Unread(f"{path}: no port lines")
    if not any(side == "max" for side, *_ in slacks) or not any(side == "min" for side, *_ in slacks):
        raise Unread(f"{path}: no setup or no hold slack lines")
    return ports, buffers, slacks


def interface_of(port, where):
    base = port.split("[")[0]
    for title, test in INTERFACES:
        if test(base):
            return title
    if base in RESETS:
        return None
    raise Unread(f"{where}: timed port {port} belongs to no interface of the table")


def port_slack(report, mode):
    worst = {}
    constant = {}
    for corner, side in ((SLOW, "max"), (FAST, "min")):
        where = report.file("timing", mode, corner, "sta.tsv")
        ports, _, slacks = read_sta(report, mode, corner)
        for port, info in ports.items():
            base = port.split("[")[0]
            for name, test in INTERFACES:
                if test(base):
                    key = (name, info["direction"], side)
                    constant[key] = constant.get(key, True) and info["constant"]
        for path_side, is_output, slack, end, start in slacks:
            if path_side != side:
                continue
            if is_output:
                port, direction = end, "output"
            elif start in ports and ports[start]["direction"] == "input":
                port, direction = start, "input"
            else:
                continue
            title = interface_of(port, where)
            if title is None:
                continue
            key = (title, direction, side)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, port)
    return worst, constant


def slack_cell(worst, constant, key, named, where):
    if key in worst:
        slack, port = worst[key]
        text = signed(slack * 1000)
        return f"{text} ({port_name(port)})" if named else text
    if constant.get(key):
        return "\\-"
    raise Unread(f"{where}: no {key[2]} slack for the {key[1]}s of {key[0]}")


def port_slack_table(top, run):
    rows = []
    for mode in ("func", "shift"):
        worst, constant = port_slack(top, mode)
        where = top.file("timing", mode)
        for title, _ in INTERFACES:
            present = [key for key in constant if key[0] == title]
            if not present:
                raise Unread(f"{where}: no port of {title}")
            rows.append([title, f"``{mode}``",
                         slack_cell(worst, constant, (title, "input", "max"), True, where),
                         slack_cell(worst, constant, (title, "input", "min"), False, where),
                         slack_cell(worst, constant, (title, "output", "max"), True, where),
                         slack_cell(worst, constant, (title, "output", "min"), False, where)])
    header = ["Interface", "Mode", f"Input setup, {SLOW}", f"Input hold, {FAST}",
              f"Output setup, {SLOW}", f"Output hold, {FAST}"]
    return list_table(f"Port slack, {run} (ps)", header, rows)


def slew_table(top, run):
    rows = []
    for corner in (SLOW, FAST):
        name = f"slew/func/{corner}"
        where = f"{top.path}: {name}"
        text = top.item("electrical", name)
        found = match(r"worst (\S+) ([0-9.]+) ns \(at most ([0-9.]+)\)", text, where)
        pin = found.group(1)
        _, buffers, _ = read_sta(top, "func", corner)
        port = port_name(buffers[pin]) if pin in buffers else "none, not a port buffer"
        rows.append([corner, port_name(pin), port,
                     plain(number(found.group(2), where) * 1000), plain(number(found.group(3), where) * 1000)])
    header = ["Corner", "Pin", "Buffer of port", "Slew (ps)", "Limit (ps)"]
    return list_table(f"Worst slew in ``func``, {run}", header, rows)


# own checks
def flat_table(checks, run):
    worst = {}
    for corner, side in (("slow", "setup"), ("fast", "hold")):
        for mode in MODES:
            path = checks / "flat_timing" / f"{corner}_{mode}.rpt"
            text = read_text(path)
            match(r"^check\s+class\s+wns ps", text, path, re.M)
            for label, _ in FLAT_CLASSES:
                found = match(rf"^{side}\s+{label}\s+(\S+)\s+(\d+)\s+(\d+)\s*$", text,
                              f"{path}: {side} {label}", re.M)
                value = number(found.group(1), f"{path}: {side} {label}")
                worst.setdefault((side, label), []).append((value, mode))
    rows = []
    for label, title in FLAT_CLASSES:
        row = [title]
        for side in ("setup", "hold"):
            values = worst[(side, label)]
            low = min(value for value, _ in values)
            modes = [mode for value, mode in values if value == low]
            cell = signed(low)
            if len(modes) < len(MODES):
                cell += " (" + ", ".join(f"``{mode}``" for mode in modes) + ")"
            row.append(cell)
        rows.append(row)
    return list_table(f"Flat timing, {run} (ps)", ["Class", "Setup, slow corner", "Hold, fast corner"], rows)


def clock_report(checks, corner):
    path = checks / "clock_latency" / f"{corner}.rpt"
    text = read_text(path)
    figures = {}

    def value(pattern, key):
        found = match(pattern, text, f"{path}: {key}", re.M)
        return [number(group, f"{path}: {key}") for group in found.groups()]

    figures["insertion"], figures["skew"] = value(r"^clk: insertion ([0-9.]+) ps \(limit [0-9.]+\), skew ([0-9.]+) ps", "clk")
    figures["earliest"], = value(r"^earliest ([0-9.]+) ps at \S+\s*\nlatest [0-9.]+ ps at \S+\s*\nclk:", "clk earliest")
    figures["top"], = value(r"^top flops\s+\d+\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s*$", "top flops")
    slices = re.findall(r"^u_slice_(\d+) flops\s+\d+\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s*$", text, re.M)
    inputs = re.findall(r"^u_slice_(\d+): clock input ([0-9.]+) ps", text, re.M)
    if not slices or len(slices) != len(inputs):
        raise Unread(f"{path}: {len(slices)} slice flop groups and {len(inputs)} slice clock inputs")
    figures["slices"] = [number(mean, f"{path}: u_slice_{index}") for index, mean in slices]
    figures["inputs"] = [number(delay, f"{path}: u_slice_{index}") for index, delay in inputs]
    figures["pclk_insertion"], figures["pclk_skew"] = value(
        r"^pclk: insertion ([0-9.]+) ps \(limit [0-9.]+\), skew ([0-9.]+) ps", "pclk")
    return figures


def span(values):
    low, high = min(values), max(values)
    return plain(low) if low == high else f"{plain(low)} to {plain(high)}"


def clock_table(checks, run):
    slow = clock_report(checks, "slow")
    fast = clock_report(checks, "fast")
    count = len(slow["slices"])
    rows = [
        ["``clk`` insertion, latest sink of both levels", plain(slow["insertion"]), plain(fast["insertion"])],
        ["``clk`` earliest sink", plain(slow["earliest"]), plain(fast["earliest"])],
        ["``clk`` skew across both levels", plain(slow["skew"]), plain(fast["skew"])],
        ["``clk`` mean arrival at the top's flops", plain(slow["top"]), plain(fast["top"])],
        [f"``clk`` mean arrival at a slice's flops ({count} slices)", span(slow["slices"]), span(fast["slices"])],
        ["``clk`` at the slices' clock inputs", span(slow["inputs"]), span(fast["inputs"])],
        ["``pclk`` insertion", plain(slow["pclk_insertion"]), plain(fast["pclk_insertion"])],
        ["``pclk`` skew", plain(slow["pclk_skew"]), plain(fast["pclk_skew"])],
    ]
    return list_table(f"Clock figures, {run} (ps, from the pin)", ["Figure", "Slow corner", "Fast corner"], rows)


def reference_table(top, run):
    rows = [["``clk`` port reference"], ["Largest offset of a ``clk`` port register from the reference"]]
    limits = set()
    for corner in (SLOW, FAST):
        rows[0].append(plain(top.figure(f"clock_arrival_clk_func_{corner}_ns") * 1000))
        name = f"port_skew/func/{corner}/clk"
        where = f"{top.path}: {name}"
        found = match(r"^([0-9.]+) ns \(at most ([0-9.]+)\)", top.item("clocks", name), where)
        rows[1].append(plain(number(found.group(1), where) * 1000))
        limits.add(number(found.group(2), where) * 1000)
    if len(limits) != 1:
        raise Unread(f"{top.path}: port skew limits differ between corners")
    rows[1][0] += f" (limit {limits.pop():.2f})"
    return list_table(f"Port reference in ``func``, {run} (ps, from the pin)",
                      ["Figure", "Slow corner", "Fast corner"], rows)


# power grid and power
def supply_volts(report):
    path = report.file("ir", "VDD.log")
    found = match(r"^Supply voltage\s*:\s*(\S+) V", read_text(path), path, re.M)
    return number(found.group(1), path)


def slice_instances(top):
    path = top.file("power", "instances.tsv")
    names = []
    for line in read_text(path).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) >= 2 and fields[1] == "aou_slice":
            names.append(fields[0])
    if not names:
        raise Unread(f"{path}: no instance of aou_slice")
    return sorted(names)


def slice_pin_drop(top, rail, volts, slices):
    path = top.file("ir", f"{rail}.voltage.csv")
    lines = read_text(path).splitlines()
    if not lines[0].startswith("Instance,Terminal,Layer"):
        raise Unread(f"{path}: unexpected header '{lines[0]}'")
    drops = {}
    for line in lines[1:]:
        fields = line.split(",")
        if fields[0] in slices:
            voltage = number(fields[5], f"{path}: {fields[0]}")
            drop = volts - voltage if rail == "VDD" else voltage
            drops[fields[0]] = max(drops.get(fields[0], drop), drop)
    missing = [name for name in slices if name not in drops]
    if missing:
        raise Unread(f"{path}: no voltage at {', '.join(missing)}")
    name = max(drops, key=drops.get)
    return drops[name], name


# the report rounds the drop in mV to three digits, so it is taken from the percentage
def ir_drop(report, rail):
    name = f"drop/{rail}"
    where = f"{report.path}: {name}"
    found = match(r"^([0-9.]+) % \(at most ([0-9.]+)\), [0-9.]+ mV at (\S+)", report.item("ir", name), where)
    percent = number(found.group(1), where)
    return percent, number(found.group(2), where), percent / 100 * supply_volts(report) * 1000, found.group(3)


def ir_table(top, slice_report, top_run, slice_run):
    volts = supply_volts(top)
    slices = slice_instances(top)
    rows = []
    for rail in ("VDD", "VSS"):
        top_pct, top_limit, top_mv, top_at = ir_drop(top, rail)
        pin_volts, pin_at = slice_pin_drop(top, rail, volts, slices)
        pin_pct = pin_volts / volts * 100
        slice_pct, slice_limit, slice_mv, _ = ir_drop(slice_report, rail)
        rows.append([f"``{rail}``",
                     f"{top_pct:.2f}%, {top_mv:.1f} mV at ``{top_at}``",
                     f"{pin_pct:.2f}%, {pin_volts * 1000:.1f} mV at ``{pin_at}``",
                     f"{slice_pct:.2f}%, {slice_mv:.2f} mV",
                     f"{pin_pct + slice_pct:.2f}% (limit {top_limit + slice_limit:g}%)"])
    header = [f"Rail ({volts:.2f} V)", f"Top, worst point (limit {top_limit:g}%)", "Top, at the worst slice's pins",
              f"Inside a slice (limit {slice_limit:g}%)", "Worst point inside a slice, summed"]
    title = "Static IR drop, " + caption((top_run, "top"), (slice_run, "slice"))
    return list_table(title, header, rows)


def power_run(report):
    where = f"{report.path}: power total"
    found = match(r"mW on the run test=(\S+), mode (\S+), corner (\S+)", report.item("power", "total"), where)
    return found.group(1), found.group(2), found.group(3)


def power_table(top, slice_report, top_run, slice_run):
    slice_total = slice_report.figure("power_mw")
    slice_macros = slice_report.figure("macro_power_mw")
    slices = slice_instances(top)
    where = f"{top.path}: power notes"
    counted = None
    for note in top.notes("power"):
        found = re.search(r"each aou_slice counts with the ([0-9.]+) mW of its own run", note)
        if found:
            counted = number(found.group(1), where)
    if counted is None:
        raise Unread(f"{where}: no note of the power counted for each aou_slice")
    if abs(counted - slice_total) > 0.005 + 1e-9:
        raise Unread(f"{where}: each slice counts with {counted} mW, the slice report gives {slice_total:.3f} mW")
    top_total = top.figure("power_mw")
    top_macros = top.figure("macro_power_mw")
    slices_total = slice_total * len(slices)
    if top_macros < slices_total:
        raise Unread(f"{top.path}: macro power {top_macros:.2f} mW is below the slices' {slices_total:.2f} mW")
    runs = {power_run(top), power_run(slice_report)}
    if len(runs) != 1:
        raise Unread(f"{top.path}: top and slice power come from different runs {sorted(runs)}")
    bench, mode, corner = runs.pop()
    rows = [
        ["``aou_slice``", slice_run, f"{slice_total:.2f}", "\\-", f"{slice_macros:.2f}", f"{slice_total - slice_macros:.2f}"],
        ["``aou``", top_run, f"{top_total:.2f}", f"{slices_total:.2f} ({len(slices)} slices at {slice_total:.2f})",
         f"{top_macros - slices_total:.2f}", f"{top_total - top_macros:.2f}"],
    ]
    header = ["Level", "Run", "Total", "Slices", "SRAM macros", "Own standard cells"]
    title = f"Power of the ``{bench}`` run, ``{mode}`` at {corner} (mW), " + caption((top_run, "top"), (slice_run, "slice"))
    return list_table(title, header, rows)


# scan and bench
def flush_report(checks, level):
    path = checks / "scan_flush" / level / "scan_flush.rpt"
    text = read_text(path)
    match(r"^chain\s+flops\s+seen\s+compared\s+errors\s+result\s*$", text, path, re.M)
    chains = {}
    for line in text.splitlines()[1:]:
        fields = line.split()
        if len(fields) != 6:
            raise Unread(f"{path}: cannot read '{line}'")
        index, flops, seen, _, errors, result = fields
        where = f"{path}: chain {index}"
        flops, seen, errors = (int(number(field, where)) for field in (flops, seen, errors))
        if result != "ok" or errors or seen != flops:
            raise Unread(f"{where}: flush gave {seen} of {flops} flops, {errors} errors, {result}")
        chains[int(index)] = flops
    if not chains or sorted(chains) != list(range(len(chains))):
        raise Unread(f"{path}: chains are not numbered from 0")
    return chains


def pins(indices):
    return ", ".join(f"``[{index}]``" for index in indices)


def scan_table(checks, run, slice_count):
    top = flush_report(checks, "aou")
    own = flush_report(checks, "aou_slice")
    per_slice = len(own)
    rows = []
    lengths = {}
    for offset, flops in own.items():
        lengths.setdefault(flops, []).append(offset)
    for slice_index in range(slice_count):
        for offset, flops in own.items():
            index = slice_index * per_slice + offset
            if top.get(index) != flops:
                raise Unread(f"{checks}/scan_flush: top chain {index} has {top.get(index)} flops, "
                             f"chain {offset} of the slice {flops}")
    for flops, offsets in sorted(lengths.items()):
        if len(offsets) == per_slice:
            bits = f"``[{per_slice}s+{per_slice - 1}:{per_slice}s]``"
            chains = f"the {per_slice} chains of slice *s*"
        else:
            bits = ", ".join(f"``[{per_slice}s+{offset}]``" for offset in offsets)
            chains = "chain " + ", ".join(str(offset) for offset in offsets) + " of slice *s*"
        rows.append([bits, chains, str(flops),
                     "inverted" if flops % 2 else "as shifted in"])
    groups = {}
    for index, flops in top.items():
        if index >= slice_count * per_slice:
            groups.setdefault(flops, []).append(index)
    for flops, indices in sorted(groups.items(), key=lambda entry: entry[1][0]):
        rows.append([pins(indices), "top", str(flops), "inverted" if flops % 2 else "as shifted in"])
    header = ["Top pins", "Chains", "Flops a chain", "At ``scan_out``"]
    return list_table(f"Scan chains, flush of {run}", header, rows)


def bench_table(top, run, names, title):
    rows = []
    for name in names:
        value = top.figure(f"bench_{name}")
        limit = match(r"^[0-9.]+ \((at most|at least) ([0-9.]+)\)", top.item("goals", f"bench_{name}"),
                      f"{top.path}: goal bench_{name}")
        logs = sorted(top.file("bench").glob("run.test=*.log"))
        if not logs:
            raise Unread(f"{top.file('bench')}: no run logs")
        found = []
        for log in logs:
            for line in read_text(log).splitlines():
                fields = line.split()
                if len(fields) == 3 and fields[:2] == ["FIGURE", name]:
                    found.append((log.name[len("run.test="):-len(".log")], number(fields[2], log)))
        if not found:
            raise Unread(f"{top.file('bench')}: no run prints FIGURE {name}")
        if any(printed != value for _, printed in found):
            raise Unread(f"{top.file('bench')}: FIGURE {name} {found} differs from the report's {value:g}")
        runs = ", ".join(f"``{bench}``" for bench, _ in found)
        rows.append([f"``{name}``", runs, f"{value:,.0f}", f"{limit.group(1)} {number(limit.group(2), top.path):,.0f}"])
    return list_table(f"{title}, {run}", ["Figure", "Run", "Result", "Limit"], rows)


def checks_verdict(checks):
    failed = []
    logs = [(checks / "clock_latency" / f"{corner}.log", f"clock_latency {corner}") for corner in ("slow", "fast")]
    logs += [(checks / "flat_timing" / f"{corner}_{mode}.log", f"flat_timing {corner} {mode}")
             for corner in ("slow", "fast") for mode in MODES]
    for path, label in logs:
        found = match(rf"^{label}: (passed|\d+ failed)$", read_text(path), path, re.M)
        if found.group(1) != "passed":
            failed.append(label)
    return "passed" if not failed else "failed: " + ", ".join(failed)


def sources_table(args, top, slice_report):
    rows = [
        [f"sign-off of ``{top.name}``", args.run, args.commit, top.verdict,
         "port slack, slew, port reference, IR drop, power and bench figures"],
        [f"sign-off of ``{slice_report.name}``", args.slice_run, args.slice_commit, slice_report.verdict,
         "IR drop and power of a slice"],
        ["own checks (``scripts/checks.mk``)", args.checks_run, args.checks_commit, checks_verdict(Path(args.checks)),
         "flat timing, clock figures, scan chains"],
    ]
    return list_table("Runs of the figures", ["Source", "Run", "Commit", "Verdict", "Tables"], rows)


def block(name, lines):
    return [f".. begin {name}", ""] + lines + ["", f".. end {name}", ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="sign-off folder of aou_slice")
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--checks", required=True, help="folder of the project's own checks on that top")
    parser.add_argument("--run", required=True, help="name of the run, as in runs/")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--slice-run", help="run of the slice folder, when it is not --run")
    parser.add_argument("--slice-commit")
    parser.add_argument("--checks-run", help="run of the checks folder, when it is not --run")
    parser.add_argument("--checks-commit")
    parser.add_argument("--out", default=str(root / "doc" / "integration_figures.rst"))
    args = parser.parse_args()
    for other in ("slice", "checks"):
        if getattr(args, f"{other}_run") is None:
            setattr(args, f"{other}_run", args.run)
        if getattr(args, f"{other}_commit") is None:
            if getattr(args, f"{other}_run") != args.run:
                parser.error(f"--{other}-run needs --{other}-commit")
            setattr(args, f"{other}_commit", args.commit)

    try:
        top = Report(Path(args.top))
        slice_report = Report(Path(args.slice))
        if slice_report.name != "aou_slice":
            raise Unread(f"{slice_report.path}: level {slice_report.name}, expected aou_slice")
        checks = Path(args.checks)
        if not checks.is_dir():
            raise Unread(f"{checks}: missing")
        slice_count = len(slice_instances(top))
        lines = [".. generated by scripts/integration_figures.py from the sign-off and check outputs, do not edit", ""]
        lines += block("sources", sources_table(args, top, slice_report))
        lines += block("port_slack", port_slack_table(top, args.run))
        lines += block("slew", slew_table(top, args.run))
        lines += block("flat_timing", flat_table(checks, args.checks_run))
        lines += block("clocks", clock_table(checks, args.checks_run))
        lines += block("reference", reference_table(top, args.run))
        lines += block("ir_drop", ir_table(top, slice_report, args.run, args.slice_run))
        lines += block("power", power_table(top, slice_report, args.run, args.slice_run))
        lines += block("scan", scan_table(checks, args.checks_run, slice_count))
        lines += block("mbist", bench_table(top, args.run, ["mbist_cycles"], "Memory BIST in the bench"))
        lines += block("progress", bench_table(top, args.run, ["woken_wait_max_cycles"], "Wait of a woken waiter in the bench"))
    except Unread as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        print("integration_figures: nothing written", file=sys.stderr)
        return 1

    # write whole or not at all, so a failed run leaves the last good file
    out = Path(args.out)
    scratch = out.with_name(out.name + ".new")
    scratch.write_text("\n".join(lines).rstrip("\n") + "\n")
    scratch.replace(out)
    print(f"integration_figures: {out} written from {top.name} {args.run}, "
          f"{slice_report.name} {args.slice_run}, checks {args.checks_run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
