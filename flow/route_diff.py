#!/usr/bin/env python3
import argparse
import re
import sys


# LEF LAYERS AND VIAS
def read_lef(path):
    cut_layers = set()
    widths = {}
    via_layers = {}
    layer = None
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None and words[1] == "CUT":
                cut_layers.add(layer)
            elif words[0] == "WIDTH" and layer is not None and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                via_layers[via] = []
            elif words[0] == "LAYER" and via is not None:
                via_layers[via].append(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                layer = None
                via = None
    return cut_layers, widths, via_layers


# DEF SECTIONS
# Each statement of a section runs from its leading "-" to its ";".
def read_def(path):
    sections = {}
    name = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] == "UNITS":
                    sections["UNITS"] = int(words[3])
                if words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
                    name = words[0]
                    sections[name] = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                if statement:
                    raise ValueError(f"{path}: statement not ended in {name}: {' '.join(statement[:4])}")
                name = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                sections[name].append(statement)
                statement = []
    for name in ("NETS", "SPECIALNETS"):
        if name not in sections:
            raise ValueError(f"{path}: no {name} section")
    return sections


def def_rule_widths(sections):
    rules = {}
    for words in sections.get("NONDEFAULTRULES", []):
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        rules[words[1]] = widths
    return rules


def def_via_layers(sections):
    layers = {}
    for words in sections.get("VIAS", []):
        names = []
        for index, word in enumerate(words):
            if word == "+" and words[index + 1] == "LAYERS":
                names.extend(words[index + 2:index + 5])
            elif word == "+" and words[index + 1] == "RECT":
                names.append(words[index + 2])
        layers[words[1]] = names
    return layers


