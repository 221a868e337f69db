#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib
import xml.etree.ElementTree as xml
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

root = Path(__file__).resolve().parent.parent
levels = ["aou_slice", "aou"]
corners = ["slow", "typ", "fast"]
extraction_corners = ["slow", "fast"]
slice_cell = "aou_slice"
slice_count = 4
session_limit_s = 1800

parser = argparse.ArgumentParser()
parser.add_argument("--views", default="build/views")
parser.add_argument("--out", default="runs/views_readback.rst")
parser.add_argument("--logs", default="build/views_readback")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--made-by", default="run by hand")
args = parser.parse_args()


def absolute(name):
    path = Path(name)
    return path if path.is_absolute() else root / path


def shown(path):
    try:
        return str(path.relative_to(root))
    except ValueError:
        return str(path)


views = absolute(args.views)
logs = absolute(args.logs)
logs.mkdir(parents=True, exist_ok=True)
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}", flush=True)


# outline and modes of each level, as the flow and sign-off have them
outline = {}
modes = {}
for level in levels:
    text = (root / "flow" / level / "outline.mk").read_text()
    found = re.search(r"^export DIE_AREA = (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if not found:
        fail(f"{level}: no DIE_AREA in flow/{level}/outline.mk")
        continue
    x0, y0, x1, y1 = (float(value) for value in found.groups())
    outline[level] = (x1 - x0, y1 - y0)

    # modes may stand in a file that the level's configuration includes
    modes[level] = []
    configurations = [f"signoff/{level}.toml"]
    for name in configurations:
        if not (root / name).is_file():
            fail(f"{level}: missing {name}")
            continue
        with open(root / name, "rb") as stream:
            configuration = tomllib.load(stream)
        modes[level] += [mode["name"] for mode in configuration.get("mode", [])]
        includes = configuration.get("include", [])
        includes = [includes] if isinstance(includes, str) else includes
        configurations += [include for include in includes if include not in configurations]
    if not modes[level]:
        fail(f"{level}: no mode in signoff/{level}.toml or the files it includes")

# the full set of each level
for level in levels:
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in corners]
    names += [f"{level}_{corner}.spef" for corner in extraction_corners]
    names += [f"{level}_{mode}.sdc" for mode in modes.get(level, [])]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in modes.get(level, []) for corner in extraction_corners]
    for name in names:
        if not (views / level / name).is_file():
            fail(f"{level}: missing {shown(views / level / name)}")


def present(*paths):
    return all(path.is_file() for path in paths)


def view(level, name):
    return views / level / name


# gds, in klayout
try:
    import klayout.db as kdb
except ImportError:
    kdb = None
    fail(f"no klayout.db in {sys.executable}, set PYTHON_EXE to a python that has it")

# DIEAREA in the platform's layer map
die_layer = (235, 0)
gds = {}

# layer names from the platform's KLayout properties, for the report only
layer_names = {}
properties = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "KLayout" / "asap7.lyp"
if "FLOW_HOME" in os.environ and properties.is_file():
    for entry in xml.parse(properties).iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0].strip()
        found = re.match(r"\s*\d+\s*/\s*\d+\s+(\S.*)$", entry.findtext("name") or "")
        if found and re.fullmatch(r"\d+/\d+", source):
            layer_names[source] = found.group(1).strip()
if kdb:
    for level in levels:
        path = view(level, f"{level}.gds")
        if not path.is_file():
            continue
        layout = kdb.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            fail(f"{level}: KLayout cannot read {shown(path)}: {error}")
            continue
        tops = layout.top_cells()
        if len(tops) != 1 or tops[0].name != level:
            fail(f"{level}: top cells of {path.name} are {[cell.name for cell in tops[:5]]}"
                 f"{' and more' if len(tops) > 5 else ''}, expected {level}")
            continue
        top = tops[0]
        result = {"top": top.name, "bbox": top.dbbox(), "instances": top.child_instances()}
        die_index = layout.find_layer(*die_layer)
        die = top.dbbox_per_layer(die_index) if die_index is not None else kdb.DBox()
        if die.empty():
            fail(f"{level}: no die area (layer {die_layer[0]}/{die_layer[1]}) in {path.name}")
        else:
            result["die"] = die

            # every layer of the top cell with its children, as the bounding
            # box per layer of the flattened cell, past each edge of the die
            edge = top.bbox_per_layer(die_index)
            result["reach"] = {}
            for index in layout.layer_indexes():
                extent = top.bbox_per_layer(index)
                info = layout.get_info(index)
                if extent.empty() or (info.layer, info.datatype) == die_layer:
                    continue
                key = f"{info.layer}/{info.datatype}"
                name = f"{layer_names[key]} ({key})" if key in layer_names else key
                result["reach"][name] = [(edge.left - extent.left) * layout.dbu, (edge.bottom - extent.bottom) * layout.dbu,
                                         (extent.right - edge.right) * layout.dbu, (extent.top - edge.top) * layout.dbu]
        if level != slice_cell:
            merged = layout.cell(slice_cell)
            if merged is None or merged.is_empty() or merged.child_instances() == 0:
                fail(f"{level}: the slice cell {slice_cell} is missing or empty in {path.name}, so the slice is not merged")
            else:
                placed = []
                for instance in top.each_inst():
                    if instance.cell_index == merged.cell_index():
                        placed += [instance.dbbox()] * instance.size()
                result["slice"] = {"bbox": merged.dbbox(), "children": merged.child_instances(), "placed": placed}
                if len(placed) != slice_count:
                    fail(f"{level}: {len(placed)} instances of {slice_cell} in {path.name}, expected {slice_count}")
                if "die" in result and any(not result["die"].contains(box.p1) or not result["die"].contains(box.p2)
                                           for box in placed):
                    fail(f"{level}: an instance of {slice_cell} lies outside the die in {path.name}")
        gds[level] = result
        print(f"gds {level}: top {top.name}, bbox {top.dbbox()}, {top.child_instances()} instances", flush=True)

