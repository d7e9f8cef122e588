#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def prepare(args):
    text = pathlib.Path(args.netlist).read_text()
    names = {}

    def plain(match):
        name = match.group(1)
        if name not in names:
            names[name] = "pg_lvs_%d" % len(names)
        return names[name] + " "

    # Netgen merges names that differ only in their escapes, so escaped
    # names become plain unique ones.
    text = re.sub(r"\\(\S+)\s", plain, text)
    pathlib.Path(args.out).write_text(text)
    stubs = []
    for path in args.sram_spice:
        cell = pathlib.Path(path).stem
        body = pathlib.Path(path).read_text().replace("\n+", " ")
        match = re.search(r"^\.SUBCKT\s+%s\s+(.*)$" % re.escape(cell), body, re.M | re.I)
        if not match:
            sys.exit("pg_lvs: %s defines no subcircuit %s" % (path, cell))
        stubs.append(".SUBCKT %s %s\n.ENDS\n" % (cell, match.group(1).strip()))
    pathlib.Path(args.stubs).write_text("".join(stubs))
    print("pg_lvs: %d escaped names made plain, %d SRAM black boxes" % (len(names), len(stubs)))


def mutate(args):
    text = pathlib.Path(args.netlist).read_text()
    match = re.search(r"^\s*%s\s+\S+\s*\(" % re.escape(args.cell), text, re.M)
    if not match:
        sys.exit("pg_lvs: %s holds no %s instance" % (args.netlist, args.cell))
    end = text.index(";", match.end())
    block = text[match.start():end]
    changed, count = re.subn(r"\.%s\(([^()]+)\)" % re.escape(args.pin), ".%s(VGND)" % args.pin, block, count=1)
    if count != 1 or changed == block:
        sys.exit("pg_lvs: the first %s instance has no pin %s to tie" % (args.cell, args.pin))
    pathlib.Path(args.out).write_text(text[:match.start()] + changed + text[end:])
    print("pg_lvs: %s tied to VGND in: %s" % (args.pin, " ".join(block.split()[:2])))


def verdict(args):
    report = pathlib.Path(args.report)
    lines = []
    failed = False
    if not report.is_file():
        lines.append("the comparison wrote no report %s" % report)
        failed = True
    else:
        text = report.read_text(errors="replace")
        results = re.findall(r"^Final result:\s*(.*)$", text, re.M)
        if not results:
            lines.append("%s holds no final result" % report)
            failed = True
        else:
            lines.append("final result: %s" % results[-1].strip())
            if results[-1].strip() != "Circuits match uniquely.":
                failed = True
        sizes = re.findall(r"^Number of devices: (\d+)\s*\|Number of devices: (\d+)\s*\n"
                           r"Number of nets: (\d+)\s*\|Number of nets: (\d+)", text, re.M)
        if sizes:
            devices1, devices2, nets1, nets2 = sizes[-1]
            lines.append("top: %s and %s instances, %s and %s nets (extraction, netlist)"
                         % (devices1, devices2, nets1, nets2))
        else:
            lines.append("%s gives no instance and net counts of the top" % report)
            failed = True
    lines.append("%s pg-lvs %s" % ("FAIL" if failed else "PASS", args.name))
    out = "\n".join(lines) + "\n"
    if args.out:
        pathlib.Path(args.out).write_text(out)
    sys.stdout.write(out)
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("prepare", help="plain names, and SRAM black boxes with the ports of the kit's netlist")
    p.add_argument("netlist")
    p.add_argument("--out", required=True)
    p.add_argument("--stubs", required=True)
    p.add_argument("--sram-spice", nargs="+", required=True)
    p.set_defaults(run=prepare)
    m = sub.add_parser("mutate", help="one input pin of the first instance of a cell tied to ground")
    m.add_argument("netlist")
    m.add_argument("--out", required=True)
    m.add_argument("--cell", default="sky130_fd_sc_hd__nand2_1")
    m.add_argument("--pin", default="A")
    m.set_defaults(run=mutate)
    v = sub.add_parser("verdict", help="fails unless the top circuits match uniquely")
    v.add_argument("report")
    v.add_argument("--name", required=True)
    v.add_argument("--out")
    v.set_defaults(run=verdict)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
