#!/usr/bin/env python3
import argparse
import collections
import gzip
import random
import re
import select
import subprocess
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Library:
    def __init__(self):
        self.cells = {}

    def read(self, path):
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in open_text(path):
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = {"inputs": [], "outputs": {}, "sequential": False}
                self.cells[match.group(1)] = cell
                cell_depth = depth
            match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match and cell is not None:
                pin = [match.group(2), None, None]
                pin_depth = depth
            if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", line):
                cell["sequential"] = True
            if cell is not None and line.startswith("clock_gating_integrated_cell"):
                cell["sequential"] = True
            if pin is not None:
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match:
                    pin[1] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', line)
                if match:
                    pin[2] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if pin[1] == "input":
                    cell["inputs"].append(pin[0])
                elif pin[1] == "output":
                    cell["outputs"][pin[0]] = pin[2]
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def find(self, master):
        if master in self.cells:
            return self.cells[master]
        sys.exit(f"eco_patch: no Liberty cell {master}")


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S", text)
        self.tokens = tokens
        self.position = 0
        self.parse()
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, value):
        token = self.next()
        if token != value:
            sys.exit(f"eco_patch: expected {value}, found {token}")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def parse(self):
        while self.next() != "module":
            pass
        self.module = self.name(self.next())
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                bits = self.range()
                while True:
                    name = self.name(self.next())
                    if bits:
                        self.buses[name] = bits
                    if token != "wire":
                        self.ports[name] = token
                    if self.next() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                self.assigns.append((left, right))
            else:
                master = token
                instance = self.name(self.next())
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.next()
                    self.expect("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.expect(")")
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.instances[instance] = (master, pins)

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next() == "}":
                    return bits
        match = re.match(r"(\d+)'([bhdBHD])([0-9a-fA-FxXzZ_]+)", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = self.name(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(name)
        return bits


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^']", text)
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
            return ("not", primary())
        if token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("constant", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() == "*" or (peek() is not None and peek() not in ("+", ")")):
            if peek() == "*":
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() == "+":
            take()
            node = ("or", node, conjunction())
        return node

    return disjunction()


def python_text(node):
    kind = node[0]
    if kind == "pin":
        return node[1]
    if kind == "constant":
        return "mask" if node[1] else "0"
    if kind == "not":
        return f"~{python_text(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(node[1])} {operator} {python_text(node[2])})"


def smt_text(node, symbols):
    kind = node[0]
    if kind == "pin":
        return symbols[node[1]]
    if kind == "constant":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_text(node[1], symbols)})"
    return f"({kind} {smt_text(node[1], symbols)} {smt_text(node[2], symbols)})"


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*[pins_of(child) for child in node[1:]])


class Function:
    def __init__(self, text):
        self.tree = parse_function(text)
        self.pins = sorted(pins_of(self.tree))
        self.evaluate = eval(f"lambda {', '.join(self.pins + ['mask'])}: ({python_text(self.tree)}) & mask")