# the merged slice is the slice's own layout
if "slice" in gds.get("aou", {}) and slice_cell in gds:
    merged = gds["aou"]["slice"]
    own = gds[slice_cell]
    if merged["bbox"] != own["bbox"] or merged["children"] != own["instances"]:
        fail(f"aou: the merged {slice_cell} ({merged['bbox']}, {merged['children']} instances) differs from "
             f"{slice_cell}.gds ({own['bbox']}, {own['instances']} instances)")


# openroad and opensta sessions, at most --threads at once
def session(name, tool, settings):
    log = logs / f"{name}.log"
    environment = dict(os.environ, **settings)
    command = [tool, "-no_init", "-no_splash", "-threads", "1", "-exit", str(root / "scripts" / "views_readback.tcl")]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=session_limit_s)
        output = run.stdout + run.stderr
        code = run.returncode
    except subprocess.TimeoutExpired:
        output, code = "", "time-out"
    except OSError as error:
        output, code = str(error), "not started"
    log.write_text(output)
    lines = output.splitlines()
    problems = [line[6:] for line in lines if line.startswith("FAIL  ")]
    result = {}
    reach = {}
    for line in lines:
        words = line.split()
        if len(words) == 6 and words[0] == "reach":
            try:
                reach[words[1]] = [float(value) for value in words[2:]]
            except ValueError:
                problems.append(f"unreadable line: {line}")
    results = [line for line in lines if line.startswith("result ")]
    if results:
        words = results[-1].split()[1:]
        result = dict(zip(words[0::2], words[1::2]))
        if name.startswith("lef_"):
            result["reach"] = reach
    if not results or (code != 0 and not problems):
        problems.append(f"{tool} ended with {code} and no result, see {shown(log)}")
    return name, result, problems


jobs = []
scratch = tempfile.TemporaryDirectory()
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the platform's LEF and Liberty cannot be found")
    levels_to_read = []
else:
    levels_to_read = levels
for level in levels_to_read:
    if present(view(level, f"{level}.lef")):
        jobs.append((f"lef_{level}", "openroad",
                     {"READBACK_STEP": "lef", "READBACK_LEVEL": level, "READBACK_LEF": str(view(level, f"{level}.lef"))}))
    for corner in corners:
        lib = view(level, f"{level}_{corner}.lib")
        if present(lib):
            folder = Path(scratch.name) / f"{level}_{corner}"
            folder.mkdir()
            jobs.append((f"liberty_{level}_{corner}", "sta",
                         {"READBACK_STEP": "liberty", "READBACK_LEVEL": level, "READBACK_LIB": str(lib),
                          "READBACK_SCRATCH": str(folder)}))
    for corner in extraction_corners:
        for mode in modes.get(level, []):
            settings = {"READBACK_STEP": "netlist", "READBACK_LEVEL": level, "READBACK_CORNER": corner,
                        "READBACK_NETLIST": str(view(level, f"{level}.v")),
                        "READBACK_SPEF": str(view(level, f"{level}_{corner}.spef")),
                        "READBACK_SDC": str(view(level, f"{level}_{mode}_{corner}.sdc"))}
            if level != slice_cell:
                settings["READBACK_SLICE_LIB"] = str(view(slice_cell, f"{slice_cell}_{corner}.lib"))
            inputs = [Path(value) for key, value in settings.items() if key in
                      ("READBACK_NETLIST", "READBACK_SPEF", "READBACK_SDC", "READBACK_SLICE_LIB")]
            if present(*inputs):
                jobs.append((f"netlist_{level}_{corner}_{mode}", "sta", settings))

