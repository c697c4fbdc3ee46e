#!/usr/bin/env python3
"""Reads flat netlists against Liberty, simulates them and proves a patched netlist equal to another."""
import argparse
import gzip
import heapq
import json
import os
import random
import re
import subprocess
import sys
import time

SPARE_PREFIX = "spare_"
SPARE_SUFFIX = "_ASAP7_75t_L"
CONSTANTS = {"1'b0": 0, "1'b1": 1}


class Failure(Exception):
    pass


# LIBERTY

class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = False
        self.widths = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_source(self):
        return self.state or any(pin not in self.functions for pin in self.outputs())


def read_liberty(paths):
    masters = {}
    group = re.compile(r'^\s*(cell|pin|bus|type|ff|latch|statetable|memory)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function|bus_type|bit_from|bit_to|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            stack = []
            master = None
            types = {}
            bus_types = {}
            for line in stream:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        master = Master(name)
                        masters[name] = master
                    elif kind in ("ff", "latch", "statetable", "memory") and master is not None:
                        master.state = True
                    stack.append((kind, name.strip(), len(stack)))
                else:
                    match = attribute.match(line)
                    if match and stack:
                        key, value = match.groups()
                        kind, name, _ = stack[-1]
                        value = value.strip()
                        if kind == "type":
                            types.setdefault(name, {})[key] = value
                        elif key == "clock_gating_integrated_cell" and master is not None:
                            master.state = True
                        elif kind in ("pin", "bus") and master is not None:
                            inside_bus = kind == "pin" and len(stack) > 2 and stack[-2][0] == "bus"
                            if inside_bus:
                                continue
                            if key == "direction":
                                master.directions[name] = value
                            elif key == "function":
                                master.functions[name] = value
                            elif key == "bus_type":
                                bus_types[(master.name, name)] = value
                opened = line.count("{")
                closed = line.count("}")
                if match is not None and match.re is group:
                    opened -= 1
                for _ in range(opened):
                    stack.append(("", "", len(stack)))
                for _ in range(closed):
                    if stack:
                        kind, _, _ = stack.pop()
                        if kind == "cell":
                            master = None
            for (master_name, pin), type_name in bus_types.items():
                limits = types.get(type_name, {})
                if "bit_from" in limits and "bit_to" in limits:
                    masters[master_name].widths[pin] = (int(limits["bit_from"]), int(limits["bit_to"]))
    return masters


def function_code(text, pins):
    """Turns a Liberty function into a Python expression over bit vectors, with M the all-ones mask."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(M ^ %s)" % primary()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise Failure("unbalanced function %r" % text)
            value = "(%s)" % inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            if token not in pins:
                raise Failure("function %r names %s, which is no pin" % (text, token))
            value = "p[%d]" % pins.index(token)
        while peek() == "'":
            take()
            value = "(M ^ %s)" % value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, primary())
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, exclusive())
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, conjunction())
        return value

    code = disjunction()
    if position != len(tokens):
        raise Failure("cannot read function %r" % text)
    return code


# NETLIST

class Netlist:
    def __init__(self, path):
        self.path = path
        self.net_id = {}
        self.net_names = []
        self.inputs = []
        self.outputs = []
        self.instances = []  # (name, master name, [(pin, net)])
        self.instance_id = {}

    def net(self, name):
        index = self.net_id.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_id[name] = index
            self.net_names.append(name)
        return index

    def patched(self, gates, moves):
        """A copy with new cells added and load pins moved from one net to another."""
        copy = Netlist(self.path)
        copy.net_id = dict(self.net_id)
        copy.net_names = list(self.net_names)
        copy.inputs = self.inputs
        copy.outputs = self.outputs
        copy.instances = list(self.instances)
        copy.instance_id = dict(self.instance_id)
        for name, master_name, pins in gates:
            if name in copy.instance_id:
                raise Failure("new cell %s exists already" % name)
            copy.instance_id[name] = len(copy.instances)
            copy.instances.append((name, master_name, [(pin, copy.net(net)) for pin, net in sorted(pins.items())]))
        for instance, pin, before, after in moves:
            index = copy.instance_id.get(instance)
            if index is None:
                raise Failure("no instance %s to move %s of" % (instance, pin))
            name, master_name, pins = copy.instances[index]
            connected = dict(pins)
            if pin not in connected:
                raise Failure("%s/%s is not connected" % (instance, pin))
            if copy.net_names[connected[pin]] != before:
                raise Failure("%s/%s is on %s, not on %s" % (instance, pin, copy.net_names[connected[pin]], before))
            if after not in copy.net_id:
                raise Failure("%s/%s would move to %s, which is no net" % (instance, pin, after))
            connected[pin] = copy.net(after)
            copy.instances[index] = (name, master_name, sorted(connected.items()))
        return copy


def reference(text):
    text = text.strip()
    if text.startswith("\\"):
        parts = text[1:].split(None, 1)
        return parts[0] + (parts[1].replace(" ", "") if len(parts) > 1 else "")
    return text.replace(" ", "")


def read_netlist(path, masters):
    netlist = Netlist(path)
    for name in CONSTANTS:
        netlist.net(name)
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    buses = {}
    declaration = re.compile(r"^(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)
    instance = re.compile(r"^(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.\s*(\w+)\s*\(\s*([^()]*?)\s*\)")
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module"):
            modules += 1
            continue
        match = declaration.match(statement)
        if match:
            kind, high, low, names = match.groups()
            for name in names.split(","):
                name = reference(name)
                if not name:
                    continue
                bits = [name]
                if high is not None:
                    high_bit, low_bit = int(high), int(low)
                    step = -1 if high_bit >= low_bit else 1
                    bits = ["%s[%d]" % (name, bit) for bit in range(high_bit, low_bit + step, step)]
                    buses[name] = bits
                if kind == "input":
                    netlist.inputs.extend(bits)
                elif kind == "output":
                    netlist.outputs.extend(bits)
                elif kind == "inout":
                    raise Failure("%s: inout port %s is not handled" % (path, name))
                for bit in bits:
                    netlist.net(bit)
            continue
        if statement.startswith("assign"):
            left, _, right = statement[len("assign"):].partition("=")
            netlist.instances.append(("assign:" + reference(left), "=", [("A", netlist.net(reference(right))), ("Y", netlist.net(reference(left)))]))
            continue
        match = instance.match(statement)
        if not match:
            raise Failure("%s: cannot read statement %r" % (path, statement[:120]))
        master_name, name, body = match.groups()
        name = reference(name)
        master = masters.get(master_name)
        pins = []
        for pin, value in connection.findall(body):
            if not value:
                continue
            if value.startswith("{"):
                items = [reference(item) for item in value.strip("{} ").split(",")]
            else:
                items = [reference(value)]
            expanded = []
            for item in items:
                expanded.extend(buses.get(item, [item]))
            if len(expanded) == 1 and (master is None or pin not in master.widths):
                pins.append((pin, netlist.net(expanded[0])))
                continue
            if master is None or pin not in master.widths:
                raise Failure("%s: %s.%s takes %d nets" % (path, name, pin, len(expanded)))
            high_bit, low_bit = master.widths[pin]
            step = -1 if high_bit >= low_bit else 1
            bits = list(range(high_bit, low_bit + step, step))
            if len(bits) != len(expanded):
                raise Failure("%s: %s.%s takes %d nets, not %d" % (path, name, pin, len(bits), len(expanded)))
            for bit, item in zip(bits, expanded):
                pins.append(("%s[%d]" % (pin, bit), netlist.net(item)))
        if master is None and pins:
            raise Failure("%s: no Liberty cell %s for %s" % (path, master_name, name))
        if pins:
            netlist.instance_id[name] = len(netlist.instances)
            netlist.instances.append((name, master_name, pins))
    if modules != 1:
        raise Failure("%s: %d modules, a flat netlist has one" % (path, modules))
    return netlist



# MODEL

def base_pin(pin):
    return pin.split("[", 1)[0]


def point_key(instance, pin):
    return "%s/%s" % (instance.split("$", 1)[0], pin)


class Design:
    """A netlist read against Liberty, cut down to the logic that reaches its compare points."""

    def __init__(self, netlist, masters, scan_pins, scan_outputs):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.points = {}
        self.point_pins = {}
        self.ignored_outputs = []
        self.inputs = []
        self.outputs = []
        for index, (name, master_name, pins) in enumerate(netlist.instances):
            inputs = []
            outputs = []
            for pin, net in pins:
                if self.direction(master_name, pin) == "output":
                    if net in self.driver:
                        raise Failure("%s: net %s has two drivers" % (netlist.path, netlist.net_names[net]))
                    self.driver[net] = (index, pin)
                    outputs.append((pin, net))
                else:
                    self.loads.setdefault(net, []).append((index, pin))
                    inputs.append((pin, net))
            self.inputs.append(inputs)
            self.outputs.append(outputs)
        for name in netlist.inputs:
            self.sources[name] = netlist.net_id[name]
        for name in netlist.outputs:
            if base_pin(name) in scan_outputs:
                self.ignored_outputs.append(name)
            else:
                self.points[name] = netlist.net_id[name]

        # REGISTERS, CLOCK GATES AND MACROS
        for index, (name, master_name, pins) in enumerate(netlist.instances):
            if master_name == "=" or name.startswith(SPARE_PREFIX):
                continue
            if not self.masters[master_name].is_source():
                continue
            for pin, net in self.inputs[index]:
                if base_pin(pin) in scan_pins:
                    continue
                key = point_key(name, pin)
                self.points[key] = net
                self.point_pins[key] = (index, pin)
        self.points_at = {}
        for key, net in self.points.items():
            self.points_at.setdefault(net, []).append(key)
        self.point_at_pin = {pin: key for key, pin in self.point_pins.items()}

        # CONE OF THE COMPARE POINTS
        source_nets = set(self.sources.values())
        cone_nets = set()
        cone_cells = set()
        stack = list(self.points.values())
        while stack:
            net = stack.pop()
            if net in cone_nets:
                continue
            cone_nets.add(net)
            if net in self.driver:
                index, _ = self.driver[net]
                name, master_name, pins = netlist.instances[index]
                if master_name != "=" and self.masters[master_name].is_source():
                    for pin, other in self.outputs[index]:
                        self.sources[point_key(name, pin)] = other
                        source_nets.add(other)
                    continue
                if index not in cone_cells:
                    cone_cells.add(index)
                    stack.extend(other for _, other in self.inputs[index])
            elif net not in source_nets and netlist.net_names[net] not in CONSTANTS:
                raise Failure("%s: net %s is read but has no driver" % (netlist.path, netlist.net_names[net]))
        self.cone_nets = cone_nets
        self.order = self.sort(cone_cells)
        self.position = {index: place for place, index in enumerate(self.order)}

    def direction(self, master_name, pin):
        if master_name == "=":
            return "output" if pin == "Y" else "input"
        return self.masters[master_name].directions.get(base_pin(pin))

    def sort(self, cells):
        netlist = self.netlist
        waiting = {}
        users = {}
        for index in cells:
            count = 0
            for _, net in self.inputs[index]:
                driver = self.driver.get(net)
                if driver is not None and driver[0] in cells:
                    count += 1
                    users.setdefault(driver[0], []).append(index)
            waiting[index] = count
        ready = sorted((index for index, count in waiting.items() if count == 0), reverse=True)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users.get(index, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(cells):
            stuck = sorted(netlist.instances[index][0] for index, count in waiting.items() if count > 0)
            raise Failure("%s: combinational loop through %s" % (netlist.path, ", ".join(stuck[:5])))
        return order

    def cone(self, nets):
        """Nets and combinational cells behind the given nets, down to the sources."""
        seen = set()
        cells = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            index = self.driver.get(net, (None,))[0]
            if index is None or index not in self.position:
                continue
            cells.add(index)
            stack.extend(other for _, other in self.inputs[index])
        return seen, cells

    def fanout(self, loads):
        """Combinational cells after the given load pins, in evaluation order, with the nets they drive."""
        cells = set()
        nets = set()
        stack = [index for index, _ in loads]
        while stack:
            index = stack.pop()
            if index in cells or index not in self.position:
                continue
            cells.add(index)
            for _, net in self.outputs[index]:
                nets.add(net)
                stack.extend(load for load, _ in self.loads.get(net, []))
        return sorted(cells, key=self.position.get), nets


# SIMULATION

class Simulator:
    """Bit-parallel simulation: one Python integer a net, one bit a pattern."""

    def __init__(self, masters):
        self.masters = masters
        self.compiled = {}

    def cell_function(self, master_name):
        if master_name not in self.compiled:
            if master_name == "=":
                self.compiled[master_name] = (["A"], [("Y", lambda M, p: p[0])])
            else:
                master = self.masters[master_name]
                inputs = master.inputs()
                functions = []
                for pin in master.outputs():
                    code = function_code(master.functions[pin], inputs)
                    functions.append((pin, eval("lambda M, p: " + code)))
                self.compiled[master_name] = (inputs, functions)
        return self.compiled[master_name]

    def run(self, design, sources, mask):
        netlist = design.netlist
        values = [0] * len(netlist.net_names)
        values[netlist.net_id["1'b1"]] = mask
        for key, net in design.sources.items():
            values[net] = sources[key]
        for index in design.order:
            _, master_name, pins = netlist.instances[index]
            inputs, functions = self.cell_function(master_name)
            connected = dict(pins)
            operands = [values[connected[pin]] if pin in connected else 0 for pin in inputs]
            for pin, function in functions:
                if pin in connected:
                    values[connected[pin]] = function(mask, operands)
        return values

    def forced(self, design, values, moved, value, mask, limit):
        """Net values that change while the moved load pins read the given value, found cell by cell in order."""
        netlist = design.netlist
        local = {}
        waiting = [(design.position[index], index) for index in {index for index, _ in moved} if index in design.position]
        heapq.heapify(waiting)
        done = set()
        while waiting:
            _, index = heapq.heappop(waiting)
            if index in done:
                continue
            done.add(index)
            if len(done) > limit:
                return None
            _, master_name, pins = netlist.instances[index]
            inputs, functions = self.cell_function(master_name)
            connected = dict(pins)
            operands = []
            for pin in inputs:
                if (index, pin) in moved:
                    operands.append(value)
                elif pin in connected:
                    net = connected[pin]
                    operands.append(local[net] if net in local else values[net])
                else:
                    operands.append(0)
            for pin, function in functions:
                if pin not in connected:
                    continue
                net = connected[pin]
                result = function(mask, operands)
                if result != (local[net] if net in local else values[net]):
                    local[net] = result
                    for load, _ in design.loads.get(net, []):
                        if load in design.position and load not in done:
                            heapq.heappush(waiting, (design.position[load], load))
        return local


class Patterns:
    """Random source values for each seed, one bit a pattern."""

    def __init__(self, seeds, width, held_low):
        self.seeds = seeds
        self.random_width = width
        self.held_low = set(held_low)

    @staticmethod
    def weighted(stream, size):
        """Half the random patterns are even, a quarter mostly low and a quarter mostly high, so that wide
        ANDs and ORs toggle too."""
        half = size // 2
        quarter = size // 4
        rest = size - half - quarter
        even = stream.getrandbits(half)
        low = stream.getrandbits(quarter) & stream.getrandbits(quarter) & stream.getrandbits(quarter)
        high = stream.getrandbits(rest) | stream.getrandbits(rest) | stream.getrandbits(rest)
        return even | (low << half) | (high << (half + quarter))

    def seed_width(self):
        return self.random_width

    def width(self):
        return self.seed_width() * len(self.seeds)

    def mask(self):
        return (1 << self.width()) - 1

    def seed_mask(self, place):
        width = self.seed_width()
        return ((1 << width) - 1) << (width * place)

    def values(self, keys):
        width = self.seed_width()
        values = {}
        for key in keys:
            value = 0
            if key not in self.held_low:
                for place, seed in enumerate(self.seeds):
                    value |= self.weighted(random.Random("%d %s" % (seed, key)), self.random_width) << (width * place)
            values[key] = value
        return values


def match_check(old, new):
    """Stops unless both netlists have the same sources and compare points."""
    problems = []
    for kind, left, right in (("source", old.sources, new.sources), ("compare point", old.points, new.points)):
        for key in sorted(set(left) - set(right)):
            problems.append("%s %s only in the old netlist" % (kind, key))
        for key in sorted(set(right) - set(left)):
            problems.append("%s %s only in the new netlist" % (kind, key))
    if problems:
        for line in problems[:40]:
            print("unmatched: " + line)
        raise Failure("%d unmatched sources or compare points" % len(problems))


# PROOF
# The miter of both netlists goes to ABC, which sweeps it with SAT and leaves only the outputs it
# could not prove constant. Each of those is then solved on its own cone for a counterexample.

def truth_covers(simulator, master_name, cache={}):
    """Rows of a BLIF cover for each output of a cell, from its Liberty function."""
    if master_name in cache:
        return cache[master_name]
    inputs, functions = simulator.cell_function(master_name)
    count = len(inputs)
    rows_total = 1 << count
    mask = (1 << rows_total) - 1
    operands = []
    for place in range(count):
        operands.append(sum(1 << row for row in range(rows_total) if (row >> place) & 1))
    covers = {}
    for pin, function in functions:
        table = function(mask, operands)
        if count == 0:
            covers[pin] = (inputs, ["1"] if table & 1 else [])
            continue
        value = "1"
        rows = [row for row in range(rows_total) if (table >> row) & 1]
        if len(rows) > rows_total // 2:
            value = "0"
            rows = [row for row in range(rows_total) if not (table >> row) & 1]
        covers[pin] = (inputs, ["".join("1" if (row >> place) & 1 else "0" for place in range(count)) + " " + value for row in rows])
    cache[master_name] = covers
    return covers


def write_design_blif(stream, design, simulator, tag, key_names, held_low, nets):
    """Writes the logic behind the given nets, with the sources as inputs named after their keys."""
    netlist = design.netlist
    cone_nets, cone_cells = design.cone(nets)

    def name(net):
        return "%s%d" % (tag, net)

    for key, net in sorted(design.sources.items()):
        if net not in cone_nets:
            continue
        if key in held_low:
            stream.write(".names %s\n" % name(net))
        else:
            stream.write(".names %s %s\n1 1\n" % (key_names[key], name(net)))
    stream.write(".names %s\n" % name(netlist.net_id["1'b0"]))
    stream.write(".names %s\n1\n" % name(netlist.net_id["1'b1"]))
    for index in design.order:
        if index not in cone_cells:
            continue
        _, master_name, pins = netlist.instances[index]
        connected = dict(pins)
        for pin, (inputs, rows) in truth_covers(simulator, master_name).items():
            if pin not in connected:
                continue
            operands = [name(connected[input_pin]) if input_pin in connected else name(netlist.net_id["1'b0"]) for input_pin in inputs]
            stream.write(".names %s %s\n" % (" ".join(operands), name(connected[pin])))
            for row in rows:
                stream.write(row + "\n")


def run_abc(abc, script, log):
    with open(log, "w") as stream:
        result = subprocess.run([abc, "-c", script], stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0:
        raise Failure("ABC failed, see %s" % log)
    return text


def prove(old, new, simulator, pairs, options, label):
    """Proves pairs of nets (old net, new net, inverted) equal. Returns the pairs that differ, each with
    a counterexample over the source keys, and the pairs left undecided."""
    keys = sorted(set(old.sources).union(new.sources))
    key_names = {key: "s%d" % place for place, key in enumerate(keys)}
    miter = os.path.join(options.work, label + "_miter.blif")
    swept = os.path.join(options.work, label + "_swept.blif")
    with open(miter, "w") as stream:
        stream.write(".model miter\n.inputs %s\n" % " ".join(key_names[key] for key in keys))
        stream.write(".outputs %s\n" % " ".join("x%d" % place for place in range(len(pairs))))
        write_design_blif(stream, old, simulator, "o", key_names, options.held_low, [pair[0] for pair in pairs])
        write_design_blif(stream, new, simulator, "n", key_names, options.held_low, [pair[1] for pair in pairs])
        for place, (old_net, new_net, inverted) in enumerate(pairs):
            stream.write(".names o%d n%d x%d\n%s 1\n%s 1\n" % (old_net, new_net, place, "11" if inverted else "10", "00" if inverted else "01"))
        stream.write(".end\n")
    run_abc(options.abc, "read_blif %s; strash; &get -n; &fraig -x; &put; write_blif %s" % (miter, swept), os.path.join(options.work, label + "_sweep.log"))

    with open(swept) as stream:
        text = stream.read().replace("\\\n", " ")
    outputs = re.search(r"^\.outputs (.*)$", text, re.M).group(1).split()
    drivers = {}
    for signals, rows in re.findall(r"^\.names ([^\n]*)\n((?:[01\- ]+\n)*)", text, re.M):
        signals = signals.split()
        drivers[signals[-1]] = (len(signals) > 1, rows.strip())
    open_outputs = []
    for output in outputs:
        if output not in drivers:
            raise Failure("ABC left no driver for %s" % output)
        has_inputs, rows = drivers[output]
        if has_inputs or rows == "1":
            open_outputs.append(output)
    if not open_outputs:
        return {}, []

    commands = []
    for output in open_outputs:
        commands.append("read_blif %s; strash; cone -O %d -a; sat -C %d; write_cex -n %s" % (
            swept, outputs.index(output), options.conflicts, os.path.join(options.work, "%s_%s.cex" % (label, output))))
    log = run_abc(options.abc, "; ".join(commands), os.path.join(options.work, label + "_solve.log"))
    verdicts = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", log, re.M)
    if len(verdicts) != len(open_outputs):
        raise Failure("ABC gave %d verdicts for %d outputs, see %s_solve.log" % (len(verdicts), len(open_outputs), label))
    names = {name: key for key, name in key_names.items()}
    differing = {}
    undecided = []
    for output, verdict in zip(open_outputs, verdicts):
        place = int(output[1:])
        if verdict == "UNDECIDED":
            undecided.append(place)
        elif verdict == "SATISFIABLE":
            pattern = {}
            with open(os.path.join(options.work, "%s_%s.cex" % (label, output))) as stream:
                for line in stream:
                    name, _, value = line.strip().partition("=")
                    if name in names and value in ("0", "1"):
                        pattern[names[name]] = int(value)
            differing[place] = pattern
    return differing, undecided


def simulate(old, new, simulator, patterns):
    """Points that differ on the patterns of each seed."""
    sources = patterns.values(sorted(new.sources))
    mask = patterns.mask()
    old_values = simulator.run(old, sources, mask)
    new_values = simulator.run(new, sources, mask)
    differing = {}
    for place, seed in enumerate(patterns.seeds):
        seed_mask = patterns.seed_mask(place)
        differing[seed] = {key for key, net in old.points.items()
                           if (old_values[net] ^ new_values[new.points[key]]) & seed_mask}
    return differing


def verify(old, new, simulator, patterns, options, label):
    """Simulation on each seed, then the proof. Returns the points that differ, each with a counterexample."""
    simulated = simulate(old, new, simulator, patterns)
    lines = []
    for seed in patterns.seeds:
        lines.append("seed %d, %d patterns: %d of %d compare points differ" % (seed, patterns.seed_width(), len(simulated[seed]), len(old.points)))
    started = time.time()
    points = sorted(old.points)
    found, open_places = prove(old, new, simulator, [(old.points[key], new.points[key], False) for key in points], options, label)
    differing = {points[place]: pattern for place, pattern in found.items()}
    undecided = [points[place] for place in open_places]
    lines.append("proof: %d of %d compare points equal, %d differ, %d undecided (%.0f s)" % (
        len(points) - len(differing) - len(undecided), len(points), len(differing), len(undecided), time.time() - started))
    for line in lines:
        print("  " + line)
    seen = set().union(*simulated.values())
    if seen - set(differing):
        raise Failure("simulation shows %d points that the proof found equal, such as %s" % (len(seen - set(differing)), sorted(seen - set(differing))[0]))
    if undecided:
        raise Failure("%d compare points undecided, such as %s" % (len(undecided), undecided[0]))
    return differing, set.intersection(*simulated.values()), lines


def load(options):
    started = time.time()
    masters = read_liberty(options.liberty)
    designs = []
    netlists = []
    for path in (options.old, options.new):
        netlist = read_netlist(path, masters)
        netlists.append(netlist)
        designs.append(Design(netlist, masters, options.scan_pins, options.scan_outputs))
    old, new = designs
    match_check(old, new)
    print("read %d Liberty cells, old %d cells, new %d cells, %d sources, %d compare points (%.0f s)" % (
        len(masters), len(netlists[0].instances), len(netlists[1].instances), len(old.sources), len(old.points),
        time.time() - started))
    return masters, netlists[0], old, new


def read_plan(path):
    with open(path) as stream:
        plan = json.load(stream)
    gates = [(gate["name"], gate["cell"], dict(gate["inputs"], **gate["outputs"])) for gate in plan["gates"]]
    moves = [(move["instance"], move["pin"], move["from"], move["to"]) for move in plan["moves"]]
    return gates, moves


def check(options):
    masters, old_netlist, old, new = load(options)
    simulator = Simulator(masters)
    patterns = Patterns(options.seeds, options.patterns, [options.scan_enable])
    os.makedirs(options.work, exist_ok=True)
    if options.plan:
        gates, moves = read_plan(options.plan)
        old = Design(old_netlist.patched(gates, moves), masters, options.scan_pins, options.scan_outputs)
        print("plan %s: %d gates, %d moves" % (options.plan, len(gates), len(moves)))
    proved, _, _ = verify(old, new, simulator, patterns, options, "check")
    for key in sorted(proved)[:20]:
        print("  differs: %s" % key)
    print("CHECK %s" % ("FAILED" if proved else "PASSED"))
    return 1 if proved else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["check"])
    parser.add_argument("--old", required=True, help="flat netlist to be patched")
    parser.add_argument("--new", required=True, help="flat netlist to be matched")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--plan", help="plan to apply before the check")
    parser.add_argument("--work", default="eco_work", help="folder for the miters and logs")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns a seed")
    parser.add_argument("--conflicts", type=int, default=1000000, help="SAT conflicts allowed for one compare point")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-pins", nargs="+", default=["SI", "SE"])
    parser.add_argument("--scan-outputs", nargs="+", default=["scan_out"])
    parser.add_argument("--abc", default="yosys-abc")
    options = parser.parse_args()
    options.scan_pins = set(options.scan_pins)
    options.held_low = {options.scan_enable}
    options.scan_outputs = set(options.scan_outputs)
    try:
        return check(options)
    except Failure as failure:
        print("patch_proof: %s" % failure, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
