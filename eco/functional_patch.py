"""Functional patch of a routed grimma_tc to the netlist of changed RTL.

Run as: python3 eco/functional_patch.py OLD.dump NEW.dump --liberty LIB... --out PREFIX

OLD.dump is the routed database's netlist and NEW.dump the synthesized netlist of the changed RTL, both
written by eco/netlist_dump.tcl. Registers, macros, clock gates and ports match by name. Each endpoint
(register data input, clock-gate enable, macro input, output port) whose function differs gets the new
netlist's logic for it, built from the routed netlist's own nets wherever one already carries the same
function, and the logic that no longer drives anything is taken out. The result is proved equal to the
new netlist with ABC's cec before it is written. Exits 1 when the patch cannot be made or proved.

Writes PREFIX.patch (the edits, for eco/functional_patch.tcl), PREFIX.proof.txt (a summary) and the two BLIF
models of the proof.
"""

import argparse
import gzip
import heapq
import os
import re
import subprocess
import sys

import numpy

WORDS = 256
SEED = 20261225
ATTEMPTS = 40

# Cells that hold state, and the pins that are their data inputs
REGISTERS = re.compile(r"^(DFFHQN|SDFH)")
CLOCK_GATES = re.compile(r"^ICG")
MACROS = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PINS = {"CLK", "clk"}


class PatchError(Exception):
    pass


# Liberty functions

def read_liberty(paths, wanted):
    """Output pin functions of the wanted cells: {cell: {pin: function}} and input pins {cell: [pins]}."""
    functions = {}
    inputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell not in wanted or cell in functions:
                continue
            depth = 0
            start = match.end() - 1
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start:index]
            pins = {}
            cell_inputs = []
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin = pin_match.group(1)
                segment = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", segment)
                if not direction:
                    continue
                next_pin = re.search(r"\bpin\s*\(", segment)
                if next_pin:
                    segment = segment[:next_pin.start()]
                if direction.group(1) == "input":
                    cell_inputs.append(pin)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
                if direction.group(1) == "output" and function:
                    pins[pin] = function.group(1)
            functions[cell] = pins
            inputs[cell] = cell_inputs
    missing = sorted(set(wanted) - set(functions))
    if missing:
        raise PatchError(f"no Liberty cell for {', '.join(missing[:5])}")
    return functions, inputs


TOKEN = re.compile(r"\s*(\(|\)|!|\*|\+|\^|&|\||'|[A-Za-z_][A-Za-z0-9_]*|1|0)")


