#!/usr/bin/env python3
"""Prove named register bits of a netlist equal to the RTL, one
next-state function at a time, by cut points.

Both designs come in as Yosys JSON of one flat module, mapped to Yosys's
single-bit gate cells: the RTL as elaborated by Yosys (read_slang), the
netlist with its cells' functions read from the Liberty file. For each
register bit named with --point, the script takes the logic that drives
its D input in each design back to the cut points: primary inputs, the
outputs of registers (paired by register name), the outputs of macros and
other cells without a function (paired by instance and pin name), and
constants. Each cut point is one free variable shared by both designs. The
two cones of a point go out as a pair of BLIF models with the same inputs
and output, and ABC's combinational equivalence check (cec) compares them,
with its time limit set to --timeout and its conflict limit to 10^9; the
points run side by side (--jobs).

Under the pairing of registers by name, which the other equivalence checks
of the flow assume as well, equal next-state functions of a register bit
prove that bit equal in both designs. The check fails, and says why, on
anything that it can't follow: a point missing in either design, a cell
type it doesn't know, a combinational loop, an ABC answer other than
"Networks are equivalent", a time-out or a crash.

--tie NAME=VALUE holds a primary input of the netlist constant (scan_en=0
for functional mode). The report lists every point, the size of both cones
and the cut points that only one design uses.
"""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

FLOPS = {"$_DFF_P_", "$_DFF_N_", "$_DFFE_PP_", "$_DFFE_PN_", "$_DFFE_NP_",
         "$_DFFE_NN_", "$_ALDFF_PN_", "$_ALDFF_PP_", "$_ALDFF_NN_",
         "$_ALDFF_NP_", "$_SDFF_PP0_", "$_SDFF_PN0_", "$_SDFF_PP1_",
         "$_SDFF_PN1_", "$_SDFFE_PP0P_", "$_SDFFE_PN0P_", "$_SDFFE_PP1P_",
         "$_SDFFE_PN1P_", "$_DLATCH_P_", "$_DLATCH_N_"}
for clk in "PN":
    for rst in "PN":
        for val in "01":
            FLOPS.add(f"$_DFF_{clk}{rst}{val}_")
            for en in "PN":
                FLOPS.add(f"$_DFFE_{clk}{rst}{val}{en}_")

# Single-output gate cells: type -> (input pins, BLIF cover rows).
GATES = {
    "$_BUF_": (["A"], ["1 1"]),
    "$_NOT_": (["A"], ["0 1"]),
    "$_AND_": (["A", "B"], ["11 1"]),
    "$_NAND_": (["A", "B"], ["0- 1", "-0 1"]),
    "$_OR_": (["A", "B"], ["1- 1", "-1 1"]),
    "$_NOR_": (["A", "B"], ["00 1"]),
    "$_XOR_": (["A", "B"], ["10 1", "01 1"]),
    "$_XNOR_": (["A", "B"], ["00 1", "11 1"]),
    "$_ANDNOT_": (["A", "B"], ["10 1"]),
    "$_ORNOT_": (["A", "B"], ["1- 1", "-0 1"]),
    "$_MUX_": (["A", "B", "S"], ["1-0 1", "-11 1"]),
    "$_NMUX_": (["A", "B", "S"], ["0-0 1", "-01 1"]),
    "$_AOI3_": (["A", "B", "C"], ["0-0 1", "-00 1"]),
    "$_OAI3_": (["A", "B", "C"], ["00- 1", "--0 1"]),
    "$_AOI4_": (["A", "B", "C", "D"], ["0-0- 1", "0--0 1", "-00- 1", "-0-0 1"]),
    "$_OAI4_": (["A", "B", "C", "D"], ["00-- 1", "--00 1"]),
}
IGNORED = {"$scopeinfo", "$check", "$print", "$assert", "$assume", "$cover"}
ESCAPES = re.compile(r"^\$flatten\\")


def fail(msg):
    print(f"rtl-points: FAIL: {msg}")
    sys.exit(1)


def register_key(cell_name):
    """Register name of a netlist flop instance, as synthesis gave it."""
    name = ESCAPES.sub("", cell_name)
    cut = name.find("$_")
    if cut < 0:
        return None
    return name[:cut]


def bit_name(name, net, i):
    offset = net.get("offset", 0)
    width = len(net["bits"])
    if width == 1 and offset == 0 and "upto" not in net:
        return name
    index = (offset + width - 1 - i) if net.get("upto") else offset + i
    return f"{name}[{index}]"


