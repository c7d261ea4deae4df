#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_DIR = os.path.join(PLATFORM, "verilog", "stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SNAPSHOTS = 32
MARGIN = 64


class CheckError(Exception):
    pass


def say(message):
    print(f"scan-shift: {message}", flush=True)


def escape(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


# Netlist

def read_modules(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error.strerror}")
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        modules[match.group(1)] = match.group(2)
    if not modules:
        raise CheckError(f"no module in netlist {path}")
    return modules


def module_ports(body):
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return ports


def module_instances(body):
    instances = {}
    for master, name in re.findall(
            r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name.strip().lstrip("\\")] = master
    return instances


def is_scan_flop(master):
    return master.startswith("SDF")


# Chain list

def read_chain_list(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read chain list {path}: {error.strerror}")
    chains = {}
    chain = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if line.startswith("chain ") and len(fields) == 6 and fields[1].isdigit() and fields[5].isdigit():
            index = int(fields[1])
            if index in chains:
                raise CheckError(f"{where}: chain {index} listed twice")
            chain = {"index": index, "clock": fields[2], "scan_in": fields[3],
                     "scan_out": fields[4], "flops": int(fields[5]), "steps": []}
            chains[index] = chain
        elif line.startswith("  ") and chain is not None and (
                (fields[0] in ("flop", "buffer", "inverter") and len(fields) == 2)
                or (fields[0] == "macro" and len(fields) == 3 and fields[2].isdigit())):
            chain["steps"].append(tuple(fields))
        else:
            raise CheckError(f"{where}: unparsed chain-list line: {line.strip()}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    for chain in chains.values():
        listed = sum(1 for step in chain["steps"] if step[0] == "flop")
        if listed != chain["flops"]:
            raise CheckError(f"chain {chain['index']} header gives {chain['flops']} flops, "
                             f"but {listed} are listed")
    return chains


def port_bit(name):
    match = re.fullmatch(r"([A-Za-z_][\w$]*)(?:\[(\d+)\])?", name)
    if not match:
        raise CheckError(f"port name {name} is not a port or port bit")
    return match.group(1), int(match.group(2)) if match.group(2) is not None else None


# Expand a chain into its flops in shift order, each as its instance path
# with the number of inversions between the chain's scan input and its SI pin
def expand_chain(chain, prefix, instances, blocks, used_flops, used_blocks):
    flops = []
    inversions = 0
    for step in chain["steps"]:
        kind, name = step[0], step[1]
        path = prefix + (name,)
        shown = ".".join(path)
        if kind == "inverter":
            inversions += 1
        elif kind == "flop":
            master = instances.get(name)
            if master is None:
                raise CheckError(f"chain {chain['index']}: flop {shown} is not in the netlist")
            if not is_scan_flop(master):
                raise CheckError(f"chain {chain['index']}: {shown} is a {master}, not a scan flop")
            if path in used_flops:
                raise CheckError(f"chain {chain['index']}: flop {shown} is also in chain {used_flops[path]}")
            used_flops[path] = chain["index"]
            flops.append((path, inversions))
            inversions += 1
        elif kind == "macro":
            bit = int(step[2])
            master = instances.get(name)
            if master is None:
                raise CheckError(f"chain {chain['index']}: macro {shown} is not in the netlist")
            if master not in blocks:
                raise CheckError(f"chain {chain['index']}: macro {shown} ({master}) has no "
                                 f"--block netlist and chain list")
            block = blocks[master]
            if bit not in block["chains"]:
                raise CheckError(f"chain {chain['index']}: {master} has no chain {bit}")
            if (path, bit) in used_blocks:
                raise CheckError(f"chain {chain['index']}: chain {bit} of {shown} is also in "
                                 f"chain {used_blocks[(path, bit)]}")
            used_blocks[(path, bit)] = chain["index"]
            inner, inner_inversions = expand_chain(block["chains"][bit], path, block["instances"],
                                                   blocks, used_flops, used_blocks)
            flops.extend((flop, inversions + offset) for flop, offset in inner)
            inversions += inner_inversions
    return flops, inversions


# Models for the L and SL cells: each wraps the RVT cell of the same name,
# because the kit's behavioural models cover the RVT flavour only
def write_flavour_models(path, masters):
    models = {}
    for file in CELL_FILES:
        with open(os.path.join(CELL_DIR, file)) as stream:
            text = stream.read()
        for name, body in re.findall(r"^module\s+(\w+)\s*(.*?)^endmodule", text, re.S | re.M):
            models[name] = module_ports(body)
    missing = []
    with open(path, "w") as stream:
        stream.write("// Generated L and SL flavour wrappers of the RVT cell models\n")
        for master in sorted(masters):
            if master in models:
                continue
            rvt = re.sub(r"_(L|SL)$", "_R", master)
            if rvt == master or rvt not in models:
                missing.append(master)
                continue
            ports = models[rvt]
            stream.write(f"\nmodule {master} ({', '.join(ports)});\n")
            for port, (direction, _, _) in ports.items():
                stream.write(f"  {direction} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in ports)
            stream.write(f"  {rvt} rvt ({connections});\nendmodule\n")
    return missing


# Testbench

def write_testbench(path, level, ports, chains, clocks, scan_enable, holds, cycles, snapshot_from,
                    pattern_file, out_file, flop_file):
    width = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append("  reg clock;")
    lines.append(f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle, outputs, flops;")
    for name, (direction, msb, lsb) in ports.items():
        kind = "reg" if direction == "input" and name not in clocks else "wire"
        vector = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {kind}{vector} {escape(name)};")
    lines.append("")

    # inputs: every chain clock from one clock, scan enable high, the rest
    # quiet. The clock starts low at time zero, because a flop model takes
    # no data on a rising edge from an unknown level.
    quiet = ["    clock = 1'b0;"]
    for name, (direction, msb, lsb) in ports.items():
        if direction != "input" or name in clocks:
            continue
        if name == scan_enable:
            value = "'1"
        else:
            value = f"'{holds[name]}" if name in holds else "'0"
        quiet.append(f"    {escape(name)} = {value};")
    for name in sorted(clocks):
        lines.append(f"  assign {escape(name)} = clock;")
    lines.append("")

    connections = ",\n".join(f"    .{escape(name)}({escape(name)})" for name in ports)
    lines.append(f"  {level} dut (\n{connections}\n  );")
    lines.append("")

    inputs = []
    outputs = []
    for position, chain in enumerate(chains):
        inputs.append(f"      {chain['scan_in']} = pattern[cycle][{position}];")
        outputs.append(chain["scan_out"])
    # scan outputs are recorded before each edge, the flops after it
    lines.append("  initial begin")
    lines.extend(quiet)
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    lines.append(f"    outputs = $fopen(\"{out_file}\", \"w\");")
    lines.append(f"    flops = $fopen(\"{flop_file}\", \"w\");")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.extend(inputs)
    lines.append("      #4;")
    lines.append(f"      $fdisplay(outputs, \"%0d %b\", cycle, {{{', '.join(reversed(outputs))}}});")
    lines.append("      #1 clock = 1'b1;")
    lines.append("      #3;")
    lines.append(f"      if (cycle >= {snapshot_from}) begin")
    for position, chain in enumerate(chains):
        pins = ", ".join(f"dut.{'.'.join(escape(part) for part in flop)}.QN" for flop, _ in chain["expanded"])
        lines.append(f"        $fdisplay(flops, \"%0d {position} %b\", cycle, {{{pins}}});")
    lines.append("      end")
    lines.append("      #2 clock = 1'b0;")
    lines.append("    end")
    lines.append("    $fclose(outputs);")
    lines.append("    $fclose(flops);")
    lines.append("    $display(\"scan_shift_tb: done after %0d cycles\", cycle);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run(command, log, timeout, label, allowed=None):
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{label} timed out after {timeout} s, log in {log}")
        except OSError as error:
            raise CheckError(f"{label} cannot start {command[0]}: {error.strerror}")
    with open(log) as stream:
        text = stream.read()
    errors = [line for line in text.splitlines()
              if re.search(r"error|warning|sorry|syntax|unable|not found|unknown", line, re.I)
              and not (allowed and re.search(allowed, line))]
    if result.returncode != 0 or errors:
        for line in (errors or text.splitlines())[-10:]:
            print(f"  {line}")
        raise CheckError(f"{label} failed (exit {result.returncode}), log in {log}")
    return time.time() - start, text


# Best delay and polarity for an output stream that does not match
def best_fit(stream, pattern, limit):
    best = (0, 0, False)
    for delay in range(1, limit + 1):
        for inverted in (False, True):
            count = sum(1 for cycle in range(delay, len(stream))
                        if stream[cycle] == str(pattern[cycle - delay] ^ inverted))
            if count > best[0]:
                best = (count, delay, inverted)
    return best


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the level")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--expect", type=int, required=True, help="number of chains")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER:NETLIST:CHAINS",
                        help="hard block whose own chains a macro step names")
    parser.add_argument("--model", action="append", default=[], help="macro model file")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value other than zero")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    start = time.time()
    try:
        failures = check(args)
    except CheckError as error:
        say(f"ERROR {error}")
        print(f"SCAN SHIFT {args.level}: ERROR")
        return 2
    elapsed = time.time() - start
    if failures:
        print(f"SCAN SHIFT {args.level}: FAIL, {failures} of {args.expect} chains, {elapsed:.0f} s")
        return 1
    print(f"SCAN SHIFT {args.level}: PASS, {args.expect} chains, {elapsed:.0f} s")
    return 0


def check(args):
    os.makedirs(args.out, exist_ok=True)

    # read the netlist and the chain lists
    say(f"reading {args.netlist}")
    modules = read_modules(args.netlist)
    if args.level not in modules:
        raise CheckError(f"netlist {args.netlist} has no module {args.level}")
    ports = module_ports(modules[args.level])
    instances = module_instances(modules[args.level])
    masters = set(instances.values())
    netlists = [args.netlist]
    blocks = {}
    for entry in args.block:
        parts = entry.split(":")
        if len(parts) != 3:
            raise CheckError(f"--block {entry} is not MASTER:NETLIST:CHAINS")
        master, netlist, chain_file = parts
        block_modules = read_modules(netlist)
        if master not in block_modules:
            raise CheckError(f"netlist {netlist} has no module {master}")
        block_instances = module_instances(block_modules[master])
        masters |= set(block_instances.values())
        blocks[master] = {"instances": block_instances, "chains": read_chain_list(chain_file)}
        netlists.append(netlist)
    chain_list = read_chain_list(args.chains)

    # every expected chain, on existing ports, and every scan flop in one chain
    indices = sorted(chain_list)
    if indices != list(range(args.expect)):
        missing = sorted(set(range(args.expect)) - set(indices))
        extra = sorted(set(indices) - set(range(args.expect)))
        raise CheckError(f"chain list has chains {indices}: missing {missing}, unexpected {extra}")
    clocks = set()
    used_flops = {}
    used_blocks = {}
    chains = [chain_list[index] for index in indices]
    for chain in chains:
        for role, direction in (("scan_in", "input"), ("scan_out", "output"), ("clock", "input")):
            base, bit = port_bit(chain[role])
            if base not in ports or ports[base][0] != direction:
                raise CheckError(f"chain {chain['index']}: {chain[role]} is not an {direction} of {args.level}")
            port = ports[base]
            if bit is not None and (port[1] is None or not min(port[1], port[2]) <= bit <= max(port[1], port[2])):
                raise CheckError(f"chain {chain['index']}: {chain[role]} is outside the port")
        clocks.add(chain["clock"])
        chain["expanded"], chain["inversions"] = expand_chain(chain, (), instances, blocks,
                                                             used_flops, used_blocks)
        if not chain["expanded"]:
            raise CheckError(f"chain {chain['index']} holds no flop")
    if args.scan_enable not in ports:
        raise CheckError(f"{args.level} has no port {args.scan_enable}")
    outs = [chain["scan_out"] for chain in chains]
    scan_out_base = port_bit(outs[0])[0]
    direction, msb, lsb = ports[scan_out_base]
    for bit in range(min(msb, lsb), max(msb, lsb) + 1) if msb is not None else [None]:
        name = scan_out_base if bit is None else f"{scan_out_base}[{bit}]"
        if name not in outs:
            raise CheckError(f"{name} ends no chain in the chain list")
    unchained = sorted(name for name, master in instances.items()
                       if is_scan_flop(master) and (name,) not in used_flops)
    for master, block in blocks.items():
        for instance, instance_master in instances.items():
            if instance_master != master:
                continue
            for bit in block["chains"]:
                if ((instance,), bit) not in used_blocks:
                    raise CheckError(f"chain {bit} of {instance} is in no chain of {args.level}")
            for name, flop_master in block["instances"].items():
                if is_scan_flop(flop_master) and (instance, name) not in used_flops:
                    unchained.append(f"{instance}.{name}")
    if unchained:
        raise CheckError(f"{len(unchained)} scan flops are in no chain, first {unchained[:5]}")
    holds = {}
    for entry in args.hold:
        name, _, value = entry.partition("=")
        if name not in ports or ports[name][0] != "input" or value not in ("0", "1"):
            raise CheckError(f"--hold {entry} is not an input port of {args.level} and 0 or 1")
        holds[name] = value
    lengths = [len(chain["expanded"]) for chain in chains]
    say(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {len(used_flops)} scan flops, "
        f"clocks {' '.join(sorted(clocks))}")

    # macro models without their specify blocks, because Icarus cannot parse
    # the fakeram's edge path and a zero-delay run does not use the timing
    model_modules = set()
    model_files = []
    for model in args.model:
        model_modules |= set(read_modules(model))
        with open(model) as stream:
            text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", stream.read(), flags=re.S | re.M)
        model_files.append(os.path.join(args.out, os.path.basename(model)))
        with open(model_files[-1], "w") as stream:
            stream.write(text)

    # models for the flavours without their own
    flavour_file = os.path.join(args.out, "flavour_cells.v")
    missing = write_flavour_models(flavour_file, masters - set(blocks) - model_modules)
    if missing:
        raise CheckError(f"no model for {', '.join(sorted(missing))}")

    # pattern, at least twice the longest chain plus a margin
    cycles = 2 * max(lengths) + MARGIN
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]
    pattern_file = os.path.join(args.out, "pattern.txt")
    with open(pattern_file, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(patterns[position][cycle])
                                 for position in reversed(range(len(chains)))) + "\n")

    # generate the testbench and run it
    testbench = os.path.join(args.out, "scan_shift_tb.v")
    out_file = os.path.join(args.out, "scan_out.txt")
    flop_file = os.path.join(args.out, "flops.txt")
    for file in (out_file, flop_file):
        if os.path.exists(file):
            os.remove(file)
    snapshot_from = cycles - SNAPSHOTS
    write_testbench(testbench, args.level, ports, chains, clocks, args.scan_enable, holds, cycles,
                    snapshot_from, pattern_file, out_file, flop_file)
    say(f"testbench {testbench}, {cycles} shift cycles")
    # Use Icarus 13 or later. Earlier releases leave the kit's delayed
    # timing-check signals undriven, so every flop model holds X. Verilator
    # is not used, because with the kit's UDP flop models a flop can take its
    # neighbour's new value on the same clock edge.
    iverilog = shutil.which("iverilog")
    if iverilog is None:
        raise CheckError("iverilog is not on PATH")
    vvp = os.path.join(os.path.dirname(os.path.realpath(iverilog)), "vvp")
    version = subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)", version)
    if not match or int(match.group(1)) < 13:
        raise CheckError(f"{iverilog} is not Icarus 13 or later: {version.splitlines()[:1]}")
    image = os.path.join(args.out, "scan_shift.vvp")
    command = [iverilog, "-g2012", "-o", image, "-s", "scan_shift_tb", testbench, *netlists,
               flavour_file, *model_files, *(os.path.join(CELL_DIR, file) for file in CELL_FILES)]
    # the kit's flop models carry ifnone edge paths, which Icarus reports and ignores
    seconds, _ = run(command, os.path.join(args.out, "compile.log"), args.timeout, "compile",
                     allowed=r"asap7sc7p5t_SEQ_RVT_TT_220101\.v:\d+: sorry: ifnone with an edge-sensitive path")
    say(f"compiled in {seconds:.0f} s")
    # A macro whose controls come from flops warns while they still shift
    # unknown values in. Accept exactly that warning from the macro models,
    # because no chain passes through a macro's memory.
    unknown_controls = None
    if model_modules:
        unknown_controls = (r"^warning: ce_in=1, we_in is \S+, addr_in = \S+ in "
                            f"({'|'.join(sorted(model_modules))})$")
    seconds, text = run([vvp, "-n", image], os.path.join(args.out, "simulate.log"), args.timeout,
                        "simulation", allowed=unknown_controls)
    if f"scan_shift_tb: done after {cycles} cycles" not in text:
        raise CheckError("simulation ended before the last cycle")
    say(f"simulated {cycles} cycles in {seconds:.0f} s")
    warnings = len(re.findall(unknown_controls, text, re.M)) if unknown_controls else 0
    if warnings:
        say(f"{warnings} macro warnings of unknown controls during the shift")

    # read the recorded outputs and flops
    streams = [[None] * cycles for _ in chains]
    with open(out_file) as stream:
        for number, line in enumerate(stream):
            fields = line.split()
            if len(fields) != 2 or fields[0] != str(number) or len(fields[1]) != len(chains):
                raise CheckError(f"{out_file}:{number + 1}: unparsed line")
            for position, value in enumerate(reversed(fields[1])):
                streams[position][number] = value
    if any(value is None for value in streams[0]):
        raise CheckError(f"{out_file} holds fewer than {cycles} cycles")
    snapshots = {}
    with open(flop_file) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3:
                raise CheckError(f"{flop_file}:{number}: unparsed line")
            snapshots[(int(fields[0]), int(fields[1]))] = fields[2]
    if len(snapshots) != SNAPSHOTS * len(chains):
        raise CheckError(f"{flop_file} holds {len(snapshots)} records, expected {SNAPSHOTS * len(chains)}")

    # compare every chain
    failures = 0
    for position, chain in enumerate(chains):
        length = len(chain["expanded"])
        pattern = patterns[position]
        inverted = chain["inversions"] % 2
        label = f"chain {chain['index']} {chain['clock']} {chain['scan_in']} -> {chain['scan_out']}"
        problems = []

        # scan output: the input delayed by the chain length
        stream = streams[position]
        wrong = [cycle for cycle in range(length, cycles) if stream[cycle] != str(pattern[cycle - length] ^ inverted)]
        if wrong:
            count, delay, polarity = best_fit(stream, pattern, 2 * length)
            problems.append(f"{len(wrong)} of {cycles - length} output bits differ, first at cycle {wrong[0]} "
                            f"(best fit: delay {delay}, {'inverted' if polarity else 'true'}, "
                            f"{count} of {cycles - delay} bits)")

        # flops in chain order: each holds the input of its own distance back
        wrong_flops = {}
        for cycle in range(snapshot_from, cycles):
            values = snapshots.get((cycle, position), "")
            if len(values) != length:
                raise CheckError(f"{flop_file}: chain {chain['index']} cycle {cycle} has {len(values)} flops")
            for step, (flop, inversions) in enumerate(chain["expanded"]):
                expected = str(1 ^ pattern[cycle - step] ^ (inversions % 2))
                if values[step] != expected:
                    wrong_flops.setdefault(step, flop)
        if wrong_flops:
            first = [f"{step}:{'.'.join(wrong_flops[step])}" for step in sorted(wrong_flops)[:4]]
            problems.append(f"{len(wrong_flops)} flops hold values of another position, first {', '.join(first)}")

        polarity = "inverting" if inverted else "non-inverting"
        if problems:
            failures += 1
            say(f"{label}: {length} flops, {polarity}, FAIL")
            for problem in problems:
                print(f"    {problem}")
        else:
            say(f"{label}: {length} flops, {polarity}, {cycles - length} output bits and "
                f"{SNAPSHOTS} flop snapshots match")
    return failures


if __name__ == "__main__":
    sys.exit(main())
