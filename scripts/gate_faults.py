#!/usr/bin/env python3
import argparse
import json
import re
import sys


def instance_span(text, name):
    match = re.search(rf"^\s*\w+\s+\\?{re.escape(name)}\s*\(.*?\);", text, re.S | re.M)
    if match is None:
        sys.exit(f"ERROR no instance {name}")
    return match


# chain links of two neighbouring flops exchanged: the first loops on itself and the chain
# loses one flop
def swap_links(args):
    text = open(args.netlist).read()
    chain = next(entry for entry in json.load(open(args.report)) if entry["chain"] == args.chain)
    first, second = chain["flops"][args.position], chain["flops"][args.position + 1]
    spans = sorted([instance_span(text, first), instance_span(text, second)], key=lambda match: match.start())
    inputs = [re.search(r"\.SI\(([^)]*)\)", span.group(0)).group(1) for span in spans]
    pieces = []
    last = 0
    for span, net in zip(spans, reversed(inputs)):
        pieces.append(text[last:span.start()])
        pieces.append(re.sub(r"\.SI\([^)]*\)", f".SI({net})", span.group(0)))
        last = span.end()
    pieces.append(text[last:])
    open(args.out, "w").write("".join(pieces))
    print(f"chain {args.chain}: scan inputs of {first} and {second} exchanged in {args.out}")


# the raw core reset taken off its synchronizer
def cut_reset(args):
    text = open(args.netlist).read()
    cut, count = re.subn(r"\.RESETN\(rst_n\)", ".RESETN(1'b1)", text)
    if count == 0:
        sys.exit("ERROR no reset pin on rst_n")
    open(args.out, "w").write(cut)
    print(f"{count} reset pins taken off rst_n in {args.out}")


def edit_report(args):
    chains = json.load(open(args.report))
    entry = next(entry for entry in chains if entry["chain"] == args.chain)
    if args.change == "length":
        entry["length"] += 1
    elif args.change == "inversions":
        entry["inversions"] -= 1
    else:
        entry["flops"].pop()
        entry["length"] -= 1
    json.dump(chains, open(args.out, "w"), indent=1)
    print(f"chain {args.chain}: {args.change} changed in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    swap = commands.add_parser("swap")
    swap.add_argument("netlist")
    swap.add_argument("report")
    swap.add_argument("out")
    swap.add_argument("--chain", type=int, default=0)
    swap.add_argument("--position", type=int, default=100)
    reset = commands.add_parser("cut-reset")
    reset.add_argument("netlist")
    reset.add_argument("out")
    report = commands.add_parser("report")
    report.add_argument("report")
    report.add_argument("out")
    report.add_argument("change", choices=["length", "inversions", "flop"])
    report.add_argument("--chain", type=int, default=1)
    args = parser.parse_args()
    {"swap": swap_links, "cut-reset": cut_reset, "report": edit_report}[args.command](args)


if __name__ == "__main__":
    main()
