#!/usr/bin/env python3
# Changed register cones between two synthesized netlists

import argparse
import gzip
import hashlib
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DLL|DHL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_PINS = {"CLK", "clk"}


def read_lef_pins(files):
    """Pin directions and class of every master in the LEF files."""
    masters = {}
    for name in files:
        master = None
        pin = None
        with open(name) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"pins": {}, "block": False}
                elif master and words[0] == "CLASS" and pin is None:
                    masters[master]["block"] = words[1] == "BLOCK"
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    masters[master]["pins"][pin] = words[1]
                elif master and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return masters


def read_functions(files):
    """Output pin functions of the cells, by name without the threshold
    suffix, as Python expressions on the input pins."""
    functions = {}
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        cell = None
        pin = None
        with opener(name, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


def tokens(text):
    """Split a connection into identifiers, escaped names included."""
    found = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace() or char in "{},":
            position += 1
            continue
        if char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            name = text[position + 1:end]
            position = end
            bit = re.match(r"\s*(\[\d+\])", text[position:])
            if bit:
                name += bit.group(1)
                position += bit.end()
            found.append(name)
            continue
        match = re.match(r"[A-Za-z_][\w$]*(\[\d+\])?|\d+'[bh][0-9a-fA-FxX]+", text[position:])
        if not match:
            raise ValueError(f"cannot read connection text: {text[position:position + 40]!r}")
        found.append(match.group(0))
        position += match.end()
    return found


def read_netlist(name, masters):
    """Instances with their pin nets, and the ports, of a flat netlist."""
    text = open(name).read()
    ports = {"input": [], "output": []}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for port in names.split(","):
            port = port.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports[direction] += [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports[direction].append(port)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, instance, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        if master not in masters:
            raise ValueError(f"{name}: no LEF view of master {master} ({instance})")
        instance = instance.lstrip("\\")
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S)*)\)", body):
            nets = tokens(connection)
            if not nets:
                continue
            if len(nets) == 1 and pin in masters[master]["pins"]:
                pins[pin] = nets[0]
                continue
            for index, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        instances[instance] = (master, pins)
    return instances, ports


# Patterns: uniform, then leaves biased towards 1 and towards 0, so that
# wide AND and OR terms are exercised too
PATTERN_WORDS = [(4096, 0), (2048, 1), (2048, -1), (2048, 2), (2048, -2)]
MASK = (1 << sum(width for width, _ in PATTERN_WORDS)) - 1


def leaf_values(name):
    generator = random.Random(hashlib.sha256(name.encode()).digest())
    value = 0
    shift = 0
    for width, bias in PATTERN_WORDS:
        word = generator.getrandbits(width)
        for _ in range(abs(bias) * 2 - 1 if bias else 0):
            other = generator.getrandbits(width)
            word = word | other if bias > 0 else word & other
        value |= word << shift
        shift += width
    return value


def function(master):
    return re.sub(r"x\d+[a-z]*\d*_ASAP7_75t_\w+$", "", master)


