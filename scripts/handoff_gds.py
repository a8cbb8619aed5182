"""The hand-off GDS: the database's GDS with the flow's own layers taken out.

The flow's stream-out writes two layers that the kit's layer map does not
have: the die outline on 235/0, and the placement blockages around the
SRAM rows on 31/0. The outline moves to the kit's BOUNDARY layer (100/0)
in the top cell, and the blockages, which only steered the placer, are
dropped. Every other shape is copied unchanged. The GDS that sign-off
reads stays the database's own.

usage: handoff_gds.py DATABASE_GDS HANDOFF_GDS
"""

import sys

import klayout.db

OUTLINE = (235, 0)
BOUNDARY = (100, 0)
DROPPED = [(31, 0)]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: handoff_gds.py DATABASE_GDS HANDOFF_GDS")
    source, target = sys.argv[1:]
    layout = klayout.db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{source} has {len(tops)} top cells, not one")
    top = tops[0]

    outline = layout.find_layer(*OUTLINE)
    if outline is None or top.shapes(outline).is_empty():
        raise SystemExit(f"{source} has no outline on {OUTLINE[0]}/{OUTLINE[1]} in its top cell")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.shapes(outline).is_empty():
            raise SystemExit(f"{source}: cell {cell.name} has shapes on the outline layer")
    boundary = layout.layer(*BOUNDARY)
    top.shapes(boundary).insert(top.shapes(outline))
    moved = top.shapes(outline).size()
    layout.delete_layer(outline)
    print(f"{moved} outline shapes of the top cell moved from {OUTLINE[0]}/{OUTLINE[1]} to {BOUNDARY[0]}/{BOUNDARY[1]}")

    for layer_number, datatype in DROPPED:
        index = layout.find_layer(layer_number, datatype)
        if index is None:
            print(f"no layer {layer_number}/{datatype} to drop")
            continue
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        layout.delete_layer(index)
        print(f"{count} shapes on {layer_number}/{datatype} dropped")

    # No time stamps, so the same database gives the same file
    options = klayout.db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"hand-off GDS written to {target}")


if __name__ == "__main__":
    main()