def parse_function(text):
    """A Liberty function as a nested tuple: ('not', x), ('and', a, b), ('or', ...), ('xor', ...), pin or const."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise PatchError(f"unparsed Liberty function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            value = expression()
            if take() != ")":
                raise PatchError(f"unbalanced Liberty function {text!r}")
        elif token == "!":
            value = ("not", primary())
        elif token in ("0", "1"):
            value = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise PatchError(f"unexpected {token!r} in Liberty function {text!r}")
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def term():
        value = primary()
        while peek() is not None and (peek() in ("*", "&") or peek() == "(" or peek() == "!"
                                      or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = ("xor", value, term())
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, xor_term())
        return value

    tree = expression()
    if index[0] != len(tokens):
        raise PatchError(f"trailing tokens in Liberty function {text!r}")
    return tree


def evaluate(tree, values):
    if isinstance(tree, str):
        return values[tree]
    kind = tree[0]
    if kind == "const":
        return numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF) if tree[1] else numpy.uint64(0), numpy.uint64)
    if kind == "not":
        return ~evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def tree_pins(tree, found):
    if isinstance(tree, str):
        found.add(tree)
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_pins(child, found)
    return found


# Netlists

class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}        # instance -> {pin: net}
        self.directions = {}  # (instance, pin) -> INPUT/OUTPUT
        self.ports = {}       # port -> (net, direction)
        self.locations = {}   # instance -> (x, y)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "I" and len(fields) == 3:
                    self.masters[fields[1]] = fields[2]
                    self.pins[fields[1]] = {}
                elif fields[0] == "P" and len(fields) == 5:
                    self.pins[fields[1]][fields[2]] = fields[3]
                    self.directions[(fields[1], fields[2])] = fields[4]
                elif fields[0] == "T" and len(fields) == 4:
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "L" and len(fields) == 4:
                    self.locations[fields[1]] = (int(fields[2]), int(fields[3]))
                else:
                    raise PatchError(f"{path}:{number}: unparsed line {line.strip()!r}")
        if not self.masters:
            raise PatchError(f"{path} holds no instance")
        self.drivers = {}
        self.loads = {}
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                if self.directions[(instance, pin)] == "OUTPUT":
                    if net in self.drivers:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, (net, direction) in self.ports.items():
            if direction == "INPUT":
                self.drivers[net] = ("port", port)


def base(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master)


def key_name(name):
    return name.replace("\\", "")


class Model:
    """A netlist as combinational cells between named sources and named endpoints."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.sources = {}    # net -> source key
        self.endpoints = {}  # endpoint key -> net
        self.cells = {}      # instance -> (output pin, tree, {pin: net})
        for instance, master in netlist.masters.items():
            pins = netlist.pins[instance]
            name = key_name(instance)
            if PHYSICAL.match(master):
                continue
            if REGISTERS.match(master):
                for pin, net in pins.items():
                    if netlist.directions[(instance, pin)] == "OUTPUT":
                        self.sources[net] = ("register", name, pin)
                if "D" in pins:
                    self.endpoints[("register", name)] = pins["D"]
                continue
            if CLOCK_GATES.match(master):
                for pin, net in pins.items():
                    if netlist.directions[(instance, pin)] == "OUTPUT":
                        self.sources[net] = ("gate", name, pin)
                if "ENA" in pins:
                    self.endpoints[("gate", name)] = pins["ENA"]
                continue
            if MACROS.match(master):
                for pin, net in pins.items():
                    if netlist.directions[(instance, pin)] == "OUTPUT":
                        self.sources[net] = ("macro", name, pin)
                    elif pin not in CLOCK_PINS:
                        self.endpoints[("macro", name, pin)] = net
                continue
            outputs = functions.get(master)
            if outputs is None:
                raise PatchError(f"no function for {instance} ({master})")
            connected = [pin for pin in outputs if pin in pins]
            if len(connected) > 1:
                raise PatchError(f"{instance} ({master}) drives more than one net")
            if not connected:
                continue
            pin = connected[0]
            self.cells[instance] = (pin, parse_function(outputs[pin]), pins)
        for port, (net, direction) in netlist.ports.items():
            if direction == "INPUT":
                self.sources[net] = ("port", port)
            elif not port.startswith("scan_out"):
                self.endpoints[("port", port)] = net

    def order(self):
        """Combinational cells in topological order."""
        driven_by = {}
        for instance, (pin, tree, pins) in self.cells.items():
            driven_by[pins[pin]] = instance
        state = {}
        ordered = []
        for start in self.cells:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                instance, done = stack.pop()
                if done:
                    state[instance] = 2
                    ordered.append(instance)
                    continue
                if state.get(instance) == 2:
                    continue
                if state.get(instance) == 1:
                    raise PatchError(f"combinational loop through {instance}")
                state[instance] = 1
                stack.append((instance, True))
                pin, tree, pins = self.cells[instance]
                for input_pin in tree_pins(tree, set()):
                    net = pins.get(input_pin)
                    driver = driven_by.get(net)
                    if driver is not None and state.get(driver) != 2:
                        if state.get(driver) == 1:
                            raise PatchError(f"combinational loop through {driver}")
                        stack.append((driver, False))
        return ordered

    def simulate(self, source_values):
        values = {}
        for net, key in self.sources.items():
            values[net] = source_values(key)
        for instance in self.order():
            pin, tree, pins = self.cells[instance]
            inputs = {}
            for input_pin in tree_pins(tree, set()):
                net = pins.get(input_pin)
                if net is None:
                    raise PatchError(f"{instance}: input {input_pin} is not connected")
                if net not in values:
                    raise PatchError(f"{instance}: net {net} has no driver")
                inputs[input_pin] = values[net]
            values[pins[pin]] = evaluate(tree, inputs)
        return values


