#!/usr/bin/env python3
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parents[2]
out = pathlib.Path(sys.argv[1])


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"ERROR expected one '{old[:60]}'")
    return text.replace(old, new)


# the idle term of a request issued into an empty table, stuck at 0
union = (root / "rtl/pcc_union.sv").read_text()
union = replace_once(union, "    if (issue_go) begin\n      next_flight_valid |= tail;",
                     "    if (1'b0) begin\n      next_flight_valid |= tail;")
(out / "union_idle_mutant").mkdir(parents=True, exist_ok=True)
(out / "union_idle_mutant/pcc_union.sv").write_text(union)

# the writeback term stuck at 0 in the head compare only
stream = (root / "rtl/pcc_pair_stream.sv").read_text()
function = re.search(r"  function automatic logic \[8:0\] snooped\(.*?endfunction\n", stream, re.S).group(0)
mutated = function.replace("snooped(", "snooped_no_writeback(")
mutated = replace_once(mutated, "snoop_wb && node == snoop_child", "1'b0")
stream = replace_once(stream, function, function + "\n" + mutated)
compare = "queue_same = queue_pop ? snooped(queue_a[1]) == snooped(queue_b[1]) : snooped(queue_a[0]) == snooped(queue_b[0]);"
stream = replace_once(stream, compare, compare.replace("snooped(", "snooped_no_writeback("))
(out / "queue_drop_mutant").mkdir(parents=True, exist_ok=True)
(out / "queue_drop_mutant/pcc_pair_stream.sv").write_text(stream)
