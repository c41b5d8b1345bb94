#!/usr/bin/env python3
"""Functional ECO plan: the logic of a resynthesized netlist that the start netlist lacks.

Both netlists are flat and come from the same synthesis script. Every net gets a structural
signature: its driving cell and pin over the signatures of that cell's inputs, down to ports,
registers, clock gates, macros and tie cells, which are taken by name. A register, clock gate or
macro input or output port whose signature differs from the start netlist's is an endpoint of the
change. The plan builds each endpoint's cone from the new netlist and stops wherever a signature
already exists in the start netlist, whose net is then reused.

The plan is written as Tcl for the layout tool, with one command a line:

  eco_cell NAME MASTER {PIN NET ...}     a new cell; NET is a reference as below
  eco_register NAME MASTER {PIN NET ...} a new register, clock gate or macro
  eco_pin INST PIN NET                   a pin of a standing cell to reconnect
  eco_output PORT NET                    an output port to reconnect
  eco_remove INST                        a register of the start netlist that the new one lacks
  eco_rename OLD NEW                     a standing register whose name changes with its form

A net reference is {new NAME}, {driver INST PIN} (the net on that pin of a standing cell, with the
start netlist's net name as a fallback), {port NAME}, {tie MASTER PIN}, {open}, or, for clock and
reset pins, {sibling {INST PIN ...} FALLBACK} (the net of the nearest standing pin of that list).
"""

import argparse
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(1000000)

CLOCK_PINS = {"CLK", "RESET_B", "SET_B"}


def read_liberty(paths):
    """cell -> {'pins': {pin: direction}, 'sequential': bool}"""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*([^}]*?direction\s*:\s*"?(\w+)"?)', body):
                pins[pin.group(1)] = pin.group(3)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                window = body[bus.end():bus.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', window)
                width = re.search(r'bus_type\s*:\s*"?(\w+)"?', window)
                pins[bus.group(1)] = (direction.group(1) if direction else "input", width.group(1) if width else None)
            sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


TOKEN = re.compile(r"\\\S+|\d+'[bh][0-9a-fA-FxzXZ]+|\d+|[A-Za-z_][\w$]*(?:\[\d+\])?|[{}(),.;\[\]:]|\S")


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.cells = {}          # name -> (master, {pin: net})
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            words = list(tokens(statement))
            if not words:
                continue
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words)
            else:
                self.instance(words)

    def declare(self, words):
        kind = words[0]
        rest = words[1:]
        width = None
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            width = (high, low)
            rest = rest[5:]
        names = [word for word in rest if word != ","]
        for name in names:
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[0], width[1] - 1, -1)]
            if width is not None:
                self.widths[name] = bits
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)

    def instance(self, words):
        master, name = words[0], words[1]
        assert words[2] == "(", words[:4]
        pins = {}
        index = 3
        while index < len(words) and words[index] == ".":
            pin = words[index + 1]
            assert words[index + 2] == "("
            index += 3
            nets = []
            if words[index] == "{":
                index += 1
                while words[index] != "}":
                    if words[index] != ",":
                        nets.append(words[index])
                    index += 1
                index += 1
            elif words[index] != ")":
                nets.append(words[index])
                index += 1
            assert words[index] == ")", (name, pin, words[index:index + 3])
            index += 1
            if index < len(words) and words[index] == ",":
                index += 1
            if len(nets) == 1 and nets[0] in self.widths:
                nets = self.widths[nets[0]]
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        self.cells[name] = (master, pins)


def pin_direction(library, master, pin):
    pins = library[master]["pins"]
    if pin in pins:
        direction = pins[pin]
    else:
        direction = pins[pin.split("[")[0]]
    if isinstance(direction, tuple):
        direction = direction[0]
    return direction


