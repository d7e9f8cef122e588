#!/usr/bin/env python3
"""Write a copy of a gate-level netlist in which two register instances
have their D connections swapped: the bad input of test-rtl-points.

usage: swap_d.py IN.v OUT.v INSTANCE_A INSTANCE_B

An instance is named as in the netlist without its escape, such as
g_engine[0].u_engine.data_s4[0]$_DFF_P_. The script fails unless each
instance is found once with one .D() connection.
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    src, dst, a, b = sys.argv[1:]
    text = open(src).read()
    spans = {}
    for inst in (a, b):
        pattern = re.compile(r"\s\\?" + re.escape(inst) + r"\s+\((.*?)\);", re.S)
        found = list(pattern.finditer(text))
        if len(found) != 1:
            sys.exit(f"swap_d: {inst} found {len(found)} times in {src}")
        body = found[0]
        d = list(re.finditer(r"\.D\(([^()]*)\)", body.group(1)))
        if len(d) != 1:
            sys.exit(f"swap_d: {inst} has {len(d)} .D() connections")
        spans[inst] = (body.start(1) + d[0].start(1), body.start(1) + d[0].end(1), d[0].group(1))
    (sa, ea, na), (sb, eb, nb) = spans[a], spans[b]
    if sa > sb:
        (sa, ea, na), (sb, eb, nb) = (sb, eb, nb), (sa, ea, na)
    text = text[:sa] + nb + text[ea:sb] + na + text[eb:]
    with open(dst, "w") as f:
        f.write(text)
    print(f"swap_d: {a} takes {spans[b][2].strip()}, {b} takes {spans[a][2].strip()}")


if __name__ == "__main__":
    main()
