#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
import tempfile
import textwrap
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Order along each notch edge, by increasing coordinate, with buses from bit 0 up.
REQUEST = ["lkq_valid", "lkq_ready"] + [f"lkq_tag[{i}]" for i in range(5)] + [f"lkq_key[{i}]" for i in range(64)]
RESPONSE = ["lkr_valid"] + [f"lkr_tag[{i}]" for i in range(5)] + [f"lkr_result[{i}]" for i in range(32)]

BEGIN = ".. pin order begin"
END = ".. pin order end"


class CheckError(Exception):
    pass


# DEF

def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA(.*?);", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and pins):
        raise CheckError(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    outline = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]

    shapes = {}
    for statement in pins.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+(\([^)]*\))\s*(\([^)]*\))", statement)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not (layer and placed):
            shapes[name] = None
            continue
        if placed.group(3) != "N":
            raise CheckError(f"pin {name} has orientation {placed.group(3)}, which this check does not turn")
        (x1, y1), (x2, y2) = [(int(a), int(b)) for a, b in POINT.findall(layer.group(2) + layer.group(3))]
        x, y = int(placed.group(1)), int(placed.group(2))
        shapes[name] = {"layer": layer.group(1), "box": (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))}
    return scale, outline, shapes


def notch_edges(outline):
    """The two edges that meet at the one inner corner of an L outline."""
    if len(outline) == 2:
        raise CheckError("DIEAREA is a rectangle, so there is no notch")
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    inner = [i for i, (x, y) in enumerate(outline) if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(outline) != 6 or len(inner) != 1:
        raise CheckError(f"DIEAREA has {len(outline)} corners and {len(inner)} inner ones, not an L")
    corner = outline[inner[0]]
    neighbours = [outline[inner[0] - 1], outline[(inner[0] + 1) % 6]]
    vertical = [p for p in neighbours if p[0] == corner[0]]
    horizontal = [p for p in neighbours if p[1] == corner[1]]
    if len(vertical) != 1 or len(horizontal) != 1:
        raise CheckError("the edges at the inner corner of DIEAREA are not one vertical and one horizontal")
    return corner, vertical[0], horizontal[0]


# CHECK

def check(def_path):
    scale, outline, shapes = read_def(def_path)
    corner, vertical_end, horizontal_end = notch_edges(outline)
    edges = [
        ("x", corner[0], sorted((corner[1], vertical_end[1])), REQUEST, "south to north"),
        ("y", corner[1], sorted((corner[0], horizontal_end[0])), RESPONSE, "west to east"),
    ]

    def um(value):
        return f"{value / scale:.3f}"

    lines = [f"notch corner ({um(corner[0])}, {um(corner[1])})"]
    failures = []
    rows = []
    for axis, level, (low, high), order, direction in edges:
        across, along = (0, 1) if axis == "x" else (1, 0)
        other = "y" if axis == "x" else "x"
        found = []
        for name, shape in shapes.items():
            if shape is None:
                continue
            box = shape["box"]
            center = (box[along] + box[along + 2]) / 2
            if box[across] <= level <= box[across + 2] and low <= center <= high:
                found.append((center, name, shape["layer"]))
        found.sort()
        lines.append(f"edge {axis} = {um(level)}, {other} {um(low)} to {um(high)}, {direction}:")
        for center, name, layer in found:
            lines.append(f"  {name:<16} {other} = {um(center)}  {layer}")
            rows.append((name, f"{axis} = {um(level)}", f"{other} = {um(center)}"))

        names = [name for _, name, _ in found]
        for name in order:
            if name not in shapes:
                failures.append(f"{name} is missing from the DEF")
            elif shapes[name] is None:
                failures.append(f"{name} is not placed")
            elif name not in names:
                box = shapes[name]["box"]
                failures.append(f"{name} at ({um((box[0] + box[2]) / 2)}, {um((box[1] + box[3]) / 2)}) "
                                f"is off the notch edge {axis} = {um(level)}")
        for name in names:
            if name not in order:
                failures.append(f"{name} is on the notch edge {axis} = {um(level)}, which is not its place")
        placed = [name for name in names if name in order]
        wanted = [name for name in order if name in placed]
        for position, (got, want) in enumerate(zip(placed, wanted), 1):
            if got != want:
                failures.append(f"order on the edge {axis} = {um(level)}: {got} stands at place {position}, "
                                f"where {want} belongs")
                break
        for (first, name, _), (second, next_name, _) in zip(found, found[1:]):
            if first == second:
                failures.append(f"{name} and {next_name} share {other} = {um(first)}")
    return lines, failures, rows


# DOCUMENT

def table(rows, def_path, run):
    width = [max(len(row[i]) for row in rows + [("Pin", "Edge", "Coordinate (um)")]) for i in range(3)]
    rule = "  ".join("=" * w for w in width)
    sentence = f"The table below is generated by ``scripts/pin_order.py`` from ``{def_path}`` of run {run}."
    lines = [BEGIN, ""] + textwrap.wrap(sentence, 78) + ["",
             rule, "  ".join(h.ljust(w) for h, w in zip(("Pin", "Edge", "Coordinate (um)"), width)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, width)).rstrip() for row in rows]
    lines += [rule, "", END]
    return lines


