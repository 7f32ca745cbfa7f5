#!/usr/bin/env python3
# Registers and other free inputs get random words, the gates are evaluated once, and
# each net is matched against the link stage's signals as pcc_union forms them from
# the same registers. A flop holds its D value, so the RTL bit is the inverse of QN.
import argparse
import gzip
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
ENTRIES = 6


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        direction = None
        with open_text(path) as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    functions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    sequential.add(cell)
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    direction = None
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found:
                    direction = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and pin and direction == "output":
                    functions[cell][pin] = found.group(1)
    return functions, sequential


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", expression)


def read_netlist(path):
    instances = {}
    text = open_text(path).read()
    body = text[text.index(");") + 2:]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for found in pattern.finditer(body):
        cell, name, pins = found.groups()
        if cell in ("input", "output", "wire", "inout", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            if net:
                connections[pin] = net.strip()
        instances[name.lstrip("\\")] = (cell, connections)
    return instances


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


def evaluate(instances, functions, sequential, seed):
    rng = random.Random(seed)
    value = {}
    gates = []
    registers = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        outputs = functions.get(cell, {})
        if cell in sequential or not outputs or cell.startswith("ICG"):
            for pin, net in pins.items():
                if pin in ("QN", "Q") and cell in sequential:
                    registers[register_name(name)] = (pin, net)
            continue
        for pin, function in outputs.items():
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
        gates.append(name)
    for net in ("1'b0", "1'b1"):
        value[net] = 0 if net.endswith("0") else MASK
    compiled = {}
    for name in gates:
        cell, pins = instances[name]
        for pin, function in functions[cell].items():
            compiled[(cell, pin)] = compile(python_expression(function), cell, "eval")

    # gates in order of their inputs
    order = []
    state = {}
    for start in gates:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if name in state:
                continue
            state[name] = 1
            stack.append((name, True))
            cell, pins = instances[name]
            for pin, net in pins.items():
                if pin in functions[cell]:
                    continue
                driver = drivers.get(net)
                if driver and driver[0] not in state:
                    stack.append((driver[0], False))
    for name in order:
        cell, pins = instances[name]
        inputs = {}
        for pin, net in pins.items():
            if pin in functions[cell]:
                continue
            if net not in value:
                value[net] = rng.getrandbits(WIDTH)
            inputs[pin] = value[net]
        for pin, function in functions[cell].items():
            if pin in pins:
                value[pins[pin]] = eval(compiled[(cell, pin)], {}, {"p": inputs}) & MASK
    return value, registers, drivers


def link_stage(value, registers):

    def bit(name):
        pin, net = registers[name]
        word = value[net]
        return word ^ MASK if pin == "QN" else word

    def word(name, width):
        return [bit(f"{name}[{k}]") for k in range(width)]

    absorbed = [bit(f"u_union.flight_absorbed[{i}]") for i in range(ENTRIES)]
    absorbed_by = [word(f"u_union.flight_absorbed_by[{i}]", ENTRIES) for i in range(ENTRIES)]
    flight_parent = [word(f"u_union.flight_root[{i}][1]", 9) for i in range(ENTRIES)]
    flight_sum = [word(f"u_union.flight_sum[{i}]", 10) for i in range(ENTRIES)]
    roots = []
    sizes = []
    for s in range(2):
        match = word(f"u_union.link_match[{s}]", ENTRIES)
        link_root = word(f"u_union.link_root[{s}]", 9)
        link_size = word(f"u_union.link_size[{s}]", 10)
        owner = [0] * ENTRIES
        for i in range(ENTRIES):
            for j in range(ENTRIES):
                term = (absorbed[i] & absorbed_by[i][j]) | ((absorbed[i] ^ MASK) & (MASK if i == j else 0))
                owner[j] |= match[i] & term
        forward = 0
        for j in range(ENTRIES):
            forward |= owner[j]
        keep = forward ^ MASK
        root = [keep & link_root[k] for k in range(9)]
        size = [keep & link_size[k] for k in range(10)]
        for j in range(ENTRIES):
            for k in range(9):
                root[k] |= owner[j] & flight_parent[j][k]
            for k in range(10):
                size[k] |= owner[j] & flight_sum[j][k]
        roots.append(root)
        sizes.append(size)
    return roots, sizes


def greater(a, b):
    result = 0
    equal = MASK
    for k in reversed(range(len(a))):
        result |= equal & a[k] & (b[k] ^ MASK)
        equal &= (a[k] ^ b[k]) ^ MASK
    return result


def matches(word, value, drivers):
    return sorted(net for net, found in value.items() if found in (word, word ^ MASK) and net in drivers)


def source_net(word, value, instances, drivers):
    """The nets among the matches (either polarity) whose driver reads none of them."""
    matched = set(matches(word, value, drivers))
    sources = []
    for net in sorted(matched):
        cell, pins = instances[drivers[net][0]]
        if not any(pins[pin] in matched for pin in pins if pin != drivers[net][1]):
            sources.append(net)
    return sources


def both_polarities(word, value, instances, drivers):
    """The source net and the first net of the other polarity that its own fanout gives.
    A polarity that the netlist lacks is returned as None, and the ECO makes it."""
    sources = source_net(word, value, instances, drivers)
    if len(sources) != 1:
        return None, None
    source = sources[0]
    chosen = {value[source]: source}
    for net in matches(word, value, drivers):
        cell, pins = instances[drivers[net][0]]
        if value[net] not in chosen and source in pins.values():
            chosen[value[net]] = net
    return chosen.get(word), chosen.get(word ^ MASK)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions, sequential = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    value, registers, drivers = evaluate(instances, functions, sequential, args.seed)
    roots, sizes = link_stage(value, registers)
    select = greater(roots[0], roots[1])

    lines = []
    failed = False
    # repair may have copied the select's gate, so every copy's loads move to the new rule
    sources = source_net(select, value, instances, drivers)
    if not sources:
        print("link select: no source net")
        failed = True
    else:
        true_sources = [net for net in sources if value[net] == select]
        inverted_sources = [net for net in sources if value[net] != select]
        lines.append(f"set link_select {{{' '.join(true_sources)}}}")
        lines.append(f"set link_select_inverted {{{' '.join(inverted_sources)}}}")
        for net in sources:
            polarity = "" if value[net] == select else ", inverted"
            print(f"link select {net} ({instances[drivers[net][0]][0]}{polarity})")
    for s, side in enumerate(("a", "b")):
        true_nets = []
        inverted_nets = []
        for k in range(10):
            true, inverted = both_polarities(sizes[s][k], value, instances, drivers)
            if not true and not inverted:
                print(f"size[{s}][{k}]: no source net, found {matches(sizes[s][k], value, drivers)}")
                failed = True
                continue
            true_nets.append(true or "-")
            inverted_nets.append(inverted or "-")
        lines.append(f"set link_size_{side} {{{' '.join(true_nets)}}}")
        lines.append(f"set link_size_{side}_inverted {{{' '.join(inverted_nets)}}}")
        print(f"size[{s}] {' '.join(true_nets)}")
        print(f"size[{s}] inverted {' '.join(inverted_nets)}")
    # Synthesis folds the old compare into the link muxes (a root's top bits decide the
    # select), so every mux output is driven anew from the new select.
    def single_source(word, label):
        found = source_net(word, value, instances, drivers)
        if len(found) != 1:
            print(f"{label}: expected one source net, found {found}")
            return None
        return f"{found[0]} {'true' if value[found[0]] == word else 'inverted'}"

    def mux(first, second):
        return [(select & x) | ((select ^ MASK) & y) for x, y in zip(first, second)]

    muxes = []
    for name, first, second in (("link_child", roots[0], roots[1]), ("link_parent", roots[1], roots[0]),
                                ("link_child_size", sizes[0], sizes[1])):
        for k, word in enumerate(mux(first, second)):
            out = single_source(word, f"{name}[{k}]")
            a = single_source(first[k], f"{name}[{k}] first input")
            b = single_source(second[k], f"{name}[{k}] second input")
            if not (out and a and b):
                failed = True
                continue
            muxes.append(f"{{{out} {a} {b}}}")
    lines.append(f"set link_muxes {{{' '.join(muxes)}}}")
    print(f"link muxes: {len(muxes)}")
    if failed:
        return 1
    with open(args.tcl, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
