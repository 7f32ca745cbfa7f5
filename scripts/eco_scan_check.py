#!/usr/bin/env python3
# Scan chains and clock leaves of an ECO netlist against the base revision's: every flop
# of the base keeps its leaf and its place in its chain, and every new flop sits on a
# leaf of its own chain and in that chain. Exit 1 on any difference.
import argparse
import json
import re
import sys

PASS_THROUGH = ("BUF", "INV", "HB", "CKINV")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    instances = {}
    for found in pattern.finditer(body):
        cell, name, pins = found.groups()
        if cell in ("input", "output", "wire", "inout", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            if net:
                connections[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, connections)
    return instances


def is_flop(cell, pins):
    return "CLK" in pins and ("QN" in pins or "Q" in pins)


def trace_chains(instances, count):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    chains = []
    for chain in range(count):
        end = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        flops = []
        seen = set()
        while True:
            next_flops = []
            reached_end = False
            frontier = [net]
            visited = set()
            while frontier:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == end:
                    reached_end = True
                for name, pin in loads.get(current, []):
                    cell, pins = instances[name]
                    if pin == "SI" and is_flop(cell, pins):
                        next_flops.append(name)
                    elif cell.startswith(PASS_THROUGH) and pin == "A" and "Y" in pins:
                        frontier.append(pins["Y"])
            if reached_end and not next_flops:
                break
            if len(next_flops) != 1 or next_flops[0] in seen:
                raise ValueError(f"chain {chain} breaks after {len(flops)} flops at net {net}: next {next_flops}")
            flop = next_flops[0]
            seen.add(flop)
            flops.append(flop)
            cell, pins = instances[flop]
            net = pins.get("QN", pins.get("Q"))
        chains.append(flops)
    return chains


def leaves(instances):
    return {name: pins["CLK"] for name, (cell, pins) in instances.items() if is_flop(cell, pins)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base revision's netlist")
    parser.add_argument("--eco", required=True, help="ECO revision's netlist")
    parser.add_argument("--chains", required=True, help="base revision's scan_chains.json")
    args = parser.parse_args()

    recorded = json.load(open(args.chains))
    base = read_netlist(args.base)
    eco = read_netlist(args.eco)
    failures = []

    # the tracer must read the base as the stitching recorded it
    base_chains = trace_chains(base, len(recorded))
    for entry, traced in zip(recorded, base_chains):
        if traced != entry["flops"] or entry["length"] != len(traced):
            failures.append(f"chain {entry['chain']}: the base netlist gives {len(traced)} flops, the record {entry['length']}")

    base_leaves = leaves(base)
    eco_leaves = leaves(eco)
    new_flops = sorted(set(eco_leaves) - set(base_leaves))
    for flop in sorted(set(base_leaves) - set(eco_leaves)):
        failures.append(f"flop {flop} of the base is gone")
    for flop in sorted(set(base_leaves) & set(eco_leaves)):
        if base_leaves[flop] != eco_leaves[flop]:
            failures.append(f"flop {flop} moved from leaf {base_leaves[flop]} to {eco_leaves[flop]}")

    try:
        eco_chains = trace_chains(eco, len(recorded))
    except ValueError as error:
        failures.append(str(error))
        eco_chains = [[] for _ in recorded]

    in_chain = {}
    for entry, flops in zip(recorded, eco_chains):
        chain = entry["chain"]
        for flop in flops:
            in_chain[flop] = chain
        kept = [flop for flop in flops if flop not in new_flops]
        added = len(flops) - len(kept)
        if kept != entry["flops"]:
            failures.append(f"chain {chain}: the base's flops are not in their recorded order")
        chain_leaves = {base_leaves[flop] for flop in entry["flops"] if flop in base_leaves}
        for flop in flops:
            if flop in new_flops and eco_leaves[flop] not in chain_leaves:
                failures.append(f"chain {chain}: new flop {flop} is on leaf {eco_leaves[flop]}, which clocks no flop of the chain")
        print(f"chain {chain} ({entry['clock']}): base {entry['length']}, ECO {len(flops)}, new {added}")

    leaf_nets = set(base_leaves.values())
    for flop in new_flops:
        if eco_leaves[flop] not in leaf_nets:
            failures.append(f"new flop {flop} is on {eco_leaves[flop]}, which is no leaf of the base's tree")
        if flop not in in_chain:
            failures.append(f"new flop {flop} is in no chain")

    changed = sum(1 for flop in set(base_leaves) & set(eco_leaves) if base_leaves[flop] != eco_leaves[flop])
    print(f"flops: base {len(base_leaves)}, ECO {len(eco_leaves)}, new {len(new_flops)}, leaf changes {changed}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("ECO SCAN CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
