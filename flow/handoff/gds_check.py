#!/usr/bin/env python3
# =============================================================================
# gds_check.py  Top cell and hardened blocks of a final GDS
# =============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="NAME=COUNT placed in the top")
    parser.add_argument("--libraries", nargs="*", default=[], help="GDS of the kit's cells and macros")
    options = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        print(f"gds check: {error}")
        return 2
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        faults.append(f"top cells {tops}, not [{options.top}]")
    top = layout.cell(options.top)

    # A cell placed without shapes or instances of its own is a view that
    # the merge left empty, unless the kit's own GDS draws it empty too, as
    # it does a few corner and edge cells of the SRAMs.
    drawn_empty = set()
    for path in options.libraries:
        library = db.Layout()
        library.read(path)
        drawn_empty |= {cell.name for cell in library.each_cell() if cell.is_leaf() and cell.is_empty()}
    empty = [layout.cell(index).name for index in (top.called_cells() if top else [])
             if layout.cell(index).is_leaf() and layout.cell(index).is_empty()
             and layout.cell(index).name not in drawn_empty]
    if empty:
        faults.append(f"{len(empty)} placed cells without shapes, first {sorted(empty)[:5]}")

    for entry in options.blocks:
        name, count = entry.split("=")
        block = layout.cell(name)
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name) if top else 0
        if block is None or placed != int(count):
            faults.append(f"{name} placed {placed} times, not {count}")
        elif block.bbox().empty() or not block.child_cells():
            faults.append(f"{name} holds no layout of its own")

    cells = len(top.called_cells()) + 1 if top else 0
    print(f"gds check: {options.gds}: top {options.top}, {cells} cells, "
          f"{', '.join(options.blocks) or 'no blocks'}")
    for fault in faults:
        print(f"  {fault}")
    print("GDS CHECK FAIL" if faults else "GDS CHECK PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
