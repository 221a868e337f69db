#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
HELD = {"test_mode": 1, "scan_en": 1, "mbist_mode": 0, "rst_n": 1, "presetn": 1}
CLOCKS = ("clk", "pclk")
SEED = 7
EXTRA_CYCLES = 128

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SCAN_FLOP = re.compile(r"^SDFH")
CHAIN_BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
DIRECTION = re.compile(r"\b(input|output|inout)\b")
TRACE_DEPTH = 64


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def bit_range(bits):
    high, low = bits
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def port_directions(text):
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
        name, header, body = match.groups()
        declarations = [header] if DIRECTION.search(header) else []
        declarations += re.findall(r"^\s*((?:input|output|inout)\b[^;]*);", body, re.M)
        ports = {}
        for declaration in declarations:
            pieces = DIRECTION.split(declaration)
            for direction, names in zip(pieces[1::2], pieces[2::2]):
                bits = re.search(r"\[(\d+):(\d+)\]", names)
                names = re.sub(r"\[\d+:\d+\]|\b(wire|reg|logic)\b", " ", names)
                for port in names.replace(")", " ").split(","):
                    port = net_name(port)
                    if re.fullmatch(r"[\w$]+", port):
                        ports[port] = (direction, (int(bits.group(1)), int(bits.group(2))) if bits else None)
        modules[name] = ports
    return modules


# pin directions of the cells, macros and blocks. a LVT or SLVT cell takes
# the pins of its RVT model
def cell_pins(paths):
    cells = {}
    for path in paths:
        for name, ports in port_directions(Path(path).read_text()).items():
            cells[name] = ports
            if name.endswith("_ASAP7_75t_R"):
                cells[name[:-1] + "L"] = ports
                cells[name[:-1] + "SL"] = ports
    return cells


class Netlist:
    def __init__(self, path, module, cells):
        self.path = path
        self.module = module
        self.text = Path(path).read_text()
        match = re.search(rf"^\s*module\s+{module}\s*\(.*?^\s*endmodule", self.text, re.M | re.S)
        if not match:
            raise NetlistError(f"{path}: no module {module}")
        self.ports = port_directions(match.group(0)).get(module, {})
        self.cells = cells
        self.wires = {}
        self.instances = {}
        self.alias = {}
        self.parse(match.group(0), match.start())

        self.drivers = {}
        self.loads = {}
        for name, instance in self.instances.items():
            instance["pins"] = {pin: self.find(net) for pin, net in instance["pins"].items() if net}
            pins = cells.get(instance["master"])
            if pins is None:
                raise NetlistError(f"{path}: no model of {instance['master']} ({name})")
            for pin, net in instance["pins"].items():
                direction = pins.get(pin.split("[")[0], (None,))[0]
                if direction == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.inputs = {}
        self.outputs = {}
        for port, (direction, bits) in self.ports.items():
            for net in ([f"{port}[{bit}]" for bit in bit_range(bits)] if bits else [port]):
                (self.inputs if direction == "input" else self.outputs)[self.find(net)] = net

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            items = re.findall(r"\\\S+\s|[^,{}\s]+", expression[1:-1] + " ")
            return [net for item in items for net in self.expand(item)]
        constant = re.fullmatch(r"(\d*)'[bhd][0-9a-fA-FxzXZ_]+", expression)
        if constant:
            return [None] * int(constant.group(1) or 1)
        part = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", expression)
        if part:
            return [f"{part.group(1)}[{bit}]" for bit in bit_range((int(part.group(2)), int(part.group(3))))]
        name = net_name(expression)
        bits = None if expression.startswith("\\") else self.wires.get(name) or self.ports.get(name, (None, None))[1]
        return [f"{name}[{bit}]" for bit in bit_range(bits)] if bits else [name]

    def parse(self, text, offset):
        position = text.index(";") + 1
        for match in re.finditer(r"[^;]*;", text[position:]):
            statement = match.group(0)
            start = offset + position + match.start()
            words = statement.split(None, 1)
            if not words or words[0] in ("input", "output", "inout", "endmodule", ";"):
                continue
            if words[0] == "wire":
                bits = re.search(r"^\s*wire\s*\[(\d+):(\d+)\]", statement)
                for name in re.sub(r"^\s*wire\s*(\[\d+:\d+\])?", "", statement)[:-1].split(","):
                    self.wires[net_name(name)] = (int(bits.group(1)), int(bits.group(2))) if bits else None
                continue
            if words[0] == "assign":
                left, right = statement.strip()[len("assign"):-1].split("=")
                for a, b in zip(self.expand(left), self.expand(right)):
                    if a and b and self.find(a) != self.find(b):
                        self.alias[self.find(a)] = self.find(b)
                continue
            instance = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;\s*$", statement, re.S)
            if not instance:
                raise NetlistError(f"{self.path}: unparsed statement '{' '.join(statement.split())[:120]}'")
            master, name, body = instance.groups()
            pins = {}
            raw = {}
            for pin, expression in re.findall(r"\.(\\\S+\s|\w+)\s*\(([^()]*)\)", body):
                pin = net_name(pin)
                raw[pin] = expression
                nets = self.expand(expression)
                declared = self.cells.get(master, {}).get(pin)
                if declared and declared[1] and len(nets) == len(bit_range(declared[1])):
                    pins.update({f"{pin}[{bit}]": net for bit, net in zip(bit_range(declared[1]), nets)})
                elif len(nets) == 1:
                    pins[pin] = nets[0]
                elif nets:
                    raise NetlistError(f"{self.path}: {net_name(name)}: {len(nets)} nets on pin {pin} of {master}")
            self.instances[net_name(name)] = {"master": master, "pins": pins, "raw": raw,
                                              "start": start, "end": start + len(statement)}

    def output_net(self, name):
        pins = self.cells[self.instances[name]["master"]]
        nets = [net for pin, net in self.instances[name]["pins"].items() if pins.get(pin, ("",))[0] == "output"]
        return nets[0] if len(nets) == 1 else None


