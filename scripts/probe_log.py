import operator
import re
import sys

TESTS = {"le": operator.le, "lt": operator.lt, "ge": operator.ge, "gt": operator.gt}


def main():
    run, log = sys.argv[1], sys.argv[2]
    bounds = [item.split(":") for item in sys.argv[3:]]
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        print(f"{run}: {error}")
        return 1
    if "BENCH PASS" not in lines:
        print(f"{run}: no BENCH PASS in {log}")
        return 1
    errors = [line for line in lines if re.match(r"FAIL|BENCH FAIL|%Error|%Fatal", line)]
    if errors:
        print("\n".join(errors[:8]))
        print(f"{run}: errors in {log}")
        return 1

    # each figure once, and within its bound
    status = 0
    for name, test, bound in bounds:
        values = [match.group(1) for line in lines if (match := re.fullmatch(rf"FIGURE {name} (\d+)", line))]
        if len(values) != 1:
            print(f"{run}: no single {name} figure in {log}")
            status = 1
            continue
        value = int(values[0])
        if TESTS[test](value, int(bound)):
            print(f"{run}: {name} {value} in {log}")
        else:
            print(f"{run}: {name} {value}, outside its bound ({test} {bound})")
            status = 1
    return status


sys.exit(main())
