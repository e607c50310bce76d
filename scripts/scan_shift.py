#!/usr/bin/env python3
"""Scan shift on a final netlist: chains traced from the netlist, then flushed in Verilator."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATION = re.compile(
    r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\\\S+|[A-Za-z_]\w*)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def bits(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def port_kind(module, net):
    if net in module.ports:
        return module.ports[net]
    base = re.sub(r"\[\d+\]$", "", net)
    if base != net and base in module.ranges:
        return module.ports.get(base)
    return None


def parse_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        statement()
        while tokens[position] != "endmodule":
            words = statement()
            kind = words[0]
            if kind in ("input", "output", "inout", "wire"):
                span = None
                names = words[1:]
                if names and names[0] == "[":
                    span = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    name = name.lstrip("\\")
                    if span:
                        module.ranges[name] = span
                    if kind != "wire":
                        module.ports[name] = kind
            elif kind == "assign":
                equals = words.index("=")
                module.assigns.append((words[1:equals], words[equals + 1:]))
            else:
                connections = {}
                index = 3
                while index < len(words):
                    if words[index] == ".":
                        pin = words[index + 1].lstrip("\\")
                        depth = 0
                        expression = []
                        index += 2
                        while True:
                            word = words[index]
                            if word == "(":
                                depth += 1
                                if depth == 1:
                                    index += 1
                                    continue
                            elif word == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            expression.append(word)
                            index += 1
                        connections[pin] = expression
                    index += 1
                module.instances[words[1].lstrip("\\")] = (kind, connections)
        position += 1
        modules[module.name] = module
    return modules


def expression_bits(expression, ranges):
    result = []
    index = 0
    while index < len(expression):
        word = expression[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if "'" in word:
            width, value = word.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            result += [f"constant {digit}" for digit in digits.zfill(int(width))[-int(width):]]
            index += 1
            continue
        name = word.lstrip("\\")
        if index + 1 < len(expression) and expression[index + 1] == "[":
            if expression[index + 3] == ":":
                msb, lsb = int(expression[index + 2]), int(expression[index + 4])
                step = -1 if msb >= lsb else 1
                result += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                index += 6
            else:
                result.append(f"{name}[{expression[index + 2]}]")
                index += 4
            continue
        result += bits(name, ranges)
        index += 1
    return result


def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = directions.setdefault(match.group(1).lstrip("\\"), {})
            for declaration in DECLARATION.finditer(match.group(2)):
                kind, msb, lsb, name = declaration.groups()
                span = (int(msb), int(lsb)) if msb else None
                pins[name.lstrip("\\")] = (kind, span)
    return directions


class Design:
    """One module's nets with their drivers, for tracing back from an output."""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.driver = {}
        self.pins = {}
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(expression_bits(left, module.ranges), expression_bits(right, module.ranges)):
                self.alias[target] = source
        for name, (cell, connections) in module.instances.items():
            pins = {}
            declared = directions.get(cell)
            if declared is None:
                raise SystemExit(f"no model gives the pins of {cell} ({name})")
            for pin, expression in connections.items():
                if pin not in declared:
                    raise SystemExit(f"{cell} has no pin {pin} ({name})")
                kind, span = declared[pin]
                nets = expression_bits(expression, module.ranges)
                if span is None:
                    labels = [pin]
                else:
                    labels = bits(pin, {pin: span})
                if len(nets) != len(labels):
                    raise SystemExit(f"{name}.{pin}: {len(nets)} nets for {len(labels)} bits")
                for label, net in zip(labels, nets):
                    pins[label] = net
                    if kind == "output":
                        if net in self.driver:
                            raise SystemExit(f"net {net} has two drivers")
                        self.driver[net] = (name, label)
            self.pins[name] = pins

    def cell(self, name):
        return self.module.instances[name][0]

    def through_buffers(self, net):
        while net in self.driver or net in self.alias:
            if net in self.alias:
                net = self.alias[net]
                continue
            name, pin = self.driver[net]
            if not re.match(r"(BUF|HB)", self.cell(name)):
                break
            net = self.pins[name]["A"]
        return net


