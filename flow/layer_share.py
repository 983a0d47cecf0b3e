#!/usr/bin/env python3
"""Usage: layer_share.py LAYERS NET LAYER SHARE. LAYERS is the per-net wire length file of flow/reroute.tcl
(one Tcl list a line: net, then layer and length pairs). Fails unless NET has at least SHARE of its length on
LAYER."""
import re
import sys


def main(path, net, layer, share):
    for line in open(path):
        match = re.match(r"^(\S+) \{?([^}]*)\}?$", line.strip())
        if not match or match.group(1) != net:
            continue
        words = match.group(2).split()
        lengths = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
        total = sum(lengths.values())
        on_layer = lengths.get(layer, 0)
        print(f"{net}: {on_layer / 1000:.1f} of {total / 1000:.1f} um on {layer}; "
              + ", ".join(f"{name} {length / 1000:.1f}" for name, length in sorted(lengths.items())))
        if total == 0 or on_layer < float(share) * total:
            print(f"LAYER SHARE FAIL: {net} has less than {float(share):.0%} of its length on {layer}")
            return 1
        return 0
    print(f"LAYER SHARE FAIL: {net} is not in {path}")
    return 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