class Sources:
    """Random words for each source key, the same in both netlists. The first bits carry the
    counterexamples that the proof gave, which split nets that random words took as equal."""

    def __init__(self):
        self.values = {}
        self.generator = numpy.random.default_rng(SEED)
        self.patterns = []

    def __call__(self, key):
        # A register's outputs are its state or its complement, and a clock
        # gate's output is a clock, which no data pin reads
        if key[0] in ("register", "gate"):
            state = self.state(key[:2])
            return ~state if key[2] in ("QN",) else state
        return self.state(key)

    def state(self, key):
        if key not in self.values:
            self.values[key] = self.generator.integers(0, 2 ** 64, size=WORDS, dtype=numpy.uint64)
            for bit, pattern in enumerate(self.patterns):
                self.set_bit(key, bit, pattern)
        return self.values[key]

    def set_bit(self, key, bit, pattern):
        if key in pattern:
            word, offset = divmod(bit, 64)
            mask = numpy.uint64(1 << offset)
            if pattern[key]:
                self.values[key][word] |= mask
            else:
                self.values[key][word] &= ~mask

    def add_pattern(self, pattern):
        if len(self.patterns) >= 64 * WORDS:
            raise PatchError("too many counterexamples")
        self.patterns.append(pattern)
        for key in pattern:
            self.state(key)
            self.set_bit(key, len(self.patterns) - 1, pattern)


def signature(array):
    return array.tobytes()


# The patch

def make_patch(old_model, new_model, sources, functions, inputs):
    old_values = old_model.simulate(sources)
    new_values = new_model.simulate(sources)

    # Sources that only one side has would make every cone through them differ
    old_keys = {state_key(key) for key in old_model.sources.values()}
    new_keys = {state_key(key) for key in new_model.sources.values()}
    only_new = sorted(new_keys - old_keys)
    if only_new:
        raise PatchError(f"{len(only_new)} sources of the new netlist are not in the routed one, such as {only_new[:3]}")
    missing = sorted(set(new_model.endpoints) - set(old_model.endpoints))
    if missing:
        raise PatchError(f"{len(missing)} endpoints of the new netlist are not in the routed one, such as {missing[:3]}")

    builder = Builder(old_model, new_model, old_values, new_values)
    changed = builder.mismatched()
    builder.substitute()
    builder.copy_cones()
    left = builder.mismatched()
    if left:
        raise PatchError(f"{len(left)} endpoints still differ after the patch, such as {left[:3]}")
    result = builder.result(changed, inputs)
    result["log"] = builder.log
    return result


