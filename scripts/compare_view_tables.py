#!/usr/bin/env python3
import sys

TOLERANCE_PS = 1.0
CHECKS = ("setup", "hold")


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline()
        if not header.startswith("# side "):
            sys.exit(f"FAIL views: {path} has no header line")
        for number, line in enumerate(table, start=2):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"FAIL views: {path} line {number} not understood: {line.strip()}")
            group, port, setup, hold = fields
            rows[port.strip("{}")] = (group, setup, hold)
    if not rows:
        sys.exit(f"FAIL views: {path} lists no ports")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_view_tables.py MODEL_TABLE BLOCK_TABLE")
    model, block = (read_table(path) for path in sys.argv[1:])
    failures = []
    if set(model) != set(block):
        failures.append(f"ports differ: {sorted(set(model) ^ set(block))[:5]}")
    worst = {}
    for port in sorted(set(model) & set(block)):
        group = block[port][0]
        for index, check in enumerate(CHECKS, start=1):
            model_value, block_value = model[port][index], block[port][index]
            if "unconstrained" in (model_value, block_value):
                if model_value != block_value:
                    failures.append(f"{port} {check}: model {model_value}, block {block_value}")
                continue
            difference = float(model_value) - float(block_value)
            key = (group, check)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, port)
            if abs(difference) > TOLERANCE_PS:
                failures.append(f"{port} {check}: model {model_value} ps, block {block_value} ps")
    for (group, check), (difference, port) in sorted(worst.items()):
        print(f"{group:7s} {check:5s} largest difference {difference:+6.1f} ps at {port}")
    if failures:
        for failure in failures[:20]:
            print(f"FAIL views: {failure}")
        print(f"FAIL views: {len(failures)} differences over {TOLERANCE_PS} ps")
        sys.exit(1)
    print(f"Views: model and block agree within {TOLERANCE_PS} ps on {len(block)} ports")


if __name__ == "__main__":
    main()