class Design:
    def __init__(self, path, side, ties, prefer=()):
        data = json.load(open(path))
        tops = [n for n, m in data["modules"].items()
                if m.get("attributes", {}).get("top") or n == "pec_cluster"]
        if len(tops) != 1:
            fail(f"{path}: expected one top module, found {tops}")
        module = data["modules"][tops[0]]
        self.side = side
        self.driver = {}        # bit -> (kind, payload)
        self.registers = {}     # register bit name -> D bit
        self.const = {}         # bit -> '0' or '1'
        for port, p in module["ports"].items():
            if p["direction"] != "input":
                continue
            for i, b in enumerate(p["bits"]):
                name = bit_name(port, p, i)
                if port in ties:
                    self.driver[b] = ("const", ties[port])
                else:
                    self.driver[b] = ("cut", f"port:{name}")
        public = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name") or name.startswith("$"):
                continue
            for i, b in enumerate(net["bits"]):
                if isinstance(b, int):
                    public.setdefault(b, []).append(bit_name(name, net, i))
        self.unknown = set()
        for cname, cell in module["cells"].items():
            ctype = cell["type"]
            conn = cell["connections"]
            if ctype in IGNORED:
                continue
            if ctype in FLOPS:
                q = conn["Q"][0]
                if side == "gate":
                    key = register_key(cname)
                    if key is None:
                        fail(f"netlist flop {cname} has no register name")
                else:
                    # Of the names of the register's output, the one that
                    # the netlist also uses for a register.
                    names = sorted(public.get(q, []), key=lambda n: (n not in prefer, n))
                    key = names[0] if names else "anon:" + cname
                self.driver[q] = ("cut", f"reg:{key}")
                if key in self.registers:
                    fail(f"{side}: register {key} named twice")
                self.registers[key] = conn.get("D", [None])[0]
                continue
            if ctype in GATES:
                pins, _ = GATES[ctype]
                self.driver[conn["Y"][0]] = ("gate", (ctype, [conn[p][0] for p in pins]))
                continue
            # A cell without a function: each output bit is a cut point.
            dirs = cell.get("port_directions")
            if not dirs and ctype in data["modules"]:
                dirs = {n: q["direction"] for n, q in data["modules"][ctype]["ports"].items()}
            if not dirs:
                self.unknown.add(ctype)
                continue
            for port, bits in conn.items():
                if dirs.get(port) != "output":
                    continue
                for i, b in enumerate(bits):
                    label = port if len(bits) == 1 else f"{port}[{i}]"
                    self.driver[b] = ("cut", f"pin:{ESCAPES.sub('', cname)}.{label}")

    def cone(self, root):
        """Gates of the cone of root in topological order, and its cut points."""
        order, cuts, state = [], set(), {}
        stack = [(root, False)]
        while stack:
            bit, done = stack.pop()
            if isinstance(bit, str):
                continue
            if done:
                state[bit] = 2
                order.append(bit)
                continue
            if state.get(bit) == 2:
                continue
            if state.get(bit) == 1:
                fail(f"{self.side}: combinational loop through bit {bit}")
            kind, payload = self.driver.get(bit, ("cut", f"undriven:{self.side}:{bit}"))
            if kind == "cut":
                cuts.add(payload)
                state[bit] = 2
                continue
            if kind == "const":
                state[bit] = 2
                continue
            state[bit] = 1
            stack.append((bit, True))
            for b in payload[1]:
                if isinstance(b, int) and state.get(b) != 2:
                    stack.append((b, False))
        return order, cuts


def blif_name(design, bit, xs, names):
    if isinstance(bit, str):
        if bit in "01":
            return f"const{bit}"
        name = f"x_{design.side}_{len(xs)}"
        xs.append(name)
        return name
    kind, payload = design.driver.get(bit, ("cut", f"undriven:{design.side}:{bit}"))
    if kind == "cut":
        return names[payload]
    if kind == "const":
        return f"const{payload}"
    return f"n{bit}"