class Builder:
    """Edits of the routed netlist that give each endpoint its new function.

    First, nets whose function changed are replaced where that is cheap: all data loads of a routed
    net move to a net with the new function that lies nearest to it (by the bits in which the two
    differ), as long as that brings the endpoints closer to their new functions. Then each endpoint
    that still differs takes the new netlist's logic for it. Either way, new logic reuses every
    routed net that already carries the function it needs."""

    CANDIDATES = 8

    def __init__(self, old_model, new_model, old_values, new_values):
        self.old = old_model
        self.new = new_model
        self.values = dict(old_values)
        self.new_values = new_values
        self.order = {instance: index for index, instance in enumerate(old_model.order())}
        self.driver = {}
        self.fanout = {}
        for instance, (pin, tree, pins) in old_model.cells.items():
            self.driver[pins[pin]] = instance
            for input_pin in tree_pins(tree, set()):
                self.fanout.setdefault(pins[input_pin], []).append((instance, input_pin))
        self.connections = {instance: dict(pins) for instance, (pin, tree, pins) in old_model.cells.items()}
        self.endpoints = dict(old_model.endpoints)
        self.endpoint_nets = {}
        for key, net in self.endpoints.items():
            self.endpoint_nets.setdefault(net, []).append(key)
        self.targets = {key: new_values[net] for key, net in new_model.endpoints.items()}
        self.new_driver = {}
        for instance, (pin, tree, pins) in new_model.cells.items():
            self.new_driver[pins[pin]] = instance
        self.added = []
        self.patch_inputs = set()
        self.moves = []
        self.counter = 0
        self.log = []
        self.index()

    def index(self):
        self.by_signature = {}
        for net, value in self.values.items():
            self.by_signature.setdefault(signature(value), []).append(net)

    def mismatched(self):
        return sorted(key for key, target in self.targets.items()
                      if signature(self.values[self.endpoints[key]]) != signature(target))

    def fresh(self, prefix):
        self.counter += 1
        return f"{prefix}_{self.counter}"

    def cost(self, new_net, excluded, memo):
        """New cells needed to build new_net without the excluded nets."""
        if new_net in memo:
            return 0
        memo.add(new_net)
        if any(net not in excluded for net in self.by_signature.get(signature(self.new_values[new_net]), ())):
            return 0
        instance = self.new_driver.get(new_net)
        if instance is None:
            return 1 << 20
        pin, tree, pins = self.new.cells[instance]
        return 1 + sum(self.cost(pins[p], excluded, memo) for p in tree_pins(tree, set()))

    def nearest(self, nets, near):
        """The net whose driver lies nearest the point, of those with the function needed."""
        def distance(net):
            driver = self.old.netlist.drivers.get(net)
            location = self.old.netlist.locations.get(driver[0]) if driver else None
            if near is None or location is None:
                return (1, net)
            return (0, abs(location[0] - near[0]) + abs(location[1] - near[1]), net)
        return min(nets, key=distance)

    def build(self, new_net, excluded, near):
        """A net of the patched netlist with new_net's function, built without the excluded nets.
        Of the routed nets that carry the function, the one driven nearest the point is taken."""
        value = self.new_values[new_net]
        found = [net for net in self.by_signature.get(signature(value), ()) if net not in excluded]
        if found:
            return self.nearest(found, near)
        instance = self.new_driver.get(new_net)
        if instance is None:
            raise PatchError(f"new net {new_net} has no function in the routed netlist and no driver to copy")
        pin, tree, pins = self.new.cells[instance]
        connections = {}
        for input_pin in sorted(tree_pins(tree, set())):
            connections[input_pin] = self.build(pins[input_pin], excluded, near)
        # A buffer of the new netlist adds nothing once its input is built
        found = [net for net in self.by_signature.get(signature(value), ()) if net not in excluded]
        if found:
            return self.nearest(found, near)
        for net in connections.values():
            self.patch_inputs.add(net)
        net = self.fresh("patch_net")
        connections[pin] = net
        self.added.append((self.fresh("patch_cell"), self.new.netlist.masters[instance], connections))
        self.values[net] = value
        self.by_signature.setdefault(signature(value), []).append(net)
        return net

    def centre(self, pins):
        points = [self.old.netlist.locations[instance] for instance in pins if instance in self.old.netlist.locations]
        if not points:
            return None
        return (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points))

    def propagate(self, net, value):
        """Values that change when net takes value: {net: value}."""
        changed = {net: value}
        heap = []
        queued = set()
        for instance, pin in self.fanout.get(net, ()):
            if instance not in queued:
                queued.add(instance)
                heapq.heappush(heap, (self.order[instance], instance))
        while heap:
            _, instance = heapq.heappop(heap)
            pin, tree, pins = self.old.cells[instance]
            connections = self.connections[instance]
            inputs = {p: changed.get(connections[p], self.values.get(connections[p]))
                      for p in tree_pins(tree, set())}
            output = connections[pin]
            result = evaluate(tree, inputs)
            if numpy.array_equal(result, self.values[output]):
                continue
            changed[output] = result
            for load, load_pin in self.fanout.get(output, ()):
                if load not in queued:
                    queued.add(load)
                    heapq.heappush(heap, (self.order[load], load))
        return changed

    def distance(self, changed):
        total = 0
        for net, value in changed.items():
            for key in self.endpoint_nets.get(net, ()):
                target = self.targets.get(key)
                if target is not None:
                    total += int(numpy.bitwise_count(value ^ target).sum())
                    total -= int(numpy.bitwise_count(self.values[net] ^ target).sum())
        return total

    def cone(self, nets):
        """Routed nets in the combinational fan-in of the given nets."""
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            instance = self.driver.get(net)
            if instance is not None:
                pin, tree, pins = self.old.cells[instance]
                connections = self.connections[instance]
                stack.extend(connections[p] for p in tree_pins(tree, set()))
        return found

    def new_cone(self, nets):
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            instance = self.new_driver.get(net)
            if instance is not None:
                pin, tree, pins = self.new.cells[instance]
                stack.extend(pins[p] for p in tree_pins(tree, set()))
        return found

    def substitute(self):
        while True:
            wrong = self.mismatched()
            if not wrong:
                return
            new_signatures = {signature(value) for value in self.new_values.values()}
            targets = [net for net in self.cone(self.endpoints[key] for key in wrong)
                       if net in self.driver and signature(self.values[net]) not in new_signatures
                       and net not in self.patch_inputs]
            candidates = sorted(self.new_cone(self.new.endpoints[key] for key in wrong))
            if not targets or not candidates:
                return
            matrix = numpy.stack([self.new_values[net] for net in candidates])
            best = None
            for target in sorted(targets):
                distances = numpy.bitwise_count(matrix ^ self.values[target]).sum(axis=1)
                for row in numpy.argsort(distances, kind="stable")[:self.CANDIDATES]:
                    if distances[row] == 0:
                        continue
                    replacement = candidates[row]
                    changed = self.propagate(target, self.new_values[replacement])
                    if any(net in self.patch_inputs for net in changed if net != target):
                        continue
                    gain = -self.distance(changed)
                    if gain <= 0:
                        continue
                    cost = self.cost(replacement, set(changed), set())
                    score = (gain, -cost, target, replacement)
                    if best is None or score[:2] > best[:2]:
                        best = score
            if best is None:
                return
            gain, cost, target, replacement = best
            self.log.append(f"substitute {target} by {replacement}: {gain} bits nearer, {-cost} cells")
            changed = self.propagate(target, self.new_values[replacement])
            near = self.centre([instance for instance, pin in self.fanout.get(target, ())]
                               + [find_instance(self.old.netlist, key) for key in self.endpoint_nets.get(target, ())
                                  if key[0] != "port"])
            net = self.build(replacement, set(changed), near)
            for instance, pin in self.fanout.pop(target, []):
                self.connections[instance][pin] = net
                self.fanout.setdefault(net, []).append((instance, pin))
                self.moves.append((instance, pin, target, net))
            for key in self.endpoint_nets.pop(target, []):
                self.endpoints[key] = net
                self.endpoint_nets.setdefault(net, []).append(key)
                self.moves.append((key, None, target, net))
            del changed[target]
            self.values.update(changed)
            self.index()

    def copy_cones(self):
        for key in self.mismatched():
            near = None if key[0] == "port" else self.centre([find_instance(self.old.netlist, key)])
            net = self.build(self.new.endpoints[key], set(), near)
            old_net = self.endpoints[key]
            self.endpoint_nets[old_net].remove(key)
            self.endpoints[key] = net
            self.endpoint_nets.setdefault(net, []).append(key)
            self.moves.append((key, None, old_net, net))

    def result(self, changed, inputs):
        old = self.old.netlist
        reconnect = []
        for item, pin, old_net, net in self.moves:
            if pin is None:
                key = item
                if key[0] == "port":
                    raise PatchError(f"output port {key[1]} changes function; a port's net is not reconnected here")
                instance = find_instance(old, key)
                pin = {"register": "D", "gate": "ENA"}.get(key[0]) or key[2]
                reconnect.append((instance, pin, old_net, net))
            elif item in old.masters:
                reconnect.append((item, pin, old_net, net))
            else:
                # A patch cell's pin moved after it was built
                for name, master, connections in self.added:
                    if name == item:
                        connections[pin] = net
        # A pin moved twice is reconnected from its first net to its last
        merged = {}
        for instance, pin, old_net, net in reconnect:
            first = merged.get((instance, pin), (old_net,))[0]
            merged[(instance, pin)] = (first, net)
        reconnect = [(instance, pin, first, net) for (instance, pin), (first, net) in merged.items() if first != net]

        # Logic that no longer drives anything
        loads = {net: list(pins) for net, pins in old.loads.items()}
        pins_now = {instance: dict(pins) for instance, pins in old.pins.items()}
        for instance, pin, old_net, net in reconnect:
            loads[old_net].remove((instance, pin))
            loads.setdefault(net, []).append((instance, pin))
            pins_now[instance][pin] = net
        for name, master, connections in self.added:
            for pin, net in connections.items():
                if pin in inputs.get(master, []):
                    loads.setdefault(net, []).append((name, pin))
        removed = []
        port_nets = {net for net, direction in old.ports.values()}
        queue = sorted({entry[2] for entry in reconnect})
        while queue:
            net = queue.pop()
            if loads.get(net) or net in port_nets:
                continue
            driver = old.drivers.get(net)
            if driver is None or driver[0] == "port" or driver[0] not in self.old.cells:
                continue
            instance = driver[0]
            if instance in removed:
                continue
            removed.append(instance)
            for pin, input_net in pins_now[instance].items():
                if old.directions[(instance, pin)] != "OUTPUT":
                    loads[input_net].remove((instance, pin))
                    queue.append(input_net)
        # Patch cells whose output no longer drives anything
        used = True
        while used:
            used = False
            for entry in list(self.added):
                name, master, connections = entry
                outputs = [net for pin, net in connections.items() if pin not in inputs.get(master, [])]
                if all(not loads.get(net) for net in outputs):
                    self.added.remove(entry)
                    for pin, net in connections.items():
                        if pin in inputs.get(master, []):
                            loads[net].remove((name, pin))
                            if not loads[net] and net in old.drivers and net not in port_nets:
                                pass
                    used = True
        gone = set(removed)
        reconnect = [entry for entry in reconnect if entry[0] not in gone]
        return {"changed": changed, "added": self.added, "reconnect": reconnect, "removed": removed}


