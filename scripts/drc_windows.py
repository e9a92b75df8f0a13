#!/usr/bin/env python3
"""Which 10 um windows of the die the sign-off DRC deck ran on, over several drc runs.

usage: drc_windows.py DIE_WIDTH DIE_HEIGHT RUN_DIR...  (each RUN_DIR is a --out folder of `signoff run --only drc`)
"""
import glob
import math
import os
import sys

import klayout.db as db

WINDOW = 10.0


def window_of(path, columns, rows, width, height):
    # A window's clip holds every cell and wire that touches it, so long wires
    # reach far out. The median center of the layers that stay small marks it.
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc_windows: {path} has {len(tops)} top cells")
    centers = []
    for layer in layout.layer_indexes():
        box = tops[0].dbbox_per_layer(layer)
        if not box.empty() and box.width() < 2 * WINDOW and box.height() < 2 * WINDOW:
            centers.append(box.center())
    if not centers:
        sys.exit(f"drc_windows: no window found in {path}")
    x = sorted(c.x for c in centers)[len(centers) // 2]
    y = sorted(c.y for c in centers)[len(centers) // 2]
    return int(x // (width / columns)), int(y // (height / rows))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / WINDOW), math.ceil(height / WINDOW)
    covered = {}
    for run in sys.argv[3:]:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        logs = [f[:-4] + ".log" for f in files]
        if not files or any(not os.path.exists(log) or "DECK FINISHED" not in open(log).read() for log in logs):
            sys.exit(f"drc_windows: {run} has no finished windows")
        drawn = {window_of(path, columns, rows, width, height) for path in files}
        if len(drawn) != len(files):
            sys.exit(f"drc_windows: {run}: {len(files)} windows fall on {len(drawn)} places")
        for window in drawn:
            covered.setdefault(window, []).append(run)
        print(f"{run}: {len(files)} windows")

    print(f"die {columns} x {rows} windows, {len(covered)} of {columns * rows} covered by all runs together")
    print(f"windows of {width / columns:.3f} x {height / rows:.3f} um; map with north at the top and west at the left")
    print("(the number of runs that drew each window, . for none):")
    for row in reversed(range(rows)):
        line = "".join(str(min(len(covered.get((col, row), [])), 9)) if (col, row) in covered else "."
                       for col in range(columns))
        print(f"  row {row:2d} {line}")


main()
