#!/usr/bin/env python3
# Damaged copies of the abstract LEF

import argparse
import re
import sys

DAMAGES = ("missing_pin", "wrong_side", "above_m7", "size", "open_obstruction")


def damage(text, kind):
    # Drop the first west pin
    if kind == "missing_pin":
        return re.sub(r"  PIN (rec_\S+)\n.*?  END \1\n", "", text, count=1, flags=re.DOTALL)

    # Move the first west pin to the east edge
    if kind == "wrong_side":
        width = float(re.search(r"SIZE (\S+) BY", text).group(1))
        block = re.search(r"  PIN (rec_\S+)\n.*?  END \1\n", text, flags=re.DOTALL).group(0)
        moved = re.sub(r"RECT\s+0 (\S+) 0\.2 (\S+) ;", f"RECT {width - 0.2:.3f} \\1 {width:.3f} \\2 ;", block)
        return text.replace(block, moved, 1)

    # Add an M8 obstruction
    if kind == "above_m7":
        return text.replace("  OBS\n", "  OBS\n    LAYER M8 ;\n      RECT 0 0 10 10 ;\n", 1)

    # Make the block 2 um taller
    if kind == "size":
        return re.sub(r"SIZE (\S+) BY (\S+) ;", lambda match: f"SIZE {match.group(1)} BY {float(match.group(2)) + 2:.2f} ;",
                      text, count=1)

    # Drop the M3 obstruction
    if kind == "open_obstruction":
        return re.sub(r"    LAYER M3 ;\n(      RECT [^\n]*\n)+", "", text, count=1)
    raise ValueError(kind)


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of an abstract LEF.")
    parser.add_argument("lef")
    parser.add_argument("damage", choices=DAMAGES)
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.lef) as handle:
        text = handle.read()
    damaged = damage(text, arguments.damage)
    if damaged == text:
        print(f"damage_abstract: {arguments.damage} changed nothing in {arguments.lef}")
        sys.exit(1)
    with open(arguments.output, "w") as handle:
        handle.write(damaged)
    print(f"damage_abstract: wrote {arguments.output} with damage {arguments.damage}")


if __name__ == "__main__":
    main()
