#!/usr/bin/env python3
"""Scan shift simulation"""
import argparse
import glob
import os
import re
import signal
import subprocess
import sys
import threading
import time

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIBERTY_FLAVORS = ["LVT", "RVT", "SLVT"]
MACRO_MODELS = {
    "fakeregfile_128x64": "models/fakeregfile_128x64.v",
    "fakeram_256x128": "models/fakeram_256x128.v",
    "thermal_sensor": "rtl/top/thermal_sensor.v",
}
PARTITIONS = 4
PARTITION_CHAINS = 16

# Compared samples beyond the longest chain, and the fewest that a length search accepts
EXTRA_CYCLES = 256
MATCH_WINDOW = 64

HEADER = re.compile(r"chain (\d+) clock (\S+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+)$")
MEMBER = re.compile(r"  (\S+)$")
PORT = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}

started = time.monotonic()


def say(message):
    print(f"scan_shift: {message}", flush=True)


def stop(message):
    say(f"ERROR: {message}")
    sys.exit(1)


def elapsed(since):
    return f"{time.monotonic() - since:.1f} s"


# Read a chain file
# Every line is either a chain header or one of its members, and every count must agree.
def read_chains(path):
    if not os.path.isfile(path):
        stop(f"chain file {path} not found")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                index, clock, port_in, port_out, length = header.groups()
                index = int(index)
                if int(port_in) != index or int(port_out) != index:
                    stop(f"{path}:{number}: chain {index} uses ports {port_in} and {port_out}")
                if index in chains:
                    stop(f"{path}:{number}: chain {index} listed twice")
                current = {"index": index, "clock": clock, "length": int(length), "members": []}
                chains[index] = current
            elif member and current is not None:
                current["members"].append(member.group(1))
            else:
                stop(f"{path}:{number}: cannot parse '{line}'")
    if not chains:
        stop(f"{path} lists no chain")
    for chain in chains.values():
        if chain["length"] < 1 or chain["length"] != len(chain["members"]):
            stop(f"{path}: chain {chain['index']} gives length {chain['length']} "
                 f"but lists {len(chain['members'])} flops")
    return chains


# Read the port list of one module
def read_ports(paths, module):
    for path in paths:
        inside = False
        ports = []
        with open(path) as handle:
            for line in handle:
                if not inside:
                    inside = re.match(rf"module\s+{module}\b", line) is not None
                    continue
                if line.startswith("endmodule"):
                    break
                port = PORT.match(line)
                if port:
                    direction, high, low, name = port.groups()
                    width = abs(int(high) - int(low)) + 1 if high is not None else 1
                    ports.append((direction, name, width))
        if inside:
            return ports
    stop(f"module {module} not found in {' '.join(paths)}")


# List the modules that the netlists define and the cells they instantiate
def read_cells(paths):
    defined = set()
    used = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                module = re.match(r"module\s+([A-Za-z_]\w*)", line)
                if module:
                    defined.add(module.group(1))
                    continue
                instance = INSTANCE.match(line)
                if instance and instance.group(1) not in KEYWORDS:
                    used.add(instance.group(1))
    return defined, used


