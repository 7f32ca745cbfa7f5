import argparse
import json
import os
import re

from report_files import fail, need_file, number, stop_on_misses

SCRIPT = "idle_power"
WINDOWS = ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")


def bench(arguments):
    design = json.load(open(need_file(SCRIPT, arguments.design)))
    try:
        top = design["bench"]["top"]
        files = design["bench"]["files"]
    except KeyError as missing:
        fail(SCRIPT, f"{arguments.design} has no bench {missing}")
    for path in arguments.netlists + files:
        need_file(SCRIPT, path)

    # the netlists replace the RTL, but the bench may import the RTL's packages
    packages = [path for path in design.get("files", [])
                if re.search(r"^\s*package\s+\w+", open(need_file(SCRIPT, path)).read(), re.M)]

    # One level of each scope is dumped, the nets of the flat netlists and not the
    # insides of the cell models, which would make the dump ten times larger.
    scopes = ["bench.dut"] + [f"bench.dut.{name}" for name in arguments.blocks]
    lines = ["module pcc_power_bench;", "", f"  {top} bench ();", "", "  string dump;", "",
             "  initial begin",
             '    if (!$value$plusargs("dump=%s", dump)) begin',
             '      dump = "workload.vcd";',
             "    end",
             "    $dumpfile(dump);"]
    lines += [f"    $dumpvars(1, {scope});" for scope in scopes]
    lines += ["  end", "", "endmodule", ""]
    wrapper = os.path.join(arguments.out, "pcc_power_bench.sv")
    with open(wrapper, "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(["+nospecify", arguments.cells] + packages + arguments.netlists + files + [wrapper]) + "\n")
    print(f"bench {top} around {', '.join(arguments.netlists)}: {arguments.out}/files.f")


def windows(arguments):
    figures = {}
    verdict = None
    with open(need_file(SCRIPT, arguments.log)) as log:
        for line in log:
            match = re.match(r"^FIGURE (\w+) (\S+)$", line.strip())
            if match and match.group(1) in WINDOWS:
                figures[match.group(1)] = number(SCRIPT, match.group(2), f"{arguments.log}: {match.group(1)}")
            if line.startswith("BENCH "):
                verdict = line.strip()
    missing = [name for name in WINDOWS if name not in figures]
    if missing:
        fail(SCRIPT, f"{arguments.log} prints no {', '.join(missing)}")
    if verdict != "BENCH PASS":
        fail(SCRIPT, f"{arguments.log}: the workload run ends with {verdict or 'no verdict'}")
    times = [figures[name] for name in WINDOWS]
    if not (times[0] < times[1] <= times[2] < times[3]):
        fail(SCRIPT, f"{arguments.log}: windows out of order: {times}")

    scale = None
    with open(need_file(SCRIPT, arguments.dump)) as dump:
        for _ in range(200):
            line = dump.readline()
            match = re.match(r"^\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", line.strip())
            if match:
                scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                break
    if scale is None:
        fail(SCRIPT, f"{arguments.dump}: no $timescale in its header")
    steps = [round(time / scale) for time in times]
    print(f"busy {steps[0]} {steps[1]} idle {steps[2]} {steps[3]}")


def read_power(path):
    groups = {}
    total = None
    with open(need_file(SCRIPT, path)) as report:
        for number_of_line, line in enumerate(report, 1):
            fields = line.split()
            where = f"{path}:{number_of_line}"
            if not fields or set(line.strip()) == {"-"}:
                continue
            if fields[0] == "Group" or fields[0] == "Power" or line.startswith("wrote ") or line.startswith("["):
                continue
            if fields[0] in GROUPS and len(fields) == 6:
                groups[fields[0]] = [number(SCRIPT, field, where) for field in fields[1:5]]
            elif fields[0] == "Total" and len(fields) == 6:
                total = [number(SCRIPT, field, where) for field in fields[1:5]]
            elif all(field.endswith("%") for field in fields):
                continue
            else:
                fail(SCRIPT, f"{where}: unparsed line: {line.rstrip()!r}")
    if total is None or set(groups) != set(GROUPS):
        fail(SCRIPT, f"{path}: no total or not every group of cells")
    if total[3] <= 0:
        fail(SCRIPT, f"{path}: total power {total[3]} W")
    return groups, total


def read_activity(path):
    counts = {}
    with open(need_file(SCRIPT, path)) as report:
        for number_of_line, line in enumerate(report, 1):
            fields = line.split()
            if not fields or line.startswith("wrote ") or line.startswith("["):
                continue
            if len(fields) != 2:
                fail(SCRIPT, f"{path}:{number_of_line}: unparsed line: {line.rstrip()!r}")
            counts[fields[0]] = number(SCRIPT, fields[1], f"{path}:{number_of_line}")
    pins = sum(counts.values())
    if pins == 0 or "unannotated" not in counts:
        fail(SCRIPT, f"{path}: no count of annotated pins")
    return 100 * (pins - counts["unannotated"]) / pins


def ratio(arguments):
    busy_groups, busy_total = read_power(arguments.busy)
    idle_groups, idle_total = read_power(arguments.idle)
    coverage = {}
    for window, path in (("busy", arguments.busy), ("idle", arguments.idle)):
        coverage[window] = read_activity(path.replace(".rpt", "_activity.rpt"))
        if coverage[window] < arguments.coverage:
            fail(SCRIPT, f"only {coverage[window]:.1f}% of the pins have activity from the dump in the {window} "
                         f"window, {arguments.coverage:g}% needed")
    cells = ("Sequential", "Combinational", "Clock")
    busy_cells = sum(busy_groups[name][3] for name in cells)
    idle_cells = sum(idle_groups[name][3] for name in cells)
    if busy_cells <= 0:
        fail(SCRIPT, f"{arguments.busy}: no standard-cell power")
    share = 100 * idle_cells / busy_cells

    lines = [f"Power of {arguments.level} in the workload's windows, mW", "",
             f"{'group':14} {'busy':>9} {'idle':>9}"]
    for name in GROUPS:
        lines.append(f"{name:14} {1e3 * busy_groups[name][3]:9.3f} {1e3 * idle_groups[name][3]:9.3f}")
    lines += [f"{'cells':14} {1e3 * busy_cells:9.3f} {1e3 * idle_cells:9.3f}",
              f"{'total':14} {1e3 * busy_total[3]:9.3f} {1e3 * idle_total[3]:9.3f}",
              f"{'pins from dump':14} {coverage['busy']:8.1f}% {coverage['idle']:8.1f}%", "",
              f"idle standard-cell power {share:.1f}% of busy, limit {arguments.limit:g}%: "
              f"{'met' if share <= arguments.limit else 'MISSED'}",
              f"idle total power {100 * idle_total[3] / busy_total[3]:.1f}% of busy, macros included", "",
              f"FIGURE idle_power_pct {share:.1f}"]
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as summary:
        summary.write(text)
    print(text, end="")
    if share > arguments.limit:
        stop_on_misses(SCRIPT, [f"idle standard-cell power {share:.1f}% of busy, over {arguments.limit:g}%"])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("bench")
    command.add_argument("--design", required=True)
    command.add_argument("--cells", required=True)
    command.add_argument("--blocks", nargs="*", default=[])
    command.add_argument("--out", required=True)
    command.add_argument("netlists", nargs="+")
    command = commands.add_parser("windows")
    command.add_argument("log")
    command.add_argument("dump")
    command = commands.add_parser("ratio")
    command.add_argument("--level", required=True)
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("--coverage", type=float, default=95, help="percent of pins with activity")
    command.add_argument("--out", required=True)
    command.add_argument("busy")
    command.add_argument("idle")
    arguments = parser.parse_args()
    {"bench": bench, "windows": windows, "ratio": ratio}[arguments.command](arguments)


if __name__ == "__main__":
    main()
