#!/usr/bin/env python3
"""Patch of a laid-out netlist towards a new synthesis of changed RTL.

Both netlists are simulated on the same 4,096 patterns, half uniform random
and half with vectors at small values (Model.leaf_word), keyed by register,
macro and port names, so equal words stand for equal functions.
The comparison is a simulation, not a proof.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
import time
from collections import Counter, defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# patterns that are uniform random; in the others vectors take small values
# or their complements (Model.leaf_word)
UNIFORM = 2048
SMALL = 64
# a vector bit: the name up to its last index, and the index
VECTOR_BIT = re.compile(r"^(.*?)\\?\[(\d+)\\?\][^\[\]]*$")

# cells for gating a base net in place
GATES = ["AND2x2_ASAP7_75t_R", "NAND2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_R", "NOR2x2_ASAP7_75t_R"]
INVERTER = "INVx2_ASAP7_75t_R"
# cells that a rectification may copy from the new netlist instead
COPY_LIMIT = 6


# liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths, wanted):
    cells = {}
    cell_pattern = re.compile(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
    pin_pattern = re.compile(r"pin\s*\(\s*\"?([\w\[\].]+)\"?\s*\)")
    for path in paths:
        cell = None
        pin = None
        depth = 0
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                opens = text.count("{")
                closes = text.count("}")
                if depth == 1 and text.startswith("cell"):
                    match = cell_pattern.match(text)
                    if match and match.group(1) in wanted:
                        cell = {"inputs": [], "outputs": {}, "clocks": set(), "sequential": False}
                        cells[match.group(1)] = cell
                elif cell is not None:
                    if depth == 2 and text.startswith("pin"):
                        match = pin_pattern.match(text)
                        if match:
                            pin = match.group(1)
                    elif depth >= 2 and (text.startswith(("ff", "latch", "statetable"))
                                         or "clock_gating_integrated_cell" in text):
                        cell["sequential"] = True
                    if pin is not None and depth == 3:
                        if text.startswith("direction"):
                            direction = text.split(":")[1].strip(" ;")
                            if direction == "input":
                                cell["inputs"].append(pin)
                            elif direction == "output":
                                cell["outputs"].setdefault(pin, None)
                        elif text.startswith("function"):
                            cell["outputs"][pin] = text.split('"')[1]
                        elif text.startswith("clock") and "true" in text and text.split(":")[0].strip() == "clock":
                            cell["clocks"].add(pin)
                depth += opens - closes
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
    for cell in cells.values():
        cell["functions"] = {pin: compile_function(expression)
                             for pin, expression in cell["outputs"].items() if expression is not None}
    return cells


def compile_function(expression):
    body = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    body = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: "v[%r]" % m.group(1), body)
    body = re.sub(r"\b1\b", "MASK", body)
    return eval("lambda v: (%s) & MASK" % body, {"MASK": MASK})


# netlist dump of eco_netlist.tcl

class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.insts = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "M":
                    pins = {}
                    for item in fields[3].split(",") if fields[3] else []:
                        name, direction = item.rsplit(":", 1)
                        pins[name] = direction
                    self.masters[fields[1]] = (fields[2], pins)
                elif kind == "I":
                    self.insts[fields[1]] = {"master": fields[2], "x": int(fields[3]),
                                             "y": int(fields[4]), "flags": fields[5]}
                elif kind == "P":
                    self.pins[fields[1]][fields[2]] = fields[3]
                elif kind == "T":
                    self.ports[fields[1]] = (fields[2], fields[3])


class Model:
    """A netlist as gates, leaves and endpoints, with a word on every net."""

    def __init__(self, netlist, library, seed):
        self.seed = seed
        self.vectors = {}
        self.gates = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaf_net = {}
        self.endpoints = {}
        self.location = {}
        self.spares = set()
        self.word = {}
        problems = []
        for name, inst in netlist.insts.items():
            master_type, _ = netlist.masters[inst["master"]]
            if master_type not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "BLOCK"):
                continue
            if name.startswith("spare_"):
                self.spares.add(name)
            self.location[name] = (inst["x"], inst["y"])
            pins = netlist.pins.get(name, {})
            cell = library.get(inst["master"])
            if master_type == "BLOCK" or cell is None or cell["sequential"]:
                if master_type == "CORE" and cell is None:
                    problems.append("no liberty cell for %s (%s)" % (inst["master"], name))
                    continue
                directions = netlist.masters[inst["master"]][1]
                clocks = cell["clocks"] if cell else {pin for pin in directions if pin.lower() in ("clk", "clock")}
                for pin, net in pins.items():
                    if directions.get(pin) == "OUTPUT":
                        self.driver[net] = ("leaf", name + "/" + pin)
                        self.leaf_net[name + "/" + pin] = net
                    elif directions.get(pin) == "INPUT" and pin not in clocks:
                        self.endpoints[name + "/" + pin] = net
                        self.loads[net].append((name, pin))
                continue
            functions = cell["functions"]
            if len(functions) != len(cell["outputs"]):
                problems.append("no function for an output of %s" % inst["master"])
            gate = {"master": inst["master"], "inputs": {}, "outputs": {}, "functions": functions}
            for pin in cell["inputs"]:
                gate["inputs"][pin] = pins.get(pin)
                if pins.get(pin) is not None:
                    self.loads[pins[pin]].append((name, pin))
            for pin in cell["outputs"]:
                if pins.get(pin) is not None:
                    gate["outputs"][pin] = pins[pin]
                    self.driver[pins[pin]] = ("gate", name, pin)
            self.gates[name] = gate
        for port, (direction, net) in netlist.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("leaf", "port:" + port)
                self.leaf_net["port:" + port] = net
            elif direction == "OUTPUT":
                self.endpoints["port:" + port] = net
                self.loads[net].append(("port:" + port, None))
        if problems:
            raise SystemExit("eco_cones: " + "; ".join(sorted(set(problems))[:10]))
        self.simulate()

    def leaf_word(self, key):
        """Patterns 0 to UNIFORM - 1 are uniform random. In the rest, each bit
        of a vector (a register or port name with an index) takes the bit of
        a small value (below SMALL) or of its complement, drawn for the whole
        vector in each pattern, so that decodes of a vector against a
        constant, such as a register address, are true on some patterns.
        With uniform patterns alone a 12-bit address decode is true on about
        one pattern in 4,096, and stepping B's patch of run 034 took a base
        net that differs from the new one only at register addresses 0x008
        and above, where the sign-off's equivalence check found it."""
        digest = hashlib.shake_256(("%d:%s" % (self.seed, key)).encode()).digest(WIDTH // 8)
        word = int.from_bytes(digest, "little")
        match = VECTOR_BIT.match(key)
        if match is None:
            return word
        values = self.vector_values(match.group(1))
        index = int(match.group(2))
        structured = 0
        for pattern, (value, inverted) in enumerate(values):
            if ((value >> index) & 1) ^ inverted:
                structured |= 1 << pattern
        return (word & ((1 << UNIFORM) - 1)) | (structured << UNIFORM)

    def vector_values(self, stem):
        cached = self.vectors.get(stem)
        if cached is None:
            digest = hashlib.shake_256(("%d:vector:%s" % (self.seed, stem)).encode()).digest(2 * (WIDTH - UNIFORM))
            cached = [(digest[2 * i] % SMALL, digest[2 * i + 1] & 1) for i in range(WIDTH - UNIFORM)]
            self.vectors[stem] = cached
        return cached

    def evaluate(self, name, pin):
        gate = self.gates[name]
        values = {}
        for input_pin, net in gate["inputs"].items():
            if net is None:
                values[input_pin] = self.leaf_word("open:%s/%s" % (name, input_pin))
            else:
                values[input_pin] = self.net_word(net)
        return gate["functions"][pin](values)

    def net_word(self, net):
        if net in self.word:
            return self.word[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.word:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.word[current] = self.leaf_word("undriven:" + current)
                stack.pop()
            elif source[0] == "leaf":
                self.word[current] = self.leaf_word(source[1])
                stack.pop()
            else:
                _, name, pin = source
                pending = [n for n in self.gates[name]["inputs"].values() if n is not None and n not in self.word]
                if pending:
                    if len(stack) > 200000:
                        raise SystemExit("eco_cones: combinational loop near " + current)
                    stack.extend(pending)
                else:
                    self.word[current] = self.evaluate(name, pin)
                    stack.pop()
        return self.word[net]

    def simulate(self):
        for net in list(self.driver):
            self.net_word(net)
        for net in self.endpoints.values():
            self.net_word(net)

    def propagate(self, override):
        """Words that change when the given load pins see other words, and the
        endpoints among those pins. None for a change too wide to follow."""
        changed = {}
        direct = []
        gate_override = {}
        for (name, pin), word in override.items():
            if name in self.gates:
                gate_override[(name, pin)] = word
            else:
                direct.append((name if pin is None else name + "/" + pin, word))
        frontier = {name for name, _ in gate_override}
        while frontier:
            next_frontier = set()
            for name in frontier:
                gate = self.gates[name]
                values = {}
                for input_pin, input_net in gate["inputs"].items():
                    if (name, input_pin) in gate_override:
                        values[input_pin] = gate_override[(name, input_pin)]
                    elif input_net in changed:
                        values[input_pin] = changed[input_net]
                    elif input_net is None:
                        values[input_pin] = self.leaf_word("open:%s/%s" % (name, input_pin))
                    else:
                        values[input_pin] = self.word[input_net]
                for pin, out_net in gate["outputs"].items():
                    value = gate["functions"][pin](values)
                    if value == changed.get(out_net, self.word[out_net]):
                        continue
                    changed[out_net] = value
                    for load, _ in self.loads.get(out_net, []):
                        if load in self.gates:
                            next_frontier.add(load)
                if len(changed) > 5000:
                    return None, None
            frontier = next_frontier
        return changed, direct


# patch

class Patch:
    def __init__(self, base, new, library, budget):
        self.budget = budget
        self.library = library
        self.base = base
        self.new = new
        self.lines = []
        self.built = {}
        self.cells = 0
        self.count = 0
        self.index = defaultdict(list)
        for net, word in base.word.items():
            source = base.driver.get(net)
            if source and source[0] == "gate" and source[1] in base.spares:
                continue
            self.index[word].append(net)
        self.tried = {}
        self.substitutions = []
        self.route = "copy"
        self.cells_by_route = Counter()
        self.supports = {}
        self.reaches = {}
        self.new_index = None
        self.endpoint_keys = defaultdict(list)
        for key, net in base.endpoints.items():
            self.endpoint_keys[net].append(key)

    def target(self, key):
        return self.new.word[self.new.endpoints[key]]

    def is_right(self, key):
        if key not in self.base.endpoints:
            return False
        return self.base.word[self.base.endpoints[key]] == self.target(key)

    def wrong(self):
        return {key for key in self.new.endpoints if not self.is_right(key)}

    def judge(self, changed, direct, wrong):
        """Endpoints that a change mends, and those that it spoils or alters
        without mending."""
        mended = 0
        spoiled = []
        keys = [(key, changed_word) for changed_net, changed_word in changed.items()
                for key in self.endpoint_keys.get(changed_net, [])]
        for key, value in keys + direct:
            if key in self.new.endpoints and value == self.target(key):
                mended += key in wrong
            else:
                spoiled.append(key)
        return mended, spoiled

    def support(self, model, net):
        """The registers, macros and ports in the cone of net, or None past a
        bound."""
        cache = self.supports.setdefault(id(model), {})
        if net in cache:
            return cache[net]
        found = set()
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            source = model.driver.get(current)
            if source is None:
                continue
            if source[0] == "leaf":
                found.add(source[1])
                continue
            for input_net in model.gates[source[1]]["inputs"].values():
                if input_net is not None and input_net not in seen:
                    seen.add(input_net)
                    stack.append(input_net)
            if len(seen) > 20000:
                found = None
                break
        cache[net] = found
        return found

    def reads_within(self, net, within):
        found = self.support(self.base, net)
        return found is not None and found <= within

    def base_net_for(self, word, near, exclude=(), within=None):
        """The base net with the word that runs nearest to near, the one with
        fewer loads first among equals. With within, a net qualifies only if
        its cone reads nothing else: a sparse function can match another one
        on every pattern, as a wide AND that is never true matches a constant
        or a term that it adds to."""
        candidates = [net for net in self.index.get(word, []) if net not in exclude]
        if within is not None:
            candidates = [net for net in candidates if self.reads_within(net, within)]
        if not candidates:
            return None
        if near is None:
            return min(candidates)

        def cost(net):
            points = []
            source = self.base.driver.get(net)
            if source and source[0] == "gate":
                points.append(self.base.location.get(source[1]))
            elif source and source[0] == "leaf" and "/" in source[1]:
                points.append(self.base.location.get(source[1].rsplit("/", 1)[0]))
            loads = self.base.loads.get(net, [])
            points += [self.base.location.get(name) for name, _ in loads]
            points = [point for point in points if point is not None]
            if not points:
                return (float("inf"), len(loads), net)
            return (min(abs(x - near[0]) + abs(y - near[1]) for x, y in points), len(loads), net)

        return min(candidates, key=cost)

    def near_new(self, key):
        """A place for the cone of a new register's input: the mean of the base
        registers and ports that its new cone reads."""
        points = []
        for net in self.cone(self.new, self.new.endpoints[key], 2000):
            source = self.new.driver.get(net)
            if source and source[0] == "leaf" and "/" in source[1]:
                point = self.base.location.get(source[1].rsplit("/", 1)[0])
                if point is not None:
                    points.append(point)
        if not points:
            return None
        return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    def add_net(self, net, word):
        self.base.word[net] = word
        self.index[word].append(net)

    def set_word(self, net, word):
        old = self.index.get(self.base.word[net])
        if old and net in old:
            old.remove(net)
        self.add_net(net, word)

    def reference_of(self, net):
        return net if net.startswith(("new:", "reg:", "const:")) else "db:" + net

    def model_net(self, reference):
        kind, _, value = reference.partition(":")
        if kind == "db":
            return value
        if kind == "const":
            net = "const:" + value
            self.base.word.setdefault(net, 0 if value == "0" else MASK)
            return net
        return reference

    def resolve(self, new_net, near, exclude=()):
        """A base net, found or built, that carries the new net's word, and
        none of the nets in exclude."""
        if new_net in self.built and self.model_net(self.built[new_net]) not in exclude:
            return self.built[new_net]
        word = self.new.word[new_net]
        if word == 0:
            return "const:0"
        if word == MASK:
            return "const:1"
        existing = self.base_net_for(word, near, exclude, self.support(self.new, new_net))
        if existing is not None:
            return self.reference_of(existing)
        source = self.new.driver.get(new_net)
        if source is None or source[0] == "leaf":
            raise SystemExit("eco_cones: no base net for the new leaf net %s" % new_net)
        _, name, pin = source
        gate = self.new.gates[name]
        inputs = {input_pin: self.resolve(input_net, near, exclude) for input_pin, input_net in gate["inputs"].items()}
        reference = self.add_cell(gate["master"], inputs, pin, gate["functions"], word)
        self.built[new_net] = reference
        return reference

    def add_cell(self, master, inputs, pin, functions, word):
        """Writes a new cell and adds it to the base model, so that later
        searches see it."""
        self.count += 1
        self.cells += 1
        self.cells_by_route[self.route] += 1
        cell = "eco_b_cell_%d" % self.count
        self.lines.append("cell\t%s\t%s" % (cell, master))
        for input_pin, input_reference in inputs.items():
            self.lines.append("conn\t%s\t%s\t%s" % (cell, input_pin, input_reference))
        reference = "new:%s/%s" % (cell, pin)
        model_inputs = {}
        for input_pin, input_reference in inputs.items():
            model_inputs[input_pin] = self.model_net(input_reference)
            self.base.loads[model_inputs[input_pin]].append((cell, input_pin))
        self.base.gates[cell] = {"master": master, "inputs": model_inputs,
                                 "outputs": {pin: reference}, "functions": functions}
        self.base.driver[reference] = ("gate", cell, pin)
        self.add_net(reference, word)
        return reference

    def new_registers(self, report):
        for key, net in sorted(self.new.leaf_net.items()):
            if key.startswith("port:") or key in self.base.leaf_net:
                continue
            name, pin = key.rsplit("/", 1)
            if not self.new.insts_master[name].startswith("DFF"):
                raise SystemExit("eco_cones: %s (%s) is new; only new flops are patched" % (name, self.new.insts_master[name]))
            self.lines.append("newreg\t%s\t%s\t%s" % (name, self.new.insts_master[name], self.new.clock_of[name]))
            reference = "reg:%s/%s" % (name, pin)
            self.base.leaf_net[key] = reference
            self.base.driver[reference] = ("leaf", key)
            self.add_net(reference, self.new.word[net])
            self.built[net] = reference
            for input_pin in self.new.register_inputs[name]:
                open_net = "open:%s/%s" % (name, input_pin)
                self.base.word[open_net] = self.base.leaf_word(open_net)
                self.base.endpoints["%s/%s" % (name, input_pin)] = open_net
                self.base.loads[open_net].append((name, input_pin))
                self.endpoint_keys[open_net].append("%s/%s" % (name, input_pin))
            report.append("new register %s (%s, clock %s)" % (name, self.new.insts_master[name], self.new.clock_of[name]))

    def is_buffer(self, name):
        return self.base.gates[name]["master"].startswith(("BUF", "HB"))

    def tree_root(self, net):
        """The net at the top of the buffer tree that carries net."""
        for _ in range(100):
            source = self.base.driver.get(net)
            if not source or source[0] != "gate" or not self.is_buffer(source[1]):
                break
            upper = next(iter(self.base.gates[source[1]]["inputs"].values()))
            if upper is None:
                break
            net = upper
        return net

    def tree_loads(self, root):
        """Pins that read a buffer tree, the buffers' own inputs aside."""
        pins = []
        stack = [root]
        while stack:
            net = stack.pop()
            for name, pin in self.base.loads.get(net, []):
                if name in self.base.gates and self.is_buffer(name) and not name.startswith("eco_b_"):
                    stack.extend(self.base.gates[name]["outputs"].values())
                else:
                    pins.append((name, pin))
        return pins

    def reach(self, pin_owner):
        """Endpoints in the fanout of an instance, or None past a bound."""
        if pin_owner not in self.base.gates:
            return None
        if pin_owner in self.reaches:
            return self.reaches[pin_owner]
        found = set()
        seen = set()
        stack = [pin_owner]
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            if len(seen) > 20000:
                found = None
                break
            for net in self.base.gates[name]["outputs"].values():
                found.update(self.endpoint_keys.get(net, []))
                for load, _ in self.base.loads.get(net, []):
                    if load in self.base.gates:
                        stack.append(load)
        self.reaches[pin_owner] = found
        return found

    def trial(self, root, new_net, wrong):
        """Load pins of a buffer tree that can read the new net instead, and
        the endpoints that this mends."""
        word = self.new.word[new_net]
        if self.base.word.get(root) == word:
            return None
        pins = [pin for pin in self.tree_loads(root) if not pin[0].startswith("eco_b_")]
        if not pins or len(pins) > 2000:
            return None
        for _ in range(6):
            changed, direct = self.base.propagate({pin: word for pin in pins})
            if changed is None:
                return None
            mended, spoiled = self.judge(changed, direct, wrong)
            if not spoiled:
                return (mended, pins, changed) if mended else None
            spoiled = set(spoiled)
            kept = []
            for pin in pins:
                if pin[1] is None or pin[0] not in self.base.gates:
                    key = pin[0] if pin[1] is None else pin[0] + "/" + pin[1]
                    if key not in spoiled:
                        kept.append(pin)
                    continue
                reach = self.reach(pin[0])
                if reach is not None and not (reach & spoiled):
                    kept.append(pin)
            if not kept or len(kept) == len(pins):
                return None
            pins = kept
        return None

    def cone(self, model, net, limit, matched_stop=False):
        """Nets in the fanin cone of net, nearest first."""
        order = []
        seen = {net}
        queue = [net]
        while queue and len(order) < limit:
            current = queue.pop(0)
            if matched_stop and (self.new.word[current] in self.index or self.new.word[current] in (0, MASK)):
                continue
            order.append(current)
            source = model.driver.get(current)
            if not source or source[0] != "gate":
                continue
            for input_net in model.gates[source[1]]["inputs"].values():
                if input_net is not None and input_net not in seen:
                    seen.add(input_net)
                    queue.append(input_net)
        return order

    # rectification at internal nets

    def new_nets_with(self, word):
        if self.new_index is None:
            self.new_index = defaultdict(list)
            for net, net_word in self.new.word.items():
                self.new_index[net_word].append(net)
        return self.new_index.get(word, [])

    def pin_count(self, model, nets, family):
        """Pins that read the nets, not counting buffers and inverters whose
        outputs stay in the family of words."""
        count = 0
        for net in nets:
            for name, pin in model.loads.get(net, []):
                gate = model.gates.get(name)
                if gate and all(model.word.get(out) in family for out in gate["outputs"].values()):
                    continue
                count += 1
        return count

    def new_reach(self, nets, limit=20000):
        """Endpoints of the new netlist in the fanout of the nets, each with
        its depth in gates, or None past a bound."""
        found = {}
        seen = set(nets)
        level = list(nets)
        depth = 0
        while level:
            depth += 1
            next_level = []
            for net in level:
                for name, pin in self.new.loads.get(net, []):
                    if name in self.new.gates:
                        for out in self.new.gates[name]["outputs"].values():
                            if out not in seen:
                                seen.add(out)
                                next_level.append(out)
                    else:
                        found.setdefault(name if pin is None else name + "/" + pin, depth)
            if len(seen) > limit:
                return None
            level = next_level
        return found

    def change_points(self, wrong):
        """Words of the new netlist that the base lacks in either polarity,
        found in the cones of wrong endpoints, most widely read first."""
        words = set()
        for key in wrong:
            for net in self.cone(self.new, self.new.endpoints[key], 300, matched_stop=True):
                word = self.new.word[net]
                if (~word & MASK) not in self.index:
                    words.add(min(word, ~word & MASK))
        ranked = []
        for word in words:
            family = (word, ~word & MASK)
            nets = self.new_nets_with(word) + self.new_nets_with(~word & MASK)
            pins = self.pin_count(self.new, nets, family)
            if pins >= 2:
                ranked.append((-pins, min(nets), word))
        return [(word, -pins) for pins, _, word in sorted(ranked)]

    def replaced_words(self, word, keys):
        """Base words that word may replace, from the base cones of the
        endpoints that read word in the fewest gates: the four nearest that
        hold word or lie within it, then the nearest of all."""
        gated = {}
        nearest = None
        for key in sorted(keys, key=lambda key: (keys[key], key))[:8]:
            for net in self.cone(self.base, self.base.endpoints[key], 800):
                base_word = self.base.word[net]
                for candidate in (base_word, ~base_word & MASK):
                    if candidate == word or candidate in (0, MASK):
                        continue
                    distance = (candidate ^ word).bit_count()
                    if candidate & word in (word, candidate):
                        gated[candidate] = distance
                    if nearest is None or distance < nearest[0]:
                        nearest = (distance, candidate)
        found = sorted(gated, key=lambda candidate: (gated[candidate], candidate))[:4]
        if nearest is not None and nearest[1] not in found:
            found.append(nearest[1])
        return found

    def copy_cost(self, word):
        """Cells that copying the new netlist's cone of word would take."""
        nets = self.new_nets_with(word)
        if not nets:
            return None
        return len(self.cone(self.new, min(nets), 100, matched_stop=True))

    def gate_over(self, word, outputs, replaced, near, exclude, within):
        """Two-input cells over base nets, one for each wanted word, that gate
        the replaced word with another base word, with an inverter where a
        polarity is missing. None where there is no such word."""
        inside = word & replaced == word
        others = []
        for other in self.index:
            if other in (0, MASK) or other in (replaced, ~replaced & MASK) or not self.index[other]:
                continue
            if inside:
                if other & replaced == word or ~other & replaced == word:
                    others.append(other)
            elif other | replaced == word or (~other & MASK) | replaced == word:
                others.append(other)
        found = {}

        def available(candidate, inverters):
            for polarity in ((candidate, ~candidate & MASK) if inverters else (candidate,)):
                if polarity not in found:
                    found[polarity] = self.base_net_for(polarity, near, exclude, within) is not None
                if found[polarity]:
                    return True
            return False

        # An inverter goes on the other word rather than on the replaced one,
        # since the other word (a valid bit, say) is shared by many points.
        for inverters in (False, True):
            for other in others:
                plan = {}
                pairs = [(a, b) for a in (replaced, ~replaced & MASK) for b in (other, ~other & MASK)]
                pairs.sort(key=lambda pair: not available(pair[0], False))
                for a, b in pairs:
                    if not (available(a, inverters) and available(b, inverters)):
                        continue
                    for master in GATES:
                        value = self.library[master]["functions"]["Y"]({"A": a, "B": b})
                        if value in outputs and value not in plan:
                            plan[value] = (master, a, b)
                if all(output in plan for output in outputs):
                    return {output: self.build_gate(plan[output], output, near, exclude, within) for output in outputs}
        return None

    def build_gate(self, plan, output, near, exclude, within):
        master, *words = plan
        inputs = {}
        for pin, input_word in zip(("A", "B"), words):
            if not self.base_net_for(input_word, near, exclude, within):
                source = self.reference_of(self.base_net_for(~input_word & MASK, near, exclude, within))
                self.add_cell(INVERTER, {"A": source}, "Y", self.library[INVERTER]["functions"], input_word)
            inputs[pin] = self.reference_of(self.base_net_for(input_word, near, exclude, within))
        return self.add_cell(master, inputs, "Y", self.library[master]["functions"], output)

    def rectify_trial(self, word, replaced, reach, wrong):
        """Load pins of the replaced word's nets that the new word can take,
        and the endpoints that this mends. A buffer or inverter of the word
        moves with its whole tree where the tree reads nothing else, so the
        base's fanout repair is kept."""
        words = {replaced: word, ~replaced & MASK: ~word & MASK}

        def in_family(name):
            gate = self.base.gates.get(name)
            return (gate is not None and all(self.base.word.get(out) in words for out in gate["outputs"].values())
                    and any(self.base.word.get(net) in words for net in gate["inputs"].values()))

        pins = {}
        reaches = {}
        stack = []
        for base_word in words:
            for net in self.index.get(base_word, []):
                source = self.base.driver.get(net)
                if not (source and source[0] == "gate" and in_family(source[1])):
                    stack.append(net)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.base.loads.get(net, []):
                if name.startswith("eco_b_"):
                    continue
                if name in self.base.gates:
                    pin_reach = self.reach(name)
                else:
                    pin_reach = {name if pin is None else name + "/" + pin}
                if pin_reach and pin_reach <= reach.keys():
                    pins[(name, pin)] = words[self.base.word[net]]
                    reaches[(name, pin)] = pin_reach
                elif in_family(name):
                    stack.extend(self.base.gates[name]["outputs"].values())
        for _ in range(6):
            if not pins:
                return None
            changed, direct = self.base.propagate(pins)
            if changed is None:
                return None
            mended = 0
            closer = 0
            spoiled = set()
            keys = [(key, changed_word) for changed_net, changed_word in changed.items()
                    for key in self.endpoint_keys.get(changed_net, [])]
            for key, value in keys + direct:
                right = key in self.new.endpoints and value == self.target(key)
                if right and key in wrong:
                    mended += 1
                elif not right and key not in wrong:
                    spoiled.add(key)
                if key in wrong and key in self.new.endpoints:
                    old = self.base.word[self.base.endpoints[key]]
                    closer += (old ^ self.target(key)).bit_count() - (value ^ self.target(key)).bit_count()
            if not spoiled:
                if mended or closer > 0:
                    return mended, pins, changed, {key for key, _ in keys + direct}
                return None
            pins = {pin: value for pin, value in pins.items() if not reaches[pin] & spoiled}
        return None

    def rectify_point(self, word, wrong):
        """The base word that word replaces and the trial of the move, or
        None."""
        if word in self.index or (~word & MASK) in self.index:
            return None
        reach = self.new_reach(self.new_nets_with(word) + self.new_nets_with(~word & MASK))
        if not reach:
            return None
        keys = {key: depth for key, depth in reach.items() if key in wrong}
        if not keys:
            return None
        for replaced in self.replaced_words(word, keys):
            result = self.rectify_trial(word, replaced, reach, wrong)
            if result is not None:
                return replaced, result
        return None

    # rectification at register outputs

    def leaf_words(self):
        """Words of registers, macros and ports in both polarities."""
        words = set()
        for key, net in self.base.leaf_net.items():
            if net.startswith(("reg:", "open:")) or key.split("/")[0] in self.base.spares:
                continue
            words.add(self.base.word[net])
            words.add(~self.base.word[net] & MASK)
        return [word for word in words if word not in (0, MASK)]

    def gate_trial(self, net, gated, wrong):
        """Gate loads of a register's output net that can read the gated word,
        each with its polarity, and the endpoints that this mends. A buffer or
        inverter whose fanout holds an endpoint that the move would spoil
        gives way to its own loads, and any other such load is dropped."""
        pins = {(name, pin): False for name, pin in self.base.loads.get(net, [])
                if name in self.base.gates and not name.startswith("eco_b_")}
        for _ in range(6):
            if not pins:
                return None
            override = {pin: ~gated & MASK if inverted else gated for pin, inverted in pins.items()}
            changed, direct = self.base.propagate(override)
            if changed is None:
                return None
            mended = 0
            spoiled = set()
            keys = [(key, value) for changed_net, value in changed.items()
                    for key in self.endpoint_keys.get(changed_net, [])]
            for key, value in keys + direct:
                right = key in self.new.endpoints and value == self.target(key)
                if right and key in wrong:
                    mended += 1
                elif not right and key not in wrong:
                    spoiled.add(key)
            if not spoiled:
                return (mended, pins, changed, {key for key, _ in keys + direct}) if mended else None
            kept = {}
            for (name, pin), inverted in pins.items():
                reach = self.reach(name)
                if reach is not None and not reach & spoiled:
                    kept[(name, pin)] = inverted
                    continue
                master = self.base.gates[name]["master"]
                if self.is_buffer(name) or master.startswith("INV"):
                    flip = inverted != master.startswith("INV")
                    for out in self.base.gates[name]["outputs"].values():
                        for load in self.base.loads.get(out, []):
                            if load[0] in self.base.gates and not load[0].startswith("eco_b_"):
                                kept[load] = flip
            if kept == pins:
                return None
            pins = kept
        return None

    def gate_registers(self, wrong, report, deadline):
        """Gates a register's output with another register's word where that
        mends what reads it: a select that now also takes a valid bit, say.
        Each register costs one cell, with an inverter where no base net
        carries the other word, and the base's buffer trees stay behind the
        new cell."""
        wrong = set(wrong)
        others = self.leaf_words()
        tried = set()
        for key in sorted(wrong):
            if time.time() > deadline:
                report.append("register gating stopped at its time bound")
                break
            if key not in wrong or key not in self.base.endpoints:
                continue
            wrong_bits = self.base.word[self.base.endpoints[key]] ^ self.target(key)
            trials = 0
            for net in self.cone(self.base, self.base.endpoints[key], 800):
                source = self.base.driver.get(net)
                if not source or source[0] != "leaf" or "/" not in source[1] or net.startswith(("reg:", "open:")):
                    continue
                if net in tried or source[1].split("/")[0] in self.base.spares:
                    continue
                word = self.base.word[net]
                # An AND can only clear patterns and an OR only set them, so
                # the endpoint's wrong patterns decide the gate.
                if wrong_bits & word == wrong_bits:
                    master = "AND2x2_ASAP7_75t_R"
                    candidates = sorted((other for other in others if not other & wrong_bits),
                                        key=lambda other: -(word & other).bit_count())[:6]
                elif wrong_bits & ~word == wrong_bits:
                    master = "OR2x2_ASAP7_75t_R"
                    candidates = sorted((other for other in others if other & wrong_bits == wrong_bits),
                                        key=lambda other: (other & ~word).bit_count())[:6]
                else:
                    continue
                tried.add(net)
                trials += 1
                function = self.library[master]["functions"]["Y"]
                for other in candidates:
                    gated = function({"A": word, "B": other})
                    if gated == word:
                        continue
                    found = self.gate_trial(net, gated, wrong)
                    if found is None:
                        continue
                    mended, pins, changed, touched = found
                    near = self.base.location.get(source[1].split("/")[0])
                    other_net = self.base_net_for(other, near)
                    if other_net is None:
                        other_net = self.add_cell(INVERTER, {"A": self.reference_of(self.base_net_for(~other & MASK, near))},
                                                  "Y", self.library[INVERTER]["functions"], other)
                    cell = self.add_cell(master, {"A": self.reference_of(net), "B": self.reference_of(other_net)},
                                         "Y", self.library[master]["functions"], gated)
                    inverse = None
                    if any(pins.values()):
                        inverse = self.add_cell(INVERTER, {"A": cell}, "Y", self.library[INVERTER]["functions"],
                                                ~gated & MASK)
                    for (name, pin), inverted in pins.items():
                        self.move_pin(name, pin, inverse if inverted else cell)
                    for changed_net, value in changed.items():
                        self.set_word(changed_net, value)
                    for touched_key in touched:
                        if self.is_right(touched_key):
                            wrong.discard(touched_key)
                        else:
                            wrong.add(touched_key)
                    report.append("register gating: %d loads of %s read it through %s with %s, %d endpoints mended"
                                  % (len(pins), source[1], master.split("x")[0], other_net, mended))
                    break
                if key not in wrong or trials >= 3:
                    break

    def rectify(self, wrong, report, deadline):
        """Gates the new netlist's widely read words in at the base nets that
        they replace, and moves those nets' loads, so that cones need not be
        copied. A move may leave an endpoint wrong that was wrong, never the
        reverse."""
        self.route = "rectification"
        wrong = set(wrong)

        # Every point is tried once on the base as it stands, then the points
        # are taken in order of the endpoints that they mend, each tried again
        # on the base that the moves before it leave. A narrow move taken
        # first can spoil a wide one.
        ranked = []
        halfway = (time.time() + deadline) / 2
        for word, pins in self.change_points(wrong):
            if time.time() > halfway:
                report.append("rectification stopped its first pass at half its time with %d points" % len(ranked))
                break
            found = self.rectify_point(word, wrong)
            if found is not None:
                ranked.append((-found[1][0], -pins, word))
        for _, _, word in sorted(ranked):
            if time.time() > deadline:
                report.append("rectification stopped at its time bound")
                break
            found = self.rectify_point(word, wrong)
            if found is None:
                continue
            replaced, (mended, moves, changed, touched) = found
            places = [self.base.location[name] for name, _ in moves if name in self.base.location]
            near = None
            if places:
                near = (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))
            outputs = sorted(set(moves.values()))
            before = self.cells

            # the new gates must not read the trees that move under them
            moved = set()
            stack = [name for name, _ in moves if name in self.base.gates]
            while stack:
                for net in self.base.gates[stack.pop()]["outputs"].values():
                    if net in moved:
                        continue
                    moved.add(net)
                    stack.extend(name for name, _ in self.base.loads.get(net, []) if name in self.base.gates)
            within = self.support(self.new, min(self.new_nets_with(word) + self.new_nets_with(~word & MASK)))
            inside = word & replaced in (word, replaced)
            cells = self.gate_over(word, outputs, replaced, near, moved, within) if inside else None
            if cells is None:
                costs = [self.copy_cost(output) for output in outputs]
                if None in costs or sum(costs) > COPY_LIMIT:
                    continue
                cells = {output: self.resolve(min(self.new_nets_with(output)), near, moved) for output in outputs}
            for (name, pin), output in moves.items():
                self.move_pin(name, pin, self.model_net(cells[output]))
            for changed_net, value in changed.items():
                self.set_word(changed_net, value)
            for key in touched:
                if self.is_right(key):
                    wrong.discard(key)
                else:
                    wrong.add(key)
            report.append("rectification: %d loads of %d nets move to %d new nets (%d cells), %d endpoints mended"
                          % (len(moves), len(self.index.get(replaced, [])) + len(self.index.get(~replaced & MASK, [])),
                             len(outputs), self.cells - before, mended))
        self.route = "substitution"

    def substitute(self, key, wrong, report, least=1):
        """Finds a base net whose loads, read from a new net instead, mend the
        endpoint. A pair qualifies only if the two nets differ on every
        pattern where the endpoint is wrong."""
        new_end = self.new.endpoints[key]
        base_end = self.base.endpoints[key]
        wrong_bits = self.base.word[base_end] ^ self.new.word[new_end]
        new_nets = self.cone(self.new, new_end, 300, matched_stop=True)
        base_nets = [net for net in self.cone(self.base, base_end, 800)
                     if not net.startswith(("reg:", "const:", "open:"))]
        # (base ^ new) & wrong == wrong is new & wrong == ~base & wrong
        flipped = defaultdict(list)
        for net in base_nets:
            flipped[~self.base.word[net] & wrong_bits].append(net)
        pairs = {}
        for new_net in new_nets:
            for net in flipped.get(self.new.word[new_net] & wrong_bits, []):
                root = self.tree_root(net)
                if (root, new_net) not in pairs:
                    pairs[(root, new_net)] = len(self.tree_loads(root))
        best = None
        for (root, new_net), _ in sorted(pairs.items(), key=lambda item: (-item[1], item[0]))[:24]:
            if (root, new_net) not in self.tried:
                self.tried[(root, new_net)] = self.trial(root, new_net, wrong)
            result = self.tried[(root, new_net)]
            if result and (best is None or result[0] > best[0]):
                best = (result[0], new_net, root, result[1])
        if best is None or best[0] < least:
            return False
        self.tried = {}
        mended, new_net, root, pins = best
        reference = self.resolve(new_net, self.near_net(root))
        target_net = self.model_net(reference)
        word = self.base.word[target_net]
        changed, direct = self.base.propagate({pin: word for pin in pins})
        if changed is None or self.judge(changed, direct, wrong)[1]:
            raise SystemExit("eco_cones: moving loads of %s to %s spoils endpoints once built" % (root, reference))
        for name, pin in pins:
            self.move_pin(name, pin, target_net)
        for changed_net, value in changed.items():
            self.set_word(changed_net, value)
        self.substitutions.append((root, target_net))
        report.append("%d loads of the tree at %s read %s: %d endpoints mended" % (len(pins), root, reference, mended))
        return True

    def complete(self, key, wrong, report):
        """Moves, all at once, the pins in the endpoint's cone that earlier
        substitutions left on their old trees."""
        cone_gates = set()
        for net in self.cone(self.base, self.base.endpoints[key], 3000):
            source = self.base.driver.get(net)
            if source and source[0] == "gate":
                cone_gates.add(source[1])
        # only the new nets that the endpoint's new cone holds
        wanted = {self.new.word[net] for net in self.cone(self.new, self.new.endpoints[key], 3000)}
        targets = defaultdict(set)
        for root, target_net in self.substitutions:
            if self.base.word[target_net] in wanted:
                targets[root].add(target_net)
        override = {}
        target = {}
        for root, target_nets in targets.items():
            if len(target_nets) != 1:
                continue
            target_net = next(iter(target_nets))
            for pin in self.tree_loads(root):
                if pin[0] in cone_gates and not pin[0].startswith("eco_b_"):
                    override[pin] = self.base.word[target_net]
                    target[pin] = target_net
        if not override:
            return False
        changed, direct = self.base.propagate(override)
        if changed is None:
            return False
        mended, spoiled = self.judge(changed, direct, wrong)
        if spoiled or not mended:
            return False
        for (name, pin), target_net in target.items():
            self.move_pin(name, pin, target_net)
        for changed_net, value in changed.items():
            self.set_word(changed_net, value)
        report.append("%d pins left on earlier trees moved: %d endpoints mended" % (len(target), mended))
        return True

    def move_pin(self, name, pin, target_net):
        self.supports.pop(id(self.base), None)
        self.reaches = {}
        reference = target_net if target_net.startswith(("new:", "reg:")) else "db:" + target_net
        old_net = self.base.gates[name]["inputs"][pin] if name in self.base.gates else self.base.endpoints[name + "/" + pin]
        self.lines.append("pin\t%s\t%s\t%s" % (name, pin, reference))
        self.base.loads[old_net] = [load for load in self.base.loads[old_net] if load != (name, pin)]
        self.base.loads[target_net].append((name, pin))
        if name in self.base.gates:
            self.base.gates[name]["inputs"][pin] = target_net
        else:
            moved_key = name + "/" + pin
            self.base.endpoints[moved_key] = target_net
            self.endpoint_keys[old_net].remove(moved_key)
            self.endpoint_keys[target_net].append(moved_key)

    def near_net(self, net):
        source = self.base.driver.get(net)
        if source and source[0] == "gate" and source[1] in self.base.location:
            return self.base.location[source[1]]
        return None

    def run(self, report):
        self.new_registers(report)
        wrong = self.wrong()
        report.append("%d endpoints differ from the new netlist" % len(wrong))
        start = time.time()
        deadline = start + self.budget
        self.route = "register gating"
        self.gate_registers(wrong, report, start + self.budget / 3)
        wrong = self.wrong()
        report.append("%d endpoints differ after register gating" % len(wrong))
        self.rectify(wrong, report, deadline)
        wrong = self.wrong()
        report.append("%d endpoints differ after rectification" % len(wrong))

        # Wide substitutions go first, since a narrow one can settle an
        # endpoint that a wide one would have mended with the rest. The search
        # is bounded in time, and what it leaves is copied.
        for least in (16, 2, 1):
            progress = True
            while progress and time.time() < deadline:
                progress = False
                for key in sorted(wrong):
                    if time.time() > deadline:
                        report.append("search stopped after %d s; %d endpoints are copied" % (self.budget, len(wrong)))
                        break
                    while key in wrong and self.substitute(key, wrong, report, least):
                        wrong = self.wrong()
                        progress = True
                    if key in wrong and self.complete(key, wrong, report):
                        wrong = self.wrong()
                        progress = True

        self.route = "copy"
        for key in sorted(self.wrong()):
            if key.startswith("port:"):
                raise SystemExit("eco_cones: output %s changes; ports are not patched" % key)
            name, pin = key.rsplit("/", 1)
            near = self.base.location.get(name) or self.near_new(key)
            reference = self.resolve(self.new.endpoints[key], near)
            self.lines.append("endpoint\t%s\t%s\t%s" % (name, pin, reference))
            old = self.base.endpoints[key]
            self.base.loads[old] = [load for load in self.base.loads[old] if load != (name, pin)]
            self.base.endpoints[key] = self.model_net(reference)
            report.append("endpoint %s from %s" % (key, reference))
        left = self.wrong()
        if left:
            raise SystemExit("eco_cones: %d endpoints still differ, first %s" % (len(left), sorted(left)[0]))
        report.append("cells by route: %d register gating, %d rectification, %d substitution, %d copy; search %.0f s"
                      % (self.cells_by_route["register gating"], self.cells_by_route["rectification"],
                         self.cells_by_route["substitution"], self.cells_by_route["copy"], time.time() - start))


def new_model(netlist, library, seed):
    model = Model(netlist, library, seed)
    model.insts_master = {name: inst["master"] for name, inst in netlist.insts.items()}
    model.clock_of = {}
    model.register_inputs = {}
    sources = {net: "port:" + port for port, (direction, net) in netlist.ports.items() if direction == "INPUT"}
    for name, pins in netlist.pins.items():
        if "GCLK" in pins:
            sources[pins["GCLK"]] = "gate:" + name
    for name, inst in netlist.insts.items():
        cell = library.get(inst["master"])
        if cell is None or not cell["sequential"]:
            continue
        pins = netlist.pins.get(name, {})
        clock_net = None
        for pin in cell["clocks"]:
            clock_net = pins.get(pin)
        model.clock_of[name] = sources.get(clock_net, "none")
        model.register_inputs[name] = {pin: pins.get(pin) for pin in cell["inputs"] if pin not in cell["clocks"]}
    return model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["patch", "compare"])
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--budget", type=float, default=300)
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="ports that scan insertion drives, left out of the comparison")
    args = parser.parse_args()

    base_netlist = Netlist(args.base)
    new_netlist = Netlist(args.new)
    library = read_liberty(args.liberty, set(base_netlist.masters) | set(new_netlist.masters) | set(GATES) | {INVERTER})

    def drop_ignored(model):
        for key in list(model.endpoints):
            if key.startswith("port:") and any(fnmatch.fnmatchcase(key[5:], pattern) for pattern in args.ignore):
                del model.endpoints[key]

    if args.mode == "compare":
        base = Model(base_netlist, library, args.seed)
        new = Model(new_netlist, library, args.seed)
        drop_ignored(new)
        missing = [key for key in new.endpoints if key not in base.endpoints]
        differ = [key for key in new.endpoints if key in base.endpoints
                  and base.word[base.endpoints[key]] != new.word[new.endpoints[key]]]
        extra = sorted({key.rsplit("/", 1)[0] for key in base.leaf_net if key not in new.leaf_net
                        and not key.startswith(("port:", "spare_"))})
        print("eco_cones: %d endpoints compared at seed %d, %d differ, %d missing, %d base registers not in the new netlist"
              % (len(new.endpoints), args.seed, len(differ), len(missing), len(extra)))
        for key in (differ + missing)[:20]:
            print("  " + key)
        for name in extra[:20]:
            print("  extra " + name)
        return 1 if differ or missing or extra else 0

    base = Model(base_netlist, library, args.seed)
    new = new_model(new_netlist, library, args.seed)
    drop_ignored(new)
    patch = Patch(base, new, library, args.budget)
    report = []
    patch.run(report)
    with open(args.out, "w") as handle:
        for line in patch.lines:
            handle.write(line + "\n")
    for line in report:
        print("eco_cones: " + line)
    print("eco_cones: %d cells to build, %d patch lines" % (patch.cells, len(patch.lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
