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
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 0.65
VIAS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0), (95, 0)]
DIE_AREA = (235, 0)
KIT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_64x64.lef"]
UNCOUNTED = ("FILLER", "DECAP", "TAPCELL")
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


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


def lef_macros(names):
    macros = {}
    for name in names:
        macro = block = None
        with open(name) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue

                # pins and obstructions are passed over, and so are the property definitions,
                # whose MACRO lines name no macro
                if block:
                    if words == block:
                        block = None
                elif words[0] == "PROPERTYDEFINITIONS":
                    block = ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    if macro:
                        sys.exit(f"{name}:{number}: {macro} has no END")
                    macro, size, kind = words[1], None, None
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    block = ["END", words[1]]
                elif words[0] == "OBS":
                    block = ["END"]
                elif words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                        sys.exit(f"{name}:{number}: SIZE of {macro} not read")
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS":
                    kind = words[1]
                elif words == ["END", macro]:
                    if macro in macros and macros[macro][0] != size:
                        sys.exit(f"{name}:{number}: {macro} has another size in an earlier LEF")
                    macros[macro] = (size, kind)
                    macro = None
        if macro or block:
            sys.exit(f"{name}: ends inside {macro or ' '.join(block)}")
    return macros


def def_components(name):
    units = die = count = None
    with open(name) as design:
        for number, line in enumerate(design, 1):
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(fields) == 5:
                units = int(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                points = [int(field) for field in fields if field.lstrip("-").isdigit()]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif fields[:1] == ["COMPONENTS"] and len(fields) == 3:
                count = int(fields[1])
                break
        if units is None or die is None or count is None:
            sys.exit(f"{name}: no UNITS, DIEAREA or COMPONENTS before the components")

        # a component can run over several lines, up to its semicolon
        components = []
        words = []
        for number, line in enumerate(design, number + 1):
            fields = line.split()
            if fields == ["END", "COMPONENTS"]:
                break
            if not words:
                start = number
            words += fields
            if words and words[-1] == ";":
                components.append(component(name, start, words[:-1]))
                words = []
        else:
            sys.exit(f"{name}: ends inside COMPONENTS")
        if words:
            sys.exit(f"{name}:{start}: component without its semicolon")
        if len(components) != count:
            sys.exit(f"{name}: COMPONENTS {count}, but {len(components)} read")

        # a DEF cut short can still hold every component
        if not any(line.startswith("END DESIGN") for line in design):
            sys.exit(f"{name}: ends before END DESIGN")
    return units, die, components


def component(name, line, words):
    where = f"{name}:{line}: component"
    if len(words) < 3 or words[0] != "-" or words[2] == "+":
        sys.exit(f"{where} not read: {' '.join(words)}")
    instance, master = words[1], words[2]
    place = None
    options = words[3:]
    while options:
        if options[0] != "+" or len(options) < 2:
            sys.exit(f"{where} {instance}: not read at {' '.join(options)}")
        keyword = options[1]
        if keyword in ("SOURCE", "WEIGHT") and len(options) >= 3:
            options = options[3:]
        elif keyword in ("PLACED", "FIXED", "COVER") and len(options) >= 7 \
                and options[2] == "(" and options[5] == ")" and options[6] in ORIENTATIONS:
            try:
                place = (keyword, int(options[3]), int(options[4]), options[6])
            except ValueError:
                sys.exit(f"{where} {instance}: location {options[3]} {options[4]}")
            options = options[7:]
        elif keyword == "UNPLACED":
            sys.exit(f"{where} {instance} is not placed")
        else:
            sys.exit(f"{where} {instance}: option {keyword} not read")
    if place is None:
        sys.exit(f"{where} {instance} has no placement")
    return line, instance, master, place


def window_cells(def_name, lef_names, grid, die_box):
    units, die, components = def_components(def_name)
    die = [value / units for value in die]
    if any(abs(a - b) > 1 / units for a, b in zip(die, (die_box.left, die_box.bottom, die_box.right, die_box.top))):
        sys.exit(f"{def_name}: die {die} is not the layout's {die_box}")
    macros = lef_macros(lef_names)

    # macros are the masters that the LEF calls BLOCK, and they are left out of the cell count
    cells = {key: set() for key in grid}
    blocks = []
    for line, instance, master, (_, x, y, orientation) in components:
        if master not in macros or macros[master][0] is None:
            sys.exit(f"{def_name}:{line}: no LEF size for {master} of {instance}")
        width, height = macros[master][0]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x / units, y / units, x / units + width, y / units + height)
        if macros[master][1] == "BLOCK":
            blocks.append(box)
        elif not master.startswith(UNCOUNTED):
            for key in covered(box, grid):
                cells[key].add(instance)

    meets = set()
    inside = set()
    for box in blocks:
        meets |= covered(box, grid)
        inside |= {key for key in grid if holds(box, grid[key])}
    return cells, meets, inside, len(blocks)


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
    parser.add_argument("--all-drawn", action="store_true",
                        help="fail unless the runs drew every window of interest")
    parser.add_argument("--growth", action="store_true",
                        help="print after each run how many windows it added and how many the runs so far drew")
    parser.add_argument("--cells", metavar="DEF",
                        help="with --list, count in each window not drawn the cells other than fill, decap cells "
                             "and taps, from the layout's DEF")
    parser.add_argument("--lef", action="append",
                        help="a LEF that sizes the DEF's masters (default: the kit's cells and SRAMs)")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    if args.cells and not args.list:
        parser.error("--cells needs --list")
    lefs = args.lef
    if args.cells and not lefs:
        if "FLOW_HOME" not in os.environ:
            sys.exit("FLOW_HOME is not set, so give the LEF files with --lef")
        lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", name) for name in KIT_LEFS]

    after = read(args.layout)
    die = shapes(after, DIE_AREA)
    if die.is_empty():
        sys.exit(f"{args.layout}: no die area on {DIE_AREA[0]}/{DIE_AREA[1]}")
    die_box = die.bbox().to_dtype(after.dbu)
    grid = tiles(die_box.width(), die_box.height())
    print(f"{len(grid)} windows on a die of {die_box.width():.3f} x {die_box.height():.3f} um")

    if args.cells:
        cells, meets, inside, macro_count = window_cells(args.cells, lefs, grid, die_box)
        per_window = [len(names) for names in cells.values()]
        print(f"{args.cells}: {len(set().union(*cells.values()))} cells other than fill, decap cells and taps, "
              f"{macro_count} macros, median {statistics.median(per_window):g} cells a window")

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
            left = sorted(windows - every)
            for key in left:
                note = ""
                if args.cells:
                    macro = "inside a macro" if key in inside else "meets a macro" if key in meets else "no macro"
                    note = f": {len(cells[key])} cells, {macro}"
                print(f"not drawn ({name}): window {key} at {grid[key]}{note}")
            if args.cells and left:
                held = set().union(*(cells[key] for key in left))
                print(f"not drawn ({name}): {len(left)} windows, {len(meets & set(left))} meet a macro "
                      f"({len(inside & set(left))} inside one), {len(held)} cells, "
                      f"at most {max(len(cells[key]) for key in left)} in one")

    if args.all_drawn:
        left = sum(len(windows - every) for windows in interest.values())
        if not interest or left:
            sys.exit(f"FAIL {left} windows of interest not drawn" if interest else "FAIL no windows of interest")


if __name__ == "__main__":
    main()
