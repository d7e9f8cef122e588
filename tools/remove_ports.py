#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some outputs of its top module made into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # PORT LIST
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"{args.netlist}: {port} is not a port of {args.top}")
        names.remove(port)

    # DECLARATIONS
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"{args.netlist}: module {args.top} has no end")
    body = text[header.end():end]
    for port in args.port:
        pattern = r"^(\s*)output(\s*\[\d+:\d+\])?\s+%s\s*;" % re.escape(port)
        body, count = re.subn(pattern, r"\1wire\2 %s;" % port, body, flags=re.M)
        if count != 1:
            sys.exit(f"{args.netlist}: {count} output declarations of {port}")

    ports = ",\n    ".join(names)
    with open(args.output, "w") as handle:
        handle.write(text[:header.start()] + f"module {args.top} (\n    {ports});" + body + text[end:])


if __name__ == "__main__":
    main()
