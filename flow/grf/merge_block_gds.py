#!/usr/bin/env python3
# Block layout into the top's GDS

import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"merge_block_gds: error: {message}")
    sys.exit(1)


def read_layout(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def layer_index(layout, info):
    index = layout.find_layer(info)
    return index if index is not None else layout.insert_layer(info)


# Shapes on each layer and child placements: enough to tell a library cell
# from a different cell of the same name
def signature(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    return shapes, cell.child_instances(), cell.bbox().to_s()


def flat_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = sum(1 for _ in layout.begin_shapes(cell, index).each())
        if count:
            counts[str(layout.get_info(index))] = count
    return counts


def main():
    parser = argparse.ArgumentParser(description="Fill a block's empty cell in a top GDS with the block's own GDS.")
    parser.add_argument("--gds", required=True, help="top GDS whose block cell is empty")
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--cell", required=True, help="the block's cell name, the same in both files")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = read_layout(args.gds)
    block = read_layout(args.block_gds)
    if not top.has_cell(args.cell):
        fail(f"{args.gds} has no cell {args.cell}")
    if not block.has_cell(args.cell):
        fail(f"{args.block_gds} has no cell {args.cell}")
    target = top.cell(args.cell)
    if not target.is_empty():
        fail(f"{args.cell} in {args.gds} is not empty")
    source = block.cell(args.cell)
    print(f"merge_block_gds: {args.block_gds} into {args.cell} of {args.gds}")

    # Map the block's cells. A cell that the top holds with the same content,
    # a standard cell, is shared; any other name clash, such as a via cell of
    # the other DEF, gets a copy under the block's prefix.
    mapping = {source.cell_index(): target.cell_index()}
    copies = []
    shared = 0
    for index in source.called_cells():
        cell = block.cell(index)
        name = cell.name
        if top.has_cell(name):
            same = signature(block, cell) == signature(top, top.cell(name))
            if same and not name.startswith("VIA_"):
                mapping[index] = top.cell(name).cell_index()
                shared += 1
                continue
            name = f"{args.cell}_{name}"
            if top.has_cell(name):
                fail(f"cannot rename {cell.name}: {name} exists in {args.gds}")
        mapping[index] = top.add_cell(name)
        copies.append(index)

    # Copy shapes and placements of the block's top cell and of the copies
    for index in [source.cell_index()] + copies:
        cell = block.cell(index)
        into = top.cell(mapping[index])
        for layer in block.layer_indexes():
            if cell.shapes(layer).size():
                into.shapes(layer_index(top, block.get_info(layer))).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            placement = instance.cell_inst.dup()
            placement.cell_index = mapping[placement.cell_index]
            into.insert(placement)
    print(f"merge_block_gds: {shared} cells shared with the top, {len(copies)} copied")

    # The merged cell must hold exactly the block's shapes, layer by layer
    expected = flat_counts(block, source)
    found = flat_counts(top, target)
    for layer in sorted(set(expected) | set(found)):
        verdict = "ok" if expected.get(layer, 0) == found.get(layer, 0) else "MISMATCH"
        print(f"merge_block_gds: {layer} block {expected.get(layer, 0)} merged {found.get(layer, 0)} {verdict}")
    if expected != found:
        fail(f"{args.cell} does not hold the shapes of {args.block_gds}")

    # No cell may stay empty unless allowed
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in top.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            fail(f"cell {cell.name} is empty")
        if cell.is_empty():
            print(f"merge_block_gds: {cell.name} stays empty")

    top.write(args.out)
    print(f"merge_block_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
