#!/usr/bin/env python3
# Integration figures from the hand-off views

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

GROUPS = [
    ("rec_pic_ready", "rec_pic_ready*"),
    ("dbk_*", "dbk_*"),
    ("alf_*", "alf_*"),
    ("desc_ready", "desc_ready*"),
    ("aps_ready", "aps_ready"),
    ("ahb_* (hclk)", "ahb_*"),
    ("scan_out", "scan_out*"),
]


def fail(message):
    print(f"integration_figures: FAIL: {message}")
    sys.exit(1)


# Read the clock tree arcs of a clock pin from a timing model
def insertion(liberty, clock):
    text = liberty.read_text()
    match = re.search(r'\n\s*pin\("?%s"?\) \{(.*?)\n    \}' % re.escape(clock), text, re.S)
    if not match:
        fail(f"{liberty} has no pin {clock}")
    found = {}
    for arc in re.finditer(r"timing\(\) \{(.*?)\n\s*\}\n", match.group(1), re.S):
        body = arc.group(1)
        kind = re.search(r"timing_type : (\w+);", body)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        if re.search(r"timing_sense|falling", body) and "cell_rise" not in body:
            continue
        rise = re.search(r"cell_rise\(\w+\) \{.*?values\(\"([^\"]*)\"", body, re.S)
        if not rise:
            fail(f"{liberty}: {clock} {kind.group(1)} has no cell_rise table")
        first = float(rise.group(1).split(",")[0])
        found[kind.group(1)] = first
    if len(found) != 2:
        fail(f"{liberty}: {clock} lacks a min or max clock tree path ({sorted(found)})")
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


# Read the latest and earliest arrival of every output
def arrivals(path):
    rows = []
    with open(path) as source:
        for fields in csv.reader(source, delimiter="\t"):
            if len(fields) != 5:
                fail(f"{path}: unparsed line {fields}")
            port, clock, edge, latest, earliest = fields
            rows.append((port, clock, edge, float(latest), float(earliest)))
    if not rows:
        fail(f"{path} holds no arrival")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    handoff = Path(args.handoff)
    work = Path(args.work)

    print("Insertion delay, rising edge at the clock pin, first slew index, min to max (ps)")
    for corner in ("slow", "fast"):
        liberty = handoff / f"gavle_lmcs_{corner}.lib"
        if not liberty.exists():
            fail(f"{liberty} is missing")
        for clock in ("clk", "hclk"):
            low, high = insertion(liberty, clock)
            print(f"  {corner} {clock}: {low:.0f} to {high:.0f}")

    for corner in ("slow", "fast"):
        rows = arrivals(work / f"arrivals_{corner}.tsv")
        print(f"Output arrivals at {corner}, earliest to latest, widest spread of one output (ps)")
        widest_all = max(rows, key=lambda row: row[3] - row[4])
        for name, pattern in GROUPS:
            group = [row for row in rows if fnmatch.fnmatchcase(row[0], pattern)]
            if not group:
                fail(f"no output of group {name} at {corner}")
            earliest = min(row[4] for row in group)
            latest = max(row[3] for row in group)
            widest = max(group, key=lambda row: row[3] - row[4])
            print(f"  {name}: {earliest:.0f} to {latest:.0f}, widest {widest[3] - widest[4]:.1f} at {widest[0]}")
        ports = {row[0] for row in rows}
        print(f"  all: {len(ports)} outputs with a clocked path, widest {widest_all[3] - widest_all[4]:.1f} at {widest_all[0]}")


if __name__ == "__main__":
    main()
