#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STAGES = ("floorplan", "pdn", "scan_swap", "global_place", "scan_stitch", "placed",
          "cts", "global_route", "route", "final")

# Instance name prefixes of the router's steps, first match wins
CLASSES = (
    ("tap and end cells", r"^(TAP_|PHY_EDGE_)"),
    ("filler", r"^FILLER"),
    ("antenna diode", r"^ANTENNA"),
    ("antenna buffer", r"^ant(buf|load)"),
    ("port buffer", r"^(input|output)\d+$|^scan_out_buffer"),
    ("scan output gate", r"^scan_out_(core|fab)_gate"),
    ("scan enable tree", r"^scan_en_buffer"),
    ("tie cell", r"conb|^tie"),
    ("clock tree", r"^(clkbuf|clkload|delaybuf|cts|sram_clock_delay)"),
    ("hold buffer", r"^hold\d+$"),
    ("slew and load repair", r"^(load_slew|max_cap|max_length|wire|fanout|split)\d+$"),
    ("timing rebuffer", r"^rebuffer\d+$"),
    ("timing remap", r"^remap\d+$"),
)


class DefError(Exception):
    pass


def components(path):
    """Instance name to master, from the COMPONENTS section of a DEF."""
    found = {}
    declared = None
    try:
        with open(path) as handle:
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if inside:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                    if match:
                        found[match.group(1).replace("\\", "")] = match.group(2)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}") from None
    if declared is None or declared != len(found):
        raise DefError(f"{path}: COMPONENTS declares {declared}, {len(found)} read")
    return found


def classify(name, master):
    if "conb_1" in master:
        return "tie cell"
    short = name.rsplit("/", 1)[-1]
    for label, pattern in CLASSES:
        if re.search(pattern, short):
            return label
    if master.startswith("sky130_sram"):
        return "macro"
    return "synthesis"


def main():
    parser = argparse.ArgumentParser(description="Count the placed cells that each layout stage adds, by kind.")
    parser.add_argument("layout", help="layout folder with STAGE.def for each stage")
    parser.add_argument("--synth", required=True, help="synthesized netlist's banned-count log, for the synthesized cell count")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    layout = Path(options.layout)
    lines = []
    previous = None
    totals = Counter()
    logic_at = {}
    try:
        match = re.search(r"of (\d+) kit instances, (\d+) macros", Path(options.synth).read_text())
        if not match:
            raise DefError(f"{options.synth}: no instance count")
        synthesized = int(match.group(1))
        for stage in STAGES:
            current = components(layout / f"{stage}.def")
            logic = sum(1 for name, master in current.items()
                        if classify(name, master) not in ("tap and end cells", "filler", "macro"))
            logic_at[stage] = logic
            if previous is None:
                added = Counter(classify(name, master) for name, master in current.items())
                removed = Counter()
            else:
                added = Counter(classify(name, current[name]) for name in current.keys() - previous.keys())
                if added["synthesis"]:
                    unknown = sorted(name for name in current.keys() - previous.keys()
                                     if classify(name, current[name]) == "synthesis")
                    raise DefError(f"{stage}: {len(unknown)} new cells of no known kind, such as {unknown[:3]}")
                removed = Counter(classify(name, previous[name]) for name in previous.keys() - current.keys())
            lines.append(f"{stage:<13} {logic:>7} cells without taps, fill and macros")
            for label in sorted(set(added) | set(removed), key=lambda label: -added[label]):
                if previous is None and label == "synthesis":
                    continue
                lines.append(f"    {label:<22} +{added[label]:<6} -{removed[label]}")
                totals[label] += added[label] - removed[label]
            previous = current
    except DefError as error:
        sys.exit(f"cell_sources: {error}")

    final = logic_at["final"]
    summary = [f"synthesized {synthesized} cells; final {final} placed cells without taps, fill and macros "
               f"(+{final - synthesized}, {100.0 * (final - synthesized) / synthesized:.1f}%)",
               "", "net change by kind from the floorplan to the final database"]
    for label, count in totals.most_common():
        if label in ("tap and end cells", "filler"):
            continue
        summary.append(f"    {label:<22} {count:+7}")
    summary.append(f"    {'synthesis cells':<22} {logic_at['floorplan'] - synthesized:+7}  (floorplan against synthesis)")
    text = "\n".join(summary + ["", "by stage"] + lines) + "\n"
    Path(options.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
