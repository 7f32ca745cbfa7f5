import argparse

from cell_usage import read_usage
from report_files import fail, stop_on_misses

SCRIPT = "utilization"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", type=float, required=True, help="percent of the core area")
    parser.add_argument("--band", type=float, default=0, help="percent either side of the target")
    parser.add_argument("--out", required=True)
    parser.add_argument("usage")
    arguments = parser.parse_args()

    usage = read_usage(SCRIPT, arguments.usage)
    core_area, core_width, core_height = usage["core"]
    die_area, die_width, die_height = usage["die"]
    lines = [f"Utilization of {usage['design']} from {usage['layout']}", "",
             f"core {core_width:.2f} x {core_height:.2f} um ({core_area:.1f} um2), "
             f"die {die_width:.2f} x {die_height:.2f} um ({die_area:.1f} um2)", "",
             f"{'group':8} {'instances':>9} {'area um2':>10} {'of core':>8}"]
    used = 0.0
    for group in ("logic", "macro", "tap", "fill"):
        masters = [master for master in usage["masters"] if master["group"] == group]
        count = sum(master["count"] for master in masters)
        area = sum(master["area"] for master in masters)
        lines.append(f"{group:8} {count:9d} {area:10.1f} {100 * area / core_area:7.1f}%")
        if group != "fill":
            used += area
    if used <= 0:
        fail(SCRIPT, f"{arguments.usage}: no placed area")
    utilization = 100 * used / core_area
    verdict = "met" if abs(utilization - arguments.target) <= arguments.band else "MISSED"
    lines += ["",
              f"utilization {utilization:.1f}% of the core (logic, macros and taps), target {arguments.target:g}% +- {arguments.band:g}: {verdict}",
              f"utilization {100 * used / die_area:.1f}% of the die", "",
              f"FIGURE utilization_pct {utilization:.1f}"]
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as summary:
        summary.write(text)
    print(text, end="")
    if verdict != "met":
        stop_on_misses(SCRIPT, [f"utilization {utilization:.1f}% outside the target of {arguments.target:g}% +- {arguments.band:g}"])


if __name__ == "__main__":
    main()