class Design:
    def __init__(self, netlist, library, width, seed, side):
        self.netlist = netlist
        self.library = library
        self.side = side
        self.base_width = width
        self.seed = seed
        self.patterns = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.kind = {}
        self.functions = {}
        for name, (master, pins) in netlist.instances.items():
            cell = library.find(master)
            if master.startswith("fakeram"):
                kind = "macro"
            elif cell["sequential"]:
                kind = "sequential"
            else:
                kind = "logic"
            self.kind[name] = kind
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if pin in cell["outputs"]:
                        self.driver[bit] = (name, key)
                    else:
                        self.loads[bit].append((name, key))
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.driver[target] = ("assign", source)
                self.loads[source].append(("assign", target))
        self.inputs = netlist.port_bits("input")
        self.outputs = netlist.port_bits("output")
        for bit in self.outputs:
            self.loads[bit].append(("port", bit))
        self.sources = {}
        for bit in self.inputs:
            if bit not in self.driver:
                self.sources[bit] = f"port:{bit}"
        for bit, (name, pin) in self.driver.items():
            if name != "assign" and self.kind[name] != "logic":
                self.sources[bit] = f"{name}/{pin}"
        self.bit_of_source = {key: bit for bit, key in self.sources.items()}
        self.sort()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = Function(self.library.find(master)["outputs"][pin])
        return self.functions[key]

    def cell_inputs(self, name):
        master, pins = self.netlist.instances[name]
        return [pins[p][0] for p in self.library.find(master)["inputs"] if pins.get(p)]

    def cell_outputs(self, name):
        master, pins = self.netlist.instances[name]
        return [(p, pins[p][0]) for p in self.library.find(master)["outputs"] if pins.get(p)]

    def sort(self):
        nodes = [name for name, kind in self.kind.items() if kind == "logic"]
        nodes += [("assign", target) for left, right in self.netlist.assigns for target in left]
        waiting = collections.defaultdict(list)
        pending = {}
        ready = []
        for node in nodes:
            inputs = [self.driver[node[1]][1]] if isinstance(node, tuple) else self.cell_inputs(node)
            missing = {bit for bit in inputs if bit in self.driver and bit not in self.sources}
            pending[node] = len(missing)
            for bit in missing:
                waiting[bit].append(node)
            if not missing:
                ready.append(node)
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            outputs = [node[1]] if isinstance(node, tuple) else [bit for _, bit in self.cell_outputs(node)]
            for bit in outputs:
                for other in waiting.pop(bit, []):
                    pending[other] -= 1
                    if pending[other] == 0:
                        ready.append(other)
        if len(order) != len(nodes):
            sys.exit(f"eco_patch: {len(nodes) - len(order)} cells of {self.side} on combinational loops")
        self.order = order

    def source_value(self, key):
        value = random.Random(f"{self.seed}:{key}").getrandbits(self.base_width)
        extra = random.Random(f"{self.seed}:extra:{key}")
        for index, pattern in enumerate(self.patterns):
            bit = pattern.get(key)
            if bit is None:
                bit = extra.getrandbits(1)
            value |= bit << (self.base_width + index)
        return value

    def simulate(self):
        self.width = self.base_width + len(self.patterns)
        self.mask = (1 << self.width) - 1
        values = {"1'b0": 0, "1'b1": self.mask}
        for bit, key in self.sources.items():
            values[bit] = self.source_value(key)
        for node in self.order:
            if isinstance(node, tuple):
                values[node[1]] = values.get(self.driver[node[1]][1], 0)
                continue
            master, pins = self.netlist.instances[node]
            for pin, bit in self.cell_outputs(node):
                function = self.function(master, pin)
                arguments = [values.get(pins[p][0], 0) if pins.get(p) else 0 for p in function.pins]
                values[bit] = function.evaluate(*arguments, self.mask)
        self.values = values

    def endpoints(self, kept_ports):
        points = {}
        for name, (master, pins) in self.netlist.instances.items():
            if self.kind[name] == "logic":
                continue
            cell = self.library.find(master)
            for pin, bits in pins.items():
                if pin in cell["outputs"] or pin in ("CLK", "clk", "SI", "SE"):
                    continue
                for index, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    points[(name, key)] = bit
        for bit in self.outputs:
            if not any(re.fullmatch(pattern, bit) for pattern in kept_ports):
                points[("port", bit)] = bit
        return points

    def cone(self, bit, limit=None):
        seen = set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.sources or bit not in self.driver:
                continue
            name, pin = self.driver[bit]
            if name == "assign":
                stack.append(pin)
            else:
                stack += self.cell_inputs(name)
        return seen


