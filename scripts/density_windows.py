#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys
import time

TILE = 70.0  # um, the window step
SPAN = 10  # tiles along a window side
OUTLINE = (235, 4)

# METAL LAYERS
# Metal is the drawing (20) and pin (16) datatypes of a layer and its fill
# layer (datatype 28), as named in the kit's layer map and density deck.
# Labels (5), blockages (10) and via cuts (44) are not metal.
DRAWING = 20
PIN = 16
FILL = 28
LAYERS = [
    # name, layer, fill layer, minimum, maximum
    ("li1", 67, 56, 0.35, 0.60),
    ("met1", 68, 36, 0.35, 0.60),
    ("met2", 69, 41, 0.35, 0.60),
    ("met3", 70, 34, 0.35, 0.60),
    ("met4", 71, 51, 0.35, 0.60),
    ("met5", 72, 59, 0.45, 0.76),
]


class Stop(Exception):
    pass


class TileAreas:
    def __init__(self, columns, rows):
        self.area = [[0] * rows for _ in range(columns)]

    def put(self, column, row, value):
        self.area[column][row] = value


def receiver(areas):
    import klayout.db as db

    class Receiver(db.TileOutputReceiver):
        def put(self, column, row, tile, value, dbu, clip):
            areas.put(column, row, value)

    return Receiver()


# WINDOW SUMS
def prefix_sums(area):
    columns, rows = len(area), len(area[0])
    sums = [[0] * (rows + 1) for _ in range(columns + 1)]
    for column in range(columns):
        for row in range(rows):
            sums[column + 1][row + 1] = (area[column][row] + sums[column][row + 1]
                                         + sums[column + 1][row] - sums[column][row])
    return sums


def window_sum(sums, column, row):
    right, top = column + SPAN, row + SPAN
    return sums[right][top] - sums[column][top] - sums[right][row] + sums[column][row]


