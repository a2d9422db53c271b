#!/usr/bin/env python3
"""Proof that named registers of two gate netlists have the same next state.

Each netlist is read by Yosys with the kit's combinational cells as logic
and its sequential cells and macros as black boxes, which are then cut:
a black box's outputs become inputs named by instance and pin, and its
inputs become outputs. Registers, latches and macros are thereby matched by
instance name, as a register-by-register equivalence check matches them
from equal start states. For every register whose instance name matches
one of the patterns and that is in both netlists, the D pins are compared
in one miter, with the inputs held as --hold gives, and ABC's iprove
(rewriting, fraiging and SAT with rising limits, its defaults) proves that
no output of the miter can be 1. The check passes only if ABC reports
UNSATISFIABLE; a difference (SATISFIABLE), an UNDECIDED result, a missing
register, a missing tool or output that cannot be read fails it.

The check stands in where the sign-off's equivalence check leaves points
undecided. It compares only the D pins of the matched registers, which
are their next states while scan_en is low (--hold scan_en=0, as the
sign-off compares); SE, SI, clocks, resets and outputs are not compared
here, and a register that only one netlist holds under its name fails.
"""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

KIT_CELLS = ["AO", "INVBUF", "OA", "SIMPLE"]
KIT_SEQUENTIAL = ["SEQ"]
FLAVOURS = ["LVT", "RVT", "SLVT"]


def fail(message):
    print("prove-registers: FAIL, " + message)
    sys.exit(1)


def liberty_files(lib_dir):
    cells = []
    sequential = []
    for family in KIT_CELLS + KIT_SEQUENTIAL:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (family, flavour))))
            if len(found) != 1:
                fail("expected one Liberty file of %s %s at SS in %s, found %d" % (family, flavour, lib_dir, len(found)))
            (sequential if family in KIT_SEQUENTIAL else cells).extend(found)
    macro = os.path.join(lib_dir, "fakeram_256x128.lib")
    if not os.path.exists(macro):
        fail("no Liberty file " + macro)
    sequential.append(macro)
    return cells, sequential


