#!/usr/bin/env python3
"""rxtl hand-off figures: clock trees, lane capture, credit skew, Vt mix"""

import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = "build/rxtl/results/asap7/rxtl/base"
STAGES = ("6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb")
SCRIPTS = {"tree": "tree_figures.tcl", "lane": "lane_capture.tcl", "credit": "credit_skew.tcl"}
CORNER_LIBS = {"SS": "WC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
LIMITS = ("CORE_INSERTION_PS", "CORE_SKEW_PS", "LANE_INSERTION_PS", "LANE_SKEW_PS", "BALANCE_RATIO",
          "CAPTURE_SETUP_PS", "CAPTURE_HOLD_PS", "CREDIT_ARRIVAL_PS", "CREDIT_SKEW_PS", "SLVT_PCT")
ROUTE_NAMES = ("FASTROUTE_TCL", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER")
NOISE = ("OpenROAD ", "Features included", "This program is licensed", "Components of this program",
         "[WARNING", "[INFO")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", help=f"database; default the latest of {', '.join(STAGES)} in {RESULTS}")
    parser.add_argument("--out", required=True, help="folder for the copy of the database, logs and tables")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(CORNER_LIBS))
    parser.add_argument("--only", nargs="+", default=["tree", "lane", "credit", "vt"],
                        choices=["tree", "lane", "credit", "vt"])
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE",
                        help=f"replace a limit: {', '.join(LIMITS)}")
    parser.add_argument("--config", default="flow/config.mk", help="ORFS design configuration")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--global-route", action="store_true",
                        help="on a database without wires, time on a global route made in each session "
                             "(with the platform's layer settings) instead of the placement estimate")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for each session")
    return parser.parse_args()


def pick_database(args):
    if args.odb:
        return args.odb
    for stage in STAGES:
        path = os.path.join(ROOT, RESULTS, stage)
        if os.path.isfile(path):
            return path
    return None