with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
    done = list(pool.map(lambda job: session(*job), jobs))
scratch.cleanup()
results = {}
for name, result, problems in done:
    results[name] = result
    for text in problems:
        fail(f"{name}: {text}")


def number(result, key):
    try:
        return float(result[key])
    except (KeyError, ValueError):
        return None


# abstract against the layout and the outline
tolerance_um = 0.001
abstracts = []
for level in levels:
    lef = results.get(f"lef_{level}", {})
    width, height = number(lef, "width"), number(lef, "height")
    die = gds.get(level, {}).get("die")
    row = {"level": level, "lef": lef, "die": die, "bbox": gds.get(level, {}).get("bbox"), "outline": outline.get(level)}
    abstracts.append(row)
    if die and level in outline and (abs(die.width() - outline[level][0]) > tolerance_um
                                     or abs(die.height() - outline[level][1]) > tolerance_um):
        fail(f"{level}: GDS die area {die.width():g} x {die.height():g} um differs from the outline "
             f"{outline[level][0]:g} x {outline[level][1]:g} um")
    if width is None or height is None:
        continue
    if lef.get("class") != "BLOCK":
        fail(f"{level}: LEF macro class {lef.get('class')}, expected BLOCK")
    if level in outline and (abs(width - outline[level][0]) > tolerance_um or abs(height - outline[level][1]) > tolerance_um):
        fail(f"{level}: LEF size {width:g} x {height:g} um differs from the outline "
             f"{outline[level][0]:g} x {outline[level][1]:g} um")
    if die and (abs(width - die.width()) > tolerance_um or abs(height - die.height()) > tolerance_um):
        fail(f"{level}: LEF size {width:g} x {height:g} um differs from the GDS die area {die.width():g} x {die.height():g} um")

# every shape of the layout and the abstract inside the outline
sides = ["west", "south", "east", "north"]
overhangs = []
for level in levels:
    for kind, reach, edge in (("GDS", gds.get(level, {}).get("reach"), "die area"),
                              ("LEF", results.get(f"lef_{level}", {}).get("reach"), "outline")):
        if reach is None:
            continue
        if not reach:
            fail(f"{level}: no shapes read from the {kind}")
            continue
        beyond = []
        for layer, values in reach.items():
            worst = max(values)
            if worst > 0:
                beyond.append((worst, layer, sides[values.index(worst)]))
        beyond.sort(key=lambda item: -item[0])
        for worst, layer, side in beyond:
            overhangs.append((level, kind, layer, worst, side))
            print(f"overhang {level} {kind} {layer}: {worst:.4f} um past the {side} edge", flush=True)
        if beyond:
            worst, layer, side = beyond[0]
            tied = [name for value, name, _ in beyond if value == worst]
            on = ", ".join(tied[:4]) + (f" and {len(tied) - 4} more" if len(tied) > 4 else "")
            fail(f"{level}: {kind} shapes on {len(beyond)} layers lie outside the {edge}, worst {worst:.3f} um "
                 f"past the {side} edge on {on}")

# liberty by corner
for level in levels:
    medians = {corner: number(results.get(f"liberty_{level}_{corner}", {}), "median_ps") for corner in corners}
    if None not in medians.values() and not medians["slow"] > medians["typ"] > medians["fast"]:
        fail(f"{level}: median delay is not slow > typ > fast "
             f"({medians['slow']:g}, {medians['typ']:g}, {medians['fast']:g} ps)")
    pins = {results.get(f"liberty_{level}_{corner}", {}).get("pins") for corner in corners}
    pins.add(results.get(f"lef_{level}", {}).get("pins"))
    pins.discard(None)
    if len(pins) > 1:
        fail(f"{level}: pin counts of the LEF and the Liberty views differ ({sorted(pins)})")


# report
def tool_version(command):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=60).stdout.strip().splitlines()[-1]
    except (OSError, subprocess.TimeoutExpired, IndexError):
        return "unknown"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def box(value):
    return f"{value.left:g}, {value.bottom:g} to {value.right:g}, {value.top:g}" if value else "not read"


def size(width, height):
    return f"{width:g} x {height:g}" if width is not None and height is not None else "not read"


