"""Gate-level run helpers"""

import os
import re
import subprocess
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join("build", "rxtl", "results", "asap7", "rxtl", "base")
MODELS = ("tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x128.sv")
PHYSICAL_ONLY = "TAPCELL* FILLER* DECAP*"


class Failure(Exception):
    """A run that cannot go on"""
    status = 2


class Defect(Failure):
    """A fault found in the netlist"""
    status = 1


def say(tool, text):
    print(f"{tool}: {text}", flush=True)


def run(tool, command, log, timeout, echo=None):
    """Run a command into a log file, printing lines that match echo."""
    say(tool, "running " + " ".join(command[:3]) + (" ..." if len(command) > 3 else ""))
    start = time.time()
    try:
        child = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, errors="replace")
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not on PATH")
    timer = threading.Timer(timeout, child.kill)
    timer.start()
    lines = []
    with open(log, "w") as out:
        for line in child.stdout:
            out.write(line)
            lines.append(line.rstrip("\n"))
            if echo and re.search(echo, line):
                print(line, end="", flush=True)
    child.wait()
    expired = not timer.is_alive()
    timer.cancel()
    if expired:
        raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
    return child.returncode, lines, time.time() - start


# Kit cell models

def kit_libraries():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    folder = os.path.join(platform, "lib", "NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for name in (f"asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz", f"asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
                     f"asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz", f"asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
                     f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib"):
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                raise Failure(f"kit Liberty {path} is missing")
            files.append(path)
    return files


def cell_models(tool, work):
    """Verilog of every kit cell, from the Liberty functions."""
    target = os.path.join(work, "cells.v")
    libraries = kit_libraries()
    stamp = "\n".join(libraries)
    if os.path.isfile(target) and os.path.isfile(target + ".stamp"):
        with open(target + ".stamp") as handle:
            if handle.read() == stamp:
                say(tool, f"cell models up to date in {target}")
                return target

    # Read without -lib so each cell keeps its function. The ICGs have a
    # statetable, which read_liberty skips, and come from tb/models instead.
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"opt_clean\nwrite_verilog -noattr {target}.tmp\n"
    with open(os.path.join(work, "cells.ys"), "w") as handle:
        handle.write(script)
    status, _, seconds = run(tool, ["yosys", "-q", "-s", os.path.join(work, "cells.ys")],
                             os.path.join(work, "cells.log"), 600)
    if status != 0 or not os.path.isfile(target + ".tmp"):
        raise Failure(f"yosys could not write the cell models, see {work}/cells.log")
    os.replace(target + ".tmp", target)
    with open(target + ".stamp", "w") as handle:
        handle.write(stamp)
    say(tool, f"cell models written in {seconds:.0f} s")
    return target


def project_models():
    paths = [os.path.join(ROOT, path) for path in MODELS]
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"model {path} is missing")
    return paths


def module_pins(paths):
    """Direction of every pin bit of the modules in some Verilog files."""
    pins = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            table = pins.setdefault(match.group(1), {})
            for direction, msb, lsb, name in declaration.findall(match.group(2)):
                if msb:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        table[f"{name}[{bit}]"] = direction
                    table[name] = (direction, int(msb), int(lsb))
                else:
                    table[name] = direction
    return pins


# Netlist from a database

def netlist_from(tool, source, work):
    if not os.path.isfile(source):
        raise Failure(f"{source} is missing")
    if not source.endswith(".odb"):
        return source
    target = os.path.join(work, os.path.basename(source)[:-4] + ".v")
    if os.path.isfile(target) and os.path.getmtime(target) > os.path.getmtime(source):
        say(tool, f"netlist up to date in {target}")
        return target
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(source)}\n")
        handle.write(f"write_verilog -remove_cells {{{PHYSICAL_ONLY}}} {target}.tmp\n")
    status, _, seconds = run(tool, ["openroad", "-no_init", "-exit", script], os.path.join(work, "write_netlist.log"), 1800)
    if status != 0 or not os.path.isfile(target + ".tmp"):
        raise Failure(f"openroad could not write the netlist, see {work}/write_netlist.log")
    os.replace(target + ".tmp", target)
    say(tool, f"netlist written from {source} in {seconds:.0f} s")
    return target


# Netlist reader

TOKEN = re.compile(r"""
   (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  |(?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  |(?P<number>\d*'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+)
  |(?P<punct>[()\[\]{},.;:=\#])
""", re.S | re.X)


