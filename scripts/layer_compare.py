#!/usr/bin/env python3
"""Layer-by-layer GDS comparison of a base layout and its B stepping.

The specification, section B stepping: no instance is added, moved, resized
or removed, and only metal and via layers change. This check reads both GDS
files and compares:

* every layer/datatype present in either file: a boolean XOR (KLayout Region,
  deep mode) of the top cell's shapes through its whole hierarchy, and of the
  text labels' positions (each text as a 2 x 2 dbu box), with the flattened
  number of texts of each string;
* the placement: the instance list of the top cell and of every cell below it
  that places cells (the hardened partition in the top), by instance name,
  cell and transform.

Run with the Python that has the klayout module (KLayout batch mode through
its Python package):

  $PYTHON_EXE scripts/layer_compare.py --base BASE.gds --b B.gds --top CELL \
      --report REPORT [--jobs 2]

--jobs sets the number of processes that share the layers (one thread each).
The make targets are in scripts/layer_compare.mk. With 2 processes the routed
apc_top (224.64 x 360.72 um, four apc_bank instances) took 3.3 to 5.7 minutes
and at most 2.5 GB in the main process and 1.4 GB in the helper; apc_bank
took under one minute.

Layer classes come from the ASAP7 platform's KLayout technology, read at run
time from $FLOW_HOME/platforms/asap7/KLayout (or --platform-dir): the LEF/DEF
layer map in asap7.lyt names the metal and via layers M1..M9 and V0..V9 with
their pin and label datatypes, and asap7.lyp names every layer/datatype of the
kit. Every datatype of a metal or via layer number is class metal/via; every
other layer/datatype (well, fin, gate, gate cut, active, implants, local
interconnect, threshold-voltage, boundary, die area, and any layer that the
map does not name) is class base.

An instance without a name whose cell holds shapes on metal and via layers
only is a routing via: vias come and go with a metal change, and their shapes
are compared by the XOR. Every other instance (every named instance, and any
instance of a cell with a base-layer shape or with no shape at all, such as an
abstract macro) is a placement: a placement whose cell or transform differs,
or that is only in one file, fails.

The report lists each layer/datatype with its name, class, flattened shape
counts in both files (texts included), the differences (XOR polygons; texts:
XOR boxes of text positions plus the change in the number of texts of each
string, counted in both files) and the seconds that its comparison took, then
the placement comparison, and ends with one line:

  LAYER COMPARE PASS
  LAYER COMPARE FAIL: N base layers differ[; placement differences: M][; ...]
  LAYER COMPARE FAIL: layers not compared; REASON

Not seen: two texts of one layer that swap their strings in place (positions
and the count of each string stay the same). Texts are not mask data; the
polygons of every layer are compared in full.

The check fails, and exits non-zero, when a base layer differs, when a
placement is moved, added, removed or changed, when a placed cell is in one
file only, when the top cell is missing, when a file or the layer map can't be
read, when the database units differ, and when any layer could not be
compared.
"""
import argparse
import collections
import multiprocessing
import os
import queue
import re
import resource
import sys
import time
import xml.etree.ElementTree as ET

import klayout.db as db

METAL_VIA_NAME = re.compile(r"^([MV][0-9])(\.(PIN|LABEL))?$")
METAL_VIA_REQUIRED = ["M%d" % i for i in range(1, 10)] + ["V%d" % i for i in range(0, 10)]
MAX_LISTED = 50


class CheckError(Exception):
    pass


# LAYER MAP
def read_layer_map(platform_dir):
    """Return (metal_via_layers, names, files read) from the platform's KLayout technology."""
    lyt = os.path.join(platform_dir, "KLayout", "asap7.lyt")
    lyp = os.path.join(platform_dir, "KLayout", "asap7.lyp")
    for path in (lyt, lyp):
        if not os.path.isfile(path):
            raise CheckError("layer map file %s not found" % path)
    try:
        tech = ET.parse(lyt).getroot()
        props = ET.parse(lyp).getroot()
    except ET.ParseError as err:
        raise CheckError("cannot parse the layer map: %s" % err)
    maps = tech.findall("./reader-options/lefdef/layer-map")
    if len(maps) != 1 or not maps[0].text:
        raise CheckError("%s has no LEF/DEF layer map" % lyt)
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", maps[0].text)
    if not entries:
        raise CheckError("the LEF/DEF layer map in %s has no entry" % lyt)
    names = {}
    metal_via = {}
    for name, layer, datatype in entries:
        key = (int(layer), int(datatype))
        names[key] = name
        match = METAL_VIA_NAME.match(name)
        if match:
            metal_via.setdefault(int(layer), match.group(1))
    missing = [n for n in METAL_VIA_REQUIRED if n not in metal_via.values()]
    if missing:
        raise CheckError("the LEF/DEF layer map in %s lacks %s" % (lyt, " ".join(missing)))
    for entry in props.iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"^\s*(\d+)/(\d+)", source)
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        label = re.sub(r"\s+", " ", (entry.findtext("name") or "").strip())
        label = re.sub(r"^\d+ / \d+ ", "", label)
        if key not in names and label:
            names[key] = label
    return set(metal_via), names, [lyt, lyp]