lines = [
    "Hand-off views read back",
    "========================",
    "",
    f"This file is generated by ``scripts/views_readback.py`` ({args.made_by}) and is not edited by hand. "
    f"It records a read-back of the views in ``{shown(views)}`` with OpenROAD {tool_version(['openroad', '-version'])}, "
    f"OpenSTA {tool_version(['sta', '-version'])} and KLayout {kdb.__version__ if kdb else 'not found'}. "
    f"The session logs are in ``{shown(logs)}``.",
    "",
    "Abstracts",
    "---------",
    "",
    "Each LEF was read in OpenROAD after the platform's technology LEF and the LVT and RVT cell LEFs, "
    f"from ``$FLOW_HOME/platforms/asap7/lef``. The GDS die area is the box on layer {die_layer[0]}/{die_layer[1]} of the top cell, "
    "and the outline is ``DIE_AREA`` of the level's ``flow/<level>/outline.mk``. "
    "The die area is the figure compared with the LEF sizes.",
    "",
]
rows = []
for row in abstracts:
    lef = row["lef"]
    rows.append([f"``{row['level']}``", size(number(lef, "width"), number(lef, "height")),
                 f"{lef.get('pins', 'not read')} ({lef.get('signal', '-')} signal, {lef.get('supply', '-')} supply)",
                 size(row["die"].width(), row["die"].height()) if row["die"] else "not read",
                 size(*row["outline"]) if row["outline"] else "not read", box(row["bbox"])])
lines += table(["Level", "LEF size (um)", "LEF pins", "GDS die area (um)", "Outline (um)", "GDS top cell box (um)"], rows)

lines += ["Every shape must lie inside the outline: in the GDS, every layer of the top cell with its children "
          "against the die area, and in the LEF, every pin shape and obstruction against the box of the macro's SIZE. "
          "A shape on the edge is inside.", ""]
if overhangs:
    lines += ["These layers reach past the outline, each with its worst overhang:", ""]
    lines += table(["Level", "View", "Layer", "Overhang (um)", "Edge"],
                   [[f"``{level}``", kind, layer, f"{worst:.4f}", side] for level, kind, layer, worst, side in overhangs])
else:
    lines += ["No shape of either view reaches past the outline.", ""]

lines += ["Layout", "------", "",
          "Each GDS was read in KLayout. The top must hold the slice's layout as a cell of its own, "
          f"placed {slice_count} times, with the same bounding box and instance count as the slice's own GDS.", ""]
rows = []
for level in levels:
    result = gds.get(level, {})
    merged = result.get("slice")
    rows.append([f"``{level}``", f"``{result['top']}``" if result else "not read", result.get("instances", "-"),
                 f"``{slice_cell}``, {merged['children']} instances, placed {len(merged['placed'])} times"
                 if merged else ("-" if level == slice_cell else "not found")])
lines += table(["Level", "Top cell", "Instances in the top cell", "Merged slice"], rows)

lines += ["Liberty", "-------", "",
          "Each Liberty view was read alone in OpenSTA. Pins count every bit of a bus. "
          "The median delay is taken over the delay arcs into every output, the later of rise and fall, "
          "with the cell placed in a wrapper whose outputs drive 4 fF. "
          "It must fall from slow through typical to fast.", ""]
rows = []
for level in levels:
    for corner in corners:
        result = results.get(f"liberty_{level}_{corner}", {})
        rows.append([f"``{level}``", corner, f"``{result.get('library', 'not read')}``", result.get("pins", "-"),
                     result.get("arcs", "-"), result.get("delay_arcs", "-"), result.get("median_ps", "-")])
lines += table(["Level", "Corner", "Library", "Pins", "Timing arcs", "Delay arcs", "Median delay (ps)"], rows)

lines += ["Netlist, parasitics and constraints", "-----------------------------------", "",
          "Each netlist was linked in OpenSTA with the platform's LVT and RVT Liberty of the corner (SS or FF), "
          "the typical-only memory views that the level's flow reads and, for the top, the slice's Liberty view of the corner "
          "from this set. The SPEF of the corner and one mode's SDC were then read, with the clocks propagated. "
          "Every net with a driver and a load, a port counting as either, must have a D_NET in the SPEF. "
          "The worst slacks are as read, for information. They are not a sign-off result.", ""]
rows = []
for level in levels:
    for corner in extraction_corners:
        for mode in modes.get(level, []):
            result = results.get(f"netlist_{level}_{corner}_{mode}", {})
            rows.append([f"``{level}``", corner, mode, result.get("nets", "not read"), result.get("connected", "-"),
                         result.get("unannotated", "-"), result.get("setup_ps", "-"), result.get("hold_ps", "-")])
lines += table(["Level", "Corner", "Mode", "Nets", "With driver and load", "Without parasitics",
                "Worst setup (ps)", "Worst hold (ps)"], rows)

lines += ["Result", "------", ""]
if failures:
    lines += [f"The read-back failed on {len(failures)} items:", ""] + [f"* {text}" for text in failures] + [""]
else:
    lines += ["Every view was read, and every comparison above held.", ""]

out = absolute(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(lines).rstrip() + "\n")
print(f"views_readback: {'failed, ' + str(len(failures)) + ' items' if failures else 'passed'}, {shown(out)}")
sys.exit(1 if failures else 0)