class Solver:

    def __init__(self, designs, timeout):
        self.designs = designs
        self.timeout = timeout / 1000
        self.calls = collections.Counter()
        self.start()

    def start(self):
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.symbols = {}
        self.sources = {}

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def receive(self):
        self.process.stdin.flush()
        ready, _, _ = select.select([self.process.stdout], [], [], self.timeout)
        if not ready:
            self.process.kill()
            self.process.wait()
            self.start()
            return "timeout"
        return self.process.stdout.readline().strip()

    def close(self):
        self.process.stdin.close()
        self.process.wait()

    def symbol(self, side, bit):
        design = self.designs[side]
        if bit in ("1'b0", "1'b1"):
            return "true" if bit == "1'b1" else "false"
        if bit in design.sources:
            key = design.sources[bit]
            if key not in self.sources:
                self.sources[key] = f"s{len(self.sources)}"
                self.send(f"(declare-const {self.sources[key]} Bool)")
            return self.sources[key]
        if bit not in design.driver:
            return "false"
        return self.symbols.get((side, bit)) or self.define(side, bit)

    def define(self, side, top):
        design = self.designs[side]
        stack = [top]
        while stack:
            bit = stack[-1]
            if (side, bit) in self.symbols:
                stack.pop()
                continue
            name, pin = design.driver[bit]
            inputs = [pin] if name == "assign" else design.cell_inputs(name)
            missing = [b for b in inputs if b in design.driver and b not in design.sources and (side, b) not in self.symbols]
            if missing:
                stack += missing
                continue
            stack.pop()
            symbol = f"{side[0]}{len(self.symbols)}"
            if name == "assign":
                expression = self.symbol(side, pin)
            else:
                master, pins = design.netlist.instances[name]
                function = design.function(master, pin)
                arguments = {p: self.symbol(side, pins[p][0]) if pins.get(p) else "false" for p in function.pins}
                expression = smt_text(function.tree, arguments)
            self.send(f"(declare-const {symbol} Bool)\n(assert (= {symbol} {expression}))")
            self.symbols[(side, bit)] = symbol
        return self.symbols[(side, top)]

    def differ(self, first, second, inverted=False):
        left = self.symbol(*first)
        right = self.symbol(*second)
        self.send("(push 1)")
        self.send(f"(assert {'(=' if inverted else '(xor'} {left} {right}))")
        self.send("(check-sat)")
        answer = self.receive()
        self.calls[answer] += 1
        if answer == "timeout":
            return "unknown"
        result = None
        if answer == "sat":
            keys = set()
            for side, bit in (first, second):
                design = self.designs[side]
                keys |= {design.sources[b] for b in design.cone(bit) if b in design.sources}
            keys = sorted(keys)
            pattern = {}
            if keys:
                self.send(f"(get-value ({' '.join(self.sources[k] for k in keys)}))")
                self.process.stdin.flush()
                text = ""
                while text.count("(") != text.count(")") or not text:
                    text += self.process.stdout.readline()
                for symbol, value in re.findall(r"\((s\d+) (true|false)\)", text):
                    pattern[symbol] = 1 if value == "true" else 0
            by_symbol = {symbol: key for key, symbol in self.sources.items()}
            result = {by_symbol[s]: v for s, v in pattern.items()}
        elif answer != "unsat":
            result = "unknown"
        self.send("(pop 1)")
        return result


def support(design, index):
    sets = {"1'b0": 0, "1'b1": 0}
    for bit, key in design.sources.items():
        sets[bit] = 1 << index[key]
    for node in design.order:
        if isinstance(node, tuple):
            sets[node[1]] = sets.get(design.driver[node[1]][1], 0)
            continue
        value = 0
        for bit in design.cell_inputs(node):
            value |= sets.get(bit, 0)
        for _, bit in design.cell_outputs(node):
            sets[bit] = value
    return sets


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def cell_name(name):
    return "eco_" + re.sub(r"\W+", "_", name).strip("_")


