"""Which of sign-off's DRC windows a run drew, and how many of them meet a region of the die.

Sign-off cuts the die into 10 um windows (21 x 15 on this die, its 315 windows) and runs
the deck on a drawn sample, one GDS a window. A window's place is taken from the middle of
its V1 shapes, which the clip keeps inside the window.
"""
import argparse
import glob
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
V1 = (25, 0)


def drawn_windows(folder):
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not files:
        sys.exit(f"{folder}: no window GDS under drc/")
    windows = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        layer = layout.find_layer(*V1)
        shapes = db.Region(layout.top_cell().begin_shapes_rec(layer)) if layer is not None else db.Region()
        if shapes.is_empty():
            sys.exit(f"{name}: no V1 shapes to place the window by")
        middle = shapes.bbox().to_dtype(layout.dbu).center()
        windows.add((int(middle.x // WINDOW_UM), int(middle.y // WINDOW_UM)))
    if len(windows) != len(files):
        sys.exit(f"{folder}: {len(files)} window files fall on {len(windows)} windows")
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--region", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    region = db.DBox(*args.region)
    columns = int(-(-args.die[0] // WINDOW_UM))
    rows = int(-(-args.die[1] // WINDOW_UM))
    in_region = {(i, j) for i in range(columns) for j in range(rows)
                 if db.DBox(i * WINDOW_UM, j * WINDOW_UM, (i + 1) * WINDOW_UM, (j + 1) * WINDOW_UM).overlaps(region)}
    print(f"{columns * rows} windows, {len(in_region)} of them meet the region")

    every = set()
    for folder in args.folders:
        windows = drawn_windows(folder)
        every |= windows
        print(f"{folder}: {len(windows)} windows drawn, {len(windows & in_region)} in the region")
    print(f"together: {len(every)} windows, {len(every & in_region)} in the region")


if __name__ == "__main__":
    main()
