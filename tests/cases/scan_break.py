#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--pin", choices=["SI", "SE"], required=True)
parser.add_argument("netlist")
parser.add_argument("order")
parser.add_argument("out")
arguments = parser.parse_args()

# the flop halfway along the chain
flops = []
for line in Path(arguments.order).read_text().splitlines():
    chain, name = line.split(" ", 1)
    if int(chain) == arguments.chain:
        flops.append(name)
if not flops:
    sys.exit(f"scan_break: chain {arguments.chain} is not in {arguments.order}")
position = len(flops) // 2
flop = flops[position]

# its SI or SE pin tied low
text = Path(arguments.netlist).read_text()
start = re.search(r"\s" + re.escape(flop) + r"\s*\(", text)
if not start:
    sys.exit(f"scan_break: no instance {flop} in {arguments.netlist}")
end = text.index(");", start.end())
body, count = re.subn(r"\." + arguments.pin + r"\([^)]*\)", f".{arguments.pin}(1'b0)", text[start.end():end])
if count != 1:
    sys.exit(f"scan_break: {flop} has {count} {arguments.pin} pins")
Path(arguments.out).write_text(text[:start.end()] + body + text[end:])
print(f"scan_break: {arguments.pin} of {flop}, flop {position + 1} of chain {arguments.chain}, tied low")
