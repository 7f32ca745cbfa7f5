from report_files import fail, number, read_table

# master types of the database: logic, macros, well taps, and fill that holds no logic
LOGIC = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"}
MACRO = {"BLOCK", "BLOCK_BLACKBOX", "BLOCK_SOFT"}
TAP = {"CORE_WELLTAP"}
FILL = {"CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT",
        "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}


def read_usage(script, path):
    rows = read_table(script, path, {"design": 2, "core": 4, "die": 4, "master": 5, "layout": 2})
    usage = {"path": path, "masters": []}
    for row in rows:
        if row[0] in ("design", "layout"):
            usage[row[0]] = row[1]
        elif row[0] in ("core", "die"):
            usage[row[0]] = [number(script, field, f"{path}: {row[0]}") for field in row[1:]]
        else:
            name, kind = row[1], row[2]
            count = number(script, row[3], f"{path}: {name}")
            area = number(script, row[4], f"{path}: {name}")
            if kind in LOGIC:
                group = "logic"
            elif kind in MACRO:
                group = "macro"
            elif kind in TAP:
                group = "tap"
            elif kind in FILL:
                group = "fill"
            else:
                fail(script, f"{path}: master {name} of unknown type {kind}")
            usage["masters"].append({"name": name, "group": group, "count": int(count), "area": count * area})
    for key in ("design", "layout", "core", "die"):
        if key not in usage:
            fail(script, f"{path} gives no {key}")
    if usage["core"][0] <= 0:
        fail(script, f"{path}: core area {usage['core'][0]}")
    if not any(master["group"] == "logic" for master in usage["masters"]):
        fail(script, f"{path}: no logic cell")
    return usage
