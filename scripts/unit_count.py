#!/usr/bin/env python3
# Cell counts by unit

import argparse
import collections
import pathlib
import re

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
ANONYMOUS = re.compile(r"^_\d+_$")

# Units with their copies, per pipe or shared
UNITS = [
    ("luma lane", 2),
    ("chroma lane", 1),
    ("LMCS table", 1),
    ("picture control", 1),
    ("pipe markers and errors", 1),
    ("fetch unit", 1),
    ("ingest unit", 0),
    ("version manager", 0),
    ("banks and shared read port", 0),
    ("fixed-filter ROM", 0),
    ("AHB slave", 0),
    ("register file", 0),
    ("reset synchronizer", 0),
]

# Names that the flow gives the cells it adds, tried in this order
ADDED = [
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"(clkbuf|clkload|delaybuf|gate_delay)")),
]


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.cells = []
        self.children = []


def net_names(connection):
    parts = connection.strip().strip("{}").split(",")
    return [part.strip().lstrip("\\").strip() for part in parts if part.strip()]


def bus_name(net):
    return re.sub(r"\s*\[[0-9:]+\]$", "", net)


# Read the hierarchical netlist that synthesis writes
def read_netlist(path):
    text = re.sub(r"\(\*.*?\*\)", "", open(path).read())
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        module = Module(match.group(1).lstrip("\\"))
        for statement in match.group(2).split(";"):
            statement = " ".join(statement.split())
            if not statement or statement.startswith(("wire", "assign")):
                continue
            declaration = re.match(r"^(input|output|inout)\s+(\[[^\]]*\]\s+)?(\S+)$", statement)
            if declaration:
                module.directions[declaration.group(3).lstrip("\\")] = declaration.group(1)
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not instance:
                continue
            kind = instance.group(1).lstrip("\\")
            name = instance.group(2).lstrip("\\")
            pins = {pin: net_names(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", instance.group(3))}
            if kind.startswith("gavle_"):
                module.children.append((kind, name, pins))
            else:
                module.cells.append((kind, name, pins))
        modules[module.name] = module
    return modules


# Label a named cell by its first name component, and an anonymous one by the labels that it feeds
# Synthesis flattens the small modules (chroma lane, picture control, AHB slave, register file) into their parent,
# where most of their gates lose the instance prefix. A gate takes the label of the flip-flops and kept modules that
# its output cone reaches first, or, where that cone ends at output ports only, of those that its input cone comes from.
def label_cells(module, modules):
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    labels = {}
    outputs = {}
    inputs = {}
    for kind, name, pins in module.cells:
        named = FLOP.match(kind) or not ANONYMOUS.match(name)
        labels[name] = (name.split(".")[0] if "." in name else "own") if named else None
        outputs[name] = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
        inputs[name] = [net for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets]
        for net in outputs[name]:
            drivers[net].append(name)
        for net in inputs[name]:
            loads[net].append(name)
    for kind, name, pins in module.children:
        labels[name] = name.split(".")[0]
        for pin, nets in pins.items():
            side = drivers if modules[kind].directions.get(pin) == "output" else loads
            for net in nets:
                side[net].append(name)
                side[bus_name(net)].append(name)

    def cone(start, forward):
        votes = collections.Counter()
        seen = {start}
        frontier = [start]
        while frontier:
            name = frontier.pop()
            for net in (outputs if forward else inputs).get(name, []):
                neighbours = (loads if forward else drivers)
                for other in neighbours.get(net, []) + neighbours.get(bus_name(net), []):
                    if other in seen:
                        continue
                    seen.add(other)
                    if labels.get(other):
                        votes[labels[other]] += 1
                    else:
                        frontier.append(other)
        return votes

    result = {}
    for kind, name, pins in module.cells:
        votes = collections.Counter({labels[name]: 1}) if labels[name] else cone(name, True) or cone(name, False)
        result[name] = votes.most_common(1)[0][0] if votes else "own"
    return result


# Name a cell's unit from its hierarchical path and its label
def unit_of(path, label):
    pipe_units = [
        (r"^g_pipe\[\d\]\.u_pipe/luma\[\d\]\.lane/", "luma lane"),
        (r"^g_pipe\[\d\]\.u_pipe/lmcs_table/", "LMCS table"),
        (r"^g_pipe\[\d\]\.u_pipe/chroma\.", "chroma lane"),
        (r"^g_pipe\[\d\]\.u_fetch/", "fetch unit"),
        (r"^u_ingest/", "ingest unit"),
        (r"^u_version_manager/", "version manager"),
        (r"^u_read_port/u_fixed_rom/", "fixed-filter ROM"),
        (r"^u_read_port/", "banks and shared read port"),
    ]
    for pattern, unit in pipe_units:
        if re.match(pattern, path):
            return unit
    if re.match(r"^g_pipe\[\d\]\.u_pipe/[^/]+$", path):
        pipe_labels = {"chroma": "chroma lane", "picture_control": "picture control", "lmcs_table": "LMCS table",
                       "luma[0]": "luma lane", "luma[1]": "luma lane"}
        return pipe_labels.get(label, "pipe markers and errors") if label else "pipe, top level"
    if "/" not in path and not label:
        return "top level"
    if "/" not in path:
        top_labels = {"u_ahb_slave": "AHB slave", "u_reg_file": "register file", "u_reset_sync": "reset synchronizer"}
        return top_labels.get(label, "register file")
    return "unknown"


# List every cell of the netlist by its path, with its master, unit and pins
def netlist_cells(modules, top):
    cells = {}

    def walk(module, prefix):
        labels = label_cells(module, modules)
        for kind, name, pins in module.cells:
            cells[prefix + name] = (kind, unit_of(prefix + name, labels[name]), pins)
        for kind, name, pins in module.children:
            walk(modules[kind], prefix + name + "/")

    walk(modules[top], "")
    return cells


# Inverters on the output of a QN-only flip-flop, by unit
def output_inverters(cells):
    flop_outputs = set()
    for path, (kind, unit, pins) in cells.items():
        if FLOP.match(kind):
            scope = path.rsplit("/", 1)[0] + "/" if "/" in path else ""
            flop_outputs.update(scope + net for net in pins.get("QN", []))
    counts = collections.Counter()
    for path, (kind, unit, pins) in cells.items():
        scope = path.rsplit("/", 1)[0] + "/" if "/" in path else ""
        if kind.startswith("INV") and any(scope + net in flop_outputs for net in pins.get("A", [])):
            counts[unit] += 1
    return counts


# Read an instance dump of scripts/unit_map.tcl: unit, box, master, source type, name
# A clock buffer's name holds its net's path with escaped separators, so those become dots.
def read_dump(path):
    instances = []
    for line in open(path):
        fields = line.split()
        if fields[0] != "die":
            name = fields[7].replace("\\/", ".").replace("\\[", "[").replace("\\]", "]")
            instances.append((name, fields[5], fields[6]))
    return instances


def added_category(name, master):
    if master.startswith("TIE"):
        return "tie cells, one for each load"
    leaf = name.rsplit("/", 1)[-1]
    for category, pattern in ADDED:
        if pattern.search(leaf if category != "clock tree" else name):
            return category
    return "repair buffers"


# Read the size plan of one pipe count: placed cells, tolerance, and what sets the count
def size_plan(pipes):
    path = pathlib.Path(__file__).resolve().parent / "size_plan.txt"
    for line in open(path):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = re.match(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(nearest|planned)\s*$", line)
        if not fields:
            raise SystemExit(f"unit_count: FAIL cannot read '{line.strip()}' in {path}")
        if int(fields.group(1)) == pipes:
            return int(fields.group(2)), int(fields.group(3))
    raise SystemExit(f"unit_count: FAIL {path} has no plan for {pipes} pipes")


def count_database(instances, cells):
    units = collections.Counter()
    added = collections.Counter()
    added_in = collections.Counter()
    physical = 0
    for name, master, source in instances:
        if master.startswith("fakeram"):
            continue
        if PHYSICAL.match(master):
            physical += 1
        elif name in cells and source != "TIMING":
            units[cells[name][1]] += 1
        elif source == "TIMING":
            category = added_category(name, master)
            added[category] += 1
            added_in[(category, unit_of(name, None))] += 1
        else:
            added["not in the netlist"] += 1
    return units, added, added_in, physical


def main():
    parser = argparse.ArgumentParser(description="Count cells by unit in the synthesized netlist and in databases")
    parser.add_argument("netlist", help="the hierarchical netlist of synthesis (1_2_yosys.v)")
    parser.add_argument("dumps", nargs="*", help="stage=file, an instance dump written by scripts/unit_map.tcl")
    parser.add_argument("--pipes", type=int, default=3)
    arguments = parser.parse_args()
    pipes = arguments.pipes
    plan, tolerance = size_plan(pipes)

    # Count the netlist by unit
    print(f"unit_count: reading {arguments.netlist}")
    cells = netlist_cells(read_netlist(arguments.netlist), "gavle_lmcs")
    numbers = {re.match(r"g_pipe\[(\d+)\]", path).group(1) for path in cells if path.startswith("g_pipe[")}
    if len(numbers) != pipes:
        print(f"unit_count: FAIL the netlist has {len(numbers)} pipes, the count was given as {pipes}")
        return 1
    logic = {path: entry for path, entry in cells.items() if not entry[0].startswith("fakeram")}
    counts = collections.Counter(unit for kind, unit, pins in logic.values())
    flops = collections.Counter(unit for kind, unit, pins in logic.values() if FLOP.match(kind))
    buffers = collections.Counter(unit for kind, unit, pins in logic.values() if kind.startswith(("BUF", "TIE")))
    inverters = output_inverters(logic)
    print(f"unit_count: synthesized, {len(logic)} cells, {sum(flops.values())} flip-flops, "
          f"{sum(inverters.values())} inverters on flip-flop outputs, {sum(buffers.values())} buffers and ties")

    # Count each database by unit and by what the flow added
    stages = []
    for argument in arguments.dumps:
        stage, path = argument.split("=", 1)
        print(f"unit_count: reading {stage} from {path}")
        units, added, added_in, physical = count_database(read_dump(path), cells)
        stages.append((stage, units, added, added_in))
        print(f"unit_count: {stage}, {sum(units.values()) + sum(added.values())} cells other than taps and fill, "
              f"{sum(units.values())} of them from the netlist, {physical} taps and fill not counted")

    # Table of units
    header = f"{'unit':28} {'copies':>6} {'synth':>7} {'each':>6} {'flops':>6} {'each':>5} {'per flop':>8} {'QN inv':>6}"
    print(header + "".join(f" {stage:>7} {'each':>6}" for stage, *rest in stages))
    for unit, per_pipe in UNITS:
        copies = per_pipe * pipes if per_pipe else 1
        line = (f"{unit:28} {copies:>6} {counts[unit]:>7} {counts[unit] / copies:>6.0f} {flops[unit]:>6} "
                f"{flops[unit] / copies:>5.0f} {counts[unit] / max(flops[unit], 1):>8.2f} {inverters[unit]:>6}")
        line += "".join(f" {units[unit]:>7} {units[unit] / copies:>6.0f}" for stage, units, added, added_in in stages)
        print(line)
    unknown = set(counts) - {unit for unit, per_pipe in UNITS}
    if unknown:
        print(f"unit_count: FAIL cells in no unit: {sorted(unknown)}")
        return 1
    per_pipe_units = [unit for unit, per_pipe in UNITS if per_pipe]
    one_pipe = sum(counts[unit] for unit in per_pipe_units) / pipes
    shared = sum(counts[unit] for unit, per_pipe in UNITS if not per_pipe)
    print(f"unit_count: synthesized, one pipe {one_pipe:.0f}, shared {shared}")
    for stage, units, added, added_in in stages:
        one_pipe = sum(units[unit] for unit in per_pipe_units) / pipes
        shared = sum(units[unit] for unit, per_pipe in UNITS if not per_pipe)
        print(f"unit_count: {stage}, one pipe {one_pipe:.0f}, shared {shared}")
        for category, number in sorted(added.items()):
            places = ", ".join(f"{where} {count}" for (kind, where), count in
                               sorted(added_in.items(), key=lambda item: -item[1]) if kind == category)
            print(f"unit_count: {stage}, added {category}: {number} ({places})")

    # Placed count against the plan
    for stage, units, added, added_in in stages:
        if stage == "placed":
            placed = sum(units.values()) + sum(added.values())
            print(f"unit_count: placed, {placed} cells, plan {plan} +- {tolerance} at {pipes} pipes, "
                  f"{100.0 * (placed - plan) / plan:+.1f}% from the plan")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
