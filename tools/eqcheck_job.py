#!/usr/bin/env python3
import argparse
import os
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the eqcheck job for one proof folder.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True, help="budget in seconds")
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link, and build/ is one
    libraries = [os.path.realpath(lib) for lib in args.lib]
    for lib in libraries:
        if not os.path.isfile(lib):
            sys.exit(f"no library {lib}")

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {quoted(libraries)}",
        "coarse_cells: true",
        "hints: ['in/hints']",
        "",
        # Synthesis keeps every register under its own name, so they pair one to one.
        # Its inferred clock gates stand for the enables of the RTL.
        "registers: paired",
        "golden_x: free",
        f"clock: {quoted(args.clock)}",
        "clock_gates: as_enables",
        "control_rule: off",
    ]

    if args.hold:
        pairs = [hold.split("=", 1) for hold in args.hold]
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in pairs) + "}")

    lines += [
        "",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
