import json
import math
import os
import re
import sys

# message lines that the tools print into a redirected report
TOOL_MESSAGE = re.compile(r"^\[(INFO|WARNING) [A-Z]+-\d+\] ")


def fail(script, message):
    print(f"{script}: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def stop_on_misses(script, misses):
    """Fail after the summary is written, once for every figure beyond its limit."""
    if misses:
        fail(script, "; ".join(misses))


def need_file(script, path):
    if not os.path.isfile(path):
        fail(script, f"missing file {path}")
    if os.path.getsize(path) == 0:
        fail(script, f"empty file {path}")
    return path


def number(script, text, where):
    try:
        value = float(text)
    except ValueError:
        fail(script, f"{where}: not a number: {text!r}")
    if not math.isfinite(value):
        fail(script, f"{where}: not a finite number: {text!r}")
    return value


def read_table(script, path, kinds):
    """Rows of a tab-separated file whose first field names the kind of row.

    kinds maps each allowed kind to its number of fields, the kind included.
    """
    need_file(script, path)
    rows = []
    with open(path) as lines:
        for number_of_line, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in kinds or len(fields) != kinds[fields[0]]:
                fail(script, f"{path}:{number_of_line}: unparsed line: {line.rstrip()!r}")
            rows.append(fields)
    if not rows:
        fail(script, f"no rows in {path}")
    return rows


def read_tool_json(script, path):
    """A JSON report as the timer writes it, after any message lines of the tool."""
    need_file(script, path)
    with open(path) as report:
        lines = report.readlines()
    start = 0
    while start < len(lines) and TOOL_MESSAGE.match(lines[start]):
        start += 1
    if start == len(lines):
        fail(script, f"{path}: no report after the tool's messages")
    if not lines[start].startswith("{"):
        fail(script, f"{path}:{start + 1}: unparsed line: {lines[start].rstrip()!r}")
    try:
        return json.loads("".join(lines[start:]))
    except ValueError as error:
        fail(script, f"{path}: unparsed report: {error}")
