#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

DOMAINS = ("core", "fab")
PASSIVE = re.compile(r"^\s*sky130_fd_sc_hd__(?:tapvpwrvgnd|decap|fill)_\d+\s")
SCAN_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__sdf\w+\s")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(scan_(?:in|out)_(?:core|fab))\s*;")
REPORT_ROW = re.compile(r"^(core|fab)(\d+)\s+(\d+)\s+\d+\s+\S.*->.*$")

# A chain must be compared over at least this many bits to count as found.
MINIMUM_COMPARED = 32


class CheckError(Exception):
    pass


# NETLIST

def prepare_netlist(source, target):
    """Copies the netlist without tap, decap and fill cells, and counts ports and scan flops."""
    widths = {}
    scan_flops = 0
    dropped = 0
    skipping = False
    try:
        lines = Path(source).read_text().splitlines(keepends=True)
    except OSError as error:
        raise CheckError(f"cannot read the netlist {source}: {error.strerror}")
    with open(target, "w") as out:
        for line in lines:
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            if PASSIVE.match(line):
                dropped += 1
                skipping = not line.rstrip().endswith(";")
                continue
            if SCAN_FLOP.match(line):
                scan_flops += 1
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                widths[name] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
            out.write(line)
    if not re.search(r"^module pec_cluster\b", "".join(lines[:5]), re.M):
        raise CheckError(f"{source} does not begin with module pec_cluster")
    return widths, scan_flops, dropped


