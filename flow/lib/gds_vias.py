#!/usr/bin/env python3
# GDS via check

import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"gds_vias: error: {message}")
    sys.exit(1)


def read_expected(path):
    expected = {}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2 or not fields[1].isdigit():
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                expected[fields[0]] = int(fields[1])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not expected:
        fail(f"{path} lists no via layer")
    return expected


# Layer numbers from the LEF/DEF layer map of the KLayout technology
def layer_numbers(lyt):
    try:
        text = open(lyt).read()
    except OSError as error:
        fail(f"cannot read {lyt}: {error}")
    lefdef = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not lefdef:
        fail(f"no LEF/DEF layer map in {lyt}")
    numbers = {}
    for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", lefdef.group(1)):
        numbers[name] = (int(layer), int(datatype))
    return numbers


def main():
    parser = argparse.ArgumentParser(description="Compare the via cuts of a GDS with the database's counts.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--expected", required=True, help="one 'LAYER COUNT' line per cut layer")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    expected = read_expected(args.expected)
    numbers = layer_numbers(args.lyt)

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if not layout.has_cell(args.top):
        fail(f"{args.gds} has no cell {args.top}")
    top = layout.cell(args.top)
    print(f"gds_vias: {args.gds}, top cell {args.top}")

    # Count the top cell's own cuts and those of the via cells it places;
    # standard cells draw V1 themselves, so they are left out
    placements = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith("VIA_"):
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + instance.size()
    failed = False
    for name in sorted(expected):
        if name not in numbers:
            fail(f"{name} is not in the layer map of {args.lyt}")
        index = layout.find_layer(*numbers[name])
        found = 0
        if index is not None:
            found = top.shapes(index).size()
            for cell_index, count in placements.items():
                found += count * sum(1 for _ in layout.cell(cell_index).begin_shapes_rec(index).each())
        verdict = "ok" if found == expected[name] else "MISMATCH"
        failed = failed or found != expected[name]
        print(f"gds_vias: {name} {numbers[name][0]}/{numbers[name][1]} database {expected[name]} gds {found} {verdict}")
    if failed:
        fail("the GDS does not hold the database's vias; check the LEF paths of the technology")
    print("gds_vias: every via layer matches the database")


if __name__ == "__main__":
    main()
