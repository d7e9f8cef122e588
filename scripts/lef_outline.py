#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class OutlineError(Exception):
    pass


# RECTANGLES
# Coordinates are whole database units, so that cuts and comparisons are exact.

def overlap(a, b):
    return max(a[0], b[0]) < min(a[2], b[2]) and max(a[1], b[1]) < min(a[3], b[3])


def intersect(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def subtract(a, b):
    if not overlap(a, b):
        return [a]
    x0, y0, x1, y1 = a
    pieces = []
    if b[1] > y0:
        pieces.append((x0, y0, x1, b[1]))
    if b[3] < y1:
        pieces.append((x0, b[3], x1, y1))
    low, high = max(y0, b[1]), min(y1, b[3])
    if b[0] > x0:
        pieces.append((x0, low, b[0], high))
    if b[2] < x1:
        pieces.append((b[2], low, x1, high))
    return pieces


def subtract_all(boxes, cutters):
    for cutter in cutters:
        boxes = [piece for box in boxes for piece in subtract(box, cutter)]
    return boxes


def clip(boxes, outline):
    return [piece for box in boxes for part in outline if (piece := intersect(box, part))]


# OUTLINE
# The die polygon of the DEF is cut into horizontal slabs, and slabs on top of
# each other with the same spans are joined. An L gives two rectangles.

def read_die(def_path):
    units = None
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.lstrip().startswith("COMPONENTS"):
                raise OutlineError(f"{def_path} has no DIEAREA before its components")
        else:
            raise OutlineError(f"{def_path} has no DIEAREA")
    if units is None:
        raise OutlineError(f"{def_path} has no UNITS DISTANCE MICRONS ahead of DIEAREA")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, points


def outline_boxes(points):
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb:
            edges.append((xa, min(ya, yb), max(ya, yb)))
        elif ya != yb:
            raise OutlineError(f"die edge ({xa}, {ya}) to ({xb}, {yb}) is not rectilinear")
    levels = sorted({y for _, y in points})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        crossings = sorted(x for x, bottom, top in edges if bottom <= low and top >= high)
        if len(crossings) % 2:
            raise OutlineError(f"die outline is not closed between y {low} and {high}")
        slabs.append((low, high, list(zip(crossings[0::2], crossings[1::2]))))
    boxes = []
    while slabs:
        low, high, spans = slabs.pop(0)
        while slabs and slabs[0][2] == spans and slabs[0][0] == high:
            high = slabs.pop(0)[1]
        boxes.extend((x0, low, x1, high) for x0, x1 in spans)
    return boxes


# LEF

def read_abstract(lef_path):
    lines = Path(lef_path).read_text().splitlines()
    units = None
    macros = []
    size = None
    pins = {}
    obstructions = {}
    obstruction_span = None
    pin = None
    layer = None
    section = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
            units = int(words[2])
        elif keyword == "MACRO":
            macros.append(words[1])
        elif keyword == "SIZE" and section is None:
            size = (to_units(words[1], units, lef_path, number), to_units(words[3], units, lef_path, number))
        elif keyword == "PIN" and section is None:
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
            section = "pin"
        elif section == "pin" and keyword == "USE":
            pins[pin]["use"] = words[1]
        elif section == "pin" and keyword == "END" and words[1:2] == [pin]:
            section = None
        elif section == "pin" and keyword == "LAYER":
            layer = words[1]
        elif section == "pin" and keyword in ("RECT", "POLYGON", "VIA"):
            if keyword != "RECT":
                raise OutlineError(f"{lef_path}:{number + 1}: pin {pin} has a {keyword}, only RECT is read")
            pins[pin]["shapes"].append((layer, rectangle(words, units, lef_path, number)))
        elif keyword == "OBS" and section is None:
            section = "obs"
            start = number
        elif section == "obs" and keyword == "END":
            section = None
            obstruction_span = (start, number)
        elif section == "obs" and keyword == "LAYER":
            if words[2:] != [";"]:
                raise OutlineError(f"{lef_path}:{number + 1}: obstruction layer with options: {line.strip()}")
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif section == "obs" and keyword == "RECT":
            obstructions[layer].append(rectangle(words, units, lef_path, number))
        elif section == "obs":
            raise OutlineError(f"{lef_path}:{number + 1}: obstruction statement not read: {line.strip()}")
    if len(macros) != 1:
        raise OutlineError(f"{lef_path} holds {len(macros)} macros, not one")
    if size is None or obstruction_span is None:
        raise OutlineError(f"{lef_path} has no SIZE or no OBS section")
    return {"lines": lines, "units": units, "macro": macros[0], "size": size, "pins": pins,
            "obstructions": obstructions, "span": obstruction_span}


def to_units(word, units, path, number):
    if units is None:
        raise OutlineError(f"{path}:{number + 1}: coordinates ahead of UNITS DATABASE MICRONS")
    return round(float(word) * units)


def rectangle(words, units, path, number):
    if len(words) != 6 or words[5] != ";":
        raise OutlineError(f"{path}:{number + 1}: RECT not read: {' '.join(words)}")
    return tuple(to_units(word, units, path, number) for word in words[1:5])


def microns(value, units):
    digits = len(str(units)) - 1
    text = f"{value / units:.{digits}f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def obstruction_lines(layers, units):
    lines = ["  OBS"]
    for layer, boxes in layers:
        if not boxes:
            continue
        lines.append(f"    LAYER {layer} ;")
        for box in boxes:
            lines.append("     RECT  " + " ".join(microns(value, units) for value in box) + " ;")
    lines.append("  END")
    return lines


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Cut a block's LEF abstract to its die polygon, so that no shape lies outside it.")
    parser.add_argument("lef", help="abstract written by the router")
    parser.add_argument("def_file", metavar="def", help="DEF of the same layout, for the die polygon")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="layers whose obstructions are kept")
    parser.add_argument("--open-pins", nargs="+", default=[], metavar="LAYER",
                        help="layers whose obstructions leave every pin shape free")
    args = parser.parse_args()

    try:
        abstract = read_abstract(args.lef)
        units = abstract["units"]
        def_units, points = read_die(args.def_file)
        if def_units != units:
            points = [(round(x * units / def_units), round(y * units / def_units)) for x, y in points]
        outline = outline_boxes(points)

        width = max(x for x, _ in points) - min(x for x, _ in points)
        height = max(y for _, y in points) - min(y for _, y in points)
        if abstract["size"] != (width, height):
            raise OutlineError(f"LEF SIZE {abstract['size']} differs from the die {width} x {height} of {args.def_file}")

        # Pins
        outside = []
        pin_boxes = {}
        for name, pin in abstract["pins"].items():
            if not pin["shapes"]:
                raise OutlineError(f"pin {name} has no shape")
            for layer, box in pin["shapes"]:
                pin_boxes.setdefault(layer, []).append(box)
                if subtract_all([box], outline):
                    outside.append(f"{name} on {layer}")
        if outside:
            raise OutlineError(f"{len(outside)} pin shapes lie outside the die outline: {', '.join(outside[:10])}")

        # Obstructions
        unknown = [layer for layer in args.open_pins if layer not in args.layers]
        if unknown:
            raise OutlineError(f"--open-pins names layers that are not kept: {' '.join(unknown)}")
        if "OVERLAP" in abstract["obstructions"]:
            print(f"{args.lef}: its OVERLAP obstruction is dropped, the kit's technology LEF has no such layer")
        kept = []
        report = []
        for layer, boxes in abstract["obstructions"].items():
            if layer == "OVERLAP":
                continue
            if layer not in args.layers:
                report.append(f"  {layer:<7} {len(boxes):7d} rectangles dropped")
                continue
            clipped = clip(boxes, outline)
            if layer in args.open_pins:
                clipped = subtract_all(clipped, pin_boxes.get(layer, []))
            kept.append((layer, clipped))
            report.append(f"  {layer:<7} {len(boxes):7d} rectangles, {len(clipped):7d} inside the outline"
                          + (" and off the pins" if layer in args.open_pins else ""))
        missing = [layer for layer in args.layers if layer not in abstract["obstructions"]]
        if missing:
            raise OutlineError(f"{args.lef} has no obstruction on {' '.join(missing)}")
    except (OutlineError, OSError, ValueError, IndexError) as error:
        print(f"lef_outline: {error}", file=sys.stderr)
        return 1

    start, end = abstract["span"]
    lines = abstract["lines"]
    bounding = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
    free = subtract_all([bounding], outline)
    notes = [f"# Obstructions cut to the die polygon by scripts/lef_outline.py from {args.def_file}"]
    notes += ["# Outside the die, free of every shape: " + " ".join(microns(value, units) for value in box) for box in free]
    text = notes + lines[:start] + obstruction_lines(kept, units) + lines[end + 1:]
    Path(args.out).write_text("\n".join(text) + "\n")

    print(f"{args.out}: MACRO {abstract['macro']} SIZE {microns(width, units)} BY {microns(height, units)}")
    for box in outline:
        print("  die     RECT " + " ".join(microns(value, units) for value in box))
    for box in free:
        print("  free    RECT " + " ".join(microns(value, units) for value in box))
    counts = {}
    for name, pin in abstract["pins"].items():
        for layer in {layer for layer, _ in pin["shapes"]}:
            counts.setdefault((layer, pin["use"]), []).append(name)
    for (layer, use), names in sorted(counts.items()):
        print(f"  pins on {layer:<5} {use:<7} {len(names)}")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