class Patch:
    def __init__(self, frozen, patched):
        self.frozen = frozen
        self.patched = patched
        self.patterns = []
        self.whole_cones = False

    def usable(self, bit):
        driver = self.frozen.driver.get(bit)
        if driver is None or bit.startswith("clknet"):
            return False
        name, pin = driver
        if name == "assign":
            return False
        master = self.frozen.netlist.instances[name][0]
        return not (name.startswith(("spare_", "clkbuf", "clkload")) or master.startswith(("TIE", "ICG")))

    def index(self):
        self.by_signature = collections.defaultdict(list)
        values = self.frozen.values
        for bit in self.frozen.driver:
            if bit in values and self.usable(bit):
                self.by_signature[values[bit]].append(bit)
        for bits in self.by_signature.values():
            bits.sort(key=self.preference)

    def preference(self, bit):
        name, pin = self.frozen.driver[bit]
        master = self.frozen.netlist.instances[name][0]
        buffered = master.startswith(("BUF", "HB"))
        return (buffered, len(self.frozen.loads.get(bit, ())), bit)

    def matches(self, candidates):
        if self.whole_cones or not candidates:
            return None
        return candidates[0]

    def resolve(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        patched = self.patched
        if bit in ("1'b0", "1'b1"):
            result = ("constant", bit)
        elif bit in patched.sources:
            key = patched.sources[bit]
            if key not in self.frozen.bit_of_source:
                sys.exit(f"eco_patch: source {key} of the patched netlist is not in the frozen one")
            result = ("frozen", self.frozen.bit_of_source[key])
        elif bit not in patched.driver:
            result = ("constant", "1'b0")
        else:
            signature = patched.values[bit]
            match = self.matches(self.by_signature.get(signature, []))
            if match is not None:
                result = ("frozen", match)
            else:
                match = self.matches(self.by_signature.get(signature ^ patched.mask, []))
                if match is not None:
                    result = ("inverted", match)
                else:
                    name, pin = patched.driver[bit]
                    if name == "assign":
                        result = self.resolve(pin)
                    else:
                        self.memo[bit] = ("new", bit)
                        master, pins = patched.netlist.instances[name]
                        cell = patched.library.find(master)
                        connections = {}
                        for input_pin in cell["inputs"]:
                            if pins.get(input_pin):
                                connections[input_pin] = self.resolve(pins[input_pin][0])
                        for output_pin, output_bit in patched.cell_outputs(name):
                            connections[output_pin] = ("new", output_bit)
                            self.memo[output_bit] = ("new", output_bit)
                        self.cells[name] = (master, connections)
                        result = ("new", bit)
        self.memo[bit] = result
        return result

    def build(self, changed, patched_points):
        self.memo = {}
        self.cells = {}
        self.targets = {}
        for key in changed:
            self.targets[key] = self.resolve(patched_points[key])


def sweep(frozen, disconnected, protected, reused):
    loads = {bit: set(load) for bit, load in frozen.loads.items()}
    for bit in reused:
        loads.setdefault(bit, set()).add(("patch", bit))
    for instance, pin, bit in disconnected:
        loads[bit].discard((instance, pin))
    removed = []
    released = set(bit for _, _, bit in disconnected)
    work = list(released)
    while work:
        bit = work.pop()
        if loads.get(bit) or bit not in frozen.driver:
            continue
        name, pin = frozen.driver[bit]
        if name == "assign" or name in removed or frozen.kind[name] != "logic" or protected(name):
            continue
        if any(loads.get(output) for _, output in frozen.cell_outputs(name)):
            continue
        removed.append(name)
        master, pins = frozen.netlist.instances[name]
        for input_pin in frozen.library.find(master)["inputs"]:
            if pins.get(input_pin):
                input_bit = pins[input_pin][0]
                loads[input_bit].discard((name, input_pin))
                released.add(input_bit)
                work.append(input_bit)
    return removed, released


def main():
    parser = argparse.ArgumentParser(description="Writes the odb edits that turn a routed netlist into a patched one.")
    parser.add_argument("--frozen", required=True, help="netlist written from the frozen routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every cell in both netlists")
    parser.add_argument("--edits", required=True, help="Tcl file of odb edits to write")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--kept-ports", nargs="*", default=["scan_out.*"], help="output ports left out of the comparison")
    parser.add_argument("--width", type=int, default=4096, help="random patterns a signature")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=int, default=5000, help="solver time-out a check, in ms")
    parser.add_argument("--changed-by", nargs="*", default=[], help="sources (instance/pin or port:name) that the change makes new endpoints read")
    parser.add_argument("--variants", type=int, default=15, help="patterns near each counterexample")
    parser.add_argument("--whole-cones", action="store_true", help="copy the whole fan-in of each changed endpoint")
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)
    log = open(arguments.report, "w")

    def say(text):
        print(text)
        log.write(text + "\n")
        log.flush()

    library = Library()
    for path in arguments.liberty:
        library.read(path)
    frozen = Design(Netlist(arguments.frozen), library, arguments.width, arguments.seed, "frozen")
    patched = Design(Netlist(arguments.patched), library, arguments.width, arguments.seed, "patched")
    say(f"frozen: {len(frozen.netlist.instances)} cells, {len(frozen.sources)} sources")
    say(f"patched: {len(patched.netlist.instances)} cells, {len(patched.sources)} sources")
    missing = sorted(set(patched.sources.values()) - set(frozen.sources.values()))
    if missing:
        sys.exit(f"eco_patch: {len(missing)} sources of the patched netlist are not in the frozen one, such as {missing[0]}")

    frozen_points = frozen.endpoints(arguments.kept_ports)
    patched_points = patched.endpoints(arguments.kept_ports)
    only = sorted(set(frozen_points) ^ set(patched_points))
    say(f"endpoints: {len(patched_points)} patched, {len(frozen_points)} frozen, {len(only)} in one of them only")
    for key in only:
        say(f"  only in {'frozen' if key in frozen_points else 'patched'}: {key[0]}/{key[1]}")

    keys = sorted(set(frozen.sources.values()))
    index = {key: position for position, key in enumerate(keys)}
    frozen_support = support(frozen, index)
    patched_support = support(patched, index)
    solver = Solver({"frozen": frozen, "patched": patched}, arguments.timeout)
    frozen.simulate()
    patched.simulate()

    watched = 0
    for key, position in index.items():
        if any(re.fullmatch(pattern, key) for pattern in arguments.changed_by):
            watched |= 1 << position
    changed = []
    checked = 0
    patterns = []
    for key in sorted(set(frozen_points) & set(patched_points)):
        frozen_bit = frozen_points[key]
        patched_bit = patched_points[key]
        if frozen.values.get(frozen_bit, 0) != patched.values.get(patched_bit, 0):
            changed.append(key)
            continue
        if not patched_support.get(patched_bit, 0) & watched & ~frozen_support.get(frozen_bit, 0):
            continue
        checked += 1
        result = solver.differ(("patched", patched_bit), ("frozen", frozen_bit))
        if result is not None:
            changed.append(key)
            if isinstance(result, dict):
                patterns.append(result)
                rows = random.Random(f"{arguments.seed}:{key}")
                for _ in range(arguments.variants):
                    patterns.append({k: v ^ (rows.random() < 0.05) for k, v in result.items()})
    say(f"changed endpoints: {len(changed)} ({checked} with another support checked by the solver)")
    for kind, count in sorted(collections.Counter(frozen.netlist.instances[k[0]][0].split("_")[0] if k[0] in frozen.netlist.instances else "port" for k in changed).items()):
        say(f"  {kind}: {count}")

    patch = Patch(frozen, patched)
    patch.patterns = patterns
    patch.whole_cones = arguments.whole_cones
    # The solver's counterexamples join the random patterns, so that nets
    # which differ only where the change acts get different signatures.
    for design in (frozen, patched):
        design.patterns = list(patch.patterns)
        design.simulate()
    patch.index()
    patch.build(changed, patched_points)
    say(f"patterns: {frozen.width} ({len(patch.patterns)} from the solver), solver answers {dict(solver.calls)}")

    inverters = sorted({ref[1] for ref in list(patch.targets.values()) +
                        [r for _, c in patch.cells.values() for r in c.values()] if ref[0] == "inverted"})
    ties = sorted({ref[1] for ref in list(patch.targets.values()) +
                   [r for _, c in patch.cells.values() for r in c.values()] if ref[0] == "constant"})

    disconnected = [(key[0], key[1], frozen_points[key]) for key in changed]

    def protected(name):
        master = frozen.netlist.instances[name][0]
        return name.startswith(("spare_", "clkbuf", "clkload")) or master.startswith(("TIE", "ICG"))

    reused = set()
    for ref in list(patch.targets.values()) + [r for _, c in patch.cells.values() for r in c.values()]:
        if ref[0] in ("frozen", "inverted"):
            reused.add(ref[1])
    removed, released = sweep(frozen, disconnected, protected, reused)

    write_edits(arguments.edits, frozen, patch, changed, inverters, ties, removed)
    say(f"cells added: {len(patch.cells) + len(inverters) + len(ties)} ({len(inverters)} inverters of reused nets, {len(ties)} tie cells)")
    say(f"cells removed: {len(removed)}")
    say(f"frozen nets reused: {len(reused)}")
    for kind, count in sorted(collections.Counter(m.split("_")[0] for m, _ in patch.cells.values()).items()):
        say(f"  added {kind}: {count}")
    for kind, count in sorted(collections.Counter(frozen.netlist.instances[n][0].split("_")[0] for n in removed).items()):
        say(f"  removed {kind}: {count}")
    say(f"changed endpoints moved: {len(changed)}")
    for key in changed:
        say(f"  {key[0]}/{key[1]}")
    solver.close()


