#!/usr/bin/env python3
# Don't-use list for yield

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
DRIVE = re.compile(r"^(?P<function>.*)x(?P<drive>[0-9]*p[0-9]+|[0-9]+)(?P<variant>[A-Za-z]*)$")
FRACTIONAL = re.compile(r"^[0-9]*p[0-9]+$")
FILL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
AOI333 = {"AO333", "AOI333", "OA333", "OAI333"}
FLAVOURS = ("R", "L", "SL", "SRAM")


def fail(message):
    print(f"cell_list: error: {message}", file=sys.stderr)
    sys.exit(1)


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    names = []
    with opener(path, "rt") as stream:
        for line in stream:
            match = CELL.match(line)
            if match:
                names.append(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Write the yield don't-use list of the ASAP7 libraries.")
    parser.add_argument("--lib-dir", default=None, help="Liberty folder (default: the platform's NLDM)")
    parser.add_argument("output", help="list to write, one cell a line")
    args = parser.parse_args()

    if args.lib_dir:
        lib_dir = Path(args.lib_dir)
    elif os.environ.get("FLOW_HOME"):
        lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    else:
        fail("FLOW_HOME is not set and no --lib-dir was given")
    if not lib_dir.is_dir():
        fail(f"no Liberty folder at {lib_dir}")

    # collect cell names from every standard-cell library
    libraries = sorted(lib_dir.glob("asap7sc7p5t_*.lib")) + sorted(lib_dir.glob("asap7sc7p5t_*.lib.gz"))
    if not libraries:
        fail(f"no asap7sc7p5t Liberty files in {lib_dir}")
    names = set()
    for library in libraries:
        found = liberty_cells(library)
        if not found:
            fail(f"no cells read from {library.name}")
        names.update(found)
    print(f"cell_list: {len(libraries)} Liberty files, {len(names)} cell names")

    # classify each cell by its drive and function
    fractional = set()
    gates333 = set()
    fill = set()
    flavours = {vt: 0 for vt in FLAVOURS}
    for name in sorted(names):
        match = NAME.match(name)
        if not match:
            fail(f"cell name not understood: {name}")
        base = match.group("base")
        flavours[match.group("vt")] += 1
        if base.startswith(FILL_PREFIXES):
            fill.add(name)
            continue
        drive = DRIVE.match(base)
        if not drive:
            fail(f"no drive strength in cell name: {name}")
        if FRACTIONAL.match(drive.group("drive")):
            fractional.add(name)
        if drive.group("function") in AOI333:
            gates333.add(name)

    missing = [vt for vt, count in flavours.items() if count == 0]
    if missing:
        fail(f"no cells of flavour {', '.join(missing)} in {lib_dir}")

    # write the list
    banned = sorted(fractional | gates333)
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    scratch = output.with_name(output.name + ".tmp")
    scratch.write_text("".join(f"{name}\n" for name in banned))
    scratch.replace(output)

    # report the counts
    print(f"cell_list: fractional drive   {len(fractional):4d}")
    print(f"cell_list: AO/OA 333 gates    {len(gates333):4d}")
    print(f"cell_list: in both classes    {len(fractional & gates333):4d}")
    print(f"cell_list: fill and tap kept  {len(fill):4d}")
    for vt in FLAVOURS:
        count = sum(1 for name in banned if name.endswith(f"_ASAP7_75t_{vt}"))
        print(f"cell_list: banned {vt:<4} cells    {count:4d}")
    print(f"cell_list: wrote {len(banned)} cells to {output}")


if __name__ == "__main__":
    main()
