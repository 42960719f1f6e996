#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import json
import os
import pathlib
import random
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCAN_MODELS = ROOT / "sim" / "scan" / "scan_cells.v"
CHAIN_LIMIT = 600
PERIOD_NS = 10
SETTLE_NS = 1
FALL_NS = 5
SAMPLE_NS = 8

SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_")
LATCH = re.compile(r"^D([HL])Lx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")


class CheckError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_$][\w$]*)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, constant, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif constant is not None:
            yield ("const", constant)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.modules = {}
        stream = list(tokens(self.path.read_text()))
        position = 0
        while position < len(stream):
            if stream[position] == ("name", "module"):
                position = self._module(stream, position + 1)
            else:
                position += 1

    def _module(self, stream, position):
        name = stream[position][1]
        module = {"ports": {}, "order": [], "instances": [], "assigns": []}
        self.modules[name] = module
        while stream[position] != ("symbol", ";"):
            position += 1
        position += 1
        statement = []
        while position < len(stream):
            token = stream[position]
            position += 1
            if token == ("name", "endmodule"):
                break
            if token == ("symbol", ";"):
                self._statement(module, statement)
                statement = []
            else:
                statement.append(token)
        return position

    def _statement(self, module, statement):
        if not statement:
            return
        keyword = statement[0][1]
        if keyword in ("input", "output", "inout"):
            width = (0, 0)
            rest = statement[1:]
            if rest and rest[0] == ("symbol", "["):
                width = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, value in rest:
                if kind == "name":
                    module["ports"][value] = (keyword, width)
                    module["order"].append(value)
        elif keyword == "wire":
            return
        elif keyword == "assign":
            target, source = self._bits(statement[1:statement.index(("symbol", "="))]), \
                self._bits(statement[statement.index(("symbol", "=")) + 1:])
            module["assigns"].append((target, source))
        else:
            cell = keyword
            name = statement[1][1]
            pins = {}
            position = 3
            while position < len(statement) - 1:
                if statement[position] == ("symbol", "."):
                    pin = statement[position + 1][1]
                    depth = 0
                    start = position + 3
                    end = start
                    while True:
                        if statement[end] == ("symbol", "("):
                            depth += 1
                        elif statement[end] == ("symbol", ")"):
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = self._bits(statement[start:end])
                    position = end + 1
                else:
                    position += 1
            module["instances"].append([cell, name, pins])

    @staticmethod
    def _bits(expression):
        # Read a net, a bit select, a constant or a concatenation, MSB first
        bits = []
        position = 0
        while position < len(expression):
            kind, value = expression[position]
            if kind == "name":
                if position + 1 < len(expression) and expression[position + 1] == ("symbol", "["):
                    bits.append(f"{value}[{expression[position + 2][1]}]")
                    position += 4
                    continue
                bits.append(value)
            elif kind == "const":
                bits.append(value)
            position += 1
        return bits


def port_bits(name, width):
    high, low = width
    if (high, low) == (0, 0):
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def expand_bus(module, bits):
    # A whole bus named once stands for all its bits
    result = []
    for bit in bits:
        if bit in module["ports"] and module["ports"][bit][1] != (0, 0):
            result.extend(port_bits(bit, module["ports"][bit][1]))
        else:
            result.append(bit)
    return result


# Cell models from the Liberty files

def liberty_text(path):
    path = pathlib.Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise CheckError("unbalanced braces in a Liberty file")


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[match.end() - 1:block_end(text, match.end() - 1)]
            pins = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1)]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) in ("input", "output"):
                    pins.append((pin.group(1), direction.group(1), function.group(1) if function else None))
            cells[match.group(1)] = pins
    return cells


def verilog_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        return "1'b" + expression.strip()
    return expression