def read_chain_report(path):
    """Lengths by chain name from the stitch step's report."""
    lengths = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the chain report {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("chain ") or line.startswith("scan_en tree level"):
            continue
        match = REPORT_ROW.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        lengths[match.group(1) + match.group(2)] = int(match.group(3))
    if not lengths:
        raise CheckError(f"{path} lists no chains")
    return lengths


# PREPARE

def prepare(options):
    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("samples.txt", "sim.exit", "expected.json"):
        (folder / stale).unlink(missing_ok=True)

    widths, scan_flops, dropped = prepare_netlist(options.netlist, folder / "netlist.v")
    chains = {}
    for domain in DOMAINS:
        ins = widths.get(f"scan_in_{domain}")
        outs = widths.get(f"scan_out_{domain}")
        if ins is None or outs is None or ins != ("input", outs[1]) or outs[0] != "output":
            raise CheckError(f"the netlist has no matching scan_in_{domain} and scan_out_{domain} ports")
        chains[domain] = ins[1]
    names = [f"{domain}{index}" for domain in DOMAINS for index in range(chains[domain])]

    expected = {}
    if options.chains:
        expected = read_chain_report(options.chains)
        missing = [name for name in names if name not in expected]
        extra = [name for name in expected if name not in names]
        if missing or extra:
            raise CheckError(f"the chain report and the netlist differ: missing {missing}, extra {extra}")
        cycles = max(expected.values()) + options.margin
    else:
        cycles = scan_flops + options.margin

    # PATTERN
    # One line a cycle, the core word then the fabric word, each with bit 0 last.
    generator = random.Random(options.seed)
    bits = {name: "".join(generator.choice("01") for _ in range(cycles)) for name in names}
    with open(folder / "patterns.txt", "w") as out:
        for cycle in range(cycles):
            words = ["".join(bits[f"{domain}{index}"][cycle] for index in reversed(range(chains[domain])))
                     for domain in DOMAINS]
            out.write(" ".join(words) + "\n")

    setup = {"netlist": str(options.netlist), "chain_report": options.chains, "chains": chains,
             "scan_flops": scan_flops, "cycles": cycles, "seed": options.seed, "expected": expected}
    (folder / "expected.json").write_text(json.dumps(setup, indent=1) + "\n")
    print(f"scan shift: {scan_flops} scan flops, {dropped} tap, decap and fill cells left out, "
          f"{len(names)} chains, {cycles} cycles")


# CHECK

def read_samples(folder, chains, cycles):
    exit_file = folder / "sim.exit"
    if not exit_file.exists():
        raise CheckError("the simulator left no exit code")
    code = exit_file.read_text().strip()
    if code != "0":
        raise CheckError(f"the simulator exited with {code}, see {folder / 'sim.log'}")
    try:
        lines = (folder / "samples.txt").read_text().splitlines()
    except OSError:
        raise CheckError(f"the simulator wrote no {folder / 'samples.txt'}")
    if not lines or lines[-1] != f"END {cycles}":
        raise CheckError(f"samples.txt does not end with 'END {cycles}', so the run stopped early")
    lines = lines[:-1]
    if len(lines) != cycles + 1:
        raise CheckError(f"samples.txt holds {len(lines)} samples, {cycles + 1} expected")
    words = [line.split() for line in lines]
    for number, fields in enumerate(words, 1):
        if len(fields) != len(DOMAINS) or any(len(word) != chains[domain] or not re.fullmatch(r"[01xzXZ]+", word)
                                              for word, domain in zip(fields, DOMAINS)):
            raise CheckError(f"samples.txt:{number}: cannot read '{lines[number - 1]}'")
    return words


def chain_bits(words, domain_index, width, index):
    return "".join(fields[domain_index][width - 1 - index] for fields in words).lower()


def find_delay(sent, seen):
    """Smallest delay d for which every sample from d on repeats the bit sent d cycles before."""
    cycles = len(sent)
    for delay in range(1, cycles - MINIMUM_COMPARED + 2):
        if seen[delay:] == sent[:cycles + 1 - delay]:
            return delay
    return None


def diagnose(sent, seen, length, others):
    """Why a chain shows no delay: the bits at its expected length, and whether another input appears."""
    parts = []
    if length is not None and length < len(seen):
        window = seen[length:]
        unknown = sum(1 for bit in window if bit not in "01")
        wrong = sum(1 for got, want in zip(window, sent) if got != want)
        parts.append(f"after {length} cycles {wrong} of {len(window)} bits differ, {unknown} unknown")
        if set(window) <= {"0"} or set(window) <= {"1"}:
            parts.append(f"the output stays at {window[0]}")
    for name, bits in others.items():
        delay = find_delay(bits, seen)
        if delay is not None:
            parts.append(f"it shows the bits of {name} after {delay} cycles")
    return ", ".join(parts) if parts else "no delay matches"


def check(options):
    folder = Path(options.out)
    try:
        setup = json.loads((folder / "expected.json").read_text())
    except (OSError, ValueError):
        raise CheckError(f"{folder / 'expected.json'} is missing or unreadable, run the prepare step first")
    chains = setup["chains"]
    cycles = setup["cycles"]
    expected = setup["expected"]
    pattern_words = [line.split() for line in (folder / "patterns.txt").read_text().splitlines()]
    if len(pattern_words) != cycles:
        raise CheckError(f"patterns.txt holds {len(pattern_words)} lines, {cycles} expected")
    sample_words = read_samples(folder, chains, cycles)

    lines = [f"netlist {setup['netlist']}, {cycles} shift cycles, seed {setup['seed']}",
             f"{'chain':<7}{'length':>7}{'report':>8}{'compared':>10}  result"]
    failures = 0
    lengths = {domain: [] for domain in DOMAINS}
    for position, domain in enumerate(DOMAINS):
        width = chains[domain]
        sent = {f"scan_in_{domain}[{i}]": chain_bits(pattern_words, position, width, i) for i in range(width)}
        for index in range(width):
            name = f"{domain}{index}"
            port = f"scan_in_{domain}[{index}]"
            seen = chain_bits(sample_words, position, width, index)
            report = expected.get(name)
            delay = find_delay(sent[port], seen)
            if delay is None:
                others = {other: bits for other, bits in sent.items() if other != port}
                result = "FAIL no match: " + diagnose(sent[port], seen, report, others)
            elif report is not None and delay != report:
                result = f"FAIL the chain shifts through {delay} flops, the report has {report}"
            else:
                result = "ok"
                lengths[domain].append(delay)
            if result != "ok":
                failures += 1
            lines.append(f"{name:<7}{delay if delay else '-':>7}{report if report else '-':>8}"
                         f"{cycles + 1 - delay if delay else '-':>10}  {result}")

    for domain in DOMAINS:
        found = lengths[domain]
        if len(found) != chains[domain]:
            continue
        spread = max(found) - min(found)
        verdict = "ok" if spread <= 1 else "FAIL, more than one flop apart"
        failures += verdict != "ok"
        lines.append(f"{domain} chains: {min(found)} to {max(found)} flops, {verdict}")
    on_chains = sum(sum(found) for found in lengths.values())
    if on_chains != setup["scan_flops"]:
        failures += 1
        lines.append(f"scan flops: FAIL, {setup['scan_flops']} in the netlist, {on_chains} shift through working chains")
    else:
        lines.append(f"scan flops: {on_chains} in the netlist, all on the chains")
    lines.append("SCAN SHIFT PASS" if failures == 0 else "SCAN SHIFT FAIL")
    return lines, failures == 0


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched netlist, before and after the run.")
    steps = parser.add_subparsers(dest="step", required=True)
    before = steps.add_parser("prepare", help="copy the netlist without passive cells and write the pattern")
    before.add_argument("netlist")
    before.add_argument("--out", required=True, help="work folder of the run")
    before.add_argument("--chains", help="chain report of the stitch step, for the expected lengths")
    before.add_argument("--margin", type=int, default=64, help="cycles beyond the longest chain")
    before.add_argument("--seed", type=int, default=1)
    after = steps.add_parser("check", help="compare what left the chains with what went in")
    after.add_argument("out", help="work folder of the run")
    after.add_argument("--report", help="file for a copy of the result")
    options = parser.parse_args()

    try:
        if options.step == "prepare":
            prepare(options)
            return 0
        lines, passed = check(options)
    except CheckError as error:
        lines, passed = [f"scan shift: cannot check: {error}", "SCAN SHIFT FAIL"], False
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if getattr(options, "report", None):
        Path(options.report).write_text(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
