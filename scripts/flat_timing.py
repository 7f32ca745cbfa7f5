import argparse
import os

from report_files import fail, number, read_table, read_tool_json

SCRIPT = "flat_timing"
PS = 1e-12


def paths(folder, name):
    report = read_tool_json(SCRIPT, os.path.join(folder, name))
    checks = report.get("checks")
    if not isinstance(checks, list):
        fail(SCRIPT, f"{folder}/{name}: no list of checks")
    found = []
    for check in checks:
        try:
            found.append({
                "group": check["path_group"],
                "start": check["startpoint"],
                "end": check["endpoint"],
                "slack": number(SCRIPT, str(check["slack"]), f"{folder}/{name}") / PS,
            })
        except KeyError as missing:
            fail(SCRIPT, f"{folder}/{name}: a path without {missing}")
    return sorted(found, key=lambda path: path["slack"])


def session(folder):
    rows = read_table(SCRIPT, os.path.join(folder, "figures.tsv"),
                      {"session": 4, "block": 2, "tns_setup": 2, "tns_hold": 2, "mean_arrival": 2,
                       "reference": 6, "reference_read": 5})
    result = {"folder": folder, "blocks": [], "references": {}}
    for row in rows:
        if row[0] == "session":
            result["mode"], result["corner"] = row[1], row[2]
            result["unit"] = number(SCRIPT, row[3], f"{folder}/figures.tsv")
        elif row[0] == "block":
            result["blocks"].append(row[1])
        elif row[0] == "reference":
            reference = result["references"].setdefault(row[1], {})
            reference["pin"] = row[2]
            reference["arrival"] = number(SCRIPT, row[3], f"{folder}/figures.tsv") * result["unit"] / PS
            reference["registers"] = int(number(SCRIPT, row[4], f"{folder}/figures.tsv"))
            reference["mean"] = number(SCRIPT, row[5], f"{folder}/figures.tsv") * result["unit"] / PS
        elif row[0] == "reference_read":
            reference = result["references"].setdefault(row[1], {})
            reference["read_pin"] = row[2]
            reference["read_mean"] = number(SCRIPT, row[3], f"{folder}/figures.tsv") * result["unit"] / PS
            reference["read_registers"] = int(number(SCRIPT, row[4], f"{folder}/figures.tsv"))
        else:
            result[row[0]] = number(SCRIPT, row[1], f"{folder}/figures.tsv") * result["unit"] / PS
    for key in ("mode", "tns_setup", "tns_hold"):
        if key not in result:
            fail(SCRIPT, f"{folder}/figures.tsv has no {key}")
    if not result["blocks"]:
        fail(SCRIPT, f"{folder}/figures.tsv names no slice copy")
    if not result["references"]:
        fail(SCRIPT, f"{folder}/figures.tsv gives no port reference")
    for clock, reference in result["references"].items():
        if "pin" not in reference or "read_pin" not in reference:
            fail(SCRIPT, f"{folder}/figures.tsv gives only half of the port reference of {clock}")
    for check in ("setup", "hold"):
        for kind in ("worst", "boundary"):
            found = paths(folder, f"{kind}_{check}.json")
            if not found:
                fail(SCRIPT, f"{folder}/{kind}_{check}.json holds no path")
            result[f"{kind}_{check}"] = found
    if result["mode"] == "func":
        if "mean_arrival" not in result:
            fail(SCRIPT, f"{folder}/figures.tsv has no mean_arrival")
        for check in ("setup", "hold"):
            found = paths(folder, f"port_clk_{check}.json")
            if not found:
                fail(SCRIPT, f"{folder}/port_clk_{check}.json holds no path")
            result[f"port_clk_{check}"] = found
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    sessions = [session(folder) for folder in arguments.sessions]
    blocks = {len(item["blocks"]) for item in sessions}
    if len(blocks) != 1:
        fail(SCRIPT, f"the sessions hold different numbers of slice copies: {sorted(blocks)}")

    lines = [f"Flat timing with {blocks.pop()} slice copies, slack in ps", ""]
    lines.append(f"{'mode':6} {'corner':6} {'setup':>9} {'hold':>9} {'setup tns':>12} {'hold tns':>12} "
                 f"{'boundary setup':>15} {'boundary hold':>14}")
    figures = []
    for item in sessions:
        setup = item["worst_setup"][0]["slack"]
        hold = item["worst_hold"][0]["slack"]
        boundary_setup = item["boundary_setup"][0]["slack"]
        boundary_hold = item["boundary_hold"][0]["slack"]
        lines.append(f"{item['mode']:6} {item['corner']:6} {setup:9.1f} {hold:9.1f} {item['tns_setup']:12.1f} "
                     f"{item['tns_hold']:12.1f} {boundary_setup:15.1f} {boundary_hold:14.1f}")
        name = f"{item['mode']}_{item['corner']}"
        figures += [(f"flat_setup_slack_{name}_ps", setup), (f"flat_hold_slack_{name}_ps", hold),
                    (f"flat_boundary_setup_slack_{name}_ps", boundary_setup),
                    (f"flat_boundary_hold_slack_{name}_ps", boundary_hold)]

    lines += ["", "Port budgets count from the top's register nearest the mean arrival of the top's own registers",
              f"{'mode':6} {'corner':6} {'clock':9} {'registers':>9} {'mean':>7} {'as read':>8} {'of':>7}  reference"]
    for item in sessions:
        for clock, reference in sorted(item["references"].items()):
            lines.append(f"{item['mode']:6} {item['corner']:6} {clock:9} {reference['registers']:9d} "
                         f"{reference['mean']:7.1f} {reference['read_mean']:8.1f} {reference['read_registers']:7d}  "
                         f"{reference['pin']}")
            figures.append((f"flat_port_reference_{item['mode']}_{item['corner']}_{clock}_ps", reference["mean"]))

    lines += ["", "Egress and the ingress ready outputs timed from the clk port, without the mean arrival as reference"]
    for item in [item for item in sessions if item["mode"] == "func"]:
        name = f"{item['mode']}_{item['corner']}"
        lines.append(f"{item['corner']:6} mean arrival {item['mean_arrival']:7.1f}")
        for check in ("setup", "hold"):
            path = item[f"port_clk_{check}"][0]
            lines.append(f"{item['corner']:6} {check:5} {path['slack']:9.1f}  {path['start']} -> {path['end']}")
            figures.append((f"flat_port_clk_{check}_slack_{name}_ps", path["slack"]))

    for item in sessions:
        for check in ("setup", "hold"):
            lines += ["", f"Worst {check} paths across a slice boundary, {item['mode']} at {item['corner']}"]
            found = item[f"boundary_{check}"]
            for group in sorted({path["group"] for path in found}):
                for path in [path for path in found if path["group"] == group][:arguments.paths]:
                    lines.append(f"{path['slack']:9.1f}  {group:14} {path['start']} -> {path['end']}")

    lines.append("")
    lines += [f"FIGURE {name} {value:.1f}" for name, value in figures]
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as summary:
        summary.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