class Instance:
    __slots__ = ("cell", "name", "pins", "start", "end")

    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    """A flat structural Verilog module: ports, wires, cells and assigns."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.module = None
        self._tokens = self._tokenize()
        self._at = 0
        self._parse()

    def _tokenize(self):
        tokens = []
        position = 0
        text = self.text
        for match in TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind != "skip":
                value = match.group()
                if kind == "name" and value[0] == "\\":
                    value = value + " "
                tokens.append((kind, value, match.start()))
        if position != len(text):
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{self.path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        return tokens

    def _error(self, expected):
        kind, value, offset = self._tokens[min(self._at, len(self._tokens) - 1)]
        line = self.text.count("\n", 0, offset) + 1
        raise Failure(f"{self.path}:{line}: unparsed netlist construct at '{value.strip()}', expected {expected}")

    def _peek(self):
        return self._tokens[self._at][1] if self._at < len(self._tokens) else None

    def _take(self, expected=None):
        if self._at >= len(self._tokens):
            self._error(expected or "more text")
        kind, value, offset = self._tokens[self._at]
        if expected is not None and value != expected:
            self._error(f"'{expected}'")
        self._at += 1
        return value

    def _name(self):
        kind, value, offset = self._tokens[self._at] if self._at < len(self._tokens) else (None, None, 0)
        if kind != "name":
            self._error("a name")
        self._at += 1
        return value

    def _number(self):
        kind, value, offset = self._tokens[self._at] if self._at < len(self._tokens) else (None, None, 0)
        if kind != "number" or "'" in value:
            self._error("a number")
        self._at += 1
        return int(value)

    def _range(self):
        if self._peek() != "[":
            return None
        self._take("[")
        msb = self._number()
        self._take(":")
        lsb = self._number()
        self._take("]")
        return msb, lsb

    @staticmethod
    def _bits(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def _expression(self):
        """Bits of a connection, most significant first."""
        value = self._peek()
        if value == "{":
            self._take("{")
            bits = []
            while True:
                bits += self._expression()
                if self._take() == "}":
                    return bits
        kind = self._tokens[self._at][0]
        if kind == "number":
            match = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)", value)
            if not match:
                self._error("a sized constant with no x or z")
            self._at += 1
            width = int(match.group(1))
            number = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = self._name()
        if self._peek() == "[":
            self._take("[")
            msb = self._number()
            if self._peek() == ":":
                self._take(":")
                lsb = self._number()
                self._take("]")
                return [f"{name}[{bit}]" for bit in self._bits(msb, lsb)]
            self._take("]")
            return [f"{name}[{msb}]"]
        if name in self.widths and self.widths[name] is not None:
            return [f"{name}[{bit}]" for bit in self._bits(*self.widths[name])]
        if name not in self.widths:
            self._error(f"a declared net, not '{name.strip()}'")
        return [name]

    def _parse(self):
        self._take("module")
        self.module = self._name()
        self._take("(")
        while self._take() != ")":
            pass
        self._take(";")
        while True:
            value = self._peek()
            if value == "endmodule":
                self._take()
                break
            if value in ("input", "output", "inout", "wire"):
                self._take()
                width = self._range()
                while True:
                    name = self._name()
                    self.widths[name] = width
                    if value != "wire":
                        self.ports[name] = (value, width)
                    if self._take() == ";":
                        break
                    self._at -= 1
                    self._take(",")
            elif value == "assign":
                self._take()
                left = self._expression()
                self._take("=")
                right = self._expression()
                self._take(";")
                if len(left) != len(right):
                    self._error("an assign of equal widths")
                self.assigns += list(zip(left, right))
            elif value is not None and self._tokens[self._at][0] == "name":
                start = self._tokens[self._at][2]
                cell = self._name()
                name = self._name()
                self._take("(")
                pins = {}
                while self._peek() != ")":
                    self._take(".")
                    pin = self._name()
                    self._take("(")
                    pins[pin] = [] if self._peek() == ")" else self._expression()
                    self._take(")")
                    if self._peek() == ",":
                        self._take(",")
                self._take(")")
                self._take(";")
                end = self._tokens[self._at - 1][2] + 1
                self.instances.append(Instance(cell, name, pins, start, end))
            else:
                self._error("a declaration, assign or cell")
        if self._at != len(self._tokens):
            self._error("the end of the file (one module only)")
        del self._tokens

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            bits += [f"{name}[{bit}]" for bit in self._bits(*width)] if width else [name]
        return bits

    def connect(self, pins):
        """Driver and loads of every net bit. Pins gives each cell's pin directions."""
        self.drivers = {}
        self.loads = {}
        missing = set()
        for bit in self.port_bits("input"):
            self.drivers.setdefault(bit, []).append(("port", bit))
        for bit in self.port_bits("output"):
            self.loads.setdefault(bit, []).append(("port", bit))
        for instance in self.instances:
            table = pins.get(instance.cell)
            if table is None:
                missing.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                whole = table.get(pin)
                if whole is None:
                    raise Failure(f"{instance.cell} has no pin {pin} (instance {instance.name.strip()})")
                for position, bit in enumerate(bits):
                    name = pin
                    if isinstance(whole, tuple):
                        direction, msb, lsb = whole
                        index = msb - position if msb >= lsb else msb + position
                        name = f"{pin}[{index}]"
                    direction = table[name]
                    target = self.drivers if direction == "output" else self.loads
                    target.setdefault(bit, []).append((instance, name))
        if missing:
            raise Failure(f"no model for cells {sorted(missing)[:5]}")
        for left, right in self.assigns:
            self.drivers.setdefault(left, []).append(("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))

    def replace(self, edits):
        """Text of the netlist with some instances rewritten."""
        parts = []
        position = 0
        for instance, text in sorted(edits, key=lambda edit: edit[0].start):
            parts.append(self.text[position:instance.start])
            parts.append(text)
            position = instance.end
        parts.append(self.text[position:])
        return "".join(parts)


def instance_text(instance):
    connections = []
    for pin, bits in instance.pins.items():
        if len(bits) == 1:
            connections.append(f".{pin}({bits[0]})")
        else:
            connections.append(f".{pin}({{{', '.join(bits)}}})")
    return f"{instance.cell} {instance.name} ({', '.join(connections)});"


def repeaters(path):
    """Cells whose model is a plain buffer or inverter: name to (kind, input, output)."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        body = match.group(3)
        inputs = re.findall(r"\binput\s+(\w+);", body)
        outputs = re.findall(r"\boutput\s+(\w+);", body)
        statements = re.findall(r"\b(?:assign|always)\b[^;]*;", body)
        if len(inputs) != 1 or len(outputs) != 1 or len(statements) != 1:
            continue
        if statements[0] == f"assign {outputs[0]} = {inputs[0]};":
            found[match.group(1)] = ("buffer", inputs[0], outputs[0])
        elif statements[0] == f"assign {outputs[0]} = ~{inputs[0]};":
            found[match.group(1)] = ("inverter", inputs[0], outputs[0])
    return found
