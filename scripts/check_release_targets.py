#!/usr/bin/env python3
# Release targets against release 1.0

import argparse
import csv
import json
import math
import sys

# Release 1.0 (run 9): hold buffers by class from make hold-classes, sign-off's routed cells and workload power
RELEASE_CLASSES = {
    "scan": 369,
    "crossing": 6,
    "input_margin": 2052,
    "input_other": 111,
    "function": 3503,
    "sram": 369,
    "other": 0,
    "unclassified": 0,
}
RELEASE_HOLD_BUFFERS = 6410
RELEASE_ROUTED_CELLS = 78864
RELEASE_POWER_MW = 107.21767915213886

# Limits
HOLD_BUFFERS_MAX = 3200
ROUTED_CELLS_WITHOUT_HOLD_MAX = RELEASE_ROUTED_CELLS - RELEASE_HOLD_BUFFERS

# Release 1.0's power is the limit itself, so a block at exactly release 1.0's power passes.
POWER_MAX_MW = RELEASE_POWER_MW

LABELS = {
    "scan": "scan shift",
    "crossing": "crossings",
    "input_margin": "clocked inputs under the input hold margin",
    "input_other": "other clocked inputs",
    "function": "register to register in function",
    "sram": "SRAM inputs",
    "other": "other (to an output port)",
    "unclassified": "unclassified",
}


def log(message):
    print(f"release_targets: {message}", flush=True)


def read_classes(path):
    # Read buffers by class and the total
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0][:3] != ["class", "chains", "buffers"]:
        raise ValueError(f"{path} has no class, chains, buffers header")
    buffers = {}
    for row in rows[1:]:
        if len(row) < 3:
            raise ValueError(f"{path}: short line {row}")
        if row[0] in buffers:
            raise ValueError(f"{path}: {row[0]} is listed twice")
        buffers[row[0]] = int(row[2])
        if buffers[row[0]] < 0:
            raise ValueError(f"{path}: {row[0]} has a negative count")
    return buffers


def read_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise ValueError(f"{path} has no figures section")
    return figures


def figure(figures, key, path):
    # Accept only a finite number, since a missing figure must never pass
    if key not in figures:
        raise ValueError(f"{path} has no figure {key}")
    value = figures[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ValueError(f"{path}: figure {key} is {value!r}, not a number")
    return value


def main():
    parser = argparse.ArgumentParser(description="Hold buffers, routed cells and workload power against release 1.0.")
    parser.add_argument("--classes", default="build/hold_classes.tsv")
    parser.add_argument("--report", default="build/signoff/gavle_lmcs/report.json")
    arguments = parser.parse_args()
    failures = []

    # Read the class counts
    buffers = None
    try:
        buffers = read_classes(arguments.classes)
        log(f"read {arguments.classes}")
    except (OSError, ValueError) as error:
        log(f"FAIL class counts: {error}")
        failures.append("class counts")

    # Read sign-off's figures
    routed_cells = None
    power = None
    try:
        figures = read_figures(arguments.report)
        log(f"read {arguments.report}")
        routed_cells = figure(figures, "placed_cells", arguments.report)
        power = figure(figures, "power_mw", arguments.report)
    except (OSError, ValueError) as error:
        log(f"FAIL sign-off figures: {error}")
        failures.append("sign-off figures")

    # Print each class beside release 1.0
    hold_buffers = None
    if buffers is not None:
        log(f"{'class':<45} {'buffers':>8} {'release 1.0':>12} {'change':>8}")
        class_sum = 0
        for name, release in RELEASE_CLASSES.items():
            if name not in buffers:
                log(f"FAIL {LABELS[name]}: not in {arguments.classes}")
                failures.append(name)
                continue
            class_sum += buffers[name]
            log(f"{LABELS[name]:<45} {buffers[name]:>8,} {release:>12,} {buffers[name] - release:>+8,}")
        for name in sorted(set(buffers) - set(RELEASE_CLASSES) - {"total"}):
            log(f"FAIL class {name} in {arguments.classes} is not a known class")
            failures.append(name)
        if "total" not in buffers:
            log(f"FAIL total: not in {arguments.classes}")
            failures.append("total")
        elif buffers["total"] != class_sum:
            log(f"FAIL total: {buffers['total']:,} buffers, but the classes add up to {class_sum:,}")
            failures.append("total")
        elif buffers.get("unclassified", 0) > 0:
            log(f"FAIL total: {buffers['unclassified']:,} buffers fit no class")
            failures.append("unclassified")
        else:
            hold_buffers = buffers["total"]
            log(f"{'total':<45} {hold_buffers:>8,} {RELEASE_HOLD_BUFFERS:>12,} {hold_buffers - RELEASE_HOLD_BUFFERS:>+8,}")

    # Target 1: hold buffers
    if hold_buffers is None:
        log(f"FAIL hold buffers: no count, at most {HOLD_BUFFERS_MAX:,} (release 1.0 {RELEASE_HOLD_BUFFERS:,})")
        failures.append("hold buffers")
    else:
        verdict = "PASS" if hold_buffers <= HOLD_BUFFERS_MAX else "FAIL"
        log(f"{verdict} hold buffers: {hold_buffers:,}, at most {HOLD_BUFFERS_MAX:,} "
            f"(release 1.0 {RELEASE_HOLD_BUFFERS:,}, change {hold_buffers - RELEASE_HOLD_BUFFERS:+,})")
        if verdict == "FAIL":
            failures.append("hold buffers")

    # Target 2: routed cells fall by at least the hold buffers removed
    if hold_buffers is None or routed_cells is None:
        log(f"FAIL routed cells without hold buffers: no figure, at most {ROUTED_CELLS_WITHOUT_HOLD_MAX:,} "
            f"(release 1.0 {ROUTED_CELLS_WITHOUT_HOLD_MAX:,})")
        failures.append("routed cells")
    else:
        without_hold = routed_cells - hold_buffers
        verdict = "PASS" if without_hold <= ROUTED_CELLS_WITHOUT_HOLD_MAX else "FAIL"
        log(f"{verdict} routed cells: {routed_cells:,}, release 1.0 {RELEASE_ROUTED_CELLS:,} "
            f"(change {routed_cells - RELEASE_ROUTED_CELLS:+,} against {hold_buffers - RELEASE_HOLD_BUFFERS:+,} hold buffers), "
            f"without hold buffers {without_hold:,}, at most {ROUTED_CELLS_WITHOUT_HOLD_MAX:,}")
        if verdict == "FAIL":
            failures.append("routed cells")

    # Target 3: workload power
    if power is None:
        log(f"FAIL workload power: no figure, at most release 1.0's {POWER_MAX_MW:.2f} mW")
        failures.append("power")
    else:
        verdict = "PASS" if power <= POWER_MAX_MW else "FAIL"
        change = power - RELEASE_POWER_MW
        log(f"{verdict} workload power: {power:.2f} mW, at most release 1.0's {RELEASE_POWER_MW:.2f} mW "
            f"(change {change:+.2f} mW, {100 * change / RELEASE_POWER_MW:+.1f}%)")
        if verdict == "FAIL":
            failures.append("power")

    if failures:
        log(f"FAIL on {', '.join(failures)}")
        return 1
    log("PASS, 3 of 3 targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