# MEASUREMENT
def measure(args):
    path = pathlib.Path(args.gds)
    if not path.is_file():
        raise Stop("%s is missing" % path)
    try:
        import klayout.db as db
    except ImportError as error:
        raise Stop("the klayout module can't be loaded: %s" % error)

    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Stop("%s can't be read: %s" % (path, error))
    top = layout.cell(args.top)
    if top is None:
        names = " ".join(cell.name for cell in layout.top_cells())
        raise Stop("%s has no cell %s (top cells: %s)" % (path, args.top, names or "none"))

    # Take the outline from the top cell's own shapes only, because every
    # SRAM macro carries a boundary of its own on 235/4.
    outline_layer = layout.find_layer(*OUTLINE)
    outline = db.Region()
    if outline_layer is not None:
        outline = db.Region(top.shapes(outline_layer))
    if outline.is_empty():
        raise Stop("%s has no outline on %d/%d" % (args.top, *OUTLINE))
    outline.merge()

    dbu = layout.dbu
    tile = int(round(TILE / dbu))
    box = outline.bbox()
    columns = -(-box.width() // tile)
    rows = -(-box.height() // tile)

    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    processor.tile_size(TILE, TILE)
    processor.tiles(columns, rows)
    processor.tile_origin(box.left * dbu, box.bottom * dbu)

    inside = TileAreas(columns, rows)
    processor.input("outline", outline)
    processor.output("inside", receiver(inside))
    processor.queue("_output(inside, (outline & _tile).area)")

    metal = {}
    for name, number, fill, minimum, maximum in LAYERS:
        found = [layout.find_layer(number, DRAWING), layout.find_layer(number, PIN), layout.find_layer(fill, FILL)]
        found = [index for index in found if index is not None]
        if not found or db.RecursiveShapeIterator(layout, top, found).at_end():
            raise Stop("%s has no shapes on %s" % (args.top, name))
        metal[name] = TileAreas(columns, rows)
        processor.input(name, db.RecursiveShapeIterator(layout, top, found))
        processor.output(name + "_area", receiver(metal[name]))
        processor.queue("_output(%s_area, (%s & _tile).area)" % (name, name))

    processor.execute("metal density by tile")

    # A window wholly inside the outline has the same density in the chip
    # whatever lies around the block, while one that crosses the outline
    # depends on the chip's neighbours and fill, so only the former count.
    tile_area = tile * tile
    window_area = SPAN * SPAN * tile_area
    inside_sums = prefix_sums(inside.area)
    windows = []
    for column in range(columns - SPAN + 1):
        for row in range(rows - SPAN + 1):
            if window_sum(inside_sums, column, row) == window_area:
                windows.append((column, row))
    if not windows:
        raise Stop("no 700 x 700 um window fits inside the outline of %s" % args.top)

    covered = set()
    for column, row in windows:
        covered.update((column + x, row + y) for x in range(SPAN) for y in range(SPAN))

    results = []
    for name, number, fill, minimum, maximum in LAYERS:
        sums = prefix_sums(metal[name].area)
        density = [(window_sum(sums, column, row) / window_area, column, row) for column, row in windows]
        results.append({
            "name": name,
            "minimum": minimum,
            "maximum": maximum,
            "lowest": min(density),
            "highest": max(density),
            "mean": sum(value for value, column, row in density) / len(density),
            "above": sum(1 for value, column, row in density if value > maximum),
            "below": sum(1 for value, column, row in density if value < minimum),
        })

    counted = {(number, datatype) for name, number, fill, minimum, maximum in LAYERS
               for datatype in (DRAWING, PIN)}
    counted |= {(fill, FILL) for name, number, fill, minimum, maximum in LAYERS}
    metal_numbers = {number for name, number, fill, minimum, maximum in LAYERS}
    skipped = sorted((info.layer, info.datatype) for info in layout.layer_infos()
                     if info.layer in metal_numbers and (info.layer, info.datatype) not in counted)

    return {
        "dbu": dbu,
        "origin": (box.left * dbu, box.bottom * dbu),
        "outline_area": outline.area() * dbu * dbu,
        "covered_area": len(covered) * tile_area * dbu * dbu,
        "windows": len(windows),
        "layers": results,
        "skipped": skipped,
    }


# REPORT
def corner(measured, column, row):
    x0, y0 = measured["origin"]
    return "(%.1f, %.1f)" % (x0 + column * TILE, y0 + row * TILE)


def percent(value):
    return "%.2f" % (100.0 * value)


def report(args, measured, problem):
    side = TILE * SPAN
    lines = ["metal density of %s (top cell %s) in %g x %g um windows" % (args.gds, args.top, side, side), ""]

    if measured:
        total = measured["windows"]
        lines.append("Windows are %g x %g um, stepped by %g um from the lower-left corner %s of the outline's"
                     % (side, side, TILE, corner(measured, 0, 0)))
        lines.append("bounding box. Only windows wholly inside the outline (%d/%d) are taken, and each density is"
                     % OUTLINE)
        lines.append("the metal area over the window's full %g um2. The windows cover %.1f%% of the outline's %.0f um2."
                     % (side * side, 100.0 * measured["covered_area"] / measured["outline_area"],
                        measured["outline_area"]))
        lines.append("Metal is datatypes %d (drawing) and %d (pin) and the fill layer's datatype %d."
                     % (DRAWING, PIN, FILL))
        if measured["skipped"]:
            lines.append("Not counted: " + " ".join("%d/%d" % pair for pair in measured["skipped"]))
        lines.append("")

        lines.append("%-5s %7s %8s %-18s %8s %-18s %7s %7s %6s %11s"
                     % ("layer", "windows", "lowest%", "at (um)", "highest%", "at (um)", "mean%", "max%",
                        "above", "below min"))
        for layer in measured["layers"]:
            low, low_column, low_row = layer["lowest"]
            high, high_column, high_row = layer["highest"]
            lines.append("%-5s %7d %8s %-18s %8s %-18s %7s %7s %6d %11s"
                         % (layer["name"], total, percent(low), corner(measured, low_column, low_row),
                            percent(high), corner(measured, high_column, high_row), percent(layer["mean"]),
                            percent(layer["maximum"]), layer["above"], "%d of %d" % (layer["below"], total)))
        lines.append("")

        lines.append("The minimum is measured and not enforced, because the block carries no fill. The chip's fill must")
        lines.append("bring every window up to it.")
        for layer in measured["layers"]:
            low, low_column, low_row = layer["lowest"]
            lines.append("%s: %d of %d windows below the minimum of %s%%, lowest %s%% at %s, left to the chip's fill"
                         % (layer["name"], layer["below"], total, percent(layer["minimum"]).rstrip("0").rstrip("."),
                            percent(low), corner(measured, low_column, low_row)))
        lines.append("")

        for layer in measured["layers"]:
            if layer["above"]:
                high, high_column, high_row = layer["highest"]
                lines.append("FAIL %s: %d of %d windows above the maximum of %s%%, highest %s%% at %s"
                             % (layer["name"], layer["above"], total,
                                percent(layer["maximum"]).rstrip("0").rstrip("."), percent(high),
                                corner(measured, high_column, high_row)))

    if problem:
        lines.append("FAIL measurement: %s" % problem)

    failed = bool(problem) or not measured or any(layer["above"] for layer in measured["layers"])
    lines.append("RESULT %s" % ("FAIL" if failed else "PASS"))
    return "\n".join(lines) + "\n", failed


def check(args):
    start = time.time()
    measured, problem = None, None
    try:
        measured = measure(args)
    except Stop as error:
        problem = str(error)
    except Exception as error:
        problem = "the measurement stopped: %s: %s" % (type(error).__name__, error)

    text, failed = report(args, measured, problem)
    print(text, end="")
    print("density windows: %.1f s on %s" % (time.time() - start, args.gds))
    try:
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text(text)
    except OSError as error:
        print("density windows: the report %s can't be written: %s" % (args.out, error))
        failed = True
    sys.exit(1 if failed else 0)


# BAD INPUT
# Every layer gets sparse stripes so that only met2's dense square can fail.
def dense(args):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)
    um = 1000
    top.shapes(layout.layer(*OUTLINE)).insert(db.Box(0, 0, 1000 * um, 1000 * um))

    for name, number, fill, minimum, maximum in LAYERS:
        shapes = top.shapes(layout.layer(number, DRAWING))
        if name == "met2":
            for x in range(50 * um, 950 * um, 5 * um):
                shapes.insert(db.Box(x, 50 * um, x + 4 * um, 950 * um))
        else:
            for x in range(0, 1000 * um, 10 * um):
                shapes.insert(db.Box(x, 0, x + 1 * um, 1000 * um))

    layout.write(args.out)
    print("density windows: %s holds met2 at 80%% over a 900 um square, other layers at 10%%" % args.out)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("check", help="metal density in 700 x 700 um windows against the maximum")
    command.add_argument("gds")
    command.add_argument("--top", required=True)
    command.add_argument("--threads", type=int, default=4)
    command.add_argument("--out", required=True)
    command.set_defaults(run=check)

    command = commands.add_parser("dense", help="a GDS whose met2 exceeds the maximum, the check's bad input")
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=dense)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
