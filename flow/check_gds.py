"""Check a level's GDS for hand-off and list its cells.

Usage: check_gds.py GDS TOP REPORT [--allow-empty REGEX] [--layout CELL ...]

The GDS must have exactly one top cell, named TOP. Each CELL named after
--layout must be present and hold shapes or instances. An empty cell fails
unless its name matches the --allow-empty pattern. The report lists every
cell that the top places directly, with its shape and instance counts.
"""
import re
import sys

import klayout.db as kdb


def arguments(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    path, top, report = argv[1:4]
    allowed = None
    required = []
    rest = argv[4:]
    while rest:
        option = rest.pop(0)
        if option == "--allow-empty" and rest:
            allowed = re.compile(rest.pop(0))
        elif option == "--layout":
            while rest and not rest[0].startswith("--"):
                required.append(rest.pop(0))
        else:
            sys.exit(f"check_gds: unknown argument {option}\n{__doc__}")
    return path, top, report, allowed, required


def main():
    path, top_name, report_path, allowed, required = arguments(sys.argv)
    layout = kdb.Layout()
    layout.read(path)
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        faults.append(f"top cells {tops}, expected exactly [{top_name}]")

    empty = []
    for cell in layout.each_cell():
        if cell.is_empty():
            empty.append(cell.name)
            if allowed is None or not allowed.fullmatch(cell.name):
                faults.append(f"cell {cell.name} is empty")

    for name in required:
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"cell {name} is missing")

    lines = [f"{path}: top cells {', '.join(tops)}, {layout.cells()} cells, "
             f"{len(empty)} empty ({', '.join(sorted(empty)) or 'none'})"]
    top = layout.cell(top_name)
    if top is not None:
        placed = {}
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            placed[name] = placed.get(name, 0) + instance.size()
        children = sorted(name for name in placed if layout.cell(name).child_cells() or
                          layout.cell(name).is_empty() or name in required)
        for name in children:
            cell = layout.cell(name)
            shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
            state = "empty" if cell.is_empty() else "layout"
            lines.append(f"  {name}: placed {placed[name]} times, {state}, "
                         f"{shapes} shapes, {cell.child_cells()} child cells")
    lines += [f"  FAULT {fault}" for fault in faults]
    lines.append("check_gds: " + ("FAIL" if faults else "PASS"))
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
