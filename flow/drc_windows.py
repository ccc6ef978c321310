"""Windows that sign-off's DRC check ran on, from the window GDS files that
each run leaves in its drc folder, and their union over several runs.

    drc_windows.py RUN_DIR...

A window GDS holds every shape that reaches into its window, whole, so a
window is known by the bounding boxes of its shapes layer by layer: the
same window in two runs gives the same boxes, and two windows of one run
must not. Each run's judged markers are read from its
report.json. Prints one line a run and one for the union."""
import argparse
import glob
import json
import os
import sys

import klayout.db as db


def windows(run):
    found = {}
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {run}/drc")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        key = []
        for index in layout.layer_indexes():
            shapes = top.dbbox_per_layer(index)
            if not shapes.empty():
                key.append((str(layout.get_info(index)),) + tuple(
                    round(value, 3) for value in (shapes.left, shapes.bottom, shapes.right, shapes.top)))
        if not key:
            sys.exit(f"drc_windows: {path} holds no shape")
        key = tuple(sorted(key))
        found.setdefault(key, []).append(os.path.basename(path))
    return found, len(files)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    union = set()
    for run in args.runs:
        report = json.load(open(os.path.join(run, "report.json")))
        drc = report["checks"].get("drc")
        if drc is None:
            sys.exit(f"drc_windows: {run}/report.json has no drc check")
        figures = drc.get("figures", {})
        if "drc_violations" not in figures:
            sys.exit(f"drc_windows: {run}/report.json has no drc_violations figure")
        found, files = windows(run)
        if len(found) != files:
            twins = [names for names in found.values() if len(names) > 1]
            sys.exit(f"drc_windows: {run}: {files} window files give {len(found)} boxes, such as {twins[0]}")
        union |= set(found)
        print(f"drc windows: {os.path.basename(run)}: {files} windows, status {drc['status']}, "
              f"{figures['drc_violations']['value']} markers judged, "
              f"{figures.get('drc_stock_markers', {}).get('value', 'no')} stock markers not judged")
    print(f"drc windows: union of {len(args.runs)} runs: {len(union)} windows")


if __name__ == "__main__":
    main()
