#!/usr/bin/env python3
# Abstract LEF with whole-block obstructions

import argparse
import re
import sys

ROUTING_LAYERS = [f"M{number}" for number in range(1, 8)]


def log(message):
    print(f"views_abstract: {message}", flush=True)


def units(text):
    return round(float(text) * 1000)


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def read_site(path):
    with open(path) as handle:
        match = re.search(r"^SITE\s+(\S+)", handle.read(), re.MULTILINE)
    if match is None:
        raise ValueError(f"no SITE in {path}")
    return match.group(1)


def pin_shapes(lines):
    """Rectangles of every pin, by layer, in database units."""
    shapes = {}
    layer = None
    inside_pin = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            inside_pin = True
        elif words[0] == "OBS":
            inside_pin = False
        elif inside_pin and words[0] == "LAYER":
            layer = words[1]
        elif inside_pin and words[0] == "RECT":
            box = tuple(units(value) for value in words[1:5])
            shapes.setdefault(layer, []).append(box)
        elif inside_pin and words[0] in ("POLYGON", "VIA"):
            raise ValueError(f"pin shape that this script does not cut out: {line.strip()}")
    return shapes


def free_boxes(width, height, taken):
    """The die minus the taken boxes, as boxes made of vertical strips."""
    edges = sorted({0, width} | {x for box in taken for x in (box[0], box[2]) if 0 < x < width})
    strips = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((box[1], box[3]) for box in taken if box[0] <= left and box[2] >= right)
        gaps = []
        bottom = 0
        for low, high in covered:
            if low > bottom:
                gaps.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            gaps.append((bottom, height))
        if strips and strips[-1][2] == gaps and strips[-1][1] == left:
            strips[-1][1] = right
        else:
            strips.append([left, right, gaps])
    return [(left, low, right, high) for left, right, gaps in strips for low, high in gaps]


def main():
    parser = argparse.ArgumentParser(description="Replace an abstract's obstructions by the whole die on M1 to M7, pins cut out.")
    parser.add_argument("raw_lef")
    parser.add_argument("lef")
    parser.add_argument("--site-lef", required=True, help="the cell library LEF that defines the row site")
    arguments = parser.parse_args()

    with open(arguments.raw_lef) as handle:
        lines = handle.readlines()

    # Find the block's size
    size = next((line for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        raise ValueError(f"no SIZE in {arguments.raw_lef}")
    width, height = units(size.split()[1]), units(size.split()[3])

    # Drop the written obstructions
    start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    kept = lines[:start] + lines[end + 1:]

    # Cover each routing layer, cutting out its pins
    shapes = pin_shapes(kept)
    obstruction = ["  OBS\n"]
    for layer in ROUTING_LAYERS:
        boxes = free_boxes(width, height, shapes.get(layer, []))
        obstruction.append(f"    LAYER {layer} ;\n")
        for box in boxes:
            obstruction.append("      RECT " + " ".join(microns(value) for value in box) + " ;\n")
        log(f"{layer}: {len(shapes.get(layer, []))} pin shapes cut out, {len(boxes)} obstruction boxes")
    obstruction.append("  END\n")
    macro = next(line.split()[1] for line in kept if line.split()[:1] == ["MACRO"])
    at = next(index for index, line in enumerate(kept) if line.split() == ["END", macro])
    kept[at:at] = obstruction

    # Name the row site after the size
    site = read_site(arguments.site_lef)
    at = next(index for index, line in enumerate(kept) if line.split()[:1] == ["SIZE"])
    kept.insert(at + 1, f"  SITE {site} ;\n")

    with open(arguments.lef, "w") as handle:
        handle.writelines(kept)
    log(f"wrote {arguments.lef}, {microns(width)} x {microns(height)} um on site {site}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, StopIteration) as error:
        log(f"FAIL: {error}")
        sys.exit(1)
