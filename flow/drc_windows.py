"""Windows that sign-off's DRC check ran on, from the window GDS files that
each run leaves in its drc folder, and their union over several runs.

    drc_windows.py --die W H --grid NX NY RUN_DIR...

A window GDS holds the cells that reach into the window, so its window is
found from its layers: the median centre of the layers whose shapes span
at most two windows, placed on the die's grid of NX by NY windows. Each run's markers judged are read from its
report.json. Prints one line a run and one for the union."""
import argparse
import glob
import json
import os
import sys

import klayout.db as db


def windows(run, die, grid):
    found = set()
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {run}/drc")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        pitch = (die[0] / grid[0], die[1] / grid[1])
        xs, ys = [], []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty() or box.width() > 2 * pitch[0] or box.height() > 2 * pitch[1]:
                continue
            xs.append(box.center().x)
            ys.append(box.center().y)
        if not xs:
            sys.exit(f"drc_windows: {path} has no layer within two windows")
        x = sorted(xs)[len(xs) // 2]
        y = sorted(ys)[len(ys) // 2]
        found.add((min(int(x / pitch[0]), grid[0] - 1), min(int(y / pitch[1]), grid[1] - 1)))
    return found, len(files)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--grid", nargs=2, type=int, required=True)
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
        found, files = windows(run, args.die, args.grid)
        if len(found) != files:
            sys.exit(f"drc_windows: {run}: {files} window files fall on {len(found)} grid windows")
        union |= found
        print(f"drc windows: {os.path.basename(run)}: {len(found)} of {args.grid[0] * args.grid[1]}, "
              f"status {drc['status']}, {figures['drc_violations']['value']} markers judged, "
              f"{figures.get('drc_stock_markers', {}).get('value', 'no')} stock markers not judged")
    print(f"drc windows: union of {len(args.runs)} runs: {len(union)} of {args.grid[0] * args.grid[1]}")


if __name__ == "__main__":
    main()
