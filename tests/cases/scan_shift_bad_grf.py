#!/usr/bin/env python3
# Bad inputs of the top's scan shift simulation

import argparse
import os
import subprocess
import sys

from scan_shift_bad import ROOT, SCAN_SHIFT, FAKERAM, bypass_flop, chain_flops, expect_failure

NAT_RAM = os.path.join(os.path.dirname(FAKERAM), "fakeram7_64x21.v")


# Put two banks of one chain in each other's place
def swap_banks(lines, chain, first, second):
    lines = list(lines)
    where = {}
    inside = False
    for number, line in enumerate(lines):
        if line.startswith("chain "):
            inside = line.split()[1] == str(chain)
        elif inside and line.split()[:1] == ["macro"] and line.split()[1] in (first, second):
            where[line.split()[1]] = number
    if len(where) != 2:
        raise SystemExit(f"scan_shift_bad_grf: chain {chain} does not pass {first} and {second}")
    lines[where[first]], lines[where[second]] = lines[where[second]], lines[where[first]]
    return lines


# Leave one bank's chain out of the top's chain list
def drop_bank(lines, chain, bank):
    kept = []
    inside = False
    for line in lines:
        if line.startswith("chain "):
            inside = line.split()[1] == str(chain)
        if inside and line.split() == ["macro", bank, str(chain)]:
            continue
        kept.append(line)
    return kept


# Verdict line and problem lines of each chain in a scan shift log
def chain_reports(text):
    reports = {}
    chain = None
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("scan-shift: chain ") and fields[2].isdigit():
            chain = int(fields[2])
            reports[chain] = (line, [])
        elif line.startswith("    ") and chain is not None:
            reports[chain][1].append(line.strip())
        else:
            chain = None
    return reports


def main():
    parser = argparse.ArgumentParser(description="Run the top's scan shift simulation on bad inputs")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"),
                        help="build folder after make scan-shift-grf")
    parser.add_argument("--netlist", help="top netlist (default BUILD/grf/scan_shift/3_place.v)")
    parser.add_argument("--bank-netlist", help="bank netlist (default BUILD/grf/scan_shift/grf_bank_3_place.v)")
    parser.add_argument("--chains", help="top chain list (default BUILD/grf/scan_chains.txt)")
    parser.add_argument("--bank-chains", help="bank chain list (default BUILD/grf_bank/scan_chains.txt)")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each tool run")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "bad_cases", "scan_shift_grf"))
    args = parser.parse_args()

    # read the good inputs
    netlist = args.netlist or os.path.join(args.build, "grf", "scan_shift", "3_place.v")
    bank_netlist = args.bank_netlist or os.path.join(args.build, "grf", "scan_shift", "grf_bank_3_place.v")
    chains = args.chains or os.path.join(args.build, "grf", "scan_chains.txt")
    bank_chains = args.bank_chains or os.path.join(args.build, "grf_bank", "scan_chains.txt")
    for file in (netlist, bank_netlist, chains, bank_chains):
        if not os.path.isfile(file):
            raise SystemExit(f"scan_shift_bad_grf: missing {file}")
    os.makedirs(args.out, exist_ok=True)
    with open(chains) as stream:
        lines = stream.read().splitlines()
    with open(netlist) as stream:
        text = stream.read()

    def shift(name, netlist_file, chain_file, bank_file=bank_netlist, timeout=args.timeout):
        return [sys.executable, SCAN_SHIFT, "--level", "grf", "--netlist", netlist_file,
                "--chains", chain_file, "--expect", "9", "--model", NAT_RAM, "--model", FAKERAM,
                "--block", f"grf_bank:{bank_file}:{bank_chains}", "--timeout", str(timeout),
                "--out", os.path.join(args.out, name)]

    # write the bad inputs
    dropped = os.path.join(args.out, "dropped_bank_chains.txt")
    with open(dropped, "w") as stream:
        stream.write("\n".join(drop_bank(lines, 2, "u_bank2")) + "\n")
    swapped = os.path.join(args.out, "swapped_banks_chains.txt")
    with open(swapped, "w") as stream:
        stream.write("\n".join(swap_banks(lines, 3, "u_bank1", "u_bank2")) + "\n")
    flops = chain_flops(lines, 5)
    bypassed = os.path.join(args.out, "bypassed.v")
    with open(bypassed, "w") as stream:
        stream.write(bypass_flop(text, flops[51][1], flops[50][1]))
    print(f"scan_shift_bad_grf: u_bank2 left out of chain 2, u_bank1 and u_bank2 swapped in chain 3, "
          f"chain 5 bypassing {flops[50][1]}", flush=True)

    # run the check on each; the last run simulates both faults together
    results = [
        expect_failure("scan_shift_grf_missing_bank", r"cannot read netlist",
                       shift("missing_bank", netlist, chains, os.path.join(args.out, "none.v")), args.out),
        expect_failure("scan_shift_grf_dropped_bank", r"chain 2 of u_bank2 is in no chain",
                       shift("dropped_bank", netlist, dropped), args.out),
        expect_failure("scan_shift_grf_timeout", r"timed out after 5 s",
                       shift("timeout", netlist, chains, timeout=5), args.out),
    ]
    log = os.path.join(args.out, "scan_shift_grf_faults.log")
    print(f"== scan_shift_grf_faults: chain list {swapped}, netlist {bypassed}", flush=True)
    with open(log, "w") as stream:
        status = subprocess.run(shift("faults", bypassed, swapped), stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        reports = chain_reports(stream.read())
    for chain, pattern in ((3, "flops hold values of another position"), (5, "output bits differ")):
        verdict, problems = reports.get(chain, ("not reported", []))
        if status != 0 and verdict.endswith("FAIL") and any(pattern in line for line in problems):
            print(f"== scan_shift_grf_faults chain {chain} rejected (exit {status}): {verdict}")
            results.append(True)
        else:
            print(f"== scan_shift_grf_faults chain {chain} ACCEPTED (exit {status}), log in {log}")
            results.append(False)
    others = [chain for chain, (verdict, _) in reports.items() if chain not in (3, 5) and verdict.endswith("match")]
    print(f"scan_shift_grf_faults: chains {' '.join(map(str, sorted(others)))} match")
    print(f"top scan shift bad cases: {results.count(True)} rejected, {results.count(False)} accepted")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
