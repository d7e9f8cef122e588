#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import tempfile
from pathlib import Path


class CheckError(Exception):
    pass


# SETTINGS

def read_settings(path):
    values = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).split("#")[0].strip()
    return values


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"the flow's settings have no {name}")
    value = settings[name]
    for _ in range(10):
        expanded = re.sub(r"\$\(([A-Z_][A-Z0-9_]*)\)",
                          lambda m: settings.get(m.group(1), os.environ.get(m.group(1), m.group(0))), value)
        if expanded == value:
            break
        value = expanded
    if "$(" in value:
        raise CheckError(f"setting {name} = {value} cannot be expanded here")
    return value


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


class Layout:
    def __init__(self, path, masters):
        text = Path(path).read_text()
        self.masters = masters
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = [(int(x) / self.scale, int(y) / self.scale)
                    for x, y in POINT.findall(re.search(r"DIEAREA(.*?);", text).group(1))]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
            site, x, y, count, step = match.groups()
            if site not in masters:
                raise CheckError(f"row site {site} is in no LEF")
            x, y, step = int(x) / self.scale, int(y) / self.scale, int(step) / self.scale
            self.rows.append((x, y, x + int(count) * step, y + masters[site]["size"][1]))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise CheckError(f"cannot read component: {statement[:80]}")
            name, master, rest = match.groups()
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            self.components[name] = {
                "master": master,
                "status": placed.group(1) if placed else "UNPLACED",
                "origin": (int(placed.group(2)) / self.scale, int(placed.group(3)) / self.scale) if placed else None,
                "orient": placed.group(4) if placed else None,
            }
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            net = re.search(r"\+\s+NET\s+(\S+)", statement).group(1)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+(\([^)]*\))\s*(\([^)]*\))", statement)
            placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
            entry = {"net": net, "special": "+ SPECIAL" in statement, "layer": None, "center": None,
                     "direction": direction.group(1) if direction else "INPUT"}
            if placed and placed.group(3) != "N":
                raise CheckError(f"pin {name} has orientation {placed.group(3)}, which this check does not turn")
            if layer and placed:
                (x1, y1), (x2, y2) = [(int(a), int(b)) for a, b in POINT.findall(layer.group(2) + layer.group(3))]
                entry["layer"] = layer.group(1)
                entry["center"] = ((int(placed.group(1)) + (x1 + x2) / 2) / self.scale,
                                   (int(placed.group(2)) + (y1 + y2) / 2) / self.scale)
            self.pins[name] = entry
        self.special_shapes = []
        for statement in self.section(text, "SPECIALNETS"):
            net = statement.split()[1]
            for part in re.split(r"\bNEW\b|\+\s+(?:ROUTED|FIXED|COVER)\b", statement)[1:]:
                words = part.split()
                layer, width = words[0], int(words[1]) / self.scale
                points = [(None if x == "*" else int(x) / self.scale, None if y == "*" else int(y) / self.scale)
                          for x, y in POINT.findall(part)]
                if len(points) >= 2:
                    (x1, y1), (x2, y2) = points[0], points[1]
                    x2 = x1 if x2 is None else x2
                    y2 = y1 if y2 is None else y2
                    half = width / 2
                    box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                elif points:
                    box = (points[0][0], points[0][1], points[0][0], points[0][1])
                else:
                    continue
                self.special_shapes.append((net, layer, box))
        self.nets = {}
        self.routed_layers = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            head = statement.split("+")[0]
            self.nets[name] = [(a, b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.routed_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]

    def box(self, name):
        component = self.components[name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["origin"]
        return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def path_pattern(path):
    return re.compile("^" + r"(?:[^A-Za-z0-9]|_)+".join(re.escape(part) for part in path.split(".")) + "$")


# PLAN
# Macros of the floorplan: orientation and lower left corner as functions
# of the outline, before the snap to the site and SRAM grids.
MACROS = [
    ("g_engine.0.u_engine.u_rf_a.u_macro", "MX", lambda o: (300, o.h - 457.5)),
    ("g_engine.0.u_engine.u_rf_b.u_macro", "MX", lambda o: (840, o.h - 457.5)),
    ("u_fetch.g_bank.1.u_bank.u_macro", "R0", lambda o: (190, 1000)),
    ("u_fetch.g_bank.0.u_bank.u_macro", "MY", lambda o: (973.1, 1000)),
    ("u_hdr.g_bank.0.u_bank.u_macro", "MX", lambda o: (60, 60)),
    ("u_hdr.g_bank.1.u_bank.u_macro", "MX", lambda o: (803.1, 60)),
    ("g_engine.1.u_engine.u_rf_a.u_macro", "R0", lambda o: (1800, 60)),
    ("g_engine.1.u_engine.u_rf_b.u_macro", "MX", lambda o: (1800, 640)),
    ("g_engine.2.u_engine.u_rf_a.u_macro", "R0", lambda o: (o.w - 539.8, 60)),
    ("g_engine.2.u_engine.u_rf_b.u_macro", "MX", lambda o: (o.w - 539.8, 640)),
]

# Pin segments: edge, range along it, ports, and whether their order is fixed.
PINS = [
    ("west", lambda o: (o.ny + 80, o.h - 550), ["ing_valid", "ing_ready", "ing_last", "ing_data"], False),
    ("west", lambda o: (250, o.ny + 30), ["ahb_sel", "ahb_addr", "ahb_trans", "ahb_write", "ahb_size", "ahb_burst",
                                          "ahb_prot", "ahb_wdata", "ahb_ready", "ahb_readyout", "ahb_rdata",
                                          "ahb_resp", "clk", "hclk", "rst_n", "hresetn"], False),
    ("west", lambda o: (40, 240), ["scan_en", "scan_in_core", "scan_out_core", "scan_in_fab", "scan_out_fab"], False),
    ("south", lambda o: (100, 1450), ["egr_valid", "egr_ready", "egr_last", "egr_data"], False),
    ("notch_west", lambda o: (o.ny + 20, o.h - 550), ["lkq_valid", "lkq_ready", "lkq_tag", "lkq_key"], True),
    ("notch_south", lambda o: (o.nx + 20, o.nx + 580), ["lkr_valid", "lkr_tag", "lkr_result"], True),
]

SCAN_DOMAINS = {"core": "clk", "fab": "hclk"}


class Outline:
    def __init__(self, settings):
        self.w = float(setting(settings, "DIE_WIDTH"))
        self.h = float(setting(settings, "DIE_HEIGHT"))
        self.nx = self.w * (1 - float(setting(settings, "NOTCH_WIDTH_RATIO")))
        self.ny = self.h * (1 - float(setting(settings, "NOTCH_HEIGHT_RATIO")))
        self.notch = (self.nx, self.ny, self.w, self.h)
        self.area = self.w * self.h - (self.w - self.nx) * (self.h - self.ny)

    def polygon(self):
        return {(0, 0), (self.w, 0), (self.w, self.ny), (self.nx, self.ny), (self.nx, self.h), (0, self.h)}


# CHECKS

class Checker:
    def __init__(self, layout, settings):
        self.layout = layout
        self.settings = settings
        self.outline = Outline(settings)
        self.failures = []
        self.lines = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.lines.append(text)

    def macro_names(self):
        return [name for name, c in self.layout.components.items()
                if self.layout.masters[c["master"]]["class"] == "BLOCK"]

    def check_outline(self):
        die = {(round(x, 3), round(y, 3)) for x, y in self.layout.die}
        if die != {(round(x, 3), round(y, 3)) for x, y in self.outline.polygon()}:
            self.fail(f"outline: die {sorted(die)} is not the planned L")

    def check_utilization(self):
        cell_area = 0.0
        macro_area = 0.0
        for name, component in self.layout.components.items():
            if component["origin"] is None:
                self.fail(f"utilization: {name} is not placed")
                continue
            x0, y0, x1, y1 = self.layout.box(name)
            if self.layout.masters[component["master"]]["class"] == "BLOCK":
                macro_area += (x1 - x0) * (y1 - y0)
            else:
                cell_area += (x1 - x0) * (y1 - y0)
        share = 100 * (cell_area + macro_area) / self.outline.area
        self.note(f"utilization over the L: {share:.1f}% (cells {cell_area / 1e6:.3f} mm2, "
                  f"macros {macro_area / 1e6:.3f} mm2, L {self.outline.area / 1e6:.3f} mm2)")

    def check_notch(self):
        notch = self.outline.notch
        inside = [name for name, c in self.layout.components.items()
                  if c["origin"] is not None and overlap(self.layout.box(name), notch)]
        for name in inside[:5]:
            self.fail(f"notch: component {name} lies in the notch")
        rows = [row for row in self.layout.rows if overlap(row, notch)]
        if rows:
            self.fail(f"notch: {len(rows)} rows reach into it")
        shapes = [s for s in self.layout.special_shapes if overlap(s[2], notch)]
        if shapes:
            self.fail(f"notch: {len(shapes)} supply shapes in it, first on {shapes[0][1]} of {shapes[0][0]}")
        if not self.layout.special_shapes:
            self.fail("power: the layout has no supply wiring")

    def check_macros(self):
        channel = float(setting(self.settings, "MACRO_CHANNEL"))
        halo = float(setting(self.settings, "MACRO_HALO"))
        clearance = float(setting(self.settings, "NOTCH_CLEARANCE"))
        pitch = float(setting(self.settings, "SRAM_TOP_PITCH"))
        macros = self.macro_names()
        boxes = {name: self.layout.box(name) for name in macros}
        found = set()
        for path, orient, position in MACROS:
            pattern = path_pattern(path)
            matches = [name for name in macros if pattern.match(name)]
            if len(matches) != 1:
                self.fail(f"macro {path}: {len(matches)} instances match")
                continue
            name = matches[0]
            found.add(name)
            component = self.layout.components[name]
            actual = ORIENTATIONS.get(component["orient"], component["orient"])
            if actual != orient:
                self.fail(f"macro {path}: orientation {actual}, planned {orient}")
            x, y = position(self.outline)
            x0, y0 = boxes[name][:2]
            if abs(x0 - x) > pitch or abs(y0 - y) > pitch:
                self.fail(f"macro {path}: at ({x0:.2f}, {y0:.2f}), planned ({x:.2f}, {y:.2f})")
            if component["status"] not in ("FIXED", "FIRM", "COVER"):
                self.fail(f"macro {path}: {component['status']}, not fixed")
        for name in set(macros) - found:
            self.fail(f"macro {name}: not in the plan")

        o = self.outline
        for name, box in boxes.items():
            edge = min(box[0], box[1], o.w - box[2], o.h - box[3], gap(box, o.notch))
            if edge < channel:
                self.fail(f"macro {name}: {edge:.2f} um from the outline, under {channel:g}")
            to_notch = gap(box, o.notch)
            if box[2] > o.nx - clearance and box[3] > o.ny - clearance and to_notch < clearance:
                self.fail(f"macro {name}: {to_notch:.2f} um from the notch, under the lookup unit's {clearance:g}")
            for other, other_box in boxes.items():
                if other < name and gap(box, other_box) < channel:
                    self.fail(f"macros {name} and {other}: channel {gap(box, other_box):.2f} um, under {channel:g}")

        keep_outs = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
        crowded = [name for name, c in self.layout.components.items()
                   if name not in boxes and c["origin"] is not None
                   and any(overlap(self.layout.box(name), k) for k in keep_outs)]
        for name in crowded[:5]:
            self.fail(f"keep-out: {name} lies within {halo:g} um of a macro")
        rows = [row for row in self.layout.rows if any(overlap(row, k) for k in keep_outs)]
        if rows:
            self.fail(f"keep-out: {len(rows)} rows reach within {halo:g} um of a macro")
        self.note(f"{len(boxes)} macros, {len(crowded)} cells in keep-outs")

    def check_pins(self):
        o = self.outline
        layers = {setting(self.settings, "IO_PLACER_H"), setting(self.settings, "IO_PLACER_V")}
        signal_pins = {name: pin for name, pin in self.layout.pins.items() if not pin["special"]}
        placed = set()
        for edge, span, ports, ordered in PINS:
            low, high = span(o)
            names = []
            for port in ports:
                bits = sorted((int(m.group(1)), name) for name in signal_pins
                              for m in [re.match(rf"{re.escape(port)}\[(\d+)\]$", name)] if m)
                names += [name for _, name in bits] if bits else [port]
            previous = None
            for name in names:
                pin = signal_pins.get(name)
                if pin is None or pin["center"] is None:
                    self.fail(f"pins: {name} is missing or not placed")
                    continue
                placed.add(name)
                x, y = pin["center"]
                sides = {"west": (x, y), "south": (y, x), "notch_west": (abs(x - o.nx), y),
                         "notch_south": (abs(y - o.ny), x)}
                across, along = sides[edge]
                if across > 2 or not low <= along <= high:
                    self.fail(f"pins: {name} at ({x:.2f}, {y:.2f}) is off its {edge} segment {low:g} to {high:g}")
                if pin["layer"] not in layers:
                    self.fail(f"pins: {name} is on {pin['layer']}, not on {' or '.join(sorted(layers))}")
                if ordered and previous is not None and along <= previous:
                    self.fail(f"pins: {name} is out of order on the {edge} edge")
                previous = along
        for name in sorted(set(signal_pins) - placed):
            self.fail(f"pins: {name} has no planned segment")
        self.note(f"{len(placed)} signal pins on their segments")

    def check_layers(self):
        top = setting(self.settings, "MAX_ROUTING_LAYER")
        if top != "met4":
            self.fail(f"routing layers: the flow lets signals reach {top}, the limit is met4")
        allowed = {"li1", "met1", "met2", "met3", "met4"}
        for name, layers in self.layout.routed_layers.items():
            high = layers - allowed
            if high:
                self.fail(f"routing layers: signal net {name} is routed on {sorted(high)}")
        for name, pin in self.layout.pins.items():
            if not pin["special"] and pin["layer"] not in allowed:
                self.fail(f"routing layers: pin {name} is on {pin['layer']}")
        supplies = {net for net, _, _ in self.layout.special_shapes}
        if supplies - {"VPWR", "VGND"}:
            self.fail(f"routing layers: special wiring on {sorted(supplies - {'VPWR', 'VGND'})}")

    # Scan chains are traced from each scan_in port through flops (SCD in,
    # Q out) and any buffers or inverters between them, to the AND gate that
    # drives the scan_out port.
    def check_scan(self):
        layout = self.layout
        chains = int(setting(self.settings, "SCAN_CHAINS"))
        excluded = [path_pattern(path).pattern[:-1] + r"(?:[^A-Za-z0-9]|_)" for path in
                    setting(self.settings, "SCAN_EXCLUDE").split()]
        loads = {}
        drivers = {}
        for net, pins in layout.nets.items():
            for component, pin in pins:
                if component == "PIN":
                    direction = layout.pins[pin]["direction"]
                    (drivers if direction == "INPUT" else loads).setdefault(net, []).append(("PIN", pin))
                    continue
                master = layout.components[component]["master"]
                direction = layout.masters[master]["pins"].get(pin, "INPUT")
                (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((component, pin))
        net_of = {}
        for net, pins in layout.nets.items():
            for component, pin in pins:
                net_of[(component, pin)] = net

        def master(component):
            return layout.components[component]["master"]

        def passes(component):
            return re.search(r"__(clk)?(buf|inv|dlygate|clkdlybuf)", master(component)) is not None

        def output_net(component):
            for pin in ("X", "Y"):
                if (component, pin) in net_of:
                    return net_of[(component, pin)]
            return None

        def root_port(net, through_gates):
            seen = 0
            while net is not None and seen < 200:
                seen += 1
                source = drivers.get(net, [])
                if not source:
                    return None
                component, pin = source[0]
                if component == "PIN":
                    return pin
                if through_gates and re.search(r"__s?dlclkp_", master(component)):
                    net = net_of.get((component, "CLK"))
                elif passes(component):
                    net = net_of.get((component, "A"))
                else:
                    return None
            return None

        def follow(net):
            """Scan load reached from a net: a flop's SCD pin or a scan_out gate."""
            found = []
            stack = [net]
            visited = set()
            while stack:
                current = stack.pop()
                if current in visited:
                    continue
                visited.add(current)
                for component, pin in loads.get(current, []):
                    if component == "PIN":
                        continue
                    if pin == "SCD":
                        found.append(("flop", component))
                    elif passes(component) and pin == "A":
                        stack.append(output_net(component))
                    elif re.search(r"__and2_", master(component)):
                        out = output_net(component)
                        port = self.downstream_port(out, loads, passes, output_net)
                        if port and port.startswith("scan_out_"):
                            found.append(("gate", component, port))
            return found

        on_chain = {}
        lengths = {}
        for suffix, clock in SCAN_DOMAINS.items():
            lengths[suffix] = []
            for index in range(chains):
                port = f"scan_in_{suffix}[{index}]"
                net = layout.pins.get(port, {}).get("net")
                if net is None:
                    self.fail(f"scan: no port {port}")
                    continue
                flops = []
                end = None
                while True:
                    found = follow(net)
                    if len(found) != 1:
                        self.fail(f"scan: chain {suffix}{index} splits or stops after {len(flops)} flops")
                        break
                    if found[0][0] == "gate":
                        end = found[0]
                        break
                    flop = found[0][1]
                    if flop in on_chain:
                        self.fail(f"scan: {flop} is on chains {on_chain[flop]} and {suffix}{index}")
                        break
                    on_chain[flop] = f"{suffix}{index}"
                    flops.append(flop)
                    source = root_port(net_of.get((flop, "CLK")), True)
                    if source != clock:
                        self.fail(f"scan: {flop} on chain {suffix}{index} is clocked from {source}, not {clock}")
                    net = net_of.get((flop, "Q"))
                if end is None:
                    continue
                lengths[suffix].append(len(flops))
                if end[2] != f"scan_out_{suffix}[{index}]":
                    self.fail(f"scan: chain {suffix}{index} ends at {end[2]}")
                other = [net_of.get((end[1], pin)) for pin in ("A", "B")]
                if "scan_en" not in [root_port(n, False) for n in other]:
                    self.fail(f"scan: the output gate of chain {suffix}{index} does not take scan_en")
                if flops and any(re.match(p, flops[-1]) for p in excluded):
                    self.fail(f"scan: chain {suffix}{index} ends on synchronizer {flops[-1]}")
            if lengths[suffix] and max(lengths[suffix]) - min(lengths[suffix]) > 1:
                self.fail(f"scan: {suffix} chains are {min(lengths[suffix])} to {max(lengths[suffix])} flops long")
            self.note(f"scan: {len(lengths[suffix])} {suffix} chains of {min(lengths[suffix], default=0)} to "
                      f"{max(lengths[suffix], default=0)} flops")
        scan_flops = {name for name, c in layout.components.items() if "SCD" in layout.masters[c["master"]]["pins"]}
        left_out = scan_flops - set(on_chain)
        if left_out:
            self.fail(f"scan: {len(left_out)} scan flops on no chain, first {sorted(left_out)[0]}")
        plain = [name for name, c in layout.components.items()
                 if re.search(r"__e?df\w+_\d+$", c["master"]) and not any(re.match(p, name) for p in excluded)]
        if plain:
            self.fail(f"scan: {len(plain)} flops outside the synchronizers are not scan flops, first {plain[0]}")

    @staticmethod
    def downstream_port(net, loads, passes, output_net):
        for _ in range(50):
            if net is None:
                return None
            targets = loads.get(net, [])
            ports = [pin for component, pin in targets if component == "PIN"]
            if ports:
                return ports[0]
            through = [component for component, pin in targets if component != "PIN" and passes(component)]
            if len(through) != 1:
                return None
            net = output_net(through[0])
        return None

    def run(self):
        self.check_outline()
        self.check_utilization()
        self.check_notch()
        self.check_macros()
        self.check_pins()
        self.check_layers()
        self.check_scan()


# MAIN
# A mutation is a regular expression, applied once to the DEF text, with its
# replacement and a phrase that the check must then report.

def check(def_path, settings_path):
    settings = read_settings(settings_path)
    lefs = [setting(settings, "TECH_LEF"), setting(settings, "SC_LEF")] + setting(settings, "ADDITIONAL_LEFS").split()
    checker = Checker(Layout(def_path, read_lef(lefs)), settings)
    checker.run()
    return checker


def read_mutations(path):
    mutations = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise CheckError(f"{path}:{number}: needs four fields parted by tabs")
        mutations.append(fields)
    return mutations


def run_mutations(def_path, settings_path, mutations_path):
    baseline = check(def_path, settings_path).failures
    text = Path(def_path).read_text()
    passed = failed = 0
    folder = Path(tempfile.mkdtemp(prefix="check_floorplan_", dir=Path(def_path).parent))
    try:
        for name, pattern, replacement, expected in read_mutations(mutations_path):
            mutated, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
            target = folder / f"{name}.def"
            target.write_text(mutated)
            failures = check(target, settings_path).failures if count else []
            new = [f for f in failures if f not in baseline and expected in f]
            if count and new:
                passed += 1
                print(f"ok    {name}: {new[0]}")
            else:
                failed += 1
                reason = "pattern matches nothing" if not count else f"no new failure with '{expected}'"
                print(f"FAIL  {name}: {reason}")
    finally:
        shutil.rmtree(folder)
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan plan.")
    parser.add_argument("def_file", help="placed design")
    parser.add_argument("--settings", default="flow/settings.mk", help="the flow's settings")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--mutations", help="run these mutations of the DEF, each of which must fail the check")
    options = parser.parse_args()

    try:
        if options.mutations:
            return 0 if run_mutations(options.def_file, options.settings, options.mutations) else 1
        checker = check(options.def_file, options.settings)
    except (CheckError, OSError, KeyError, AttributeError, ValueError) as error:
        print(f"check_floorplan: FAIL, cannot check {options.def_file}: {error!r}")
        return 1

    lines = checker.lines + [f"FAIL {failure}" for failure in checker.failures]
    verdict = "FAIL" if checker.failures else "PASS"
    lines.append(f"check_floorplan: {verdict}, {len(checker.failures)} failures in {options.def_file}")
    print("\n".join(lines))
    if options.report:
        Path(options.report).write_text("\n".join(lines) + "\n")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