def cell_model(name, pins):
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function in pins if direction == "output"]
    header = f"module {name} ({', '.join(inputs + [pin for pin, _ in outputs])});\n"
    lines = [header]
    lines += [f"  input {pin};\n" for pin in inputs]
    lines += [f"  output {pin};\n" for pin, _ in outputs]
    flop = SCAN_FLOP.match(name) or re.match(r"^DFF([HL])Q(N?)x\d+_ASAP7_75t_", name)
    if name.startswith("DFFASRHQN"):
        lines.append("  scan_model_reset_flop model (.CLK(CLK), .D(D), .RESETN(RESETN), .SETN(SETN), .QN(QN));\n")
    elif flop:
        falling = int(flop.group(1) == "L")
        scan = "SE" in inputs
        select = ".SE(SE), .SI(SI)" if scan else ".SE(1'b0), .SI(1'b0)"
        if "QN" in [pin for pin, _ in outputs]:
            lines.append(f"  scan_model_flop #({falling}) model (.CLK(CLK), .D(D), {select}, .QN(QN));\n")
        else:
            lines.append("  wire QN;\n")
            lines.append(f"  scan_model_flop #({falling}) model (.CLK(CLK), .D(D), {select}, .QN(QN));\n")
            lines.append("  assign Q = ~QN;\n")
    elif LATCH.match(name):
        open_high = int(LATCH.match(name).group(1) == "H")
        lines.append(f"  scan_model_latch #({open_high}) model (.CLK(CLK), .D(D), .Q(Q));\n")
    elif CLOCK_GATE.match(name):
        lines.append("  scan_model_clock_gate model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n")
    else:
        for pin, function in outputs:
            if function is None:
                raise CheckError(f"cell {name} has no function for output {pin}")
            lines.append(f"  assign {pin} = {verilog_function(function)};\n")
    lines.append("endmodule\n\n")
    return "".join(lines)


def write_cell_models(cells, used, path):
    missing = sorted(cell for cell in used if cell not in cells and not PHYSICAL.match(cell))
    if missing:
        raise CheckError(f"no Liberty cell for {', '.join(missing[:10])}")
    with open(path, "w") as handle:
        handle.write("// Written by scripts/scan_shift.py from the Liberty files\n\n`timescale 1ns/1ps\n\n")
        for name in sorted(used):
            handle.write(cell_model(name, cells.get(name, [])))


# Chain tracing