def clock_inverted(design, chain, name):
    """Whether the scan clock reaches an element inverted, traced back to a clock port."""
    net = design.pins[name]["CLK"]
    inverted = False
    while port_kind(design.module, net) != "input":
        if net in design.alias:
            net = design.alias[net]
            continue
        if net not in design.driver:
            raise ChainError(f"chain {chain}: the clock of {name} ({net}) has no driver")
        driver, _ = design.driver[net]
        cell = design.cell(driver)
        if re.match(r"(BUF|HB)", cell):
            net = design.pins[driver]["A"]
        elif re.match(r"(INV|CKINV)", cell):
            inverted = not inverted
            net = design.pins[driver]["A"]
        elif cell.startswith("ICG"):
            net = design.pins[driver]["CLK"]
        else:
            raise ChainError(f"chain {chain}: the clock of {name} passes {driver} ({cell})")
    return inverted


def shift_cycles(elements):
    """Scan clock cycles from scan_in to scan_out through the elements in order.

    Time counts in half periods from the rising edge that first takes the
    bit (0); the bit is driven at -1.5 and scan_out is read at 2n - 0.5,
    a quarter period before each rising edge."""
    arrival = -1.5
    for kind in elements:
        if kind == "rise":
            arrival = 2 * math.floor(arrival / 2) + 2.01
        elif kind == "fall":
            arrival = 2 * math.floor((arrival - 1) / 2) + 3.01
        elif kind == "low" and math.floor(arrival) % 2 == 0:
            arrival = math.floor(arrival) + 1.01
        elif kind == "high" and math.floor(arrival) % 2 == 1:
            arrival = math.floor(arrival) + 1.01
    return math.ceil((arrival + 0.5) / 2)


def trace_chain(design, chain, blocks):
    """Walks back from scan_out[chain] to a scan input port.

    Returns the chain's flops, its storage elements from scan_in on (each
    as the clock edge or level it takes data at), the inversion, the path
    and the scan input port that the chain starts at."""
    net = f"scan_out[{chain}]"
    flops = 0
    elements = []
    inverted = False
    path = []
    while True:
        if port_kind(design.module, net) == "input":
            return flops, elements[::-1], inverted, path, net
        if net in design.alias:
            net = design.alias[net]
            continue
        if net not in design.driver:
            raise ChainError(f"chain {chain}: net {net} has no driver")
        name, pin = design.driver[net]
        cell = design.cell(name)
        pins = design.pins[name]
        if re.match(r"(BUF|HB)", cell):
            net = pins["A"]
        elif re.match(r"(INV|CKINV)", cell):
            inverted = not inverted
            net = pins["A"]
        elif re.match(r"(SDF|DFF[A-Z]*)[HL]", cell):
            edge = "rise" if re.match(r"(SDF|DFF[A-Z]*)H", cell) else "fall"
            if clock_inverted(design, chain, name):
                edge = "fall" if edge == "rise" else "rise"
            flops += 1
            elements.append(edge)
            inverted ^= pin == "QN"
            path.append(name)
            net = pins["SI"] if cell.startswith("SDF") else scan_mux_input(design, chain, name, pins["D"])
        elif re.match(r"D[HL]L", cell):
            level = "high" if cell.startswith("DHL") else "low"
            if clock_inverted(design, chain, name):
                level = "low" if level == "high" else "high"
            elements.append(level)
            path.append(name)
            net = pins["D"]
        elif cell in blocks:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                raise ChainError(f"chain {chain}: reaches {name}.{pin}")
            inner = int(match.group(1))
            block_flops, block_elements, block_inverted = blocks[cell][inner]
            flops += block_flops
            elements += block_elements[::-1]
            inverted ^= block_inverted
            path.append(f"{name}:{inner}")
            net = pins[f"scan_in[{inner}]"]
        else:
            raise ChainError(f"chain {chain}: cut at {name} ({cell}.{pin})")


def scan_mux_input(design, chain, flop, net):
    """The scan side of the AO22 multiplexer in front of a flop without SI."""
    # hold repair may put buffers between the multiplexer and the flop
    net = design.through_buffers(net)
    if net not in design.driver:
        raise ChainError(f"chain {chain}: {flop}.D has no driver")
    name, _ = design.driver[net]
    if not design.cell(name).startswith("AO22"):
        raise ChainError(f"chain {chain}: {flop}.D is not behind an AO22 scan multiplexer")
    pins = design.pins[name]
    for select, data in (("A1", "A2"), ("A2", "A1"), ("B1", "B2"), ("B2", "B1")):
        if design.through_buffers(pins[select]) == "scan_en":
            return pins[data]
    raise ChainError(f"chain {chain}: no input of {name} is selected by scan_en")


