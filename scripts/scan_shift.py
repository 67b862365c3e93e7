#!/usr/bin/env python3
"""rxtl scan shift simulation"""

import argparse
import hashlib
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatelevel  # noqa: E402
from gatelevel import Defect, Failure, say  # noqa: E402

TOOL = "scan_shift"
CHAINS = 16
INJECTIONS = ("break", "se-low")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=os.path.join(gatelevel.RESULTS, "6_final.odb"),
                        help="database (.odb) or netlist (.v)")
    parser.add_argument("--work", default=os.path.join("build", "scan_shift"), help="build folder")
    parser.add_argument("--inject", choices=INJECTIONS, help="damage one chain of the netlist first")
    parser.add_argument("--chain", type=int, default=5, help="chain that --inject damages")
    parser.add_argument("--seed", type=int, default=7, help="seed of the random start state")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="two-state and fast, or four-state and slow")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build jobs")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds allowed for the build and for the run")
    return parser.parse_args()


# Chain trace

class Tracer:
    def __init__(self, netlist, pins, repeaters):
        self.netlist = netlist
        self.pins = pins
        self.repeaters = repeaters

    def is_scan_flop(self, instance):
        table = self.pins.get(instance.cell, {})
        return "SI" in table and "SE" in table

    def flop_output(self, instance):
        table = self.pins[instance.cell]
        outputs = [pin for pin, direction in table.items() if direction == "output"]
        if len(outputs) != 1 or outputs[0] not in ("Q", "QN"):
            raise Failure(f"scan flop {instance.cell} has outputs {outputs}")
        return outputs[0]

    def single_driver(self, net, where):
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise Defect(f"net {net.strip()} on {where} has {len(drivers)} drivers")

    def next_stage(self, net, where):
        """Scan loads that a net reaches through buffers and inverters: (kind, item, inverters, repeaters)."""
        found = []
        stack = [(net, 0, 0)]
        while stack:
            net, inverted, hops = stack.pop()
            if hops > 64:
                raise Defect(f"more than 64 buffers in a row after {where}")
            self.single_driver(net, where)
            for load, pin in self.netlist.loads.get(net, []):
                if load == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted, hops))
                elif load == "assign":
                    stack.append((pin, inverted, hops))
                elif load.cell in self.repeaters:
                    kind, input_pin, output_pin = self.repeaters[load.cell]
                    output = load.pins.get(output_pin, [])
                    if len(output) == 1:
                        stack.append((output[0], inverted + (kind == "inverter"), hops + 1))
                elif pin == "SI" and self.is_scan_flop(load):
                    found.append(("flop", load, inverted, hops))
        return found

    def trace(self, index):
        start = f"scan_in[{index}]"
        if start not in self.netlist.drivers:
            raise Failure(f"port {start} is missing")
        flops = []
        inverters = 0
        repeaters = 0
        seen = set()
        net = start
        while True:
            where = f"chain {index} after {len(flops)} flops"
            stage = self.next_stage(net, where)
            if len(stage) != 1:
                names = [item if kind == "port" else item.name.strip() for kind, item, _, _ in stage[:4]]
                raise Defect(f"{where}: {len(stage)} scan loads {names}")
            kind, item, inverted, hops = stage[0]
            inverters += inverted
            repeaters += hops
            if kind == "port":
                if item != f"scan_out[{index}]":
                    raise Defect(f"chain {index} ends on {item}")
                break
            if id(item) in seen:
                raise Defect(f"chain {index} loops at {item.name.strip()}")
            seen.add(id(item))
            flops.append(item)
            output = self.flop_output(item)
            inverters += output == "QN"
            bits = item.pins.get(output, [])
            if len(bits) != 1:
                raise Defect(f"{item.name.strip()} has its {output} open")
            net = bits[0]
        if not flops:
            raise Defect(f"chain {index} has no flop")
        return flops, inverters, repeaters


# Injected faults

def inject(netlist, kind, chains, index):
    """Damage the middle flop of a chain."""
    flops = chains[index][0]
    victim = flops[len(flops) // 2]
    if kind == "break":
        victim.pins["SI"] = ["1'b0"]
        note = f"SI of {victim.name.strip()} (flop {len(flops) // 2} of chain {index}) tied low"
    else:
        victim.pins["SE"] = ["1'b0"]
        note = f"SE of {victim.name.strip()} (flop {len(flops) // 2} of chain {index}) tied low"
    return victim, note


def verilator_build(args, work, sources):
    """Build once for each set of inputs and options."""
    digest = hashlib.sha1()
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "--Mdir", os.path.join(work, "obj"),
               "-o", "scan_shift_sim"] + sources
    digest.update(" ".join(command).encode())
    binary = os.path.join(work, "obj", "scan_shift_sim")
    stamp = os.path.join(work, "obj", "inputs.sha1")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == digest.hexdigest():
                say(TOOL, "simulation build up to date")
                return binary
    if os.path.isfile(stamp):
        os.remove(stamp)
    status, lines, seconds = gatelevel.run(TOOL, command, os.path.join(work, "build.log"), args.timeout,
                                           echo=r"^%Error|^- Verilator: Walltime")
    if status != 0 or not os.path.isfile(binary):
        raise Failure(f"Verilator build failed after {seconds:.0f} s, see {work}/build.log")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    say(TOOL, f"built in {seconds:.0f} s")
    return binary


