#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


class FlowError(Exception):
    pass


def env_paths(*names):
    paths = []
    for name in names:
        value = os.environ.get(name, "").split()
        if not value:
            raise FlowError(f"{name} is not set")
        paths += [Path(item).resolve() for item in value]
    for path in paths:
        if not path.is_file():
            raise FlowError(f"{path} does not exist")
    return paths


# TECHNOLOGY
# KLayout looks for the .lyt's LEF files beside the DEF and only warns when
# it misses them, which loses the vias. The copy names every LEF by its full
# path and reads nothing from the DEF's folder.
def runtime_technology(folder):
    source = env_paths("KLAYOUT_TECH_FILE")[0]
    tree = ElementTree.parse(source)
    lefdef = tree.getroot().find("reader-options/lefdef")
    if lefdef is None:
        raise FlowError(f"{source} has no LEF/DEF reader options")
    for old in lefdef.findall("lef-files"):
        lefdef.remove(old)
    for lef in env_paths("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"):
        ElementTree.SubElement(lefdef, "lef-files").text = str(lef)
    lefdef.find("read-lef-with-def").text = "false"
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / source.name
    tree.write(copy, encoding="utf-8", xml_declaration=True)
    return copy, lefdef


def layer_numbers(lefdef):
    text = lefdef.find("layer-map").text or ""
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def def_design(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if match:
                return match.group(1)
    raise FlowError(f"{def_path} names no DESIGN")


# MERGE
def merge(def_path, gds_path):
    import klayout.db as db

    technology_file, lefdef = runtime_technology(gds_path.parent / "gds_tech")
    numbers = layer_numbers(lefdef)
    via_prefix = lefdef.findtext("via-cellname-prefix") or "VIA_"
    technology = db.Technology()
    technology.load(str(technology_file))

    layout = db.Layout()
    layout.read(str(def_path), technology.load_layout_options)
    top_name = def_design(def_path)
    top = layout.cell(top_name)
    if top is None:
        raise FlowError(f"{def_path} gave no cell {top_name}")

    # Cells drawn in the kit's GDS files replace their LEF abstracts.
    drawn = set()
    for gds in env_paths("GDS_FILES"):
        library = db.Layout()
        library.read(str(gds))
        drawn |= {cell.name for cell in library.each_cell()}
    used = {layout.cell(index).name for index in top.called_cells()}
    vias = {name for name in used if name.startswith(via_prefix)}
    missing = sorted(used - drawn - vias)
    if missing:
        raise FlowError(f"no GDS for {len(missing)} cells: {' '.join(missing[:10])}")
    empty = sorted(name for name in vias if layout.cell(name).is_empty())
    if not vias or empty:
        raise FlowError(f"{len(vias)} via cells, {len(empty)} of them empty: the LEF vias were not read")
    # Both SRAM files hold the same bit cells, which are overwritten rather
    # than drawn twice.
    for name in used - vias:
        layout.cell(name).clear()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in env_paths("GDS_FILES"):
        layout.read(str(gds), options)

    # Pin shapes of the block's own ports are on datatype 16 alone, and the
    # checks read metal on datatype 20, so a wire that ends on a pin would
    # stop short of it. They are copied to the drawing layer.
    copied = 0
    for name, (layer, datatype) in numbers.items():
        if not name.endswith(".pin"):
            continue
        drawing = numbers.get(name[:-len(".pin")] + ".drawing")
        if drawing is None or drawing[0] != layer:
            continue
        source = layout.find_layer(layer, datatype)
        if source is None:
            continue
        target = layout.layer(*drawing)
        for shape in top.shapes(source).each():
            top.shapes(target).insert(shape)
            copied += 1

    # Only the top cell's tree is written, so cells that the DEF never
    # placed stay out of the GDS.
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(top_name).copy_tree(top)
    output.write(str(gds_path))
    print(f"{gds_path}: {len(used - vias)} cells, {len(vias)} vias, {copied} pin shapes copied to drawing")


# PICTURE
# The router's database cannot be read by the viewer, so it reads the DEF.
# The supply straps are left out, since they would cover the signal wires.
PICTURE_SCRIPT = """\
foreach lef {%(lefs)s} {
  read_lef $lef
}
read_def %(def_path)s
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set box [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \\
  -width %(width)s %(png_path)s
"""


def picture(def_path, png_path):
    lefs = " ".join(str(path) for path in env_paths("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"))
    logs = png_path.parent / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    script = logs / f"{png_path.stem}_picture.tcl"
    script.write_text(PICTURE_SCRIPT % {"lefs": lefs, "def_path": def_path.resolve(),
                                        "width": os.environ.get("PICTURE_WIDTH", "800"),
                                        "png_path": png_path.resolve()})
    png_path.unlink(missing_ok=True)
    command = [os.environ.get("OPENROAD", "openroad"), "-gui", "-exit", "-no_init", "-no_splash",
               "-threads", os.environ.get("NUM_CORES", "1"),
               "-log", str(logs / f"{png_path.stem}_picture.log"), str(script)]
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    result = subprocess.run(command, env=environment, timeout=1800)
    if result.returncode or not png_path.is_file():
        raise FlowError(f"the viewer drew no {png_path} (exit {result.returncode})")
    print(f"{png_path}: drawn")


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS, or draw it.")
    parser.add_argument("action", choices=["merge", "picture"])
    parser.add_argument("def_path", type=Path)
    parser.add_argument("output", type=Path)
    options = parser.parse_args()
    try:
        if not options.def_path.is_file():
            raise FlowError(f"{options.def_path} does not exist")
        if options.action == "merge":
            merge(options.def_path, options.output)
        else:
            picture(options.def_path, options.output)
    except (FlowError, OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        options.output.unlink(missing_ok=True)
        print(f"gds.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