class Design:
    def __init__(self, netlist, top, directions, blocks, functions=None):
        self.module = netlist.modules[top]
        self.directions = directions
        self.blocks = blocks
        self.functions = functions or {}
        self.alias = {}
        for target, source in self.module["assigns"]:
            for left, right in zip(target, source):
                self.alias[left] = right
        self.loads = {}
        self.driver = {}
        for instance in self.module["instances"]:
            cell, name, pins = instance
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    net = self.net(bit)
                    if self.is_output(cell, pin):
                        self.driver[net] = (instance, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, index))
        self.outputs = {}
        for port, (direction, width) in self.module["ports"].items():
            if direction == "output":
                for bit in port_bits(port, width):
                    self.outputs.setdefault(self.net(bit), []).append(bit)
        self.held = self.test_mode_levels()

    def test_mode_levels(self):
        # Find the level of every net that test_mode drives through buffers
        # and inverters while it is held at 1 in shift
        if "test_mode" not in self.module["ports"]:
            return {}
        levels = {}
        pending = [(self.net("test_mode"), 1)]
        while pending:
            net, level = pending.pop()
            if net in levels:
                continue
            levels[net] = level
            for (cell, _, pins), pin, _ in self.loads.get(net, []):
                if BUFFER.match(cell) and pin == "A":
                    pending.append((self.net(pins["Y"][0]), level))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.net(pins["Y"][0]), 1 - level))
        return levels

    def reaches_scan_port(self, net):
        # Tell whether a net drives a scan output through buffers and inverters
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if any(port.startswith("scan_out[") for port in self.outputs.get(current, [])):
                return True
            for (cell, _, pins), pin, _ in self.loads.get(current, []):
                if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    pending.append(self.net(pins["Y"][0]))
        return False

    def output_gate(self, cell, pins, data_pin):
        # Pass scan data through a gate before a scan output whose other
        # inputs test_mode holds. Return the output net and whether the gate
        # inverts, or None where the gate does not pass the data pin.
        outputs = [pin for pin in pins if self.is_output(cell, pin)]
        if len(outputs) != 1 or outputs[0] not in self.functions.get(cell, {}):
            return None
        levels = {}
        for pin, bits in pins.items():
            if pin in outputs or pin == data_pin:
                continue
            net = self.net(bits[0])
            if net in self.held:
                levels[pin] = self.held[net]
            elif net in ("1'b0", "1'b1"):
                levels[pin] = int(net[-1])
            else:
                return None
        function = verilog_function(self.functions[cell][outputs[0]])
        if set(re.findall(r"[A-Za-z_]\w*", function)) - set(levels) - {data_pin}:
            return None
        results = []
        for data in (0, 1):
            values = dict(levels, **{data_pin: data})
            try:
                results.append(eval(function, {"__builtins__": {}}, values) & 1)
            except SyntaxError as error:
                raise CheckError(f"cannot read the function of {cell} ({error})")
        if results[0] == results[1]:
            return None
        output_net = self.net(pins[outputs[0]][0])
        if not self.reaches_scan_port(output_net):
            return None
        return output_net, results[0]

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    def is_output(self, cell, pin):
        return self.directions.get(cell, {}).get(pin) == "output"

    def scan_loads(self, net):
        # Follow buffers and inverters to the next scan input or scan port
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.outputs.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for instance, pin, index in self.loads.get(current, []):
                cell, name, pins = instance
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", instance, inverted))
                elif pin == "scan_in" and cell in self.blocks:
                    found.append(("block", (instance, pin, index), inverted))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((self.net(pins["Y"][0]), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.net(pins["Y"][0]), 1 - inverted))
                elif not self.is_output(cell, pin) and cell not in self.blocks:
                    gate = self.output_gate(cell, pins, pin)
                    if gate:
                        pending.append((gate[0], inverted ^ gate[1]))
        return found

    def enable_tree(self, port):
        # Collect the SE pins that a port reaches through buffers and
        # inverter pairs, with the port's own polarity
        reached = set()
        buffers = 0
        fanout = 0
        depth = 0
        level = [(self.net(port), 0)]
        while level:
            following = []
            for net, inverted in level:
                loads = self.loads.get(net, [])
                fanout = max(fanout, len(loads))
                for (cell, name, pins), pin, _ in loads:
                    if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                        buffers += 1
                        following.append((self.net(pins["Y"][0]), inverted ^ bool(INVERTER.match(cell))))
                    elif pin == "SE" and not inverted:
                        reached.add((name, pin))
            level = following
            depth += 1
        return reached, buffers, fanout, depth

    def clock_edge(self, instance):
        # Find whether a flop takes the rising edge of the tester clock
        cell, name, pins = instance
        falling = SCAN_FLOP.match(cell).group(1) == "L"
        net = self.net(pins["CLK"][0])
        for _ in range(200):
            if net not in self.driver:
                return "fall" if falling else "rise"
            (driver_cell, _, driver_pins), _, _ = self.driver[net]
            if CLOCK_GATE.match(driver_cell):
                net = self.net(driver_pins["CLK"][0])
            elif BUFFER.match(driver_cell):
                net = self.net(driver_pins["A"][0])
            elif INVERTER.match(driver_cell):
                net = self.net(driver_pins["A"][0])
                falling = not falling
            else:
                return "fall" if falling else "rise"
        raise CheckError(f"clock of {name} loops")

    def trace(self, bit):
        # Walk one chain from scan_in[bit] to its scan output
        net = self.net(f"scan_in[{bit}]")
        chain = {"bit": bit, "flops": [], "edges": [], "latches": 0, "inversions": 0, "end": None}
        inverted = 0
        for _ in range(10 * CHAIN_LIMIT):
            found = self.scan_loads(net)
            where = chain["flops"][-1][1] if chain["flops"] else f"scan_in[{bit}]"
            if not found:
                raise CheckError(f"chain {bit}: broken after {where}, nothing takes its scan data")
            if len(found) > 1:
                names = [item[1] if item[0] == "port" else item[1][1] for item in found[:4]]
                raise CheckError(f"chain {bit}: forks after {where} into {', '.join(map(str, names))}")
            kind, item, flipped = found[0]
            inverted ^= flipped
            if kind == "port":
                chain["end"] = item
                break
            if kind == "block":
                (cell, name, _), pin, index = item
                chain["end"] = ("block", name, pin, index)
                break
            cell, name, pins = item
            if kind == "latch":
                chain["latches"] += 1
                net = self.net(pins["Q"][0])
                continue
            if any(flop is item for flop in chain["flops"]):
                raise CheckError(f"chain {bit}: loops back to {name}")
            chain["flops"].append(item)
            chain["edges"].append(self.clock_edge(item))
            inverted ^= 1
            net = self.net(pins["QN"][0])
        else:
            raise CheckError(f"chain {bit}: no scan output within {10 * CHAIN_LIMIT} cells")
        chain["inversions"] = inverted
        return chain


