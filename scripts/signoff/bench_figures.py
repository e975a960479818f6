import os
import re
import sys

FIGURE_NAMES = {
    "chan": ("chan_latency_cycles", "eb_peak"),
    "top": ("wander_latency_cycles", "wander_eb_peak"),
}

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

    # both benches check every beat against the bound and print the largest count
    level = scope.split("/")[0]
    if level not in FIGURE_NAMES:
        error(scope, f"no bench of level {level}")
        continue
    latency, peak = FIGURE_NAMES[level]
    if latency not in figures:
        error(scope, f"no {latency} figure in {path}")
    else:
        results.write(f"beats latency {scope} - {figures[latency]} <= 12 cycles\n")
    if peak not in figures:
        error(scope, f"no {peak} figure in {path}")
    else:
        results.write(f"beats eb_peak {scope} - {figures[peak]} info - entries\n")
