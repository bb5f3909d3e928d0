#!/usr/bin/env python3
import argparse
import collections
import gzip
import random
import re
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
        sys.exit(f"eco_rectify: no Liberty cell {master}")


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
            sys.exit(f"eco_rectify: expected {value}, found {token}")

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
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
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
        self.sources = {}
        for bit in netlist.port_bits("input"):
            if bit not in self.driver:
                self.sources[bit] = f"port:{bit}"
        for bit, (name, pin) in self.driver.items():
            if name != "assign" and self.kind[name] != "logic":
                self.sources[bit] = f"{name}/{pin}"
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
            sys.exit(f"eco_rectify: {len(nodes) - len(order)} cells of the netlist on combinational loops")
        self.order = order

    def simulate(self, width, given, seed):
        mask = (1 << width) - 1
        values = {"1'b0": 0, "1'b1": mask}
        for bit, key in self.sources.items():
            values[bit] = given[key] if key in given else random.Random(f"{seed}:{key}").getrandbits(width)
        for node in self.order:
            if isinstance(node, tuple):
                values[node[1]] = values.get(self.driver[node[1]][1], 0)
                continue
            master, pins = self.netlist.instances[node]
            for pin, bit in self.cell_outputs(node):
                function = self.function(master, pin)
                arguments = [values.get(pins[p][0], 0) if pins.get(p) else 0 for p in function.pins]
                values[bit] = function.evaluate(*arguments, mask)
        return values


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def flat_name(name):
    return re.sub(r"\W+", "_", name).strip("_")


class Lane:
    def __init__(self, design, width, seed):
        self.design = design
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.given = {}
        self.value = {}

    def register(self, name, bit):
        for suffix in ("$_DFFE_PP_", "$_DFF_P_"):
            instance = f"u_compare.{name}[{bit}]{suffix}"
            if instance in self.design.netlist.instances:
                return instance
        sys.exit(f"eco_rectify: no register u_compare.{name}[{bit}] in the frozen netlist")

    def output(self, name, bit):
        instance = self.register(name, bit)
        master, pins = self.design.netlist.instances[instance]
        if "QN" not in pins or "Q" in pins:
            sys.exit(f"eco_rectify: {instance} ({master}) has no single inverted output")
        return instance, pins["QN"][0]

    def set(self, name, bit, value):
        instance, net = self.output(name, bit)
        self.value[(name, bit)] = value
        self.given[f"{instance}/QN"] = ~value & self.mask

    # offset_hot is one-hot in every reachable state, but the netlist's logic
    # is free to assume nothing, so few-hot and sparse words are mixed in
    def patterns(self):
        hot = [0] * 32
        for position in range(self.width):
            draw = self.random.random()
            if draw < 0.5:
                bits = [self.random.randrange(32)]
            elif draw < 0.75:
                bits = [self.random.randrange(32), self.random.randrange(32)]
            else:
                bits = [x for x in range(32) if self.random.random() < 0.1]
            for x in bits:
                hot[x] |= 1 << position
        for x in range(32):
            self.set("offset_hot", x, hot[x])
        for name in ("a_data", "b_data"):
            for bit in range(256):
                self.set(name, bit, self.random.getrandbits(self.width))
        for bit in range(64):
            self.set("data", bit, self.random.getrandbits(self.width))

    def template_bit(self, bit):
        if bit < 256:
            return self.value[("a_data", bit)]
        return self.value[("b_data", bit - 256)]

    # bit 5 of template byte k under the word: the OR over the one-hot offset
    def template_case_bit(self, k):
        value = 0
        for x in range(32):
            value |= self.value[("offset_hot", x)] & self.template_bit(8 * (x + k) + 5)
        return value


