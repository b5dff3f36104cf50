#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SHIFT_PORTS = {"clk": "clk", "test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1"}
PRINT_LIMIT = 10


def log(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    log(message)
    print("SCAN_SHIFT FAIL")
    sys.exit(1)


def shell(command):
    """Run a step of the common shell functions and return its output."""
    script = f"check_name=scan_shift; check_verdict=SCAN_SHIFT; source scripts/check_common.sh; {command}"
    result = subprocess.run(["bash", "-c", script], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail(f"step failed: {command}")
    return result.stdout.strip()


class Tracer:
    """Follows a chain backwards through buffers, inverters, scan flops and blocks."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.visited = {name: set() for name in modules}

    def driver_table(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        table = {}
        for left, right in module.assigns:
            table[left] = ("assign", right)
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                if cell in self.modules:
                    child = self.modules[cell]
                    if child.direction.get(pin) != "output":
                        continue
                    for net, bit in zip(nets, netlist.bits(pin, child)):
                        table[net] = ("block", cell, name, bit)
                elif self.cells.get(cell) and self.cells[cell].direction.get(pin) == "output":
                    table[nets[0]] = ("cell", cell, name, pin)
        self.drivers[module.name] = table
        return table

    def multiplexed(self, module, inputs):
        """The scan input behind the multiplexer on a flop's data pin, if any."""
        drivers = {}
        for net, entry in self.driver_table(module).items():
            if entry[0] == "cell":
                _, cell, name, pin = entry
                drivers[net] = (cell, name, pin, self.instance_pins(module)[name])
        ports = {name: name for name, direction in module.direction.items() if direction == "input"}
        d_net = inputs.get("D", [None])[0]
        return netlist.scan_multiplexer(d_net, drivers, self.cells, ports)

    def instance_pins(self, module):
        if not hasattr(self, "pins_of"):
            self.pins_of = {}
        if module.name not in self.pins_of:
            self.pins_of[module.name] = {name: pins for cell, name, pins in module.instances}
        return self.pins_of[module.name]

    def trace(self, module, net):
        """Return (input port bit, flops, inversions) of the chain that ends on net."""
        table = self.driver_table(module)
        instances = {name: (cell, pins) for cell, name, pins in module.instances}
        flops = 0
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise ValueError(f"loop at {net} in {module.name}")
            seen.add(net)
            if module.direction.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                return net, flops, inversions
            if net.startswith("1'b"):
                raise ValueError(f"tied to {net} in {module.name}")
            if net not in table:
                raise ValueError(f"net {net} in {module.name} has no driver")
            entry = table[net]
            if entry[0] == "assign":
                net = entry[1]
                continue
            if entry[0] == "block":
                _, cell, name, bit = entry
                port, inner_flops, inner_inversions = self.trace(self.modules[cell], bit)
                flops += inner_flops
                inversions += inner_inversions
                base = re.sub(r"\[\d+\]$", "", port)
                nets = instances[name][1].get(base)
                if nets is None:
                    raise ValueError(f"{name} ({cell}) leaves {base} open")
                net = nets[netlist.bits(base, self.modules[cell]).index(port)]
                continue
            _, cell, name, pin = entry
            function = self.cells[cell].function.get(pin, "")
            inputs = instances[name][1]
            if self.cells[cell].kind == "flop" and "SI" in inputs:
                self.visited[module.name].add(name)
                flops += 1
                inversions += pin == "QN"
                net = inputs["SI"][0]
            elif self.cells[cell].kind == "flop" and self.multiplexed(module, inputs):
                # a flop without a scan twin, behind a scan multiplexer
                self.visited[module.name].add(name)
                flops += 1
                inversions += pin == "QN"
                net = self.multiplexed(module, inputs)
            elif function in ("A", "!A", "(!A)"):
                inversions += function != "A"
                net = inputs["A"][0]
            else:
                raise ValueError(f"chain passes {name} ({cell}, pin {pin}) in {module.name}")


def write_bench(path, top, module, chains, pattern, cycles):
    width = len(chains)
    lines = [
        "// Scan shift bench",
        "",
        "module scan_shift_tb;",
        "",
        "  logic clk = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  logic [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] pattern [{len(pattern)}];",
        "",
        "  always #5 clk = ~clk;",
        "",
        "  initial begin",
    ]
    for index, word in enumerate(pattern):
        lines.append(f"    pattern[{index}] = {width}'b{word};")
    lines += [
        "  end",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for port in module.ports:
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port in SHIFT_PORTS:
            connections.append(f"    .{port}({SHIFT_PORTS[port]})")
        elif module.direction.get(port) == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // Sample scan_out in the middle of each cycle, then drive the next bit",
        "  initial begin",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge clk);",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        f"      scan_in = cycle < {len(pattern)} ? pattern[cycle] : '0;",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist, then shift a pattern "
                                     "through all chains in the four-state simulator and expect it at scan_out "
                                     "after exactly each chain's length.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", default=os.path.join(os.environ.get("CHECK_DIR", "build/checks"), "scan_shift"))
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    work = os.path.join(arguments.work, arguments.top)
    os.makedirs(work, exist_ok=True)

    # Read the netlists and the cells' Liberty
    for path in arguments.netlists:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"netlist {path} is missing or empty")
    log(f"reading {' '.join(arguments.netlists)}")
    modules = netlist.read(arguments.netlists)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in the netlists")
    top = modules[arguments.top]
    cells = netlist.read_liberty(netlist.kit_liberty(), "build/checks/cells")
    missing = {cell for module in modules.values() for cell, _, _ in module.instances
               if cell not in cells and cell not in modules and not re.match(r"(TAPCELL|FILLER|DECAP)", cell)}
    if missing:
        fail(f"cells without Liberty: {' '.join(sorted(missing))}")

    # Trace each chain from its scan_out bit
    outputs = netlist.bits("scan_out", top)
    inputs = netlist.bits("scan_in", top)
    if len(outputs) != len(inputs) or top.direction.get("scan_out") != "output":
        fail("the top has no matching scan_in and scan_out buses")
    tracer = Tracer(modules, cells)
    chains = []
    errors = 0
    for output in reversed(outputs):
        try:
            port, flops, inversions = tracer.trace(top, output)
        except ValueError as problem:
            log(f"{output}: broken, {problem}")
            chains.append(None)
            errors += 1
            continue
        expected = output.replace("scan_out", "scan_in")
        if port != expected:
            log(f"{output}: starts at {port}, not {expected}")
            errors += 1
        if flops == 0:
            log(f"{output}: holds no flop")
            errors += 1
        log(f"{output}: {flops} flops from {port}, {'inverting' if inversions % 2 else 'not inverting'}")
        chains.append((flops, inversions % 2))

    # Find scan flops that no chain reaches
    for name, module in modules.items():
        scan_flops = {instance for cell, instance, pins in module.instances
                      if cell in cells and cells[cell].kind == "flop"
                      and ("SI" in pins or tracer.multiplexed(module, pins))}
        plain_flops = [instance for cell, instance, pins in module.instances
                       if cell in cells and cells[cell].kind == "flop" and instance not in scan_flops]
        lost = scan_flops - tracer.visited[name]
        log(f"{name}: {len(scan_flops)} scan flops, {len(lost)} on no chain, {len(plain_flops)} without scan")
        if lost:
            log(f"{name}: off the chains: {' '.join(sorted(lost)[:PRINT_LIMIT])}")
            errors += 1

    # Build a pattern: 0011 repeated, then a lone one at a place of each chain's own
    width = len(chains)
    length = 32 + 2 * width + 8
    streams = []
    for chain in range(width):
        stream = [(index >> 1) & 1 for index in range(32)] + [0] * (2 * width + 8)
        stream[32 + 2 * chain + 4] = 1
        streams.append(stream)
    pattern = ["".join(str(streams[chain][cycle]) for chain in reversed(range(width))) for cycle in range(length)]
    longest = max([chain[0] for chain in chains if chain] + [0])
    cycles = longest + length + 4

    # Simulate the shift with the kit's cells
    cell_file = shell("cell_models build/checks/cells/asap7_cells.v >&2; echo build/checks/cells/asap7_cells.v")
    bench = os.path.join(work, "scan_shift_tb.sv")
    write_bench(bench, arguments.top, top, chains, pattern, cycles)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([cell_file, "sim/ICGx1_ASAP7_75t_R.sv", "rtl/runoff_pkg.sv", "sim/fakeram_256x64.sv"]
                               + arguments.netlists + [bench]) + "\n")
    command = shell("simulator_command CHECK_SIM_NETLIST")
    sim_log = os.path.join(work, "sim.log")
    log(f"shifting {cycles} cycles through {width} chains, log in {sim_log}")
    environment = dict(os.environ, FILE_LIST=file_list, TOP="scan_shift_tb")
    with open(sim_log, "w") as handle:
        try:
            status = subprocess.run(["bash", "-c", command], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            fail("the simulation timed out")
    samples = {}
    with open(sim_log) as handle:
        text = handle.read()
    for match in re.finditer(r"^SHIFT (\d+) ([01xzXZ]+)$", text, re.M):
        samples[int(match.group(1))] = match.group(2)[::-1]
    if status != 0 or "SHIFT DONE" not in text or len(samples) != cycles:
        print("\n".join(text.splitlines()[-20:]))
        fail(f"the simulation ended with exit code {status} after {len(samples)} of {cycles} cycles")

    # Compare each chain's output with its pattern, delayed by its length
    for chain, found in enumerate(chains):
        if not found:
            observed = "".join(samples[cycle][chain] for cycle in range(cycles))
            log(f"scan_out[{chain}] shows {observed[-length:]}")
            continue
        flops, inverted = found
        wrong = [cycle for cycle in range(length)
                 if samples[flops + cycle][chain] != str(streams[chain][cycle] ^ inverted)]
        if wrong:
            errors += 1
            expected = "".join(str(bit ^ inverted) for bit in streams[chain])
            observed = "".join(samples[flops + cycle][chain] for cycle in range(length))
            log(f"scan_out[{chain}]: expected {expected}")
            log(f"scan_out[{chain}]: observed {observed}")
        else:
            log(f"scan_out[{chain}]: pattern out after {flops} cycles")

    if errors:
        fail(f"{errors} faults in the scan chains")
    print("SCAN_SHIFT PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as problem:
        fail(f"stopped on {type(problem).__name__}: {problem}")