class ChainError(Exception):
    pass


def trace_design(design, blocks):
    count = len(bits("scan_out", design.module.ranges))
    chains = []
    for chain in range(count):
        flops, elements, inverted, path, start = trace_chain(design, chain, blocks)
        if start != f"scan_in[{chain}]":
            raise ChainError(f"chain {chain}: scan_out[{chain}] is reached from {start}")
        if flops == 0:
            raise ChainError(f"chain {chain}: no flop between scan_in[{chain}] and scan_out[{chain}]")
        chains.append((flops, elements, inverted, path))
    return chains


def simulation_copy(path, folder):
    """The netlist as the simulators take it.

    An instance that shares its name with a net (the flow names a lockup
    latch's output after the latch) is illegal in Verilog, and both Verilator
    and Icarus stop on it; such instances are renamed in a copy."""
    with open(path) as handle:
        text = handle.read()
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?\\?(\S+?)\s*;", text, flags=re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(3) not in nets:
            return match.group(0)
        renamed += 1
        return f"{match.group(1)}{match.group(2)}{match.group(3)}_cell "

    text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)(\\?)(\S+?)\s+(?=\()", rename, text, flags=re.M)
    if renamed == 0:
        return path
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"{path}: {renamed} instances renamed for simulation, since they share a net's name")
    return copy


def dut_text(module, top):
    """The testbench's instance of the design: clocks on the scan clock, test pins set."""
    fixed = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "aresetn": "1'b1", "trst_n": "1'b1",
             "clk": "scan_clock", "aclk": "scan_clock", "tck": "scan_clock",
             "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = []
    for port, kind in module.ports.items():
        if port in fixed:
            lines.append(f"    .{port}({fixed[port]})")
        elif kind == "input":
            lines.append(f"    .{port}('0)")
        else:
            lines.append(f"    .{port}()")
    return f"  {top} dut (\n" + ",\n".join(lines) + "\n  );\n"


ICG_MODEL = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

