#!/usr/bin/env python3
import argparse
import math
import re
import sys


class ModelError(Exception):
    pass


# LIBERTY GROUPS

def skip_string_or_comment(text, position):
    """Position after a quoted string or comment that starts at position, else None."""
    if text.startswith('"', position):
        end = text.find('"', position + 1)
    elif text.startswith("/*", position):
        end = text.find("*/", position + 2) + 1
    else:
        return None
    if end <= position:
        raise ModelError(f"unterminated string or comment at offset {position}")
    return end + 1


def closing_brace(text, start):
    """Offset of the brace that closes the one just before start."""
    depth = 1
    position = start
    while position < len(text):
        after = skip_string_or_comment(text, position)
        if after is not None:
            position = after
            continue
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise ModelError(f"group opened before offset {start} is not closed")


def groups(text, start, end, head):
    """(argument, body start, body end, argument span) of each group named head directly inside text[start:end]."""
    found = []
    pattern = re.compile(r"\b(\w+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        close = closing_brace(text, match.end())
        if match.group(1) == head:
            found.append((match.group(2).strip().strip('"'), match.end(), close, match.span(2)))
        position = close + 1


def attribute(text, start, end, name):
    match = re.compile(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", re.M).search(text, start, end)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in text.split(",")]


# TEMPLATES

def read_templates(text, library_start, library_end):
    templates = {}
    end_of_templates = None
    for name, start, end, _ in groups(text, library_start, library_end, "lu_table_template"):
        end_of_templates = text.index("\n", end) + 1
        body = text[start:end]
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = {key: numbers(value) for key, value in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"\s*\)", body)}
        templates[name] = (variables, indices)
    if end_of_templates is None:
        raise ModelError("the model holds no table template")
    return templates, end_of_templates


# OUTPUT DELAY TABLES
# Every clock-to-output arc of the model, as its delay tables with their
# index points. A table that is not indexed by the clock's transition and
# the total output load stops the script, since it cannot be re-timed.

def output_tables(text):
    library = groups(text, 0, len(text), "library")
    if len(library) != 1:
        raise ModelError(f"expected one library group, found {len(library)}")
    cells = groups(text, library[0][1], library[0][2], "cell")
    if len(cells) != 1:
        raise ModelError(f"expected one cell, found {len(cells)}")
    templates, end_of_templates = read_templates(text, library[0][1], library[0][2])
    tables = []
    pins = [(pin, start, end, None) for pin, start, end, _ in groups(text, cells[0][1], cells[0][2], "pin")]
    for _, bus_start, bus_end, _ in groups(text, cells[0][1], cells[0][2], "bus"):
        bus_direction = attribute(text, bus_start, bus_end, "direction")
        pins += [(pin, start, end, bus_direction) for pin, start, end, _ in groups(text, bus_start, bus_end, "pin")]
    for pin, pin_start, pin_end, bus_direction in pins:
        if (attribute(text, pin_start, pin_end, "direction") or bus_direction) != "output":
            continue
        for _, arc_start, arc_end, _ in groups(text, pin_start, pin_end, "timing"):
            kind = attribute(text, arc_start, arc_end, "timing_type")
            if kind in ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"):
                continue
            if kind != "rising_edge":
                raise ModelError(f"pin {pin}: output arc of type {kind} is not handled")
            clock = attribute(text, arc_start, arc_end, "related_pin")
            condition = attribute(text, arc_start, arc_end, "sdf_cond")
            if condition not in (None, "1'b1"):
                raise ModelError(f"pin {pin}: sdf_cond {condition} is not handled")
            for table in ("cell_rise", "cell_fall"):
                found = groups(text, arc_start, arc_end, table)
                if len(found) != 1:
                    raise ModelError(f"pin {pin}, clock {clock}: {len(found)} {table} tables")
                template, start, end, template_span = found[0]
                if template not in templates:
                    raise ModelError(f"pin {pin}: table {table} names no known template ({template})")
                variables, indices = templates[template]
                if variables != {"1": "input_net_transition", "2": "total_output_net_capacitance"}:
                    raise ModelError(f"pin {pin}: template {template} is indexed by {variables}")
                if "index_" in text[start:end]:
                    raise ModelError(f"pin {pin}: table {table} overrides its template's indices")
                values = re.search(r"values\s*\((.*?)\)\s*;", text[start:end], re.S)
                if not values:
                    raise ModelError(f"pin {pin}: table {table} holds no values")
                rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
                if len(rows) != len(indices["1"]) or any(len(row) != len(indices["2"]) for row in rows):
                    raise ModelError(f"pin {pin}: table {table} does not fit template {template}")
                tables.append({
                    "pin": pin, "clock": clock, "early": condition is not None, "table": table,
                    "transitions": indices["1"], "loads": indices["2"], "rows": rows,
                    "span": (start + values.start(1), start + values.end(1)), "template_span": template_span,
                })
    if not tables:
        raise ModelError("the model holds no clock-to-output arc")
    return tables, end_of_templates


# INDEX POINTS
# The writer keeps few points where a table is nearly linear, and between
# them the timer's arrival at 20 fF lay up to 4 ps above the interpolated
# table at ss. Each re-timed table is therefore indexed by every point that
# any table of its clock or pin has, with a point added halfway between
# each pair, geometrically for the loads.

def refine(points, geometric):
    points = sorted(set(points))
    refined = set(points)
    for low, high in zip(points, points[1:]):
        refined.add(math.sqrt(low * high) if geometric and low > 0 else (low + high) / 2)
    return sorted(round(value, 7) for value in refined)


def index_grids(tables):
    transitions = {}
    loads = {}
    pin_capacitance = {}
    pin_clock = {}
    for table in tables:
        transitions.setdefault(table["clock"], set()).update(table["transitions"])
        loads.setdefault(table["pin"], set()).update(table["loads"])
        pin_clock.setdefault(table["pin"], set()).add(table["clock"])
        # The first load point is the model's own pin capacitance, to which
        # the top adds its external load
        first = pin_capacitance.setdefault(table["pin"], table["loads"][0])
        if abs(first - table["loads"][0]) > 1e-7:
            raise ModelError(f"pin {table['pin']}: tables start at loads {first} and {table['loads'][0]}")
    for pin, clocks in pin_clock.items():
        if len(clocks) != 1:
            raise ModelError(f"pin {pin} has arcs from {len(clocks)} clocks")
    return ({clock: refine(values, False) for clock, values in transitions.items()},
            {pin: refine(values, True) for pin, values in loads.items()},
            pin_capacitance, {pin: clocks.pop() for pin, clocks in pin_clock.items()})


def external_load(pin_capacitance, load):
    return round(load - pin_capacitance, 7)


def write_points(tables, out):
    transitions, loads, pin_capacitance, pin_clock = index_grids(tables)
    with open(out, "w") as stream:
        for clock in sorted(transitions):
            stream.write("\t".join(["clock", clock] + [f"{value:.7f}" for value in transitions[clock]]) + "\n")
        for pin in sorted(loads):
            external = [f"{external_load(pin_capacitance[pin], value):.7f}" for value in loads[pin]]
            stream.write("\t".join(["port", pin, pin_clock[pin]] + external) + "\n")


# ARRIVALS
# One line for each port and point: port, clock transition, external load,
# then the latest and earliest rise and fall arrivals at the port.

def read_arrivals(path):
    arrivals = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ModelError(f"{path}:{number}: expected 7 fields, found {len(fields)}")
            try:
                values = [float(field) for field in fields[1:]]
            except ValueError:
                raise ModelError(f"{path}:{number}: unparsed line: {line.strip()}")
            if not all(math.isfinite(value) for value in values):
                raise ModelError(f"{path}:{number}: arrival not finite: {line.strip()}")
            transition, load, latest_rise, latest_fall, earliest_rise, earliest_fall = values
            arrivals[(fields[0], round(transition, 7), round(load, 7))] = {
                ("late", "cell_rise"): latest_rise, ("late", "cell_fall"): latest_fall,
                ("early", "cell_rise"): earliest_rise, ("early", "cell_fall"): earliest_fall,
            }
    return arrivals


def retime(model, arrivals_path, out, report_path):
    text = open(model).read()
    tables, end_of_templates = output_tables(text)
    transitions, loads, pin_capacitance, _ = index_grids(tables)
    arrivals = read_arrivals(arrivals_path)

    def arrival(table, side, transition, load):
        key = (table["pin"], round(transition, 7), external_load(pin_capacitance[table["pin"]], load))
        if key not in arrivals:
            raise ModelError(f"no arrival for pin {table['pin']} at transition {transition} and load {load}")
        return arrivals[key][(side, table["table"])]

    # Written tables against the timer at the writer's own points
    changes = {}
    for table in tables:
        side = "early" if table["early"] else "late"
        for row, transition in enumerate(table["transitions"]):
            for column, load in enumerate(table["loads"]):
                change = table["rows"][row][column] - arrival(table, side, transition, load)
                worst = changes.get(side)
                if worst is None or abs(change) > abs(worst[0]):
                    changes[side] = (change, table["pin"], transition, load)

    # New tables on the refined points, one template for each pair of grids
    templates = {}
    edits = []
    for table in tables:
        side = "early" if table["early"] else "late"
        rows = transitions[table["clock"]]
        columns = loads[table["pin"]]
        name = templates.setdefault((tuple(rows), tuple(columns)), f"retimed_{len(templates) + 1}")
        values = ",\\\n ".join(
            '"' + ",".join(f"{arrival(table, side, transition, load):.5f}" for load in columns) + '"'
            for transition in rows)
        edits.append((table["template_span"], name))
        edits.append((table["span"], values))
    definitions = "".join(
        f"  lu_table_template({name}) {{\n"
        f"    variable_1 : input_net_transition;\n"
        f"    variable_2 : total_output_net_capacitance;\n"
        f"    index_1(\"{','.join(f'{value:.7g}' for value in rows)}\");\n"
        f"    index_2(\"{','.join(f'{value:.7g}' for value in columns)}\");\n"
        f"  }}\n"
        for (rows, columns), name in templates.items())
    edits.append(((end_of_templates, end_of_templates), definitions))

    # Edits from the end, so that earlier offsets stay valid
    for (start, end), replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + text[end:]
    header = "/* Clock-to-output tables re-timed by flow/views.tcl and scripts/model_tables.py. */\n"
    text = re.sub(r"(library\s*\([^)]*\)\s*\{\n)", lambda match: match.group(1) + "  " + header, text, count=1)
    with open(out, "w") as stream:
        stream.write(text)

    pins = len({table["pin"] for table in tables})
    lines = [f"re-timed {len(tables)} tables of {pins} output pins on {len(templates)} new templates"]
    for side in ("late", "early"):
        if side in changes:
            change, pin, transition, load = changes[side]
            lines.append(f"{side} tables: written {change * 1000:+.2f} ps from the timer at most, at {pin} "
                         f"(clock transition {transition} ns, load {load} pF)")
        else:
            lines.append(f"{side} tables: none")
    with open(report_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Re-time the clock-to-output tables of a block timing model.")
    commands = parser.add_subparsers(dest="command", required=True)
    points = commands.add_parser("points", help="list the index points of the clock-to-output tables")
    points.add_argument("model")
    points.add_argument("--out", required=True)
    tables = commands.add_parser("retime", help="write the model with the timer's arrivals in those tables")
    tables.add_argument("model")
    tables.add_argument("arrivals")
    tables.add_argument("--out", required=True)
    tables.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.command == "points":
            write_points(output_tables(open(args.model).read())[0], args.out)
        else:
            retime(args.model, args.arrivals, args.out, args.report)
    except (ModelError, OSError) as error:
        print(f"model_tables: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
