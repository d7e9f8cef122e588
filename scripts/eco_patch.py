#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict


class PatchError(Exception):
    pass


# LIBERTY

def block_end(text, start):
    depth = 1
    position = start
    while depth and position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    return position


def read_liberty(paths):
    """Pin directions and functions of every cell, and which cells hold state."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise PatchError(f"cannot read {path}: {error}")
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            body = text[match.end():block_end(text, match.end())]
            pins = {}
            functions = {}
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                pin_body = re.sub(r"\{[^{}]*\}", "", pin_body)
                while re.search(r"\{[^{}]*\}", pin_body):
                    pin_body = re.sub(r"\{[^{}]*\}", "", pin_body)
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                if direction:
                    pins[pin.group(2)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function:
                    functions[pin.group(2)] = function.group(1)
            gate = "clock_gating_integrated_cell" in body
            state = gate or re.search(r"\n\s*(ff|latch|ff_bank|memory)\s*\(", body) is not None
            cells[match.group(1)] = {"pins": pins, "functions": functions, "state": state, "gate": gate}
    if not cells:
        raise PatchError("no cell in the Liberty files")
    return cells


# NETLIST

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_concatenation(text):
    tokens = []
    for item in re.findall(r"\\\S+\s|[^\s,{}]+", text.strip()[1:-1]):
        tokens.append(net_name(item))
    return tokens


class Netlist:
    def __init__(self, path, top, library):
        self.path = path
        self.insts = {}
        self.ports = {}
        self.library = library
        try:
            text = open(path).read()
        except OSError as error:
            raise PatchError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not match:
            raise PatchError(f"{path} holds no module {top}")
        body = match.group(2)
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                direction, high, low, names = declaration.groups()
                for name in names.rstrip().rstrip(";").split(","):
                    name = net_name(name)
                    if high is None:
                        self.ports[name] = direction
                    else:
                        high, low = int(high), int(low)
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                continue
            if words[0] in ("wire", "reg", "supply0", "supply1"):
                continue
            if words[0] == "assign":
                raise PatchError(f"{path}: assign statements are not handled: {statement[:80]}")
            instance = INSTANCE.match(statement)
            if not instance:
                raise PatchError(f"{path}: unread statement: {statement[:120]}")
            master, name, connections = instance.groups()
            name = net_name(name)
            if master not in library:
                # fill and tap cells have no signal pin and no timing view
                if CONNECTION.search(connections) is None:
                    continue
                raise PatchError(f"{path}: cell {master} of {name} is not in the Liberty files")
            pins = {}
            for pin, value in CONNECTION.findall(connections):
                if value.startswith("{"):
                    bits = split_concatenation(value)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif value:
                    pins[pin] = net_name(value)
            self.insts[name] = (master, pins)
        self.index()

    @staticmethod
    def statements(body):
        statement = []
        for line in body.split("\n"):
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield "\n".join(statement).strip()
                statement = []
        if "".join(statement).strip():
            raise PatchError("netlist ends inside a statement")

    def direction(self, master, pin):
        pins = self.library[master]["pins"]
        if pin in pins:
            return pins[pin]
        base = pin.split("[")[0]
        if base in pins:
            return pins[base]
        raise PatchError(f"{self.path}: pin {pin} of {master} is not in the Liberty files")

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        raise PatchError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def holds_state(self, name):
        master = self.insts[name][0]
        cell = self.library[master]
        return (cell["state"] and not cell["gate"]) or master.startswith("sky130_sram")


# SIGNATURES
# Each net gets the values it takes over a fixed set of random vectors, with
# registers, macro outputs and input ports as the free inputs. The vectors
# come in blocks of different bias, so that wide decodes are hit too. Two nets
# with the same non-trivial signature are taken as the same logic; the proof
# of the patched netlist against the new RTL backs that up.

BLOCK = 2048
BIASES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1
RARE = 16


def register_key(name):
    return name.split("$")[0]


def leaf_value(name, cache={}):
    if name not in cache:
        seed = int.from_bytes(hashlib.sha1(name.encode()).digest()[:8], "big")
        generator = random.Random(seed)
        value = 0
        for index, bias in enumerate(BIASES):
            block = 0
            for bit in range(BLOCK):
                if generator.random() < bias:
                    block |= 1 << bit
            value |= block << (index * BLOCK)
        cache[name] = value
    return cache[name]


def compile_function(text):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    if re.search(r"[^\w\s()~&|^]", expression):
        raise PatchError(f"unread Liberty function {text}")
    return compile(expression, text, "eval")


class Signatures:
    def __init__(self, netlist, held):
        self.netlist = netlist
        self.held = held
        self.memo = {}
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.netlist.library[master]["functions"].get(pin)
            if text is None:
                raise PatchError(f"pin {pin} of {master} has no function")
            self.compiled[key] = compile_function(text)
        return self.compiled[key]

    def net(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net in self.memo:
            return self.memo[net]
        if net not in self.netlist.driver:
            raise PatchError(f"{self.netlist.path}: net {net} has no driver")
        name, pin = self.netlist.driver[net]
        if name == "port":
            if pin in self.held:
                value = MASK if self.held[pin] else 0
            else:
                value = leaf_value(f"port {pin}")
        else:
            master, pins = self.netlist.insts[name]
            cell = self.netlist.library[master]
            if cell["gate"]:
                enable = self.net(pins["GATE"])
                if "SCE" in pins:
                    enable |= self.net(pins["SCE"])
                value = self.net(pins["CLK"]) & enable
            elif self.netlist.holds_state(name):
                if pin == "Q_N":
                    value = ~leaf_value(f"state {register_key(name)} Q") & MASK
                elif pin == "Q":
                    value = leaf_value(f"state {register_key(name)} Q")
                else:
                    value = leaf_value(f"state {register_key(name)} {pin}")
            else:
                values = {}
                for p, n in pins.items():
                    if self.netlist.direction(master, p) == "input":
                        values[p] = self.net(n)
                value = eval(self.function(master, pin), {}, values) & MASK
        self.memo[net] = value
        return value


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE or WIDTH - ones < RARE


# ENDPOINTS
# Every input pin of a macro and every output port. A register counts by its
# next state, the data where its clock is enabled and its own value elsewhere,
# so that an enable moved between a clock gate and the data path is no change.
# Its reset and set pins count apart. The scan pins of the layout's flops are
# held off by scan_en.

SCAN_PINS = ("SCD", "SCE")


def endpoints(netlist):
    result = {}
    for name, (master, pins) in netlist.insts.items():
        if not netlist.holds_state(name):
            continue
        key = register_key(name)
        if master.startswith("sky130_sram"):
            for pin, net in pins.items():
                if netlist.direction(master, pin) == "input":
                    result[(key, pin)] = (name, net)
            continue
        if "D" not in pins or "CLK" not in pins:
            raise PatchError(f"{netlist.path}: register {name} ({master}) has no D or CLK connection")
        result[(key, "next")] = (name, None)
        for pin, net in pins.items():
            if netlist.direction(master, pin) == "input" and pin not in ("D", "CLK") + SCAN_PINS:
                result[(key, pin)] = (name, net)
    for name, direction in netlist.ports.items():
        if direction == "output":
            result[("port", name)] = ("port", name)
    return result


def endpoint_value(netlist, signatures, key, name, net):
    if key[1] != "next":
        return signatures.net(key[1] if key[0] == "port" else net)
    pins = netlist.insts[name][1]
    enable = signatures.net(pins["CLK"])
    own = leaf_value(f"state {key[0]} Q")
    return (enable & signatures.net(pins["D"])) | (~enable & own & MASK)


def enable_value(netlist, signatures, name):
    return signatures.net(netlist.insts[name][1]["CLK"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="outputs that only the layout drives")
    parser.add_argument("--renew", nargs="*", default=[], metavar="REGISTER",
                        help="registers whose cones are copied from the new netlist although their next state is unchanged")
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    # Clock ports held at 1 turn each register's clock pin into its enable
    for port in args.clock:
        held[port] = 1
    try:
        library = read_liberty(args.lib)
        new = Netlist(args.new, args.top, library)
        layout = Netlist(args.layout, args.top, library)
        patch = build_patch(new, layout, Signatures(new, held), Signatures(layout, held), args.ignore_ports,
                            args.renew)
    except PatchError as error:
        print(f"eco patch: {error}", file=sys.stderr)
        return 1
    write_tcl(patch, args.tcl)
    write_report(patch, args.report)
    for line in summary(patch):
        print(line)
    return 0


def build_patch(new, layout, new_signatures, layout_signatures, ignored_ports, renewed_names=()):
    new_ends = endpoints(new)
    layout_ends = endpoints(layout)
    layout_registers = {register_key(n): n for n in layout.insts if layout.holds_state(n)}

    # CHANGED AND REMOVED ENDPOINTS
    # A changed register keeps the clock of the layout, so its enable must
    # not change. Its data pin takes the new data.
    changed = []
    renewed = []
    unknown = sorted(set(renewed_names) - {key[0] for key in new_ends if key[1] == "next"})
    if unknown:
        raise PatchError(f"no register to renew: {' '.join(unknown)}")
    for key, (name, net) in sorted(new_ends.items()):
        if key[0] == "port" and key[1] in ignored_ports:
            continue
        if key not in layout_ends:
            if key[0] in layout_registers:
                raise PatchError(f"pin {key[1]} of {key[0]} is missing in the layout")
            raise PatchError(f"the new netlist adds register or macro {key[0]}, which this patch does not place")
        layout_name, layout_net = layout_ends[key]
        if endpoint_value(new, new_signatures, key, name, net) == \
           endpoint_value(layout, layout_signatures, key, layout_name, layout_net):
            if key[1] == "next" and key[0] in renewed_names:
                renewed.append(((key[0], "D"), new.insts[name][1]["D"]))
            continue
        if key[1] == "next":
            if enable_value(new, new_signatures, name) != enable_value(layout, layout_signatures, layout_name):
                raise PatchError(f"register {key[0]} changes its clock enable, which would change the clock tree")
            changed.append(((key[0], "D"), new.insts[name][1]["D"]))
        else:
            changed.append((key, net))
    new_registers = {register_key(n) for n in new.insts if new.holds_state(n)}
    removed = sorted(name for key, name in layout_registers.items() if key not in new_registers)
    for key, _ in changed:
        if key[0] == "port":
            raise PatchError(f"output port {key[1]} changes; the port buffers are not patched")

    # NETS OF THE LAYOUT BY SIGNATURE
    # Of several nets with the same values, the one with the strongest driver
    # takes the new loads, since the released drivers keep their size; among
    # drivers of one strength a register's own output comes first, then logic,
    # then buffers.
    def strength(master):
        match = re.search(r"_(\d+)$", master)
        return int(match.group(1)) if match else 0

    reusable = {}
    for net, (name, pin) in layout.driver.items():
        if name == "port":
            continue
        master = layout.insts[name][0]
        value = layout_signatures.net(net)
        if rare(value):
            continue
        if layout.holds_state(name) and not layout.library[master]["gate"]:
            rank = 0
        elif re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)", master):
            rank = 2
        elif layout.library[master]["gate"]:
            continue
        else:
            rank = 1
        rank = (-strength(master), rank)
        if value not in reusable or rank < reusable[value][0]:
            reusable[value] = (rank, name, pin)

    # RENEWED CONES
    # A renewed register's cone takes the new netlist's structure wherever
    # that structure has no counterpart in the layout: a net is copied if it
    # or any net of its fan-in has no net of the same value, or of the
    # complementary value, in the layout. Nets whose whole fan-in has
    # counterparts are taken from the layout as for a changed register.
    complements = {(~value) & MASK for value in reusable}
    foreign = {}

    def unmatched(net):
        if net in foreign:
            return foreign[net]
        if net in ("1'b0", "1'b1") or new.driver[net][0] == "port" or new.holds_state(new.driver[net][0]):
            foreign[net] = False
            return False
        value = new_signatures.net(net)
        result = rare(value) or (value not in reusable and value not in complements)
        master, pins = new.insts[new.driver[net][0]]
        for p, n in pins.items():
            if new.direction(master, p) == "input" and unmatched(n):
                result = True
        foreign[net] = result
        return result

    cells = []
    created = {}
    counter = [0]

    def resolve(net, renewal=False):
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        value = new_signatures.net(net)
        if value == 0 or value == MASK:
            return ("const", "1" if value else "0")
        if not rare(value) and value in reusable and not (renewal and unmatched(net)):
            _, name, pin = reusable[value]
            return ("pin", name, pin)
        if net in created:
            return ("net", created[net])
        name, pin = new.driver[net]
        if name == "port" or new.holds_state(name):
            raise PatchError(f"net {net} of the new netlist has no counterpart in the layout")
        master, pins = new.insts[name]
        counter[0] += 1
        number = counter[0]
        out_net = f"eco_net_{number}"
        created[net] = out_net
        connections = [(pin, ("net", out_net))]
        for p, n in sorted(pins.items()):
            if new.direction(master, p) == "input":
                connections.append((p, resolve(n, renewal)))
        cells.append((f"eco_cell_{number}", master, connections, name))
        return ("net", out_net)

    rewires = []
    for key, net in changed:
        rewires.append((layout_registers.get(key[0], key[0]), key[1], resolve(net), key[0]))
    for key, net in renewed:
        rewires.append((layout_registers.get(key[0], key[0]), key[1], resolve(net, True), key[0]))
    return {"cells": cells, "rewires": rewires, "removed": removed, "changed": changed, "renewed": renewed}


def tcl_word(text):
    return "{" + text + "}"


def tcl_ref(ref):
    return "{" + " ".join(tcl_word(part) for part in ref) + "}"


def write_tcl(patch, path):
    lines = ["# Generated by scripts/eco_patch.py from the new synthesized netlist and the released layout."]
    lines.append("set eco_cells {")
    for name, master, connections, source in patch["cells"]:
        pins = " ".join("{" + tcl_word(p) + " " + tcl_ref(r) + "}" for p, r in connections)
        lines.append(f"  {{{name} {master} {{{pins}}} {tcl_word(source)}}}")
    lines.append("}")
    lines.append("set eco_rewires {")
    for inst, pin, ref, key in patch["rewires"]:
        lines.append(f"  {{{tcl_word(inst)} {pin} {tcl_ref(ref)}}}")
    lines.append("}")
    lines.append("set eco_removed {")
    for inst in patch["removed"]:
        lines.append(f"  {tcl_word(inst)}")
    lines.append("}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def summary(patch):
    yield f"endpoints changed: {len(patch['changed'])}"
    yield f"endpoints renewed: {len(patch['renewed'])}"
    yield f"cells copied: {len(patch['cells'])}"
    yield f"registers removed: {len(patch['removed'])}"


def write_report(patch, path):
    with open(path, "w") as stream:
        for line in summary(patch):
            stream.write(line + "\n")
        stream.write("\nchanged endpoints\n")
        for key, _ in patch["changed"]:
            stream.write(f"  {key[0]}/{key[1]}\n")
        stream.write("\nrenewed endpoints (next state unchanged, cone copied)\n")
        for key, _ in patch["renewed"]:
            stream.write(f"  {key[0]}/{key[1]}\n")
        stream.write("\nremoved registers\n")
        for name in patch["removed"]:
            stream.write(f"  {name}\n")
        stream.write("\ncopied cells (patch name, cell, name in the new netlist)\n")
        for name, master, _, source in patch["cells"]:
            stream.write(f"  {name} {master} {source}\n")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
