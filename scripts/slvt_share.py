import argparse
import re

from cell_usage import read_usage
from report_files import fail, stop_on_misses

SCRIPT = "slvt_share"

# the threshold flavor is the last letters of an ASAP7 cell name
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="percent of the cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("usage", nargs="+")
    arguments = parser.parse_args()

    lines = [f"{'level':10} {'flavor':6} {'cells':>7} {'of cells':>9} {'area um2':>10} {'of area':>8}"]
    figures = []
    sources = []
    misses = []
    for path in arguments.usage:
        usage = read_usage(SCRIPT, path)
        sources.append(f"{usage['design']} from {usage['layout']}")
        counts = {name: 0 for name in NAMES.values()}
        areas = {name: 0.0 for name in NAMES.values()}
        for master in usage["masters"]:
            if master["group"] != "logic":
                continue
            match = FLAVOR.search(master["name"])
            if not match:
                fail(SCRIPT, f"{path}: no threshold flavor in cell {master['name']}")
            counts[NAMES[match.group(1)]] += master["count"]
            areas[NAMES[match.group(1)]] += master["area"]
        total_count = sum(counts.values())
        total_area = sum(areas.values())
        if total_count == 0:
            fail(SCRIPT, f"{path}: no logic cell")
        for name in ("SLVT", "LVT", "RVT"):
            lines.append(f"{usage['design']:10} {name:6} {counts[name]:7d} {100 * counts[name] / total_count:8.1f}% "
                         f"{areas[name]:10.1f} {100 * areas[name] / total_area:7.1f}%")
        share = 100 * counts["SLVT"] / total_count
        verdict = "met" if share <= arguments.limit else "MISSED"
        if verdict != "met":
            misses.append(f"SLVT share of {usage['design']} {share:.1f}% over {arguments.limit:g}%")
        lines.append(f"{usage['design']:10} SLVT share {share:.1f}% of {total_count} cells, "
                     f"limit {arguments.limit:g}%: {verdict}")
        lines.append("")
        figures.append((f"slvt_share_{usage['design']}_pct", share))
        figures.append((f"slvt_area_share_{usage['design']}_pct", 100 * areas["SLVT"] / total_area))

    text = "\n".join(["SLVT share of the logic cells (fill and taps aside)", ""] + sources + [""] + lines
                     + [f"FIGURE {name} {value:.1f}" for name, value in figures]) + "\n"
    with open(arguments.out, "w") as summary:
        summary.write(text)
    print(text, end="")
    stop_on_misses(SCRIPT, misses)


if __name__ == "__main__":
    main()
