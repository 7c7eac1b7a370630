#!/usr/bin/env python3
# Timing model against the routed block

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
QUANTITIES = ("setup", "hold", "latest", "earliest")


def log(message):
    print(f"check_timing_model: {message}", flush=True)


def write_wrapper(netlist, top, path):
    """A top module that instantiates the block with every port wired to its own pin."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.MULTILINE)
    if start is None:
        raise ValueError(f"no module {top} in {netlist}")
    end = text.find("endmodule", start.end())
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text[start.end():end], re.MULTILINE)
    names = [name.strip() for _, _, group in declarations for name in group.split(",")]
    if not names:
        raise ValueError(f"no ports in module {top} of {netlist}")
    lines = [f"module views_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{group.strip()};" for direction, width, group in declarations]
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    log(f"wrote the wrapper {path} with {len(names)} ports")


def run_session(design, environment, log_path, threads):
    command = ["openroad", "-exit", "-no_init", "-threads", str(threads), str(REPOSITORY / "scripts" / "views_port_timing.tcl")]
    log(f"timing the {design} design, log {log_path}")
    with open(log_path, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log_path).read_text().splitlines()[-10:]
        raise RuntimeError(f"openroad ended with {result.returncode} on the {design} design:\n" + "\n".join(tail))


def read_table(path):
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[3] not in QUANTITIES:
            raise ValueError(f"{path} line {number}: unparsed: {line}")
        group, port, clock, quantity, value = fields
        table[(group, port, clock, quantity)] = None if value == "none" else float(value)
    if not table:
        raise ValueError(f"{path} is empty")
    return table


def main():
    parser = argparse.ArgumentParser(description="Time a few ports of each group from the model and from the routed block.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--liberty", required=True, help="the latest timing model, read for max paths")
    parser.add_argument("--min-liberty", required=True, help="the earliest timing model, read for min paths")
    parser.add_argument("--lef", required=True, help="the abstract, which places the model's cell")
    parser.add_argument("--platform-lefs", required=True, help="the technology LEF and the LEF that defines the row site")
    parser.add_argument("--work", required=True, help="folder for the wrapper, tables and logs")
    parser.add_argument("--bound", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    corner = arguments.corner
    for name in ("VIEWS_LIBS", "VIEWS_LEFS", "VIEWS_NETLIST", "VIEWS_SPEF"):
        if not os.environ.get(name):
            raise ValueError(f"{name} is not set")

    # Time the routed block, which picks the ports
    environment = dict(os.environ, GAVLE_ROOT=str(REPOSITORY), PORTS_DESIGN="routed",
                       PORTS_LIST=str(work / f"ports_{corner}.list"), PORTS_TABLE=str(work / f"ports_routed_{corner}.tsv"))
    run_session("routed", environment, work / f"ports_routed_{corner}.log", arguments.threads)
    spread = [line for line in Path(work / f"ports_routed_{corner}.log").read_text().splitlines() if "widest spread" in line]
    if len(spread) != 1:
        raise ValueError(f"no clock-to-output spread in ports_routed_{corner}.log")
    log(f"{corner}: {spread[0].removeprefix('views: ')}")

    # Time the model in a wrapper
    wrapper = work / "views_wrapper.v"
    write_wrapper(os.environ["VIEWS_NETLIST"], "gavle_lmcs", wrapper)
    environment = dict(os.environ, GAVLE_ROOT=str(REPOSITORY), PORTS_DESIGN="model", PORTS_LIBERTY=arguments.liberty,
                       PORTS_MIN_LIBERTY=arguments.min_liberty,
                       PORTS_LEFS=f"{arguments.platform_lefs} {arguments.lef}", PORTS_WRAPPER=str(wrapper),
                       PORTS_LIST=str(work / f"ports_{corner}.list"), PORTS_TABLE=str(work / f"ports_model_{corner}.tsv"))
    run_session("model", environment, work / f"ports_model_{corner}.log", arguments.threads)

    # Fail on an arc of the latest model that the earliest one lacks
    # OpenSTA then warns and times that arc's min paths from the latest model.
    unpaired = [line for line in Path(work / f"ports_model_{corner}.log").read_text().splitlines() if "STA-1111" in line]
    if unpaired:
        raise ValueError(f"{len(unpaired)} arcs of the latest model are not in the earliest one, first: {unpaired[0]}")

    # Compare the two
    routed = read_table(work / f"ports_routed_{corner}.tsv")
    model = read_table(work / f"ports_model_{corner}.tsv")
    if routed.keys() != model.keys():
        raise ValueError("the routed and model tables time different ports")
    faults = []
    worst = {quantity: 0.0 for quantity in QUANTITIES}
    compared = {quantity: 0 for quantity in QUANTITIES}
    log(f"{'group':20s} {'port':24s} {'clock':5s} {'quantity':9s} {'routed':>9s} {'model':>9s} {'diff':>8s}")
    for key in routed:
        group, port, clock, quantity = key
        if routed[key] is None or model[key] is None:
            if routed[key] is not None or model[key] is not None:
                faults.append(f"{port} {quantity}: timed in one design only")
            log(f"{group:20s} {port:24s} {clock:5s} {quantity:9s} {'none':>9s} {'none':>9s}")
            continue
        difference = model[key] - routed[key]
        log(f"{group:20s} {port:24s} {clock:5s} {quantity:9s} {routed[key]:9.2f} {model[key]:9.2f} {difference:8.2f}")
        worst[quantity] = max(worst[quantity], abs(difference))
        compared[quantity] += 1
        if abs(difference) > arguments.bound:
            faults.append(f"{port} {quantity}: model {model[key]:.2f} ps, routed {routed[key]:.2f} ps")
    for quantity in QUANTITIES:
        log(f"{corner}: largest {quantity} difference {worst[quantity]:.2f} ps over {compared[quantity]} ports "
            f"(bound {arguments.bound:g} ps)")
        if compared[quantity] == 0:
            faults.append(f"no port was timed for {quantity} in both designs")
    for fault in faults:
        log(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    log(f"{corner}: PASS, {len(routed)} figures")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, RuntimeError) as error:
        log(f"FAIL: {error}")
        sys.exit(1)
