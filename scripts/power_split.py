#!/usr/bin/env python3
"""Splits a level's sign-off power into clock network, hold cells, other
standard cells and macros.

The kinds come from the hold census (cells.tsv of scripts/hold_census.tcl);
the power of each instance from the sign-off run's power/instances.tsv.
With --expand, each instance of a hardened block is replaced by that block's
own split, so that the top's split covers every level.
"""
import argparse
import csv
import json
import sys
import tomllib

KINDS = ["clock", "hold", "other", "macro"]
# Taps, fillers, decaps and ties, which the census leaves out.
PHYSICAL = "physical"


def fail(message):
    print(f"power_split: FAIL {message}")
    sys.exit(1)


def read_tsv(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not rows or rows[0][: len(columns)] != columns:
        fail(f"{path}: header is not {' '.join(columns)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) < len(columns):
            fail(f"{path} line {number}: {len(row)} fields, {len(columns)} expected")
        yield number, row


def name_key(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cells.tsv of the hold census")
    parser.add_argument("--power", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--report", help="report.json of the same run, whose power_mw must match")
    parser.add_argument("--limits", help="the level's limits file, whose power.macro_mw the run adds per instance")
    parser.add_argument("--expand", action="append", default=[], help="MASTER=split.tsv of a hardened block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kinds = {}
    masters = {}
    for _, row in read_tsv(args.cells, ["instance", "kind", "master", "area_um2"]):
        if row[1] not in KINDS:
            fail(f"{args.cells}: unknown kind {row[1]} of {row[0]}")
        kinds[name_key(row[0])] = row[1]
        masters[name_key(row[0])] = row[2]

    blocks = {}
    for entry in args.expand:
        master, _, path = entry.partition("=")
        split = {}
        for number, row in read_tsv(path, ["kind", "count", "power_mw"]):
            if row[0] in KINDS + [PHYSICAL]:
                try:
                    split[row[0]] = (int(row[1]), float(row[2]))
                except ValueError:
                    fail(f"{path} line {number}: unreadable figures")
        if set(split) != set(KINDS + [PHYSICAL]):
            fail(f"{path}: kinds {sorted(split)}, expected {sorted(KINDS + [PHYSICAL])}")
        blocks[master] = split

    added = {}
    if args.limits:
        with open(args.limits, "rb") as handle:
            added = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    counts = {kind: 0 for kind in KINDS + [PHYSICAL]}
    power = {kind: 0.0 for kind in KINDS + [PHYSICAL]}
    seen = set()
    total = 0.0
    expanded = 0.0
    for number, row in read_tsv(args.power, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        try:
            watts = float(row[5])
        except ValueError:
            fail(f"{args.power} line {number}: total '{row[5]}' is not a number")
        name = name_key(row[0])
        watts += added.get(row[1], 0.0) * 1e-3
        total += watts * 1e3
        if row[1] in blocks:
            # The run adds a hardened block's power from the block's own run,
            # outside its instance row, as it does power.macro_mw.
            split = blocks[row[1]]
            if watts > 0:
                fail(f"{row[0]} ({row[1]}) has {watts * 1e3:.3f} mW of its own in the run, which the split would count twice")
            for kind, (count, value) in split.items():
                counts[kind] += count
                power[kind] += value
                expanded += value
            seen.add(name)
            continue
        kind = kinds.get(name, PHYSICAL)
        if name in kinds:
            seen.add(name)
        counts[kind] += 1
        power[kind] += watts * 1e3

    missing = [name for name, kind in kinds.items() if kind != "other" and name not in seen]
    if missing:
        fail(f"{len(missing)} clock, hold or macro cells of the census have no power, such as {missing[0]}")
    if args.report:
        with open(args.report) as handle:
            reported = json.load(handle).get("figures", {}).get("power_mw")
        if reported is None:
            fail(f"{args.report} has no power_mw")
        if abs(reported - total - expanded) <= 0.001 * reported:
            pass
        elif expanded and abs(reported - total) <= 0.001 * reported:
            print(f"power_split: note: the run counted no power for {', '.join(blocks)}; "
                  f"the split adds their own runs' {expanded:.3f} mW")
        else:
            fail(f"the instances add up to {total + expanded:.3f} mW, the run reports {reported:.3f} mW")

    with open(args.out, "w") as handle:
        handle.write("kind\tcount\tpower_mw\n")
        for kind in KINDS + [PHYSICAL]:
            handle.write(f"{kind}\t{counts[kind]}\t{power[kind]:.4f}\n")
        handle.write(f"all\t{sum(counts.values())}\t{sum(power.values()):.4f}\n")
    for kind in KINDS + [PHYSICAL]:
        print(f"power_split: {kind:8s} {counts[kind]:7d} cells {power[kind]:9.3f} mW")
    print(f"power_split: PASS {sum(power.values()):.3f} mW in {args.out}")


if __name__ == "__main__":
    main()