class Graph:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.boundary = set()
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in netlist.cells.items():
            if master not in library:
                raise SystemExit(f"eco_cones: no Liberty for {master} ({name})")
            if library[master]["sequential"] or master.startswith("RM_"):
                self.boundary.add(name)
            for pin, net in pins.items():
                if net.startswith(("1'b", "1'h")):
                    continue
                if pin_direction(library, master, pin) == "output":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.ids = {}
        self.signature_of = {}

    def intern(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.ids)
        return self.ids[key]

    def signature(self, net, shared):
        if net in self.signature_of:
            return self.signature_of[net]
        if net.startswith(("1'b", "1'h")):
            key = ("const", net)
        else:
            driver = self.driver.get(net)
            if driver is None:
                key = ("undriven",)
            elif driver[0] == "port":
                key = ("port", driver[1])
            else:
                _, name, pin = driver
                master, pins = self.netlist.cells[name]
                if name in self.boundary:
                    key = ("register", name, pin)
                elif re.match(r"sg13g2_tie(hi|lo)", master):
                    key = ("tie", master)
                elif re.match(r"sg13g2_(buf|dlygate)", master):
                    # buffers pass their input's signature on, whatever their size
                    value = self.signature(pins["A"], shared)
                    self.signature_of[net] = value
                    return value
                else:
                    inputs = tuple((input_pin, self.signature(pins[input_pin], shared))
                                   for input_pin in sorted(pins)
                                   if pin_direction(self.library, master, input_pin) != "output")
                    key = ("cell", re.sub(r"_\d+$", "", master), pin, inputs)
        value = shared.setdefault(key, len(shared))
        self.signature_of[net] = value
        return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="netlist of the start database's synthesis")
    parser.add_argument("changed", help="netlist of the changed RTL's synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--registers", required=True,
                        help="patterns (* alone is special) of the registers and output ports whose logic the RTL change touches")
    parser.add_argument("--standing", required=True,
                        help="netlist written from the start database, whose cell names may be reused")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    patterns = []
    for line in open(args.registers):
        line = line.split("#")[0].strip()
        if line:
            patterns.append(re.compile("^" + ".*".join(map(re.escape, line.split("*"))) + "$"))

    def listed(name):
        return any(pattern.match(name) for pattern in patterns)

    library = read_liberty(args.liberty)
    start = Graph(Netlist(args.start), library)
    changed = Graph(Netlist(args.changed), library)
    shared = {}
    for graph in (start, changed):
        for net in list(graph.driver) + list(graph.loads):
            graph.signature(net, shared)

    # Repair took out some of the synthesized cells and rebuilt logic round others: it may move an
    # inverter so that a cell of the synthesized name drives the complement, as a try of ECO 1
    # found, which wired one enable of the estimator inverted. So a net is reused only where the
    # cell and pin that drive it in the start's synthesis drive, in the start database, a net of
    # the same structure; a driving cell is preferred to a buffer.
    standing = Graph(Netlist(args.standing), library)
    standing_output = {}
    for net, driver in standing.driver.items():
        if driver[0] == "cell":
            standing_output[(driver[1], driver[2])] = net
    start_net = {}
    refused = 0
    for net in list(start.driver) + list(start.loads):
        driver = start.driver.get(net)
        if driver is None:
            continue
        if driver[0] == "cell":
            standing_net = standing_output.get((driver[1], driver[2]))
            if standing_net is None:
                continue
            if standing.signature(standing_net, shared) != start.signature(net, shared):
                refused += 1
                continue
        rank = 1 if driver[0] == "cell" and re.match(r"sg13g2_(buf|dlygate)", start.netlist.cells[driver[1]][0]) else 0
        signature = start.signature(net, shared)
        if signature not in start_net or rank < start_net[signature][0]:
            start_net[signature] = (rank, net)
    start_net = {signature: net for signature, (rank, net) in start_net.items()}

    plan = []
    new_cells = []
    new_registers = []
    reused = set()
    built = {}

    def reference(net, pin):
        signature = changed.signature(net, shared)
        if net.startswith(("1'b", "1'h")):
            raise SystemExit(f"eco_cones: constant {net} on {pin}")
        if signature in start_net:
            old = start_net[signature]
            driver = start.driver.get(old)
            reused.add(old)
            if driver is None:
                return "{open}"
            if driver[0] == "port":
                return f"{{port {tcl(driver[1])}}}"
            _, name, driver_pin = driver
            master = start.netlist.cells[name][0]
            if re.match(r"sg13g2_tie(hi|lo)", master):
                return f"{{tie {master} {driver_pin}}}"
            return f"{{driver {tcl(name)} {driver_pin} {tcl(old)}}}"
        return build(net)

    def new_name(name):
        head, _, tail = name.rpartition(".")
        return f"{head}.{args.prefix}{tail}" if head else f"{args.prefix}{tail}"

    def fresh(net):
        return f"{{new {tcl(new_name(net))}}}"

    def build(net):
        if net in built:
            return built[net]
        driver = changed.driver.get(net)
        if driver is None:
            built[net] = "{open}"
            return built[net]
        if driver[0] == "port":
            built[net] = f"{{port {tcl(driver[1])}}}"
            return built[net]
        _, name, driver_pin = driver
        master, pins = changed.netlist.cells[name]
        if name in changed.boundary:
            # a register that the start netlist lacks, or one whose output is new
            built[net] = fresh(net)
            return built[net]
        if re.match(r"sg13g2_tie(hi|lo)", master):
            built[net] = f"{{tie {master} {driver_pin}}}"
            return built[net]
        built[net] = fresh(net)
        connections = []
        for pin in sorted(pins):
            if pin_direction(library, master, pin) == "output":
                target = pins[pin]
                ref = fresh(target)
                built[target] = ref
                connections.append(f"{pin} {ref}")
        for pin in sorted(pins):
            if pin_direction(library, master, pin) != "output":
                connections.append(f"{pin} {reference(pins[pin], pin)}")
        new_cells.append(f"eco_cell {tcl(new_name(name))} {master} {{{' '.join(connections)}}}")
        return built[net]

    def clock_reference(graph_pin, net, inst):
        # the standing pins of the same name on this clock or reset, nearest in the hierarchy first,
        # from which the layout takes the nearest leaf of the tree
        fallback = reference(net, graph_pin)
        if not fallback.startswith("{driver") and not fallback.startswith("{port"):
            return fallback
        signature = changed.signature(net, shared)
        siblings = []
        for other, pin in changed.loads.get(net, []):
            if other == inst or pin != graph_pin or other not in start.netlist.cells:
                continue
            start_pins = start.netlist.cells[other][1]
            if pin in start_pins and start.signature(start_pins[pin], shared) == signature:
                siblings.append(other)
        if not siblings:
            return fallback
        path = inst.split(".")

        def shared_depth(other):
            depth = 0
            for mine, theirs in zip(path, other.split(".")):
                if mine != theirs:
                    break
                depth += 1
            return depth

        siblings = sorted(siblings, key=lambda other: (-shared_depth(other), other))[:64]
        listed_pins = " ".join(f"{tcl(other)} {graph_pin}" for other in siblings)
        return f"{{sibling {{{listed_pins}}} {fallback}}}"

    changed_endpoints = 0
    removed = sorted(name for name in start.netlist.cells
                     if name in start.boundary and name not in changed.netlist.cells)
    # A register whose reset or enable form changes keeps its name up to the form's suffix, and
    # takes over the standing register, scan connections included.
    renamed = {}
    by_base = defaultdict(list)
    for name in removed:
        by_base[name.split("$")[0]].append(name)
    for name, (master, pins) in changed.netlist.cells.items():
        base = name.split("$")[0]
        if name in changed.boundary and name not in start.netlist.cells and len(by_base.get(base, [])) == 1:
            old = by_base[base][0]
            if set(library[start.netlist.cells[old][0]]["pins"]) == set(library[master]["pins"]):
                renamed[name] = old
    removed = [name for name in removed if name not in renamed.values()]
    for name, old in sorted(renamed.items()):
        plan.append(f"eco_rename {tcl(old)} {tcl(name)}")

    for name, (master, pins) in sorted(changed.netlist.cells.items()):
        if name not in changed.boundary:
            continue
        old = start.netlist.cells.get(renamed.get(name, name))
        if old is None:
            connections = []
            for pin in sorted(pins):
                if pin_direction(library, master, pin) == "output":
                    connections.append(f"{pin} {fresh(pins[pin])}")
                    built[pins[pin]] = fresh(pins[pin])
            new_registers.append((name, master, pins, connections))
            continue
        if name not in renamed and not listed(name):
            continue
        if set(library[old[0]]["pins"]) != set(library[master]["pins"]):
            raise SystemExit(f"eco_cones: {name} changed from {old[0]} to {master}")
        for pin in sorted(pins):
            if pin_direction(library, master, pin) == "output":
                continue
            net = pins[pin]
            old_net = old[1].get(pin)
            if old_net is not None and start.signature(old_net, shared) == changed.signature(net, shared):
                continue
            changed_endpoints += 1
            if pin in CLOCK_PINS:
                plan.append(f"eco_pin {tcl(name)} {pin} {clock_reference(pin, net, name)}")
            else:
                plan.append(f"eco_pin {tcl(name)} {pin} {reference(net, pin)}")
    for name, master, pins, connections in new_registers:
        for pin in sorted(pins):
            if pin_direction(library, master, pin) == "output":
                continue
            changed_endpoints += 1
            if pin in CLOCK_PINS:
                connections.append(f"{pin} {clock_reference(pin, pins[pin], name)}")
            else:
                connections.append(f"{pin} {reference(pins[pin], pin)}")
        plan.append(f"eco_register {tcl(name)} {master} {{{' '.join(connections)}}}")
    changed_ports = 0
    for port in changed.netlist.outputs:
        if listed(port) and changed.signature(port, shared) != start.signature(port, shared):
            changed_ports += 1
            plan.append(f"eco_output {tcl(port)} {reference(port, port)}")
    for name in removed:
        plan.append(f"eco_remove {tcl(name)}")

    with open(args.plan, "w") as file:
        file.write("# generated by flow/eco_cones.py from the start and the changed netlists\n")
        for line in new_cells + plan:
            file.write(line + "\n")
    masters = defaultdict(int)
    for line in new_cells:
        masters[line.split()[2]] += 1
    with open(args.summary, "w") as file:
        file.write(f"endpoints changed: {changed_endpoints}\n")
        file.write(f"output ports changed: {changed_ports}\n")
        file.write(f"registers added: {len(new_registers)}\n")
        file.write(f"registers removed: {len(removed)}\n")
        file.write(f"registers renamed: {len(renamed)}\n")
        file.write(f"cells added: {len(new_cells)}\n")
        file.write(f"start nets reused: {len(reused)}\n")
        file.write(f"start nets whose structure repair changed, not reused: {refused}\n")
        for master in sorted(masters):
            file.write(f"  {master:28s} {masters[master]}\n")
        for name, master, _, _ in new_registers:
            file.write(f"  new register {name} ({master})\n")
        for name in removed:
            file.write(f"  removed register {name}\n")
        for name, old in sorted(renamed.items()):
            file.write(f"  renamed register {old} to {name}\n")
    print(open(args.summary).read(), end="")


def tcl(name):
    return "{" + name + "}" if re.search(r"[\[\]$\s;\\\"{}]", name) else name


if __name__ == "__main__":
    main()
