"""Layer-by-layer comparison of two GDS files of one block.

Usage: mask_layers.py BEFORE.gds AFTER.gds LAYER_PROPERTIES.lyp TOP [REPORT]

Every layer and datatype of either file is compared as a region of the top
cell, flattened, by an XOR. The report lists each layer with the count of
differing shapes, and ends with the mask layers (datatype 0) that changed.
The exit status is 1 where a layer below M1 changed, or where a layer of
either file has no name in the layer properties.
"""
import re
import sys

import klayout.db as db

BELOW_M1 = ["well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect",
            "LIG", "LISD", "V0", "SDT", "SLVT", "LVT", "SRAMDRC", "SRAMVT"]


def layer_names(path):
    text = open(path).read()
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s*([^<]*?)\s*</name>", text):
        layer, datatype, name, purpose = match.groups()
        names[(int(layer), int(datatype))] = (name, purpose)
    # the die outline that the flow's GDS writer adds, which is no mask
    names.setdefault((235, 0), ("Die", "outline"))
    return names


def region(layout, top, key):
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def main():
    before_path, after_path, properties, top_name = sys.argv[1:5]
    report = open(sys.argv[5], "w") if len(sys.argv) > 5 else sys.stdout
    names = layer_names(properties)
    layouts = []
    for path in (before_path, after_path):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(top_name)
        if top is None:
            print(f"mask fail: {path} has no cell {top_name}", file=report)
            return 1
        layouts.append((layout, top))
    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    failures = 0
    changed_masks = []
    below_m1_changed = []
    m1_changed = False
    for key in sorted(keys):
        if key not in names:
            print(f"mask fail: layer {key[0]}/{key[1]} has no name", file=report)
            failures += 1
            continue
        name, purpose = names[key]
        before = region(layouts[0][0], layouts[0][1], key)
        after = region(layouts[1][0], layouts[1][1], key)
        difference = before ^ after
        count = difference.count()
        state = "changed" if count else "same"
        print(f"mask layer {key[0]}/{key[1]} {name} {purpose}: {state}, {count} differing shapes, "
              f"{before.count()} before, {after.count()} after", file=report)
        if count and key[1] == 0:
            changed_masks.append(name)
        if count and name in BELOW_M1:
            below_m1_changed.append(f"{name} {purpose}")
        if count and name == "M1":
            m1_changed = True
    for item in below_m1_changed:
        print(f"mask fail: {item} changed below M1", file=report)
        failures += 1
    print(f"mask layers below M1: {'unchanged' if not below_m1_changed else 'changed'}", file=report)
    print(f"mask M1: {'changed' if m1_changed else 'unchanged'}", file=report)
    print(f"mask layers to make again: {' '.join(changed_masks) if changed_masks else 'none'}", file=report)
    print(f"mask: {failures} failures", file=report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
