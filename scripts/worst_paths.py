#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

MODES = ("func", "shift", "capture", "bist")
FLAT_CLASSES = ("top", "slice", "top to slice", "slice to top")
LIMIT = 5
DATA_ITEMS = 3

STARTPOINT = re.compile(r"^Startpoint: (\S+)")
ENDPOINT = re.compile(r"^Endpoint: (\S+)")
GROUP = re.compile(r"^Path Group: (.+?)\s*$")
TYPE = re.compile(r"^Path Type: (max|min)\s*$")
HEADER = re.compile(r"^\s*(\w+\s+)*Delay\s+Time\s+Description\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
CHECK_ITEM = re.compile(r"^(library \S+ time|output external delay|max_delay|min_delay"
                        r"|clock gating \S+ time|data check \S+ time)$")
FLAT_TITLE = re.compile(r"^flat timing, corner (\w+), mode (\w+),")
FLAT_SECTION = re.compile(r"^(setup|hold), (.+), worst (\d+)\s*$")
FLAT_SUMMARY = re.compile(r"^(setup|hold)\s+(top to slice|slice to top|top|slice)"
                          r"\s+(-?\d+\.\d+)\s+(\d+)\s+(\d+)\s*$")


class ReportError(Exception):
    pass


class Row:
    def __init__(self, number, text):
        self.number = number
        self.text = text.rstrip()
        words = self.text.split()
        values = []
        while words and NUMBER.match(words[0]):
            values.append(Decimal(words.pop(0)))
        self.delay = values[-2] if len(values) >= 2 else None
        self.time = values[-1] if values else None
        self.pin = None
        if words and words[0] in ("^", "v"):
            words = words[1:]
            if len(words) == 1 or len(words) == 2 and words[1].startswith("("):
                self.pin = words[0]
                words = words[1:]
        self.description = " ".join(words)

    def of(self, instance):
        return self.pin is not None and self.pin.startswith(instance + "/")


class TimingPath:
    def __init__(self, report, first, lines):
        self.report = report
        self.first = first
        self.startpoint = self.endpoint = self.group = self.kind = None
        self.section = None
        self.modes = []
        self.slack_row = None
        self.header = None
        launch, capture = [], []
        stage = "head"
        for offset, text in enumerate(lines):
            number = first + offset
            if stage == "head":
                for pattern, name in ((STARTPOINT, "startpoint"), (ENDPOINT, "endpoint"),
                                      (GROUP, "group"), (TYPE, "kind")):
                    match = pattern.match(text)
                    if match:
                        setattr(self, name, match.group(1))
                if HEADER.match(text):
                    self.header = Row(number, text)
                    stage = "rule"
            elif stage == "rule":
                if not text.startswith("---"):
                    self.fail(number, "no rule under the column header")
                stage = "launch"
            elif stage in ("launch", "capture"):
                if not text.strip():
                    continue
                row = Row(number, text)
                if row.time is None:
                    self.fail(number, "row without a time")
                (launch if stage == "launch" else capture).append(row)
                if row.description == "data arrival time" and stage == "launch":
                    stage = "capture"
                elif row.description == "data required time":
                    stage = "tail"
            elif stage == "tail":
                match = SLACK.match(text)
                if match:
                    self.slack_row = Row(number, text)
                    self.slack = Decimal(match.group(1))
                    break
        for name in ("startpoint", "endpoint", "group", "kind", "header"):
            if getattr(self, name) is None:
                self.fail(first, f"no {name}")
        if self.slack_row is None:
            self.fail(first, "no slack line")
        self.arrival = launch[-1]
        self.launch_lines(launch[:-1])
        self.capture_lines(capture[:-1])

    def fail(self, number, message):
        raise ReportError(f"{self.report}:{number}: {message}")

    def launch_lines(self, rows):
        external = [row for row in rows if row.description == "input external delay"]
        network = [index for index, row in enumerate(rows) if row.description.startswith("clock network delay")]
        if network:
            edge = network[0]
        elif external:
            edge = rows.index(external[0]) - 1
        else:
            edge = next((index for index, row in enumerate(rows) if row.of(self.startpoint)), -1)
        if edge < 0:
            self.fail(self.first, f"no launch clock arrival for {self.startpoint}")
        self.launch_clock = rows[edge]
        data = [row for row in rows[edge + 1:] if row.pin is not None and row.delay is not None]
        # a clock pin row that repeats the arrival is no delay item
        if len(data) >= 2 and data[0].of(self.startpoint) and data[1].of(self.startpoint):
            data = data[1:]
        if not data:
            self.fail(self.first, "no data path rows")
        largest = sorted(data, key=lambda row: row.delay, reverse=True)[:DATA_ITEMS]
        self.launch_items = external + largest

    def capture_lines(self, rows):
        network = [row for row in rows if row.description.startswith("clock network delay")]
        external = [index for index, row in enumerate(rows) if row.description == "output external delay"]
        pins = [row for row in rows if row.of(self.endpoint)]
        if network:
            self.capture_clock = network[0]
        elif external and external[0] > 0:
            self.capture_clock = rows[external[0] - 1]
        elif pins:
            self.capture_clock = pins[0]
        else:
            self.capture_clock = None
        items = [row for row in rows if row.description in ("clock uncertainty", "clock reconvergence pessimism")]
        checks = [row for row in rows if CHECK_ITEM.match(row.description)]
        if not checks:
            self.fail(self.first, "no setup, hold or output check row")
        if self.capture_clock is None and not any(row.description in ("max_delay", "min_delay") for row in checks):
            self.fail(self.first, f"no capture clock arrival for {self.endpoint}")
        self.capture_items = items + checks

    def key(self):
        return (self.section, self.startpoint, self.endpoint, self.arrival.text, self.slack_row.text)

    def selected(self):
        rows = [self.header, self.launch_clock, *self.launch_items, self.arrival, *self.capture_items, self.slack_row]
        if self.capture_clock is not None:
            rows.append(self.capture_clock)
        unique = {row.number: row for row in rows}
        return [unique[number].text for number in sorted(unique)]


def read_paths(report):
    if not report.is_file():
        raise ReportError(f"{report}: report missing")
    lines = report.read_text().splitlines()
    paths = []
    section = None
    index = 0
    while index < len(lines):
        text = lines[index]
        match = FLAT_SECTION.match(text)
        if match:
            section = (match.group(1), match.group(2))
        if not text.startswith("Startpoint:"):
            index += 1
            continue
        end = index + 1
        while end < len(lines) and not SLACK.match(lines[end]):
            if lines[end].startswith("Startpoint:"):
                raise ReportError(f"{report}:{index + 1}: path ends without a slack line")
            end += 1
        if end == len(lines):
            raise ReportError(f"{report}:{index + 1}: path ends without a slack line")
        path = TimingPath(report, index + 1, lines[index:end + 1])
        path.section = section
        paths.append(path)
        index = end + 1
    return lines, paths


def worst(paths_by_mode):
    merged = {}
    order = []
    for mode, paths in paths_by_mode:
        for path in paths:
            key = path.key()
            if key not in merged:
                merged[key] = path
                order.append(key)
            if mode not in merged[key].modes:
                merged[key].modes.append(mode)
    ranked = sorted(order, key=lambda key: merged[key].slack)
    return [merged[key] for key in ranked[:LIMIT]]


def picoseconds(value, unit):
    places = -value.as_tuple().exponent
    if unit == "ns":
        value = value * 1000
        places = max(0, places - 3)
    return f"{value:+.{places}f} ps"


def words(items):
    items = list(items)
    if len(items) == 1:
        return items[0]
    return ", ".join(items[:-1]) + " and " + items[-1]


def heading(title):
    return [title, "~" * len(title), ""]


def path_list(paths, unit):
    out = []
    for path in paths:
        where = f"in {words(path.modes)}"
        if path.section is not None:
            where = f"{path.section[1]}, {where}"
        out.append(f"#. ``{path.startpoint}`` to ``{path.endpoint}``, {picoseconds(path.slack, unit)} ({where})")
        out.append("")
        out.append("   .. code-block:: text")
        out.append("")
        out.extend("      " + text if text else "" for text in path.selected())
        out.append("")
    return out


def level_fragment(folder):
    name = folder.name
    out = []
    for check, corner, kind in (("setup", "SS", "max"), ("hold", "FF", "min")):
        by_mode = []
        for mode in MODES:
            report = folder / "timing" / mode / corner / f"{check}.rpt"
            _, paths = read_paths(report)
            if not paths:
                raise ReportError(f"{report}: no path")
            for path in paths:
                if path.kind != kind:
                    path.fail(path.first, f"path type {path.kind} in a {check} report")
            by_mode.append((mode, paths))
        out += heading(f"``{name}``, {check} at {corner}")
        out.append(f"From ``{folder}/timing/MODE/{corner}/{check}.rpt``, slack in ps from the report's ns.")
        out.append("")
        out += path_list(worst(by_mode), "ns")
    return out


def flat_fragment(folder):
    out = []
    summaries = {}
    for check, corner, kind in (("setup", "slow", "max"), ("hold", "fast", "min")):
        by_mode = []
        printed = set()
        for mode in MODES:
            report = folder / f"{corner}_{mode}.rpt"
            lines, paths = read_paths(report)
            match = FLAT_TITLE.match(lines[0]) if lines else None
            if not match or match.groups() != (corner, mode):
                raise ReportError(f"{report}:1: title does not name corner {corner} and mode {mode}")
            table = {}
            for text in lines:
                row = FLAT_SUMMARY.match(text)
                if row:
                    table[(row.group(1), row.group(2))] = row.group(3)
            for name in FLAT_CLASSES:
                if (check, name) not in table:
                    raise ReportError(f"{report}: no summary row for {check}, {name}")
                summaries[(check, name, mode)] = table[(check, name)]
            chosen = []
            for path in paths:
                if path.section is None:
                    path.fail(path.first, "path outside a section")
                if path.section[0] != check:
                    continue
                if path.kind != kind:
                    path.fail(path.first, f"path type {path.kind} in a {check} section")
                chosen.append(path)
                printed.add(path.section[1])
            if not chosen:
                raise ReportError(f"{report}: no {check} path")
            by_mode.append((mode, chosen))
        out += heading(f"Flat run, {check} at the {corner} corner")
        out.append(f"From ``{folder}/{corner}_MODE.rpt``.")
        missing = [name for name in FLAT_CLASSES if name not in printed]
        if missing:
            out.append(f"The reports print no full {check} path of class {words(missing)}, "
                       "which is given only in the summary below.")
        out.append("")
        out += path_list(worst(by_mode), "ps")
    out += heading("Flat run, worst slack by class")
    out += [".. list-table::", "   :header-rows: 1", "", "   * - Check", "     - Class"]
    out += [f"     - {mode} (ps)" for mode in MODES]
    for check, corner in (("setup", "slow"), ("hold", "fast")):
        for name in FLAT_CLASSES:
            out += [f"   * - {check}, {corner}", f"     - {name}"]
            out += [f"     - {summaries[(check, name, mode)]}" for mode in MODES]
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold paths of sign-off and flat-timing reports")
    parser.add_argument("folders", nargs="+", type=Path,
                        help="sign-off output folder of a level, or the flat-timing report folder")
    parser.add_argument("-o", "--output", type=Path, help="file for the fragment, standard output if left out")
    arguments = parser.parse_args()

    out = []
    try:
        for folder in arguments.folders:
            if (folder / "timing").is_dir():
                out += level_fragment(folder)
            elif (folder / "slow_func.rpt").is_file():
                out += flat_fragment(folder)
            else:
                raise ReportError(f"{folder}: neither a sign-off timing folder nor flat-timing reports")
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1

    text = "\n".join(out).rstrip() + "\n"
    if arguments.output:
        arguments.output.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
