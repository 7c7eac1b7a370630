#!/usr/bin/env python3
# Abstract LEF against the netlist and the pin plan

import argparse
import fnmatch
import re
import sys

import klayout.db as kdb

ROUTING_LAYERS = [f"M{number}" for number in range(1, 8)]

# Pin plan from the specification's floorplan: edge and layers by port name, first match wins
PIN_PLAN = [
    ("rec_*", "west", {"M4", "M6"}),
    ("dbk_*", "east", {"M4", "M6"}),
    ("alf_*", "east", {"M4", "M6"}),
    ("scan_in", "north", {"M7"}),
    ("scan_out", "north", {"M7"}),
    ("aps_*", "north", {"M5"}),
    ("desc_*", "north", {"M5"}),
    ("ahb_*", "north", {"M5"}),
    ("clk", "north", {"M5"}),
    ("hclk", "north", {"M5"}),
    ("rst_n", "north", {"M5"}),
    ("test_mode", "north", {"M5"}),
    ("scan_en", "north", {"M5"}),
]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}


def log(message):
    print(f"check_abstract: {message}", flush=True)


def units(text):
    return round(float(text) * 1000)


def netlist_ports(path, top):
    """Every bit of the top module's ports, from the netlist's declarations."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.MULTILINE)
    if start is None:
        raise ValueError(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    ports = set()
    for direction, low_high, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                                 text[start.end():end], re.MULTILINE):
        for name in (word.strip() for word in names.split(",")):
            if low_high:
                first, last = (int(value) for value in low_high[1:-1].split(":"))
                ports |= {f"{name}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)}
            else:
                ports.add(name)
    if not ports:
        raise ValueError(f"no ports declared in module {top} of {path}")
    return ports


def read_lef(path):
    """Size, site, pins and obstructions of the LEF's one macro, and every layer that it names."""
    macro = {"size": None, "site": None, "pins": {}, "obstructions": {}, "layers": set(), "macros": 0}
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["macros"] += 1
                macro["name"] = words[1]
                section = "macro"
            elif section is None:
                continue
            elif keyword == "SIZE":
                macro["size"] = (units(words[1]), units(words[3]))
            elif keyword == "SITE" and section == "macro":
                macro["site"] = words[1]
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obstruction"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
                macro["layers"].add(layer)
            elif keyword == "RECT":
                box = tuple(units(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obstruction":
                    macro["obstructions"].setdefault(layer, []).append(box)
                else:
                    raise ValueError(f"line {number}: a rectangle outside a pin or the obstructions")
            elif keyword in ("POLYGON", "VIA"):
                raise ValueError(f"line {number}: {keyword} is not expected in this abstract")
            elif keyword == "END" and section == "pin" and words[1:2] == [pin["name"]]:
                section = "macro"
            elif keyword == "END" and section == "obstruction" and len(words) == 1:
                section = "macro"
            elif keyword == "END" and words[1:2] == [macro.get("name")]:
                section = None
    if macro["macros"] != 1:
        raise ValueError(f"{path} holds {macro['macros']} macros, not one")
    return macro


def read_site(path):
    with open(path) as handle:
        match = re.search(r"^SITE\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", handle.read(), re.MULTILINE | re.DOTALL)
    if match is None:
        raise ValueError(f"no SITE with a SIZE in {path}")
    return match.group(1), units(match.group(2)), units(match.group(3))


def planned(name):
    port = re.sub(r"\[\d+\]$", "", name)
    for pattern, edge, layers in PIN_PLAN:
        if fnmatch.fnmatchcase(port, pattern):
            return edge, layers
    return None


def on_edge(box, edge, width, height):
    left, bottom, right, top = box
    inside = 0 <= left < right <= width and 0 <= bottom < top <= height
    touches = {"west": left == 0, "east": right == width, "north": top == height, "south": bottom == 0}[edge]
    return inside and touches


def main():
    parser = argparse.ArgumentParser(description="Check the abstract's size, site, pins, layers and obstructions.")
    parser.add_argument("lef")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="gavle_lmcs")
    parser.add_argument("--die", nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="the die in um")
    parser.add_argument("--site-lef", required=True, help="the cell library LEF that defines the row site")
    arguments = parser.parse_args()
    faults = []

    macro = read_lef(arguments.lef)
    log(f"read {arguments.lef}: macro {macro['name']}, {len(macro['pins'])} pins")

    # Size and site
    die = tuple(units(value) for value in arguments.die)
    site_name, site_width, site_height = read_site(arguments.site_lef)
    if macro["size"] != die:
        faults.append(f"size {macro['size']} nm, the die is {die} nm")
    elif die[0] % site_width or die[1] % site_height:
        faults.append(f"the die is no whole number of {site_name} sites")
    if macro["site"] != site_name:
        faults.append(f"site {macro['site']}, expected {site_name}")
    log(f"size {macro['size'][0] / 1000} x {macro['size'][1] / 1000} um on site {macro['site']}")

    # Layers
    above = sorted(macro["layers"] - set(ROUTING_LAYERS))
    if above:
        faults.append(f"layers other than M1 to M7: {', '.join(above)}")
    log(f"layers named: {', '.join(sorted(macro['layers']))}")

    # Pins against the netlist
    ports = netlist_ports(arguments.netlist, arguments.top)
    signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(ports - signals):
        faults.append(f"port {name} of the netlist has no pin")
    for name in sorted(signals - ports):
        faults.append(f"pin {name} is no port of the netlist")
    log(f"{len(ports)} netlist ports, {len(signals)} signal pins")

    # Supply pins
    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            faults.append(f"no {use.lower()} pin {name} with shapes")
        elif {layer for layer, box in pin["shapes"]} != {"M7"}:
            faults.append(f"supply pin {name} is not on M7 alone")

    # Pin sides and layers against the plan
    per_edge = {}
    for name in sorted(signals & ports):
        plan = planned(name)
        if plan is None:
            faults.append(f"pin {name} has no planned edge")
            continue
        edge, layers = plan
        shapes = macro["pins"][name]["shapes"]
        if not shapes:
            faults.append(f"pin {name} has no shape")
        for layer, box in shapes:
            if layer not in layers:
                faults.append(f"pin {name} is on {layer}, planned on {' or '.join(sorted(layers))}")
            if not on_edge(box, edge, *die):
                faults.append(f"pin {name} at {[value / 1000 for value in box]} is off the {edge} edge")
        per_edge[edge] = per_edge.get(edge, 0) + 1
    log("signal pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(per_edge.items())))

    # Obstructions: the whole die on each routing layer, less the pins, and nothing over a pin
    whole = kdb.Region(kdb.Box(0, 0, *die))
    for layer in ROUTING_LAYERS:
        blocked = kdb.Region()
        for box in macro["obstructions"].get(layer, []):
            blocked.insert(kdb.Box(*box))
        pins = kdb.Region()
        for pin in macro["pins"].values():
            for shape_layer, box in pin["shapes"]:
                if shape_layer == layer:
                    pins.insert(kdb.Box(*box))
        open_area = (whole - blocked.merged() - pins.merged()).area()
        over_pins = (blocked & pins).area()
        if not macro["obstructions"].get(layer):
            faults.append(f"no obstruction on {layer}")
        if open_area:
            faults.append(f"{open_area / 1e6:.4f} um2 of {layer} neither obstructed nor pin")
        if over_pins:
            faults.append(f"obstructions on {layer} cover {over_pins / 1e6:.4f} um2 of pins")
        log(f"{layer}: {len(macro['obstructions'].get(layer, []))} obstruction boxes, open {open_area / 1e6:.4f} um2, "
            f"over pins {over_pins / 1e6:.4f} um2")

    for fault in faults[:40]:
        log(f"FAIL: {fault}")
    if len(faults) > 40:
        log(f"FAIL: {len(faults) - 40} more faults")
    if faults:
        sys.exit(1)
    log("PASS")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        log(f"FAIL: {error}")
        sys.exit(1)
