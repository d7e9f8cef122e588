#!/usr/bin/env python3
import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

KIT = "sky130_fd_sc_hd"
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")

# Yield rules of the requirements, in the order a cell is charged to them
YIELD_RULES = ("aoi_oai", "mux4", "xor3", "drive")

# Flow rules: cells that every stage avoids, and scan cells that only synthesis avoids
FLOW_RULES = ("enable_flop", "no_scan_twin", "gate_no_test")
SYNTH_RULES = ("scan_flop",)

RULE_TEXT = {
    "aoi_oai": "AND-OR-invert or OR-AND-invert gate of four or more inputs",
    "mux4": "4:1 multiplexer",
    "xor3": "3-input XOR or XNOR, on any output (the sum of a full adder)",
    "drive": "drive strength below 1",
    "enable_flop": "flip-flop with a data enable, kept out of the scan netlist",
    "no_scan_twin": "flip-flop without a scan flip-flop of the same function",
    "gate_no_test": "clock gate without a test enable, which would stop the clock in scan shift",
    "scan_flop": "scan flip-flop, placed only by the scan swap after synthesis",
}


class LibertyError(Exception):
    pass


def kit_liberty(corner):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise LibertyError("PDK_ROOT is not set")
    return Path(root) / "sky130A" / "libs.ref" / KIT / "lib" / f"{KIT}__{corner}.lib"


def kit_lef():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise LibertyError("PDK_ROOT is not set")
    return Path(root) / "sky130A" / "libs.ref" / KIT / "lef" / f"{KIT}.lef"