def layer_class(key, metal_via):
    return "metal/via" if key[0] in metal_via else "base"


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError("cannot read %s: no such file" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as err:  # KLayout raises RuntimeError with the reader's message
        raise CheckError("cannot read %s: %s" % (path, str(err).splitlines()[0]))
    if not layout.has_cell(top_name):
        raise CheckError("cell %s is missing in %s" % (top_name, path))
    return layout


def layer_map_of(layout):
    return {(layout.get_info(li).layer, layout.get_info(li).datatype): li
            for li in layout.layer_indexes()}


# WORKERS
def compare_layer(pair, task, dss):
    """XOR polygons, and text positions in one file only, for one layer/datatype in deep mode."""
    key, polygons, texts = task
    regions, labels = [], []
    for layout, layers, top in pair:
        li = layers.get(key)
        regions.append(db.Region(top.begin_shapes_rec(li), dss) if polygons and li is not None else db.Region())
        if texts and li is not None:
            labels.append(db.Texts(top.begin_shapes_rec(li), dss).polygons(1))
        else:
            labels.append(db.Region())
    xor = regions[0] ^ regions[1]
    moved = labels[0] ^ labels[1]
    return (0 if xor.is_empty() else xor.count()), (0 if moved.is_empty() else moved.count())


def open_pair(base_path, b_path, top_name):
    pair = []
    for path in (base_path, b_path):
        layout = read_layout(path, top_name)
        pair.append((layout, layer_map_of(layout), layout.cell(top_name)))
    return pair


def run_tasks(pair, tasks, results):
    dss = db.DeepShapeStore()
    dss.threads = 1
    while True:
        task = tasks.get()
        if task is None:
            return
        start = time.time()
        try:
            value = compare_layer(pair, task, dss)
            results.put(("layer", task[0], value, time.time() - start, os.getpid()))
        except Exception as err:
            results.put(("error", task[0], "comparison of %d/%d failed: %s" % (task[0][0], task[0][1], err),
                         0.0, os.getpid()))


def helper(base_path, b_path, top_name, tasks, results):
    try:
        pair = open_pair(base_path, b_path, top_name)
    except Exception as err:
        results.put(("error", None, "helper process: %s" % err, 0.0, os.getpid()))
        # Leave the tasks to the other processes.
        return
    run_tasks(pair, tasks, results)


# HIERARCHY
def is_routing_cell(cell, layer_keys, metal_via):
    """True when the cell holds shapes, all of them on metal and via layers."""
    used = [key for key, li in layer_keys.items() if not cell.bbox_per_layer(li).empty()]
    return bool(used) and all(key[0] in metal_via for key in used)


def layer_kinds(layout, layers, top):
    """Layers with polygons and layers with texts below the top, and a work estimate of each."""
    called = [layout.cell(ci) for ci in top.called_cells()] + [top]
    polygon_keys, text_keys, weight = set(), set(), collections.Counter()
    poly_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
    for key, li in layers.items():
        for cell in called:
            shapes = cell.shapes(li)
            if shapes.is_empty():
                continue
            weight[key] += shapes.size()
            if key not in polygon_keys and any(True for _ in shapes.each(poly_flags)):
                polygon_keys.add(key)
            if key not in text_keys and any(True for _ in shapes.each(db.Shapes.STexts)):
                text_keys.add(key)
    return polygon_keys, text_keys, weight


def scan_layout(layout, layers, top, metal_via, name_key):
    """Flat shape counts, placements and routing cells below the top."""
    routing = {cell.cell_index() for cell in layout.each_cell() if is_routing_cell(cell, layers, metal_via)}
    called = set(top.called_cells()) | {top.cell_index()}
    mult = collections.Counter({top.cell_index(): 1})
    placements = {}
    routing_insts = collections.Counter()
    for ci in layout.each_cell_top_down():
        if ci not in called or mult[ci] == 0:
            continue
        cell = layout.cell(ci)
        named = {}
        unnamed = collections.Counter()
        unnamed_trans = {}
        placing = False
        for inst in cell.each_inst():
            child = inst.cell_index
            mult[child] += mult[ci] * inst.size()
            name = inst.property(name_key)
            if name is None and child in routing:
                routing_insts[cell.name] += 1
                continue
            placing = True
            trans = inst.cplx_trans
            if inst.is_regular_array():
                record = (child, str(trans), str(inst.a), str(inst.b), inst.na, inst.nb)
            else:
                record = (child, trans)
            if name is not None:
                named[name] = record
            else:
                unnamed[record] += 1
                unnamed_trans[record] = trans
        if placing:
            placements[cell.name] = (named, unnamed, unnamed_trans)
    counts = collections.Counter()
    strings = collections.defaultdict(collections.Counter)
    for key, li in layers.items():
        for ci, m in mult.items():
            if m == 0:
                continue
            shapes = layout.cell(ci).shapes(li)
            counts[key] += m * shapes.size()
            if not shapes.is_empty():
                for shape in shapes.each(db.Shapes.STexts):
                    strings[key][shape.text_string] += m
    placed_cells = {layout.cell(ci).name for ci in called if ci not in routing and ci != top.cell_index()}
    return {
        "layout": layout,
        "counts": counts,
        "strings": strings,
        "placements": placements,
        "routing_insts": routing_insts,
        "placed_cells": placed_cells,
    }


def where(scan, record):
    """Cell name and position of a placement record, in dbu and um."""
    layout = scan["layout"]
    trans = record[1] if isinstance(record[1], db.ICplxTrans) else None
    text = "%s at %s" % (layout.cell(record[0]).name, record[1])
    if trans is not None:
        text += " (%.4f,%.4f um)" % (trans.disp.x * layout.dbu, trans.disp.y * layout.dbu)
    return text


def compare_placements(base, b):
    """Lines describing each placement difference, and their number."""
    lines = []
    problems = 0
    summary = []
    cell_name = {id(base): lambda r: base["layout"].cell(r[0]).name, id(b): lambda r: b["layout"].cell(r[0]).name}
    for parent in sorted(set(base["placements"]) | set(b["placements"])):
        if parent not in base["placements"] or parent not in b["placements"]:
            side = "B" if parent not in b["placements"] else "base"
            lines.append("PLACEMENT MISSING cell %s places no cell in %s" % (parent, side))
            problems += 1
            continue
        named_a, unnamed_a, _ = base["placements"][parent]
        named_b, unnamed_b, _ = b["placements"][parent]
        found = []
        for name in sorted(set(named_a) | set(named_b), key=str):
            ra, rb = named_a.get(name), named_b.get(name)
            if ra is None:
                found.append("INSTANCE ADDED %s/%s cell %s" % (parent, name, where(b, rb)))
            elif rb is None:
                found.append("INSTANCE REMOVED %s/%s cell %s" % (parent, name, where(base, ra)))
            elif cell_name[id(base)](ra) != cell_name[id(b)](rb):
                found.append("INSTANCE CHANGED %s/%s cell %s in base, cell %s in B"
                             % (parent, name, where(base, ra), where(b, rb)))
            elif ra[1:] != rb[1:]:
                found.append("INSTANCE MOVED %s/%s cell %s in base, at %s in B"
                             % (parent, name, where(base, ra), where(b, rb).split(" at ", 1)[1]))
        # Records without a name compare by cell name and transform.
        bag_a = collections.Counter({(cell_name[id(base)](r), str(r[1:])): n for r, n in unnamed_a.items()})
        bag_b = collections.Counter({(cell_name[id(b)](r), str(r[1:])): n for r, n in unnamed_b.items()})
        for record in sorted(set(bag_a) | set(bag_b)):
            na, nb = bag_a.get(record, 0), bag_b.get(record, 0)
            if na != nb:
                found.append("INSTANCE %s %s/(no name) cell %s at %s, %d in base, %d in B"
                             % ("REMOVED" if na > nb else "ADDED", parent, record[0], record[1], na, nb))
        summary.append("placements in %s: base %d named + %d without name, B %d named + %d without name, %d differ"
                       % (parent, len(named_a), sum(unnamed_a.values()), len(named_b),
                          sum(unnamed_b.values()), len(found)))
        problems += len(found)
        lines.extend(found[:MAX_LISTED])
        if len(found) > MAX_LISTED:
            lines.append("... %d more placement differences in %s not listed" % (len(found) - MAX_LISTED, parent))
    for name in sorted(base["placed_cells"] - b["placed_cells"]):
        lines.append("CELL MISSING %s is placed in base, not in B" % name)
        problems += 1
    for name in sorted(b["placed_cells"] - base["placed_cells"]):
        lines.append("CELL MISSING %s is placed in B, not in base" % name)
        problems += 1
    return summary, lines, problems


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="base GDS")
    parser.add_argument("--b", required=True, help="B stepping GDS")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--report", required=True, help="report path")
    parser.add_argument("--jobs", type=int, default=2, help="processes sharing the layers (default 2)")
    parser.add_argument("--platform-dir", default=None,
                        help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--name-property", type=int, default=None,
                        help="GDS property key of instance names (default: the layer map's DEF reader setting)")
    args = parser.parse_args()

    start = time.time()
    out = []

    def emit(line=""):
        out.append(line)
        print(line, flush=True)

    def finish(verdict):
        for proc in helpers:
            proc.join(timeout=5)
        line = "run time %.1f s, peak memory %.0f MB in this process" % (
            time.time() - start, resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0)
        if helpers:
            line += ", %.0f MB in the largest helper" % (resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0)
        emit(line)
        emit(verdict)
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(out) + "\n")
        return 0 if verdict == "LAYER COMPARE PASS" else 1

    emit("Layer comparison of the B stepping against the base (scripts/layer_compare.py)")
    emit("base GDS %s" % args.base)
    emit("B GDS    %s" % args.b)
    emit("top cell %s" % args.top)

    helpers = []
    try:
        platform_dir = args.platform_dir
        if platform_dir is None:
            flow_home = os.environ.get("FLOW_HOME")
            if not flow_home:
                raise CheckError("FLOW_HOME is not set, so the ASAP7 layer map can't be found")
            platform_dir = os.path.join(flow_home, "platforms", "asap7")
        metal_via, names, map_files = read_layer_map(platform_dir)
        emit("layer map %s" % ", ".join(map_files))
        emit("metal and via layer numbers %s" % " ".join(str(n) for n in sorted(metal_via)))
        name_key = args.name_property
        if name_key is None:
            tech = ET.parse(map_files[0]).getroot()
            prop = tech.findtext("./reader-options/lefdef/inst-property-name") or ""
            match = re.match(r"^#(\d+)$", prop.strip())
            if not match:
                raise CheckError("no instance name property in %s" % map_files[0])
            name_key = int(match.group(1))
        emit("instance names from GDS property %d" % name_key)

        ctx = multiprocessing.get_context("spawn")
        tasks = ctx.Queue()
        results = ctx.Queue()
        for _ in range(max(args.jobs, 1) - 1):
            proc = ctx.Process(target=helper, args=(args.base, args.b, args.top, tasks, results))
            proc.start()
            helpers.append(proc)

        pair = open_pair(args.base, args.b, args.top)
        emit("read both files in %.1f s" % (time.time() - start))
        dbu = [p[0].dbu for p in pair]
        if abs(dbu[0] - dbu[1]) > 1e-12:
            raise CheckError("database units differ: base %g um, B %g um" % (dbu[0], dbu[1]))
        emit("database unit %g um" % dbu[0])

        # The layers go to the work queue first, the largest first, so that
        # the helpers start while this process reads the placements.
        kinds = [layer_kinds(layout, layers, top) for layout, layers, top in pair]
        keys = sorted(set(pair[0][1]) | set(pair[1][1]))
        polygon_keys = kinds[0][0] | kinds[1][0]
        text_keys = kinds[0][1] | kinds[1][1]
        layer_tasks = [(k, k in polygon_keys, k in text_keys) for k in keys if k in polygon_keys or k in text_keys]
        for task in sorted(layer_tasks, key=lambda t: -(kinds[0][2][t[0]] + kinds[1][2][t[0]])):
            tasks.put(task)
        for _ in range(len(helpers) + 1):
            tasks.put(None)

        scans = [scan_layout(layout, layers, top, metal_via, name_key) for layout, layers, top in pair]
        emit("read placements and counted shapes at %.1f s" % (time.time() - start))

        compared = {}
        seconds_of = {}
        errors = []
        run_tasks(pair, tasks, results)
        pending = {t[0] for t in layer_tasks}
        while pending:
            try:
                kind, key, value, seconds, pid = results.get(timeout=5)
            except queue.Empty:
                if any(p.is_alive() for p in helpers):
                    continue
                try:
                    kind, key, value, seconds, pid = results.get(timeout=5)
                except queue.Empty:
                    break
            if kind == "layer":
                compared[key] = value
                seconds_of[key] = seconds
            else:
                errors.append(value)
            pending.discard(key)
        for proc in helpers:
            proc.join(timeout=60)
        emit("compared %d layers in deep mode in %d processes, done at %.1f s"
             % (len(layer_tasks), len(helpers) + 1, time.time() - start))
        for message in errors:
            emit("ERROR %s" % message)
        not_compared = [t[0] for t in layer_tasks if t[0] not in compared]

        emit("shapes: flattened counts below the top, texts included; XOR polys: polygons of the XOR;")
        emit("texts: XOR boxes of text positions plus the change in the count of each string")
        emit("")
        emit("%-9s %-20s %-9s %12s %12s %9s %6s %6s  %s"
             % ("layer", "name", "class", "shapes base", "shapes B", "XOR polys", "texts", "time", "result"))
        base_differ = []
        metal_differ = []
        for key in keys:
            cls = layer_class(key, metal_via)
            if key in not_compared:
                xor_count, text_diff, result = "-", "-", "NOT COMPARED"
            else:
                xor_count, text_diff = compared.get(key, (0, 0))
                sa, sb = scans[0]["strings"].get(key, collections.Counter()), scans[1]["strings"].get(key, collections.Counter())
                text_diff += sum(((sa - sb) + (sb - sa)).values())
                if (xor_count or text_diff) and cls == "base":
                    result = "DIFFERS (base layer)"
                    base_differ.append(key)
                elif xor_count or text_diff:
                    result = "differs (metal/via)"
                    metal_differ.append(key)
                else:
                    result = "same"
            seconds = "%.1fs" % seconds_of[key] if key in seconds_of else "-"
            emit("%-9s %-20s %-9s %12d %12d %9s %6s %6s  %s"
                 % ("%d/%d" % key, names.get(key, "(not in layer map)")[:20], cls, scans[0]["counts"][key],
                    scans[1]["counts"][key], xor_count, text_diff, seconds, result))
        emit("")
        summary, lines, problems = compare_placements(scans[0], scans[1])
        for line in summary:
            emit(line)
        for level, scan in zip(("base", "B"), scans):
            emit("routing via instances (compared as geometry) in %s: %s"
                 % (level, ", ".join("%s %d" % kv for kv in sorted(scan["routing_insts"].items())) or "none"))
        for line in lines:
            emit(line)
        emit("")
        emit("%d base layers differ, %d metal/via layers differ, %d placement differences"
             % (len(base_differ), len(metal_differ), problems))
        reasons = []
        if problems:
            reasons.append("placement differences: %d" % problems)
        if not_compared:
            reasons.append("%d layers not compared (%s)"
                           % (len(not_compared), " ".join("%d/%d" % k for k in not_compared)))
        if errors:
            reasons.append("%d errors" % len(errors))
        if base_differ or reasons:
            verdict = "LAYER COMPARE FAIL: %d base layers differ" % len(base_differ)
            if reasons:
                verdict += "; " + "; ".join(reasons)
        else:
            verdict = "LAYER COMPARE PASS"
        return finish(verdict)
    except CheckError as err:
        return finish("LAYER COMPARE FAIL: layers not compared; %s" % err)
    except Exception as err:
        return finish("LAYER COMPARE FAIL: layers not compared; %s: %s" % (type(err).__name__, err))
    finally:
        for proc in helpers:
            if proc.is_alive():
                proc.terminate()


if __name__ == "__main__":
    sys.exit(main())