def shift_delay(edges):
    # Count the tester cycles from a scan_in change to its sample at scan_out
    time_ns = SETTLE_NS
    for edge in edges:
        offset = 0 if edge == "rise" else FALL_NS
        cycle = (time_ns - offset) // PERIOD_NS + 1
        time_ns = cycle * PERIOD_NS + offset
    return max(0, -(-(time_ns - SAMPLE_NS) // PERIOD_NS))


# Stimulus

def chain_stream(bit, length, cycles):
    # Alternate bits, a walking one, then bit number and length each
    # followed by its complement, then a seeded random tail
    stream = [0, 1, 0, 1, 0, 1, 0, 1]
    for gap in range(1, 6):
        stream += [1] + [0] * gap
    for value, width in ((bit, 8), (length, 16)):
        for index in range(width - 1, -1, -1):
            level = (value >> index) & 1
            stream += [level, 1 - level]
    generator = random.Random(7919 * (bit + 1) + length)
    while len(stream) < cycles:
        stream.append(generator.randint(0, 1))
    return stream[:cycles]


# Testbench

def testbench(top, module, scan_width, cycles, clocks, held_high):
    lines = ["// Written by scripts/scan_shift.py\n", "`timescale 1ns/1ps\n\n", "module scan_tb;\n"]
    lines.append(f"  reg [{scan_width - 1}:0] stimulus [0:{cycles - 1}];\n")
    lines.append("  reg clock;\n")
    connections = []
    for port in module["order"]:
        direction, width = module["ports"][port]
        high, low = width
        bus = f"[{high}:{low}] " if width != (0, 0) else ""
        if port == "scan_in":
            lines.append(f"  reg {bus}scan_in;\n")
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            lines.append(f"  wire {bus}scan_out;\n")
            connections.append(".scan_out(scan_out)")
        elif direction == "input" and port in clocks:
            connections.append(f".{port}(clock)")
        elif direction == "input":
            level = "1'b1" if port in held_high else "1'b0"
            connections.append(f".{port}({level})")
        else:
            lines.append(f"  wire {bus}unused_{port};\n")
            connections.append(f".{port}(unused_{port})")
    lines.append(f"  {top} dut (\n    " + ",\n    ".join(connections) + "\n  );\n\n")
    lines.append("  integer cycle;\n  integer file;\n\n")
    lines.append("  initial begin\n")
    lines.append('    $readmemb("stimulus.txt", stimulus);\n')
    lines.append('    file = $fopen("response.txt", "w");\n')
    lines.append("    clock = 1'b1;\n")
    lines.append("    scan_in = 0;\n")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin\n")
    lines.append(f"      #{SETTLE_NS} scan_in = stimulus[cycle];\n")
    lines.append(f"      #{FALL_NS - SETTLE_NS} clock = 1'b0;\n")
    lines.append(f"      #{SAMPLE_NS - FALL_NS} $fdisplay(file, \"%b\", scan_out);\n")
    lines.append(f"      #{PERIOD_NS - SAMPLE_NS} clock = 1'b1;\n")
    lines.append("    end\n")
    lines.append("    $fclose(file);\n")
    lines.append(f'    $display("scan shift: {cycles} cycles done");\n')
    lines.append("    $finish;\n")
    lines.append("  end\n\nendmodule\n")
    return "".join(lines)


def block_stub(name, module):
    # Pass each scan input straight to its scan output
    lines = [f"module {name} ({', '.join(module['order'])});\n"]
    for port in module["order"]:
        direction, width = module["ports"][port]
        high, low = width
        bus = f"[{high}:{low}] " if width != (0, 0) else ""
        lines.append(f"  {direction} {bus}{port};\n")
    for port in module["order"]:
        direction, _ = module["ports"][port]
        if direction != "output":
            continue
        if port == "scan_out":
            lines.append("  assign scan_out = scan_in;\n")
        else:
            lines.append(f"  assign {port} = 1'b0;\n")
    lines.append("endmodule\n")
    return "".join(lines)


# Simulation

def run_simulation(work, top_files, simulator, timeout):
    files = [str(path.resolve()) for path in top_files]
    log = work / "simulation.log"
    if simulator:
        command = shlex.split(simulator) + ["scan_tb", str(work.resolve())] + files
        if pathlib.Path(command[0]).exists():
            command[0] = str(pathlib.Path(command[0]).resolve())
    else:
        objects = work / "obj"
        build = ["verilator", "--binary", "--timing", "-j", "4", "-O1", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_tb", "-Mdir", str(objects.resolve())] + files
        command = ["sh", "-c", " ".join(shlex.quote(part) for part in build) + f" && cd {shlex.quote(str(work.resolve()))} && obj/Vscan_tb"]
    print(f"scan shift: simulating in {work}", flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=work)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran over {timeout} s (see {log})")
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-15:]
        raise CheckError("the simulation failed:\n  " + "\n  ".join(tail))
    response = work / "response.txt"
    if not response.exists():
        raise CheckError(f"the simulation wrote no response (see {log})")
    return [line.strip() for line in response.read_text().splitlines() if line.strip()]


def compare(chains, streams, response, scan_width):
    failures = []
    for chain in chains:
        bit = chain["bit"]
        column = scan_width - 1 - bit
        seen = [line[column] if column < len(line) else "x" for line in response]
        stream = streams[bit]
        delay = chain["delay"]
        expected = [str(level ^ chain["inversions"]) for level in stream]
        wrong = [cycle for cycle in range(delay, len(seen)) if seen[cycle] != expected[cycle - delay]]
        if not wrong:
            continue
        found = None
        for other in range(0, len(seen) - 40):
            for flip in (0, 1):
                if all(seen[cycle] == str(stream[cycle - other] ^ flip) for cycle in range(other, len(seen))):
                    found = (other, flip)
                    break
            if found:
                break
        if found:
            hint = f"it follows scan_in[{bit}] after {found[0]} cycles{' inverted' if found[1] else ''}"
        else:
            hint = f"no delay of scan_in[{bit}] matches it"
        failures.append(f"chain {bit}: scan_out[{bit}] wrong in {len(wrong)} of {len(seen) - delay} cycles "
                        f"from cycle {wrong[0]}, expected a delay of {delay}; {hint}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("level", help="syrk_tile or syrk_top")
    parser.add_argument("--netlist", help="netlist to simulate (default build/LEVEL/place.v)")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST of a hardened block, simulated as a scan pass-through")
    parser.add_argument("--libs", default=os.environ.get("SLOW_LIBS", ""), help="Liberty files of the cells")
    parser.add_argument("--macro-models", default="sim/macros", help="folder of the SRAM models")
    parser.add_argument("--design", help="design description with the clocks and resets (default designs/LEVEL.json)")
    parser.add_argument("--work", help="work folder (default build/scan/LEVEL)")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR", ""),
                        help="command that builds and runs TOP in WORK from FILES; Verilator if empty")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    started = time.time()
    netlist_path = pathlib.Path(args.netlist or f"build/{args.level}/place.v")
    work = pathlib.Path(args.work or f"build/scan/{args.level}")
    work.mkdir(parents=True, exist_ok=True)
    design_json = json.loads(pathlib.Path(args.design or ROOT / "designs" / f"{args.level}.json").read_text())

    try:
        if not netlist_path.exists():
            raise CheckError(f"no netlist at {netlist_path}")
        print(f"scan shift: reading {netlist_path}", flush=True)
        netlist = Netlist(netlist_path)
        if args.level not in netlist.modules:
            raise CheckError(f"{netlist_path} has no module {args.level}")
        module = netlist.modules[args.level]

        # Read the hardened blocks' ports
        blocks = {}
        block_modules = {}
        for item in args.block:
            name, path = item.split("=", 1)
            if not pathlib.Path(path).exists():
                raise CheckError(f"no netlist for block {name} at {path}")
            block_netlist = Netlist(path)
            block_modules[name] = block_netlist.modules[name]
            blocks[name] = {}
            for port, (direction, width) in block_modules[name]["ports"].items():
                blocks[name][port] = direction

        # Read the cells' pins
        libraries = args.libs.split()
        if not libraries:
            raise CheckError("no Liberty files given (set SLOW_LIBS or --libs)")
        print(f"scan shift: reading {len(libraries)} Liberty files", flush=True)
        cells = liberty_cells(libraries)
        directions = {name: {pin: direction for pin, direction, _ in pins} for name, pins in cells.items()}
        directions.update(blocks)

        functions = {name: {pin: function for pin, direction, function in pins if direction == "output" and function}
                     for name, pins in cells.items()}
        design = Design(netlist, args.level, directions, set(blocks), functions)
        scan_width = len(port_bits("scan_in", module["ports"]["scan_in"][1]))
        if len(port_bits("scan_out", module["ports"]["scan_out"][1])) != scan_width:
            raise CheckError("scan_in and scan_out differ in width")

        # Trace every chain
        chains = []
        problems = []
        for bit in range(scan_width):
            try:
                chain = design.trace(bit)
            except CheckError as error:
                problems.append(str(error))
                continue
            end = chain["end"]
            if isinstance(end, tuple):
                _, instance_name, pin, index = end
                chain["delay"] = 0
                chain["block"] = (instance_name, pin, index)
            elif end != f"scan_out[{bit}]":
                problems.append(f"chain {bit}: ends on {end}, not scan_out[{bit}]")
                continue
            else:
                chain["delay"] = shift_delay(chain["edges"])
            chains.append(chain)

        # Check where the block chains come out. The blocks' chains take the
        # scan bits after the level's own.
        own = [chain for chain in chains if "block" not in chain]
        block_bits = sum(len(instance[2].get("scan_in", [])) for instance in module["instances"]
                         if instance[0] in block_modules)
        own_bits = scan_width - block_bits
        for chain in chains:
            if "block" not in chain:
                continue
            instance_name, pin, index = chain["block"]
            instance = next(item for item in module["instances"] if item[1] == instance_name)
            width = len(instance[2]["scan_out"])
            out_bit = instance[2]["scan_out"][index]
            outputs = design.outputs.get(design.net(out_bit), [])
            reached = list(outputs)
            if not reached:
                for kind, item, flipped in design.scan_loads(design.net(out_bit)):
                    if kind == "port":
                        reached.append(item)
                        chain["inversions"] ^= flipped
            position = width - 1 - index
            print(f"chain {chain['bit']}: passes through {instance_name} {pin}[{position}] to {', '.join(reached) or 'nothing'}")

            # Bit own + width * T + c is chain c of block instance T
            number = re.search(r"(\d+)$", instance_name)
            expected = own_bits + width * int(number.group(1)) + position if number else chain["bit"]
            if expected != chain["bit"]:
                problems.append(f"chain {chain['bit']}: reaches {instance_name} {pin}[{position}], "
                                f"which belongs to scan_in[{expected}]")
            if reached != [f"scan_out[{chain['bit']}]"]:
                problems.append(f"chain {chain['bit']}: {instance_name} scan_out[{position}] reaches "
                                f"{', '.join(reached) or 'no port'}, not scan_out[{chain['bit']}]")

        # Check that scan_en reaches every scan flop and clock gate
        enables = [(instance, "SE") for instance in module["instances"]
                   if SCAN_FLOP.match(instance[0]) or CLOCK_GATE.match(instance[0])]
        reached, buffers, fanout, depth = design.enable_tree("scan_en")
        missed = [instance[1] for instance, pin in enables if (instance[1], pin) not in reached]
        print(f"scan_en: {len(reached)} enable pins through {buffers} buffers and inverters, "
              f"fanout at most {fanout}, {depth} levels")
        if missed:
            problems.append(f"scan_en misses the SE pin of {len(missed)} cells, such as {', '.join(missed[:3])}")

        # Check lengths against the limit and the flop count
        scan_flops = sum(1 for cell, _, _ in module["instances"] if SCAN_FLOP.match(cell))
        lengths = [len(chain["flops"]) for chain in own]
        for chain in own:
            flops = len(chain["flops"])
            edges = "".join("r" if edge == "rise" else "f" for edge in chain["edges"])
            falling = edges.count("f")
            print(f"chain {chain['bit']}: {flops} flops, {chain['latches']} lockup latches, "
                  f"{falling} on the falling edge, {'inverts' if chain['inversions'] else 'keeps polarity'}, "
                  f"delay {chain['delay']} cycles")
            if flops > CHAIN_LIMIT:
                problems.append(f"chain {chain['bit']}: {flops} flops, over the limit of {CHAIN_LIMIT}")
        if sum(lengths) != scan_flops:
            problems.append(f"chains hold {sum(lengths)} flops, but the netlist has {scan_flops} scan flops")
        if lengths:
            print(f"scan shift: {len(own)} chains of {min(lengths)} to {max(lengths)} flops, "
                  f"{sum(lengths)} of {scan_flops} scan flops")
        if problems:
            for problem in problems:
                print("FAIL " + problem)
            print(f"scan shift: {len(problems)} problems in the chain structure")
            return 1

        # Write cell models, block stubs and the testbench
        used = {cell for cell, _, _ in module["instances"]}
        macro_files = []
        for cell in sorted(used):
            model = ROOT / args.macro_models / f"{cell}.v"
            if model.exists():
                macro_files.append(model)
        library_cells = used - {path.stem for path in macro_files} - set(block_modules)
        print(f"scan shift: writing models of {len(library_cells)} cells", flush=True)
        write_cell_models(cells, library_cells, work / "cells.v")
        stubs = work / "blocks.v"
        stubs.write_text("".join(block_stub(name, block) for name, block in block_modules.items()))

        cycles = max(chain["delay"] for chain in chains) + 80
        streams = {chain["bit"]: chain_stream(chain["bit"], len(chain["flops"]), cycles) for chain in chains}
        with open(work / "stimulus.txt", "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(streams[bit][cycle]) if bit in streams else "0"
                                     for bit in range(scan_width - 1, -1, -1)) + "\n")
        clocks = [clock["port"] for clock in design_json.get("clocks", [])]
        resets = [item["port"] for item in [design_json.get("reset", {})] + design_json.get("more_resets", []) if item]
        held_high = set(resets) | {"test_mode", "scan_en"}
        (work / "scan_tb.v").write_text(testbench(args.level, module, scan_width, cycles, clocks, held_high))
        top_files = [SCAN_MODELS, work / "cells.v", stubs] + macro_files + [netlist_path, work / "scan_tb.v"]
        response_path = work / "response.txt"
        if response_path.exists():
            response_path.unlink()

        # Shift and compare
        simulated = time.time()
        response = run_simulation(work, top_files, args.simulator, args.timeout)
        if len(response) != cycles:
            raise CheckError(f"the simulation sampled {len(response)} of {cycles} cycles")
        failures = compare(chains, streams, response, scan_width)
        print(f"scan shift: {len(chains)} chains over {cycles} cycles, simulation {time.time() - simulated:.0f} s, "
              f"total {time.time() - started:.0f} s")
        for failure in failures:
            print("FAIL " + failure)
        if failures:
            print(f"scan shift: {len(failures)} of {len(chains)} chains failed")
            return 1
        print(f"scan shift: all {len(chains)} chains passed")
        return 0
    except CheckError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
