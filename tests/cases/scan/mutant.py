#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The copy swaps the inputs of the first two core chains and cuts the fourth
# fabric chain before its last flop, and these three chains alone must fail.
SWAPPED = ("core0", "core1")
CUT = "fab3"
FAILING = {"core0", "core1", "fab3"}
CHAINS = [f"{domain}{index}" for domain in ("core", "fab") for index in range(8)]


def last_flop(report, chain):
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if words and words[0] == chain and "->" in words:
            return words[-1].replace("\\", "")
    sys.exit(f"mutant: {report} has no chain {chain}")


def write(options):
    text = Path(options.netlist).read_text()

    first, second = (f"scan_in_core[{name[-1]}]" for name in SWAPPED)
    swapped, count = re.subn(r"\((scan_in_core\[[01]\])\)",
                             lambda match: f"({second if match.group(1) == first else first})", text)
    if count < 2:
        sys.exit(f"mutant: {options.netlist} does not connect both {first} and {second}")

    flop = re.escape("\\" + last_flop(options.chains, CUT) + " ")
    statement = re.compile(rf"(^\s*sky130_fd_sc_hd__sdf\w+\s+{flop}\s*\([^;]*?\.SCD\()([^)]*\))", re.M)
    cut, count = statement.subn(r"\g<1>1'b0)", swapped, count=1)
    if count != 1:
        sys.exit(f"mutant: no scan flop {last_flop(options.chains, CUT)} in {options.netlist}")

    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(cut)
    print(f"mutant: {options.out} swaps {first} and {second} and ties the scan input of the last flop of {CUT} low")


def verify(options):
    try:
        code = int(Path(options.exit_file).read_text())
        lines = Path(options.report).read_text().splitlines()
    except (OSError, ValueError) as error:
        print(f"FAIL scan shift mutant: no result to judge ({error})")
        return 1
    problems = []
    if code != 1:
        problems.append(f"the check exited with {code}, not 1")
    if not lines or lines[-1] != "SCAN SHIFT FAIL":
        problems.append("the last line is not SCAN SHIFT FAIL")
    results = {line.split()[0]: line for line in lines if line.split() and line.split()[0] in CHAINS}
    for chain in CHAINS:
        line = results.get(chain)
        if line is None:
            problems.append(f"no line for {chain}")
        elif chain in FAILING and "FAIL no match" not in line:
            problems.append(f"{chain} should fail: {line.strip()}")
        elif chain not in FAILING and not line.rstrip().endswith(" ok"):
            problems.append(f"{chain} should pass: {line.strip()}")
    if problems:
        print("FAIL scan shift mutant: " + "; ".join(problems))
        return 1
    print(f"PASS scan shift mutant: {', '.join(sorted(FAILING))} fail and the other {len(CHAINS) - len(FAILING)} chains pass")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Bad input for the scan shift check.")
    steps = parser.add_subparsers(dest="step", required=True)
    make = steps.add_parser("write", help="write the mutated netlist")
    make.add_argument("netlist")
    make.add_argument("out")
    make.add_argument("--chains", required=True, help="chain report, for the flop to cut at")
    judge = steps.add_parser("verify", help="judge the check's result on the mutated netlist")
    judge.add_argument("report")
    judge.add_argument("exit_file")
    options = parser.parse_args()
    if options.step == "write":
        write(options)
        return 0
    return verify(options)


if __name__ == "__main__":
    sys.exit(main())