def find_compares(lane, values):
    wanted = {}
    for i in range(8):
        for k in range(i + 1):
            difference = lane.value[("data", 8 * i + 5)] ^ lane.template_case_bit(k)
            wanted[difference] = (i, k, "differ")
            wanted[~difference & lane.mask] = (i, k, "agree")
    found = collections.defaultdict(list)
    for bit, value in values.items():
        if value in wanted and bit in lane.design.driver:
            i, k, sense = wanted[value]
            found[(i, k)].append((bit, sense))
    compares = {}
    for i in range(8):
        for k in range(i + 1):
            nets = found.get((i, k), [])
            if len(nets) != 1:
                sys.exit(f"eco_rectify: byte {i} against template byte {k}: {len(nets)} nets compare bit 5, one expected")
            bit, sense = nets[0]
            name, pin = lane.design.driver[bit]
            if name == "assign" or lane.design.kind[name] != "logic":
                sys.exit(f"eco_rectify: bit-5 compare of byte {i}, template byte {k} ({bit}) is not driven by logic")
            for load, _ in lane.design.loads[bit]:
                if load == "assign" or lane.design.kind[load] != "logic":
                    sys.exit(f"eco_rectify: bit-5 compare {bit} reaches {load} directly")
            compares[(i, k)] = (bit, sense, name, pin)
    return compares