class Netlist:
    def __init__(self, name, masters):
        self.masters = masters
        self.instances, self.ports = read_netlist(name, masters)
        self.driver = {}
        for port in self.ports["input"]:
            self.driver[port] = ("port", port)
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
        self.signatures = {}
        self.simulated = {}

    def direction(self, master, pin):
        return self.masters[master]["pins"].get(pin, "INPUT")

    def sequential(self, master):
        return bool(SEQUENTIAL.match(master)) or self.masters[master]["block"] or master.startswith("fake") \
            or master == "syrk_tile"

    def key(self, instance):
        return instance

    def gate(self, master):
        return master.startswith("ICG")

    def clock_gate(self, net):
        """The clock gate that drives a clock pin through buffers, if any."""
        driver = self.driver.get(net)
        while driver and driver[0] != "port" and BUFFER.match(self.instances[driver[0]][0]):
            driver = self.driver.get(self.instances[driver[0]][1]["A"])
        if driver and driver[0] != "port" and self.gate(self.instances[driver[0]][0]):
            return driver[0]
        return None

    def clock_signature(self, net, functions, leaf_value):
        """The clock behind a clock pin: its port or register through
        buffers and inverters, and for each clock gate on the way the
        values of its enables, because synthesis groups the registers of
        one enable under its gates anew."""
        text = ""
        for _ in range(100):
            driver = self.driver.get(net)
            if driver is None:
                return text + "undriven"
            if driver[0] == "port":
                return text + "port:" + driver[1]
            instance, pin = driver
            master, pins = self.instances[instance]
            if BUFFER.match(master):
                net = pins["A"]
            elif INVERTER.match(master):
                text += "inv:"
                net = pins["A"]
            elif self.gate(master):
                enables = ",".join(
                    hashlib.sha1(str(self.values(pins[name], functions, leaf_value)).encode()).hexdigest()[:16]
                    for name in ("ENA", "SE") if name in pins)
                text += f"gate({enables}):"
                net = pins["CLK"]
            else:
                return text + f"seq:{instance}:{pin}"
        raise RuntimeError(f"clock of net {net} is a loop")

    def values(self, net, functions, leaf_value):
        """Values of a net over the random patterns, from the same leaf
        values in both netlists."""
        if net in self.simulated:
            return self.simulated[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.simulated:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if re.match(r"\d+'b", current):
                self.simulated[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if driver is None:
                self.simulated[current] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                self.simulated[current] = leaf_value("port:" + driver[1])
                stack.pop()
                continue
            instance, pin = driver
            master, pins = self.instances[instance]
            if self.sequential(master):
                self.simulated[current] = leaf_value(f"seq:{self.key(instance)}:{pin}")
                stack.pop()
                continue
            if TIE.match(master):
                self.simulated[current] = MASK if TIE.match(master).group(1) == "HI" else 0
                stack.pop()
                continue
            inputs = {name: other for name, other in pins.items() if self.direction(master, name) != "OUTPUT"}
            waiting = [other for other in inputs.values() if other not in self.simulated]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            cell = re.sub(r"_ASAP7_75t_\w+$", "", master)
            text = functions.get(cell, {}).get(pin)
            if text is None:
                raise ValueError(f"no function for {master}/{pin}")
            scope = {name: self.simulated[other] for name, other in inputs.items()}
            self.simulated[current] = eval(text, {"__builtins__": {}}, scope) & MASK
        return self.simulated[net]

    def endpoints(self):
        """Inputs of sequential cells, macros and blocks, and output ports.
        Clock gates are part of the clock cones."""
        found = {}
        for instance, (master, pins) in self.instances.items():
            if not self.sequential(master) or self.gate(master):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) != "OUTPUT":
                    found[(self.key(instance), pin)] = net
        for port in self.ports["output"]:
            found[("", port)] = port
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Read both netlists
    masters = read_lef_pins(arguments.lef)
    functions = read_functions(arguments.lib)
    leaves = {}

    def leaf_value(name):
        if name not in leaves:
            leaves[name] = leaf_values(name)
        return leaves[name]

    print(f"eco cones: reading {arguments.old}", flush=True)
    old = Netlist(arguments.old, masters)
    print(f"eco cones: reading {arguments.new}", flush=True)
    new = Netlist(arguments.new, masters)
    old_names = {old.key(name): name for name in old.instances}
    new_names = {new.key(name): name for name in new.instances}

    # Compare every endpoint's cone: clocks by their source, data by
    # simulation, because synthesis maps unchanged logic anew
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    changed = []
    for end, net in sorted(new_ends.items()):
        if end not in old_ends:
            changed.append(end)
        elif end[1] in CLOCK_PINS:
            if old.clock_signature(old_ends[end], functions, leaf_value) != \
                    new.clock_signature(net, functions, leaf_value):
                changed.append(end)
        elif old.values(old_ends[end], functions, leaf_value) != new.values(net, functions, leaf_value):
            changed.append(end)
    old_sequential = {name for name, (master, _) in old.instances.items() if old.sequential(master) and not old.gate(master)}
    new_sequential = {name for name, (master, _) in new.instances.items() if new.sequential(master) and not new.gate(master)}
    added = sorted(new_sequential - old_sequential)
    removed = sorted(old_sequential - new_sequential)

    # Count an input as changed where its new cone reads an added register
    # too. The old cone cannot read that register, and the random patterns
    # can miss a difference that needs a rare state of it, as they missed
    # one of u_regs.u_ahb.size_ng[2] behind the new data_index[3].
    added_names = set(added)
    reads_added = {}

    def reads_new_register(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads_added:
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] == "port":
                reads_added[current] = False
                stack.pop()
                continue
            master, pins = new.instances[driver[0]]
            if new.sequential(master):
                reads_added[current] = driver[0] in added_names
                stack.pop()
                continue
            inputs = [other for pin, other in pins.items() if new.direction(master, pin) != "OUTPUT"]
            waiting = [other for other in inputs if other not in reads_added]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            reads_added[current] = any(reads_added[other] for other in inputs)
        return reads_added[net]

    widened = 0
    for end, net in sorted(new_ends.items()):
        if end in old_ends and end not in changed and end[1] not in CLOCK_PINS and reads_new_register(net):
            changed.append(end)
            widened += 1
    changed.sort()
    print(f"eco cones: {widened} unchanged inputs read an added register and are copied too", flush=True)
    print(f"eco cones: {len(new_ends)} endpoints, {len(changed)} changed, "
          f"{len(added)} sequential cells added, {len(removed)} removed", flush=True)

    # Nets of the start that compute a net of the new logic already. The
    # copy stops at them and reads the start's net from its driver, where
    # the layout still has that driver with the same function. Buffers are
    # passed by, because layout repair removes some of them.
    print(f"eco cones: reading {arguments.layout}", flush=True)
    layout_masters = {}
    with open(arguments.layout) as handle:
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", handle.read(), re.M):
            layout_masters[match.group(2).lstrip("\\")] = match.group(1)
    old_by_value = {}
    for net, value in old.simulated.items():
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port" or value in (0, MASK):
            continue
        master = old.instances[driver[0]][0]
        if old.sequential(master) or TIE.match(master) or BUFFER.match(master):
            continue
        if function(layout_masters.get(driver[0], "")) != function(master):
            continue
        if value not in old_by_value or driver < old_by_value[value]:
            old_by_value[value] = driver
    reused = {}

    def reuse(net):
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        master = new.instances[driver[0]][0]
        if new.sequential(master) or TIE.match(master) or reads_new_register(net):
            return False
        value = new.values(net, functions, leaf_value)
        if value in old_by_value:
            reused[net] = old_by_value[value]
            return True
        return False

    # Group the start's registers by their clock, so that a new clock pin
    # can take the leaf of a register that has the same clock
    clock_groups = {}
    for instance, (master, pins) in old.instances.items():
        if "CLK" in pins and not old.gate(master) and not old.masters[master]["block"] and instance not in removed:
            clock_groups.setdefault(old.clock_signature(pins["CLK"], functions, leaf_value), []).append(instance)

    # Name the gate of every start register. A clock pin of the new
    # netlist whose gate has a name of the start takes a leaf of that gate,
    # because the equivalence checker pairs clock gates by name, and
    # synthesis can move a register to another gate of the same enable.
    old_gates = {}
    for instance, (master, pins) in old.instances.items():
        if "CLK" in pins and not old.gate(master) and not old.masters[master]["block"]:
            old_gates[instance] = old.clock_gate(pins["CLK"])
    gate_names = {old.key(name) for name, (master, _) in old.instances.items() if old.gate(master)}

    def same_gate(signature, net):
        gate = new.clock_gate(net)
        if gate is None or new.key(gate) not in gate_names:
            return signature, clock_groups[signature]
        members = [name for name in clock_groups[signature] if old_gates.get(name) == old_names[new.key(gate)]]
        if not members:
            return signature, clock_groups[signature]
        return f"{signature}|{gate}", members

    # List the kept registers whose gate in the new netlist is another gate
    # of the start with the same enable
    regated = []
    for key in sorted(set(old_names) & set(new_names)):
        name = new_names[key]
        master, pins = new.instances[name]
        if "CLK" not in pins or new.gate(master) or new.masters[master]["block"] or not new.sequential(master):
            continue
        gate = new.clock_gate(pins["CLK"])
        if gate is None or new.key(gate) not in gate_names:
            continue
        start_gate = old_gates.get(old_names[key])
        if start_gate == old_names[new.key(gate)]:
            continue
        if (key, "CLK") in changed:
            raise ValueError(f"the clock of {name} changed and its gate moved from {start_gate} to {gate}")
        regated.append((old_names[key], old_names[new.key(gate)], start_gate))
    print(f"eco cones: {len(regated)} kept registers move to another gate of the same enable", flush=True)

    # Collect the new logic behind the changed endpoints, with a copy of
    # each clock gate whose enable no gate of the start computes
    cells = []
    seen = set()
    pending = [new_ends[end] for end in changed if end[1] not in CLOCK_PINS]
    clocks = [new_ends[end] for end in changed if end[1] in CLOCK_PINS]
    for key in added:
        name = new_names[key]
        master, pins = new.instances[name]
        if name not in seen:
            seen.add(name)
            cells.append(name)
        pending += [net for pin, net in pins.items()
                    if new.direction(master, pin) != "OUTPUT" and pin not in CLOCK_PINS]
        clocks += [net for pin, net in pins.items() if pin in CLOCK_PINS]
    while clocks:
        net = clocks.pop()
        if new.clock_signature(net, functions, leaf_value) in clock_groups:
            continue
        driver = new.driver.get(net)
        while driver and driver[0] != "port" and BUFFER.match(new.instances[driver[0]][0]):
            net = new.instances[driver[0]][1]["A"]
            driver = new.driver.get(net)
        if not driver or driver[0] == "port" or not new.gate(new.instances[driver[0]][0]):
            raise ValueError(f"no register of the layout shares the clock of net {net}")
        if driver[0] in seen:
            continue
        seen.add(driver[0])
        cells.append(driver[0])
        pins = new.instances[driver[0]][1]
        pending += [pins[name] for name in ("ENA", "SE") if name in pins]
        clocks.append(pins["CLK"])
    while pending:
        net = pending.pop()
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port" or net in reused or reuse(net):
            continue
        instance = driver[0]
        master, pins = new.instances[instance]
        if new.sequential(master) or instance in seen:
            continue
        seen.add(instance)
        cells.append(instance)
        pending += [other for pin, other in pins.items() if new.direction(master, pin) != "OUTPUT"]

    # Name the new cells and nets, and map the cone's leaves to the layout
    prefix = arguments.prefix
    cell_names = {}
    for index, instance in enumerate(sorted(cells)):
        master = new.instances[instance][0]
        if new.sequential(master) and not new.gate(master):
            cell_names[instance] = instance
        else:
            cell_names[instance] = f"{prefix}cell_{index}"
    net_names = {}

    def net_token(net, pin=None):
        if pin in CLOCK_PINS:
            return clock_token(net)
        driver = new.driver.get(net)
        if net in reused:
            return ["pin", reused[net][0], reused[net][1]]
        if re.match(r"\d+'b", net):
            raise ValueError(f"constant {net} in a changed cone: synthesis should have tied it")
        if driver is None:
            raise ValueError(f"undriven net {net} in a changed cone")
        if driver[0] == "port":
            return ["port", driver[1]]
        instance, driver_pin = driver
        if instance in cell_names:
            if net not in net_names:
                net_names[net] = f"{prefix}net_{len(net_names)}"
            return ["net", net_names[net]]
        key = new.key(instance)
        if key not in old_names:
            raise ValueError(f"leaf {instance}/{driver_pin} is neither new nor in the layout")
        return ["pin", old_names[key], driver_pin]

    # A new clock pin takes the leaf of the nearest start register with the
    # same clock, or the output of a copied gate
    def clock_token(net):
        signature = new.clock_signature(net, functions, leaf_value)
        if signature in clock_groups:
            group, members = same_gate(signature, net)
            return ["clock", group, sorted(members)]
        driver = new.driver.get(net)
        while driver and driver[0] != "port" and BUFFER.match(new.instances[driver[0]][0]):
            net = new.instances[driver[0]][1]["A"]
            driver = new.driver.get(net)
        if driver and driver[0] != "port" and driver[0] in cell_names:
            return net_token(net)
        raise ValueError(f"no register of the layout shares the clock of net {net}")

    # Write the patch for the layout stage
    lines = ["# Generated by scripts/eco_cones.py from", f"# {arguments.old} and {arguments.new}"]
    clock_lists = {}
    cell_lines = []
    for instance in sorted(cells, key=lambda name: cell_names[name]):
        master, pins = new.instances[instance]
        connections = []
        for pin, net in sorted(pins.items()):
            token = net_token(net, pin if new.direction(master, pin) != "OUTPUT" else None)
            if token[0] == "clock":
                clock_lists[token[1]] = token[2]
                token = ["clock", f"clock_{sorted(clock_lists).index(token[1])}"]
            connections.append(f"{{{pin}}} {{{' '.join(token)}}}")
        cell_lines.append(f"  {{{{{cell_names[instance]}}} {master} {{{' '.join(connections)}}}}}")
    end_lines = []
    copied = {new.key(name) for name in cells}
    for instance_key, pin in changed:
        if instance_key and instance_key in copied:
            continue
        if instance_key and instance_key not in old_names:
            continue
        net = new_ends[(instance_key, pin)]
        token = net_token(net, pin)
        if token[0] == "clock":
            raise ValueError(f"the clock of {instance_key}/{pin} changed")
        target = ["port", pin] if not instance_key else ["pin", old_names[instance_key], pin]
        end_lines.append(f"  {{{{{' '.join(target)}}} {{{' '.join(token)}}}}}")
    clock_names = sorted(clock_lists)
    lines.append("set eco_clocks {")
    for index, signature in enumerate(clock_names):
        lines.append(f"  clock_{index} {{{' '.join('{' + name + '}' for name in clock_lists[signature])}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    lines += cell_lines
    lines.append("}")
    lines.append("set eco_endpoints {")
    lines += end_lines
    lines.append("}")
    lines.append("set eco_regated {")
    lines += [f"  {{{{{register}}} {{{gate}}}}}" for register, gate, _ in regated]
    lines.append("}")
    lines.append("set eco_removed {")
    lines += [f"  {{{old_names[key]}}}" for key in removed]
    lines.append("}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Report what changed
    with open(arguments.report, "w") as handle:
        handle.write(f"endpoints {len(new_ends)}\nchanged {len(changed)}\n")
        handle.write(f"sequential_added {len(added)}\nsequential_removed {len(removed)}\n")
        handle.write(f"cells {len(cells)}\nnets {len(net_names)}\nreconnected {len(end_lines)}\n")
        handle.write(f"reused {len(reused)}\nregated {len(regated)}\n")
        for instance_key, pin in changed:
            handle.write(f"changed {instance_key or 'port'} {pin}\n")
        for key in added:
            handle.write(f"added {new_names[key]}\n")
        for key in removed:
            handle.write(f"removed {old_names[key]}\n")
        for register, gate, start_gate in regated:
            handle.write(f"regated {register} {start_gate} {gate}\n")
    print(f"eco cones: {len(cells)} cells to copy, {len(net_names)} nets, {len(reused)} start nets read, "
          f"{len(end_lines)} pins to reconnect", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