class Chains:
    def __init__(self, netlist, blocks=None):
        self.netlist = netlist
        self.blocks = blocks or {}
        self.clocks = {}
        self.traced = {}

    # input port behind a clock pin, through buffers, inverters and clock gates
    def clock_port(self, net):
        seen = []
        for _ in range(TRACE_DEPTH):
            if net in self.clocks:
                break
            seen.append(net)
            if net in self.netlist.inputs:
                self.clocks[net] = (self.netlist.inputs[net], None)
                break
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) != 1:
                self.clocks[net] = (None, f"net {net} has {len(drivers)} drivers")
                break
            name, pin = drivers[0]
            master = self.netlist.instances[name]["master"]
            pins = self.netlist.instances[name]["pins"]
            if CLOCK_GATE.match(master) and pin == "GCLK" and "CLK" in pins:
                net = pins["CLK"]
            elif CHAIN_BUFFER.match(master) and len(pins) == 2:
                net = [value for key, value in pins.items() if key != pin][0]
            else:
                self.clocks[net] = (None, f"passes through {master} {name}")
                break
        else:
            self.clocks[net] = (None, f"deeper than {TRACE_DEPTH} cells")
        for earlier in seen:
            self.clocks[earlier] = self.clocks[net]
        return self.clocks[net]

    # chain pins fed by a net, through buffers and inverters
    def successors(self, net):
        found = []
        frontier = [net]
        visited = set()
        for _ in range(TRACE_DEPTH):
            following = []
            for current in frontier:
                if current in visited:
                    continue
                visited.add(current)
                port = self.netlist.outputs.get(current)
                if port and port.startswith("scan_out["):
                    found.append(("port", port, None))
                for name, pin in self.netlist.loads.get(current, []):
                    master = self.netlist.instances[name]["master"]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", name, None))
                    elif master in self.blocks and pin.startswith("scan_in["):
                        found.append(("block", name, pin))
                    elif CHAIN_BUFFER.match(master):
                        output = self.netlist.output_net(name)
                        if output:
                            following.append(output)
            if not following:
                break
            frontier = following
        return found

    # flops of one chain from scan_in[bit] to scan_out[bit], each with its clock
    def trace(self, bit):
        if bit in self.traced:
            return self.traced[bit]
        netlist = self.netlist
        flops = []
        errors = []
        through = []
        position = ("port", f"scan_in[{bit}]", None)
        net = netlist.find(f"scan_in[{bit}]")
        if net not in netlist.inputs:
            errors.append(f"no port scan_in[{bit}] in {netlist.path}")
            net = None
        visited = set()
        while net is not None:
            found = self.successors(net)
            after = position[1] if position[0] != "block" else f"{position[1]} {position[2]}"
            if len(found) != 1:
                if found:
                    errors.append(f"branches after {after} into " + ", ".join(f"{kind} {name}" for kind, name, _ in found))
                else:
                    errors.append(f"ends after {after} without reaching scan_out[{bit}]")
                break
            position = found[0]
            kind, name, pin = position
            if kind == "port":
                if name != f"scan_out[{bit}]":
                    errors.append(f"reaches {name}")
                break
            if name in visited and kind == "flop":
                errors.append(f"loops back to {name}")
                break
            if kind == "flop":
                visited.add(name)
                instance = netlist.instances[name]
                clock, reason = self.clock_port(instance["pins"].get("CLK")) if instance["pins"].get("CLK") else (None, "no CLK net")
                if clock is None:
                    errors.append(f"clock of {name} not traced to a port: {reason}")
                flops.append((name, clock))
                net = instance["pins"].get("QN")
                if net is None:
                    errors.append(f"{name} has no QN net")
                continue
            # a chain through a block: its own chain, with the block's clock
            # ports traced on at this level
            block = self.blocks[netlist.instances[name]["master"]]
            inner_bit = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner = block.trace(inner_bit)
            through.append(f"{name} {pin}")
            errors += [f"{name} chain {inner_bit}: {text}" for text in inner["errors"]]
            for flop, port in inner["flops"]:
                clock = None
                if port is not None:
                    outer = netlist.instances[name]["pins"].get(port)
                    clock, reason = self.clock_port(outer) if outer else (None, f"pin {port} of {name} is open")
                    if clock is None:
                        errors.append(f"clock of {name}/{flop} not traced to a port: {reason}")
                flops.append((f"{name}/{flop}", clock))
            net = netlist.instances[name]["pins"].get(f"scan_out[{inner_bit}]")
            if net is None:
                errors.append(f"pin scan_out[{inner_bit}] of {name} is open")
        self.traced[bit] = {"flops": flops, "errors": errors, "through": through}
        return self.traced[bit]

    def unchained(self, bits):
        chained = {flop for bit in bits for flop, _ in self.trace(bit)["flops"]}
        return sorted(name for name, instance in self.netlist.instances.items()
                      if FLOP.match(instance["master"]) and name not in chained)


