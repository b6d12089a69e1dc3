#!/usr/bin/env python3
import argparse
import glob
import gzip
import heapq
import random
import os
import re
import shlex
import subprocess
import sys

MACROS = {"fakeram_256x64": {"rd_out"}}
CLOCK_PINS = {"CLK", "clk", "GCLK"}
SCAN_PORTS = ("scan_out",)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# LIBERTY FUNCTIONS
def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)")
    attribute = re.compile(r"^\s*(direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "state": False})
                        pin = None
                    elif kind in ("pin", "bus") and cell is not None:
                        pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                    elif cell is not None:
                        cell["state"] = True
                    continue
                match = attribute.match(line)
                if not match or cell is None:
                    continue
                key, value = match.groups()
                if key == "clock_gating_integrated_cell":
                    cell["state"] = True
                elif pin is not None:
                    pin[key] = value.strip()
    return cells


def compile_function(text, inputs):
    expression = text
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{name}\b", f"v[{name!r}]", expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "M", expression)
    return eval(f"lambda v, M: ({expression}) & M")


class Library:
    """Kind of every cell (gate, register, clock gate, macro), and for gates the compiled output functions."""

    def __init__(self, cells):
        self.kinds = {}
        self.functions = {}
        for name, cell in cells.items():
            outputs = {pin: data for pin, data in cell["pins"].items() if data["direction"] == "output"}
            inputs = sorted(pin for pin, data in cell["pins"].items() if data["direction"] == "input")
            if name in MACROS:
                self.kinds[name] = ("macro", None, inputs)
            elif cell["state"]:
                self.kinds[name] = ("icg" if name.startswith("ICG") else "register", None, inputs)
            elif outputs and all(data["function"] for data in outputs.values()):
                functions = {pin: compile_function(data["function"], inputs) for pin, data in outputs.items()}
                self.kinds[name] = ("gate", functions, inputs)
                self.functions[name] = tuple(sorted((pin, data["function"]) for pin, data in outputs.items()))
        for name in MACROS:
            self.kinds.setdefault(name, ("macro", None, []))

    def kind(self, master):
        if master not in self.kinds:
            fail(f"no Liberty function for cell {master}")
        return self.kinds[master]

    def is_buffer(self, master):
        return self.functions.get(master) in ((("Y", "A"),),)


# NETLIST
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+)?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$", re.S)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


def database_name(name):
    """Name as the layout database holds it: brackets of an escaped name are escaped."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return re.sub(r"\s+", "", name)


def function_name(master):
    """A cell's function: its master's name without drive and flavour."""
    match = re.match(r"^([A-Z]+[0-9]*[A-Z]*?)x[0-9p]+f?_", master)
    return match.group(1) if match else master


class Netlist:
    def __init__(self, path, top, library, spares=None):
        self.path = path
        self.library = library
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.spares = []
        self.spare_masters = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
        if not start:
            fail(f"module {top} not found in {path}")
        end = text.find("endmodule", start.end())
        body = text[text.find(";", start.end()) + 1:end]
        for statement in body.split(";"):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, _, msb, lsb, names = declaration.groups()
                if direction == "wire":
                    continue
                for name in names.split(","):
                    name = plain(name)
                    bits = [name] if msb is None else [f"{name}[{i}]" for i in
                                                       range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
                    (self.inputs if direction == "input" else self.outputs).extend(bits)
                continue
            if statement.strip().startswith("assign"):
                fail(f"assign statements are not read ({path})")
            match = INSTANCE.match(statement)
            if not match:
                fail(f"unparsed statement in {path}: {statement.strip()[:120]}")
            master, name, pins = match.groups()
            connections = {}
            found = CONNECTION.findall(pins)
            if re.sub(r"\\\S+", "", pins).count(".") != len(found):
                fail(f"unparsed connection list of {name} in {path}")
            for pin, net in found:
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                else:
                    connections[pin] = plain(net)
            self.instances[plain(name)] = [master, connections, database_name(name)]
        self.connect()
        if spares:
            self.drop_unused_spares(spares)

    # A spare flop that an earlier metal-only change took is named as the register that it implements, from that
    # change's spare report. Its name in the layout database stays the spare's.
    def rename_spare_registers(self, report):
        try:
            lines = open(report).read().splitlines()
        except OSError as error:
            fail(f"cannot read {report}: {error}")
        for line in lines:
            fields = line.split("\t")
            if fields[0] != "register":
                continue
            if len(fields) != 4 or fields[3] not in self.instances:
                fail(f"spare line names no flop of {self.path}: {line}")
            register = fields[1].replace("\\", "")
            entry = self.instances.pop(fields[3])
            self.instances[register] = entry
        self.connect()

    def is_output(self, master, pin):
        kind, functions, _ = self.library.kind(master)
        base_pin = pin.split("[")[0]
        return (kind == "gate" and pin in functions) or (kind == "macro" and base_pin in MACROS[master]) \
            or (kind in ("register", "icg") and base_pin in ("QN", "Q", "GCLK"))

    def connect(self):
        self.driver = {}
        self.loads = {}
        for name, (master, connections, _) in self.instances.items():
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers in {self.path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        return self.library.kind(self.instances[name][0])[0]

    # A spare serves no function while its gate output has no reader or its flop's data input is on a tie cell.
    # A spare that an ECO took is logic like any other.
    def drop_unused_spares(self, prefix):
        for name, (master, connections, _) in list(self.instances.items()):
            if not name.startswith(prefix):
                continue
            kind, functions, _ = self.library.kind(master)
            if kind == "register":
                driver = self.driver.get(connections.get("D"))
                unused = driver is not None and self.instances[driver[0]][0].startswith("TIE")
            elif kind == "gate" and not master.startswith("TIE"):
                unused = not any(self.loads.get(connections.get(pin)) for pin in functions)
            else:
                unused = False
            if unused:
                self.spares.append(name)
                self.spare_masters[name] = master
                del self.instances[name]
        self.connect()

    def registers(self):
        found = {}
        for name, (master, _, _) in self.instances.items():
            if self.library.kind(master)[0] == "register":
                key = REGISTER_SUFFIX.sub("", name)
                if key in found:
                    fail(f"two registers named {key} in {self.path}")
                found[key] = name
        return found

    def gate_driver(self, net):
        """The gate that drives a net, or None for a register, macro, port or clock gate."""
        driver = self.driver.get(net)
        if driver is None or self.kind(driver[0]) != "gate":
            return None
        return driver[0]


# SIGNATURES
# Every net gets a word of random patterns, evaluated from the same values at the leaves of every netlist:
# register outputs by register name, input ports by name and macro outputs by instance and pin. A quarter of
# the patterns lean to 0 and a quarter to 1, so that wide AND and OR terms also toggle.
def leaf_word(key, width, seed):
    generator = random.Random(f"{seed}:{key}")
    quarter = width // 4
    uniform = generator.getrandbits(width)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    word = (uniform & ((1 << (2 * quarter)) - 1)) | (low << (2 * quarter)) | (high << (3 * quarter))
    for bit, value in FORCED_BITS.get(key, ()):
        word = word | 1 << bit if value else word & ~(1 << bit)
    return word


# Counterexamples of the endpoint proofs, added to every set of patterns: each one holds its leaves at their
# values in a run of COUNTEREXAMPLE_BITS low bits, while every other leaf stays random there.
FORCED_BITS = {}
COUNTEREXAMPLE_BITS = 32
COUNTEREXAMPLES = []


def force_counterexample(model):
    index = len(COUNTEREXAMPLES)
    COUNTEREXAMPLES.append(model)
    for leaf, value in model.items():
        if leaf[0] == "port":
            key = ("port", leaf[1])
        elif leaf[0] == "register":
            key = ("register", leaf[1])
            value = value if leaf[2] == "QN" else not value
        elif leaf[0] == "macro":
            key = ("macro", leaf[1], leaf[2])
        elif leaf[0] == "icg":
            key = ("clock", leaf[1])
        else:
            continue
        bits = FORCED_BITS.setdefault(key, [])
        bits.extend((bit, value) for bit in range(index * COUNTEREXAMPLE_BITS, (index + 1) * COUNTEREXAMPLE_BITS))


def simulate(netlist, width, seed, aliases):
    mask = (1 << width) - 1
    values = {}
    for port in netlist.inputs:
        values[port] = leaf_word(("port", port), width, seed)
    for name, (master, connections, _) in netlist.instances.items():
        kind = netlist.library.kind(master)[0]
        if kind == "register":
            key = REGISTER_SUFFIX.sub("", name)
            key = aliases.get(key, key)
            for pin, net in connections.items():
                if pin in ("QN", "Q"):
                    values[net] = leaf_word(("register", key), width, seed) ^ (mask if pin == "Q" else 0)
        elif kind == "macro":
            for pin, net in connections.items():
                if pin.split("[")[0] in MACROS[master]:
                    values[net] = leaf_word(("macro", name, pin), width, seed)
        elif kind == "icg" and "GCLK" in connections:
            values[connections["GCLK"]] = leaf_word(("clock", name), width, seed)

    # Gates in topological order
    pending = {}
    ready = []
    for name, (master, connections, _) in netlist.instances.items():
        kind, functions, inputs = netlist.library.kind(master)
        if kind != "gate":
            continue
        waiting = sum(1 for pin in inputs if pin in connections and connections[pin] not in values
                      and connections[pin] in netlist.driver)
        pending[name] = waiting
        if waiting == 0:
            ready.append(name)
    netlist.order = []
    while ready:
        name = ready.pop()
        netlist.order.append(name)
        master, connections, _ = netlist.instances[name]
        _, functions, inputs = netlist.library.kind(master)
        pins = {pin: values.get(connections.get(pin), 0) for pin in inputs}
        for pin, function in functions.items():
            net = connections.get(pin)
            if net is None:
                continue
            values[net] = function(pins, mask)
            for load, _ in netlist.loads.get(net, []):
                if load in pending:
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        fail(f"{len(stuck)} gates of {netlist.path} never evaluated (a loop?), such as {stuck[0]}")
    return values


# CONE SIGNATURES
# A hash of the cone of every net down to its leaves, from the functions of its gates and not their names, with
# buffers passed. Endpoints of equal signature in two netlists are equal by construction.
def cone_signatures(netlist):
    signatures = {}

    def leaf(net):
        if net in netlist.inputs:
            return ("port", net)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("open", net)
        name, pin = driver
        kind = netlist.kind(name)
        if kind == "register":
            return ("register", REGISTER_SUFFIX.sub("", name), pin)
        if kind == "gate":
            return None
        return (kind, name, pin)

    for root in list(netlist.driver) + netlist.inputs:
        stack = [root]
        while stack:
            net = stack[-1]
            if net in signatures:
                stack.pop()
                continue
            found = leaf(net)
            if found is not None:
                signatures[net] = hash(found)
                stack.pop()
                continue
            name, output = netlist.driver[net]
            master, connections, _ = netlist.instances[name]
            _, functions, inputs = netlist.library.kind(master)
            sources = [connections.get(pin) for pin in inputs]
            waiting = [source for source in sources if source is not None and source not in signatures]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if netlist.library.is_buffer(master):
                signatures[net] = signatures[sources[0]]
            else:
                signatures[net] = hash((netlist.library.functions[master], output,
                                        tuple(signatures.get(source, hash(source)) for source in sources)))
    return signatures


# ENDPOINTS
# Register data and reset pins, clock gate enables, macro inputs and output ports, keyed alike in every
# netlist. Each maps to the net that it reads and to the pin that a patch would rewire.
def endpoints(netlist):
    found = {}
    for name, (master, connections, _) in netlist.instances.items():
        kind = netlist.library.kind(master)[0]
        if kind == "register":
            key = REGISTER_SUFFIX.sub("", name)
            for pin in ("D", "RESETN", "SETN"):
                if pin in connections:
                    found[("register", key, pin)] = (connections[pin], (name, pin))
        elif kind == "icg":
            if "ENA" in connections:
                found[("icg", name, "ENA")] = (connections["ENA"], (name, "ENA"))
        elif kind == "macro":
            for pin, net in connections.items():
                if pin.split("[")[0] not in MACROS[master] and pin not in CLOCK_PINS:
                    found[("macro", name, pin)] = (net, (name, pin))
    for port in netlist.outputs:
        if not port.startswith(SCAN_PORTS):
            found[("port", port, "")] = (port, ("port", port))
    return found


def clock_source(netlist, net):
    """The clock gate or the port from which a register's clock comes, through buffers."""
    for _ in range(100):
        if net in netlist.inputs:
            return ("port", net)
        name = netlist.gate_driver(net)
        driver = netlist.driver.get(net)
        if driver is not None and netlist.kind(driver[0]) == "icg":
            return ("icg", netlist.instances[driver[0]][2])
        if name is None or "A" not in netlist.instances[name][1]:
            return ("none", net)
        net = netlist.instances[name][1]["A"]
    return ("none", net)


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        fail(f"name {text} cannot be written as one Tcl word")
    return "{" + text + "}"


