#!/usr/bin/env python3
# Bad inputs of the scan shift simulation

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCAN_SHIFT = os.path.join(ROOT, "scripts", "scan_shift.py")
FAKERAM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog",
                       "fakeram_256x64.v")


def chain_flops(lines, index):
    flops = []
    inside = False
    for number, line in enumerate(lines):
        if line.startswith("chain "):
            inside = line.split()[1] == str(index)
        elif inside and line.startswith("  flop "):
            flops.append((number, line.split()[1]))
    return flops


# Make the chain list hold two neighbours of one chain in the wrong order
def swap_flops(lines, chain, position):
    flops = chain_flops(lines, chain)
    (first, _), (second, _) = flops[position], flops[position + 1]
    lines = list(lines)
    lines[first], lines[second] = lines[second], lines[first]
    return lines


# Drop one chain from the chain list
def drop_chain(lines, chain):
    kept = []
    inside = False
    for line in lines:
        if line.startswith("chain "):
            inside = line.split()[1] == str(chain)
        if not inside:
            kept.append(line)
    return kept


# Reconnect a flop's SI pin to the SI net of the flop before it, so that the
# chain bypasses one flop
def bypass_flop(text, flop, previous):
    def si_net(name):
        match = re.search(r"^\s*SDF\w+\s+" + re.escape("\\" + name) + r"\s+\((.*?)\);", text, re.S | re.M)
        if not match:
            raise SystemExit(f"scan_shift_bad: no scan flop {name} in the netlist")
        return match, re.search(r"\.SI\(([^()]*)\)", match.group(1))

    _, source = si_net(previous)
    match, target = si_net(flop)
    start = match.start(1) + target.start(1)
    end = match.start(1) + target.end(1)
    return text[:start] + source.group(1) + text[end:]


def expect_failure(name, pattern, command, out):
    log = os.path.join(out, f"{name}.log")
    print(f"== {name}: {' '.join(command)}", flush=True)
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        hits = [line.rstrip() for line in stream if re.search(pattern, line)]
    if status != 0 and hits:
        print(f"== {name} rejected (exit {status}): {hits[0].strip()}")
        return True
    print(f"== {name} ACCEPTED (exit {status}), log in {log}")
    return False


def main():
    parser = argparse.ArgumentParser(description="Run the scan shift simulation on bad inputs")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"),
                        help="build folder after make scan-shift-grf_bank")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "bad_cases", "scan_shift"))
    args = parser.parse_args()

    # read the good inputs
    netlist = os.path.join(args.build, "grf_bank", "scan_shift", "3_place.v")
    chains = os.path.join(args.build, "grf_bank", "scan_chains.txt")
    for file in (netlist, chains):
        if not os.path.isfile(file):
            raise SystemExit(f"scan_shift_bad: missing {file}")
    os.makedirs(args.out, exist_ok=True)
    with open(chains) as stream:
        lines = stream.read().splitlines()
    with open(netlist) as stream:
        text = stream.read()

    def shift(name, netlist_file, chain_file):
        return [sys.executable, SCAN_SHIFT, "--level", "grf_bank", "--netlist", netlist_file,
                "--chains", chain_file, "--expect", "8", "--model", FAKERAM,
                "--out", os.path.join(args.out, name)]

    # write the bad inputs
    swapped = os.path.join(args.out, "swapped_chains.txt")
    with open(swapped, "w") as stream:
        stream.write("\n".join(swap_flops(lines, 2, 100)) + "\n")
    dropped = os.path.join(args.out, "dropped_chains.txt")
    with open(dropped, "w") as stream:
        stream.write("\n".join(drop_chain(lines, 7)) + "\n")
    flops = chain_flops(lines, 5)
    bypassed = os.path.join(args.out, "bypassed.v")
    with open(bypassed, "w") as stream:
        stream.write(bypass_flop(text, flops[51][1], flops[50][1]))
    print(f"scan_shift_bad: chain 2 flops 100 and 101 swapped, chain 7 dropped, "
          f"chain 5 bypassing {flops[50][1]}")

    # run the check on each
    results = [
        expect_failure("scan_shift_missing_chain", r"missing \[7\]",
                       shift("missing_chain", netlist, dropped), args.out),
        expect_failure("scan_shift_swapped_order", r"chain 2 .*FAIL",
                       shift("swapped_order", netlist, swapped), args.out),
        expect_failure("scan_shift_bypassed_flop", r"chain 5 .*FAIL",
                       shift("bypassed_flop", bypassed, chains), args.out),
    ]
    print(f"scan shift bad cases: {results.count(True)} rejected, {results.count(False)} accepted")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
