"""Lists the patches (RECT) of every routed net in a DEF as absolute boxes.

Usage: def_patches.py DEF OUT. Each line of OUT reads: net layer x1 y1 x2 y2.
The box is relative to the point ahead of it, on the layer that its path
names; a patch that follows a via on the same path is counted and left out.
"""
import re
import sys


def main(def_path, out_path):
    text = open(def_path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    patches = 0
    after_via = 0
    with open(out_path, "w") as out:
        for entry in re.split(r"\n\s*- ", body)[1:]:
            name = entry.split(None, 1)[0]
            tokens = re.findall(r"\(|\)|[^\s()]+", entry)
            layer = None
            x = y = None
            via_seen = False
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                    layer = tokens[index + 1]
                    via_seen = False
                    index += 2
                    continue
                if token == "(" and layer is not None:
                    values = []
                    index += 1
                    while tokens[index] != ")":
                        values.append(tokens[index])
                        index += 1
                    if len(values) >= 2:
                        x = x if values[0] == "*" else int(values[0])
                        y = y if values[1] == "*" else int(values[1])
                    index += 1
                    continue
                if token == "RECT" and layer is not None:
                    dx1, dy1, dx2, dy2 = (int(tokens[index + k]) for k in (2, 3, 4, 5))
                    index += 7
                    if via_seen:
                        after_via += 1
                        continue
                    out.write(f"{name} {layer} {x + dx1} {y + dy1} {x + dx2} {y + dy2}\n")
                    patches += 1
                    continue
                if token.startswith("+") and token not in ("+",):
                    layer = None
                if layer is not None and token not in ("MASK", "VIRTUAL", "TAPER") and not token.isdigit() \
                        and token not in ("(", ")", "*", ";", "+") and token != layer:
                    via_seen = True
                index += 1
    print(f"patches {patches} after_via {after_via}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
