#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

# chains of each level by number and clock
LEVEL_CHAINS = {
    "pcc_slice": {n: "ring_clk" if n == 4 else "clk" for n in range(5)},
    "pcc_top": {n: "ring_clk" if n % 5 == 4 or n == 42 else "clk" for n in range(43)},
}
SLICE_CHAINS = 40


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


# The kit ships behavioural models of its RVT cells only. The LVT and SLVT cells are the
# same functions, so each model is written again under their names. Every model file
# repeats the same primitives, which are kept once.
def write_cells(kit, out):
    primitives = {}
    modules = []
    files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        fail(f"no cell models in {kit}")
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+\w+.*?^endmodule", text, re.S | re.M):
            modules.append(match.group(0))
    parts = ["`timescale 1ns/10ps"] + list(primitives.values())
    for flavour in ("R", "L", "SL"):
        for body in modules:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body)
            parts.append(f"`celldefine\n{renamed}\n`endcelldefine")
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n\n".join(parts) + "\n")
    print(f"{len(modules)} cell models in three flavours, {len(primitives)} primitives: {out}")


# scan flop instances of a netlist, by name without the escape
def scan_flops(netlist, module):
    text = open(netlist).read()
    body = re.search(rf"^module\s+{module}\b.*?^endmodule", text, re.S | re.M)
    if body is None:
        fail(f"{netlist} has no module {module}")
    names = set()
    for match in re.finditer(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\(", body.group(0), re.M):
        names.add(match.group(2).lstrip("\\"))
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)", body.group(0), re.M))
    return names, ports


def load_report(path):
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    try:
        chains = json.load(open(path))
    except json.JSONDecodeError as error:
        fail(f"chain report {path} does not parse: {error}")
    if not isinstance(chains, list) or not chains:
        fail(f"chain report {path} holds no chain")
    keys = {"chain": int, "in": str, "out": str, "clock": str, "length": int, "inversions": int, "flops": list}
    for entry in chains:
        for key, kind in keys.items():
            if not isinstance(entry, dict) or not isinstance(entry.get(key), kind):
                fail(f"chain report {path}: entry {entry if not isinstance(entry, dict) else entry.get('chain')} lacks {key}")
    return chains


def check_chains(level, chains, flops, source):
    errors = 0
    seen = set()
    for entry in chains:
        n = entry["chain"]
        if entry["in"] != f"scan_in[{n}]" or entry["out"] != f"scan_out[{n}]":
            print(f"ERROR {source} chain {n} runs from {entry['in']} to {entry['out']}")
            errors += 1
        if entry["clock"] != LEVEL_CHAINS[level].get(n):
            print(f"ERROR {source} chain {n} is on {entry['clock']}, the plan puts it on {LEVEL_CHAINS[level].get(n)}")
            errors += 1
        if entry["length"] != len(entry["flops"]):
            print(f"ERROR {source} chain {n} has length {entry['length']} and lists {len(entry['flops'])} flops")
            errors += 1
        if not 0 <= entry["inversions"] <= entry["length"]:
            print(f"ERROR {source} chain {n} has {entry['inversions']} inversions in {entry['length']} flops")
            errors += 1
        missing = [name for name in entry["flops"] if name not in flops]
        if missing:
            print(f"ERROR {source} chain {n} lists {len(missing)} flops that are no scan flop of the netlist, such as {missing[0]}")
            errors += 1
        twice = seen.intersection(entry["flops"])
        if twice:
            print(f"ERROR {source} chain {n} shares {len(twice)} flops with another chain")
            errors += 1
        seen.update(entry["flops"])
    left = flops - seen
    if left:
        print(f"ERROR {source}: {len(left)} scan flops of the netlist are on no chain, such as {sorted(left)[0]}")
        errors += 1
    return errors


def write_table(args):
    chains = load_report(args.report)
    flops, ports = scan_flops(args.netlist, args.level)
    for port in ("scan_in", "scan_out"):
        if port not in ports:
            fail(f"{args.netlist} has no {port} port")
    errors = check_chains(args.level, chains, flops, os.path.basename(args.report))
    table = {entry["chain"]: entry for entry in chains}

    # At the top the slices' chains go straight to top ports, so chains 5s to 5s+4
    # take their lengths from the slice's own report when the top's leaves them out.
    if args.level == "pcc_top" and args.slice_report:
        slice_chains = load_report(args.slice_report)
        slice_flops, _ = scan_flops(args.slice_netlist, "pcc_slice")
        errors += check_chains("pcc_slice", slice_chains, slice_flops, os.path.basename(args.slice_report))
        by_number = {entry["chain"]: entry for entry in slice_chains}
        for n in range(SLICE_CHAINS):
            if n not in table and n % 5 in by_number:
                entry = dict(by_number[n % 5])
                entry["chain"] = n
                table[n] = entry

    expected = set(LEVEL_CHAINS[args.level])
    if set(table) != expected:
        print(f"ERROR chains {sorted(expected - set(table))} missing, {sorted(set(table) - expected)} not in the plan")
        errors += 1
    if errors:
        sys.exit(1)
    with open(args.out, "w") as handle:
        for n in sorted(table):
            entry = table[n]
            handle.write(f"{n} {n} {n} {entry['clock']} {entry['length']} {entry['inversions']}\n")
    print(f"{len(table)} chains, {sum(entry['length'] for entry in table.values())} flops: {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("kit")
    cells.add_argument("out")
    chains = commands.add_parser("chains")
    chains.add_argument("level", choices=sorted(LEVEL_CHAINS))
    chains.add_argument("report")
    chains.add_argument("netlist")
    chains.add_argument("out")
    chains.add_argument("--slice-report")
    chains.add_argument("--slice-netlist")
    args = parser.parse_args()
    if args.command == "cells":
        write_cells(args.kit, args.out)
    else:
        write_table(args)


if __name__ == "__main__":
    main()
