import argparse
import fnmatch
import os

from report_files import fail, number, read_table, stop_on_misses

SCRIPT = "clock_skew"
PS = 1e-12


def session(folder, macros):
    figures = read_table(SCRIPT, os.path.join(folder, "figures.tsv"),
                         {"session": 4, "block": 2, "tns_setup": 2, "tns_hold": 2,
                          "mean_arrival": 2, "reference": 6, "reference_read": 5})
    mode, corner, unit = None, None, None
    blocks = []
    for row in figures:
        if row[0] == "session":
            mode, corner = row[1], row[2]
            unit = number(SCRIPT, row[3], f"{folder}/figures.tsv") / PS
        elif row[0] == "block":
            blocks.append(row[1])
    if unit is None or not blocks:
        fail(SCRIPT, f"{folder}/figures.tsv gives no session or no slice copy")

    path = os.path.join(folder, "arrivals.tsv")
    rows = read_table(SCRIPT, path, {"register": 5, "block_clock": 5})
    owners = {name: [] for name in ["top"] + blocks}
    macro_pins = {name: [] for name in owners}
    pins = {}
    for kind, pin, cell, late, early in rows:
        arrival = number(SCRIPT, late, f"{path}: {pin}") * unit
        number(SCRIPT, early, f"{path}: {pin}")
        if kind == "block_clock":
            pins[pin.rsplit("/", 1)[0]] = arrival
            continue
        owner = pin.split("/", 1)[0] if "/" in pin and pin.split("/", 1)[0] in owners else "top"
        if any(fnmatch.fnmatch(cell, pattern) for pattern in macros):
            macro_pins[owner].append(arrival)
        else:
            owners[owner].append(arrival)
    for name, arrivals in owners.items():
        if not arrivals:
            fail(SCRIPT, f"{path}: no register of {name} on the clock")
    missing = [name for name in blocks if name not in pins]
    if missing:
        fail(SCRIPT, f"{path}: no arrival at the clock pin of {', '.join(missing)}")
    return mode, corner, owners, macro_pins, pins


def verdict(value, limit):
    return "met" if value <= limit else "MISSED"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin-skew", type=float, required=True, help="ps between slice clock pins")
    parser.add_argument("--insertion", type=float, required=True, help="ps from the clock port")
    parser.add_argument("--block-skew", type=float, required=True, help="ps inside a slice")
    parser.add_argument("--skew", type=float, required=True, help="ps across the hierarchy")
    parser.add_argument("--macros", default="", help="cells whose clock pins are not registers")
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()
    macros = arguments.macros.split()

    lines = []
    figures = []
    misses = []
    for folder in arguments.sessions:
        mode, corner, owners, macro_pins, pins = session(folder, macros)
        every = [arrival for arrivals in owners.values() for arrival in arrivals]
        lines += [f"Clock arrival from the port, {mode} mode at {corner}, ps", "",
                  f"{'level':10} {'registers':>9} {'earliest':>9} {'latest':>9} {'spread':>8} "
                  f"{'clock pin':>9} {'macros':>7} {'macro spread':>12}"]
        block_spread = 0.0
        for name, arrivals in owners.items():
            spread = max(arrivals) - min(arrivals)
            pin = f"{pins[name]:9.1f}" if name in pins else f"{'':9}"
            macro = macro_pins[name]
            macro_spread = f"{max(macro) - min(macro):12.1f}" if macro else f"{'':12}"
            lines.append(f"{name:10} {len(arrivals):9d} {min(arrivals):9.1f} {max(arrivals):9.1f} {spread:8.1f} "
                         f"{pin} {len(macro):7d} {macro_spread}")
            if name != "top":
                block_spread = max(block_spread, spread)
        pin_spread = max(pins.values()) - min(pins.values())
        insertion = max(every)
        skew = max(every) - min(every)
        lines += ["",
                  f"slice clock pins within {pin_spread:.1f} ps, limit {arguments.pin_skew:g}: "
                  f"{verdict(pin_spread, arguments.pin_skew)}",
                  f"largest insertion {insertion:.1f} ps, limit {arguments.insertion:g}: "
                  f"{verdict(insertion, arguments.insertion)}",
                  f"largest spread inside a slice {block_spread:.1f} ps, limit {arguments.block_skew:g}: "
                  f"{verdict(block_spread, arguments.block_skew)}",
                  f"spread over every register {skew:.1f} ps, limit {arguments.skew:g}: "
                  f"{verdict(skew, arguments.skew)}", ""]
        name = f"{mode}_{corner}"
        for label, value, limit in (("slice clock pins", pin_spread, arguments.pin_skew),
                                    ("insertion", insertion, arguments.insertion),
                                    ("spread inside a slice", block_spread, arguments.block_skew),
                                    ("spread over every register", skew, arguments.skew)):
            if value > limit:
                misses.append(f"{label} {value:.1f} ps over {limit:g} ps in {name}")
        figures += [(f"slice_pin_skew_{name}_ps", pin_spread), (f"clock_insertion_{name}_ps", insertion),
                    (f"slice_skew_{name}_ps", block_spread), (f"hierarchy_skew_{name}_ps", skew)]

    lines += [f"FIGURE {name} {value:.1f}" for name, value in figures]
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as summary:
        summary.write(text)
    print(text, end="")
    stop_on_misses(SCRIPT, misses)


if __name__ == "__main__":
    main()