"""


def write_models(arguments):
    """Cell models from the kit's Liberty files, with the cells that Yosys leaves out.

    read_liberty gives no model for a cell with a statetable, which covers
    every clock gate, and none for the cells without function."""
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in arguments.liberty)
    generated = arguments.out + ".liberty.v"
    result = subprocess.run(["yosys", "-q", "-p", f"{commands}write_verilog -noattr {generated}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("cell models: yosys failed")
        return 1
    known = set(read_directions([generated]))
    used = set()
    for path in arguments.netlist:
        for module in parse_netlist(path).values():
            used.update(cell for cell, _ in module.instances.values())
    extra = []
    for cell in sorted(used - known):
        if not re.search(r"_ASAP7_75t_(L|R|SL)$", cell):
            continue
        if cell.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=cell))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            extra.append(f"module {cell}();\nendmodule\n\n")
        else:
            print(f"cell models: no model for {cell}")
            return 1
    with open(arguments.out, "w") as output, open(generated) as liberty:
        output.write(liberty.read())
        output.write("".join(extra))
    os.remove(generated)
    print(f"cell models: {len(known)} from Liberty, {len(extra)} written ({arguments.out})")
    return 0


def run(arguments):
    started = time.time()
    for path in [arguments.netlist, arguments.cells, *arguments.macro_model] + \
            ([arguments.part_netlist] if arguments.part_netlist else []):
        if not os.path.isfile(path):
            print(f"SCAN SHIFT FAIL {arguments.top}: missing {path}")
            return 1
    os.makedirs(arguments.out, exist_ok=True)
    model_files = [arguments.cells, *arguments.macro_model]

    # chains of the partition first, then of the design itself
    blocks = {}
    sources = []
    try:
        if arguments.part_netlist:
            part = parse_netlist(arguments.part_netlist)[arguments.part]
            part_design = Design(part, read_directions(model_files))
            part_chains = trace_design(part_design, {})
            blocks[arguments.part] = [(flops, elements, inverted) for flops, elements, inverted, _ in part_chains]
            for chain, (flops, elements, inverted, _) in enumerate(part_chains):
                print(f"{arguments.part} chain {chain}: {flops} flops, {shift_cycles(elements)} cycles, "
                      f"{'inverting' if inverted else 'not inverting'}")
            sources.append(arguments.part_netlist)
        module = parse_netlist(arguments.netlist)[arguments.top]
        design = Design(module, read_directions(model_files + sources))
        chains = trace_design(design, blocks)
    except ChainError as error:
        print(f"{arguments.top} {error}")
        print(f"SCAN SHIFT FAIL {arguments.top}: chains do not trace")
        return 1

    cycles = [shift_cycles(elements) for _, elements, _, _ in chains]
    with open(os.path.join(arguments.out, "chains.txt"), "w") as report:
        report.write("chain flops cycles inverting path\n")
        for chain, (flops, _, inverted, path) in enumerate(chains):
            report.write(f"{chain} {flops} {cycles[chain]} {int(inverted)} {' '.join(reversed(path))}\n")
    with open(os.path.join(arguments.out, "scan_dut.svh"), "w") as header:
        header.write(f"`define SCAN_DESIGN \"{arguments.top}\"\n")
        header.write(f"`define SCAN_CHAINS {len(chains)}\n")
        header.write("`define SCAN_FLOPS '{" + ", ".join(str(flops) for flops, _, _, _ in chains) + "}\n")
        header.write("`define SCAN_LENGTHS '{" + ", ".join(str(length) for length in cycles) + "}\n")
        header.write("`define SCAN_INVERTS '{" + ", ".join(str(int(inverted)) for _, _, inverted, _ in chains) + "}\n")
        header.write("`define SCAN_DUT \\\n" + dut_text(module, arguments.top).replace("\n", " \\\n") + "\n")

    # build and run
    build = os.path.join(arguments.out, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "-j", str(arguments.threads), "--top-module", "scan_shift_tb",
               "--Mdir", build, "-o", "scan_shift", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-TIMESCALEMOD", "-Wno-PINMISSING", "-Wno-MODDUP", "--timescale", "1ns/1ps",
               "-I" + arguments.out, *model_files,
               *[simulation_copy(path, arguments.out) for path in sources + [arguments.netlist]], arguments.bench]
    with open(os.path.join(arguments.out, "build.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            print(f"SCAN SHIFT FAIL {arguments.top}: Verilator build failed, see {log.name}")
            return 1
    built = time.time()
    run = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2",
                          f"+verilator+seed+{arguments.seed}"], capture_output=True, text=True)
    with open(os.path.join(arguments.out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("chain", "SCAN"))]
    for line in lines:
        print(f"{arguments.top} {line}" if line.startswith("chain") else line)
    print(f"{arguments.top}: build {built - started:.0f} s, run {time.time() - built:.0f} s")
    if run.returncode != 0 or f"SCAN SHIFT PASS {arguments.top}" not in run.stdout:
        if not any(line.startswith("SCAN SHIFT FAIL") for line in lines):
            print(f"SCAN SHIFT FAIL {arguments.top}: simulation exited with {run.returncode}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="write the cell models")
    models.add_argument("--out", required=True)
    models.add_argument("--liberty", nargs="+", required=True)
    models.add_argument("--netlist", nargs="+", required=True, help="netlists whose cells need a model")

    shift = commands.add_parser("run", help="trace and flush the chains of one netlist")
    shift.add_argument("--netlist", required=True)
    shift.add_argument("--top", required=True)
    shift.add_argument("--part-netlist", help="netlist of the hardened partition, for a top")
    shift.add_argument("--part", default="pni_part")
    shift.add_argument("--cells", required=True, help="cell models")
    shift.add_argument("--macro-model", nargs="+", default=[])
    shift.add_argument("--bench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift.sv"))
    shift.add_argument("--out", required=True)
    shift.add_argument("--threads", type=int, default=3)
    shift.add_argument("--seed", type=int, default=1)

    arguments = parser.parse_args()
    if arguments.command == "models":
        return write_models(arguments)
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
