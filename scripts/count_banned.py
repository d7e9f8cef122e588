#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cell_list import (  # noqa: E402
    KIT, LibertyError, drive_strength, kit_lef, kit_liberty, read_liberty, read_text, yield_rules,
)


class NetlistError(Exception):
    pass


# VERILOG NETLIST

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+(?:\.\d+)?)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<string>\"(?:[^\"\\]|\\.)*\")"
    r"|(?P<directive>`[A-Za-z_]+[^\n]*)"
    r"|(?P<punct>[()\[\]{}#;,.:=+\-*/~&|^!?<>@'])",
    re.S,
)

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1", "wand", "wor",
    "supply0", "supply1", "parameter", "localparam", "defparam", "genvar", "integer", "assign", "specify",
}
BEHAVIOUR = {"always", "always_ff", "always_comb", "always_latch", "initial", "generate", "function", "task", "if", "for"}


class Items(list):
    """Tokens of one file, which know their line numbers for messages."""

    def __init__(self, text, path):
        super().__init__()
        self.text = text
        self.path = path
        position = 0
        while position < len(text):
            match = VERILOG_TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"{self.where(position)}: cannot read {text[position:position + 20]!r}")
            kind = match.lastgroup
            if kind not in ("space", "comment", "directive"):
                word = match.group()
                self.append((kind, word[1:] if kind == "escaped" else word, match.start()))
            position = match.end()

    def where(self, position):
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def at(self, index):
        if index >= len(self):
            raise NetlistError(f"{self.path}: file ends inside a statement")
        return self[index]

    def fail(self, index, message):
        position = self[min(index, len(self) - 1)][2] if self else 0
        raise NetlistError(f"{self.where(position)}: {message}")


def skip_balanced(items, index, opening, closing):
    depth = 0
    start = index
    while index < len(items):
        kind, word, _ = items[index]
        if kind == "punct" and word == opening:
            depth += 1
        elif kind == "punct" and word == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    items.fail(start, f"unbalanced {opening}{closing}")


def skip_statement(items, index):
    start = index
    while index < len(items):
        if items[index][:2] == ("punct", ";"):
            return index + 1
        if items[index][:2] == ("name", "endmodule"):
            break
        index += 1
    items.fail(start, "statement without a semicolon")


def read_verilog(path):
    """Leaf cell counts of a structural netlist."""
    items = Items(read_text(path), path)
    modules = {}
    index = 0
    while index < len(items):
        kind, word, _ = items[index]
        if (kind, word) != ("name", "module"):
            items.fail(index, f"expected a module, found {word!r}")
        name = items.at(index + 1)[1]
        index = skip_statement(items, index + 2)
        cells = Counter()
        while True:
            kind, word, _ = items.at(index)
            if (kind, word) == ("name", "endmodule"):
                index += 1
                break
            if kind == "name" and word in DECLARATIONS:
                index = skip_statement(items, index)
                continue
            if kind == "name" and word in BEHAVIOUR:
                items.fail(index, f"'{word}' in module {name}: behavioural code, not a gate netlist")
            if kind not in ("name", "escaped"):
                items.fail(index, f"cannot read {word!r} in module {name}")
            cell = word
            index += 1
            if items.at(index)[:2] == ("punct", "#"):
                index = skip_balanced(items, index + 1, "(", ")")
            while True:
                if items.at(index)[0] not in ("name", "escaped"):
                    items.fail(index, f"instance of {cell} without a name")
                index += 1
                if items.at(index)[:2] == ("punct", "["):
                    index = skip_balanced(items, index, "[", "]")
                if items.at(index)[:2] != ("punct", "("):
                    items.fail(index, f"instance of {cell} without connections")
                index = skip_balanced(items, index, "(", ")")
                cells[cell] += 1
                if items.at(index)[:2] == ("punct", ","):
                    index += 1
                    continue
                if items.at(index)[:2] != ("punct", ";"):
                    items.fail(index, f"expected ';' after an instance of {cell}")
                index += 1
                break
        if name in modules:
            raise NetlistError(f"{path}: module {name} is defined twice")
        modules[name] = cells
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return flatten(modules, path)


