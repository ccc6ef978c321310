"""Share of an ECO's changed shapes that lie in the windows that sign-off's
DRC check ran on.

Usage: drc_cover.py BEFORE.gds AFTER.gds TOP RUN_DIR...

The changed shapes are the XOR of the two GDS files on V1 to M6, flattened.
A window is taken as the box of the via cuts (V1 to V8) in its window GDS,
since a cut is far smaller than a window. Prints each run's windows that hold a changed
shape and the count of changed shapes inside the union of all runs'
windows, and exits 1 where a run has no window GDS or a window no cut.
"""
import glob
import os
import sys

import klayout.db as db

LAYERS = [(21, 0), (20, 0), (25, 0), (30, 0), (35, 0), (40, 0), (45, 0), (50, 0), (55, 0), (60, 0)]
CUTS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def flat(layout, top, key):
    index = layout.find_layer(db.LayerInfo(*key))
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


def main():
    before_path, after_path, top_name = sys.argv[1:4]
    runs = sys.argv[4:]
    layouts = []
    for path in (before_path, after_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append((layout, layout.cell(top_name)))
    changed = db.Region()
    for key in LAYERS:
        changed += flat(*layouts[0], key) ^ flat(*layouts[1], key)
    changed.merge()
    boxes = [polygon.bbox() for polygon in changed.each()]
    dbu = layouts[1][0].dbu
    covered = set()
    failures = 0
    for run in runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            print(f"drc cover fail: no window GDS in {run}/drc")
            failures += 1
            continue
        hits = 0
        for path in files:
            window = db.Layout()
            window.read(path)
            area = db.DBox()
            for key in CUTS:
                index = window.find_layer(db.LayerInfo(*key))
                if index is not None:
                    area += window.top_cell().dbbox_per_layer(index)
            if area.empty():
                print(f"drc cover fail: {path} holds no via cut")
                failures += 1
                continue
            inside = [i for i, box in enumerate(boxes)
                      if area.contains(db.DPoint(box.center().x * dbu, box.center().y * dbu))]
            if inside:
                hits += 1
                covered.update(inside)
        print(f"drc cover: {os.path.basename(run.rstrip('/'))}: {len(files)} windows, {hits} with a changed shape")
    print(f"drc cover: {len(covered)} of {len(boxes)} changed shapes in the windows of {len(runs)} runs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