# Write the cell models from the Liberty functions
# Yosys leaves out the clock gate, whose latch is a statetable, so its model is written here.
# Tap, fill and decap cells have no pins and get empty modules. The purge leaves one process per
# flop, because Icarus takes quadratic time to merge duplicate clock events on a large clock net.
# The Liberty part is shared by both levels and the rest stays with each run.
def write_cell_models(folder, used, work):
    liberty_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libraries = []
    for group in LIBERTY_GROUPS:
        for flavor in LIBERTY_FLAVORS:
            found = glob.glob(f"{liberty_dir}/asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*")
            if len(found) != 1:
                stop(f"no single {group} {flavor} TT Liberty file under {liberty_dir}")
            libraries.append(found[0])

    os.makedirs(folder, exist_ok=True)
    generated = os.path.join(folder, "asap7_functions.v")
    sources = libraries + [os.path.abspath(__file__)]
    if not os.path.exists(generated) or any(os.path.getmtime(path) > os.path.getmtime(generated) for path in sources):
        say(f"writing cell models from {len(libraries)} Liberty files")
        script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; opt_clean -purge; write_verilog -noattr {generated}.{os.getpid()}"
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), "-p", script],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        if result.returncode != 0:
            stop(f"yosys could not write the cell models: {result.stderr.strip()[-400:]}")
        os.replace(f"{generated}.{os.getpid()}", generated)

    with open(generated) as handle:
        modeled = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))

    extra_lines = []
    for cell in sorted(used - modeled):
        if re.match(r"ICGx\w+_ASAP7_75t_\w+$", cell):
            extra_lines += [
                f"module {cell} (GCLK, ENA, SE, CLK);",
                "  output GCLK;",
                "  input ENA, SE, CLK;",
                "  reg enable_latch;",
                "  always @(CLK or ENA or SE)",
                "    if (!CLK)",
                "      enable_latch = ENA | SE;",
                "  assign GCLK = CLK & enable_latch;",
                "endmodule",
            ]
        elif re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$", cell):
            extra_lines += [f"module {cell};", "endmodule"]
    extra = os.path.join(work, "asap7_extra.v")
    with open(extra, "w") as handle:
        handle.write("".join(line + "\n" for line in extra_lines))
    return [generated, extra], modeled | set(re.findall(r"module (\w+)", "\n".join(extra_lines)))


# Build the list of expected chains for the level
# At the top, partition p shifts its chain k from scan_in[16p + k] to scan_out[16p + k].
def expected_chains(args):
    chains = read_chains(args.chains)
    if args.partition_chains is None:
        return chains
    partition_chains = read_chains(args.partition_chains)
    if sorted(partition_chains) != list(range(PARTITION_CHAINS)):
        stop(f"{args.partition_chains} lists chains {sorted(partition_chains)}, not 0 to {PARTITION_CHAINS - 1}")
    for index in chains:
        if index < PARTITIONS * PARTITION_CHAINS:
            stop(f"{args.chains} lists chain {index}, which belongs to a partition")
    for partition in range(PARTITIONS):
        for index, chain in partition_chains.items():
            top_index = PARTITION_CHAINS * partition + index
            chains[top_index] = dict(chain, index=top_index)
    return chains