def run(command, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail("cannot run " + command[0])
        except subprocess.TimeoutExpired:
            fail("%s ran over its time-out of %d s (log %s)" % (command[0], timeout, log_path))
    if result.returncode != 0:
        fail("%s ended with code %d (log %s)" % (command[0], result.returncode, log_path))
    return time.time() - start


def cut_netlist(side, netlist, cells, sequential, work, timeout):
    """Reads one netlist, cuts its black boxes and writes it as module SIDE."""
    script = os.path.join(work, side + ".ys")
    with open(script, "w") as out:
        for path in sequential:
            out.write("read_liberty -lib %s\n" % path)
        for path in cells:
            out.write("read_liberty -ignore_miss_func %s\n" % path)
        out.write("read_verilog %s\n" % netlist)
        out.write("hierarchy -check -top sf_slice\n")
        out.write("flatten\n")
        out.write("select -set boxes sf_slice/t:*_ASAP7_* sf_slice/t:fakeram_256x128\n")
        out.write("expose -evert @boxes\n")
        out.write("rename sf_slice %s\n" % side)
        out.write("opt_clean\n")
        out.write("tee -o %s portlist %s\n" % (os.path.join(work, side + ".ports"), side))
        out.write("write_rtlil %s\n" % os.path.join(work, side + ".il"))
    seconds = run(["yosys", "-q", "-s", script], os.path.join(work, side + ".log"), timeout)
    return seconds


def read_ports(path):
    """portlist lines: 'input [3:0] name' or 'output name'."""
    ports = {}
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("module ") or line.startswith("portlist"):
                continue
            match = pattern.match(line)
            if not match:
                if line.strip().startswith("module") or line.strip() == "":
                    continue
                fail("cannot read the port line %r of %s" % (line, path))
            direction, msb, lsb, name = match.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
            ports[name] = (direction, width)
    if not ports:
        fail("no ports read from " + path)
    return ports


def escape(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True, help="reference netlist (the resynthesis)")
    parser.add_argument("--gate", required=True, help="netlist to prove (the layout's)")
    parser.add_argument("--pattern", action="append", required=True,
                        help="register instance names to compare, * as wildcard")
    parser.add_argument("--hold", action="append", default=[],
                        help="PORT=VALUE, an input held in both netlists")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lib/NLDM"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each tool run")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for path in (args.gold, args.gate):
        if not os.path.exists(path):
            fail("no netlist " + path)
    cells, sequential = liberty_files(args.lib_dir)
    holds = {}
    for hold in args.hold:
        name, _, value = hold.partition("=")
        if value not in ("0", "1"):
            fail("a hold is PORT=0 or PORT=1, not " + hold)
        holds[name] = value

    for side, netlist in (("gold", args.gold), ("gate", args.gate)):
        seconds = cut_netlist(side, netlist, cells, sequential, args.work, args.timeout)
        print("prove-registers: %s %s read and cut in %.0f s" % (side, netlist, seconds))
    gold = read_ports(os.path.join(args.work, "gold.ports"))
    gate = read_ports(os.path.join(args.work, "gate.ports"))

    # registers: a cut black box with a D pin, named by the patterns
    def registers(ports):
        found = set()
        for name, (direction, width) in ports.items():
            if direction == "output" and name.endswith(".D") and width == 1:
                found.add(name[:-2])
        return found

    gold_registers = registers(gold)
    gate_registers = registers(gate)
    targets = []
    for pattern in args.pattern:
        expression = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        matched = sorted(name for name in gold_registers if expression.match(name))
        if not matched:
            fail("the pattern %s matches no register of the gold netlist" % pattern)
        missing = [name for name in matched if name not in gate_registers]
        if missing:
            fail("%d registers of the gold netlist are not in the gate netlist: %s" % (len(missing), ", ".join(missing[:5])))
        targets.extend(matched)
    targets = sorted(set(targets))
    for name in holds:
        if name not in gold or name not in gate or gold[name][0] != "input" or gate[name][0] != "input":
            fail("the held port %s is not an input of both netlists" % name)

    # the miter: shared inputs by name and width, held inputs tied
    inputs = {}
    for ports in (gold, gate):
        for name, (direction, width) in ports.items():
            if direction == "input":
                if name in inputs and inputs[name] != width:
                    fail("input %s is %d bits in one netlist and %d in the other" % (name, inputs[name], width))
                inputs[name] = width
    free = sorted(name for name in inputs if name not in holds)
    wrapper = os.path.join(args.work, "miter.v")
    with open(wrapper, "w") as out:
        out.write("// written by scripts/prove_registers.py\n")
        out.write("module miter(\n")
        for name in free:
            width = inputs[name]
            out.write("  input %s%s,\n" % ("[%d:0] " % (width - 1) if width > 1 else "", escape(name)))
        out.write("  output [%d:0] differ\n);\n" % (len(targets) - 1))
        for side, ports in (("gold", gold), ("gate", gate)):
            for index in range(len(targets)):
                out.write("  wire %s_d%d;\n" % (side, index))
            out.write("  %s u_%s (\n" % (side, side))
            connections = []
            for name, (direction, width) in sorted(ports.items()):
                if direction != "input":
                    continue
                if name in holds:
                    connections.append("    .%s(%d'b%s)" % (escape(name), width, holds[name] * width))
                else:
                    connections.append("    .%s(%s)" % (escape(name), escape(name)))
            for index, name in enumerate(targets):
                connections.append("    .%s(%s_d%d)" % (escape(name + ".D"), side, index))
            out.write(",\n".join(connections) + "\n  );\n")
        for index in range(len(targets)):
            out.write("  assign differ[%d] = gold_d%d ^ gate_d%d;\n" % (index, index, index))
        out.write("endmodule\n")
    with open(os.path.join(args.work, "targets.txt"), "w") as out:
        out.write("# written by scripts/prove_registers.py: miter output index and register\n")
        for index, name in enumerate(targets):
            out.write("%d %s\n" % (index, name))

    aiger = os.path.join(args.work, "miter.aig")
    script = os.path.join(args.work, "miter.ys")
    with open(script, "w") as out:
        out.write("read_rtlil %s\n" % os.path.join(args.work, "gold.il"))
        out.write("read_rtlil %s\n" % os.path.join(args.work, "gate.il"))
        out.write("read_verilog %s\n" % wrapper)
        out.write("hierarchy -check -top miter\n")
        out.write("flatten\n")
        out.write("opt_clean -purge\n")
        out.write("check -assert\n")
        out.write("aigmap\n")
        out.write("write_aiger -zinit %s\n" % aiger)
    seconds = run(["yosys", "-q", "-s", script], os.path.join(args.work, "miter.log"), args.timeout)
    print("prove-registers: miter of %d registers built in %.0f s" % (len(targets), seconds))

    log = os.path.join(args.work, "abc.log")
    seconds = run(["yosys-abc", "-c", "read %s; strash; print_stats; iprove; print_stats" % aiger], log, args.timeout)
    with open(log) as text:
        output = text.read()
    verdicts = [line for line in output.splitlines()
                if re.search(r"Networks are (equivalent|NOT EQUIVALENT|undecided)|UNDECIDED|SATISFIABLE|UNSAT", line, re.I)]
    if not verdicts:
        fail("ABC's log %s has no verdict" % log)
    last = verdicts[-1]
    if re.search(r"NOT EQUIVALENT|undecided|UNDECIDED", last) or not re.search(r"Networks are equivalent|UNSATISFIABLE", last):
        output = re.search(r"output = (\d+)", last)
        where = ""
        if output and int(output.group(1)) < len(targets):
            where = ", first difference at %s" % targets[int(output.group(1))]
        fail("ABC: %s (%d registers%s, %.0f s, log %s)" % (last.strip(), len(targets), where, seconds, log))
    print("prove-registers: ABC: %s" % last.strip())
    print("prove-registers: PASS, %d registers' next states proved equal (%.0f s)" % (len(targets), seconds))


if __name__ == "__main__":
    main()