def find_instance(netlist, key):
    if not hasattr(netlist, "by_key"):
        netlist.by_key = {key_name(instance): instance for instance in netlist.masters}
    instance = netlist.by_key.get(key[1])
    if instance is None:
        raise PatchError(f"no instance {key[1]} in the routed netlist")
    return instance


# Proof

def blif_name(text):
    return re.sub(r"[^A-Za-z0-9_.\[\]]", "_", text.replace("\\", ""))


def source_name(key):
    if key[0] in ("register", "gate"):
        return blif_name(f"{key[0]}:{key[1]}")
    return blif_name(":".join(key))


def truth_table(tree, pins):
    rows = []
    for bits in range(2 ** len(pins)):
        values = {pin: numpy.full(1, numpy.uint64(0xFFFFFFFFFFFFFFFF if bits >> index & 1 else 0), numpy.uint64)
                  for index, pin in enumerate(pins)}
        if evaluate(tree, values)[0] & numpy.uint64(1):
            rows.append("".join("1" if bits >> index & 1 else "0" for index in range(len(pins))) + " 1")
    return rows


def state_key(key):
    return key[:2] if key[0] in ("register", "gate") else key


def write_blif(path, model, instances, endpoints, inputs):
    """The combinational logic between sources and the given endpoints, sources and endpoints by key."""
    lines = [".model patch"]
    register_outputs = {}
    for net, key in model.sources.items():
        register_outputs[net] = key
    lines.append(".inputs " + " ".join(inputs))
    lines.append(".outputs " + " ".join(blif_name("end:" + ":".join(key)) for key in endpoints))
    for net, key in sorted(register_outputs.items()):
        state = source_name(key[:2] if key[0] in ("register", "gate") else key)
        lines.append(f".names {state} {blif_name('net:' + net)}")
        lines.append("0 1" if key[0] in ("register", "gate") and key[2] == "QN" else "1 1")
    for instance in instances:
        pin, tree, pins = model.cells[instance]
        used = sorted(tree_pins(tree, set()))
        lines.append(".names " + " ".join(blif_name("net:" + pins[p]) for p in used) + " "
                     + blif_name("net:" + pins[pin]))
        lines.extend(truth_table(tree, used))
    for key in endpoints:
        lines.append(f".names {blif_name('net:' + model.endpoints[key])} {blif_name('end:' + ':'.join(key))}")
        lines.append("1 1")
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def patched_model(old_model, patch, functions):
    """The routed netlist's model with the patch applied."""
    model = Model.__new__(Model)
    model.netlist = old_model.netlist
    model.sources = dict(old_model.sources)
    removed = set(patch["removed"])
    model.cells = {}
    for name, (pin, tree, pins) in old_model.cells.items():
        if name not in removed:
            model.cells[name] = (pin, tree, dict(pins))
    for name, master, connections in patch["added"]:
        outputs = functions[master]
        pin = [p for p in outputs if p in connections][0]
        model.cells[name] = (pin, parse_function(outputs[pin]), dict(connections))
    model.endpoints = dict(old_model.endpoints)
    for instance, pin, old_net, target in patch["reconnect"]:
        if instance in model.cells:
            model.cells[instance][2][pin] = target
            continue
        matched = False
        for key in model.endpoints:
            if key[1] == key_name(instance) and ((key[0] == "register" and pin == "D")
                                                 or (key[0] == "gate" and pin == "ENA")
                                                 or (key[0] == "macro" and key[2] == pin)):
                model.endpoints[key] = target
                matched = True
        if not matched:
            raise PatchError(f"reconnected pin {instance}/{pin} is neither a cell input nor an endpoint")
    return model


