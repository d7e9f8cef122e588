#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def fail(name, message, folder):
    print(f"{name}: FAILED, {message}")
    log = folder / "run.log"
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            if "diagnosis:" in line or "Verdict:" in line:
                print("  " + line.split("[eqcheck] ", 1)[-1])
    print(f"  see {folder}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Judge one eqcheck run and print its verdict on one line.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--name", required=True)
    parser.add_argument("--dropped-cells", default="", help="regular expression of cells that may be dropped")
    parser.add_argument("--expect-difference", action="store_true")
    args = parser.parse_args()
    name = args.name

    # EXIT CODE AND REPORT
    try:
        code = int((args.folder / "exit_code").read_text())
    except (OSError, ValueError):
        fail(name, "the run left no exit code", args.folder)
    if code == 124:
        fail(name, "stopped by the time-out, beyond the wall budget", args.folder)
    try:
        report = json.loads((args.folder / "report.json").read_text())
        verdict = report["verdict"]
        comparison = report["comparison"]
        counted = report["counted"]
        wall = report["resources"]["wall_s"]
        budget = report["budgets"]["wall_s"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(name, f"exit {code} and no readable report ({error})", args.folder)
    if report.get("exit_code") != code:
        fail(name, f"exit {code}, but the report says {report.get('exit_code')}", args.folder)
    timing = f"{wall:.0f} s of {budget} s"

    # INJECTED FAULT
    # A fault found with registers left unpaired can end as exit 2 rather than 1.
    # Exit 2 only counts when the run names points that differ.
    if args.expect_difference:
        differing = comparison["differences_found"] or (report.get("diagnosis") or {}).get("failing_found", 0)
        if code in (1, 2) and differing:
            print(f"{name}: {verdict} as expected (exit {code}), {differing} points differ, {timing}")
            return
        fail(name, f"the fault was not found ({verdict}, exit {code})", args.folder)

    # PROOF
    if code != 0 or verdict != "EQUIVALENT":
        fail(name, f"{verdict} (exit {code}): {report.get('why', '')}", args.folder)
    proved = comparison["compare_points_compared"]
    if proved == 0 or proved != comparison["compare_points_comparable"] or comparison["sat_result"] != "UNSAT":
        fail(name, f"{proved} of {comparison['compare_points_comparable']} points proved", args.folder)

    # DROPPED INSTANCES
    # Only cells without a logic function (taps, decaps, fill) may go.
    dropped = counted["instances_dropped"]
    passive = 0
    if args.dropped_cells:
        pattern = re.compile(r"^\s*(\S+)\s+\S+\s*\(", re.M)
        cells = re.compile(args.dropped_cells)
        text = (args.folder / "in" / "net.v").read_text()
        passive = sum(1 for match in pattern.finditer(text) if cells.search(match.group(1)))
    if dropped[0] != 0 or dropped[1] != passive:
        fail(name, f"{dropped[0]} RTL and {dropped[1]} netlist instances dropped, of {passive} passive cells", args.folder)

    outputs = counted["outputs_compared"]
    pins = counted["box_pins_compared"]
    golden, candidate = counted["stores"]
    held = [item for item in report.get("assumes", []) if item.startswith("inputs held")]
    figures = [
        f"{proved} points proved ({outputs} outputs, {pins} macro pins, {proved - outputs - pins} others)",
        f"{golden} registers in the RTL and {candidate} in the netlist",
    ]
    if passive:
        figures.append(f"{passive} passive instances dropped")
    figures += held + [timing]
    print(f"{name}: EQUIVALENT, " + ", ".join(figures))


if __name__ == "__main__":
    main()
