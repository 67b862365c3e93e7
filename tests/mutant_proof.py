#!/usr/bin/env python3
"""Mutant equivalence proofs"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# Each mutant is found by its term, not by its line. A patch is a regular
# expression that must match exactly once in the unit, and its replacement.
# "expect" is "pass" for a mutant that no output can see, and "fail" for the
# bad inputs that show the miter catches a change that reaches an output.
MUTANTS = {
    "hdr_queue_ready_a": {
        "unit": "rxtl_hdr_queue",
        "term": "ready_a[1] inverted in plan_a[1]",
        "patch": [(r"plan_a\[t\] = ready_a\[t\] && \(force_a\[t\] \|\| !room\);",
                   "plan_a[t] = ((t == 1) ? !ready_a[t] : ready_a[t]) && (force_a[t] || !room);")],
        "expect": "pass",
    },
    "hdr_queue_ready_a_bad": {
        "unit": "rxtl_hdr_queue",
        "term": "ready_a[0] inverted in plan_a[0]",
        "patch": [(r"plan_a\[t\] = ready_a\[t\] && \(force_a\[t\] \|\| !room\);",
                   "plan_a[t] = ((t == 0) ? !ready_a[t] : ready_a[t]) && (force_a[t] || !room);")],
        "expect": "fail",
    },
    "fab_out_order_quads": {
        "unit": "rxtl_fab_out",
        "term": "issue_payload stuck at 1 in the write of order_quads_q",
        "patch": [(r"(\n([ \t]*)if \(issue_payload\) begin\n)((.*\n)*?)(\s*order_quads_q\[order_write_q\[3:0\]\] <= issue_quads;\n)",
                   r"\n\2order_quads_q[order_write_q[3:0]] <= issue_quads;\1\3")],
        "loose": ["order_quads_q"],
        "expect": "pass",
    },
    "fab_out_issue_room_bad": {
        "unit": "rxtl_fab_out",
        "term": "issue_payload stuck at 0 in issue_room (the room flag of commit ac21f5f)",
        "patch": [(r"issue_room = room_q & \(spare_q \| ~issue_payload\);", "issue_room = room_q;")],
        "expect": "fail",
    },
    "payload_store_region_load": {
        "unit": "rxtl_payload_store",
        "term": "region_load stuck at 1 in the load of base_q",
        "patch": [(r"\n\s*base_q\[c\] <= region_base\[11\*c \+: 11\];\n", "\n"),
                  (r"\n\s*base_q <= '0;\n", "\n"),
                  (r"(\n([ \t]*)// pointers\n)",
                   "\n\\2// bases loaded in every cycle\n"
                   "\\2always_ff @(posedge clk) begin\n"
                   "\\2  for (int c = 0; c < 3; c++) begin\n"
                   "\\2    base_q[c] <= rst ? 11'd0 : region_base[11*c +: 11];\n"
                   "\\2  end\n"
                   "\\2end\n\\1")],
        "loose": ["base_q"],
        "expect": "pass",
    },
    "payload_store_size_bad": {
        "unit": "rxtl_payload_store",
        "term": "region_load stuck at 1 in the load of size_q",
        "patch": [(r"\n\s*size_q\[c\] <= region_size\[12\*c \+: 12\];\n", "\n"),
                  (r"\n\s*size_q <= '0;\n", "\n"),
                  (r"(\n([ \t]*)// pointers\n)",
                   "\n\\2// sizes loaded in every cycle\n"
                   "\\2always_ff @(posedge clk) begin\n"
                   "\\2  for (int c = 0; c < 3; c++) begin\n"
                   "\\2    size_q[c] <= rst ? 12'd0 : region_size[12*c +: 12];\n"
                   "\\2  end\n"
                   "\\2end\n\\1")],
        "loose": ["size_q"],
        "expect": "fail",
    },
}

UNIT_FILES = {
    "rxtl_hdr_queue": ["rxtl_sram_64x256.sv", "rxtl_hdr_queue.sv"],
    "rxtl_fab_out": ["rxtl_fab_out.sv"],
    "rxtl_payload_store": ["rxtl_sram_256x128.sv", "rxtl_payload_store.sv"],
}

# Macro address and write data are loaded in every cycle, also in reset, and
# count only with their enables. The miters compare them under the enables.
COMMANDS = {
    "rxtl_hdr_queue": ["mem_addr", "mem_wdata"],
    "rxtl_fab_out": [],
    "rxtl_payload_store": ["macro_addr_q", "macro_wdata_q"],
}

# Engine for the invariants of the original, with the induction depth for
# smtbmc. abc pdr gave no verdict on the east output's invariants in 20
# minutes, while they are inductive at depth 2.
INVARIANT_ENGINES = {
    "rxtl_hdr_queue": ("abc pdr", None),
    "rxtl_fab_out": ("smtbmc yices", 2),
    "rxtl_payload_store": ("abc pdr", None),
}

# Bounded search on the outputs alone (the miter read with SEARCH), as depth
# and the steps skipped before the first check, for a unit whose shortest
# counterexample is too deep for abc pdr on the whole miter. Every check
# before the first step that can fail must prove the outputs equal there,
# which takes the solver longer than the search itself.
SEARCH = {
    "rxtl_fab_out": (20, 18),
}

MACROS = {
    "rxtl_hdr_queue": ["u_bank0", "u_bank1"],
    "rxtl_fab_out": [],
    "rxtl_payload_store": [f"u_ram_b{b}_s{s}" for b in range(2) for s in range(4)],
}


class SetupError(Exception):
    pass


def mutate(text, unit, patches):
    """Apply each patch once and rename the module."""
    for pattern, replacement in patches:
        found = len(re.findall(pattern, text))
        if found != 1:
            raise SetupError(f"term {pattern!r} found {found} times in {unit}.sv, expected once")
        text = re.sub(pattern, replacement, text)
    renamed = re.subn(rf"\bmodule {unit}\b", f"module {unit}_mutant", text)
    if renamed[1] != 1:
        raise SetupError(f"module {unit} not found")
    return renamed[0]


def registers(text):
    """Module-level variables assigned in always_ff blocks."""
    declared = set()
    for match in re.finditer(r"^  logic\b[^;=(]*?\b(\w+)\s*(\[[^\]]*\]\s*)*;", text, re.M):
        declared.add(match.group(1))
    for match in re.finditer(r"^\s*output\s+logic\b[^;=(,]*?\b(\w+)\s*,?\s*$", text, re.M):
        declared.add(match.group(1))
    assigned = set()
    for match in re.finditer(r"^\s*(\w+)(\s*\[(?:[^\[\]]|\[[^\]]*\])*\])*\s*<=", text, re.M):
        assigned.add(match.group(1))
    found = sorted(declared & assigned)
    if not found:
        raise SetupError("no registers found")
    return found


def state_include(names, loose):
    """Equality of the two copies' registers, all of them and those kept equal."""
    lines = ["// generated by tests/mutant_proof.py"]
    every = " &&\n    ".join(f"(gold.{name} == gate.{name})" for name in names)
    lines.append(f"  assign state_all =\n    {every};")
    kept = [name for name in names if name not in loose]
    same = " &&\n    ".join(f"(gold.{name} == gate.{name})" for name in kept)
    lines.append(f"  assign state_same =\n    {same};")
    return "\n".join(lines) + "\n"


