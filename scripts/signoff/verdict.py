import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("script")
parser.add_argument("--scopes", required=True)
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()
scopes = arguments.scopes.split(",")

problems = []
records = []
for path in arguments.files:
    if not os.path.exists(path):
        problems.append(f"missing {path}")
        continue
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "error" and len(words) >= 3:
            problems.append(f"{words[1]} did not run: {' '.join(words[2:])}")
        elif len(words) == 8 and words[5] in ("<=", ">=", "info", "unset"):
            if words[0] == arguments.script:
                records.append(words)
        else:
            problems.append(f"line not understood in {path}: {line.strip()}")

for scope in scopes:
    if not any(record[2] == scope for record in records):
        problems.append(f"no result for {scope}")

if not problems and records and all(record[5] == "unset" for record in records):
    print(f"SKIP {arguments.script}: no limit is set in the constraints, so nothing was measured")
    sys.exit(0)

# the record of each item nearest to or furthest past its limit, and how many records miss it
worst = {}
misses = {}
for record in records:
    script, item, scope, where, figure, relation, limit, unit = record
    if relation == "unset":
        continue
    try:
        value = float(figure)
        bound = None if relation == "info" else float(limit)
    except ValueError:
        problems.append(f"figure not understood: {' '.join(record)}")
        continue
    if relation == "<=" and value > bound or relation == ">=" and value < bound:
        misses[item] = misses.get(item, 0) + 1
    badness = {"<=": value - (bound or 0), ">=": (bound or 0) - value, "info": value}[relation]
    if item not in worst or badness > worst[item][0]:
        worst[item] = (badness, record)

figures = []
for item, (badness, record) in worst.items():
    script, item, scope, where, figure, relation, limit, unit = record
    text = f"{item} {figure} {unit} at {scope}" + ("" if where == "-" else f" {where}")
    if relation != "info":
        text += f", limit {limit} {unit}"
    if misses.get(item, 0) > 1:
        text += f" ({misses[item]} over)"
    figures.append(text)

if problems or misses:
    print(f"FAIL {arguments.script}: " + "; ".join(problems + figures))
    sys.exit(1)
print(f"PASS {arguments.script}: " + "; ".join(figures))
