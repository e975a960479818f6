#!/usr/bin/env python3
"""Give both sides of a miter the same power-up state.

Reads the RTLIL of a flattened miter whose two sides are the instances u_gold and u_gate, and pairs
every register of u_gold with the one of u_gate whose output has the same name. Each pair gets one
free constant ($anyconst) of its width, and in the initial state (the wire \\mutant_init, which the
miter drives from $initstate) both registers' outputs show that constant: the power-up value stays
free, so a register without reset starts anywhere, but the same in both. The registers themselves
start at zero, which nothing sees. This is built into the netlist rather than assumed, so that ABC's
register correspondence (scorr) can pair the two sides. Registers that only one side has start free.

With --lockstep WIRE [--except REGEX], it also asserts, in every step where the miter drives WIRE
high, that the pairs hold equal values, but those whose names match REGEX: a lemma that the proof
has to prove like the outputs.

The mutated copy's own controls (wires named mutant_here, mutant_entry, ...) must be set by the proof,
to a constant by connect -set or to a free constant by setundef -anyconst, and never left at the x that
the reader gives an undriven variable, which a later setundef -zero would turn into a dead mutant:
--check-controls checks that alone, on the netlist before setundef.

usage: equal_init.py IN.il OUT.il [--lockstep WIRE [--except REGEX]]
       equal_init.py --check-controls IN.il
"""
import re
import sys

STATE_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
               "$dffsr", "$dffsre"}


def check_controls(lines):
    controls = set()
    driven = {}
    for line in lines:
        stripped = line.strip()
        match = re.match(r"wire (?:width \d+ )?(\\u_gate\.\S*\.?mutant_(?!init|lockstep)\S+)$", stripped)
        if match:
            controls.add(match.group(1))
        match = re.match(r"connect (\\u_gate\.\S*mutant_\S+) (.+)$", stripped)
        if match:
            driven[match.group(1)] = match.group(2)
        match = re.match(r"connect \\Y (\\u_gate\.\S*mutant_\S+)$", stripped)
        if match:
            driven[match.group(1)] = "$anyconst"
    for control in sorted(controls):
        value = driven.get(control)
        if value is None or "x" in value.split("'")[-1]:
            sys.exit(f"equal_init: the mutant's control {control} is not set by the proof ({value})")
    print("equal_init: mutant controls " + (", ".join(f"{c[1:]} = {driven[c]}" for c in sorted(controls)) or "none"))


def main():
    if sys.argv[1] == "--check-controls":
        check_controls(open(sys.argv[2]).read().split("\n"))
        return
    source, target = sys.argv[1], sys.argv[2]
    lockstep = None
    excepted = None
    arguments = sys.argv[3:]
    while arguments:
        option = arguments.pop(0)
        if option == "--lockstep":
            lockstep = arguments.pop(0)
        elif option == "--except":
            excepted = re.compile(arguments.pop(0))
        else:
            sys.exit(f"equal_init: unknown option {option}")
    lines = open(source).read().split("\n")
    cells = []
    current = None
    top_start = top_end = None
    module_start = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("module "):
            module_start = number
        elif re.match(r"wire( width 1)? \\mutant_init$", stripped):
            top_start = module_start
        elif stripped.startswith("cell "):
            _, kind, name = stripped.split(" ", 2)
            current = {"kind": kind, "width": None, "q": None, "q_line": None, "module": module_start}
        elif current is not None and stripped.startswith("parameter \\WIDTH "):
            current["width"] = int(stripped.split()[-1])
        elif current is not None and stripped.startswith("connect \\Q "):
            current["q"] = stripped[len("connect \\Q "):]
            current["q_line"] = number
        elif stripped == "end":
            if current is not None:
                cells.append(current)
                current = None
            elif module_start is not None and module_start == top_start and top_end is None:
                top_end = number
    if top_start is None or top_end is None:
        sys.exit("equal_init: no module with a wire \\mutant_init")
    gold = {}
    gate = {}
    for cell in cells:
        if cell["module"] != top_start or cell["kind"] not in STATE_CELLS or cell["q"] is None:
            continue
        if "\\u_gold." in cell["q"] and "\\u_gate." not in cell["q"]:
            gold[cell["q"]] = cell
        elif "\\u_gate." in cell["q"] and "\\u_gold." not in cell["q"]:
            gate[cell["q"]] = cell
    added = []
    wires = []
    paired = 0
    locked = 0
    for q, cell in sorted(gold.items()):
        twin = gate.get(q.replace("\\u_gold.", "\\u_gate."))
        if twin is None or twin["width"] != cell["width"] or cell["width"] is None:
            continue
        paired += 1
        width = cell["width"]
        wires.append(f"  wire width {width} $equal_init_value_{paired}")
        added += [
            f"  cell $anyconst $equal_init_const_{paired}",
            f"    parameter \\WIDTH {width}",
            f"    connect \\Y $equal_init_value_{paired}",
            "  end",
        ]
        for side, register in (("gold", cell), ("gate", twin)):
            raw = f"$equal_init_{side}_{paired}"
            lines[register["q_line"]] = lines[register["q_line"]].replace(register["q"], raw)
            wires += [f"  attribute \\init {width}'{'0' * width}", f"  wire width {width} {raw}"]
            added += [
                f"  cell $mux $equal_init_mux_{side}_{paired}",
                f"    parameter \\WIDTH {width}",
                f"    connect \\A {raw}",
                f"    connect \\B $equal_init_value_{paired}",
                "    connect \\S \\mutant_init",
                f"    connect \\Y {register['q']}",
                "  end",
            ]
        if lockstep is not None and not (excepted and excepted.search(q)):
            locked += 1
            wires.append(f"  wire $lockstep_equal_{paired}")
            added += [
                f"  cell $eq $lockstep_eq_{paired}",
                "    parameter \\A_SIGNED 0",
                f"    parameter \\A_WIDTH {width}",
                "    parameter \\B_SIGNED 0",
                f"    parameter \\B_WIDTH {width}",
                "    parameter \\Y_WIDTH 1",
                f"    connect \\A {q}",
                f"    connect \\B {twin['q']}",
                f"    connect \\Y $lockstep_equal_{paired}",
                "  end",
                f"  cell $assert $lockstep_assert_{paired}",
                f"    connect \\A $lockstep_equal_{paired}",
                f"    connect \\EN \\{lockstep}",
                "  end",
            ]
    lines[top_end:top_end] = added
    lines[top_start + 1:top_start + 1] = wires
    open(target, "w").write("\n".join(lines))
    print(f"equal_init: {paired} register pairs start equal; {len(gold) - paired} of u_gold and "
          f"{len(gate) - paired} of u_gate unpaired; {locked} pairs asserted equal in lockstep")


if __name__ == "__main__":
    main()