def sby_file(unit, timeout):
    """Two tasks: the original alone for its invariants, then the miter."""
    files = [os.path.join(ROOT, "rtl", name) for name in UNIT_FILES[unit]]
    sources = [os.path.basename(name) for name in files]
    mutant = f"{unit}_mutant.sv"
    miter = f"miter_{unit[5:]}.sv"
    connects = [f"connect -set \\gate.{macro}.rdata \\gold.{macro}.rdata" for macro in MACROS[unit]]
    local = ["fakeram_stub.sv", "state.svh", mutant, miter]
    engine, depth = INVARIANT_ENGINES[unit]
    search = unit in SEARCH
    sources = " ".join(["fakeram_stub.sv", *sources, mutant, miter])
    return "\n".join([
        "[tasks]",
        "invariants",
        "model",
        "miter",
        *(["search"] if search else []),
        "",
        "[options]",
        "invariants: mode prove",
        *([f"invariants: depth {depth}"] if depth else []),
        "model: mode bmc",
        "model: depth 1",
        "miter: mode prove",
        *([f"search: mode bmc", f"search: depth {SEARCH[unit][0]}", f"search: skip {SEARCH[unit][1]}"]
          if search else []),
        f"timeout {timeout}",
        "",
        "[engines]",
        f"invariants: {engine}",
        "model: abc bmc3",
        "miter: abc pdr",
        *(["search: smtbmc yices"] if search else []),
        "",
        "[script]",
        f"invariants: read_slang -I . -D INVARIANTS {sources} --top miter",
        f"model: read_slang -I . {sources} --top miter",
        f"miter: read_slang -I . {sources} --top miter",
        *([f"search: read_slang -I . -D SEARCH {sources} --top miter"] if search else []),
        "hierarchy -top miter",
        "proc",
        "flatten",
        *connects,
        "setundef -undriven -anyseq",
        "opt_clean",
        "prep -top miter",
        "memory_map",
        "opt -fast",
        "",
        "[files]",
        *files,
        *local,
        "",
    ])


