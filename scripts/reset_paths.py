# Raw reset paths of a netlist

import argparse
import fnmatch
import gzip
import itertools
import re
import sys


class NetlistError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Liberty: cell functions and sequential cells

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("cell ("):
                    name = text[6:text.index(")")].strip().strip('"')
                    cell = {"inputs": set(), "outputs": {}, "sequential": False}
                    cells[name] = cell
                    pin = None
                elif cell is None:
                    continue
                elif text.startswith("pin ("):
                    pin = text[5:text.index(")")].strip().strip('"')
                elif text.startswith(("ff (", "latch (", "statetable (")) or text.startswith("clock_gating_integrated_cell"):
                    cell["sequential"] = True
                elif pin is not None and text.startswith("direction"):
                    direction = text.split(":", 1)[1].strip(" ;")
                    if direction == "input":
                        cell["inputs"].add(pin)
                    elif direction == "output":
                        cell["outputs"].setdefault(pin, None)
                    else:
                        cell["sequential"] = True
                elif pin is not None and text.startswith("function") and pin in cell["outputs"]:
                    cell["outputs"][pin] = text.split(":", 1)[1].strip(" ;").strip('"')
    return cells


# Liberty function expressions

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = expression()
            if take() != ("op", ")"):
                raise NetlistError(f"unbalanced function: {text}")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise NetlistError(f"cannot read function: {text}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                node = ("and", node, primary())
            elif kind in ("name", "const") or (kind == "op" and value in "!("):
                node = ("and", node, primary())
            else:
                return node

    def xor_term():
        node = product()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor_term()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise NetlistError(f"trailing text in function: {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def function_inputs(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_inputs(child) for child in tree[1:]))


# Verilog netlist, flat, one module

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_identifier(text, position):
    if text[position] == "\\":
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[position + 1:end], end
    match = re.compile(r"[A-Za-z0-9_$\[\]:'.]+").match(text, position)
    if not match:
        raise NetlistError(f"cannot read a name at: {text[position:position + 40]!r}")
    return match.group(0), match.end()


def split_statements(body):
    statements = []
    start = 0
    position = 0
    while position < len(body):
        character = body[position]
        if character == "\\":
            while position < len(body) and not body[position].isspace():
                position += 1
            continue
        if character == ";":
            statements.append(body[start:position].strip())
            start = position + 1
        position += 1
    if body[start:].strip():
        statements.append(body[start:].strip())
    return statements


def expand_ports(declaration):
    match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", declaration, re.S)
    direction, _, high, low, names = match.groups()
    ports = []
    for name in names.split(","):
        name = name.strip().lstrip("\\").strip()
        if high is None:
            ports.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports.append(f"{name}[{bit}]")
    return direction, ports


def read_connections(text):
    connections = {}
    position = 0
    while True:
        position = text.find(".", position)
        if position < 0:
            return connections
        match = re.compile(r"\.(\w+)\s*\(").match(text, position)
        if not match:
            raise NetlistError(f"cannot read a connection at: {text[position:position + 40]!r}")
        pin = match.group(1)
        position = match.end()
        while text[position].isspace():
            position += 1
        if text[position] == ")":
            position += 1
            continue
        if text[position] == "{":
            nets = []
            position += 1
            while True:
                while text[position].isspace() or text[position] == ",":
                    position += 1
                if text[position] == "}":
                    position += 1
                    break
                net, position = read_identifier(text, position)
                nets.append(net)
            for index, net in enumerate(nets):
                connections[f"{pin}[{len(nets) - 1 - index}]"] = net
        else:
            net, position = read_identifier(text, position)
            connections[pin] = net
        while text[position].isspace():
            position += 1
        if text[position] != ")":
            raise NetlistError(f"cannot read the net of pin {pin}: {text[position - 40:position + 20]!r}")
        position += 1


def read_netlist(path):
    text = strip_comments(open_text(path).read())
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise NetlistError("no module header")
    if text.count("endmodule") != 1:
        raise NetlistError("the netlist must hold exactly one module")
    body = text[header.end():text.index("endmodule")]
    inputs, outputs, instances = set(), set(), {}
    for statement in split_statements(body):
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            direction, ports = expand_ports(statement)
            (inputs if direction == "input" else outputs).update(ports)
        elif keyword == "wire":
            continue
        elif keyword == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise NetlistError(f"cannot read: {statement[:80]}")
            target, source = (name.lstrip("\\") for name in match.groups())
            instances[f"assign {target}"] = ("<assign>", {"A": source, "Y": target})
        else:
            master, position = read_identifier(statement, 0)
            while statement[position].isspace():
                position += 1
            name, position = read_identifier(statement, position)
            rest = statement[position:].strip()
            if not (rest.startswith("(") and rest.endswith(")")):
                raise NetlistError(f"cannot read: {statement[:80]}")
            instances[name] = (master, read_connections(rest[1:-1]))
    return inputs, outputs, instances


# Case analysis and reset propagation

class Design:
    def __init__(self, cells, inputs, outputs, instances):
        self.cells = cells
        self.inputs = inputs
        self.outputs = outputs
        self.instances = instances
        self.functions = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if not self.is_output(master, pin):
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, master, pin):
        if master == "<assign>":
            return pin == "Y"
        cell = self.cells.get(master)
        return cell is not None and pin in cell["outputs"]

    def is_logic(self, master):
        if master == "<assign>":
            return True
        cell = self.cells.get(master)
        return cell is not None and not cell["sequential"] and all(cell["outputs"].values())

    def function(self, master, pin):
        if master == "<assign>":
            return ("var", "A")
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = parse_function(self.cells[master]["outputs"][pin])
        return self.functions[key]

    def propagate_constants(self, held):
        constants = dict(held)
        pending = list(held)
        for name, (master, pins) in self.instances.items():
            if self.is_logic(master) and master != "<assign>":
                for pin in self.cells[master]["outputs"]:
                    if not function_inputs(self.function(master, pin)) and pin in pins:
                        constants[pins[pin]] = evaluate(self.function(master, pin), {})
                        pending.append(pins[pin])
        while pending:
            net = pending.pop()
            for name, _ in self.loads.get(net, []):
                master, pins = self.instances[name]
                if not self.is_logic(master):
                    continue
                for pin, output_net in pins.items():
                    if not self.is_output(master, pin) or output_net in constants:
                        continue
                    tree = self.function(master, pin)
                    free = sorted(function_inputs(tree) - {p for p in pins if pins[p] in constants})
                    base = {p: constants[pins[p]] for p in function_inputs(tree) if pins.get(p) in constants}
                    results = set()
                    for values in itertools.product((0, 1), repeat=len(free)):
                        results.add(evaluate(tree, {**base, **dict(zip(free, values))}))
                        if len(results) > 1:
                            break
                    if len(results) == 1:
                        constants[output_net] = results.pop()
                        pending.append(output_net)
        return constants

    def trace(self, reset, constants):
        """Follow one raw reset through logic; return reached sequential pins, ports and stopping gates."""
        if reset not in self.inputs:
            raise NetlistError(f"{reset} is no input of the netlist")
        carried = {reset: ("literal", 0)}
        pending = [reset]
        reached, ports, stopped = [], [], []
        while pending:
            net = pending.pop()
            if net in self.outputs:
                ports.append(net)
            for name, pin in self.loads.get(net, []):
                master, pins = self.instances[name]
                if not self.is_logic(master):
                    reached.append((name, master, pin))
                    continue
                for output_pin, output_net in pins.items():
                    if not self.is_output(master, output_pin) or output_net in carried:
                        continue
                    effect = self.effect(master, output_pin, pins, carried, constants)
                    if effect is None:
                        if (name, master) not in stopped:
                            stopped.append((name, master))
                        continue
                    carried[output_net] = effect
                    pending.append(output_net)
        return reached, ports, stopped

    def effect(self, master, output_pin, pins, carried, constants):
        tree = self.function(master, output_pin)
        variables = {}
        for pin in function_inputs(tree):
            if pin not in pins:
                raise NetlistError(f"{master} pin {pin} is unconnected")
            net = pins[pin]
            if net in constants:
                variables[pin] = ("const", constants[net])
            elif net in carried and carried[net][0] == "literal":
                variables[pin] = ("reset", carried[net][1])
            elif net in carried:
                variables[pin] = ("carrier", net)
            else:
                variables[pin] = ("free", net)
        free = sorted({value[1] for value in variables.values() if value[0] in ("free", "carrier")})
        carriers = {value[1] for value in variables.values() if value[0] == "carrier"}
        depends = False
        equal = {0: True, 1: True}
        for values in itertools.product((0, 1), repeat=len(free) + 1):
            reset_value = values[0]
            assignment = dict(zip(free, values[1:]))

            def pin_values(reset_value, assignment):
                result = {}
                for pin, (kind, value) in variables.items():
                    if kind == "const":
                        result[pin] = value
                    elif kind == "reset":
                        result[pin] = reset_value ^ value
                    else:
                        result[pin] = assignment[value]
                return result

            output = evaluate(tree, pin_values(reset_value, assignment))
            if output != evaluate(tree, pin_values(1 - reset_value, assignment)):
                depends = True
            for net in carriers:
                flipped = dict(assignment, **{net: 1 - assignment[net]})
                if output != evaluate(tree, pin_values(reset_value, flipped)):
                    depends = True
            for polarity in (0, 1):
                if output != reset_value ^ polarity:
                    equal[polarity] = False
        if not depends:
            return None
        if not carriers:
            for polarity in (0, 1):
                if equal[polarity]:
                    return ("literal", polarity)
        return ("carrier", None)


def main():
    parser = argparse.ArgumentParser(description="Check that each raw reset reaches only the asynchronous clears of its synchronizer stages.")
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--libs", required=True, help="Liberty files of the cells, separated by blanks")
    parser.add_argument("--reset", action="append", required=True, help="raw reset input")
    parser.add_argument("--hold", action="append", default=[], help="input held by case analysis, NAME=0 or NAME=1")
    parser.add_argument("--stage", default="u_clkrst.*.stage*", help="instance names of synchronizer stages")
    parser.add_argument("--clear-pins", default="RESETN SETN", help="asynchronous clear and set pins")
    args = parser.parse_args()

    print(f"reset paths: reading {args.netlist}")
    try:
        cells = read_liberty(args.libs.split())
        inputs, outputs, instances = read_netlist(args.netlist)
        design = Design(cells, inputs, outputs, instances)
        held = {}
        for item in args.hold:
            name, _, value = item.partition("=")
            if name not in inputs or value not in ("0", "1"):
                raise NetlistError(f"cannot hold {item}")
            held[name] = int(value)
        print(f"reset paths: {len(instances)} instances, holding {' '.join(args.hold) or 'nothing'}")
        constants = design.propagate_constants(held)
        clear_pins = set(args.clear_pins.split())
        failures = 0
        for reset in args.reset:
            reached, ports, stopped = design.trace(reset, constants)
            stages = [item for item in reached if fnmatch.fnmatchcase(item[0], args.stage) and item[2] in clear_pins]
            others = [item for item in reached if item not in stages]
            for name, master in stopped:
                print(f"note  {reset} stops at {name} ({master}), whose output does not follow it with the held inputs")
            if not stages:
                print(f"FAIL  {reset} reaches no synchronizer stage")
                failures += 1
            if others or ports:
                shown = [f"{name}/{pin}" for name, _, pin in sorted(others)[:5]] + sorted(ports)[:5]
                print(f"FAIL  {reset} reaches {len(others)} other register or macro pins and {len(ports)} outputs: {', '.join(shown)}")
                failures += 1
            if stages and not others and not ports:
                print(f"pass  {reset} reaches only the clears of {len(stages)} synchronizer stages")
    except (NetlistError, OSError, KeyError, IndexError) as error:
        print(f"FAIL  reset paths: {error}")
        return 1
    print(f"reset paths: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
