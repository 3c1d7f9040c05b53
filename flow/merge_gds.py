"""Merge the GDS of hardened blocks into a level's GDS.

Usage: merge_gds.py OWN.gds OUT.gds [BLOCK.gds ...]

The level's GDS holds each block as an empty cell of the block's name. That
cell takes the block's layout; library cells that the level already holds are
kept as they are and shared, and those it lacks are copied in.
"""
import sys

import klayout.db as kdb


def merge(layout, path):
    block = kdb.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-12:
        sys.exit(f"{path}: database unit {block.dbu} against {layout.dbu}")
    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    top = block.top_cell()
    target = layout.cell(top.name)
    if target is None or target.is_empty() is False:
        sys.exit(f"{path}: the level holds no empty cell {top.name} to take the block")
    mapped = {}
    copied = 0
    for index in block.each_cell_bottom_up():
        source = block.cell(index)
        destination = layout.cell(source.name)
        if destination is not None and not destination.is_empty() and source.name != top.name:
            mapped[index] = destination.cell_index()
            continue
        if destination is None:
            destination = layout.create_cell(source.name)
        for source_layer, target_layer in layers.items():
            destination.shapes(target_layer).insert(source.shapes(source_layer))
        for instance in source.each_inst():
            array = instance.cell_inst
            array.cell_index = mapped[instance.cell_index]
            destination.insert(array)
        mapped[index] = destination.cell_index()
        copied += 1
    print(f"{path}: {top.name} merged, {copied} cells copied, {len(mapped) - copied} library cells shared")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    own, out = sys.argv[1], sys.argv[2]
    layout = kdb.Layout()
    layout.read(own)
    for path in sys.argv[3:]:
        merge(layout, path)
    layout.write(out)
    print(f"wrote {out}: top cell {layout.top_cell().name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
