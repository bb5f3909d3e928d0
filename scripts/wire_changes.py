#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    end = re.search(r"^END %s" % name, text, re.M)
    if not start or not end:
        sys.exit("wire_changes: no %s section" % name)
    return text[start.end():end.start()]


def lef_vias(path):
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = []
        elif name and words[:1] == ["LAYER"]:
            vias[name].append(words[1])
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return vias


def def_vias(text):
    vias = {}
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if not match:
        return vias
    for entry in match.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if "LAYERS" in words:
            index = words.index("LAYERS")
            vias[words[1]] = words[index + 1:index + 4]
        else:
            vias[words[1]] = sorted(set(words[index + 1] for index, word in enumerate(words) if word == "RECT"))
    return vias


def statements(body):
    entry = []
    for line in body.splitlines():
        entry.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(entry)
            entry = []
    if "".join(entry).strip():
        sys.exit("wire_changes: unterminated statement %s" % " ".join(entry)[:80])


# Each element of a routing (a wire between two points, a patch or a via) is
# compared as written, so a wire that is only split differently counts as
# changed. A via counts on its cut layer and on both metal layers it joins.
def elements(route, vias, special):
    for part in re.split(r"\bNEW\b", route):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        width = words[1] if special and len(words) > 1 and words[1].isdigit() else ""
        options = []
        points = []
        last = None
        index = 1 + (1 if width else 0)
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if last is not None and len(values) >= 2:
                    values = [last[0] if values[0] == "*" else values[0],
                              last[1] if values[1] == "*" else values[1]] + values[2:]
                points.append(values)
                last = values
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                yield layer, "rect %s at %s %s" % (" ".join(words[index + 2:close]), width, " ".join(points[-1]) if points else "")
                index = close + 1
            elif word == "VIRTUAL":
                close = words.index(")", index)
                points.append(words[index + 2:close])
                last = points[-1]
                index = close + 1
            elif word in vias:
                element = "via %s at %s" % (word, " ".join(points[-1] if points else []))
                for via_layer in vias[word]:
                    yield via_layer, element
                index += 1
            else:
                options.append(word)
                index += 1
        for first, second in zip(points, points[1:]):
            ends = sorted([tuple(first), tuple(second)])
            yield layer, "wire %s %s %s" % (width, ends, " ".join(options))
        if len(points) == 1 and not any(word in vias or word == "RECT" for word in words):
            yield layer, "point %s %s %s" % (width, points[0], " ".join(options))


def routing(body, vias, special):
    nets = {}
    for statement in statements(body):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
        head = statement[:start.start()] if start else statement
        shapes = collections.Counter()
        if start:
            route = statement[start.start():]
            route = re.sub(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", " NEW ", route)
            route = re.sub(r"\+ (USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\s+\S+", " ", route).rstrip(" ;")
            for layer, element in elements(route, vias, special):
                shapes[(layer, element)] += 1
        connections = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head)))
        nets[name] = (connections, shapes)
    return nets


def main():
    parser = argparse.ArgumentParser(description="wires and vias that differ between two DEFs, by layer")
    parser.add_argument("start")
    parser.add_argument("end")
    parser.add_argument("--lef", required=True, help="technology LEF with the vias")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--removals-only", nargs="*", default=[], help="layers that may lose wires but gain none")
    parser.add_argument("--no-moved-nets", action="store_true", help="fail if a net with unchanged connections changed wires")
    arguments = parser.parse_args()

    texts = [open(path).read() for path in (arguments.start, arguments.end)]
    failures = []
    for name in ("COMPONENTS", "PINS"):
        before, after = (set(statements(section(text, name))) for text in texts)
        print("%s: %d, %d differ" % (name.lower(), len(before), len(before ^ after)))
        if before != after:
            failures.append(name.lower())

    vias = lef_vias(arguments.lef)
    layers = collections.defaultdict(lambda: [set(), 0, 0])
    rerouted = set()
    reconnected = set()
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        before, after = (routing(section(text, name), dict(vias, **def_vias(text)), special) for text in texts)
        for net in sorted(set(before) | set(after)):
            old_pins, old_shapes = before.get(net, ((), collections.Counter()))
            new_pins, new_shapes = after.get(net, ((), collections.Counter()))
            if old_pins != new_pins:
                reconnected.add(net)
            if old_shapes == new_shapes:
                continue
            rerouted.add(net)
            for (layer, element), count in (old_shapes - new_shapes).items():
                layers[layer][0].add(net)
                layers[layer][1] += count
            for (layer, element), count in (new_shapes - old_shapes).items():
                layers[layer][0].add(net)
                layers[layer][2] += count
        if name == "SPECIALNETS" and rerouted:
            failures.append("supply shapes")

    print("nets with changed connections: %d" % len(reconnected))
    print("nets with changed wires: %d (%d of them with unchanged connections)" % (len(rerouted), len(rerouted - reconnected)))
    print("%-6s %6s %9s %9s" % ("layer", "nets", "removed", "added"))
    order = [layer for layer in vias_order(vias) if layer in layers] + sorted(set(layers) - set(vias_order(vias)))
    for layer in order:
        nets, removed, added = layers[layer]
        print("%-6s %6d %9d %9d" % (layer, len(nets), removed, added))
    print("layers unchanged: %s" % " ".join(layer for layer in vias_order(vias) if layer not in layers))
    print("nets rerouted without a changed connection: %s" % " ".join(sorted(rerouted - reconnected)))

    changed_held = [layer for layer in arguments.held if layer in layers]
    if changed_held:
        failures.append("held layers " + " ".join(changed_held))
    gained = [layer for layer in arguments.removals_only if layer in layers and layers[layer][2]]
    if gained:
        failures.append("wires added on " + " ".join(gained))
    if arguments.no_moved_nets and rerouted - reconnected:
        failures.append("wires of %d nets with unchanged connections" % len(rerouted - reconnected))
    if failures:
        print("wire_changes: FAILED, changed: %s" % ", ".join(failures))
        return 1
    return 0


def vias_order(vias):
    order = []
    for layers in vias.values():
        for layer in layers:
            if layer not in order:
                order.append(layer)
    return sorted(order, key=lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer.startswith("V")))


if __name__ == "__main__":
    sys.exit(main())