def fold_cells(fold, design, used):
    driver = {}
    for bit, (name, pin) in design.driver.items():
        driver[bit] = name
    keep = set()
    stack = list(used)
    while stack:
        bit = stack.pop()
        name = driver.get(bit)
        if name is None or name in keep:
            continue
        if name == "assign":
            stack.append(design.driver[bit][1])
            continue
        keep.add(name)
        stack += design.cell_inputs(name)
    return sorted(keep)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--fold", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    arguments = parser.parse_args()

    library = Library()
    for path in arguments.liberty:
        library.read(path)
    frozen = Design(Netlist(arguments.frozen), library)
    lane = Lane(frozen, arguments.patterns, 1)
    lane.patterns()
    values = frozen.simulate(lane.width, lane.given, 2)
    compares = find_compares(lane, values)

    fold_netlist = Netlist(arguments.fold)
    fold = Design(fold_netlist, library)
    for name, kind in fold.kind.items():
        if kind != "logic":
            sys.exit(f"eco_rectify: the fold logic holds {name}, which is not combinational")

    # fold inputs from the frozen registers' inverted outputs
    inputs = {}
    for bit in range(64):
        inputs[f"data_n[{bit}]"] = lane.output("data", bit)
    for bit in range(5):
        inputs[f"offset_n[{bit}]"] = lane.output("offset", bit)
        inputs[f"start_n[{bit}]"] = lane.output("start_byte", bit)
    inputs["head_flag_n"] = lane.output("a_head_flags", 50)
    inputs["tail_flag_n"] = lane.output("a_tail_flags", 50)
    inputs["next_flag_n"] = lane.output("b_tail_flags", 50)
    for bit in fold_netlist.port_bits("input"):
        if bit not in inputs:
            sys.exit(f"eco_rectify: fold input {bit} has no frozen register")

    # an agreeing compare may also agree when the fold applies, a differing one
    # must stop differing: one AO21 or OA21 on each of the 36 compares
    used = set()
    gates = []
    for (i, k), (bit, sense, name, pin) in sorted(compares.items()):
        if sense == "agree":
            gate = ("AO21x1_ASAP7_75t_R", f"header[{k}]", f"letter[{i}]")
        else:
            gate = ("OA21x2_ASAP7_75t_R", f"header_n[{k}]", f"letter_n[{i}]")
        used.update(gate[1:])
        gates.append((i, k, bit, sense, name, pin) + gate)

    def resolve(bit):
        while bit in fold.driver and fold.driver[bit][0] == "assign":
            bit = fold.driver[bit][1]
        return bit

    def fold_net(bit):
        bit = resolve(bit)
        if bit in buffered:
            return "eco_fold_buffered_" + flat_name(bit)
        if bit in inputs:
            instance, _ = inputs[bit]
            return f"[eco_driven_net {{{odb_name(instance)}}} QN]"
        if bit in ("1'b0", "1'b1"):
            sys.exit("eco_rectify: the fold logic uses a constant")
        return "eco_fold_net_" + flat_name(bit)

    cells = fold_cells(fold_netlist, fold, used)

    # The offset and start registers are single-drive flops that already feed
    # a dozen of the compare chain's gates; a buffer carries their fold loads.
    fold_loads = collections.Counter()
    for name in cells:
        for bit in fold.cell_inputs(name):
            fold_loads[resolve(bit)] += 1
    buffered = set()
    lines = ["# fold logic: header-name flag per template byte and letter per received byte"]
    for bit in sorted(inputs):
        if fold_loads[bit] >= 3:
            buffer = "eco_fold_buffer_" + flat_name(bit)
            lines.append(f"eco_add_cell {buffer} BUFx4_ASAP7_75t_L")
            lines.append(f"eco_add_net eco_fold_buffered_{flat_name(bit)}")
            lines.append(f"eco_connect {buffer} A {fold_net(bit)}")
            lines.append(f"eco_connect {buffer} Y eco_fold_buffered_{flat_name(bit)}")
            buffered.add(bit)
    new_nets = set()
    for name in cells:
        master, pins = fold_netlist.instances[name]
        lines.append(f"eco_add_cell eco_fold_cell_{flat_name(name)} {master}")
    for name in cells:
        for pin, bit in fold.cell_outputs(name):
            net = fold_net(bit)
            if net not in new_nets:
                lines.append(f"eco_add_net {net}")
                new_nets.add(net)
    for name in cells:
        master, pins = fold_netlist.instances[name]
        for pin, bits in sorted(pins.items()):
            if bits:
                lines.append(f"eco_connect eco_fold_cell_{flat_name(name)} {pin} {fold_net(bits[0])}")

    # The fold's longest path starts at the offset and start registers, whose
    # clock runs through a gate and arrives late; their SLVT twins have the
    # same footprint and pins, so the swap moves nothing.
    swapped = []
    for name, width in (("offset", 5), ("start_byte", 5)):
        for bit in range(width):
            instance, _ = lane.output(name, bit)
            master = frozen.netlist.instances[instance][0]
            faster = re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_SL", master)
            if faster != master:
                lines.append(f"eco_swap_master {{{odb_name(instance)}}} {faster}")
                swapped.append(instance)

    lines.append("")
    lines.append("# each bit-5 compare through its fold gate, to the compare's own loads")
    report = ["byte template_byte compare_net sense driver loads gate"]
    for i, k, bit, sense, name, pin, master, header, letter in gates:
        cell = f"eco_compare_{i}_{k}"
        net = f"eco_folded_{i}_{k}"
        frozen_net = f"[eco_driven_net {{{odb_name(name)}}} {pin}]"
        loads = frozen.loads[bit]
        lines.append(f"eco_add_cell {cell} {master}")
        lines.append(f"eco_add_net {net}")
        lines.append(f"set compare {frozen_net}")
        for load, load_pin in loads:
            lines.append(f"eco_connect {{{odb_name(load)}}} {load_pin} {net}")
        lines.append(f"eco_connect {cell} A1 {fold_net(header)}")
        lines.append(f"eco_connect {cell} A2 {fold_net(letter)}")
        lines.append(f"eco_connect {cell} B $compare")
        lines.append(f"eco_connect {cell} Y {net}")
        report.append(f"{i} {k} {bit} {sense} {frozen.netlist.instances[name][0]} {len(loads)} {master}")

    with open(arguments.edits, "w") as file:
        file.write("\n".join(lines) + "\n")
    report.append(f"fold cells {len(cells)}, input buffers {len(buffered)}, compare gates {len(gates)}, cells added {len(cells) + len(buffered) + len(gates)}, registers swapped to SLVT {len(swapped)}")
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print(report[-1])


if __name__ == "__main__":
    main()