def read_text(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
        return handle.read()


# LIBERTY READER

TOKEN = re.compile(
    r'(?P<space>(?:[ \t\r\n]|\\\r?\n)+)'
    r'|(?P<comment>/\*.*?\*/)'
    r'|(?P<string>"(?:[^"\\]|\\.)*")'
    r'|(?P<punct>[(){}:;,])'
    r'|(?P<word>[^ \t\r\n(){}:;,"\\]+)',
    re.S,
)

CELL_START = re.compile(r'(?<![\w.])cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    @property
    def name(self):
        return self.args[0] if self.args else ""


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def tokens(text, start):
    position = start
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind == "space":
            yield "newline" if "\n" in match.group() else "space", match.group(), match.start(), match.end()
        elif kind != "comment":
            yield kind, match.group(), match.start(), match.end()
        position = match.end()


def parse_group(text, start):
    """Parse the group that begins at start, and return it with its end offset."""
    stack = []
    statement = []
    value = None
    for kind, word, begin, end in tokens(text, start):
        if value is not None:
            if word in (";", "}") or (kind == "newline" and value):
                stack[-1].attrs[statement[0][1]] = unquote(" ".join(value))
                statement, value = [], None
                if word != "}":
                    continue
            else:
                if kind not in ("space", "newline"):
                    value.append(word)
                continue
        if kind in ("space", "newline"):
            continue
        if word == "{":
            if len(statement) < 3 or statement[1][1] != "(" or statement[-1][1] != ")":
                raise LibertyError(f"offset {begin}: group without a head")
            args = [unquote(item[1]) for item in statement[2:-1] if item[1] != ","]
            group = Group(statement[0][1], args)
            if stack:
                stack[-1].groups.append(group)
            stack.append(group)
            statement = []
        elif word == "}":
            if statement or not stack:
                raise LibertyError(f"offset {begin}: unexpected closing brace")
            group = stack.pop()
            if not stack:
                return group, end
        elif word == ":" and len(statement) == 1:
            value = []
        elif word == ";":
            if len(statement) >= 3 and statement[1][1] == "(" and statement[-1][1] == ")":
                stack[-1].attrs[statement[0][1]] = [unquote(item[1]) for item in statement[2:-1] if item[1] != ","]
            elif statement:
                raise LibertyError(f"offset {begin}: cannot read statement {statement[0][1]!r}")
            statement = []
        else:
            statement.append((kind, word, begin))
    raise LibertyError("file ends inside a group")


class Library:
    def __init__(self, path, text, cells, spans):
        self.path = path
        self.text = text
        self.cells = cells
        self.spans = spans


def read_liberty(path, wanted=None):
    """Read the cells of a Liberty file; with wanted, only those names."""
    text = read_text(path)
    cells = {}
    spans = {}
    previous_end = 0
    for match in CELL_START.finditer(text):
        if match.start() < previous_end:
            raise LibertyError(f"{path}: cell {match.group(1)} starts inside another cell")
        name = match.group(1)
        if wanted is not None and name not in wanted:
            continue
        try:
            group, end = parse_group(text, match.start())
        except LibertyError as error:
            raise LibertyError(f"{path}: cell {name}: {error}") from None
        previous_end = end
        if name in cells:
            raise LibertyError(f"{path}: cell {name} is defined twice")
        cells[name] = Cell(group)
        spans[name] = (text.rfind("\n", 0, match.start()) + 1, end)
    if not cells and wanted is None:
        raise LibertyError(f"{path}: no cell found")
    return Library(Path(path), text, cells, spans)


# BOOLEAN FUNCTIONS

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    """Turn a Liberty function into a Python predicate over a dict of pin values."""
    items = []
    for name, constant, other in EXPRESSION_TOKEN.findall(text):
        if name:
            items.append(("name", name))
        elif constant:
            items.append(("const", constant == "1"))
        elif other.strip():
            items.append(("op", other))
    position = 0

    def peek():
        return items[position] if position < len(items) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            inner = primary()
            result = lambda env: not inner(env)
        elif kind == "op" and value == "(":
            result = disjunction()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced parenthesis in {text!r}")
        elif kind == "name":
            result = lambda env, name=value: env[name]
        elif kind == "const":
            result = lambda env, constant=value: constant
        else:
            raise LibertyError(f"cannot read function {text!r}")
        while peek() == ("op", "'"):
            take()
            result = (lambda inner: lambda env: not inner(env))(result)
        return result

    def parity():
        result = primary()
        while peek() == ("op", "^"):
            take()
            right = primary()
            result = (lambda left, right: lambda env: left(env) != right(env))(result, right)
        return result

    def conjunction():
        result = parity()
        while True:
            kind, value = peek()
            if kind == "op" and value in "&*":
                take()
            elif not (kind in ("name", "const") or (kind == "op" and value in "!(")):
                return result
            right = parity()
            result = (lambda left, right: lambda env: left(env) and right(env))(result, right)

    def disjunction():
        result = conjunction()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            right = conjunction()
            result = (lambda left, right: lambda env: left(env) or right(env))(result, right)
        return result

    predicate = disjunction()
    if position != len(items):
        raise LibertyError(f"cannot read function {text!r}")
    names = sorted({value for kind, value in items if kind == "name"})
    return predicate, names


def truth_table(function, names):
    return tuple(
        bool(function(dict(zip(names, bits))))
        for bits in itertools.product((False, True), repeat=len(names))
    )


def prime_implicants(table, count):
    """Prime implicants of a truth table, as dicts of variable index to value."""
    minterms = [index for index, value in enumerate(table) if value]
    terms = {tuple((index >> (count - 1 - bit)) & 1 for bit in range(count)) for index in minterms}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for first, second in itertools.combinations(sorted(terms, key=str), 2):
            differ = [bit for bit in range(count) if first[bit] != second[bit]]
            if len(differ) == 1 and "-" not in (first[differ[0]], second[differ[0]]):
                term = list(first)
                term[differ[0]] = "-"
                merged.add(tuple(term))
                used.update((first, second))
        primes.update(terms - used)
        terms = merged
    return [{bit: value for bit, value in enumerate(term) if value != "-"} for term in primes]


def read_once_terms(table, count):
    """The terms of a read-once sum of products equal to the table, or None."""
    primes = prime_implicants(table, count)
    seen = set()
    for term in primes:
        if seen & term.keys():
            return None
        seen |= term.keys()
    if len(seen) != count:
        return None
    return primes


def depends_on(table, count, bit):
    stride = 1 << (count - 1 - bit)
    return any(table[index] != table[index ^ stride] for index in range(len(table)))


def cofactor(table, count, fixed):
    kept = [bit for bit in range(count) if bit not in fixed]
    values = []
    for bits in itertools.product((0, 1), repeat=len(kept)):
        full = dict(zip(kept, bits))
        full.update(fixed)
        index = 0
        for bit in range(count):
            index = (index << 1) | full[bit]
        values.append(table[index])
    return tuple(values), kept


# CELLS

class Cell:
    def __init__(self, group):
        self.group = group
        self.name = group.name
        self.pins = {}
        for pin in group.children("pin"):
            self.pins[pin.name] = pin
        for bus in group.children("bus"):
            for pin in bus.children("pin"):
                self.pins[pin.name] = pin
        self.inputs = [name for name, pin in self.pins.items() if pin.attrs.get("direction") == "input"]
        self.outputs = [name for name, pin in self.pins.items() if pin.attrs.get("direction") in ("output", "inout")]
        self.flops = group.children("ff") + group.children("ff_bank")
        self.latches = group.children("latch") + group.children("latch_bank")
        self.sequential = bool(self.flops or self.latches or group.children("statetable"))
        self.test_cell = bool(group.children("test_cell"))
        self.clock_gate = "clock_gating_integrated_cell" in group.attrs

    def output_functions(self):
        """Each output's function over the input pins, for a combinational cell."""
        if self.sequential:
            return []
        functions = []
        for output in self.outputs:
            text = self.pins[output].attrs.get("function")
            if not text:
                continue
            function, names = parse_function(text)
            if not names or any(name not in self.inputs for name in names):
                continue
            functions.append((output, truth_table(function, names), names))
        return functions

    def drive(self):
        return drive_strength(self.name)


def drive_strength(name):
    """The drive strength that ends a kit cell's name (_0, _1, _0p5), or None."""
    match = re.search(r"_(\d+)(?:p(\d+))?$", name)
    if not match:
        return None
    whole, fraction = match.groups()
    return float(f"{whole}.{fraction or 0}")


def nominal(pin, value):
    """True where a literal is its pin's active level (high, or low for an _N pin)."""
    return bool(value) != pin.endswith("_N")


def and_or_invert(table, names):
    """'aoi' or 'oai' for an inverting two-level gate, else None."""
    count = len(names)
    inverse = tuple(not value for value in table)
    # AOI: the complement is a read-once AND-OR of active-level literals.
    # OAI: the function itself is a read-once AND-OR of inactive-level literals.
    for form, candidate, active in (("aoi", inverse, True), ("oai", table, False)):
        terms = read_once_terms(candidate, count)
        if not terms or len(terms) < 2 or max(len(term) for term in terms) < 2:
            continue
        if all(nominal(names[bit], value) == active for term in terms for bit, value in term.items()):
            return form
    return None


def four_to_one_mux(table, names):
    count = len(names)
    if count != 6:
        return False
    for selects in itertools.permutations(range(count), 2):
        data = set()
        for values in itertools.product((0, 1), repeat=2):
            part, kept = cofactor(table, count, dict(zip(selects, values)))
            live = [bit for position, bit in enumerate(kept) if depends_on(part, len(kept), position)]
            if len(live) != 1:
                break
            data.add(live[0])
        else:
            if len(data) == 4:
                return True
    return False


def three_input_parity(table, names):
    if len(names) != 3:
        return False
    parity = tuple(bool(bin(index).count("1") % 2) for index in range(8))
    return table == parity or table == tuple(not value for value in parity)


def yield_rules(cell):
    """Every yield rule that one of the cell's outputs breaks, in the order of YIELD_RULES.

    A rule is judged on each output, so a full adder falls under the 3-input
    XOR rule by its sum output even though its carry output is a majority gate.
    """
    broken = set()
    for _, table, names in cell.output_functions():
        if len(names) >= 4 and and_or_invert(table, names):
            broken.add("aoi_oai")
        if four_to_one_mux(table, names):
            broken.add("mux4")
        if three_input_parity(table, names):
            broken.add("xor3")
    drive = cell.drive()
    if drive is not None and drive < 1:
        broken.add("drive")
    return [rule for rule in YIELD_RULES if rule in broken]


def flop_key(flop, pins):
    fields = ("clocked_on", "next_state", "clear", "preset", "clear_preset_var1", "clear_preset_var2")
    outputs = tuple(sorted(
        (name, re.sub(r"\s+", "", pin.attrs.get("function", "")))
        for name, pin in pins.items()
        if pin.attrs.get("direction") == "output"
    ))
    return tuple(re.sub(r"\s+", "", flop.attrs.get(field, "")) for field in fields) + outputs


def flow_rules(cells):
    """Cell name to flow rule, for the stages after the yield rules."""
    twins = set()
    for cell in cells.values():
        for test in cell.group.children("test_cell"):
            pins = {pin.name: pin for pin in test.children("pin")}
            for flop in test.children("ff"):
                twins.add(flop_key(flop, pins))
    found = {}
    for cell in cells.values():
        if cell.clock_gate:
            if not any(pin.attrs.get("clock_gate_test_pin") == "true" for pin in cell.pins.values()):
                found[cell.name] = "gate_no_test"
            continue
        if not cell.flops:
            continue
        flop = cell.flops[0]
        if re.search(r"\b%s\b" % re.escape(flop.args[0]), flop.attrs.get("next_state", "")):
            found[cell.name] = "enable_flop"
        elif cell.test_cell:
            found[cell.name] = "scan_flop"
        elif flop_key(flop, cell.pins) not in twins:
            found[cell.name] = "no_scan_twin"
    return found


# NAME CROSS-CHECK

def rule_by_name(name):
    """The yield rule that the kit's naming implies, as a check on the function rules."""
    base = name.split("__", 1)[-1]
    match = re.match(r"(a|o)([0-9b]+)(oi|ai)_", base)
    if match and match.group(1) + match.group(3) in ("aoi", "oai"):
        if sum(int(digit) for digit in re.findall(r"\d", match.group(2))) >= 4:
            return "aoi_oai"
    if re.match(r"mux4_", base):
        return "mux4"
    if re.match(r"(xn?or3|fa|fah|fahcin|fahcon)_", base):
        return "xor3"
    if base.endswith("_0"):
        return "drive"
    return None


def classify(library):
    banned = {}
    for name, cell in sorted(library.cells.items()):
        rules = yield_rules(cell)
        if rules:
            banned[name] = rules
    mismatches = []
    for name in sorted(library.cells):
        by_name = rule_by_name(name)
        if by_name and by_name not in banned.get(name, []):
            mismatches.append(f"{name}: the name says {by_name}, the Liberty function does not")
    return banned, mismatches


# OUTPUT

def restricted_text(library, removed, source):
    text = library.text
    pieces = []
    position = 0
    for start, end in sorted(library.spans[name] for name in removed):
        pieces.append(text[position:start])
        position = end
        if text.startswith("\n", position):
            position += 1
    pieces.append(text[position:])
    note = (f"/* Generated by scripts/cell_list.py from {source}: "
            f"{len(removed)} cells outside the yield-approved list removed. */\n")
    return note + "".join(pieces)


def write_lines(path, names):
    path.write_text("".join(f"{name}\n" for name in names))


def main():
    parser = argparse.ArgumentParser(description="Derive the yield-approved cell list from the kit's Liberty.")
    parser.add_argument("--out", default="build/cells", help="folder for the lists and restricted Liberty")
    parser.add_argument("--liberty", nargs="+", help="Liberty files in place of the kit's three corners")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        sources = [Path(path) for path in options.liberty or []] or [kit_liberty(corner) for corner in CORNERS]
        libraries = [read_liberty(path) for path in sources]
    except (LibertyError, OSError) as error:
        sys.exit(f"cell_list: {error}")

    # SAME VERDICT AT EVERY CORNER
    verdicts = []
    for library in libraries:
        banned, mismatches = classify(library)
        if mismatches:
            sys.exit("cell_list: " + "\n  ".join([f"{library.path.name}: rules and names disagree"] + mismatches))
        verdicts.append(banned)
    for library, banned in zip(libraries[1:], verdicts[1:]):
        if set(banned) != set(verdicts[0]):
            differ = sorted(set(banned) ^ set(verdicts[0]))
            sys.exit(f"cell_list: {library.path.name} bans other cells than {libraries[0].path.name}: {differ}")
        if set(library.cells) != set(libraries[0].cells):
            sys.exit(f"cell_list: {library.path.name} holds other cells than {libraries[0].path.name}")
    banned = verdicts[0]
    flow = {name: rule for name, rule in flow_rules(libraries[0].cells).items() if name not in banned}

    # RESTRICTED LIBERTY
    for library in libraries:
        target = out / library.path.name.replace(".gz", "")
        target.write_text(restricted_text(library, banned, library.path.name))

    # LISTS
    every_stage = sorted(set(banned) | {name for name, rule in flow.items() if rule in FLOW_RULES})
    synthesis = sorted(set(every_stage) | {name for name, rule in flow.items() if rule in SYNTH_RULES})
    write_lines(out / "banned.txt", sorted(banned))
    write_lines(out / "dont_use.txt", every_stage)
    write_lines(out / "synth_dont_use.txt", synthesis)
    (out / "dont_use.tcl").write_text(
        "# Generated by scripts/cell_list.py: cells that no stage may place\n"
        "set dont_use_cells {\n" + "".join(f"  {name}\n" for name in every_stage) + "}\n"
    )
    with open(out / "removed.tsv", "w") as table:
        table.write("cell\trule\tlist\n")
        for name, rules in sorted(banned.items()):
            table.write(f"{name}\t{','.join(rules)}\tbanned\n")
        for name, rule in sorted(flow.items()):
            table.write(f"{name}\t{rule}\t{'synthesis' if rule in SYNTH_RULES else 'flow'}\n")

    # REPORT
    total = len(libraries[0].cells)
    print(f"{KIT}: {total} cells in the Liberty, {len(banned)} removed by the yield rules, "
          f"{total - len(banned)} left")
    for rule in YIELD_RULES:
        names = [name for name, rules in banned.items() if rules[0] == rule]
        also = sum(1 for rules in banned.values() if rule in rules[1:])
        extra = f" (and {also} already removed by an earlier rule)" if also else ""
        print(f"  {rule:<13} {len(names):>3}  {RULE_TEXT[rule]}{extra}")
        for name in names:
            print(f"      {name}")
    print(f"don't-use beyond the yield rules: {len(every_stage) - len(banned)} at every stage, "
          f"{len(synthesis) - len(every_stage)} more in synthesis")
    for rule in FLOW_RULES + SYNTH_RULES:
        names = sorted(name for name, found in flow.items() if found == rule)
        print(f"  {rule:<13} {len(names):>3}  {RULE_TEXT[rule]}")
        for name in names:
            print(f"      {name}")
    print(f"wrote {out}/banned.txt, dont_use.txt, dont_use.tcl, synth_dont_use.txt, removed.tsv and "
          f"{len(libraries)} restricted Liberty files")


if __name__ == "__main__":
    main()
