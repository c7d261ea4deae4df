#!/usr/bin/env python3
# Netlist cell report

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}
FLAVOURS = ("R", "L", "SL", "SRAM")
SLVT_LIMIT_PCT = 25.0


class ParseError(Exception):
    pass


def fail(message):
    print(f"cell_report: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def statements(text):
    """Yield (line, statement) for each ';'-terminated statement, with comments removed."""
    position = 0
    line = 1
    start_line = None
    current = []
    length = len(text)
    while position < length:
        char = text[position]
        if char == "\\":
            # escaped identifiers run to the next white space and may hold ';'
            end = position
            while end < length and not text[end].isspace():
                end += 1
            if start_line is None:
                start_line = line
            current.append(text[position:end])
            position = end
            continue
        if text.startswith("//", position):
            end = text.find("\n", position)
            position = length if end < 0 else end
            continue
        if text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise ParseError(f"line {line}: comment without an end")
            line += text.count("\n", position, end)
            position = end + 2
            continue
        if text.startswith("(*", position) and not text.startswith("(*)", position):
            end = text.find("*)", position + 2)
            if end < 0:
                raise ParseError(f"line {line}: attribute without an end")
            line += text.count("\n", position, end)
            position = end + 2
            continue
        if char == "`" and not "".join(current).strip():
            end = text.find("\n", position)
            position = length if end < 0 else end
            continue
        if char == "\n":
            line += 1
        if char == ";":
            yield start_line, "".join(current).strip()
            current = []
            start_line = None
        else:
            if start_line is None and not char.isspace():
                start_line = line
            current.append(char)
        position += 1
    rest = "".join(current).strip()
    if rest:
        yield start_line, rest


def parse(text):
    """Return {module: Counter(cell type)} for a structural netlist."""
    modules = {}
    module = None
    for line, statement in statements(text):
        # 'endmodule' has no ';', so it leads the next statement
        while statement.split(None, 1)[:1] == ["endmodule"]:
            if module is None:
                raise ParseError(f"line {line}: endmodule outside a module")
            module = None
            statement = statement[len("endmodule"):].strip()
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head == "module":
            if module is not None:
                raise ParseError(f"line {line}: module inside module {module}")
            name = re.match(r"module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", statement)
            if not name:
                raise ParseError(f"line {line}: module header not understood")
            module = name.group(1)
            modules[module] = Counter()
            continue
        if module is None:
            raise ParseError(f"line {line}: statement outside a module: {statement[:60]}")
        if head in DECLARATIONS or head == "assign":
            continue
        instance = re.match(
            r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(\s*\[\d+\])?)\s*\((.*)\)$",
            statement,
            re.S,
        )
        if not instance:
            raise ParseError(f"line {line}: statement not understood: {statement[:60]}")
        cell = instance.group(1)
        if cell.startswith("$") or cell.startswith("\\$"):
            raise ParseError(f"line {line}: unmapped internal cell {cell}")
        modules[module][cell] += 1
    if module is not None:
        raise ParseError(f"module {module} has no endmodule")
    if not modules:
        raise ParseError("no module found")
    return modules


def flatten(modules):
    """Leaf cell counts of the top module, with each submodule counted once per instance."""
    instantiated = {cell for counts in modules.values() for cell in counts if cell in modules}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise ParseError(f"expected one top module, found {len(tops)}: {' '.join(tops)}")
    memo = {}

    def leaves(name, trail):
        if name in trail:
            raise ParseError(f"module {name} instantiates itself")
        if name not in memo:
            total = Counter()
            for cell, count in modules[name].items():
                if cell in modules:
                    for leaf, inner in leaves(cell, trail | {name}).items():
                        total[leaf] += count * inner
                else:
                    total[cell] += count
            memo[name] = total
        return memo[name]

    return tops[0], leaves(tops[0], frozenset())


def main():
    parser = argparse.ArgumentParser(description="Count banned cells and the Vt mix of a netlist.")
    parser.add_argument("netlist", help="structural Verilog")
    parser.add_argument("--list", default=str(ROOT / "build/lib/dont_use.txt"), help="don't-use list")
    parser.add_argument("--check", choices=("all", "banned", "vt-mix"), default="all",
                        help="report and judge banned cells, the Vt mix or both")
    args = parser.parse_args()
    banned_check = args.check in ("all", "banned")
    mix_check = args.check in ("all", "vt-mix")

    # read the don't-use list
    list_path = Path(args.list)
    if not list_path.is_file():
        fail(f"no don't-use list at {list_path} (run 'make cell-list')")
    banned = set()
    for number, entry in enumerate(list_path.read_text().splitlines(), 1):
        entry = entry.strip()
        if not STD_CELL.match(entry):
            fail(f"{list_path}:{number}: not a cell name: {entry!r}")
        banned.add(entry)
    if not banned:
        fail(f"{list_path} is empty")

    # parse the netlist
    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist at {netlist}")
    try:
        top, cells = flatten(parse(netlist.read_text()))
    except ParseError as error:
        fail(f"{netlist}: {error}")
    except UnicodeDecodeError as error:
        fail(f"{netlist}: not a text file ({error})")
    print(f"cell_report: {netlist}, top {top}")

    # banned instances
    used = {cell: count for cell, count in cells.items() if cell in banned}
    banned_total = sum(used.values())
    if banned_check:
        print(f"cell_report: don't-use list {list_path}, {len(banned)} cells")
        for cell, count in sorted(used.items()):
            print(f"cell_report:   banned {cell:<28} {count:7d}")
        print(f"cell_report: banned instances {banned_total}")

    # Vt mix of the standard cells
    mix = Counter()
    others = Counter()
    for cell, count in cells.items():
        match = STD_CELL.match(cell)
        if match:
            mix[match.group(1)] += count
        else:
            others[cell] += count
    standard = sum(mix.values())
    buffers = sum(count for cell, count in cells.items() if STD_CELL.match(cell) and cell.startswith(("BUF", "TIE")))
    if mix_check:
        for vt in FLAVOURS:
            share = 100.0 * mix[vt] / standard if standard else 0.0
            print(f"cell_report:   {vt:<5} {mix[vt]:7d}  {share:5.1f}%")
    print(f"cell_report: standard cells {standard}, of which {standard - buffers} without buffers and ties")
    for cell, count in sorted(others.items()):
        print(f"cell_report:   macro or block {cell} {count}")
    if mix_check:
        print(f"cell_report: SLVT limit {SLVT_LIMIT_PCT:.0f}% of standard cells")

    # verdict
    problems = []
    if banned_check and banned_total:
        problems.append(f"{banned_total} instances of don't-use cells")
    if not standard:
        problems.append("no standard cells in the netlist")
    elif mix_check and 100.0 * mix["SL"] / standard > SLVT_LIMIT_PCT:
        problems.append(f"SLVT share {100.0 * mix['SL'] / standard:.1f}% is over {SLVT_LIMIT_PCT:.0f}%")
    if problems:
        fail("; ".join(problems))
    print("cell_report: PASS")


if __name__ == "__main__":
    main()
