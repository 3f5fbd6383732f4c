# ---------------------------------------------------------------------------
# gate_sim.py    Gate netlist reader, kit cell models and tool runs
# ---------------------------------------------------------------------------

import os
import re
import subprocess
import sys
import time
from collections import defaultdict

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+"
                   r"|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Flat structural Verilog as OpenROAD writes it, with one module of cell instances
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.cells = {}
        self.ports = {}
        self.top = None
        position = 0
        while position < len(tokens):
            position = self._statement(tokens, position)
        if self.top is None:
            raise NetlistError(f"{path}: no module")

        self.loads = defaultdict(list)
        self.driver = {}
        for name, (_, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def _statement(self, tokens, position):
        end = tokens.index(";", position) if tokens[position] != "endmodule" else position
        words = tokens[position:end]
        head = words[0] if words else ""
        if head == "module":
            if self.top is not None:
                raise NetlistError("more than one module")
            self.top = words[1]
        elif head in ("input", "output", "inout"):
            width = 1
            names = words[1:]
            if names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    self.ports[unescape(name)] = (head, width)
        elif head == "assign":
            equals = words.index("=")
            outputs, sources = nets_of(words[1:equals]), nets_of(words[equals + 1:])
            if len(outputs) != len(sources):
                raise NetlistError(f"assign of an expression: {' '.join(words)}")
            for output, source in zip(outputs, sources):
                self.cells[f"assign {output}"] = ("assign", {"A": [source], "Y": [output]})
        elif head not in ("wire", "endmodule", ""):
            self._instance(words)
        return end + 1

    def _instance(self, words):
        master, name = words[0], unescape(words[1])
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            depth = 0
            expression = []
            index += 2
            while True:
                token = words[index]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        index += 1
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                expression.append(token)
                index += 1
            pins[pin] = nets_of(expression)
        self.cells[name] = (master, pins)

    def net(self, instance, pin):
        nets = self.cells[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def instances_of(self, pattern):
        return [name for name, (master, _) in self.cells.items() if re.match(pattern, master)]


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name) or "'" in name:
        return name
    return f"\\{name} "


# Bit nets of a port expression, most significant first, with constants kept as written
def nets_of(expression):
    nets = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            nets.append(token)
            index += 1
            continue
        name = unescape(token)
        if expression[index + 1:index + 2] == ["["]:
            name = f"{name}[{expression[index + 2]}]"
            index += 4
        else:
            index += 1
        nets.append(name)
    return nets


# Netlist text with one pin of one instance moved to another net or constant
def rewire(text, instance, pin, net):
    start = re.search(r"(?<=\s)\\?" + re.escape(instance) + r"\s*\(", text)
    if start is None:
        raise NetlistError(f"no instance {instance}")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\." + pin + r"\((?:[^()]|\([^()]*\))*\)", f".{pin}({verilog_name(net)})",
                               text[start.start():end])
    if count != 1:
        raise NetlistError(f"{instance} has no pin {pin}")
    return text[:start.start()] + statement + text[end:]


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

def cell_models(path, netlist):
    # The kit has RVT models only. The LVT and SLVT cells have the same function and get renamed copies.
    masters = {master for master, _ in netlist.cells.values()}
    suffixes = sorted({master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master})
    modules = []
    primitives = {}
    for file in KIT_FILES:
        with open(os.path.join(KIT_MODELS, file)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for module in re.findall(r"^module\s.*?^endmodule", text, re.M | re.S):
            modules.append(function_only(module))

    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for primitive in primitives.values():
            handle.write(primitive + "\n\n")
        for suffix in suffixes:
            for module in modules:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module, count=1) + "\n\n")


CLOCK_TO_OUTPUT_NS = 0.02


def function_only(module):
    # Timing gates, delayed copies and specify blocks go, because no timing check runs and in a flop they
    # cost more events than its function.
    module = re.sub(r"\n\s*// Timing\n.*?(?=\nendmodule)", "", module, flags=re.S)
    module = re.sub(r"^\s*wire delayed_[A-Za-z0-9]+(, delayed_[A-Za-z0-9]+)*;\n", "", module, flags=re.M)
    module = re.sub(r"\bdelayed_(\w+)", r"\1", module)

    # Flop and latch outputs switch 20 ps after the clock, so that data never races a zero-delay clock tree.
    if re.search(r"altos_(dff|latch)", module) and "GCLK" not in module:
        module = re.sub(r"^(\s*)buf \((Q|QN), ", rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, ", module, flags=re.M)
    return module


# ---------------------------------------------------------------------------
# Tool runs
# ---------------------------------------------------------------------------

def fail(check, message):
    print(f"{check}: FAIL {message}")
    sys.exit(1)


# One tool in the work folder, its output to the log
def run(check, command, log, work, time_limit_s):
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                cwd=work, timeout=time_limit_s)
    except subprocess.TimeoutExpired:
        fail(check, f"{command[0]} ran longer than {time_limit_s} s")
    except OSError as error:
        fail(check, f"{command[0]} cannot run: {error.strerror}")
    log.write(f"$ {' '.join(command)}\n{result.stdout}\n")
    print(f"{command[0]:<8} {time.time() - start:6.1f} s")
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-15:]))
        fail(check, f"{command[0]} exited with {result.returncode}")
    return result.stdout