class Patch:
    """The cells, registers and rewired pins that give the final netlist the functions of the revised one."""

    def __init__(self, revised, final, revised_values, final_values, mask, candidates):
        self.revised = revised
        self.final = final
        self.revised_values, self.revised_second = revised_values
        self.final_values, self.final_second = final_values
        self.mask = mask
        self.candidates = candidates
        self.prefix = "revb"
        self.rewires = {}
        self.cells = []
        self.made = {}
        self.feeds = {}
        self.served = {}
        self.cut_count = 0
        self.by_word = {}
        self.log = []
        self.groups_pins = {}
        self.pin_words = {}
        self.harmed = set()
        self.leaves = set()
        self.twins = {}
        self.prover = None
        self.prove_options = False
        self.copy_roots = set()
        self.final_registers = final.registers()

    # COPIES
    # A net of the revised netlist whose function a net of the final netlist already has is cut there.
    # Otherwise its driver is copied, or an inverter is added where the complement exists.
    def index(self, excluded):
        clock_words = {self.final_values.get(port) for port in ("clk", "ring_clk")}
        self.by_word = {}
        for net, word in self.final_values.items():
            if word in clock_words or net in excluded:
                continue
            loads = self.final.loads.get(net, [])
            if loads and all(pin in ("SI", "SE") for _, pin in loads):
                continue
            self.by_word.setdefault((word, self.final_second.get(net)), []).append(net)

    # Nets match on both sets of patterns, so that a rare function does not meet its equal by chance.
    def words(self, net, inverted=False):
        first = self.revised_values.get(net)
        second = self.revised_second.get(net)
        if first is None or second is None:
            return None
        if inverted:
            return (self.mask & ~first, self.mask & ~second)
        return (first, second)

    # A word that never changed under the patterns is no proof of a constant: an enable that needs many flops
    # at once is 0 in every pattern. Such a net is cut only at its structural twin, the net at the same pin of
    # the gate that drives a register of the same name in the final netlist, or else its driver is copied.
    def constant(self, net, word):
        if word not in ((0, 0), (self.mask, self.mask)):
            return False
        name = self.revised.gate_driver(net)
        return name is None or not self.revised.instances[name][0].startswith("TIE")

    def twin(self, net):
        if net in self.twins:
            return self.twins[net]
        found = None
        for gate, pin in self.revised.loads.get(net, []):
            if self.revised.kind(gate) != "gate":
                continue
            master, connections, _ = self.revised.instances[gate]
            for output in self.revised.library.kind(master)[1]:
                for register, register_pin in self.revised.loads.get(connections.get(output), []):
                    key = REGISTER_SUFFIX.sub("", register)
                    if register_pin != "D" or key not in self.final_registers:
                        continue
                    final_name = self.final_registers[key]
                    driver = self.final.driver.get(self.final.instances[final_name][1].get("D"))
                    if driver is None or self.final.kind(driver[0]) != "gate":
                        continue
                    final_master, final_connections, _ = self.final.instances[driver[0]]
                    candidate = final_connections.get(pin)
                    if function_name(final_master) == function_name(master) and candidate is not None and \
                            self.same_pins(connections, final_connections):
                        found = candidate
                        break
                if found:
                    break
            if found:
                break
        self.twins[net] = found
        return found

    # Two gates correspond only if every pin reads the same patterns in both netlists. Rare strobes all read
    # as 0, so a pin that reads a constant word must also read a net at the same pin of an equal gate, which
    # the ring node's register strobes showed: the write strobes of CTRL and REQUANT are both 0 in every
    # pattern, and a single pin's word chose the wrong one.
    def same_pins(self, revised_connections, final_connections):
        for pin, revised_net in revised_connections.items():
            if pin not in final_connections:
                return False
            final_net = final_connections[pin]
            word = self.words(revised_net)
            final_word = (self.final_values.get(final_net), self.final_second.get(final_net))
            if word is None or final_word != word:
                return False
        return True

    def rank(self, net):
        # Tie outputs first for constants, then nets with fewer loads.
        name = self.final.gate_driver(net)
        tie = name is not None and self.final.instances[name][0].startswith("TIE")
        return (not tie, len(self.final.loads.get(net, [])), net)

    def root(self, net):
        """The net that a buffer tree copies."""
        for _ in range(64):
            name = self.final.gate_driver(net)
            if name is None or not self.final.library.is_buffer(self.final.instances[name][0]):
                return net
            net = self.final.instances[name][1]["A"]
        return net

    # The layout stage wires the nearest of the offered nets, so only buffered copies of the best one are offered:
    # two nets of equal patterns may still differ, but a buffer tree carries one function.
    def offer(self, word):
        nets = sorted(self.by_word[word], key=self.rank)
        source = self.root(nets[0])
        return [net for net in nets if self.root(net) == source][:self.candidates]

    # With a prover, the best-ranked buffer tree whose function is proved equal (or complementary) is offered.
    def offer_checked(self, word, net, inverted):
        if self.prover is None:
            return self.offer(word)
        nets = sorted(self.by_word[word], key=self.rank)
        tried = []
        for candidate in nets:
            source = self.root(candidate)
            if source in tried:
                continue
            tried.append(source)
            if self.prover.equal(net, source, inverted):
                return [other for other in nets if self.root(other) == source][:self.candidates]
            if len(tried) >= 6:
                break
        return None

    def cost(self, net, inverted, limit=64):
        """Cells that a copy of the net would take, counted as a tree and cut off at the limit."""
        word = self.words(net)
        if word is None:
            return limit
        if inverted:
            # A new register's complement costs its inverter each time, because its copies would spread over
            # the die beside the register's own output.
            if net not in self.leaves and (self.words(net, True) in self.by_word or ("not", net) in self.made):
                return 0
            return 1 + self.cost(net, False, limit - 1)
        if self.constant(net, word):
            if net in self.made or self.twin(net):
                return 0
        elif net in self.made or word in self.by_word:
            return 0
        elif self.words(net, True) in self.by_word:
            return 1
        name = self.revised.gate_driver(net)
        if name is None or limit <= 1:
            return limit
        master, connections, _ = self.revised.instances[name]
        total = 1
        for pin in self.revised.library.kind(master)[2]:
            if pin in connections:
                total += self.cost(connections[pin], False, limit - total)
                if total >= limit:
                    return limit
        return total

    def realize(self, net, serve, inverted=False):
        key = ("not", net) if inverted else net
        if key in self.made:
            reference = self.made[key]
            if reference[0] == "new":
                self.mark(reference[1], serve)
            return reference
        word = self.words(net, inverted)
        if word is None:
            fail(f"net {net} of the revised netlist has no value")
        constant = not inverted and self.constant(net, word)
        # The data net of an endpoint that a new register reaches is copied, never cut where it stands.
        forced = not inverted and net in self.copy_roots
        twin = self.twin(net) if constant and not forced else None
        if twin and (self.prover is None or self.prover.equal(net, twin, False)):
            reference = ("base", [other for other in self.by_word.get(word, [twin])
                                  if self.root(other) == self.root(twin)][:self.candidates] or [twin])
            self.cut_count += 1
            self.made[key] = reference
            return reference
        nets = self.offer_checked(word, net, inverted) if word in self.by_word and not constant and not forced \
            else None
        if nets:
            reference = ("base", nets)
            self.cut_count += 1
            self.made[key] = reference
            return reference
        name = None if inverted else self.revised.gate_driver(net)
        complement = (self.mask & ~word[0], self.mask & ~word[1])
        source = None
        if complement in self.by_word and (inverted or (not constant and not forced)):
            nets = self.offer_checked(complement, net, not inverted)
            source = ("base", nets) if nets else None
        if inverted or source is not None:
            cell = {"name": f"{self.prefix}_inv_{len(self.cells)}", "master": "INVx1_ASAP7_75t_R", "pins": {},
                    "output": "Y", "copy": None}
            if source is None:
                cell["inverts"] = net
            else:
                cell["pins"]["A"] = source
                self.cut_count += 1
        elif name is None:
            fail(f"net {net} of the revised netlist is driven by no gate and has no equal in the final netlist")
        else:
            master, connections, _ = self.revised.instances[name]
            cell = {"name": f"{self.prefix}_gate_{len(self.cells)}", "master": master, "pins": {},
                    "output": self.revised.driver[net][1], "copy": name}
        self.cells.append(cell)
        reference = ("new", f"{self.prefix}_net_{len(self.cells) - 1}")
        cell["pins"][cell["output"]] = reference
        self.made[key] = reference
        self.mark(reference[1], serve)
        sources = []
        if "inverts" in cell:
            sources.append(("A", net))
        elif cell["copy"]:
            master, connections, _ = self.revised.instances[cell["copy"]]
            sources = [(pin, connections[pin]) for pin in self.revised.library.kind(master)[2] if pin in connections]
        for pin, source_net in sources:
            source = self.realize(source_net, serve)
            cell["pins"][pin] = source
            if source[0] == "new":
                self.feeds.setdefault(reference[1], []).append(source[1])
        return reference

    # A gate of the patch that combines a net of the final netlist with a copy of a revised net.
    def realize_gate(self, kind, net, option, inverted, serve):
        key = (kind, net, option, inverted)
        if key in self.made:
            self.mark(self.made[key][1], serve)
            return self.made[key]
        masters = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R", "xor": "XOR2x2_ASAP7_75t_R",
                   "nand": "NAND2x2_ASAP7_75t_R", "nor": "NOR2x2_ASAP7_75t_R"}
        cell = {"name": f"{self.prefix}_gate_{len(self.cells)}", "master": masters[kind], "pins": {"A": ("base", [net])},
                "output": "Y", "copy": None}
        self.cells.append(cell)
        reference = ("new", f"{self.prefix}_net_{len(self.cells) - 1}")
        cell["pins"]["Y"] = reference
        self.made[key] = reference
        self.mark(reference[1], serve)
        if isinstance(option, str):
            source = self.realize(option, serve, inverted)
        else:
            source = self.realize_term(option, serve)
        cell["pins"]["B"] = source
        if source[0] == "new":
            self.feeds.setdefault(reference[1], []).append(source[1])
        return reference

    def realize_term(self, term, serve):
        if term in self.made:
            self.mark(self.made[term][1], serve)
            return self.made[term]
        kind, first, first_inverted, second, second_inverted = term
        cell = {"name": f"{self.prefix}_gate_{len(self.cells)}", "master": "AND2x2_ASAP7_75t_R" if kind == "and"
                else "OR2x2_ASAP7_75t_R", "pins": {}, "output": "Y", "copy": None}
        self.cells.append(cell)
        reference = ("new", f"{self.prefix}_net_{len(self.cells) - 1}")
        cell["pins"]["Y"] = reference
        self.made[term] = reference
        self.mark(reference[1], serve)
        for pin, net, inverted in (("A", first, first_inverted), ("B", second, second_inverted)):
            source = self.realize(net, serve, inverted)
            cell["pins"][pin] = source
            if source[0] == "new":
                self.feeds.setdefault(reference[1], []).append(source[1])
        return reference

    # Every new gate of a cone serves the pins that the cone reaches, also where a cone reuses gates made earlier.
    def mark(self, net_name, serve):
        pending = [net_name]
        while pending:
            net = pending.pop()
            if serve in self.served.setdefault(net, set()):
                continue
            self.served[net].add(serve)
            pending.extend(self.feeds.get(net, []))


