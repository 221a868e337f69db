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


def fail(text):
    print(f"scan_flush: {text}")
    print("scan_flush FAIL")
    sys.exit(1)


def read_chains(path):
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
    expected = read_chains(args.chains)
    if args.level == "aou":
        slice_chains = read_chains(args.slice_chains)
        per_slice = len(slice_chains)
        for slice_index in range(4):
            for bit, length in slice_chains.items():
                expected[slice_index * per_slice + bit] = length
    ports = read_ports(args.netlist, args.level)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode", "clk"):
        if name not in ports:
            fail(f"{args.netlist}: no port {name}")
    width = ports["scan_in"][1]
    if sorted(expected) != list(range(width)):
        fail(f"chain reports cover bits {sorted(expected)}, the netlist has scan_in[{width - 1}:0]")
    cycles = max(expected.values()) + EXTRA_CYCLES

    # simulation inputs
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_out.txt", "sim.vvp"):
        (out / stale).unlink(missing_ok=True)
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
    if failures:
        print("scan_flush FAIL")
        sys.exit(1)
    print("scan_flush PASS")


if __name__ == "__main__":
    main()
