#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef_outline import OutlineError, outline_boxes, overlap, read_die, subtract_all  # noqa: E402


class ReadbackError(Exception):
    pass


# NETLIST PORTS

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*|\\\S+)\s*;")


def netlist_ports(path, top):
    """Ports of module top as {bit name: direction}, with the declarations in order."""
    ports = {}
    declarations = []
    inside = False
    try:
        stream = open(path)
    except OSError as error:
        raise ReadbackError(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\S+\s+\S+\s*\(", line):
                break
            match = DECLARATION.match(line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            declarations.append((direction, high, low, name))
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    if not inside:
        raise ReadbackError(f"{path} holds no module {top}")
    if not ports:
        raise ReadbackError(f"{path}: module {top} declares no port")
    return ports, declarations


def write_wrapper(netlist, top, out):
    _, declarations = netlist_ports(netlist, top)
    names = [name for _, _, _, name in declarations]
    lines = [f"module {top}_context ({', '.join(names)});"]
    for direction, high, low, name in declarations:
        width = f" [{high}:{low}]" if high is not None else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {top} u_block (\n    {connections});", "endmodule", ""]
    Path(out).write_text("\n".join(lines))
    print(f"{out}: {top}_context around one {top}, {len(names)} port declarations")


# LEF

def read_dump(path):
    macro = None
    pins = {}
    obstructions = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadbackError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[0] == "macro" and len(words) == 5:
            macro = (words[1], words[2], float(words[3]), float(words[4]))
        elif words[0] == "pin" and len(words) == 8:
            pins.setdefault(words[1], {"use": words[2], "shapes": []})["shapes"].append(
                (words[3], tuple(float(value) for value in words[4:])))
        elif words[0] == "obstruction" and len(words) == 6:
            obstructions.setdefault(words[1], []).append(tuple(float(value) for value in words[2:]))
        else:
            raise ReadbackError(f"{path}:{number}: line not read: {line}")
    if macro is None:
        raise ReadbackError(f"{path} names no macro")
    return macro, pins, obstructions


def view_messages(log):
    """Warnings and errors printed while the view itself was read."""
    try:
        text = Path(log).read_text()
    except OSError as error:
        raise ReadbackError(f"cannot read {log}: {error}")
    match = re.search(r"^READBACK view begin$(.*?)^READBACK view end$", text, re.S | re.M)
    if not match:
        raise ReadbackError(f"{log}: the session did not get through reading the view")
    return [line for line in match.group(1).splitlines() if re.search(r"warning|error", line, re.I)]


def check_lef(args):
    findings = []
    lines = []
    messages = view_messages(args.log)
    findings += [f"message while reading the view: {message}" for message in messages]
    (name, kind, width, height), pins, obstructions = read_dump(args.dump)
    lines.append(f"macro {name} {kind} {width:.3f} x {height:.3f} um")

    # Outline
    try:
        units, points = read_die(args.def_file)
    except OutlineError as error:
        raise ReadbackError(str(error))
    die = outline_boxes(points)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    bounding = (min(xs), min(ys), max(xs), max(ys))
    if (round(width * units), round(height * units)) != (bounding[2] - bounding[0], bounding[3] - bounding[1]):
        findings.append(f"macro size {width} x {height} differs from the die of {args.def_file}")
    free = subtract_all([bounding], die)
    for box in free:
        lines.append("outside the die: " + " ".join(f"{value / units:.3f}" for value in box))

    # Pins against the netlists
    signal_ports, _ = netlist_ports(args.netlist, name)
    supply_ports, _ = netlist_ports(args.pg_netlist, name)
    signal_pins = {pin for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")}
    supply_pins = set(pins) - signal_pins
    lines.append(f"pins {len(pins)}: {len(signal_pins)} signal, {len(supply_pins)} supply ({' '.join(sorted(supply_pins))})")
    lines.append(f"netlist ports {len(signal_ports)}, with supplies {len(supply_ports)}")
    for pin in sorted(set(signal_ports) - signal_pins):
        findings.append(f"port {pin} of {args.netlist} has no pin in the LEF")
    for pin in sorted(signal_pins - set(signal_ports)):
        findings.append(f"pin {pin} of the LEF is no port of {args.netlist}")
    for pin in sorted(set(supply_ports) - set(signal_ports) - supply_pins):
        findings.append(f"supply port {pin} of {args.pg_netlist} has no pin in the LEF")
    for pin in sorted(supply_pins - set(supply_ports)):
        findings.append(f"supply pin {pin} of the LEF is no port of {args.pg_netlist}")

    # Obstructions and the notch
    for layer in args.layers:
        count = len(obstructions.get(layer, []))
        lines.append(f"obstructions on {layer:<5} {count:6d}")
        if count == 0:
            findings.append(f"no obstruction on {layer}")
    in_notch = []
    scaled = [tuple(value / units for value in box) for box in free]
    for layer, boxes in sorted(obstructions.items()):
        in_notch += [f"obstruction on {layer} at {box}" for box in boxes if any(overlap(box, part) for part in scaled)]
    for pin, data in sorted(pins.items()):
        in_notch += [f"pin {pin} on {layer} at {box}" for layer, box in data["shapes"]
                     if any(overlap(box, part) for part in scaled)]
    lines.append(f"shapes outside the die: {len(in_notch)}")
    findings += [f"outside the die: {shape}" for shape in in_notch[:20]]
    if len(in_notch) > 20:
        findings.append(f"and {len(in_notch) - 20} more shapes outside the die")
    return lines, findings


# TOP TRIAL

def check_top(args):
    origin = None
    die = None
    added = []
    nets = {}
    try:
        lines_read = Path(args.dump).read_text().splitlines()
    except OSError as error:
        raise ReadbackError(f"cannot read {args.dump}: {error}")
    for number, line in enumerate(lines_read, 1):
        words = line.split()
        if words and words[0] == "origin" and len(words) == 3:
            origin = (float(words[1]), float(words[2]))
        elif words and words[0] == "die" and len(words) == 3:
            die = (float(words[1]), float(words[2]))
        elif words and words[0] == "added" and len(words) == 3:
            added.append(words[2])
        elif words and words[0] == "net" and len(words) == 6:
            nets[words[1]] = (words[2], int(words[3]), int(words[4]))
        else:
            raise ReadbackError(f"{args.dump}:{number}: line not read: {line}")
    if origin is None or die is None:
        raise ReadbackError(f"{args.dump} gives no origin or die")

    # Violations as the router wrote them, one block of lines each
    try:
        text = Path(args.drc).read_text()
    except OSError as error:
        raise ReadbackError(f"cannot read {args.drc}: {error}")
    violations = re.findall(r"violation type: (.+?)\n.*?bbox = (\([^)]*\) - \([^)]*\)) on Layer (\S+)", text, re.S)
    if text.count("violation type:") != len(violations):
        raise ReadbackError(f"{args.drc}: {text.count('violation type:')} violations, {len(violations)} read")

    lines = [f"block at ({origin[0]}, {origin[1]}) um in a die of {die[0]:.2f} x {die[1]:.2f} um",
             f"nets {len(nets)}, routed {sum(1 for state, _, _ in nets.values() if state == 'routed')}",
             "cells the router added: " + (", ".join(f"{added.count(name)} {name}" for name in sorted(set(added))) or "none"),
             f"routing violations {len(violations)}"]
    findings = []
    ports, _ = netlist_ports(args.netlist, args.top)
    for port in sorted(set(ports) - set(nets)):
        findings.append(f"port {port} has no net in the top")
    for name, (state, block_pins, top_pins) in sorted(nets.items()):
        if state != "routed":
            findings.append(f"net {name} is not routed")
        if (block_pins, top_pins) != (1, 1):
            findings.append(f"net {name} joins {block_pins} block pins and {top_pins} top pins, not one each")
    kinds = {}
    for kind, box, layer in violations:
        kinds.setdefault(f"{kind} on {layer}", []).append(box)
    for kind, boxes in sorted(kinds.items()):
        findings.append(f"{len(boxes)} routing violations: {kind}, first at {boxes[0]}")
    return lines, findings


# TIMING

def read_pairs(path):
    values = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadbackError(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if words[0] in ("setup", "hold") and len(words) == 2:
            values[words[0]] = float(words[1])
        else:
            raise ReadbackError(f"{path}: line not read: {line}")
    return values


def check_slack(args):
    try:
        figures = json.loads(Path(args.signoff).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise ReadbackError(f"cannot read the sign-off figures of {args.signoff}: {error}")
    lines = [f"sign-off figures from {args.signoff}, tolerance {args.tolerance * 1000:.1f} ps",
             f"{'mode':<6} {'corner':<13} {'check':<6} {'views':>10} {'sign-off':>10} {'diff ps':>8}"]
    findings = []
    for item in args.results:
        mode, corner, path = item.split(":", 2)
        values = read_pairs(path)
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if check not in values:
                findings.append(f"{path} holds no {check} slack")
                continue
            if key not in figures:
                findings.append(f"{args.signoff} has no figure {key}")
                continue
            difference = values[check] - figures[key]
            lines.append(f"{mode:<6} {corner:<13} {check:<6} {values[check]:10.6f} {figures[key]:10.6f} "
                         f"{difference * 1000:8.2f}")
            if abs(difference) > args.tolerance:
                findings.append(f"{check} slack of {mode} at {corner} is {values[check]:.6f} ns from the views, "
                                f"{figures[key]:.6f} ns at sign-off ({difference * 1000:+.1f} ps)")
    return lines, findings


PORT_CHECKS = {"input": ("setup", "hold"), "output": ("max", "min")}
HELD = {"false_path": "false path from the port in the SDC", "case_0": "held at 0 by case analysis",
        "case_1": "held at 1 by case analysis", "constant_0": "constant 0 in this mode",
        "constant_1": "constant 1 in this mode", "unloaded": "no load in the netlist"}


class PortArcs:
    def __init__(self, path):
        self.arcs = {}
        self.held = {}
        self.clocks = set()
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise ReadbackError(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if words and words[0] == "port" and len(words) == 6 and words[4] in PORT_CHECKS.get(words[2], ()):
                self.arcs.setdefault((words[1], words[4]), {})[words[3]] = float(words[5])
                self.held.setdefault(words[1], {})
            elif words and words[0] == "none" and len(words) == 5 and words[3] in PORT_CHECKS.get(words[2], ()):
                self.held.setdefault(words[1], {})[words[3]] = words[4]
            elif words and words[0] == "clock" and len(words) == 2:
                self.clocks.add(words[1])
            else:
                raise ReadbackError(f"{path}: line not read: {line}")

    def ports(self):
        return set(self.held) | self.clocks


def listed(names, limit=8):
    names = sorted(names)
    return " ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def check_ports(args):
    netlist = PortArcs(args.netlist_ports)
    model = PortArcs(args.model_ports)
    ports, _ = netlist_ports(args.netlist, args.top)
    findings = []
    for arcs, path in ((netlist, args.netlist_ports), (model, args.model_ports)):
        missing = set(ports) - arcs.ports()
        if missing:
            findings.append(f"{path} leaves out {len(missing)} ports of {args.netlist}: {listed(missing)}")
        unknown = arcs.ports() - set(ports)
        if unknown:
            findings.append(f"{path} times {len(unknown)} ports that {args.netlist} lacks: {listed(unknown)}")

    # Arcs of each port
    rows = []
    differences = []
    not_compared = {}
    compared_ports = set()
    for port in sorted(ports):
        if port in netlist.clocks or port in model.clocks:
            if not (port in netlist.clocks and port in model.clocks):
                findings.append(f"port {port} is a clock in only one of the sessions")
            continue
        direction = ports[port]
        if direction not in PORT_CHECKS:
            findings.append(f"port {port} is {direction}, which neither session times")
            continue
        for check in PORT_CHECKS[direction]:
            netlist_slacks = netlist.arcs.get((port, check), {})
            model_slacks = model.arcs.get((port, check), {})
            for clock in sorted(set(netlist_slacks) | set(model_slacks)):
                if clock not in model_slacks:
                    findings.append(f"{check} at port {port} against {clock}: the model has no arc, the netlist has "
                                    f"a path with slack {netlist_slacks[clock]:.6f} ns")
                    continue
                if clock not in netlist_slacks:
                    findings.append(f"{check} at port {port} against {clock}: the netlist has no path, the model has "
                                    f"an arc with slack {model_slacks[clock]:.6f} ns")
                    continue
                difference = model_slacks[clock] - netlist_slacks[clock]
                compared_ports.add(port)
                differences.append((difference, port, check, clock))
                rows.append(f"{port:<18} {direction:<7} {clock:<6} {check:<6} {netlist_slacks[clock]:10.6f} "
                            f"{model_slacks[clock]:10.6f} {difference * 1000:8.2f}")
                if difference > args.tolerance or -difference > args.pessimism:
                    findings.append(f"{check} at port {port} against {clock}: model {model_slacks[clock]:.6f} ns, "
                                    f"netlist {netlist_slacks[clock]:.6f} ns ({difference * 1000:+.1f} ps)")
            if netlist_slacks or model_slacks:
                continue
            reason = netlist.held.get(port, {}).get(check)
            if reason is None:
                findings.append(f"{args.netlist_ports} gives neither a path nor a reason for {check} at port {port}")
            elif reason not in HELD:
                findings.append(f"{check} at port {port}: no path in the netlist and no arc in the model, and "
                                f"nothing in the netlist holds the port")
            else:
                not_compared.setdefault((HELD[reason], direction), {}).setdefault(port, []).append(check)

    # Summary
    arc_counts = {}
    for _, port, check, _ in differences:
        arc_counts[check] = arc_counts.get(check, 0) + 1
    counts = ", ".join(f"{check} {arc_counts.get(check, 0)}" for checks in PORT_CHECKS.values() for check in checks)
    unchecked = {port for group in not_compared.values() for port in group} - compared_ports
    clocks = sorted(netlist.clocks & model.clocks)
    lines = [f"timing model against the netlist with SPEF in {args.mode} mode, port slack against its clock port: "
             f"setup and hold of inputs, clock-to-output max and min of outputs",
             f"the model's slack may lie {args.tolerance * 1000:.1f} ps above the netlist's and "
             f"{args.pessimism * 1000:.1f} ps below",
             f"ports {len(ports)}: {len(compared_ports)} compared on {len(differences)} arcs ({counts}), "
             f"{len(unchecked)} without an arc, {len(clocks)} clocks"]
    if differences:
        low = min(differences)
        high = max(differences)
        lines.append(f"furthest below {low[0] * 1000:+8.2f} ps, {low[2]} at {low[1]} against {low[3]}")
        lines.append(f"furthest above {high[0] * 1000:+8.2f} ps, {high[2]} at {high[1]} against {high[3]}")
    else:
        findings.append("no arc was compared")
    lines.append(f"clock ports {' '.join(clocks)}: no arc of their own is compared, their insertion delay is part "
                 f"of every arc above")
    for (reason, direction), group in sorted(not_compared.items()):
        for checks in sorted({tuple(checks) for checks in group.values()}):
            names = [port for port, held in group.items() if tuple(held) == checks]
            lines.append(f"not compared, {direction} {' and '.join(checks)}, {reason}: {' '.join(names)}")

    details = ["", f"{'port':<18} {'dir':<7} {'clock':<6} {'check':<6} {'netlist':>10} {'model':>10} {'diff ps':>8}"]
    return lines, findings, details + rows


# NETLISTS AND GDS

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def instances(path):
    """(cell, name, pins) of every instance in a flat netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadbackError(f"cannot read {path}: {error}")
    return [(cell, name, dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)))
            for cell, name, body in STATEMENT.findall(text) if cell != "module"]


def check_netlists(args):
    lines = []
    findings = []
    physical = re.compile(args.physical)
    timing = instances(args.netlist)
    supplied = instances(args.pg_netlist)
    left = [cell for cell, _, _ in timing if physical.fullmatch(cell)]
    lines.append(f"{args.netlist}: {len(timing)} instances, {len(left)} fill, tap or decap")
    if left:
        findings.append(f"{args.netlist} holds {len(left)} fill, tap or decap instances, such as {left[0]}")
    if not timing:
        findings.append(f"{args.netlist} holds no instance")
    kept = sum(1 for cell, _, _ in supplied if physical.fullmatch(cell))
    lines.append(f"{args.pg_netlist}: {len(supplied)} instances, {kept} fill, tap or decap")
    for prefix, supplies in (("sky130_sram_", {"vccd1": "VPWR", "vssd1": "VGND"}),
                             ("sky130_fd_sc_", {"VPWR": "VPWR", "VGND": "VGND"})):
        group = [(name, pins) for cell, name, pins in supplied if cell.startswith(prefix)]
        bare = [name for name, pins in group if any(pins.get(pin) != net for pin, net in supplies.items())]
        wanted = " and ".join(f"{pin} on {net}" for pin, net in supplies.items())
        lines.append(f"  {len(group)} {prefix}* instances, {len(bare)} without {wanted}")
        if not group:
            findings.append(f"{args.pg_netlist} holds no {prefix}* instance")
        if bare:
            findings.append(f"{len(bare)} {prefix}* instances of {args.pg_netlist} lack {wanted}, such as {bare[0]}")
    ports, _ = netlist_ports(args.pg_netlist, args.top)
    for supply in ("VPWR", "VGND"):
        if supply not in ports:
            findings.append(f"{args.pg_netlist} has no supply port {supply}")
    return lines, findings


def check_gds(args):
    try:
        import klayout.db as db
    except ImportError as error:
        raise ReadbackError(f"the klayout module is missing: {error}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise ReadbackError(f"cannot read {args.gds}: {error}")
    top = [cell.name for cell in layout.top_cells()]
    lines = [f"{args.gds}: top cells {' '.join(top)}, {layout.cells()} cells"]
    if top != [args.top]:
        return lines, [f"{args.gds} has the top cells {top}, not {args.top} alone"]
    units, points = read_die(args.def_file)
    box = layout.top_cell().dbbox()
    lines.append(f"extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    width = (max(x for x, _ in points) - min(x for x, _ in points)) / units
    height = (max(y for _, y in points) - min(y for _, y in points)) / units
    findings = []
    if box.width() > width + 1e-6 or box.height() > height + 1e-6:
        findings.append(f"{args.gds} reaches {box.width():.3f} x {box.height():.3f} um, beyond the die")
    return lines, findings


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Judge the read-back of the hand-off views.")
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="write a top that holds the block once, for its timing model")
    wrapper.add_argument("netlist")
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("dump", help="shapes of the macro as the router read them")
    lef.add_argument("--log", required=True, help="log of the reading session")
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--pg-netlist", required=True)
    lef.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die polygon")
    lef.add_argument("--layers", nargs="+", required=True, help="layers that must be obstructed")

    slack = commands.add_parser("slack")
    slack.add_argument("results", nargs="+", metavar="MODE:CORNER:FILE")
    slack.add_argument("--signoff", required=True, help="report.json of the sign-off run")

    ports = commands.add_parser("ports")
    ports.add_argument("netlist_ports")
    ports.add_argument("model_ports")
    ports.add_argument("--netlist", required=True, help="timing netlist, for its ports")
    ports.add_argument("--top", required=True)
    ports.add_argument("--mode", required=True, help="mode of the timing model")

    netlists = commands.add_parser("netlists")
    netlists.add_argument("netlist")
    netlists.add_argument("pg_netlist")
    netlists.add_argument("--top", required=True)
    netlists.add_argument("--physical", required=True, help="pattern of the fill, tap and decap cells")

    gds = commands.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("--top", required=True)
    gds.add_argument("--def", dest="def_file", required=True)

    top = commands.add_parser("top")
    top.add_argument("dump", help="nets of the top trial as the router left them")
    top.add_argument("--drc", required=True, help="the router's violation report")
    top.add_argument("--netlist", required=True, help="timing netlist, for its ports")
    top.add_argument("--top", required=True)

    for command in (lef, slack, ports, netlists, gds, top):
        command.add_argument("--report", required=True)
    for command in (slack, ports):
        command.add_argument("--tolerance", type=float, default=0.005, help="in ns")
    ports.add_argument("--pessimism", type=float, default=0.010,
                       help="in ns, how far the model's slack may lie below the netlist's")
    args = parser.parse_args()

    checks = {"lef": check_lef, "slack": check_slack, "ports": check_ports, "netlists": check_netlists,
              "gds": check_gds, "top": check_top}
    try:
        if args.command == "wrapper":
            write_wrapper(args.netlist, args.top, args.out)
            return 0
        lines, findings, *details = checks[args.command](args)
    except (ReadbackError, OutlineError, OSError, ValueError, IndexError) as error:
        lines, findings, details = [], [f"check could not run: {error}"], []

    # Long tables go to the report alone
    verdict = f"FAIL {args.command}: {len(findings)} findings" if findings else f"PASS {args.command}"
    flagged = [f"  {finding}" for finding in findings]
    table = details[0] if details else []
    Path(args.report).write_text("\n".join(lines + table + flagged + [verdict]) + "\n")
    shown = flagged if len(flagged) <= 40 else flagged[:40] + [f"  and {len(flagged) - 40} more in {args.report}"]
    print("\n".join(lines + shown + [verdict]))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