def prove(patched, new_model, prefix):
    """Returns the proof's line, or a counterexample as {source key: value}."""
    endpoints = sorted(new_model.endpoints)
    names = {}
    for model in (patched, new_model):
        for key in model.sources.values():
            names[source_name(state_key(key))] = state_key(key)
    inputs = sorted(names)
    old_path = prefix + ".patched.blif"
    new_path = prefix + ".new.blif"
    write_blif(old_path, patched, patched.order(), endpoints, inputs)
    write_blif(new_path, new_model, new_model.order(), endpoints, inputs)
    command = ["yosys-abc", "-c", f"cec {old_path} {new_path}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        raise PatchError("yosys-abc is not on PATH") from None
    except subprocess.TimeoutExpired:
        raise PatchError("ABC's cec timed out") from None
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return [line for line in text.splitlines() if "equivalent" in line.lower()][-1].strip()
    pattern = re.search(r"Input pattern:\s*(.*)", text)
    if not pattern:
        raise PatchError("ABC's cec neither proved the patched netlist equal to the new one nor gave a "
                         "counterexample:\n" + text[-2000:])
    counterexample = {}
    for item in pattern.group(1).split():
        name, _, value = item.rpartition("=")
        if name not in names or value not in ("0", "1"):
            raise PatchError(f"unparsed counterexample item {item!r}")
        counterexample[names[name]] = int(value)
    return counterexample


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        old = Netlist(args.old)
        new = Netlist(args.new)
        wanted = {master for master in list(old.masters.values()) + list(new.masters.values())
                  if not (REGISTERS.match(master) or CLOCK_GATES.match(master) or MACROS.match(master)
                          or PHYSICAL.match(master))}
        functions, inputs = read_liberty(args.liberty, wanted)
        old_model = Model(old, functions)
        new_model = Model(new, functions)
        sources = Sources()
        for attempt in range(1, ATTEMPTS + 1):
            patch = make_patch(old_model, new_model, sources, functions, inputs)
            patched = patched_model(old_model, patch, functions)
            proof = prove(patched, new_model, args.out)
            print(f"functional_patch: attempt {attempt}: {len(patch['changed'])} endpoints changed, "
                  f"{len(patch['added'])} cells added, {len(patch['removed'])} removed: "
                  + (proof if isinstance(proof, str) else f"counterexample on {len(proof)} sources"))
            for line in patch["log"]:
                print(f"functional_patch:   {line}")
            if isinstance(proof, str):
                break
            sources.add_pattern(proof)
        else:
            raise PatchError(f"no proof after {ATTEMPTS} attempts")
    except PatchError as error:
        print(f"functional_patch: FAIL {error}")
        return 1
    with open(args.out + ".patch", "w") as handle:
        for name, master, connections in patch["added"]:
            handle.write(f"add {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
                         + "\n")
        for instance, pin, old_net, target in patch["reconnect"]:
            handle.write(f"reconnect {instance} {pin} {old_net} {target}\n")
        for instance in patch["removed"]:
            handle.write(f"remove {instance}\n")
    summary = [
        f"endpoints changed      {len(patch['changed'])}",
        f"cells added            {len(patch['added'])}",
        f"pins reconnected       {len(patch['reconnect'])}",
        f"cells removed          {len(patch['removed'])}",
        f"proof                  {proof}",
    ]
    summary += [f"changed {':'.join(key)}" for key in patch["changed"]]
    with open(args.out + ".proof.txt", "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary[:5]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
