"""Which of sign-off's DRC windows a set of runs drew, and whether they took every window
where a layout change left a shape, or that meets a region.

Sign-off tiles the die evenly into windows of at most 10 um (21 x 15 windows of 9.807 x
9.846 um on release 1.x's die, 23 x 16 of 9.579 x 9.872 um on release 2.0's) and runs the
deck on a drawn sample, one GDS a window. A window's GDS keeps whole every wire that comes
within 0.6 um of the window, and every cell that meets it. A window is placed as the one tile whose box, widened by that margin, holds every via
of its GDS above the cells (V1 to V9).
"""
import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 0.65
VIAS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0), (95, 0)]
DIE_AREA = (235, 0)


def read(name):
    layout = db.Layout()
    layout.read(name)
    return layout


def shapes(layout, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def tiles(width, height):
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    pitch_x = width / columns
    pitch_y = height / rows
    return {(i, j): db.DBox(i * pitch_x, j * pitch_y, (i + 1) * pitch_x, (j + 1) * pitch_y)
            for i in range(columns) for j in range(rows)}


def holds(outer, inner):
    return (outer.left <= inner.left and outer.bottom <= inner.bottom
            and inner.right <= outer.right and inner.top <= outer.top)


def drawn_windows(folder, grid):
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not files:
        sys.exit(f"{folder}: no window GDS under drc/")
    windows = set()
    for name in files:
        layout = read(name)
        vias = db.Region()
        for layer in VIAS:
            vias += shapes(layout, layer)
        if vias.is_empty():
            sys.exit(f"{name}: no vias to place the window by")
        box = vias.bbox().to_dtype(layout.dbu)
        places = [key for key, tile in grid.items() if holds(tile.enlarged(MARGIN_UM, MARGIN_UM), box)]
        if len(places) != 1:
            sys.exit(f"{name}: vias in {box} fit {len(places)} windows")
        windows.add(places[0])
    if len(windows) != len(files):
        sys.exit(f"{folder}: {len(files)} window files fall on {len(windows)} windows")
    return windows


def covered(box, grid):
    pitch_x = grid[(0, 0)].width()
    pitch_y = grid[(0, 0)].height()
    columns = range(max(0, int(box.left // pitch_x)), int(box.right // pitch_x) + 1)
    rows = range(max(0, int(box.bottom // pitch_y)), int(box.top // pitch_y) + 1)
    return {(i, j) for i in columns for j in rows if (i, j) in grid and grid[(i, j)].overlaps(box)}


def changed_windows(before, after, grid):
    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    windows = set()
    for layer in sorted(layers):
        difference = shapes(before, layer) ^ shapes(after, layer)
        for polygon in difference.each():
            windows |= covered(polygon.bbox().to_dtype(after.dbu), grid)
        print(f"layer {layer[0]}/{layer[1]}: {difference.count()} changed shapes")
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the GDS that the runs checked")
    parser.add_argument("--before", help="the GDS before the change")
    parser.add_argument("--region", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--list", action="store_true", help="print the windows of interest that no run drew")
    parser.add_argument("--drawn", action="store_true", help="print the windows that each run drew")
    parser.add_argument("--growth", action="store_true",
                        help="print after each run how many windows it added and how many the runs so far drew")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    after = read(args.layout)
    die = shapes(after, DIE_AREA)
    if die.is_empty():
        sys.exit(f"{args.layout}: no die area on {DIE_AREA[0]}/{DIE_AREA[1]}")
    die_box = die.bbox().to_dtype(after.dbu)
    grid = tiles(die_box.width(), die_box.height())
    print(f"{len(grid)} windows on a die of {die_box.width():.3f} x {die_box.height():.3f} um")

    interest = {}
    if args.before:
        interest["changed"] = changed_windows(read(args.before), after, grid)
    if args.region:
        region = db.DBox(*args.region)
        interest["region"] = {key for key, tile in grid.items() if tile.overlaps(region)}
    for name, windows in interest.items():
        print(f"{name}: {len(windows)} windows")

    def tally(windows):
        return "".join(f", {len(windows & keys)} {name}" for name, keys in interest.items())

    every = set()
    for folder in args.folders:
        windows = drawn_windows(folder, grid)
        added = len(windows - every)
        every |= windows
        print(f"{folder}: {len(windows)} windows drawn{tally(windows)}")
        if args.growth:
            print(f"  {added} new, {len(every)} so far{tally(every)}")
        if args.drawn:
            print("  " + " ".join(f"{column},{row}" for column, row in sorted(windows)))
    counts = ", ".join(f"{len(every & keys)} of {len(keys)} {name}" for name, keys in interest.items())
    print(f"together: {len(every)} of {len(grid)} windows{', ' if counts else ''}{counts}")

    if args.list:
        for name, windows in interest.items():
            for key in sorted(windows - every):
                print(f"not drawn ({name}): window {key} at {grid[key]}")


if __name__ == "__main__":
    main()
