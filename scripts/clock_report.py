#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HEADER_KEYS = ("corner", "layout", "constraints", "parasitics")
TREE_TITLE = "clock propagated tree_cells sinks_on_port_net"
SINK_TITLE = "clock sinks count min_ns mean_ns max_ns skew_ns"
SINKS = ("registers", "srams", "port_registers")
NUMBER = r"-?\d+\.\d{3}"
TREE_ROW = re.compile(r"^(\S+)\s+(yes|no)\s+(\d+)\s+(\d+)$")
SINK_ROW = re.compile(rf"^(\S+)\s+(\w+)\s+(\d+)\s+(?:({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})|-\s+-\s+-\s+-)$")


class ReportError(Exception):
    pass


def read_report(path):
    """One corner's report, read strictly: a line that fits no part of it is an error."""
    path = Path(path)
    exit_file = path.with_suffix(".exit")
    if not exit_file.exists():
        raise ReportError(f"{exit_file} is missing, so the timing session left no exit code")
    try:
        lines = path.read_text().splitlines()
    except OSError:
        raise ReportError(f"{path} is missing, so the timing session wrote no report")
    report = {"exit": exit_file.read_text().strip(), "header": {}, "tree": {}, "sinks": {}, "failures": []}
    part = "header"
    for number, line in enumerate(lines, 1):
        text = " ".join(line.split())
        if not text:
            continue
        if text == TREE_TITLE:
            part = "tree"
            continue
        if text == SINK_TITLE:
            part = "sinks"
            continue
        if text.startswith("FAIL "):
            report["failures"].append(text[5:])
            continue
        key, _, value = line.partition(" ")
        tree = TREE_ROW.match(text)
        sink = SINK_ROW.match(text)
        if part == "header" and key in HEADER_KEYS:
            report["header"][key] = value.strip()
        elif part == "tree" and tree:
            report["tree"][tree.group(1)] = (tree.group(2), int(tree.group(3)), int(tree.group(4)))
        elif part == "sinks" and sink and sink.group(2) in SINKS:
            report["sinks"][(sink.group(1), sink.group(2))] = sink.groups()[2:]
        else:
            raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
    return report


def judge(paths, clocks):
    rows = []
    failures = []
    corners = []
    for path in paths:
        try:
            report = read_report(path)
        except ReportError as error:
            failures.append(str(error))
            continue
        corner = report["header"].get("corner", Path(path).stem)
        for key in HEADER_KEYS:
            if key not in report["header"]:
                failures.append(f"{corner}: the report has no {key} line")
        if report["exit"] != "0":
            failures.append(f"{corner}: the timing session exited with {report['exit']}")
        failures += [f"{corner}: {failure}" for failure in report["failures"]]
        corners.append((corner, report["header"].get("parasitics", "-")))
        for clock in clocks:
            tree = report["tree"].get(clock)
            found = []
            if tree is None:
                failures.append(f"{corner}: the tree section is missing clock {clock}")
            elif tree[0] != "yes":
                found.append(f"clock {clock} is ideal")
            elif tree[1] == 0 or tree[2] > 0:
                found.append(f"clock {clock} has no built tree")
            failures += [f"{corner}: {text}" for text in found
                         if not any(failure.startswith(text) for failure in report["failures"])]
            for sinks in SINKS:
                row = report["sinks"].get((clock, sinks))
                if row is None:
                    failures.append(f"{corner}: the {sinks} row of clock {clock} is missing")
                    continue
                if sinks != "srams" and (int(row[0]) == 0 or row[1] is None):
                    failures.append(f"{corner}: clock {clock} has no {sinks.replace('_', ' ')}")
                rows.append((corner, clock, sinks, row[0]) + tuple(value or "-" for value in row[1:]))
    return corners, rows, failures


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of each clock, one report per corner.")
    parser.add_argument("reports", nargs="+", help="reports of the timing sessions, one per corner")
    parser.add_argument("--clock", action="append", required=True, help="a clock that must be in every report")
    parser.add_argument("--report", help="file for a copy of the table")
    parser.add_argument("--expect", metavar="PHRASE",
                        help="pass only if the reports fail with this phrase, for the tests on bad layouts")
    options = parser.parse_args()

    corners, rows, failures = judge(options.reports, options.clock)
    lines = [f"{'corner':<14}parasitics"] + [f"{corner:<14}{parasitics}" for corner, parasitics in corners] + [""]
    lines.append(f"{'corner':<14}{'clock':<7}{'sinks':<16}{'count':>6}{'min_ns':>9}{'mean_ns':>9}{'max_ns':>9}{'skew_ns':>9}")
    lines += [f"{row[0]:<14}{row[1]:<7}{row[2]:<16}{row[3]:>6}" + "".join(f"{value:>9}" for value in row[4:])
              for row in rows]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("CLOCK REPORT FAIL" if failures else "CLOCK REPORT PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        Path(options.report).write_text(text)

    if options.expect is None:
        return 1 if failures else 0
    matched = [failure for failure in failures if options.expect in failure]
    if matched:
        print(f"PASS clock report fails as expected: {matched[0]}")
        return 0
    print(f"FAIL clock report: no failure with '{options.expect}'")
    return 1


if __name__ == "__main__":
    sys.exit(main())