def rewrite(rst_path, block):
    lines = Path(rst_path).read_text().splitlines()
    starts = [i for i, line in enumerate(lines) if line.strip() == BEGIN]
    ends = [i for i, line in enumerate(lines) if line.strip() == END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise CheckError(f"{rst_path} needs exactly one '{BEGIN}' line followed by one '{END}' line")
    new = lines[:starts[0]] + block + lines[ends[0] + 1:]
    Path(rst_path).write_text("\n".join(new) + "\n")


# MUTATIONS
# A mutation is a regular expression applied once to the DEF text, with its
# replacement and a phrase that the check must then report.

def run_mutations(def_path, mutations_path, work):
    _, baseline, _ = check(def_path)
    if baseline:
        print(f"FAIL  the unchanged DEF fails already: {baseline[0]}")
        return False
    text = Path(def_path).read_text()
    passed = failed = 0
    Path(work).mkdir(parents=True, exist_ok=True)
    folder = Path(tempfile.mkdtemp(prefix="pin_order_", dir=work))
    try:
        for number, line in enumerate(Path(mutations_path).read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                raise CheckError(f"{mutations_path}:{number}: needs four fields parted by tabs")
            name, pattern, replacement, expected = fields
            mutated, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
            target = folder / f"{name}.def"
            target.write_text(mutated)
            try:
                failures = check(target)[1] if count else []
            except CheckError as error:
                failures = [str(error)]
            hits = [failure for failure in failures if expected in failure]
            if hits:
                passed += 1
                print(f"ok    {name}: {hits[0]}")
            else:
                failed += 1
                reason = "pattern matches nothing" if not count else f"no failure with '{expected}'"
                print(f"FAIL  {name}: {reason}")
    finally:
        shutil.rmtree(folder)
    print(f"{passed} passed, {failed} failed")
    return failed == 0 and passed > 0


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Order of the lookup pins on the two notch edges of a DEF.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--rst", help="rewrite the pin order section of this reStructuredText file")
    parser.add_argument("--run", help="name of the run that made the DEF, for the sentence above the table")
    parser.add_argument("--report", help="file for a copy of the result")
    parser.add_argument("--mutations", help="mutations of the DEF, each of which must fail the check")
    parser.add_argument("--work", default="build/checks", help="folder for the mutated copies")
    options = parser.parse_args()

    try:
        if options.mutations:
            return 0 if run_mutations(options.def_file, options.mutations, options.work) else 1
        lines, failures, rows = check(options.def_file)
    except CheckError as error:
        lines, failures, rows = [], [f"cannot check {options.def_file}: {error}"], []
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("PIN ORDER FAIL" if failures else "PIN ORDER PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        Path(options.report).write_text(text)
    if failures:
        return 1
    if options.rst:
        if not options.run:
            print("pin order: --rst needs --run, the name of the run that made the DEF")
            return 1
        try:
            rewrite(options.rst, table(rows, options.def_file, options.run))
        except (CheckError, OSError) as error:
            print(f"pin order: cannot rewrite {options.rst}: {error}")
            return 1
        print(f"pin order: table of {len(rows)} pins written to {options.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