def flatten(modules, path):
    """Leaf cell counts of the top modules, each level counted as often as it is placed."""
    placed = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in placed]
    if not tops:
        raise NetlistError(f"{path}: no top module (every module is placed by another)")
    memo = {}

    def leaves(name, trail):
        if name in trail:
            raise NetlistError(f"{path}: module {name} contains itself")
        if name not in memo:
            total = Counter()
            for cell, count in modules[name].items():
                if cell in modules:
                    for leaf, inner in leaves(cell, trail | {name}).items():
                        total[leaf] += inner * count
                else:
                    total[cell] += count
            memo[name] = total
        return memo[name]

    total = Counter()
    for top in tops:
        total.update(leaves(top, frozenset()))
    return total


# DEF

def read_def(path):
    text = read_text(path)
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise NetlistError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    cells = Counter()
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"{path}: cannot read component {' '.join(words[:4])!r}")
        cells[words[2]] += 1
    if sum(cells.values()) != declared:
        raise NetlistError(f"{path}: COMPONENTS declares {declared} but lists {sum(cells.values())}")
    return cells


# JUDGEMENT

def physical_cells():
    text = read_text(kit_lef())
    return set(re.findall(r"^MACRO\s+(\S+)", text, re.M))


def judge(cells, library, physical, macros):
    banned = Counter()
    unknown = Counter()
    for cell, count in cells.items():
        if cell in library.cells:
            if yield_rules(library.cells[cell]):
                banned[cell] += count
        elif cell in physical:
            if (drive_strength(cell) or 1) < 1:
                banned[cell] += count
        elif cell not in macros:
            unknown[cell] += count
    return banned, unknown


def main():
    parser = argparse.ArgumentParser(
        description="Count instances of cells outside the yield-approved list in netlists and DEF files.")
    parser.add_argument("files", nargs="+", help="Verilog netlists (.v) and DEF files (.def), plain or .gz")
    parser.add_argument("--liberty", help="Liberty file that defines the kit's cells (default: the kit's typical corner)")
    parser.add_argument("--design", default=Path(__file__).resolve().parent.parent / "design.json",
                        help="design.json, whose macros may stand beside the kit's cells")
    options = parser.parse_args()

    parsed = {}
    failed = False
    for name in options.files:
        path = Path(name)
        try:
            suffixes = [suffix for suffix in path.suffixes if suffix != ".gz"]
            if suffixes and suffixes[-1] == ".def":
                parsed[path] = read_def(path)
            else:
                parsed[path] = read_verilog(path)
        except (NetlistError, OSError) as error:
            print(f"{path}: FAIL, cannot read it: {error}")
            failed = True

    try:
        wanted = {cell for cells in parsed.values() for cell in cells}
        library = read_liberty(options.liberty or kit_liberty("tt_025C_1v80"), wanted)
        physical = physical_cells()
        macros = set(json.loads(Path(options.design).read_text()).get("macros") or [])
    except (LibertyError, OSError, ValueError) as error:
        print(f"count_banned: FAIL, cannot read the kit's views or the design's macros: {error}")
        return 1

    for path, cells in parsed.items():
        banned, unknown = judge(cells, library, physical, macros)
        placed = sum(count for cell, count in cells.items() if cell in macros)
        kit = sum(cells.values()) - placed - sum(unknown.values())
        verdict = "FAIL" if banned or unknown else "ok"
        print(f"{path}: {verdict}, {sum(banned.values())} banned of {kit} kit instances, {placed} macros")
        for cell, count in sorted(banned.items()):
            print(f"    {count:>6}  {cell}")
        for cell, count in sorted(unknown.items()):
            print(f"    {count:>6}  {cell} is neither a cell of {KIT} nor a macro of the design")
        failed |= bool(banned or unknown)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
