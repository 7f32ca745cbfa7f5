#!/usr/bin/env python3
"""usage: lane_carry_bit.py WORK_DIR

A held bit 20 of the same term must fail the proof that passes for bit 2.
"""
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
WORK = pathlib.Path(sys.argv[1]).resolve()
WORK.mkdir(parents=True, exist_ok=True)

# the lane as the mutant check reads it
prep = f"""
read_slang --top pcc_lane -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions --unroll-limit 100000 {ROOT}/rtl/pcc_pkg.sv {ROOT}/rtl/pcc_lane.sv
proc
flatten
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean
write_json {WORK}/lane.json
"""
subprocess.run(["yosys", "-q", "-p", prep], check=True)
design = json.loads((WORK / "lane.json").read_text())
cells = design["modules"]["pcc_lane"]["cells"]

# The term has operands from rows 9, 10 and 11, whose low 18, 20 and 22 bits are 0. The
# reader drops one more bit of each, so the AND behind it shows 19 and 21 constant bits.
driver = {}
for name, cell in cells.items():
    for port, direction in cell["port_directions"].items():
        if direction == "output":
            for bit in cell["connections"][port]:
                driver[bit] = name
found = []
for name, cell in cells.items():
    if cell["type"] != "$or" or "pcc_lane.sv:21.14-21.31" not in cell["attributes"].get("src", ""):
        continue
    source = cells.get(driver.get(cell["connections"]["A"][-1], ""), {})
    if source.get("type") != "$and":
        continue
    zeros = [sum(1 for bit in source["connections"][port] if bit == "0") for port in ("A", "B")]
    if len(cell["connections"]["Y"]) == 28 and zeros == [19, 21]:
        found.append(name)
if len(found) != 1:
    sys.exit(f"FAIL: expected one term of rows 9 to 11, found {found}")
term = found[0]


def held(bit, name):
    copy = json.loads(json.dumps(design))
    module = copy["modules"].pop("pcc_lane")
    module["cells"][term]["connections"]["A"][bit] = "0"
    module["cells"][term]["connections"]["B"][bit] = "0"
    copy["modules"]["pcc_lane_held"] = module
    (WORK / f"{name}.json").write_text(json.dumps(copy))
    script = (f"read_json {WORK}/lane.json; read_json {WORK}/{name}.json; "
              "equiv_make pcc_lane pcc_lane_held equiv; hierarchy -top equiv; async2sync; "
              "equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert")
    with open(WORK / f"{name}.log", "w") as log:
        return subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode == 0


mutant = held(2, "bit2")
control = held(20, "bit20")
print(f"term {term}: bit 2 held at 0 {'equivalent' if mutant else 'NOT equivalent'}, "
      f"bit 20 held at 0 {'equivalent' if control else 'not equivalent'}")
if not mutant or control:
    sys.exit("FAIL")
print("PASS")
