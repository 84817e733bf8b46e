#!/usr/bin/env python3
"""Functional ECO planner"""

import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

# Random patterns per net; two nets with equal values on all of them are taken as the same function,
# and the sign-off equivalence check proves the result afterwards.
PATTERN_BITS = 2048
MASK = (1 << PATTERN_BITS) - 1
SEED = 20261226

# A net is reused only if it and its complement each hold on this many patterns, since a net that
# rarely changes (an address decode) can match another by chance.
MIN_ACTIVITY = 16

# Scan flop that the flow puts in place of each synthesized flop (flow/scan_swap.tcl)
SCAN_FLOP = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L"}


class Pins(dict):
    """Pin directions; a bit of a bus pin takes the bus's direction."""

    def get(self, pin, default=None):
        if pin in self:
            return self[pin]
        return super().get(re.sub(r"\[\d+\]$", "", pin), default)


class Cell:
    def __init__(self, name, pins, sequential):
        self.name = name
        self.pins = Pins(pins)      # pin -> direction
        self.functions = {}         # output pin -> Python expression on input pins
        self.sequential = sequential


def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(", body))
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                end = body.find("pin (", pin.end())
                block = body[pin.end():end if end != -1 else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", block)
                if function and pins[pin.group(1)] == "output":
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():])
                pins[bus.group(1)] = direction.group(1) if direction else "input"
            cell = Cell(name, pins, sequential or not functions)
            for pin, function in functions.items():
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                cell.functions[pin] = compile(expression, name, "eval")
            cells[name] = cell
    return cells


# Verilog netlists as Yosys and OpenROAD write them
TOKEN = re.compile(r"\\\S+|\w+|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|[^\s\w]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []             # names, in order
        self.directions = {}        # port -> input or output
        self.widths = {}            # net -> (msb, lsb)
        self.instances = []         # (type, name, {pin: [bits]})
        self.assigns = []           # (left, right) expressions


def parse_netlist(path):
    words = tokens(Path(path).read_text())
    modules = {}
    index = 0

    def expect(token):
        nonlocal index
        if words[index] != token:
            raise ValueError(f"{path}: expected {token!r}, found {words[index]!r} near token {index}")
        index += 1

    while index < len(words):
        if words[index] != "module":
            index += 1
            continue
        index += 1
        module = Module(words[index])
        index += 1
        expect("(")
        while words[index] != ")":
            if words[index] != ",":
                module.ports.append(words[index])
            index += 1
        index += 1
        expect(";")
        while words[index] != "endmodule":
            word = words[index]
            if word in ("input", "output", "wire", "inout"):
                index += 1
                msb = lsb = None
                if words[index] == "[":
                    msb, lsb = int(words[index + 1]), int(words[index + 3])
                    index += 5
                while words[index] != ";":
                    if words[index] != ",":
                        module.widths[words[index]] = (msb, lsb)
                        if word != "wire":
                            module.directions[words[index]] = word
                    index += 1
                index += 1
            elif word == "assign":
                end = words.index(";", index)
                equal = words.index("=", index)
                module.assigns.append((words[index + 1:equal], words[equal + 1:end]))
                index = end + 1
            else:
                cell_type = word
                name = words[index + 1]
                index += 2
                expect("(")
                connections = {}
                while words[index] != ")":
                    if words[index] == ",":
                        index += 1
                        continue
                    expect(".")
                    pin = words[index]
                    index += 1
                    expect("(")
                    depth = 1
                    start = index
                    while depth:
                        if words[index] == "(":
                            depth += 1
                        elif words[index] == ")":
                            depth -= 1
                        index += 1
                    connections[pin] = words[start:index - 1]
                index += 1
                expect(";")
                module.instances.append((cell_type, name, connections))
        index += 1
        modules[module.name] = module
    return modules


def constant_bits(token):
    size, value = token.split("'")
    base = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]


def expand(module, expression):
    """Bits of a connection expression, most significant first."""
    bits = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in ("{", "}", ","):
            index += 1
        elif "'" in token:
            bits.extend(constant_bits(token))
            index += 1
        elif index + 1 < len(expression) and expression[index + 1] == "[":
            if expression[index + 3] == ":":
                msb, lsb = int(expression[index + 2]), int(expression[index + 4])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
                index += 6
            else:
                bits.append(f"{token}[{expression[index + 2]}]")
                index += 4
        else:
            msb, lsb = module.widths.get(token, (None, None))
            if msb is None:
                bits.append(token)
            else:
                step = -1 if msb >= lsb else 1
                bits.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
            index += 1
    return bits