def main():
    args = parse_args()
    os.chdir(gatelevel.ROOT)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # Inputs
    netlist_path = gatelevel.netlist_from(TOOL, args.netlist, work)
    cells = gatelevel.cell_models(TOOL, work)
    models = gatelevel.project_models()
    tb = os.path.join(gatelevel.ROOT, "scripts", "scan_shift_tb.sv")
    pins = gatelevel.module_pins([cells] + models)
    repeaters = gatelevel.repeaters(cells)

    # Read the netlist
    say(TOOL, f"reading {netlist_path}")
    moment = time.time()
    netlist = gatelevel.Netlist(netlist_path)
    netlist.connect(pins)
    say(TOOL, f"{len(netlist.instances)} cells, {len(netlist.assigns)} assigns, read in {time.time() - moment:.0f} s")
    if netlist.module != "rxtl":
        raise Failure(f"top module is {netlist.module}, not rxtl")

    # Trace every chain
    tracer = Tracer(netlist, pins, repeaters)
    chains = [tracer.trace(index) for index in range(CHAINS)]
    if args.inject:
        victim, note = inject(netlist, args.inject, chains, args.chain)
        say(TOOL, f"injected fault: {note}")
        text = netlist.replace([(victim, gatelevel.instance_text(victim))])
        netlist_path = os.path.join(work, "injected.v")
        with open(netlist_path, "w") as handle:
            handle.write(text)
        netlist.connect(pins)
        chains = [tracer.trace(index) for index in range(CHAINS)]

    scan_flops = [instance for instance in netlist.instances if tracer.is_scan_flop(instance)]
    chained = sum(len(flops) for flops, _, _ in chains)
    say(TOOL, f"{'chain':>5} {'flops':>6} {'inverting':>9} {'repeaters':>9}")
    for index, (flops, inverters, hops) in enumerate(chains):
        say(TOOL, f"{index:>5} {len(flops):>6} {'yes' if inverters % 2 else 'no':>9} {hops:>9}")
    say(TOOL, f"{chained} of {len(scan_flops)} scan flops on the {CHAINS} chains")
    if chained != len(scan_flops):
        raise Defect(f"{len(scan_flops) - chained} scan flops are on no chain")

    table = os.path.join(work, "chains.txt")
    with open(table, "w") as handle:
        for index, (flops, inverters, _) in enumerate(chains):
            handle.write(f"{index} {len(flops)} {inverters % 2}\n")
    longest = max(len(flops) for flops, _, _ in chains)
    total = longest + 16
    expected_bits = sum(total - len(flops) + 1 for flops, _, _ in chains)

    # Build the simulation
    sources = [cells] + models + [netlist_path, tb]
    if args.simulator == "icarus":
        binary = os.path.join(work, "scan_shift.vvp")
        if os.path.isfile(binary):
            os.remove(binary)
        command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + sources
        status, lines, seconds = gatelevel.run(TOOL, command, os.path.join(work, "build.log"), args.timeout,
                                               echo=r"error|sorry|Unknown module")
        if status != 0 or not os.path.isfile(binary):
            raise Failure(f"iverilog failed after {seconds:.0f} s, see {work}/build.log")
        say(TOOL, f"built in {seconds:.0f} s")
        run = ["vvp", "-n", binary, f"+chains={table}"]
    else:
        binary = verilator_build(args, work, sources)
        run = [binary, f"+chains={table}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]

    # Shift
    status, lines, seconds = gatelevel.run(TOOL, run, os.path.join(work, "run.log"), args.timeout,
                                           echo=r"^scan_shift:")
    say(TOOL, f"simulated in {seconds:.0f} s")
    compared = mismatched = 0
    reported = set()
    unknown = None
    for line in lines:
        match = re.match(r"scan_shift: chain (\d+), length (\d+), parity (\d), (\d+) bits compared, (\d+) mismatches$", line)
        if match:
            index = int(match.group(1))
            flops, inverters, _ = chains[index]
            if int(match.group(2)) != len(flops) or int(match.group(3)) != inverters % 2:
                raise Failure(f"the bench read chain {index} wrongly")
            reported.add(index)
            compared += int(match.group(4))
            mismatched += int(match.group(5))
        match = re.match(r"scan_shift: done, (\d+) compared bits unknown$", line)
        if match:
            unknown = int(match.group(1))
    if status != 0 or unknown is None or len(reported) != CHAINS:
        raise Failure(f"the simulation stopped before its summary (exit {status}), see {work}/run.log")
    if compared != expected_bits:
        raise Failure(f"{compared} bits compared, {expected_bits} expected")

    verdict = mismatched == 0 and unknown == 0
    say(TOOL, f"{'PASS' if verdict else 'FAIL'}, {CHAINS} chains, {chained} flops, longest {longest}, "
              f"{compared} bits compared, {mismatched} mismatches, {unknown} unknown, "
              f"{time.time() - started:.0f} s")
    return 0 if verdict else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        say(TOOL, f"FAIL, {failure}")
        sys.exit(failure.status)
    except Exception as error:
        say(TOOL, f"FAIL, the script stopped: {error!r}")
        sys.exit(2)