# NET WIRING
# A net's wiring is the set of its path segments, vias and patches, each with
# its layer, so that two wirings compare equal however the writer orders them.
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def parse_point(words, index, last):
    if words[index] != "(":
        raise ValueError(f"point expected at {' '.join(words[index:index + 4])}")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
        raise ValueError(f"bad point {' '.join(words[index:end + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), end + 1


# A regular wire is drawn at its rule's width: the net's non-default rule, or
# the layer's default under TAPER. The width, not the flag, is compared.
def wire_width(layer, options, widths):
    defaults, rules, net_rule = widths
    rule = net_rule
    for option in options:
        if option == "TAPER":
            rule = None
        elif option.startswith("TAPERRULE"):
            rule = option.split()[1]
    if rule is not None and layer in rules.get(rule, {}):
        return rules[rule][layer]
    if layer not in defaults:
        raise ValueError(f"no default width for {layer}")
    return defaults[layer]


def parse_path(words, index, widths, shapes):
    special = widths is None
    layer = words[index]
    index += 1
    width = None
    if special:
        width = int(words[index])
        index += 1
    options = []
    last = None
    while index < len(words):
        word = words[index]
        if word in ("NEW", ";") or (word == "+" and words[index + 1] != "SHAPE"):
            break
        if word == "+":
            options.append(f"SHAPE {words[index + 2]}")
            index += 3
        elif word == "TAPER":
            options.append(word)
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            options.append(f"{word} {words[index + 1]}")
            index += 2
        elif word == "(":
            point, index = parse_point(words, index, last)
            if last is not None:
                ends = sorted([last, point])
                if special:
                    shapes.add(("wire", layer, width, tuple(options), ends[0], ends[1]))
                else:
                    kept = tuple(option for option in options if option != "TAPER" and not option.startswith("TAPERRULE"))
                    shapes.add(("wire", layer, wire_width(layer, options, widths), kept, ends[0], ends[1]))
            last = point
        elif word == "VIRTUAL":
            last, index = parse_point(words, index + 1, last)
        elif word == "RECT":
            if last is None:
                raise ValueError(f"patch without a point on {layer}")
            end = words.index(")", index + 1)
            corners = words[index + 1:end + 1]
            if len(corners) == 6 and corners[0] == "(":
                corners = [int(value) for value in corners[1:5]]
            elif len(corners) == 4:
                end = words.index(")", end + 1)
                corners = [value for value in words[index + 1:end + 1] if value not in "()"]
                corners = [int(value) for value in corners]
            else:
                raise ValueError(f"bad patch {' '.join(words[index:end + 1])}")
            shapes.add(("rect", layer, last[:2], tuple(corners)))
            index = end + 1
        elif re.fullmatch(r"[A-Za-z_][\w.\[\]]*", word):
            if last is None:
                raise ValueError(f"via {word} without a point on {layer}")
            via = word
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                via = f"{via} {words[index]}"
                index += 1
            if index < len(words) and words[index] == "DO":
                via = f"{via} {' '.join(words[index:index + 6])}"
                index += 6
            shapes.add(("via", via, last[:2]))
        else:
            raise ValueError(f"unexpected {word} in a path on {layer}")
    return index


def parse_wiring(words, widths):
    shapes = set()
    if widths is not None and "NONDEFAULTRULE" in words:
        defaults, rules, _ = widths
        widths = (defaults, rules, words[words.index("NONDEFAULTRULE") + 1])
    index = 2
    while index < len(words) and words[index] != ";":
        word = words[index]
        if word == "(":
            index = words.index(")", index) + 1
        elif word == "+" and words[index + 1] in ROUTE_KEYWORDS:
            index = parse_path(words, index + 2, widths, shapes)
            while words[index] == "NEW":
                index = parse_path(words, index + 1, widths, shapes)
        elif word == "+" and words[index + 1] in ("RECT", "POLYGON"):
            end = index + 3
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            shapes.add((words[index + 1].lower(), words[index + 2], " ".join(words[index + 3:end])))
            index = end
        elif word == "+":
            index += 2
            while words[index] not in ("+", ";"):
                index += 1
        else:
            raise ValueError(f"unexpected {word}")
    return shapes


def read_nets(sections, section, widths):
    nets = {}
    for words in sections[section]:
        if words[0] != "-":
            raise ValueError(f"{section}: statement without a leading dash: {' '.join(words[:4])}")
        name = words[1]
        try:
            nets[name] = parse_wiring(words, widths)
        except (ValueError, IndexError) as error:
            raise ValueError(f"{section} {name}: {error}") from None
    return nets


def shape_layers(shape, via_layers, cut_layers):
    if shape[0] != "via":
        return {shape[1]}
    name = shape[1].split()[0]
    if name not in via_layers:
        raise ValueError(f"via {name} is defined neither in the LEF nor in the DEF")
    layers = set(via_layers[name])
    if not layers & cut_layers:
        raise ValueError(f"via {name} has no cut layer")
    return layers


def compare(base_nets, new_nets, via_layers, cut_layers):
    changed = {}
    for name in sorted(set(base_nets) | set(new_nets)):
        difference = base_nets.get(name, set()) ^ new_nets.get(name, set())
        if name not in base_nets or name not in new_nets or difference:
            layers = set()
            for shape in difference:
                layers |= shape_layers(shape, via_layers, cut_layers)
            changed[name] = layers
    return changed


def layer_order(name):
    number = re.search(r"\d+", name)
    return (int(number.group()) if number else 99, name)


def main():
    parser = argparse.ArgumentParser(description="Compare the net wiring of two DEF files of one design.")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of each via")
    parser.add_argument("--nets", help="file of the nets that may change, one a line")
    parser.add_argument("base")
    parser.add_argument("new")
    args = parser.parse_args()

    try:
        cut_layers, lef_widths, via_layers = read_lef(args.lef)
        base = read_def(args.base)
        new = read_def(args.new)
        via_layers.update(def_via_layers(base))
        via_layers.update(def_via_layers(new))
        wiring = []
        for design in (base, new):
            units = design.get("UNITS", 1000)
            defaults = {layer: round(width * units) for layer, width in lef_widths.items()}
            wiring.append(read_nets(design, "NETS", (defaults, def_rule_widths(design), None)))
        changed = compare(wiring[0], wiring[1], via_layers, cut_layers)
        special = compare(read_nets(base, "SPECIALNETS", None), read_nets(new, "SPECIALNETS", None),
                          via_layers, cut_layers)
    except (OSError, ValueError) as error:
        print(f"route_diff: FAIL {error}")
        return 1

    # REPORT
    layers = {}
    for name, net_layers in changed.items():
        for layer in net_layers:
            layers.setdefault(layer, 0)
            layers[layer] += 1
    metal = [layer for layer in sorted(layers, key=layer_order) if layer not in cut_layers]
    cuts = [layer for layer in sorted(layers, key=layer_order) if layer in cut_layers]
    print(f"route_diff: {len(changed)} nets with changed wiring, {len(special)} special nets")
    print("route_diff: metal layers " + (" ".join(f"{layer}:{layers[layer]}" for layer in metal) or "none"))
    print("route_diff: via layers " + (" ".join(f"{layer}:{layers[layer]}" for layer in cuts) or "none"))

    # CHECK
    failed = False
    if special:
        print(f"route_diff: FAIL special net wiring changed: {' '.join(sorted(special))}")
        failed = True
    if args.nets:
        with open(args.nets) as listing:
            listed = {line.strip() for line in listing if line.strip()}
        unlisted = sorted(set(changed) - listed)
        print(f"route_diff: {len(set(changed) & listed)} of {len(listed)} listed nets changed, "
              f"{len(unlisted)} other nets changed")
        if unlisted:
            print(f"route_diff: FAIL nets outside the list changed: {' '.join(unlisted[:20])}"
                  + (" ..." if len(unlisted) > 20 else ""))
            failed = True
    print("route_diff: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