class Flat:
    """A hierarchical netlist flattened with OpenROAD's names (path/instance)."""

    def __init__(self, modules, top, cells):
        self.cells = cells
        self.parent = {}
        self.support_memo = {}
        self.inputs = {}            # (instance path/, port bit) -> net
        self.instances = {}         # flat name -> (cell type, {pin: net})
        self.ports = {}             # top port bit -> net
        top_module = modules[top]
        for port in top_module.ports:
            for bit in expand(top_module, [port]):
                self.ports[bit] = self.find(bit)
        self.port_directions = {bit: top_module.directions[re.sub(r"\[\d+\]$", "", bit)] for bit in self.ports}
        self.walk(modules, top_module, "", {})
        self.inputs = {key: self.find(net) for key, net in self.inputs.items()}
        self.input_of = {(key[0], net): key[1] for key, net in self.inputs.items()}
        self.input_ports = {net: port for port, net in self.ports.items() if self.port_directions[port] == "input"}
        self.drivers = {}
        self.loads = {}
        for name, (cell_type, pins) in self.instances.items():
            cell = cells[cell_type]
            for pin, net in pins.items():
                root = self.find(net)
                pins[pin] = root
                if cell.pins.get(pin) == "output":
                    self.drivers[root] = (name, pin)
                else:
                    self.loads.setdefault(root, []).append((name, pin))

    def support(self, net):
        """Registers, macros and input ports that a net depends on."""
        memo = self.support_memo
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                port = self.input_ports.get(current)
                memo[current] = frozenset([f"port:{port}"]) if port else frozenset()
                stack.pop()
                continue
            name, _ = driver
            cell_type, pins = self.instances[name]
            cell = self.cells[cell_type]
            if cell.sequential:
                memo[current] = frozenset([f"reg:{name}"])
                stack.pop()
                continue
            inputs = [pins[pin] for pin in pins if cell.pins.get(pin) == "input"]
            pending = [net_in for net_in in inputs if net_in not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = frozenset().union(*(memo[net_in] for net_in in inputs))
            stack.pop()
        return memo[net]

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Keep the constant or the outer name as the root
        if second.startswith("1'b") or (not first.startswith("1'b") and first.count("/") > second.count("/")):
            first, second = second, first
        self.parent[second] = first

    def walk(self, modules, module, prefix, bindings):
        def net_name(bit):
            if bit.startswith("1'b"):
                return bit
            return bindings.get(bit, prefix + bit)

        for cell_type, name, connections in module.instances:
            if cell_type in modules:
                child = modules[cell_type]
                child_bindings = {}
                for pin, expression in connections.items():
                    outer = expand(module, expression)
                    inner = expand(child, [pin])
                    if len(outer) != len(inner):
                        raise ValueError(f"{prefix}{name}.{pin}: {len(outer)} bits against {len(inner)}")
                    for outer_bit, inner_bit in zip(outer, inner):
                        child_bindings[inner_bit] = net_name(outer_bit)
                        if child.directions.get(pin) == "input":
                            self.inputs[(f"{prefix}{name}/", inner_bit)] = net_name(outer_bit)
                # Unconnected ports of the child get nets of their own
                self.walk(modules, child, f"{prefix}{name}/", child_bindings)
            else:
                if cell_type not in self.cells:
                    raise ValueError(f"no Liberty cell {cell_type} for {prefix}{name}")
                pins = {}
                for pin, expression in connections.items():
                    bits = expand(module, expression)
                    if len(bits) == 1:
                        pins[pin] = self.find(net_name(bits[0]))
                        continue
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = self.find(net_name(bit))
                self.instances[prefix + name] = (cell_type, pins)
        for bit, outer in bindings.items():
            self.union(outer, prefix + bit)
        for left, right in module.assigns:
            for left_bit, right_bit in zip(expand(module, left), expand(module, right)):
                self.union(net_name(right_bit), net_name(left_bit))


def leaf_value(key):
    return random.Random(f"{SEED}:{key}").getrandbits(PATTERN_BITS)


def simulate(flat):
    """Value of every net, with flop, macro and port outputs as random leaves named after their driver."""
    values = {}
    for port, net in flat.ports.items():
        if flat.port_directions[port] == "input":
            values[net] = leaf_value(f"port:{port}")
    for name, (cell_type, pins) in flat.instances.items():
        cell = flat.cells[cell_type]
        if cell.sequential:
            for pin, net in pins.items():
                if cell.pins.get(pin) == "output":
                    values[net] = leaf_value(f"reg:{name}:{pin}")
    values["1'b0"] = 0
    values["1'b1"] = MASK

    sys.setrecursionlimit(100000)

    def value(net):
        if net in values:
            return values[net]
        driver = flat.drivers.get(net)
        if driver is None:
            values[net] = 0
            return 0
        name, pin = driver
        cell_type, pins = flat.instances[name]
        cell = flat.cells[cell_type]
        arguments = {input_pin: value(pins[input_pin]) if input_pin in pins else 0
                     for input_pin, direction in cell.pins.items() if direction == "input"}
        for output_pin, code in cell.functions.items():
            if output_pin in pins:
                values[pins[output_pin]] = eval(code, {}, arguments) & MASK
        return values[net]

    for net in list(flat.drivers):
        value(net)
    return values


def final_netlist(path, cells):
    """Flat netlist of the final layout: instance -> (cell, {pin: net})."""
    modules = parse_netlist(path)
    if len(modules) != 1:
        raise ValueError(f"{path}: expected one flat module, found {len(modules)}")
    module = next(iter(modules.values()))
    instances = {}
    for cell_type, name, connections in module.instances:
        pins = {}
        for pin, expression in connections.items():
            bits = expand(module, expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
                continue
            for position, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
        instances[name] = (cell_type, pins)
    return module, instances


def tcl_word(text):
    text = str(text)
    if re.search(r"[{}\\]", text):
        raise ValueError(f"name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def tcl_source(reference):
    kind, value = next(iter(reference.items()))
    return f"{kind} {tcl_word(value)}"


def write_tcl(plan, path):
    lines = ["# Written by scripts/eco_plan.py", "set eco_nets {"]
    lines += [f"  {tcl_word(net)}" for net in plan["nets"]]
    lines += ["}", "set eco_cells {"]
    for cell in plan["cells"] + plan["registers"]:
        pins = " ".join(f"{tcl_word(pin)} {tcl_source(source)}" for pin, source in sorted(cell["connections"].items()))
        lines.append(f"  {{{tcl_word(cell['instance'])} {tcl_word(cell['master'])} {{{pins}}}}}")
    lines += ["}", "set eco_registers {"]
    lines += [f"  {tcl_word(register['instance'])}" for register in plan["registers"]]
    lines += ["}", "set eco_reconnect {"]
    for item in plan["reconnect"]:
        lines.append(f"  {{{tcl_word(item['instance'])} {tcl_word(item['pin'])} {tcl_source(item['net'])}}}")
    lines += ["}"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Plan a functional ECO on a final netlist from two syntheses")
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="flat netlist of the final layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_", help="prefix of new instance and net names")
    parser.add_argument("--out", required=True, help="plan to write (JSON)")
    parser.add_argument("--tcl", help="the same plan as Tcl lists, for the OpenROAD session")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    print(f"eco_plan: {len(cells)} Liberty cells", flush=True)
    base = Flat(parse_netlist(args.base), args.top, cells)
    patched = Flat(parse_netlist(args.patched), args.top, cells)
    print(f"eco_plan: base {len(base.instances)} cells, patched {len(patched.instances)} cells", flush=True)
    base_values = simulate(base)
    patched_values = simulate(patched)
    _, final = final_netlist(args.final, cells)
    print(f"eco_plan: final layout {len(final)} cells", flush=True)

    # New registers, and nets of the patched netlist that depend on one
    new_registers = sorted(name for name, (cell_type, _) in patched.instances.items()
                           if cells[cell_type].sequential and name not in base.instances)
    for name in new_registers:
        if patched.instances[name][0] not in SCAN_FLOP:
            raise ValueError(f"new sequential cell {name} ({patched.instances[name][0]}) has no scan flop")
    depends = {}

    def depends_on_new(net):
        if net in depends:
            return depends[net]
        depends[net] = False
        driver = patched.drivers.get(net)
        if driver is None:
            return False
        name, _ = driver
        cell_type, pins = patched.instances[name]
        if cells[cell_type].sequential:
            depends[net] = name in new_registers
        else:
            depends[net] = any(depends_on_new(pins[pin]) for pin in pins if cells[cell_type].pins.get(pin) == "input")
        return depends[net]

    # Register and macro inputs that read a new register or whose function changed
    targets = []
    for name, (cell_type, pins) in sorted(patched.instances.items()):
        cell = cells[cell_type]
        if not cell.sequential or name in new_registers:
            continue
        base_pins = base.instances[name][1]
        for pin, net in sorted(pins.items()):
            if cell.pins.get(pin) != "input":
                continue
            if depends_on_new(net) or patched_values.get(net, 0) != base_values.get(base_pins.get(pin), 0):
                targets.append((name, pin))
    for port, net in sorted(patched.ports.items()):
        if patched.port_directions[port] == "output" and patched_values.get(net) != base_values.get(base.ports.get(port)):
            raise ValueError(f"output port {port} changed; the planner handles registers and macro pins only")
    print(f"eco_plan: {len(targets)} changed register or macro pins, {len(new_registers)} new registers", flush=True)

    # Nets of the final layout for each net of the base synthesis, through buffers that the flow removed
    final_pin_net = {}
    for name, (cell_type, pins) in final.items():
        for pin, net in pins.items():
            final_pin_net[(name, pin)] = net
    base_inputs = {net for port, net in base.ports.items() if base.port_directions[port] == "input"}
    base_port_name = {net: port for port, net in base.ports.items()}

    def final_net(base_net):
        for _ in range(100):
            if base_net in base_inputs:
                return base_port_name[base_net]
            driver = base.drivers.get(base_net)
            if driver is None:
                return None
            if driver in final_pin_net:
                return final_pin_net[driver]
            cell_type, pins = base.instances[driver[0]]
            if not cell_type.startswith("BUF"):
                return None
            base_net = pins["A"]
        return None

    # Nets by value within each changed module
    # A module that only the patched RTL has is imported into the nearest module that the layout has
    base_scopes = {""}
    for name in base.instances:
        parts = name.split("/")[:-1]
        for depth in range(1, len(parts) + 1):
            base_scopes.add("/".join(parts[:depth]) + "/")

    def scope_of(instance):
        scope = instance.rsplit("/", 1)[0] + "/" if "/" in instance else ""
        while scope not in base_scopes:
            scope = scope[:-1].rsplit("/", 1)[0] + "/" if "/" in scope[:-1] else ""
        return scope

    scopes = sorted({scope_of(name) for name, _ in targets} | {scope_of(name) for name in new_registers})
    base_by_scope = {}
    for net, driver in base.drivers.items():
        base_by_scope.setdefault(scope_of(driver[0]), []).append(net)
    by_value = {}

    def values_in(scope):
        if scope not in by_value:
            by_value[scope] = {}
            for net in base_by_scope.get(scope, []):
                if net in base_values:
                    target = final_net(net)
                    if target is not None:
                        by_value[scope].setdefault(base_values[net], []).append((net, target))
        return by_value[scope]

    # A net of the layout stands for a patched net only with the same value and the same support:
    # random patterns alone matched a net that also read stripe_open, whose OR terms are one in
    # nearly every pattern.
    def match(scope, net, value):
        for base_net, target in values_in(scope).get(value, []):
            if base.support(base_net) == patched.support(net):
                return target
        return None

    for scope in scopes:
        values_in(scope)
    print(f"eco_plan: changed modules {' '.join(scope.rstrip('/') or '(top)' for scope in scopes)}", flush=True)

    # Import the cone of each target from the patched netlist, reusing every net that the layout has
    # The walk stays inside the target's module: an input port of the module carries the same function
    # in both netlists unless it reads a new register, and maps to the base net of that port.
    cells_new = {}
    nets_new = {}
    reused = {}
    boundary = {}

    def new_net(net):
        nets_new.setdefault(net, f"{args.prefix}net_{len(nets_new)}")
        return {"new": nets_new[net]}

    def source(net, scope):
        """Net of the final layout, or new net, that carries the patched net's function."""
        if net in nets_new:
            return {"new": nets_new[net]}
        value = patched_values.get(net)
        driver = patched.drivers.get(net)
        if driver and driver[0] in new_registers:
            return new_net(net)
        if driver is None and net in ("1'b0", "1'b1"):
            return {"constant": int(net[-1])}
        port = patched.input_of.get((scope, net))
        if port is not None and not depends_on_new(net):
            base_net = base.inputs.get((scope, port))
            target = final_net(base_net) if base_net else None
            if target is None:
                raise ValueError(f"input {scope}{port} has no net in the layout")
            boundary[f"{scope}{port}"] = target
            return {"final": target}
        activity = bin(value).count("1") if value is not None else 0
        active = MIN_ACTIVITY <= activity <= PATTERN_BITS - MIN_ACTIVITY
        target = match(scope, net, value) if active and not depends_on_new(net) else None
        if target is not None:
            reused[target] = reused.get(target, 0) + 1
            return {"final": target}
        if driver is None:
            raise ValueError(f"net {net} has no driver and no match in the layout")
        name, pin = driver
        if scope_of(name) != scope:
            # An unchanged output of a module inside this one: the same function in that module
            if not depends_on_new(net):
                target = match(scope_of(name), net, value) if active else None
                if target is not None:
                    reused[target] = reused.get(target, 0) + 1
                    return {"final": target}
                raise ValueError(f"net {net} of {scope} is driven from {name}, outside the module, and has no match")
            # A new output of another changed module: import it there
            if scope_of(name) not in scopes:
                raise ValueError(f"net {net} of {scope} is driven from {name}, outside the module")
            scope = scope_of(name)
        cell_type, pins = patched.instances[name]
        if cells[cell_type].sequential:
            raise ValueError(f"register output {name}/{pin} has no match in the layout")
        # A synthesis buffer is left out: its input serves the few loads of an ECO net
        if re.match(r"BUFx\d", cell_type) and set(pins) == {"A", "Y"}:
            return source(pins["A"], scope)
        new_net(net)
        instance = f"{scope}{args.prefix}{name[len(scope):].replace('/', '_').strip('_')}"
        connections = {pin: {"new": nets_new[net]}}
        cells_new[instance] = {"master": cell_type, "connections": connections, "origin": name}
        for input_pin, input_net in pins.items():
            if cells[cell_type].pins.get(input_pin) == "input":
                connections[input_pin] = source(input_net, scope)
        for output_pin, output_net in pins.items():
            if output_pin != pin and cells[cell_type].pins.get(output_pin) == "output":
                connections[output_pin] = new_net(output_net)
        return {"new": nets_new[net]}

    reconnect = []
    for name, pin in targets:
        net = patched.instances[name][1][pin]
        reconnect.append({"instance": name, "pin": pin, "net": source(net, scope_of(name))})
    registers = []
    for name in new_registers:
        cell_type, pins = patched.instances[name]
        connections = {}
        for pin, net in pins.items():
            direction = cells[cell_type].pins.get(pin)
            if direction == "output":
                connections[pin] = new_net(net)
            elif pin == "CLK":
                connections[pin] = {"clock": 1}
            else:
                connections[pin] = source(net, scope_of(name))
        registers.append({"instance": name, "master": SCAN_FLOP[cell_type], "origin": cell_type,
                          "connections": connections})

    # A new register's output goes to the new net made for it
    plan = {
        "reconnect": reconnect,
        "registers": registers,
        "cells": [dict(instance=name, **cell) for name, cell in sorted(cells_new.items())],
        "nets": sorted(set(nets_new.values())),
        "reused_nets": len(reused),
        "module_inputs": boundary,
    }
    Path(args.out).write_text(json.dumps(plan, indent=1) + "\n")
    if args.tcl:
        write_tcl(plan, args.tcl)
    print(f"eco_plan: {len(reconnect)} pins reconnected, {len(registers)} new registers, "
          f"{len(cells_new)} new cells, {len(plan['nets'])} new nets, {len(reused)} nets of the layout reused")
    print(f"eco_plan: {len(boundary)} module inputs read from the layout")
    for item in reconnect:
        print(f"eco_plan: reconnect {item['instance']}/{item['pin']} to {item['net']}")
    for item in registers:
        print(f"eco_plan: new register {item['instance']} ({item['master']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
