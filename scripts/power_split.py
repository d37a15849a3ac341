#!/usr/bin/env python3
"""Split a sign-off power run by kind, with the SRAM macros' share taken
apart into clock pins, other pins and the power added for each macro.

usage: power_split.py RUN_DIR [RUN_DIR ...]

RUN_DIR is the output folder of a sign-off run that held the power check
(report.json, power/instances.tsv, power/macro0.lib, activity/activity.tcl).
Figures are in mW. The run fails on a missing file or figure and on any line
that it can't read.
"""
import json
import re
import sys
from pathlib import Path

MACRO_CELL = "fakeregfile_128x64"
CLOCK_PINS = ("rclk", "wclk")
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "leakage_power_mw", "workload_ns")


def fail(message):
    sys.exit(f"FAIL power split: {message}")


def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"no {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return figures


# The clock pins' energy an edge, in pJ, from the macro view that the power
# check read.
def clock_pin_energy(run):
    path = run / "power" / "macro0.lib"
    if not path.is_file():
        fail(f"no {path}")
    text = path.read_text()
    energies = {}
    for pin in CLOCK_PINS:
        match = re.search(r"pin\s*\(\s*" + pin + r"\s*\)(.*?)rise_power.*?values\s*\(\s*\"([^\"]+)\"", text, re.S)
        if not match:
            fail(f"{path} has no rise_power table on {pin}")
        values = {float(v) for v in match.group(2).split(",")}
        if len(values) != 1:
            fail(f"{path}: {pin} energy depends on slew ({sorted(values)}), not handled")
        energies[pin] = values.pop()
    return energies


# Transitions a second at each macro clock pin, from the activity that the
# power check annotated.
def clock_pin_densities(run):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"no {path}")
    pattern = re.compile(r'^set "::so::activity\(([^)]*)\.(rclk|wclk)\)" \{(\S+) (\S+)\}$')
    densities = {}
    with path.open() as lines:
        for line in lines:
            if ".rclk)" not in line and ".wclk)" not in line:
                continue
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}: line not understood: {line.strip()[:120]}")
            densities[(match.group(1), match.group(2))] = float(match.group(3))
    return densities


def macro_totals(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"no {path}")
    totals = {}
    with path.open() as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path}: header not understood: {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            if fields[1] == MACRO_CELL:
                totals[fields[0]] = float(fields[-1]) * 1e3
    if not totals:
        fail(f"{path} holds no {MACRO_CELL}")
    return totals


def split(run):
    figures = read_figures(run)
    energies = clock_pin_energy(run)
    densities = clock_pin_densities(run)
    totals = macro_totals(run)
    clock_pins = 0.0
    edges = {}
    for macro in totals:
        for pin in CLOCK_PINS:
            if (macro, pin) not in densities:
                fail(f"no activity on {macro}/{pin}")
            power = densities[(macro, pin)] * energies[pin] * 1e-12 * 1e3
            clock_pins += power
            edges[f"{macro}/{pin}"] = power
    macro_cells = sum(totals.values())
    return {
        "total": figures["power_mw"],
        "macro": figures["macro_power_mw"],
        "macro clock pins": clock_pins,
        "macro other pins": macro_cells - clock_pins,
        "macro added": figures["macro_power_mw"] - macro_cells,
        "clock tree": figures["clock_power_mw"],
        "registers": figures["sequential_power_mw"],
        "combinational": figures["combinational_power_mw"],
        "leakage": figures["leakage_power_mw"],
        "window ns": figures["workload_ns"],
    }, edges


def main():
    runs = [Path(arg) for arg in sys.argv[1:]]
    if not runs:
        sys.exit(__doc__)
    columns = [split(run) for run in runs]
    names = list(columns[0][0])
    print(f"{'mW':<20}" + "".join(f"{run.name:>16}" for run in runs))
    for name in names:
        print(f"{name:<20}" + "".join(f"{column[name]:>16.2f}" for column, _ in columns))
    for run, (_, edges) in zip(runs, columns):
        pins = sorted(edges.items(), key=lambda item: -item[1])
        busy = sum(1 for _, power in pins if power > 0.01)
        print(f"{run.name}: {busy} of {len(pins)} macro clock pins toggle; "
              + ", ".join(f"{pin} {power:.2f}" for pin, power in pins[:6]))


if __name__ == "__main__":
    main()
