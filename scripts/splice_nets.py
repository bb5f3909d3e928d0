#!/usr/bin/env python3
import argparse
import re
import sys


def nets_section(text, path):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit("splice_nets: no NETS section in %s" % path)
    return match


def statements(body):
    entries = {}
    order = []
    entry = []
    for line in body.splitlines(keepends=True):
        entry.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(entry)
            name = text.split()[1]
            entries[name] = text
            order.append(name)
            entry = []
    if "".join(entry).strip():
        sys.exit("splice_nets: unterminated net %s" % "".join(entry)[:80])
    return entries, order


def connections(entry):
    head = re.split(r"\+ (ROUTED|FIXED|COVER)\b", entry)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description="the routing of some nets of one DEF put into another")
    parser.add_argument("target", help="DEF that takes the routing")
    parser.add_argument("routed", help="DEF that routed the nets")
    parser.add_argument("names", help="file with one net name a line")
    parser.add_argument("output")
    parser.add_argument("--lef", required=True, help="technology LEF with the vias")
    arguments = parser.parse_args()

    target = open(arguments.target).read()
    routed = open(arguments.routed).read()
    names = [line.strip() for line in open(arguments.names) if line.strip()]
    if not names:
        sys.exit("splice_nets: no net names in %s" % arguments.names)

    target_match = nets_section(target, arguments.target)
    target_nets, order = statements(target_match.group(1))
    routed_nets, _ = statements(nets_section(routed, arguments.routed).group(1))

    known_vias = set(re.findall(r"^VIA (\S+)", open(arguments.lef).read(), re.M))
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", target, re.M | re.S)
    if vias:
        known_vias |= set(re.findall(r"^\s*- (\S+)", vias.group(1), re.M))

    for name in names:
        if name not in target_nets or name not in routed_nets:
            sys.exit("splice_nets: net %s is not in both DEFs" % name)
        if connections(target_nets[name]) != connections(routed_nets[name]):
            sys.exit("splice_nets: net %s connects differently in the routed DEF" % name)
        if not re.search(r"\+ ROUTED\b", routed_nets[name]):
            sys.exit("splice_nets: net %s is not routed" % name)
        if re.search(r"\+ ROUTED\b", target_nets[name]):
            sys.exit("splice_nets: net %s is wired in %s already" % (name, arguments.target))
        for via in re.findall(r"\) (\w+)(?= |$)", routed_nets[name], re.M):
            if via not in known_vias and via not in ("RECT", "MASK", "NEW"):
                sys.exit("splice_nets: net %s uses via %s, which the target does not define" % (name, via))
        target_nets[name] = routed_nets[name]

    body = "".join(target_nets[name] for name in order)
    spliced = target[:target_match.start(1)] + body + target[target_match.end(1):]
    open(arguments.output, "w").write(spliced)
    print("splice_nets: %d nets routed from %s" % (len(names), arguments.routed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