def fail(text):
    print(f"scan_flush: {text}")
    print("scan_flush FAIL")
    sys.exit(1)


def read_chains(path, clocks):
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "flops"]:
        fail(f"{path}: no chain table header")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+\S+\s*$", line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        chains[int(match.group(1))] = int(match.group(3))
        clocks[int(match.group(1))] = match.group(2)
    if not chains:
        fail(f"{path}: no chains")
    return chains


def read_ports(netlist, module):
    ports = {}
    inside = False
    for line in Path(netlist).read_text().splitlines():
        if re.match(rf"^module\s+{module}\s*\(", line):
            inside = True
        elif inside and re.match(r"^\s*(wire|[A-Za-z]\w*\s+\S+\s*\(|endmodule)", line):
            break
        elif inside:
            match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);", line)
            if match:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                ports[match.group(4)] = (match.group(1), width)
    if not ports:
        fail(f"{netlist}: no module {module} or no ports")
    return ports


# the kit ships models of the RVT cells only, and the thresholds share
# their function, so the simulated copy names every cell by its RVT twin
def simulation_copy(netlist, target, stubs, flops):
    text = Path(netlist).read_text()
    text = re.sub(r"(_ASAP7_75t_)(L|SL)\b", r"\1R", text)
    # scan flops go through a copy with a small clock-to-output delay. the
    # models have none, and behind a zero-delay clock tree a flop on a deeper
    # branch would otherwise take its neighbour's new value in the same edge
    flops.update(re.findall(r"^\s*(SDFHx\d+_ASAP7_75t_R)\s", text, re.M))
    text = re.sub(r"^(\s*)(SDFHx\d+_ASAP7_75t_R)(\s)", r"\1\2_delayed\3", text, flags=re.M)
    target.write_text(text)
    stubs.update(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s+\S+\s*\(\s*\);", text, re.M))


# one clock per chain: every chain traced through the netlist from scan_in to
# scan_out, and the clock port of each of its flops traced back from CLK
def chain_clocks(args, expected, reported, model_files, out):
    cells_files = list(model_files) + sorted((ROOT / "rtl/macros").glob("*.v"))
    try:
        if args.level == "aou":
            cells = cell_pins(cells_files + [Path(args.slice_netlist)])
            slice_chains = Chains(Netlist(args.slice_netlist, "aou_slice", cells))
            chains = Chains(Netlist(args.netlist, "aou", cells), {"aou_slice": slice_chains})
        else:
            cells = cell_pins(cells_files)
            slice_chains = None
            chains = Chains(Netlist(args.netlist, "aou_slice", cells))
    except (NetlistError, OSError) as error:
        fail(str(error))

    failures = []
    rows = [f"{'chain':>5} {'clock':<9} {'flops':>6} {'report':>6}  {'through':<22} result"]
    for bit in sorted(expected):
        result = chains.trace(bit)
        problems = list(result["errors"])
        counts = {}
        for flop, clock in result["flops"]:
            if clock is not None:
                counts.setdefault(clock, []).append(flop)
        if len(counts) > 1:
            mix = ", ".join(f"{clock} ({len(flops)} flop{'s' if len(flops) > 1 else ''}"
                            f"{', ' + ' '.join(flops) if len(flops) < 4 else ''})"
                            for clock, flops in sorted(counts.items(), key=lambda item: len(item[1])))
            problems.append(f"mixes clocks: {mix}")
        clock = "+".join(sorted(counts)) or "none"
        if len(counts) == 1 and clock != reported[bit]:
            problems.append(f"clocked by {clock}, the chain report gives {reported[bit]}")
        if len(result["flops"]) != expected[bit]:
            problems.append(f"{len(result['flops'])} flops traced, the chain report gives {expected[bit]}")
        failures += [f"chain {bit} {problem}" for problem in problems]
        through = ", ".join(result["through"]) or "-"
        rows.append(f"{bit:>5} {clock:<9} {len(result['flops']):>6} {expected[bit]:>6}  {through:<22} "
                    f"{'FAIL' if problems else 'ok'}")
    levels = [(args.level, chains, [bit for bit in expected if not chains.trace(bit)["through"]])]
    if slice_chains:
        levels.append(("aou_slice", slice_chains, sorted(slice_chains.traced)))
    for level, traced, bits in levels:
        loose = traced.unchained(bits)
        if loose:
            failures.append(f"{len(loose)} flops of {level} on no chain, as {', '.join(loose[:5])}")
        # verilog readers refuse a net named like an instance
        clashes = sorted(set(traced.netlist.instances) & (set(traced.netlist.wires) | set(traced.netlist.ports)))
        if clashes:
            failures.append(f"{len(clashes)} names of {level} are both a net and an instance, as {', '.join(clashes[:5])}")
    report = "\n".join(rows + failures)
    (out / "chain_clocks.rpt").write_text(report + "\n")
    print(report)
    print(f"chain_clocks: {len(expected)} chains, {len(failures)} failures")
    return len(failures)


def write_bench(path, module, ports, width, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in CLOCKS:
            lines.append(f"  reg {name} = 1'b0;")
            lines.append(f"  always #2.5 {name} = ~{name};")
        elif name == "scan_in":
            lines.append(f"  reg {vector}{name};")
        else:
            lines.append(f"  wire {vector}{name} = {bits}'d{HELD.get(name, 0)};")
        connections.append(f".{name}({name})")
    lines += [
        f"  {module} dut ({', '.join(connections)});",
        f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer log;",
        "  initial begin",
        '    $readmemh("stimulus.hex", stimulus);',
        '    log = $fopen("scan_out.txt", "w");',
        "    scan_in = stimulus[0];",
        f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
        "      @(posedge clk);",
        "      #1;",
        '      $fdisplay(log, "%0d %b", cycle, scan_out);',
        f"      if (cycle < {cycles}) scan_in = stimulus[cycle];",
        "    end",
        "    $fclose(log);",
        '    $display("scan flush done");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def seen_length(sent, received, width_limit):
    for lag in range(1, width_limit):
        for polarity in (0, 1):
            if all(received[t] == str(sent[t - lag] ^ polarity) for t in range(lag, len(received))):
                return lag, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["aou_slice", "aou"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    model_dir = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    inputs = [Path(args.netlist), Path(args.chains)] + [model_dir / name for name in MODEL_FILES]
    inputs += [ROOT / "tb/aou_fault_pkg.sv"] + sorted((ROOT / "rtl/macros").glob("*.v"))
    if args.level == "aou":
        if not args.slice_netlist or not args.slice_chains:
            fail("the top needs --slice-netlist and --slice-chains")
        inputs += [Path(args.slice_netlist), Path(args.slice_chains)]
    for path in inputs:
        if not path.is_file():
            fail(f"missing {path}")

    # expected length of every chain
    reported = {}
    expected = read_chains(args.chains, reported)
    if args.level == "aou":
        slice_clocks = {}
        slice_chains = read_chains(args.slice_chains, slice_clocks)
        per_slice = len(slice_chains)
        for slice_index in range(4):
            for bit, length in slice_chains.items():
                expected[slice_index * per_slice + bit] = length
                reported[slice_index * per_slice + bit] = slice_clocks[bit]
    ports = read_ports(args.netlist, args.level)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode", "clk"):
        if name not in ports:
            fail(f"{args.netlist}: no port {name}")
    width = ports["scan_in"][1]
    if sorted(expected) != list(range(width)):
        fail(f"chain reports cover bits {sorted(expected)}, the netlist has scan_in[{width - 1}:0]")
    cycles = max(expected.values()) + EXTRA_CYCLES

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("chain_clocks.rpt", "scan_out.txt", "sim.vvp"):
        (out / stale).unlink(missing_ok=True)
    clock_failures = chain_clocks(args, expected, reported, [model_dir / name for name in MODEL_FILES], out)

    # simulation inputs
    stubs = set()
    flops = set()
    netlists = [out / f"{args.level}.sim.v"]
    simulation_copy(args.netlist, netlists[0], stubs, flops)
    if args.level == "aou":
        netlists.append(out / "aou_slice.sim.v")
        simulation_copy(args.slice_netlist, netlists[1], stubs, flops)
    if not flops:
        fail(f"{args.netlist}: no scan flops")
    (out / "stubs.v").write_text("".join(f"module {name}; endmodule\n" for name in sorted(stubs)))
    delayed = ["`timescale 1ns/1ps"]
    for name in sorted(flops):
        delayed += [
            f"module {name}_delayed (output QN, input D, input SE, input SI, input CLK);",
            "  wire value;",
            f"  {name} flop (.QN(value), .D(D), .SE(SE), .SI(SI), .CLK(CLK));",
            "  assign #0.010 QN = value;",
            "endmodule",
        ]
    (out / "delayed_flops.v").write_text("\n".join(delayed) + "\n")
    netlists.append(out / "delayed_flops.v")
    generator = random.Random(SEED)
    sent = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    with open(out / "stimulus.hex", "w") as stream:
        for cycle in range(cycles):
            value = sum(sent[bit][cycle] << bit for bit in range(width))
            stream.write(f"{value:x}\n")
    write_bench(out / "scan_flush_tb.sv", args.level, ports, width, cycles)

    # compile and run
    sources = [out / "scan_flush_tb.sv", ROOT / "tb/aou_fault_pkg.sv"]
    sources += sorted((ROOT / "rtl/macros").glob("*.v")) + [out / "stubs.v"] + netlists
    sources += [model_dir / name for name in MODEL_FILES]
    compile_command = ["iverilog", "-g2012", "-o", str(out / "sim.vvp"), "-s", "scan_flush_tb"]
    compile_command += [str(path) for path in sources]
    try:
        with open(out / "compile.log", "w") as log:
            result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        if result.returncode != 0:
            fail(f"iverilog exited with {result.returncode}, see {out}/compile.log")
        with open(out / "run.log", "w") as log:
            result = subprocess.run(["vvp", "-n", "sim.vvp"], cwd=out, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError as error:
        fail(f"simulator not found ({error.filename})")
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish within {args.timeout} s")
    if result.returncode != 0 or "scan flush done" not in (out / "run.log").read_text():
        fail(f"simulation did not finish, see {out}/run.log")

    # scan_out after each shift edge
    received = {bit: ["?"] for bit in range(width)}
    samples = (out / "scan_out.txt").read_text().splitlines()
    if len(samples) != cycles:
        fail(f"{len(samples)} samples of scan_out, expected {cycles}")
    for number, line in enumerate(samples, 1):
        match = re.match(rf"^{number} ([01xz]{{{width}}})$", line)
        if not match:
            fail(f"unparsed sample '{line}'")
        for bit in range(width):
            received[bit].append(match.group(1)[width - 1 - bit])

    # after L edges scan_out shows scan_in from L edges before, inverted
    # once for every SDFH on the chain, which has only QN
    failures = 0
    rows = [f"{'chain':>5} {'flops':>6} {'seen':>6} {'compared':>8} {'errors':>6}  result"]
    for bit in range(width):
        length = expected[bit]
        parity = length % 2
        errors = sum(received[bit][t] != str(sent[bit][t - length] ^ parity) for t in range(length, cycles + 1))
        compared = cycles + 1 - length
        seen = str(length)
        if errors:
            failures += 1
            lag, polarity = seen_length(sent[bit], received[bit], cycles - EXTRA_CYCLES // 2)
            if lag is None:
                seen = "none"
            else:
                seen = f"{lag}{' inverted' if polarity != lag % 2 else ''}"
        rows.append(f"{bit:>5} {length:>6} {seen:>6} {compared:>8} {errors:>6}  {'FAIL' if errors else 'ok'}")
    report = "\n".join(rows)
    (out / "scan_flush.rpt").write_text(report + "\n")
    print(report)
    print(f"scan_flush: {width} chains, {cycles} shift cycles, {failures} failed")
    if failures or clock_failures:
        print("scan_flush FAIL")
        sys.exit(1)
    print("scan_flush PASS")


if __name__ == "__main__":
    main()
