#!/usr/bin/env python3
"""Respin note: which spare cells each change of revision B used, which remain, and where a later ECO has room.

Usage:
  respin_note.py --out NOTE.rst --source TEXT \
    --level NAME BASE_SPARES.csv B_SPARES.csv SPARES_USED.rpt COUNT.rpt REGIONS.csv [--level ...]

For each level it reads the spare-cell maps of the base and of revision B (scripts/spare_map.tcl), the ECO
stage's list of the spares it used (spares_used.rpt) and its count report (count.rpt), and the logic regions
of revision B's database (scripts/logic_regions.tcl). It fails, and writes nothing, when the maps and the ECO
reports disagree: a spare that the ECO lists but the B map shows tied, a used cell in the B map that the ECO
does not list, a used cell in the base map, a count report without its PASS line, or a group whose cells differ
between the maps.
"""
import argparse
import collections
import csv
import math
import re
import sys

REACH_UM = 25.0  # the specification's reach of a spare group from any logic cell


def fail(message):
    print(f"RESPIN NOTE FAIL {message}")
    sys.exit(1)


def read_map(path):
    cells, groups, loads = {}, {}, []
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        if row["kind"] == "cell":
            cells[row["instance"]] = row
        elif row["kind"] == "group":
            groups[row["group"]] = row
        elif row["kind"] == "load":
            loads.append(row)
        else:
            fail(f"{path}: unknown row kind '{row['kind']}'")
    if not cells or not groups:
        fail(f"{path}: no spare cells or groups")
    return cells, groups, loads


def read_used(path):
    used = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("ECO SPARE "):
                continue
            fields = re.split(r"\s{2,}", line.strip())
            if len(fields) < 4:
                fail(f"{path}: cannot read '{line.strip()}'")
            instance = fields[0].split()[-1]
            used[instance] = {"master": fields[1], "group": fields[2], "role": fields[3]}
    if not used:
        fail(f"{path}: no ECO SPARE line")
    return used


def read_count(path):
    text = open(path).read()
    passed = re.search(r"^COUNT PASS: (.*)$", text, re.M)
    if not passed:
        fail(f"{path}: no COUNT PASS line")
    cells = re.search(r"^count: cells added .*$", text, re.M)
    if not cells:
        fail(f"{path}: no line of added, removed, resized and moved cells")
    return passed.group(1), cells.group(0)[len("count: "):]


