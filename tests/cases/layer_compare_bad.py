#!/usr/bin/env python3
"""Bad B layouts for the layer comparison's self-test, derived at run time.

Reads a base GDS and writes one changed copy of it; nothing binary is kept in
the repository. Variants, each made in the top cell (or in the cell given with --cell, such
as the partition's master inside the top):

  move   one placed standard cell moved by one placement site (x + site
         width), which the comparison must fail (placement and base layers);
  poly   one gate (poly) rectangle added where there was none, which the
         comparison must fail (one base layer);
  metal  one M4 rectangle added where there was none, a metal-only change,
         which the comparison must pass;
  via    one more instance, without a name, of the via cell most used in the
         cell, where none of its layers has a shape: a metal-only change that
         adds an instance, which the comparison must pass.

The site width comes from the ASAP7 standard-cell LEF and the layer numbers
of the gate and M4 layers from the platform's KLayout layer map, both read at
run time from $FLOW_HOME/platforms/asap7.

Run with the Python that has the klayout module:

  $PYTHON_EXE tests/cases/layer_compare_bad.py --base BASE.gds --top CELL \
      --variant move|poly|metal|via --out OUT.gds [--cell CELL]
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("layer_compare_bad: FLOW_HOME is not set")
    return os.path.join(flow_home, "platforms", "asap7")


def site_width_um():
    for path in sorted(glob.glob(os.path.join(platform_dir(), "lef", "asap7sc7p5t_*.lef"))):
        text = open(path).read()
        match = re.search(r"^SITE\s+asap7sc7p5t\b.*?^\s*SIZE\s+([0-9.]+)\s+BY", text, re.M | re.S)
        if match:
            return float(match.group(1)), path
    sys.exit("layer_compare_bad: no SITE asap7sc7p5t in the platform's LEF files")


def map_layer(name):
    path = os.path.join(platform_dir(), "KLayout", "asap7.lyt")
    text = open(path).read()
    match = re.search(r"'%s\s*:\s*(\d+)/(\d+)'" % re.escape(name), text)
    if not match:
        sys.exit("layer_compare_bad: layer %s is not in %s" % (name, path))
    return int(match.group(1)), int(match.group(2))


def name_property():
    path = os.path.join(platform_dir(), "KLayout", "asap7.lyt")
    match = re.search(r"<inst-property-name>#(\d+)</inst-property-name>", open(path).read())
    if not match:
        sys.exit("layer_compare_bad: no instance name property in %s" % path)
    return int(match.group(1))


def metal_via_layers():
    path = os.path.join(platform_dir(), "KLayout", "asap7.lyt")
    return {int(n) for n in re.findall(r"'[MV][0-9](?:\.PIN|\.LABEL)?\s*:\s*(\d+)/\d+'", open(path).read())}


def add_free_via(layout, top, key):
    """Add an instance of the cell's most used routing via where its layers are free."""
    metal_via = metal_via_layers()
    uses = {}
    for inst in top.each_inst():
        if inst.property(key) is None and not inst.cell.child_instances():
            uses[inst.cell_index] = uses.get(inst.cell_index, 0) + 1
    for ci in sorted(uses, key=lambda c: -uses[c]):
        cell = layout.cell(ci)
        layers = [li for li in layout.layer_indexes() if not cell.bbox_per_layer(li).empty()]
        if layers and all(layout.get_info(li).layer in metal_via for li in layers):
            break
    else:
        sys.exit("layer_compare_bad: no routing via cell in %s" % top.name)
    bbox = top.bbox()
    step = int(round(0.009 / layout.dbu))
    for dy in range(0, bbox.height() // 2, int(round(0.27 / layout.dbu))):
        for dx in range(0, 400 * step, step):
            trans = db.Trans(bbox.center().x + dx, bbox.center().y + dy)
            if all(db.Region(top.begin_shapes_rec_touching(li, cell.bbox().transformed(trans))).is_empty()
                   for li in layers):
                top.insert(db.CellInstArray(ci, trans))
                return cell.name, trans
    sys.exit("layer_compare_bad: no free place for via cell %s" % cell.name)


def add_free_box(layout, top, layer, datatype, width_um, height_um):
    """Add a rectangle on the layer in the top cell where no shape of that layer is."""
    li = layout.layer(layer, datatype)
    bbox = top.bbox()
    width = int(round(width_um / layout.dbu))
    height = int(round(height_um / layout.dbu))
    step = max(1, int(round(0.009 / layout.dbu)))
    # From the middle of the top cell outwards in x, row by row in y.
    for dy in range(0, bbox.height() // 2 - height, int(round(0.27 / layout.dbu))):
        for dx in range(0, 400 * step, step):
            box = db.Box(0, 0, width, height).moved(bbox.center().x + dx, bbox.center().y + dy)
            if db.Region(top.begin_shapes_rec_touching(li, box)).is_empty():
                top.shapes(li).insert(box)
                return box
    sys.exit("layer_compare_bad: no free place for a %d/%d rectangle" % (layer, datatype))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--variant", required=True, choices=["move", "poly", "metal", "via"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default=None, help="cell to change (default: the top cell)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.base)
    if not layout.has_cell(args.top):
        sys.exit("layer_compare_bad: cell %s is missing in %s" % (args.top, args.base))
    top = layout.cell(args.top)
    if args.cell is not None:
        if not layout.has_cell(args.cell) or layout.cell(args.cell).cell_index() not in \
                set(top.called_cells()) | {top.cell_index()}:
            sys.exit("layer_compare_bad: cell %s is not in %s" % (args.cell, args.top))
        top = layout.cell(args.cell)

    if args.variant == "move":
        site, lef = site_width_um()
        gate = layout.find_layer(*map_layer("GATE"))
        key = name_property()
        chosen = None
        # The placed logic cell with the first name in sort order: a cell with
        # gate shapes and no cells of its own, not a filler, tap or decap.
        for inst in top.each_inst():
            name = inst.property(key)
            cell = inst.cell
            if name is None or cell.child_instances() or gate is None or cell.bbox_per_layer(gate).empty():
                continue
            if re.match(r"^(FILLER|TAPCELL|DECAP)", cell.name):
                continue
            if chosen is None or str(name) < str(chosen.property(key)):
                chosen = inst
        if chosen is None:
            sys.exit("layer_compare_bad: no placed logic cell in %s" % top.name)
        before = chosen.dcplx_trans
        chosen.transform(db.Trans(int(round(site / layout.dbu)), 0))
        print("layer_compare_bad move: %s (%s) from %s to %s, site %.3f um from %s"
              % (chosen.property(key), chosen.cell.name, before, chosen.dcplx_trans, site, lef))
    elif args.variant == "poly":
        layer, datatype = map_layer("GATE")
        box = add_free_box(layout, top, layer, datatype, 0.018, 0.216)
        print("layer_compare_bad poly: %d/%d rectangle %s um added in %s"
              % (layer, datatype, box.to_dtype(layout.dbu), top.name))
    elif args.variant == "via":
        name, trans = add_free_via(layout, top, name_property())
        print("layer_compare_bad via: one instance of %s added at %s um in %s"
              % (name, trans.to_dtype(layout.dbu), top.name))
    else:
        layer, datatype = map_layer("M4")
        box = add_free_box(layout, top, layer, datatype, 0.024, 0.432)
        print("layer_compare_bad metal: %d/%d rectangle %s um added in %s"
              % (layer, datatype, box.to_dtype(layout.dbu), top.name))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print("layer_compare_bad: wrote %s" % args.out)


if __name__ == "__main__":
    main()
