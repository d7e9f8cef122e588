#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["li1", "m1", "m2", "m3", "m4", "m5"]


def plate(args):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)
    box = db.Box(0, 0, 100000, 100000)
    top.shapes(layout.layer(235, 4)).insert(box)
    top.shapes(layout.layer(68, 20)).insert(box)
    layout.write(args.out)
    print("density: %s holds one met1 plate over its boundary" % args.out)


def verdict(args):
    log = pathlib.Path(args.log).read_text(errors="replace")
    clear = {}
    for layer, value in re.findall(r"^(\w+)_ca_density is (\S+)$", log, re.M):
        clear[layer] = float(value)
    missing = [layer for layer in LAYERS if layer not in clear]

    try:
        root = ElementTree.parse(args.markers).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit("density: the marker database %s can't be read: %s" % (args.markers, error))
    items = root.find("items")
    if items is None:
        sys.exit("density: the marker database %s has no item list" % args.markers)
    rules = [item.findtext("category", "").strip("'") for item in items.findall("item")]

    lines = ["density of %s over its boundary, by the kit's density deck" % args.name, ""]
    lines.append("%-6s %8s" % ("layer", "density"))
    for layer in LAYERS:
        if layer in clear:
            lines.append("%-6s %8.4f" % (layer, 1.0 - clear[layer]))
        else:
            lines.append("%-6s %8s" % (layer, "not read"))
    lines.append("")
    lines.append(" ".join(["markers: %d" % len(rules)] + sorted(set(rules))))
    failed = bool(missing or rules)
    lines.append("RESULT %s" % ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    if missing:
        print("density: the deck's log gives no density for %s" % " ".join(missing))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("plate", help="a GDS whose met1 covers its boundary, the check's bad input")
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=plate)

    command = commands.add_parser("verdict", help="fails unless every density was read and no marker written")
    command.add_argument("log")
    command.add_argument("markers")
    command.add_argument("--name", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=verdict)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