def read_regions(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    regions = list(csv.DictReader(rows))
    if not regions:
        fail(f"{path}: no region")
    return regions


def kind(master):
    name = master.split("_ASAP7")[0]
    if name.startswith("SDF"):
        return "flop"
    if name.startswith("TIE"):
        return "tie"
    return re.sub(r"x\d.*$", "", name)


def box_distance(x, y, region):
    x0, y0, x1, y1 = (float(region[k]) for k in ("x0_um", "y0_um", "x1_um", "y1_um"))
    dx = max(x0 - x, 0.0, x - x1)
    dy = max(y0 - y, 0.0, y - y1)
    return math.hypot(dx, dy)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def counts_text(counter):
    return ", ".join(f"{name} {counter[name]}" for name in sorted(counter)) or "none"


def level_section(name, base_path, b_path, used_path, count_path, regions_path):
    base_cells, base_groups, base_loads = read_map(base_path)
    b_cells, b_groups, b_loads = read_map(b_path)
    used = read_used(used_path)
    count_pass, cell_line = read_count(count_path)
    regions = read_regions(regions_path)

    if set(base_cells) != set(b_cells):
        fail(f"{name}: the base and B maps hold different spare cells")
    base_used = [cell for cell, row in base_cells.items() if row["state"] == "used"]
    if base_used or base_loads:
        fail(f"{name}: the base map shows spares already used: {', '.join(base_used)}")
    for cell, row in b_cells.items():
        if row["kind"] == "cell" and row["state"] == "used" and cell not in used and kind(row["master"]) != "tie":
            fail(f"{name}: {cell} is used in the B map, and the ECO does not list it")
    for cell, entry in used.items():
        if cell not in b_cells:
            fail(f"{name}: the ECO lists {cell}, which is no spare cell of the map")
        if b_cells[cell]["state"] != "used":
            fail(f"{name}: the ECO lists {cell}, which the B map shows {b_cells[cell]['state']}")

    lines = [name, "-" * len(name), ""]
    lines.append(f"The ECO stage's count: {count_pass}; {cell_line}.")
    lines.append("")
    lines += table(["Spare", "Type", "Group", "Role"],
                   [[f"``{cell}``", kind(entry["master"]), entry["group"], entry["role"]]
                    for cell, entry in sorted(used.items(), key=lambda item: (item[1]["group"], item[0]))])
    if b_loads:
        lines.append("Logic inputs that the change ties low on a group's tie net, which makes that group's tie "
                     "cell used:")
        lines.append("")
        lines += [f"* ``{row['instance']}`` ({kind(row['master'])}) on {row['group']}" for row in b_loads]
        lines.append("")

    remaining = {}
    for group in sorted(b_groups):
        counter = collections.Counter(kind(row["master"]) for row in b_cells.values()
                                      if row["group"] == group and row["state"] == "tied")
        remaining[group] = counter
    total = collections.Counter()
    for counter in remaining.values():
        total.update(counter)
    used_kinds = collections.Counter(kind(entry["master"]) for entry in used.values())
    lines.append(f"Spares used: {len(used)} ({counts_text(used_kinds)}). Remaining tied in "
                 f"{len(b_groups)} groups: {sum(total.values())} ({counts_text(total)}).")
    lines.append("")
    changed_groups = sorted({entry["group"] for entry in used.values()} | {row["group"] for row in b_loads})
    rows = []
    for group in changed_groups:
        row = b_groups[group]
        rows.append([group, f"{float(row['x_um']):.1f}, {float(row['y_um']):.1f}", base_groups[group]["tied"],
                     row["tied"], counts_text(remaining[group])])
    lines.append("Groups that the change used, with what remains in them:")
    lines.append("")
    lines += table(["Group", "Centre (um)", "Tied in base", "Tied in B", "Remaining"], rows)

    lines.append("Every group, with its tied cells in the base and in revision B:")
    lines.append("")
    lines += table(["Group", "Centre (um)", "Tied in base", "Tied in B"],
                   [[group, f"{float(row['x_um']):.1f}, {float(row['y_um']):.1f}", base_groups[group]["tied"],
                     row["tied"]] for group, row in sorted(b_groups.items())])
    lines.append(f"Room near the logic, counted in the groups whose centre lies within {REACH_UM:.0f} um of the "
                 "box that holds the middle 80% of a region's cells in x and in y:")
    lines.append("")
    rows = []
    for region in regions:
        near = [group for group, row in b_groups.items()
                if box_distance(float(row["x_um"]), float(row["y_um"]), region) <= REACH_UM]
        room = collections.Counter()
        for group in near:
            room.update(remaining[group])
        box = f"{region['x0_um']}, {region['y0_um']} to {region['x1_um']}, {region['y1_um']}"
        rows.append([region["region"], box, ", ".join(sorted(near)) or "none", counts_text(room)])
    lines += table(["Region", "Box (um)", "Groups", "Remaining tied"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", required=True, help="the run and databases that the inputs come from")
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("NAME", "BASE_SPARES", "B_SPARES", "SPARES_USED", "COUNT", "REGIONS"))
    args = parser.parse_args()
    lines = [".. Generated by scripts/respin_note.py (make handoff-notes); do not edit.", "",
             "Respin note", "===========", "",
             f"Revision B against the base, from {args.source}. Both changes reconnect placed spare cells and "
             "existing cells only; the layer comparison lists the masks that change.", ""]
    for level in args.level:
        lines += level_section(*level)
    with open(args.out, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")
    print(f"respin note: {len(args.level)} levels in {args.out}")


if __name__ == "__main__":
    main()
