#!/usr/bin/env python3
"""rxtl four-state reset simulation"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatelevel  # noqa: E402
from gatelevel import Failure, say  # noqa: E402

TOOL = "four_state"
CHECKED = ("fab_hdr_valid", "fab_data_qvalid", "cr_ready", "ahb_hreadyout", "ahb_hresp",
           "cr_ph", "cr_nph", "cr_cplh", "cr_pd", "cr_npd", "cr_cpld")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=os.path.join(gatelevel.RESULTS, "6_final.odb"),
                        help="database (.odb) or netlist (.v)")
    parser.add_argument("--work", default=os.path.join("build", "four_state"), help="build folder")
    parser.add_argument("--inject", choices=("hold",), help="take the reset away from one flop first")
    parser.add_argument("--port", default="cr_ready", help="output whose flop --inject damages")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles checked after the resets")
    parser.add_argument("--timeout", type=int, default=14400, help="seconds allowed for the build and for the run")
    return parser.parse_args()


def output_flop(netlist, pins, repeaters, port):
    """The flop that drives an output, through buffers and inverters."""
    net = port
    for _ in range(64):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise Failure(f"net {net.strip()} before {port} has {len(drivers)} drivers")
        driver, pin = drivers[0]
        if driver == "assign":
            net = pin
            continue
        if driver == "port":
            raise Failure(f"{port} is driven straight from input {pin}")
        if driver.cell in repeaters:
            net = driver.pins[repeaters[driver.cell][1]][0]
            continue
        if "CLK" in pins[driver.cell] and "D" in pins[driver.cell]:
            return driver, pin
        raise Failure(f"{port} is driven by {driver.cell} {driver.name.strip()}, not by a flop")
    raise Failure(f"more than 64 buffers before {port}")


def read_snapshots(path):
    """Every full dump in a VCD file, as (time in ns, net values)."""
    with open(path) as handle:
        text = handle.read()
    names = {}
    for match in re.finditer(r"\$var \w+ (\d+) (\S+) (\S+)(?: \[(\d+)(?::(\d+))?\])? \$end", text):
        width, code, name, msb, lsb = match.groups()
        if name.startswith("\\"):
            name += " "
        if int(width) == 1:
            names.setdefault(code, []).append([f"{name}[{msb}]" if msb else name])
        else:
            msb, lsb = int(msb), int(lsb)
            step = -1 if msb >= lsb else 1
            names.setdefault(code, []).append([f"{name}[{bit}]" for bit in range(msb, lsb + step, step)])
    unit = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
    if not unit:
        raise Failure(f"no timescale in {path}")
    scale = int(unit.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit.group(2)]
    body = text[text.index("$enddefinitions"):]
    snapshots = []
    now = 0
    for match in re.finditer(r"#(\d+)|\$(dumpvars|dumpon|dumpall|dumpoff)(.*?)\$end", body, re.S):
        if match.group(1):
            now = int(match.group(1))
            continue
        if match.group(2) == "dumpoff":
            continue
        values = {}
        vector = None
        for token in match.group(3).split():
            if vector is None and token[0] in "bB":
                vector = token[1:].lower()
                continue
            if vector is None:
                bits, code = token[0].lower(), token[1:]
            else:
                bits, code, vector = vector, token, None
            for bus in names.get(code, []):
                padded = bits.rjust(len(bus), bits[0] if bits[0] in "xz" else "0")
                values.update(zip(bus, padded))
        if values:
            snapshots.append((now * scale, values))
    return snapshots


def explain(netlist, pins, values, port):
    """Registers in the unknown cone of an output, nearest first, by RTL name."""
    groups = {}
    seen = set()
    queue = [port]
    while queue and len(seen) < 50000:
        net = queue.pop(0)
        if net in seen or values.get(net, "x") not in "xz":
            continue
        seen.add(net)
        for driver, pin in netlist.drivers.get(net, []):
            if driver == "assign":
                queue.append(pin)
                continue
            if driver == "port":
                groups.setdefault(f"input {pin}", 0)
                continue
            table = pins[driver.cell]
            unknown = [name for name, bits in driver.pins.items()
                       if table.get(name) == "input" and len(bits) == 1 and values.get(bits[0], "x") in "xz"]

            # A scan flop with SE known reads only one of D and SI
            if "SE" in driver.pins and "SE" not in unknown:
                enable = values.get(driver.pins["SE"][0]) if driver.pins["SE"] else None
                unknown = [name for name in unknown if name != {"0": "SI", "1": "D"}.get(enable)]
            if "CLK" in table:
                name = re.sub(r"(\[\d+\])?\$_\w+$", "", driver.name.strip().lstrip("\\"))
                key = f"{name} ({'clock' if 'CLK' in unknown else 'data'} unknown)"
                groups[key] = groups.get(key, 0) + 1
            for name in unknown:
                if name != "CLK":
                    queue.append(driver.pins[name][0])
    return groups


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
    tb = os.path.join(gatelevel.ROOT, "scripts", "four_state_tb.sv")
    pins = gatelevel.module_pins([cells] + models)

    # Read the netlist, so that a construct the cell models miss stops here
    say(TOOL, f"reading {netlist_path}")
    moment = time.time()
    netlist = gatelevel.Netlist(netlist_path)
    netlist.connect(pins)
    flops = sum(1 for instance in netlist.instances if "CLK" in pins[instance.cell] and "D" in pins[instance.cell])
    macros = sum(1 for instance in netlist.instances if instance.cell.startswith("fakeram"))
    say(TOOL, f"{len(netlist.instances)} cells, {flops} flops, {macros} macros, read in {time.time() - moment:.0f} s")
    if netlist.module != "rxtl":
        raise Failure(f"top module is {netlist.module}, not rxtl")

    # Injected fault
    if args.inject:
        flop, output = output_flop(netlist, pins, gatelevel.repeaters(cells), args.port)
        flop.pins["D"] = list(flop.pins[output])
        netlist.connect(pins)
        say(TOOL, f"injected fault: D of {flop.name.strip()} ({flop.cell}, drives {args.port}) "
                  f"fed from its own {output}, so it never resets")
        netlist_path = os.path.join(work, "injected.v")
        with open(netlist_path, "w") as handle:
            handle.write(netlist.replace([(flop, gatelevel.instance_text(flop))]))

    # Build
    binary = os.path.join(work, "four_state.vvp")
    if os.path.isfile(binary):
        os.remove(binary)
    command = ["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb"] + [cells] + models + [netlist_path, tb]
    status, lines, seconds = gatelevel.run(TOOL, command, os.path.join(work, "build.log"), args.timeout,
                                           echo=r"error|sorry|Unknown module")
    if status != 0 or not os.path.isfile(binary):
        raise Failure(f"iverilog failed after {seconds:.0f} s, see {work}/build.log")
    say(TOOL, f"built in {seconds:.0f} s")

    # Run
    snapshot = os.path.join(work, "snapshot.vcd")
    if os.path.isfile(snapshot):
        os.remove(snapshot)
    status, lines, seconds = gatelevel.run(TOOL, ["vvp", "-n", binary, f"+cycles={args.cycles}",
                                                  f"+snapshot={snapshot}"],
                                           os.path.join(work, "run.log"), args.timeout, echo=r"^four_state:")
    say(TOOL, f"simulated in {seconds:.0f} s")
    unknown = {}
    summary = None
    for line in lines:
        match = re.match(r"four_state: checked (\w+), (\d+) unknown samples$", line)
        if match:
            unknown[match.group(1)] = int(match.group(2))
        match = re.match(r"four_state: done, (\d+) samples, cr_ready (.*)$", line)
        if match:
            summary = (int(match.group(1)), match.group(2))
    if status != 0 or summary is None or set(unknown) != set(CHECKED):
        raise Failure(f"the simulation stopped before its summary (exit {status}), see {work}/run.log")
    if summary[0] != args.cycles:
        raise Failure(f"{summary[0]} samples taken, {args.cycles} expected")

    # Verdict
    problems = [f"{name} unknown in {count} samples" for name, count in unknown.items() if count]
    if summary[1] == "never high":
        problems.append("cr_ready never rose, so the credit counters went unchecked")
    verdict = not problems

    # Trace each unknown output back to the registers behind it
    if not verdict:
        if not os.path.isfile(snapshot):
            raise Failure(f"no snapshot in {snapshot}")
        snapshots = read_snapshots(snapshot)
        for name, count in unknown.items():
            if not count:
                continue
            bits = [bit for bit in netlist.port_bits("output") if bit == name or bit.startswith(name + "[")]
            first = next(((moment, values, bit) for moment, values in snapshots for bit in bits
                          if values.get(bit, "x") in "xz"), None)
            if first is None:
                raise Failure(f"no snapshot shows {name} unknown")
            moment, values, bit = first
            groups = explain(netlist, pins, values, bit)
            say(TOOL, f"{sum(groups.values())} unknown registers behind {bit} at {moment:.3f} ns, nearest first:")
            for register, bits_count in list(groups.items())[:16]:
                say(TOOL, f"  {register}{f', {bits_count} bits' if bits_count > 1 else ''}")
    say(TOOL, f"{'PASS' if verdict else 'FAIL'}, {len(CHECKED)} outputs checked over {args.cycles} core cycles, "
              f"cr_ready {summary[1]}{', ' if problems else ''}{'; '.join(problems)}, {time.time() - started:.0f} s")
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
