import os
import re
import sys

results = open(sys.argv[1], "w")


def error(scope, message):
    results.write(f"error {scope} {message}\n")


for run in sys.argv[2:]:
    scope, path = run.split("=", 1)
    if not os.path.exists(path):
        error(scope, f"missing {path}")
        continue
    lines = open(path, errors="replace").read().splitlines()
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        failures = [line for line in lines if "fail" in line.lower()]
        error(scope, f"no BENCH PASS in {path}: {(failures or lines or ['empty log'])[0]}")
        continue

    # the partition bench checks every beat against the bound and prints the largest count
    if scope.startswith("chan/"):
        if "chan_latency_cycles" not in figures:
            error(scope, f"no chan_latency_cycles figure in {path}")
        else:
            results.write(f"beats latency {scope} - {figures['chan_latency_cycles']} <= 12 cycles\n")
    if "eb_peak" not in figures:
        error(scope, f"no eb_peak figure in {path}")
    else:
        results.write(f"beats eb_peak {scope} - {figures['eb_peak']} info - entries\n")