def run_one(name, spec, work, timeout):
    unit = spec["unit"]
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # Build the mutated copy and the register list
    with open(os.path.join(ROOT, "rtl", f"{unit}.sv")) as handle:
        text = handle.read()
    with open(os.path.join(folder, f"{unit}_mutant.sv"), "w") as handle:
        handle.write(mutate(text, unit, spec["patch"]))
    names = registers(text)
    loose = spec.get("loose", []) + COMMANDS[unit]
    missing = [item for item in loose if item not in names]
    if missing:
        raise SetupError(f"registers {missing} not found in {unit}")
    with open(os.path.join(folder, "state.svh"), "w") as handle:
        handle.write(state_include(names, loose))
    for item in ("fakeram_stub.sv", f"miter_{unit[5:]}.sv"):
        shutil.copy(os.path.join(CASES, item), folder)
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write(sby_file(unit, timeout))

    # Prove the invariants of the original alone. A bad input needs only its
    # counterexample, so it skips them.
    start = time.time()
    invariants, detail = "PROVED", []
    if spec["expect"] == "pass":
        invariants, lines = sby_task(folder, "invariants")
        detail = [f"invariants: {line}" for line in lines]

    # Induction on the miter with the two copies' registers in correspondence
    sby_task(folder, "model")
    verdict, lines = induction(folder, timeout)
    detail += [f"induction: {line}" for line in lines]

    # Search the outputs for a counterexample. A search that finds none
    # proves nothing, and the miter step follows.
    if verdict != "PROVED" and unit in SEARCH:
        found, lines = sby_task(folder, "search")
        detail += [f"search: {line}" for line in lines]
        if found == "COUNTEREXAMPLE":
            verdict = found

    # Search the miter for a counterexample, or prove it outright
    if verdict not in ("PROVED", "COUNTEREXAMPLE"):
        verdict, lines = sby_task(folder, "miter")
        detail += [f"miter: {line}" for line in lines]

    if verdict == "PROVED" and invariants != "PROVED":
        verdict = f"{invariants} INVARIANTS"
    return verdict, time.time() - start, detail