def write_edits(path, frozen, patch, changed, inverters, ties, removed):
    lines = []

    def frozen_net(bit):
        if bit in frozen.sources and frozen.sources[bit].startswith("port:"):
            return f"[eco_port_net {{{bit}}}]"
        name, pin = frozen.driver[bit]
        return f"[eco_driven_net {{{odb_name(name)}}} {pin}]"

    def net(ref):
        kind, bit = ref
        if kind == "frozen":
            return frozen_net(bit)
        if kind == "inverted":
            return f"eco_inverted_{inverters.index(bit)}"
        if kind == "constant":
            return f"eco_constant_{bit[-1]}"
        return f"eco_net_{re.sub(r'[^A-Za-z0-9_]+', '_', bit).strip('_')}"

    lines.append("# cells and nets of the patched logic")
    for name, (master, connections) in sorted(patch.cells.items()):
        lines.append(f"eco_add_cell {cell_name(name)} {master}")
    for position, bit in enumerate(inverters):
        lines.append(f"eco_add_cell eco_inverter_{position} INVx1_ASAP7_75t_R")
        lines.append(f"eco_add_net eco_inverted_{position}")
        lines.append(f"eco_connect eco_inverter_{position} A {frozen_net(bit)}")
        lines.append(f"eco_connect eco_inverter_{position} Y eco_inverted_{position}")
    for bit in ties:
        master = "TIEHIx1_ASAP7_75t_R" if bit == "1'b1" else "TIELOx1_ASAP7_75t_R"
        pin = "H" if bit == "1'b1" else "L"
        lines.append(f"eco_add_cell eco_tie_{bit[-1]} {master}")
        lines.append(f"eco_add_net eco_constant_{bit[-1]}")
        lines.append(f"eco_connect eco_tie_{bit[-1]} {pin} eco_constant_{bit[-1]}")
    outputs = set()
    for name, (master, connections) in sorted(patch.cells.items()):
        for pin, ref in connections.items():
            if ref[0] == "new" and ref[1] in {b for _, b in patch.patched.cell_outputs(name)}:
                if ref[1] not in outputs:
                    lines.append(f"eco_add_net {net(ref)}")
                    outputs.add(ref[1])
    lines.append("")
    lines.append("# connections of the patched logic")
    for name, (master, connections) in sorted(patch.cells.items()):
        for pin, ref in sorted(connections.items()):
            lines.append(f"eco_connect {cell_name(name)} {pin} {net(ref)}")
    lines.append("")
    lines.append("# changed registers and clock gates")
    for key in changed:
        lines.append(f"eco_connect {{{odb_name(key[0])}}} {key[1]} {net(patch.targets[key])}")
    lines.append("")
    lines.append("# logic left without loads")
    for name in removed:
        lines.append(f"eco_remove_cell {{{odb_name(name)}}}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
