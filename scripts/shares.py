#!/usr/bin/env python3
# Clock gate, Vt and scan shares

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GATED_MIN_PCT = 95.0
SLVT_MAX_PCT = 25.0

# The reset synchronizer's flops reset asynchronously, and the kit has no
# scan flop with an asynchronous reset, so they stay off the chains
ALLOWED_UNSCANNED = ["*reset_sync*"]


def log(message):
    print(f"shares: {message}", flush=True)


def fail(message):
    log(message)
    print("SHARES FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Report the share of flops behind clock gates, the SLVT share "
                                     "of cells and the flops left without scan in a netlist, and fail on a miss.")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--allow-unscanned", action="append", default=ALLOWED_UNSCANNED)
    arguments = parser.parse_args()

    # Read the netlist and the kit's Liberty
    if not os.path.isfile(arguments.netlist) or os.path.getsize(arguments.netlist) == 0:
        fail(f"netlist {arguments.netlist} is missing or empty")
    log(f"reading {arguments.netlist}")
    modules = netlist.read([arguments.netlist])
    if not modules:
        fail("no module in the netlist")
    top = modules[arguments.top] if arguments.top else list(modules.values())[0]
    if len(modules) > 1 and not arguments.top:
        fail(f"several modules, name one with --top: {' '.join(modules)}")
    cells = netlist.read_liberty(netlist.kit_liberty(), os.path.join(ROOT, "build", "checks", "cells"))
    log(f"module {top.name}: {len(top.instances)} instances")
    if not top.instances:
        fail("the module has no instances")

    # Sort the instances into logic cells, macros and physical cells
    logic = []
    unknown = Counter()
    for cell, name, pins in top.instances:
        if cell in cells and cells[cell].direction and not cell.startswith("fakeram"):
            logic.append((cell, name, pins))
        elif cell not in cells and not re.match(r"(TAPCELL|FILLER|DECAP)", cell) and cell not in ("runoff_lane",):
            unknown[cell] += 1
    if unknown:
        fail(f"cells without Liberty: {' '.join(sorted(unknown))}")

    # Find the driver of each net, through assigns
    drivers = {}
    for cell, name, pins in logic:
        for pin, nets in pins.items():
            if cells[cell].direction.get(pin) == "output" and nets:
                drivers[nets[0]] = (cell, name, pin, pins)
    aliases = dict(top.assigns)

    # Follow each flop's clock back through buffers to a clock gate
    flops = [(cell, name, pins) for cell, name, pins in logic if cells[cell].kind == "flop"]
    gated = 0
    ungated = Counter()
    for cell, name, pins in flops:
        net = pins.get("CLK", [None])[0]
        behind_gate = False
        for _ in range(100):
            net = aliases.get(net, net)
            if net not in drivers:
                break
            driver_cell, _, pin, driver_pins = drivers[net]
            if cells[driver_cell].kind == "clock_gate":
                behind_gate = True
                break
            if cells[driver_cell].function.get(pin) != "A":
                break
            net = driver_pins["A"][0]
        if behind_gate:
            gated += 1
        else:
            ungated[re.sub(r"[.\[].*", "", name)] += 1
    gated_pct = 100.0 * gated / len(flops) if flops else 0.0
    log(f"flops behind a clock gate: {gated} of {len(flops)}, {gated_pct:.1f}% (at least {GATED_MIN_PCT}%)")
    for group, count in ungated.most_common(8):
        log(f"  ungated in {group}: {count}")

    # Count the SLVT cells among the logic cells
    flavours = Counter(re.sub(r".*_ASAP7_75t_", "", cell) for cell, _, _ in logic)
    slvt_pct = 100.0 * flavours["SL"] / len(logic) if logic else 100.0
    log(f"cells: {len(logic)}, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")
    log(f"SLVT share: {slvt_pct:.1f}% (at most {SLVT_MAX_PCT}%)")

    # Count flops that are not scan flops. Before the swap, count those
    # that have no scan twin of the same drive instead.
    # A flop without a scan twin behind a scan multiplexer counts as a scan
    # flop, as the functional ECO builds for registers with a clear
    ports = {port: port for port, direction in top.direction.items() if direction == "input"}
    multiplexed = {name for cell, name, pins in flops if "SI" not in pins
                   and netlist.scan_multiplexer(aliases.get(pins.get("D", [None])[0], pins.get("D", [None])[0]),
                                                drivers, cells, ports)}
    scan = [name for cell, name, pins in flops if "SI" in pins or name in multiplexed]
    if multiplexed:
        log(f"flops behind a scan multiplexer: {' '.join(sorted(multiplexed))}")
    if scan:
        plain = [(cell, name) for cell, name, pins in flops if "SI" not in pins and name not in multiplexed]
        rule = "not scan flops"
    else:
        plain = [(cell, name) for cell, name, pins in flops
                 if re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", cell) not in cells or not cell.startswith("DFFHQN")]
        rule = "before the swap, flops without a scan twin"
    excused = [name for _, name in plain if any(fnmatch.fnmatch(name, glob) for glob in arguments.allow_unscanned)]
    misses = [(cell, name) for cell, name in plain if name not in excused]
    log(f"scan flops: {len(scan)}; {rule}: {len(plain)}, excused {len(excused)} ({' '.join(arguments.allow_unscanned)})")
    for cell, name in misses[:10]:
        log(f"  {name} ({cell})")

    # Judge the targets
    failed = []
    if not flops:
        failed.append("no flops found")
    if gated_pct < GATED_MIN_PCT:
        failed.append(f"clock gate share {gated_pct:.1f}%")
    if slvt_pct > SLVT_MAX_PCT:
        failed.append(f"SLVT share {slvt_pct:.1f}%")
    if misses:
        failed.append(f"{len(misses)} flops {rule}")
    if failed:
        fail("missed: " + ", ".join(failed))
    print("SHARES PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as problem:
        fail(f"stopped on {type(problem).__name__}: {problem}")