def sby_task(folder, task):
    with open(os.path.join(folder, f"{task}.log"), "w") as log:
        status = subprocess.run(["sby", "-f", "proof.sby", task], cwd=folder, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    with open(os.path.join(folder, f"{task}.log")) as handle:
        lines = handle.read().splitlines()
    done = [line for line in lines if " DONE " in line]
    verdict = "UNDECIDED"
    if done and "DONE (PASS" in done[-1] and status == 0:
        verdict = "PROVED"
    elif done and "DONE (FAIL" in done[-1]:
        verdict = "COUNTEREXAMPLE"
    keep = [line.split("] ", 1)[-1] for line in lines
            if "failed assertion" in line or "DONE" in line or "ERROR" in line or "returned" in line]
    return verdict, keep


def induction(folder, timeout):
    """Signal correspondence in ABC under the miter's assumptions.

    scorr proves by induction which signals of the miter are equal, assuming
    the constraints in every frame, and merges them. The proof holds when
    every assert output of the reduced miter is the constant 0."""
    model = os.path.join(folder, "proof_model", "model")
    aiger = os.path.join(model, "design_aiger.aig")
    if not os.path.exists(aiger):
        return "UNDECIDED", ["no model, see model.log"]
    with open(os.path.join(model, "design_aiger.ywa")) as handle:
        asserts = len(json.load(handle)["asserts"])
    script = (f"read_aiger design_aiger.aig; strash; print_stats; scorr -c -m -F 1; print_stats; "
              f"cone -O 0 -R {asserts}; strash; constr -r; print_stats; write_aiger reduced.aig")
    try:
        result = subprocess.run(["yosys-abc", "-c", script], cwd=model, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return "UNDECIDED", [f"scorr timed out after {timeout} s"]
    lines = [re.sub(r"\x1b\[[0-9;]*m", "", line) for line in result.stdout.splitlines() if line.strip()]
    with open(os.path.join(folder, "induction.log"), "w") as handle:
        handle.write(f"yosys-abc -c '{script}'\n" + "\n".join(lines) + "\n")
    reduced = os.path.join(model, "reduced.aig")
    if result.returncode != 0 or not os.path.exists(reduced):
        return "UNDECIDED", lines[-3:]
    with open(reduced, "rb") as handle:
        rows = handle.read().split(b"\n")
    header = rows[0].split()
    outputs = rows[1:1 + int(header[4])]
    zero = header[3] == b"0" and header[5] == b"0" and all(row == b"0" for row in outputs)
    stats = [" ".join(line.split()) for line in lines if "i/o =" in line]
    summary = f"{len(outputs)} assert outputs, {sum(row == b'0' for row in outputs)} of them constant 0"
    return ("PROVED" if zero and len(outputs) == asserts else "UNDECIDED"), stats + [summary]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="mutants to prove, all by default")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutant_proofs"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per proof")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    if args.list:
        for name, spec in MUTANTS.items():
            print(f"{name}: {spec['unit']}, {spec['term']}, expected {spec['expect']}")
        return 0
    if shutil.which("sby") is None or shutil.which("yosys") is None:
        print("mutant_proof: FAIL, sby or yosys not on PATH")
        return 2
    unknown = [name for name in args.names if name not in MUTANTS]
    if unknown:
        print(f"mutant_proof: FAIL, unknown mutants {unknown}")
        return 2

    passed = 0
    failed = 0
    for name in args.names or list(MUTANTS):
        spec = MUTANTS[name]
        print(f"mutant_proof: {name} ({spec['unit']}, {spec['term']}), expected {spec['expect']}", flush=True)
        try:
            verdict, seconds, detail = run_one(name, spec, args.work, args.timeout)
        except SetupError as error:
            verdict, seconds, detail = "SETUP ERROR", 0.0, [str(error)]
        for line in detail:
            print(f"  {line}")
        wanted = {"pass": "PROVED", "fail": "COUNTEREXAMPLE"}[spec["expect"]]
        good = verdict == wanted
        passed += good
        failed += not good
        print(f"mutant_proof: {name}: {verdict} in {seconds:.0f} s, {'as expected' if good else 'NOT AS EXPECTED'}",
              flush=True)
    print(f"mutant_proof: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