def forward_cone(netlist, pins):
    """Nets whose function can change when the given gate pins are rewired."""
    nets = set()
    queue = []
    for name, _ in pins:
        if name != "port" and netlist.kind(name) == "gate":
            queue.append(name)
    seen = set()
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        master, connections, _ = netlist.instances[name]
        for pin, net in connections.items():
            if netlist.is_output(master, pin):
                nets.add(net)
                for load, _ in netlist.loads.get(net, []):
                    if netlist.kind(load) == "gate":
                        queue.append(load)
    return nets


def backward_cone(netlist, nets):
    """Nets that the given nets depend on through gates."""
    cone = set()
    queue = list(nets)
    while queue:
        net = queue.pop()
        if net in cone:
            continue
        cone.add(net)
        name = netlist.gate_driver(net)
        if name is None:
            continue
        master, connections, _ = netlist.instances[name]
        for pin in netlist.library.kind(master)[2]:
            if pin in connections:
                queue.append(connections[pin])
    return cone


# RECTIFICATION
# A group of gate pins that only changed endpoints depend on may read a new function. The endpoints below the
# group are evaluated with its pins held at 0 and at 1, which gives the values that the pins must take where it
# matters. A net of the revised netlist that has them, or the signal that the pins read now gated with such a net,
# is then wired to the pins, once it also mends those endpoints under a second, independent set of patterns.
# A group is every reader of one net; for a net that unchanged endpoints also read, the readers of it and of its
# buffer tree that lead only to changed endpoints; or the readers of every copy of one signal that repair left.
# The groups that reach the most endpoints still wrong go first, so that one new net serves a whole register
# group. Endpoints that another path of the change also reaches are left to a later group, and may meanwhile move
# further from their targets only where the group mends endpoints of their own register group. A group whose
# readers want different functions is split into its pins.
def rectify(final, revised, final_values, revised_values, mask, changed, final_ends, revised_ends, frozen, patch,
            barred, leaves, cone_limit=4000, pool_limit=3000, options_tried=24):
    level = {name: index for index, name in enumerate(final.order)}
    values = [dict(words) for words in final_values]
    targets = {}
    pin_targets = {}
    for index, key in enumerate(changed):
        entry = (index, key, [words[revised_ends[key][0]] for words in revised_values])
        targets.setdefault(final_ends[key][0], []).append(entry)
        pin_targets[final_ends[key][1]] = entry
    moved = [{}, {}]

    def wrong_bits():
        bits = 0
        for output, entries in targets.items():
            for index, key, target in entries:
                for seed in (0, 1):
                    if moved[seed].get(key, values[seed].get(output)) != target[seed]:
                        bits |= 1 << index
        return bits

    def outputs_of(name):
        master, connections, _ = final.instances[name]
        return [connections[pin] for pin in final.library.kind(master)[1] if pin in connections]

    # Changed endpoints that each net of the region reaches, from the endpoints back.
    region = backward_cone(final, list(targets)) - frozen
    reach = {}
    for net in sorted(region, key=lambda net: level.get(final.driver.get(net, ("",))[0], -1), reverse=True):
        bits = 0
        for index, key, target in targets.get(net, []):
            bits |= 1 << index
        for load, pin in final.loads.get(net, []):
            if (load, pin) in pin_targets:
                bits |= 1 << pin_targets[(load, pin)][0]
            elif final.kind(load) == "gate":
                for output in outputs_of(load):
                    bits |= reach.get(output, 0)
        reach[net] = bits

    def pin_reach(pin):
        if pin in pin_targets:
            return 1 << pin_targets[pin][0]
        if pin[0] == "port" or final.kind(pin[0]) != "gate":
            return 0
        bits = 0
        for output in outputs_of(pin[0]):
            bits |= reach.get(output, 0)
        return bits

    # Readers that feed a scan input, also through buffers, keep their net, so that no chain runs through the patch.
    scan_feeders = {}

    def feeds_scan(name):
        if name not in scan_feeders:
            scan_feeders[name] = False
            for output in outputs_of(name):
                for load, pin in final.loads.get(output, []):
                    if pin in ("SI", "SE") or (final.kind(load) == "gate" and re.match(r"(BUF|INV|HB)",
                                                                                      final.instances[load][0])
                                               and feeds_scan(load)):
                        scan_feeders[name] = True
        return scan_feeders[name]

    # Readers of a net as (pin, inverted). A buffer or inverter that also feeds a scan input is passed: its other
    # readers take the new net in its place, the inverter's in the complement.
    def readers(net, inverted=False):
        found = []
        for load, pin in final.loads.get(net, []):
            if pin in ("SI", "SE"):
                continue
            if load != "port" and final.kind(load) == "gate" and feeds_scan(load):
                function = final.library.functions.get(final.instances[load][0])
                if function == (("Y", "A"),):
                    found += readers(outputs_of(load)[0], inverted)
                elif function == (("Y", "!A"),):
                    found += readers(outputs_of(load)[0], not inverted)
                continue
            found.append(((load, pin), inverted))
        return found

    # The readers of a net that unchanged endpoints also read, through its buffers, that lead to changed ones.
    def tree_pins(net):
        pins = []
        queue = [net]
        while queue:
            current = queue.pop()
            for (load, pin), inverted in readers(current):
                if final.kind(load) == "gate" and final.library.is_buffer(final.instances[load][0]) \
                        and outputs_of(load)[0] in frozen and not inverted:
                    queue.append(outputs_of(load)[0])
                elif pin_reach((load, pin)):
                    pins.append(((load, pin), inverted))
        return pins

    def net_pins(net):
        return readers(net) if net in region else tree_pins(net)

    groups = {}
    touching = []
    for net in region:
        pins = readers(net)
        if pins:
            groups[("net", net)] = pins
            touching.append(net)
    for net in frozen:
        if any(pin_reach(pin) for pin, inverted in readers(net)):
            pins = tree_pins(net)
            if pins:
                groups[("tree", net)] = pins
                touching.append(net)

    # Repair and remapping leave copies of one signal, some inverted, each with its own readers. A change of the
    # signal must reach all of them at once, so the copies form one more group, whose inverted copies take the
    # complement of the new net.
    copies = {}
    for net in touching:
        first, second = values[0].get(net), values[1].get(net)
        if first is None or second is None:
            continue
        key = min((first, second), (mask & ~first, mask & ~second))
        copies.setdefault(key, []).append((net, (first, second) != key))
    for key, members in copies.items():
        if len(members) < 2 or len(members) > 64:
            continue
        names = {net for net, inverted in members}
        pins = []
        for net, inverted in members:
            name = final.gate_driver(net)
            if name is not None and final.instances[name][1].get("A") in names and \
                    final.library.functions.get(final.instances[name][0]) in ((("Y", "A"),), (("Y", "!A"),)):
                continue
            pins += [(pin, inverted != flip) for pin, flip in net_pins(net)]
        groups[("copies", members[0][0])] = pins

    def group_reach(pins):
        bits = 0
        for pin, inverted in pins:
            bits |= pin_reach(pin)
        return bits

    def cone_of(pins):
        gates = set()
        queue = []
        for (name, pin), inverted in pins:
            if name != "port" and final.kind(name) == "gate" and name not in gates:
                gates.add(name)
                queue.extend(outputs_of(name))
        while queue and len(gates) <= cone_limit:
            current = queue.pop()
            for load, pin in final.loads.get(current, []):
                if load in gates or final.kind(load) != "gate":
                    continue
                gates.add(load)
                queue.extend(outputs_of(load))
        return sorted(gates, key=level.get)

    def evaluate(seed, gates, pins, word):
        forced = {}
        for (name, pin), inverted in pins:
            forced.setdefault(name, {})[pin] = mask & ~word if inverted else word
        current = values[seed]
        changed_values = {}
        for name in gates:
            master, connections, _ = final.instances[name]
            _, functions, inputs = final.library.kind(master)
            words = {pin: changed_values.get(connections.get(pin), current.get(connections.get(pin), 0))
                     for pin in inputs}
            for pin in inputs:
                if (name, pin) in patch.pin_words:
                    words[pin] = patch.pin_words[(name, pin)][seed]
            for pin, forced_word in forced.get(name, {}).items():
                words[pin] = forced_word
            for pin, function in functions.items():
                if pin in connections:
                    changed_values[connections[pin]] = function(words, mask)
        return changed_values

    def endpoint_words(seed, gates, pins, evaluated, word):
        found = []
        for name in gates:
            for output in outputs_of(name):
                for entry in targets.get(output, []):
                    found.append((entry, evaluated[output]))
        for pin, inverted in pins:
            if pin in pin_targets:
                found.append((pin_targets[pin], mask & ~word if inverted else word))
        return found

    pools = {}

    def revised_pool(keys):
        pool = []
        seen = set()
        for key in keys:
            if key not in pools:
                found = []
                queue = [revised_ends[key][0]]
                position = 0
                visited = set()
                while position < len(queue) and len(found) < pool_limit:
                    net = queue[position]
                    position += 1
                    if net in visited:
                        continue
                    visited.add(net)
                    found.append(net)
                    name = revised.gate_driver(net)
                    if name is not None:
                        master, connections, _ = revised.instances[name]
                        queue.extend(connections[pin] for pin in revised.library.kind(master)[2] if pin in connections)
                pools[key] = found
            for net in pools[key]:
                if net not in seen:
                    seen.add(net)
                    pool.append(net)
        return pool

    costs = {}

    def cost(net, inverted):
        if (net, inverted) not in costs:
            costs[(net, inverted)] = patch.cost(net, inverted)
        return costs[(net, inverted)]

    # A condition is a revised net, or a gate of two: (kind, first, inverted, second, inverted).
    def term_word(seed, term):
        if isinstance(term, str):
            return revised_values[seed][term]
        kind, first, first_inverted, second, second_inverted = term
        first_word = revised_values[seed][first] ^ (mask if first_inverted else 0)
        second_word = revised_values[seed][second] ^ (mask if second_inverted else 0)
        return first_word & second_word if kind == "and" else first_word | second_word

    # The net that a group's pins read now, with its value, if they all read one net that no rewire feeds. A net
    # that a gate of the patch reads stays as it is, so no later group may change it.
    pinned = set()

    def current_source(pins):
        nets = set()
        for (name, pin), flip in pins:
            if flip or (name, pin) in patch.rewires or name == "port":
                return None
            nets.add(final.instances[name][1].get(pin))
        # Buffered copies of one net count as that net; the gate reads the one nearest the source.
        if None in nets or len({(values[0].get(net), values[1].get(net)) for net in nets}) != 1:
            return None
        net = min(nets, key=lambda item: level.get(final.driver.get(item, ("",))[0], -1))
        return net, values[0][net]

    # Lazy greedy: a group's count only falls as endpoints are mended, so a stale count is refreshed when it
    # comes to the top and the group is put back if it no longer leads.
    # The first round takes only options of a few cells, or of a cell for every eight endpoints that the group
    # mends, so that a cheap gate on one group is not hidden by a dear copy on another group that reaches the same
    # endpoints, and a shared enable still comes ahead of the per-bit gates that it saves. The second round takes any.
    def rectify_round(cheap):
        nonlocal wrong
        heap = [(-bin(group_reach(pins) & wrong).count("1"), candidate, group_reach(pins))
                for candidate, pins in groups.items()]
        heapq.heapify(heap)
        deferred = []
        substitutions = 0
        while wrong and heap:
            stale, candidate, bits = heapq.heappop(heap)
            count = bin(bits & wrong).count("1")
            if count == 0:
                continue
            if count < -stale:
                heapq.heappush(heap, (-count, candidate, bits))
                continue
            pins = groups[candidate]
            gates = cone_of(pins)
            if len(gates) > cone_limit or any(output in pinned for name in gates for output in outputs_of(name)):
                continue
            low = endpoint_words(0, gates, pins, evaluate(0, gates, pins, 0), 0)
            high = endpoint_words(0, gates, pins, evaluate(0, gates, pins, mask), mask)
            need_high = 0
            need_low = 0
            reached = []
            mends = 0
            for ((index, key, target), low_word), (_, high_word) in zip(low, high):
                if (target[0] ^ low_word) & (target[0] ^ high_word):
                    continue
                reached.append((index, key, target))
                mends |= wrong & (1 << index)
                need_high |= target[0] ^ low_word
                need_low |= target[0] ^ high_word
            care = need_high | need_low
            if need_high & need_low or not care or not mends:
                if len(pins) > 1:
                    for pin, inverted in pins:
                        split = ("pin", pin)
                        if split not in groups:
                            groups[split] = [(pin, False)]
                            heapq.heappush(heap, (-bin(pin_reach(pin) & wrong).count("1"), split, pin_reach(pin)))
                deferred.append((candidate, bits))
                continue
            # Options: a net of the revised netlist as it is, or the signal that the pins read now gated by one, with
            # an AND, an OR, an exclusive OR, a NAND or a NOR gate. The second kind is what a hand-made ECO does with a new condition. Where no
            # single net serves as the condition, it may be a gate of a new register's output and another net.
            source = current_source(pins)
            pool = revised_pool([key for index, key, target in reached])
            options = []
            for option in pool:
                word = revised_values[0].get(option)
                if word is None:
                    continue
                for inverted in (False, True):
                    if (candidate, option, inverted) in barred:
                        continue
                    gate_word = word ^ (mask if inverted else 0)
                    if not (gate_word ^ need_high) & care:
                        options.append((cost(option, inverted), "net", option, inverted))
                    if source is None:
                        continue
                    now = source[1]
                    if not need_high & ~now and not need_high & ~gate_word and not need_low & now & gate_word:
                        options.append((1 + cost(option, inverted), "and", option, inverted))
                    if not need_low & now and not need_low & gate_word and not need_high & ~now & ~gate_word:
                        options.append((1 + cost(option, inverted), "or", option, inverted))
                    if not ((now ^ gate_word) ^ need_high) & care:
                        options.append((1 + cost(option, inverted), "xor", option, inverted))
                    if not ((mask & ~(now & gate_word)) ^ need_high) & care:
                        options.append((1 + cost(option, inverted), "nand", option, inverted))
                    if not ((mask & ~(now | gate_word)) ^ need_high) & care:
                        options.append((1 + cost(option, inverted), "nor", option, inverted))
            if source is not None and not any(price <= 4 for price, kind, option, inverted in options):
                now = source[1]
                # The condition must be 1 on the ones and 0 on the zeros. An exclusive OR flips the bits that the
                # pins need changed, which suits a count that steps by one.
                demands = [("xor", (need_high & ~now) | (need_low & now), (need_high & now) | (need_low & ~now))]
                if not need_high & ~now:
                    demands.append(("and", need_high, need_low & now))
                if not need_low & now:
                    demands.append(("or", need_high & ~now, need_low))
                if not need_low & ~now:
                    demands.append(("nand", need_low, need_high & now))
                if not need_high & now:
                    demands.append(("nor", need_low & ~now, need_high))
                for kind, ones, zeros in demands:
                    for term_kind in ("and", "or"):
                        for first in leaves:
                            for first_inverted in (False, True):
                                first_word = revised_values[0][first] ^ (mask if first_inverted else 0)
                                if term_kind == "and" and ones & ~first_word or term_kind == "or" and zeros & first_word:
                                    continue
                                for second in pool:
                                    word = revised_values[0].get(second)
                                    if word is None or second == first:
                                        continue
                                    for second_inverted in (False, True):
                                        second_word = word ^ (mask if second_inverted else 0)
                                        if term_kind == "and":
                                            if ones & ~second_word or zeros & first_word & second_word:
                                                continue
                                        elif zeros & (first_word | second_word) or ones & ~first_word & ~second_word:
                                            continue
                                        term = (term_kind, first, first_inverted, second, second_inverted)
                                        options.append((2 + cost(first, first_inverted)
                                                        + cost(second, second_inverted), kind, term, False))

            def option_words(kind, option, inverted):
                found = []
                for seed in (0, 1):
                    word = term_word(seed, option) ^ (mask if inverted else 0)
                    if kind == "and":
                        word &= values[seed][source[0]]
                    elif kind == "or":
                        word |= values[seed][source[0]]
                    elif kind == "xor":
                        word ^= values[seed][source[0]]
                    elif kind == "nand":
                        word = mask & ~(word & values[seed][source[0]])
                    elif kind == "nor":
                        word = mask & ~(word | values[seed][source[0]])
                    found.append(word)
                return found

            choice = None
            # On equal price a net as it is comes first, because a later group can read it at no cost.
            for price, kind, option, inverted in sorted(options, key=lambda item: (item[0], item[1] != "net",
                                                                                    str(item[2])))[:options_tried]:
                if cheap is not None and price > max(cheap, count // 8):
                    break
                # The new net must mend the endpoints that it reaches under the second patterns, and may bring no
                # other endpoint further from its target under either set.
                words = option_words(kind, option, inverted)
                fits = True
                harmed = set()
                for seed in (0, 1):
                    evaluated = evaluate(seed, gates, pins, words[seed])
                    for entry, found in endpoint_words(seed, gates, pins, evaluated, words[seed]):
                        target = entry[2][seed]
                        if seed == 1 and entry in reached and found != target:
                            fits = False
                        before = moved[seed].get(entry[1], values[seed].get(final_ends[entry[1]][0]))
                        if bin(found ^ target).count("1") > bin(before ^ target).count("1"):
                            harmed.add(entry[1])
                    if not fits:
                        break
                # An endpoint may be moved away only by a net that mends endpoints of its own register group.
                mended_groups = {re.sub(r"\[\d+\]", "", key[1]) for index, key, target in reached}
                if any(re.sub(r"\[\d+\]", "", key[1]) not in mended_groups for key in harmed):
                    fits = False
                # Where the patterns can't show a rare change, the option must also be proved at every endpoint pin
                # of the group, and a group of inner pins is left to the endpoints' own pins.
                if fits and patch.prove_options:
                    fits = all(pin in pin_targets for pin, flip in pins) and \
                        all(patch.prover.equal_option(revised_ends[pin_targets[pin][1]][0], kind, option,
                                                      inverted != flip, source[0] if source else None)
                            for pin, flip in pins)
                if fits:
                    choice = (price, kind, option, inverted)
                    break
            if choice is None:
                deferred.append((candidate, bits))
                continue

            price, kind, option, inverted = choice
            words = option_words(kind, option, inverted)
            affected = 0
            for seed in (0, 1):
                word = words[seed]
                evaluated = evaluate(seed, gates, pins, word)
                for entry, found in endpoint_words(seed, gates, pins, evaluated, word):
                    before = moved[seed].get(entry[1], values[seed].get(final_ends[entry[1]][0]))
                    if bin(found ^ entry[2][seed]).count("1") > bin(before ^ entry[2][seed]).count("1"):
                        patch.harmed.add(entry[1])
                values[seed].update(evaluated)
                for entry, found in endpoint_words(seed, gates, pins, evaluated, word):
                    affected |= 1 << entry[0]
                for pin, flip in pins:
                    if pin in pin_targets:
                        moved[seed][pin_targets[pin][1]] = mask & ~word if flip else word
            for pin, flip in pins:
                if kind == "net":
                    patch.rewires[pin] = ("net", option, inverted != flip, None)
                else:
                    patch.rewires[pin] = (kind, option, inverted, source[0])
                patch.pin_words[pin] = [mask & ~word if flip else word for word in words]
            if kind != "net":
                pinned.add(source[0])
            patch.log.append((candidate, len(reached), option, inverted, price, [key for index, key, target in reached]))
            patch.groups_pins[candidate] = [pin for pin, flip in pins]
            wrong = wrong_bits()
            substitutions += 1
            kept = []
            for entry in deferred:
                if entry[1] & affected:
                    heapq.heappush(heap, (-bin(entry[1] & wrong).count("1"),) + entry)
                else:
                    kept.append(entry)
            deferred = kept
        return substitutions

    wrong = wrong_bits()
    substitutions = rectify_round(3) + rectify_round(None)
    left = [key for index, key in enumerate(changed) if wrong >> index & 1]
    return substitutions, left


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synth", required=True, help="netlist the base layout was built from")
    parser.add_argument("--base-final", required=True, help="netlist of the base's final database")
    parser.add_argument("--revised", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch description read by the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="scmb")
    parser.add_argument("--width", type=int, default=16384, help="random patterns per net")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--candidates", type=int, default=12, help="equal nets offered for each cut")
    parser.add_argument("--prefix", default="revb", help="start of the names of new cells and nets")
    parser.add_argument("--prove-cuts", help="SAT solver command that takes a CNF file and a proof file "
                        "and exits 10 or 20; every cut is then proved")
    parser.add_argument("--spares-only", action="store_true", help="build every new gate from the spares' functions")
    parser.add_argument("--spares", default="spare_", help="name prefix of the spare cells, which serve no function")
    parser.add_argument("--renamed", help="spare report of an earlier metal-only change, whose spare flops are "
                        "named as the registers that they implement")
    parser.add_argument("--prove-endpoints", action="store_true", help="with --prove-cuts, prove the endpoints that "
                        "the patterns find equal but whose cones differ, and every patched endpoint")
    arguments = parser.parse_args()
    if arguments.prove_endpoints and not arguments.prove_cuts:
        fail("--prove-endpoints needs the solver of --prove-cuts")

    libraries = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
    if not libraries:
        fail("no Liberty files")
    library = Library(read_liberty(libraries))
    base = Netlist(arguments.base_synth, arguments.top, library)
    final = Netlist(arguments.base_final, arguments.top, library, arguments.spares)
    if arguments.renamed:
        final.rename_spare_registers(arguments.renamed)
    revised = Netlist(arguments.revised, arguments.top, library)
    report = []

    def note(line):
        print(line)
        report.append(line)

    note(f"netlists: base {len(base.instances)} cells, final {len(final.instances)}, revised {len(revised.instances)}")
    if final.spares:
        note(f"spare cells of the final netlist, left out: {len(final.spares)}")

    # REGISTERS
    base_registers = base.registers()
    final_registers = final.registers()
    revised_registers = revised.registers()
    missing = sorted(set(base_registers) - set(final_registers))
    if missing:
        fail(f"{len(missing)} registers of the base netlist are not in the final one, such as {missing[0]}")

    # A register that layout repair copied has the D net of its original and stands for it.
    aliases = {}
    by_data = {}
    for key, name in final_registers.items():
        if key in base_registers:
            by_data.setdefault(final.instances[name][1].get("D"), key)
    for key in sorted(set(final_registers) - set(base_registers)):
        original = by_data.get(final.instances[final_registers[key]][1].get("D"))
        if original is None:
            fail(f"register {key} of the final netlist has no original in the base netlist")
        aliases[key] = original
    if aliases:
        note(f"register copies in the final netlist: {len(aliases)}")

    new_registers = sorted(set(revised_registers) - set(base_registers))
    removed_registers = sorted(set(base_registers) - set(revised_registers))
    note(f"registers: base {len(base_registers)}, revised {len(revised_registers)}, "
         f"new {len(new_registers)}, removed {len(removed_registers)}")

    # SIGNATURES
    width = arguments.width
    mask = (1 << width) - 1
    base_values = simulate(base, width, arguments.seed, {})
    final_values = simulate(final, width, arguments.seed, aliases)
    revised_values = simulate(revised, width, arguments.seed, {})
    final_second = simulate(final, width, f"{arguments.seed}-second", aliases)
    revised_second = simulate(revised, width, f"{arguments.seed}-second", {})

    # The final database must implement the base netlist at every endpoint, else the patch has no footing.
    base_ends = endpoints(base)
    final_ends = endpoints(final)
    revised_ends = endpoints(revised)
    differing = [key for key, (net, _) in base_ends.items()
                 if key in final_ends and base_values.get(net) != final_values.get(final_ends[key][0])]
    absent = [key for key in base_ends if key not in final_ends]
    if differing or absent:
        fail(f"the final netlist differs from the base netlist at {len(differing)} endpoints and lacks "
             f"{len(absent)}, such as {(differing + absent)[0]}")
    note(f"endpoints: {len(base_ends)} in the base netlist, all equal in the final netlist")

    changed = []
    for key, (net, _) in sorted(revised_ends.items()):
        if key[0] == "register" and key[1] in new_registers:
            continue
        if key not in base_ends:
            fail(f"endpoint {key} of the revised netlist is not in the base netlist")
        if revised_values.get(net) != base_values.get(base_ends[key][0]):
            changed.append(key)
    dropped = [key for key in base_ends if key not in revised_ends and
               not (key[0] == "register" and key[1] in removed_registers)]
    if dropped:
        fail(f"{len(dropped)} endpoints of the base netlist are not in the revised one, such as {dropped[0]}")

    # ENDPOINT PROOFS
    # A change that needs a rare condition, such as a configuration load, leaves every pattern as it was. An
    # endpoint whose cone differs from the base's and reads a rare net is therefore proved equal by the solver.
    # A net is rare where it holds one value in all but a 1,024th of either set of patterns. Each refuted endpoint
    # joins the changed ones, and its counterexample joins the patterns, so that the patch can be chosen on them.
    if arguments.prove_endpoints:
        base_signatures = cone_signatures(base)
        revised_signatures = cone_signatures(revised)
        rare = set()
        for net in revised.driver:
            driver = revised.gate_driver(net)
            if driver is not None and revised.instances[driver][0].startswith("TIE"):
                continue
            for words in (revised_values, revised_second):
                ones = bin(words.get(net, 0)).count("1")
                if min(ones, width - ones) <= width >> 10:
                    rare.add(net)
                    break
        for name in revised.order:
            master, connections, _ = revised.instances[name]
            _, functions, inputs = revised.library.kind(master)
            if any(connections.get(pin) in rare for pin in inputs):
                rare.update(connections[pin] for pin in functions if pin in connections)
        suspects = [key for key, (net, _) in sorted(revised_ends.items())
                    if key not in changed and key in base_ends and net in rare
                    and not (key[0] == "register" and key[1] in new_registers)
                    and revised_signatures.get(net) != base_signatures.get(base_ends[key][0])]
        endpoint_prover = CutProver(revised, base, {}, shlex.split(arguments.prove_cuts),
                                    os.path.dirname(os.path.abspath(arguments.out)), limit=200000)
        refuted = []
        for key in suspects:
            if endpoint_prover.equal(revised_ends[key][0], base_ends[key][0], False):
                continue
            model = endpoint_prover.counterexample()
            if model is None:
                fail(f"endpoint {key} could not be proved: its cone passes the prover's limit")
            force_counterexample(model)
            refuted.append(key)
        note(f"endpoint proofs: {len(suspects)} endpoints with other cones that read rare nets, "
             f"{endpoint_prover.proved} proved equal, {len(refuted)} refuted")
        if refuted:
            base_values = simulate(base, width, arguments.seed, {})
            final_values = simulate(final, width, arguments.seed, aliases)
            revised_values = simulate(revised, width, arguments.seed, {})
            final_second = simulate(final, width, f"{arguments.seed}-second", aliases)
            revised_second = simulate(revised, width, f"{arguments.seed}-second", {})
            differing = [key for key, (net, _) in base_ends.items()
                         if key in final_ends and base_values.get(net) != final_values.get(final_ends[key][0])]
            if differing:
                fail(f"the final netlist differs from the base netlist at {len(differing)} endpoints under the "
                     f"counterexamples, such as {differing[0]}")
            for key in refuted:
                if revised_values.get(revised_ends[key][0]) == base_values.get(base_ends[key][0]):
                    fail(f"the counterexample of endpoint {key} does not show in the patterns")
                note(f"  refuted: {key}")
                changed.append(key)
            changed.sort()

    groups = {}
    for key in changed:
        group = re.sub(r"\[\d+\]", "[]", f"{key[0]} {key[1]} {key[2]}")
        groups[group] = groups.get(group, 0) + 1
    note(f"changed endpoints: {len(changed)}, new registers: {len(new_registers)}")
    for group, count in sorted(groups.items()):
        note(f"  {count:5d}  {group}")
    for key in new_registers:
        note(f"  new    register {key}")

    def final_pin(key):
        name, pin = final_ends[key][1]
        if name == "port":
            return ("port", pin)
        return (name, pin)

    # PATCH
    # Nets that unchanged endpoints read keep their function. An endpoint that no rewired net mends is patched at
    # its own pin with a copy of its whole revised cone. When the check finds an endpoint wrong, the choices that
    # reached it are barred and the next try runs on twice the patterns; after two such tries the endpoint is
    # patched at its own pin.
    # An endpoint that a new register reaches can differ only where the patterns never go, as a register read
    # needs its command and address at once. Such endpoints are patched at their own pins.
    reached = set()
    queue = [revised.instances[revised_registers[key]][1]["QN"] for key in new_registers]
    while queue:
        net = queue.pop()
        if net in reached:
            continue
        reached.add(net)
        for load, pin in revised.loads.get(net, []):
            if revised.kind(load) == "gate":
                master, connections, _ = revised.instances[load]
                queue.extend(connections[output] for output in revised.library.kind(master)[1]
                             if output in connections)
    structural = [key for key, (net, _) in sorted(revised_ends.items()) if net in reached and key not in changed
                  and not (key[0] == "register" and key[1] in new_registers)]
    for key in structural:
        note(f"  reached by a new register, patched at its pin: {key}")
    changed.extend(structural)

    unchanged_nets = [final_ends[key][0] for key in final_ends if key not in changed and key in revised_ends]
    frozen = backward_cone(final, unchanged_nets)
    own_pin = set(structural)
    barred = set()
    prover = None
    if arguments.prove_cuts:
        prover = CutProver(revised, final, aliases, shlex.split(arguments.prove_cuts),
                           os.path.dirname(os.path.abspath(arguments.out)))
    for attempt in range(1, 6):
        if attempt > 1:
            width *= 2
            mask = (1 << width) - 1
            final_values = simulate(final, width, arguments.seed, aliases)
            revised_values = simulate(revised, width, arguments.seed, {})
            final_second = simulate(final, width, f"{arguments.seed}-second", aliases)
            revised_second = simulate(revised, width, f"{arguments.seed}-second", {})
        def build():
            patch = Patch(revised, final, (revised_values, revised_second), (final_values, final_second), mask,
                          arguments.candidates)
            patch.prefix = arguments.prefix
            patch.prover = prover
            patch.prove_options = arguments.prove_endpoints
            patch.copy_roots = {revised_ends[key][0] for key in structural}
            patch.index(set())
            register_outputs = {}
            patch.leaves = {revised.instances[revised_registers[key]][1]["QN"] for key in new_registers}
            for key in new_registers:
                output = revised.instances[revised_registers[key]][1]["QN"]
                patch.made[output] = ("new", f"{arguments.prefix}_q_{len(register_outputs)}")
                register_outputs[key] = patch.made[output][1]
            searched = [key for key in changed if key not in own_pin]
            substitutions, left = rectify(final, revised, [final_values, final_second],
                                          [revised_values, revised_second], mask, searched, final_ends, revised_ends,
                                          frozen, patch, barred,
                                          [revised.instances[revised_registers[key]][1]["QN"] for key in new_registers])
            for key in list(own_pin) + left:
                patch.rewires[final_pin(key)] = ("net", revised_ends[key][0], False, None)

            # Nets downstream of a rewired pin change their function, so they are no cut for a copy.
            patch.index(forward_cone(final, patch.rewires.keys()))
            references = {}
            for pin, (kind, net, inverted, source) in sorted(patch.rewires.items()):
                if kind == "net":
                    references[pin] = patch.realize(net, pin, inverted)
                else:
                    references[pin] = patch.realize_gate(kind, source, net, inverted, pin)
            registers = []
            for key in new_registers:
                name = revised_registers[key]
                master, connections, database = revised.instances[name]
                match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
                if not match:
                    fail(f"new register {key} is a {master}, which has no scan twin")
                data = patch.realize(connections["D"], ("register", database))
                source = clock_source(revised, connections["CLK"])
                if source[0] == "none":
                    fail(f"the clock of new register {key} comes from no clock gate and no port")
                registers.append({"key": key, "name": database, "data": data, "output": register_outputs[key],
                                  "master": f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}", "clock": source})
            kept = keep_base_buffers(final, patch, references, registers, final_values, final_second)
            return patch, references, registers, substitutions, left, kept

        patch, references, registers, substitutions, left, kept = build()
        if arguments.spares_only:
            pool = {final.spare_masters[name] for name in final.spares}
            note(f"  {map_to_pool(patch, library, pool)} gates of other functions rebuilt from the spares' functions")
        note(f"try {attempt}: {substitutions} nets or pins take new functions, {len(left)} endpoints left to their "
             f"own pins, {len(own_pin)} by an earlier check, {len(patch.harmed)} endpoints moved away on the way")
        note(f"  {kept} buffers or inverters of the base take a new net at their input and keep their loads")
        shared = sorted((entry for entry in patch.log if entry[1] > 1), key=lambda entry: -entry[1])
        dear = sorted((entry for entry in patch.log if entry[4] >= 8), key=lambda entry: -entry[4])
        note(f"  {len(dear)} of them take a copy of 8 or more cells, such as:")
        for candidate, count, option, inverted, price, keys in dear[:12]:
            note(f"    {candidate[0]} {candidate[1]}: {count} endpoints ({keys[0][1]}), new net "
                 f"{'~' if inverted else ''}{option} of about {price} cells")
        note(f"  {len(shared)} of them serve several endpoints, such as:")
        for candidate, count, option, inverted, price, keys in shared[:12]:
            note(f"    {candidate[0]} {candidate[1]}: {count} endpoints, new net {'~' if inverted else ''}{option} "
                 f"of about {price} cells")

        # CHECK
        # The patch is applied to a copy of the final netlist, which must then match the revised netlist at every
        # endpoint under patterns of another seed, so that no choice rests on a chance agreement.
        proof = None
        if arguments.prove_endpoints:
            proof = (shlex.split(arguments.prove_cuts), os.path.dirname(os.path.abspath(arguments.out)), changed, note)
        wrong = check(final, revised, patch, references, registers, aliases, 2 * width,
                      f"{arguments.seed}-check-{attempt}", proof)
        if prover:
            note(f"try {attempt}: cuts proved {prover.proved}, refuted {prover.refuted}")
        note(f"try {attempt}: {len(patch.cells)} gates and {len(registers)} registers added, "
             f"{len(patch.rewires)} pins rewired, {patch.cut_count} cuts, {len(wrong)} endpoints wrong")
        if not wrong:
            break
        for key in wrong[:20]:
            note(f"  wrong: {key}")
        wrong_set = set(wrong)
        for candidate, count, option, inverted, price, keys in patch.log:
            if wrong_set & set(keys):
                barred.add((candidate, option, inverted))
        if attempt >= 3:
            fresh = {key for key in wrong if key in changed} - own_pin
            if not fresh:
                fail(f"{len(wrong)} endpoints stay wrong, such as {wrong[0]}")
            own_pin |= fresh
    else:
        fail("no patch passed its check")

    # Gates by the register group whose endpoints they serve
    pin_group = {}
    for candidate, count, option, inverted, price, keys in patch.log:
        group = re.sub(r"\[\d+\]", "[]", keys[0][1]) if keys else "?"
        for pin in (patch.groups_pins.get(candidate) or []):
            pin_group[pin] = group
    by_group = {}
    for cell in patch.cells:
        serves = patch.served.get(cell["pins"][cell["output"]][1], set())
        names = sorted({pin_group.get(serve, "own pin or register") for serve in serves})
        label = names[0] if len(names) == 1 else "shared"
        by_group[label] = by_group.get(label, 0) + 1
    note("gates by the endpoints they serve: " + ", ".join(f"{count} {label}" for label, count in
                                                          sorted(by_group.items(), key=lambda item: -item[1])))
    copies = {}
    for cell in patch.cells:
        copies[cell["master"]] = copies.get(cell["master"], 0) + 1
    note("gates: " + ", ".join(f"{count} {master}" for master, count in sorted(copies.items())))

    # DESCRIPTION
    def reference_text(reference):
        if reference[0] == "new":
            return "{new " + reference[1] + "}"
        return "{base {" + " ".join(tcl_word(net) for net in reference[1]) + "}}"

    def serve_text(serve):
        if serve[0] == "register":
            return "{register " + tcl_word(serve[1]) + "}"
        if serve[0] == "port":
            return "{port " + tcl_word(serve[1]) + "}"
        return "{inst " + tcl_word(final.instances[serve[0]][2]) + " " + serve[1] + "}"

    lines = ["set eco_gates {"]
    for cell in patch.cells:
        pins = " ".join(f"{pin} {reference_text(reference)}" for pin, reference in cell["pins"].items())
        output_net = cell["pins"][cell["output"]][1]
        serves = " ".join(serve_text(serve) for serve in sorted(patch.served.get(output_net, [])))
        lines.append(f"  {{{cell['name']} {cell['master']} {{{pins}}} {{{serves}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for register in registers:
        serves = " ".join(serve_text(serve) for serve in sorted(patch.served.get(register["output"], [])))
        lines.append(f"  {{{tcl_word(register['name'])} {register['master']} {reference_text(register['data'])} "
                     f"{register['output']} {{{register['clock'][0]} {tcl_word(register['clock'][1])}}} {{{serves}}}}}")
    lines.append("}")
    lines.append("set eco_rewires {")
    for pin, reference in sorted(references.items()):
        if pin[0] == "port":
            lines.append(f"  {{port {tcl_word(pin[1])} {{}} {reference_text(reference)}}}")
        else:
            lines.append(f"  {{inst {tcl_word(final.instances[pin[0]][2])} {pin[1]} {reference_text(reference)}}}")
    lines.append("}")
    lines.append("set eco_removed_registers {")
    for key in removed_registers:
        lines.append(f"  {tcl_word(final.instances[final_registers[key]][2])}")
    lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


# BASE BUFFERS
# Where the pins that take one new net are most of the loads of a base buffer or inverter, the buffer takes the new
# net at its input instead and keeps its place, size and loads. Its other readers keep the old function: a buffer's
# move to its input net, an inverter's to another net of the old function. The new net then drives one pin where it
# would have driven the whole load, and a new inverter whose only reader was such an inverter is dropped.
def keep_base_buffers(final, patch, references, registers, final_values, final_second, least=8, share=0.6):
    moved = {}
    for pin, reference in references.items():
        if pin[0] == "port" or reference[0] != "new":
            continue
        old = final.instances[pin[0]][1].get(pin[1])
        moved.setdefault((old, reference[1]), []).append(pin)
    outputs = {cell["pins"][cell["output"]][1]: cell for cell in patch.cells}
    kept = 0
    for (old, new), pins in sorted(moved.items(), key=lambda item: -len(item[1])):
        driver = final.gate_driver(old)
        if driver is None:
            continue
        master, connections, _ = final.instances[driver]
        function = final.library.functions.get(master)
        if function not in ((("Y", "A"),), (("Y", "!A"),)) or (driver, "A") in references:
            continue
        loads = final.loads.get(old, [])
        rest = [load for load in loads if load not in set(pins)]
        if len(pins) < least or len(pins) < share * len(loads) or any(pin in ("SI", "SE") for _, pin in rest) \
                or any(load in references or load[0] == "port" for load in rest):
            continue
        if function == (("Y", "A"),):
            source = ("new", new)
            keeper = connections["A"]
        else:
            cell = outputs.get(new)
            if cell is None or final.library.functions.get(cell["master"]) != (("Y", "!A"),) \
                    or cell["pins"]["A"][0] != "new":
                continue
            source = cell["pins"]["A"]
            keeper = None
        changed = forward_cone(final, list(references) + [(driver, "A")])
        if keeper is None and rest:
            word = (final_values.get(old), final_second.get(old))
            equals = [net for net in patch.by_word.get(word, []) if net not in changed and net != old]
            if not equals:
                continue
            keeper = patch.offer(word)[0] if patch.offer(word)[0] in equals else equals[0]
        if rest and keeper in changed:
            continue
        for pin in pins:
            del references[pin]
        references[(driver, "A")] = source
        for load in rest:
            references[load] = ("base", [keeper])
        kept += 1
    # New cells that no pin reads any more are dropped.
    while True:
        read = {reference[1] for reference in references.values() if reference[0] == "new"}
        read |= {register["data"][1] for register in registers if register["data"][0] == "new"}
        for cell in patch.cells:
            read |= {reference[1] for pin, reference in cell["pins"].items()
                     if pin != cell["output"] and reference[0] == "new"}
        unused = [cell for cell in patch.cells if cell["pins"][cell["output"]][1] not in read]
        if not unused:
            break
        patch.cells = [cell for cell in patch.cells if cell not in unused]
    return kept


# POOL MAPPING
# For a metal-only change every new gate must be one of the spares' functions. A gate of another function is
# rebuilt from AND2, OR2, AO21, AO22 and inverters: its inputs are merged where they share a net, its truth
# table is covered by prime implicants, of the function or of its complement, and the products are ORed
# pairwise.
def prime_cover(table, count):
    ones = [row for row in range(1 << count) if table >> row & 1]
    if not ones:
        return None
    terms = {(row, 0) for row in ones}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for value, dashes in terms:
            for bit in range(count):
                if dashes >> bit & 1 or value >> bit & 1:
                    continue
                other = (value | 1 << bit, dashes)
                if other in terms:
                    merged.add((value, dashes | 1 << bit))
                    used.add((value, dashes))
                    used.add(other)
        primes |= terms - used
        terms = merged

    def covers(term, row):
        value, dashes = term
        return (row & ~dashes) == value

    chosen = []
    left = set(ones)
    while left:
        best = max(sorted(primes), key=lambda term: (sum(1 for row in left if covers(term, row)),
                                                     bin(term[1]).count("1")))
        chosen.append(best)
        left = {row for row in left if not covers(best, row)}
    return [[(bit, not value >> bit & 1) for bit in range(count) if not dashes >> bit & 1]
            for value, dashes in chosen]


def map_to_pool(patch, library, pool):
    functions = {function_name(master): master for master in pool}
    needed = {"AND2", "OR2", "AO21", "AO22", "INV", "BUF"}
    mapped = 0
    cells = []
    for cell in patch.cells:
        if function_name(cell["master"]) in functions:
            cells.append(cell)
            continue
        if needed - set(functions):
            fail(f"the spares lack {sorted(needed - set(functions))} to rebuild {cell['master']}")
        kind, compiled, inputs = library.kind(cell["master"])
        references = []
        for pin in inputs:
            if cell["pins"][pin] not in references:
                references.append(cell["pins"][pin])
        count = len(references)
        rows = 1 << count
        words = {pin: sum(1 << row for row in range(rows) if row >> references.index(cell["pins"][pin]) & 1)
                 for pin in inputs}
        table = compiled[cell["output"]](words, (1 << rows) - 1)
        plain = prime_cover(table, count)
        complement = prime_cover(((1 << rows) - 1) & ~table, count)
        def size(cover, inverted):
            if cover is None:
                return 10 ** 6
            negated = {bit for term in cover for bit, negated in term if negated}
            reductions = sum(max(0, len(term) - 2) for term in cover)
            single = 1 if len(cover) == 1 and len(cover[0]) == 2 else 0
            return len(negated) + reductions + len(cover) - 1 + single + inverted
        invert = size(complement, 1) < size(plain, 0)
        cover = complement if invert else plain
        if cover is None or any(not term for term in cover):
            fail(f"{cell['name']} ({cell['master']}) is a constant once its inputs are merged")
        output = cell["pins"][cell["output"]]
        served = patch.served.get(output[1], set())
        built = []

        def gate(function, pins):
            net = ("new", f"{cell['name']}_net_{len(built)}")
            built.append({"name": f"{cell['name']}_{len(built)}", "master": functions[function],
                          "pins": dict(pins, Y=net), "output": "Y", "copy": None})
            patch.served[net[1]] = set(served)
            return net

        complements = {}

        def literal(bit, negated):
            if not negated:
                return references[bit]
            if bit not in complements:
                complements[bit] = gate("INV", {"A": references[bit]})
            return complements[bit]

        terms = [[literal(bit, negated) for bit, negated in term] for term in cover]
        for index, term in enumerate(terms):
            while len(term) > 2:
                term = [gate("AND2", {"A": term[0], "B": term[1]})] + term[2:]
            terms[index] = term
        terms.sort(key=len, reverse=True)
        while len(terms) > 1:
            first, second = terms.pop(0), terms.pop(0)
            if len(first) == 2 and len(second) == 2:
                net = gate("AO22", {"A1": first[0], "A2": first[1], "B1": second[0], "B2": second[1]})
            elif len(first) == 2:
                net = gate("AO21", {"A1": first[0], "A2": first[1], "B": second[0]})
            else:
                net = gate("OR2", {"A": first[0], "B": second[0]})
            terms.append([net])
            terms.sort(key=len, reverse=True)
        result = terms[0]
        if len(result) == 2:
            result = [gate("AND2", {"A": result[0], "B": result[1]})]
        if invert or not built or result[0] != ("new", f"{cell['name']}_net_{len(built) - 1}"):
            gate("INV" if invert else "BUF", {"A": result[0]})
        del patch.served[built[-1]["pins"]["Y"][1]]
        built[-1]["pins"]["Y"] = output
        cells.extend(built)
        mapped += 1
    patch.cells = cells
    return mapped


# CUT PROOFS
# Random patterns can't tell apart two nets that differ only where a rare condition holds, such as two register
# write strobes, each of which needs its command and address at once. With --prove-cuts every cut is checked
# by a SAT solver first: the fan-in cones of the revised net and of the final net down to register outputs,
# ports and macro outputs are encoded gate by gate from their Liberty truth tables, and the cut stands only if
# no assignment of those leaves tells them apart.
class CutProver:
    def __init__(self, revised, final, aliases, command, folder, limit=20000):
        self.sides = {"revised": revised, "final": final}
        self.aliases = aliases
        self.command = command
        self.folder = folder
        self.limit = limit
        self.tables = {}
        self.results = {}
        self.proved = 0
        self.refuted = 0

    def table(self, library, master, output):
        key = (master, output)
        if key not in self.tables:
            _, functions, inputs = library.kind(master)
            rows = 1 << len(inputs)
            words = {pin: sum(1 << row for row in range(rows) if row >> index & 1) for index, pin in enumerate(inputs)}
            self.tables[key] = (inputs, functions[output](words, (1 << rows) - 1), rows)
        return self.tables[key]

    def leaf(self, side, net):
        netlist = self.sides[side]
        constant = re.match(r"^\d+'[bh]([01])$", net)
        if constant:
            return ("constant", constant.group(1))
        if net in netlist.inputs:
            return ("port", net)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", side, net)
        name, pin = driver
        kind = netlist.kind(name)
        if kind == "register":
            key = REGISTER_SUFFIX.sub("", name)
            if side == "final":
                key = self.aliases.get(key, key)
            return ("register", key, pin)
        if kind == "gate":
            return None
        return (kind, name, pin)

    def variable(self, item):
        if item not in self.variables:
            self.variables[item] = len(self.variables) + 1
        return self.variables[item]

    def encode(self, side, root):
        netlist = self.sides[side]
        variable = self.variable
        clauses = self.clauses
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > self.limit:
                return None
            leaf = self.leaf(side, net)
            if leaf is not None:
                if leaf[0] == "constant":
                    clauses.append([variable((side, net)) * (1 if leaf[1] == "1" else -1)])
                else:
                    clauses.append([-variable((side, net)), variable(leaf)])
                    clauses.append([variable((side, net)), -variable(leaf)])
                continue
            name, output = netlist.driver[net]
            master, connections, _ = netlist.instances[name]
            inputs, truth, rows = self.table(netlist.library, master, output)
            out = variable((side, net))
            literals = []
            for pin in inputs:
                source = connections.get(pin)
                if source is None:
                    return None
                literals.append(variable((side, source)))
                stack.append(source)
            for row in range(rows):
                clause = [-literals[index] if row >> index & 1 else literals[index] for index in range(len(inputs))]
                clause.append(out if truth >> row & 1 else -out)
                clauses.append(clause)
        return variable((side, root))

    def solve(self, key, first, second, inverted):
        if first is None or second is None:
            self.results[key] = False
            return False
        # The miter: the two nets differ (or agree, for a complement) in some assignment of the leaves.
        clauses = self.clauses
        if inverted:
            clauses.extend([[first, -second], [-first, second]])
        else:
            clauses.extend([[first, second], [-first, -second]])
        path = f"{self.folder}/cut.cnf"
        with open(path, "w") as handle:
            handle.write(f"p cnf {len(self.variables)} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run(self.command + [path, f"{self.folder}/cut.lrat"], capture_output=True, text=True)
        if result.returncode not in (10, 20):
            fail(f"the SAT solver ended with exit {result.returncode}: {result.stdout[-200:]}{result.stderr[-200:]}")
        same = result.returncode == 20
        self.proved += same
        self.refuted += not same
        self.results[key] = same
        self.last = (self.variables, result.stdout)
        return same

    def equal(self, revised_net, final_net, inverted):
        key = (revised_net, final_net, inverted)
        self.last = None
        if key in self.results:
            return self.results[key]
        self.variables = {}
        self.clauses = []
        first = self.encode("revised", revised_net)
        second = self.encode("final", final_net)
        return self.solve(key, first, second, inverted)

    # A revised net against a gate of the patch: kind is "net" for the option alone, or the gate that combines
    # the final netlist's net with it. An option is a revised net or a two-input term of revised nets.
    def equal_option(self, revised_net, kind, option, inverted, source):
        key = ("option", revised_net, kind, option, inverted, source)
        self.last = None
        if key in self.results:
            return self.results[key]
        self.variables = {}
        self.clauses = []
        first = self.encode("revised", revised_net)

        def gate(operation, a, b):
            out = self.variable(("gate", len(self.variables)))
            if operation == "and":
                self.clauses.extend([[-out, a], [-out, b], [out, -a, -b]])
            elif operation == "or":
                self.clauses.extend([[out, -a], [out, -b], [-out, a, b]])
            else:
                self.clauses.extend([[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]])
            return out

        if isinstance(option, str):
            value = self.encode("revised", option)
        else:
            term_kind, first_net, first_inverted, second_net, second_inverted = option
            a = self.encode("revised", first_net)
            b = self.encode("revised", second_net)
            value = None if a is None or b is None else \
                gate(term_kind, -a if first_inverted else a, -b if second_inverted else b)
        if value is not None and inverted:
            value = -value
        if value is not None and kind != "net":
            other = self.encode("final", source)
            if other is None:
                value = None
            else:
                value = gate({"nand": "and", "nor": "or"}.get(kind, kind), other, value)
                if kind in ("nand", "nor"):
                    value = -value
        return self.solve(key, first, value, False)

    # The leaves of the last refuted miter with their values, or None where the miter was not built.
    def counterexample(self):
        if self.last is None:
            return None
        variables, output = self.last
        true = set()
        for line in output.splitlines():
            if line.startswith("v "):
                true.update(int(word) for word in line.split()[1:] if int(word) > 0)
        return {item: variables[item] in true for item in variables
                if item[0] in ("port", "register", "macro", "icg")}


def check(final, revised, patch, references, registers, aliases, width, seed, prove=None):
    """Endpoints at which the patched copy of the final netlist differs from the revised netlist."""
    instances = {name: [entry[0], dict(entry[1]), entry[2]] for name, entry in final.instances.items()}
    copy = Netlist.__new__(Netlist)
    copy.path = "patched final netlist"
    copy.library = final.library
    copy.inputs = final.inputs
    copy.outputs = final.outputs
    copy.instances = instances

    def net_of(reference):
        return reference[1] if reference[0] == "new" else reference[1][0]

    for cell in patch.cells:
        instances[cell["name"]] = [cell["master"], {pin: net_of(reference) for pin, reference in cell["pins"].items()},
                                   cell["name"]]
    for register in registers:
        instances[register["key"] + "$_NEW_"] = ["DFFHQNx1_ASAP7_75t_R",
                                                 {"D": net_of(register["data"]), "QN": register["output"]},
                                                 register["name"]]
    for pin, reference in references.items():
        if pin[0] == "port":
            name = copy_port_driver(final, pin[1])
            instances[name][1]["A"] = net_of(reference)
        else:
            instances[pin[0]][1][pin[1]] = net_of(reference)
    copy.connect()
    copy_values = simulate(copy, width, seed, aliases)
    revised_values = simulate(revised, width, seed, {})
    copy_ends = endpoints(copy)
    wrong = []
    revised_ends = endpoints(revised)
    for key, (net, _) in sorted(revised_ends.items()):
        if key not in copy_ends or copy_values.get(copy_ends[key][0]) != revised_values.get(net):
            wrong.append(key)

    # With a solver, every endpoint that the patch can reach is proved as well. A refuted one is wrong, and its
    # counterexample joins the patterns of the next try.
    if prove is not None:
        command, folder, changed, note = prove
        reach = forward_cone(final, [pin for pin in references if pin[0] != "port"])
        keys = sorted(set(changed) | {key for key, (net, _) in copy_ends.items() if net in reach})
        prover = CutProver(revised, copy, aliases, command, folder, limit=200000)
        for key in keys:
            if key in wrong or key not in revised_ends:
                continue
            if prover.equal(revised_ends[key][0], copy_ends[key][0], False):
                continue
            model = prover.counterexample()
            if model is None:
                fail(f"patched endpoint {key} could not be proved: its cone passes the prover's limit")
            force_counterexample(model)
            wrong.append(key)
        note(f"  patched endpoints proved: {prover.proved} of {prover.proved + prover.refuted}")
    return wrong


def copy_port_driver(final, port):
    name = final.gate_driver(port)
    if name is None or "A" not in final.instances[name][1]:
        fail(f"output port {port} has no buffer whose input can move")
    return name


if __name__ == "__main__":
    main()
