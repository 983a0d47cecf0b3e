#!/usr/bin/env python3
import json
import sys

# Every run checks revision B. A bench holds at most twelve runs, so the second random
# seed gives way to the directed run of the B stepping.
base_path, out_path = sys.argv[1], sys.argv[2]
with open(base_path) as handle:
    design = json.load(handle)

runs = []
for run in design["bench"]["plusargs"]:
    if run == "+test=random +seed=2":
        run = "+test=stepping"
    runs.append(run + " +revision=b")
if "+test=stepping +revision=b" not in runs:
    sys.exit(f"{base_path}: no run gives way to +test=stepping")
design["bench"]["plusargs"] = runs

with open(out_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