def write_blif(path, design, roots, inputs, points, cut_names):
    xs = []
    lines = []
    for b in sorted({b for r in roots for b in design.cone(r)[0]}):
        ctype, ins = design.driver[b][1]
        cover = GATES[ctype][1]
        lines.append(".names " + " ".join(blif_name(design, i, xs, cut_names) for i in ins) + f" n{b}")
        lines.extend(cover)
    outs = []
    for point, r in zip(points, roots):
        out = "p_" + re.sub(r"[^A-Za-z0-9_]", "_", point)
        outs.append(out)
        lines.append(f".names {blif_name(design, r, xs, cut_names)} {out}")
        lines.append("1 1")
    with open(path, "w") as f:
        f.write(f"# generated by scripts/rtl_points.py; {design.side} cones\n")
        f.write(f".model {design.side}\n")
        f.write(".inputs " + " ".join(inputs + xs) + "\n")
        f.write(".outputs " + " ".join(outs) + "\n")
        f.write(".names const0\n.names const1\n1\n")
        f.write("\n".join(lines) + "\n.end\n")
    return xs


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--gold", required=True, help="Yosys JSON of the RTL")
    ap.add_argument("--gate", required=True, help="Yosys JSON of the netlist")
    ap.add_argument("--point", action="append", required=True,
                    help="register bit name, such as top.u.reg[3]")
    ap.add_argument("--tie", action="append", default=[],
                    help="NAME=0|1, a netlist input held constant")
    ap.add_argument("--out", required=True, help="folder for BLIF, log and report")
    ap.add_argument("--abc", default="yosys-abc")
    ap.add_argument("--timeout", type=int, default=1800, help="seconds for each point")
    ap.add_argument("--jobs", type=int, default=4, help="points proved side by side")
    args = ap.parse_args()

    ties = {}
    for t in args.tie:
        name, _, value = t.partition("=")
        if value not in ("0", "1"):
            fail(f"bad --tie {t}")
        ties[name] = value
    os.makedirs(args.out, exist_ok=True)
    gate = Design(args.gate, "gate", ties)
    gold = Design(args.gold, "gold", {}, set(gate.registers))
    for d in (gold, gate):
        if d.unknown:
            fail(f"{d.side}: cells without function or port directions: {sorted(d.unknown)}")

    report = [f"# generated by scripts/rtl_points.py from {args.gold} and {args.gate}",
              f"# netlist inputs held: {', '.join(args.tie) or 'none'}",
              "# point, gates of the RTL and netlist cones, cut points (RTL only, netlist only), "
              "ABC's answer, seconds"]
    jobs = []
    for n, point in enumerate(args.point):
        for d in (gold, gate):
            if point not in d.registers:
                fail(f"{d.side}: no register bit {point}")
            if d.registers[point] is None:
                fail(f"{d.side}: register bit {point} has no D input")
        gold_order, gold_cuts = gold.cone(gold.registers[point])
        gate_order, gate_cuts = gate.cone(gate.registers[point])
        folder = os.path.join(args.out, f"p{n:02d}")
        os.makedirs(folder, exist_ok=True)
        cuts = sorted(gold_cuts | gate_cuts)
        names = {c: f"v{i}" for i, c in enumerate(cuts)}
        with open(os.path.join(folder, "cut_points.txt"), "w") as f:
            f.write(f"# generated by scripts/rtl_points.py: BLIF input and cut point of {point}\n")
            f.writelines(f"{names[c]} {c}\n" for c in cuts)
        inputs = [names[c] for c in cuts]
        xs = write_blif(os.path.join(folder, "gold.blif"), gold, [gold.registers[point]], inputs, [point], names)
        xs += write_blif(os.path.join(folder, "gate.blif"), gate, [gate.registers[point]], inputs, [point], names)
        if xs:
            fail(f"{point}: undefined constants in the cones")
        jobs.append((point, folder, len(gold_order), len(gate_order), gold_cuts, gate_cuts))

    def prove(job):
        point, folder = job[0], job[1]
        cmd = [args.abc, "-c", f"cec -v -T {args.timeout} -C 1000000000 gold.blif gate.blif"]
        began = time.time()
        try:
            run = subprocess.run(cmd, cwd=folder, capture_output=True, text=True,
                                 timeout=args.timeout)
            log, code = run.stdout + run.stderr, run.returncode
        except subprocess.TimeoutExpired:
            log, code = f"timed out after {args.timeout} s\n", None
        with open(os.path.join(folder, "abc.log"), "w") as f:
            f.write("# generated by scripts/rtl_points.py: " + " ".join(cmd) + "\n" + log)
        if code == 0 and "Networks are equivalent" in log and "NOT EQUIVALENT" not in log:
            answer = "equivalent"
        elif "NOT EQUIVALENT" in log:
            answer = "NOT EQUIVALENT"
        elif code is None:
            answer = "timed out"
        else:
            answer = f"no answer (exit {code})"
        return answer, time.time() - began

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        answers = list(pool.map(prove, jobs))
    failed = 0
    for (point, folder, ng, nn, gc, nc), (answer, seconds) in zip(jobs, answers):
        report.append(f"{point}  {ng}  {nn}  {len(gc | nc)} ({len(gc - nc)}, {len(nc - gc)})  "
                      f"{answer}  {seconds:.0f}")
        for c in sorted(gc - nc):
            report.append(f"  only in the RTL cone: {c}")
        for c in sorted(nc - gc):
            report.append(f"  only in the netlist cone: {c}")
        failed += answer != "equivalent"
    report.append(f"{len(jobs) - failed} of {len(jobs)} points proved equal to the RTL")
    with open(os.path.join(args.out, "rtl_points.rpt"), "w") as f:
        f.write("\n".join(report) + "\n")
    print("\n".join(report))
    if failed:
        fail(f"{failed} of {len(jobs)} points not proved equal (see {args.out}/p*/abc.log)")
    print(f"rtl-points: PASS: {len(jobs)} points proved equal to the RTL")


if __name__ == "__main__":
    main()