# Copy the database so that a rerun of the flow cannot change it mid-way
def snapshot(path, out):
    copy = os.path.join(out, os.path.basename(path))
    if os.path.abspath(copy) != os.path.abspath(path):
        shutil.copyfile(path, copy)
    digest = hashlib.sha1()
    with open(copy, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    return copy, digest.hexdigest()[:16]


# Ask the ORFS makefile for the platform's files, as the flow sees them
def flow_files(args, out):
    names = list(CORNER_LIBS.values()) + ["ADDITIONAL_LIBS", "SET_RC_TCL", "RCX_RULES"] + list(ROUTE_NAMES)
    command = ["make", "--no-print-directory", "-f", os.path.join(args.flow_home, "Makefile"),
               f"FLOW_HOME={args.flow_home}", f"DESIGN_CONFIG={args.config}",
               f"WORK_HOME={os.path.join(out, 'orfs')}"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^([A-Z_]+): ?(.*)$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).split()
    missing = [name for name in names if not values.get(name)]
    if result.returncode or missing:
        raise RuntimeError(f"make print- gave no {', '.join(missing) or 'answer'}: {result.stderr.strip()[-300:]}")
    return values


class Session:
    def __init__(self, name, corner, log):
        self.name = name
        self.corner = corner
        self.log = log
        self.summary = None
        self.status = None
        self.figures = {}
        self.tables = []
        self.clocking = None
        self.parasitics = None
        self.timed_out = False

    def run(self, command, env, timeout):
        print(f"== {self.name} {self.corner}: {' '.join(command)}", flush=True)
        start = time.time()
        with open(self.log, "w") as log:
            child = subprocess.Popen(command, cwd=ROOT, env=env, stdout=subprocess.PIPE,
                                     stderr=subprocess.STDOUT, text=True, start_new_session=True)
            timer = threading.Timer(timeout, self.kill, [child])
            timer.start()
            for line in child.stdout:
                log.write(line)
                self.read(line.rstrip("\n"))
            child.wait()
            timer.cancel()
        self.status = child.returncode
        print(f"== {self.name} {self.corner}: exit {self.status} after {time.time() - start:.0f} s", flush=True)

    def kill(self, child):
        self.timed_out = True
        os.killpg(child.pid, signal.SIGKILL)

    def read(self, line):
        figure = re.match(r"^FIGURE (\S+) (\S+)$", line)
        table = re.match(r"^TABLE (.*)$", line)
        summary = re.match(r"^\S+ \S+: (\d+) passed, (\d+) failed$", line)
        clocking = re.match(r"^\w+: ((?:propagated|ideal) clocks.*)$", line)
        parasitics = re.match(r"^\w+: parasitics from (.*)$", line)
        if clocking:
            self.clocking = clocking.group(1)
        if parasitics:
            self.parasitics = parasitics.group(1)
        if figure:
            self.figures[figure.group(1)] = figure.group(2)
        elif table:
            self.tables.append(table.group(1).split())
        elif summary:
            self.summary = (int(summary.group(1)), int(summary.group(2)))
        if not line.startswith(NOISE) and not line.startswith(("FIGURE", "TABLE")):
            print(line, flush=True)

    # A session that stopped before its summary did not measure anything
    def verdict(self):
        if self.timed_out or self.summary is None:
            return "error"
        return "fail" if self.summary[1] or self.status else "pass"


def limits_env(args):
    env = {}
    for entry in args.limit:
        name, _, value = entry.partition("=")
        if name not in LIMITS or not re.match(r"^-?[0-9.]+$", value):
            raise ValueError(f"bad --limit {entry}: use one of {', '.join(LIMITS)} with a number")
        env["RXTL_" + name] = value
    return env


def lane_inputs():
    windows = {}
    with open(os.path.join(ROOT, "constraints/rxtl_func.sdc")) as sdc:
        text = sdc.read()
    low = re.search(r"set_input_delay -clock rx_fclk\$lane -min (\S+)", text)
    high = re.search(r"set_input_delay -clock rx_fclk\$lane -max (\S+)", text)
    if low and high:
        windows = {"min": low.group(1), "max": high.group(1)}
    return windows


def clock_periods():
    with open(os.path.join(ROOT, "design.json")) as design:
        clocks = json.load(design)["clocks"]
    return {clock["port"]: round(clock["period_ns"] * 1000, 2) for clock in clocks}


# Write the two hand-off tables in reStructuredText
def write_tables(path, database, sessions, corners):
    figures = {}
    capture = {}
    credit = {}
    settings = sorted({f"{s.clocking}, parasitics from {s.parasitics}" for s in sessions if s.clocking})
    if settings:
        database += ", " + "; ".join(settings)
    for session in sessions:
        for key, value in session.figures.items():
            figures[(session.corner, key)] = value
        for row in session.tables:
            if row[0] == "lane":
                capture[(row[1], row[2])] = row[3:]
            elif row[0] == "credit":
                credit[(row[1], row[2])] = row[3:]
    periods = clock_periods()
    window = lane_inputs()
    lines = [f"Lane clocks, from {database}", "", ".. list-table::", "   :header-rows: 1", ""]
    header = ["Lane", "Clock port", "Period (ps)"]
    header += [f"Insertion {corner} (ps)" for corner in corners] + [f"Capture skew {corner} (ps)" for corner in corners]
    header += ["Capture flops", "Input window (ps)"]
    rows = [header]
    for lane in range(4):
        clock = f"rx_fclk{lane}"
        row = [str(lane), f"``{clock}``", f"{periods.get(clock, '?'):g}"]
        row += [figures.get((corner, f"{clock}_insertion_ps"), "not measured") for corner in corners]
        row += [figures.get((corner, f"{clock}_capture_skew_ps"), "not measured") for corner in corners]
        counts = {figures.get((corner, f"{clock}_capture_flops")) for corner in corners} - {None}
        row.append(counts.pop() if len(counts) == 1 else "not measured")
        row.append(f"{window['min']} to {window['max']}" if window else "not found")
        rows.append(row)
    lines += table(rows)
    lines += ["", f"Core clock, from {database}", "", ".. list-table::", "   :header-rows: 1", ""]
    rows = [["Corner", "Sinks", "Insertion (ps)", "Skew (ps)"]]
    for corner in corners:
        rows.append([corner] + [figures.get((corner, f"core_clk_{name}"), "not measured")
                                for name in ("sinks", "insertion_ps", "skew_ps")])
    lines += table(rows)
    lines += ["", f"Lane capture slack, from {database}", "", ".. list-table::", "   :header-rows: 1", ""]
    rows = [["Lane", "Corner", "Setup slack (ps)", "Hold slack (ps)", "Setup endpoint", "Hold endpoint"]]
    for lane in range(4):
        for corner in corners:
            values = capture.get((str(lane), corner))
            if values:
                rows.append([str(lane), corner, values[0], values[1], f"``{values[2]}``", f"``{values[3]}``"])
            else:
                rows.append([str(lane), corner, "not measured", "not measured", "", ""])
    lines += table(rows)
    lines += ["", f"Credit ports, from {database}", "", ".. list-table::", "   :header-rows: 1", ""]
    rows = [["Bus", "Corner", "Bits", "Earliest (ps)", "Latest (ps)", "Skew (ps)", "Late spread (ps)"]]
    for (bus, corner), values in sorted(credit.items()):
        rows.append([f"``{bus}``", corner] + values)
    lines += table(rows)
    lines += ["", f"Cells and utilization, from {database}", "", ".. list-table::", "   :header-rows: 1", ""]
    cells = {key: value for (corner, key), value in figures.items() if corner == "-"}
    shares = [cells.get(f"{flavour}_pct") for flavour in ("slvt", "lvt", "rvt")]
    rows = [["Figure", "Value"],
            ["standard cells counted", cells.get("std_cells", "not measured")],
            ["SLVT, LVT, RVT", ", ".join(f"{share}%" for share in shares) if all(shares) else "not measured"],
            ["fill, tap and decap cells left out", cells.get("physical_cells", "not measured")],
            ["standard-cell area (um2)", cells.get("cell_area_um2", "not measured")],
            ["core area less macros (um2)",
             f"{cells['core_area_um2']} less {cells['macro_area_um2']}" if "core_area_um2" in cells else "not measured"],
            ["utilization", f"{cells['utilization_pct']}%" if "utilization_pct" in cells else "not measured"],
            ["cells and macros over the core",
             f"{cells['design_area_pct']}%" if "design_area_pct" in cells else "not measured"]]
    lines += table(rows)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def table(rows):
    lines = []
    for row in rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return lines


def main():
    args = parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        extra = limits_env(args)
    except ValueError as error:
        print(f"figures: FAIL, {error}")
        return 2

    # Pick and copy the database
    source = pick_database(args)
    if not source or not os.path.isfile(source):
        print(f"figures: FAIL, no database ({args.odb or RESULTS})")
        return 2
    database, digest = snapshot(source, out)
    print(f"figures: {source} copied to {database}, sha1 {digest}", flush=True)

    # Find the platform files
    try:
        files = flow_files(args, out)
    except RuntimeError as error:
        print(f"figures: FAIL, {error}")
        return 2

    # Run each script once per corner
    # The first session on a routed database extracts it into this SPEF and the
    # later ones read it, so a SPEF left from an earlier run must go first.
    spef = os.path.join(out, os.path.splitext(os.path.basename(database))[0] + ".spef")
    if os.path.exists(spef):
        os.remove(spef)
    sessions = []
    for corner in args.corners:
        env = dict(os.environ, RXTL_ODB=database, RXTL_CORNER=corner,
                   RXTL_LIBS=" ".join(files[CORNER_LIBS[corner]] + files["ADDITIONAL_LIBS"]),
                   RXTL_SDC="constraints/rxtl_func.sdc", RXTL_SET_RC=files["SET_RC_TCL"][0],
                   RXTL_RCX_RULES=files["RCX_RULES"][0],
                   RXTL_SPEF=spef)
        if args.global_route:
            env.update({name: files[name][0] for name in ROUTE_NAMES[1:]}, RXTL_FASTROUTE_TCL=files["FASTROUTE_TCL"][0])
        env.update(extra)
        for key in ("tree", "lane", "credit"):
            if key not in args.only:
                continue
            session = Session(SCRIPTS[key].split(".")[0], corner,
                              os.path.join(out, f"{SCRIPTS[key].split('.')[0]}_{corner}.log"))
            command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads),
                       os.path.join(ROOT, "scripts", SCRIPTS[key])]
            session.run(command, env, args.timeout)
            sessions.append(session)

    # Count the cells once
    if "vt" in args.only:
        session = Session("vt_mix", "-", os.path.join(out, "vt_mix.log"))
        command = [sys.executable, os.path.join(ROOT, "scripts/vt_mix.py"), "--odb", database,
                   "--timeout", str(args.timeout)]
        if "RXTL_SLVT_PCT" in extra:
            command += ["--slvt-limit", extra["RXTL_SLVT_PCT"]]
        session.run(command, dict(os.environ), args.timeout)
        sessions.append(session)

    # Record the figures
    name = f"{os.path.basename(source)} (sha1 {digest})"
    write_tables(os.path.join(out, "tables.rst"), name, sessions, args.corners)
    record = {"database": source, "sha1": digest, "limits": extra,
              "sessions": [{"script": s.name, "corner": s.corner, "verdict": s.verdict(), "summary": s.summary,
                            "clocking": s.clocking, "parasitics": s.parasitics,
                            "figures": s.figures, "tables": s.tables} for s in sessions]}
    with open(os.path.join(out, "figures.json"), "w") as out_file:
        json.dump(record, out_file, indent=1)

    verdicts = [session.verdict() for session in sessions]
    print("figures: " + ", ".join(f"{s.name} {s.corner} {s.verdict()}" for s in sessions))
    print(f"figures: {verdicts.count('pass')} passed, {verdicts.count('fail')} failed, "
          f"{verdicts.count('error')} could not run; tables in {out}/tables.rst")
    if "error" in verdicts:
        return 2
    return 1 if "fail" in verdicts else 0


if __name__ == "__main__":
    sys.exit(main())