# Write the design part of the bench
# Resets are synchronous and test_mode bypasses their synchronizers, so each reset port drives its
# domain's reset directly. The ports are held high to keep the resets released during the shift.
def write_design(path, level, ports, chains):
    clocks = {chain["clock"] for chain in chains.values()} | {"clk"}
    connections = []
    for direction, name, width in ports:
        if direction != "input":
            connections.append(f"        .{name} ({'scan_out' if name == 'scan_out' else ''})")
        elif name in clocks:
            connections.append(f"        .{name} (clock)")
        elif name.endswith("rst_n") or name in ("scan_en", "test_mode"):
            connections.append(f"        .{name} (1'b1)")
        elif name == "scan_in":
            connections.append(f"        .{name} (scan_in)")
        else:
            connections.append(f"        .{name} ({{{width}{{1'b0}}}})")

    lines = [f"    {level} dut (", ",\n".join(connections), "    );", "", "    initial begin"]
    for index in sorted(chains):
        lines.append(f"        length[{index}] = {chains[index]['length']};")
        lines.append(f"        domain[{index}] = \"{chains[index]['clock']}\";")
    lines.append("    end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Run a tool with a time limit, keeping its output in a log
def run(command, log, timeout, show=False):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        expired = threading.Event()

        # Stop the whole group, because iverilog leaves its compiler running when killed alone
        def expire():
            expired.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(timeout, expire)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            if show and line.startswith("scan_shift: cycle"):
                print(f"{line.rstrip()}, {elapsed(started)}", flush=True)
            elif show and (line.startswith("scan_shift:") or line.startswith("SCAN SHIFT")):
                print(line, end="", flush=True)
        status = process.wait()
        timer.cancel()
    if expired.is_set():
        stop(f"{command[0]} timed out after {timeout} s, see {log}")
    return status


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", default="build/scan_shift/cells")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    # Check the inputs
    for path in args.netlist:
        if not os.path.isfile(path):
            stop(f"netlist {path} not found")
    for tool in ("yosys", "iverilog", "vvp"):
        if subprocess.run(["sh", "-c", f"command -v {tool}"], stdout=subprocess.DEVNULL).returncode != 0:
            stop(f"{tool} not found")
    os.makedirs(args.work, exist_ok=True)

    # Read the chains
    say(f"reading {args.chains}" + (f" and {args.partition_chains}" if args.partition_chains else ""))
    chains = expected_chains(args)
    ports = read_ports(args.netlist, args.level)
    widths = {name: width for direction, name, width in ports}
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in widths:
            stop(f"{args.level} has no port {name}")
    if widths["scan_in"] != widths["scan_out"]:
        stop(f"scan_in has {widths['scan_in']} bits but scan_out {widths['scan_out']}")
    if sorted(chains) != list(range(widths["scan_out"])):
        missing = sorted(set(range(widths["scan_out"])) - set(chains))
        stop(f"chain files do not cover scan_out[{widths['scan_out'] - 1}:0] exactly (missing {missing})")
    for clock in {chain["clock"] for chain in chains.values()}:
        if clock not in widths:
            stop(f"chain clock {clock} is no port of {args.level}")
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + EXTRA_CYCLES
    by_clock = {}
    for chain in chains.values():
        by_clock[chain["clock"]] = by_clock.get(chain["clock"], 0) + 1
    say(f"{len(chains)} chains ({', '.join(f'{count} on {clock}' for clock, count in sorted(by_clock.items()))}), "
        f"longest {longest}, shifting {cycles} bits")

    # Collect the models
    defined, used = read_cells(args.netlist)
    models = []
    for macro, model in MACRO_MODELS.items():
        if macro in used and macro not in defined:
            if not os.path.isfile(model):
                stop(f"model {model} not found")
            models.append(model)
            defined.add(macro)
    cell_models, modeled = write_cell_models(args.cells, used - defined, args.work)
    unknown = sorted(used - defined - modeled)
    if unknown:
        stop(f"no model for {', '.join(unknown[:10])}")
    say(f"{len(used)} cell and module types, {len(models)} macro models")

    # Write and compile the bench
    write_design(os.path.join(args.work, "scan_shift_design.vh"), args.level, ports, chains)
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "scan_shift_tb.v")
    binary = os.path.join(args.work, "scan_shift.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    say(f"compiling {' '.join(args.netlist)}")
    step = time.monotonic()
    status = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary, "-I", args.work,
                  f"-Pscan_shift_tb.CHAINS={len(chains)}", f"-Pscan_shift_tb.CYCLES={cycles}",
                  f"-Pscan_shift_tb.WINDOW={MATCH_WINDOW}", os.path.relpath(bench)]
                 + args.netlist + models + cell_models,
                 os.path.join(args.work, "compile.log"), args.timeout)
    if status != 0 or not os.path.exists(binary):
        with open(os.path.join(args.work, "compile.log")) as handle:
            print("".join(handle.readlines()[-20:]), end="")
        stop(f"compile failed (exit {status}), see {args.work}/compile.log")
    say(f"compiled in {elapsed(step)}")

    # Shift
    step = time.monotonic()
    log = os.path.join(args.work, "run.log")
    status = run(["vvp", "-n", binary], log, args.timeout, show=True)
    say(f"simulated in {elapsed(step)}")
    with open(log) as handle:
        text = handle.read()
    verdicts = re.findall(r"^SCAN SHIFT (PASS|FAIL):", text, re.M)
    passed = len(re.findall(r"^scan_shift: chain \d+ .*: ok$", text, re.M))
    if status != 0 or verdicts != ["PASS"] or passed != len(chains):
        print(f"FAIL scan-shift {args.level}: {passed} of {len(chains)} chains shift correctly "
              f"(exit {status}, {elapsed(started)}), see {log}")
        sys.exit(1)
    print(f"PASS scan-shift {args.level}: {passed} of {len(chains)} chains shift correctly "
          f"({elapsed(started)})")


if __name__ == "__main__":
    main()
