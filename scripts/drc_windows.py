#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py : die share of sign-off's sampled DRC windows
# ----------------------------------------------------------------------------
# scripts/drc_windows.py OUT_DIR.., with a Python that has the klayout module
# Each OUT_DIR is a sign-off run folder with drc/window*.gds and report.json.

import glob
import json
import math
import os
import re
import statistics
import sys

BOUNDARY = (235, 0)
PITCH_UM = 10.0
# Vias are clipped at the window's edge and a little beyond, while cells
# that cross the edge are kept whole.
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}
VIA_HALO_UM = 1.0
CELL_HALO_UM = 3.0


class WindowError(Exception):
    pass


def window_count(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise WindowError(f"{run}: no report.json")
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("drc")
    if not check:
        raise WindowError(f"{run}: no drc check in report.json")
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise WindowError(f"{run}: no note on the windows in report.json")


def window_content(path, windows):
    """The die and the box of a window's shapes, from medians over its layers."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        raise WindowError(f"{path}: no top cell")
    die = None
    vias = None
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if (info.layer, info.datatype) == BOUNDARY:
            die = box
        elif info.layer in VIA_LAYERS:
            vias = box if vias is None else vias + box
        else:
            boxes.append(box)
    if die is None:
        raise WindowError(f"{path}: no boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    columns = math.ceil(die.width() / PITCH_UM - 1e-6)
    rows = math.ceil(die.height() / PITCH_UM - 1e-6)
    if columns * rows != windows:
        raise WindowError(f"{path}: {columns} by {rows} windows for the report's {windows}")

    if vias is not None:
        return die, columns, rows, [vias.left, vias.bottom, vias.right, vias.top], VIA_HALO_UM

    # Straps and long wires run past the clip on some layers, so those are left out.
    reach_x = die.width() / columns + 2 * CELL_HALO_UM
    reach_y = die.height() / rows + 2 * CELL_HALO_UM
    boxes = [box for box in boxes if box.width() <= reach_x and box.height() <= reach_y]
    if not boxes:
        raise WindowError(f"{path}: no layer with shapes inside one window")
    content = [statistics.median(getattr(box, side) for box in boxes) for side in ("left", "bottom", "right", "top")]
    return die, columns, rows, content, CELL_HALO_UM


def candidates(die, content, columns, rows, halo):
    """Windows whose box, grown by the halo, holds the content."""
    width = die.width() / columns
    height = die.height() / rows
    left, bottom, right, top = content
    found = []
    for column in range(columns):
        for row in range(rows):
            if (column * width - halo <= left and right <= (column + 1) * width + halo
                    and row * height - halo <= bottom and top <= (row + 1) * height + halo):
                found.append((column, row))
    return found


def places(run, files, windows):
    """One distinct window for each file, those with a single choice first."""
    choices = {}
    for path in files:
        die, columns, rows, content, halo = window_content(path, windows)
        found = candidates(die, content, columns, rows, halo)
        if not found:
            raise WindowError(f"{path}: its shapes fit no window")
        choices[path] = found
    taken = {}
    for path in sorted(choices, key=lambda name: len(choices[name])):
        free = [place for place in choices[path] if place not in taken]
        if not free:
            raise WindowError(f"{run}: no free window for {path} among {choices[path]}")
        taken[free[0]] = path
    return set(taken)


def main(runs):
    if not runs:
        print("usage: drc_windows.py OUT_DIR..", file=sys.stderr)
        return 2
    union = set()
    total = None
    for run in runs:
        ran, windows = window_count(run)
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if len(files) != ran:
            raise WindowError(f"{run}: {len(files)} window files for {ran} windows in the report")
        found = places(run, files, windows)
        if len(found) != ran:
            raise WindowError(f"{run}: {len(found)} distinct places for {ran} windows")
        if total is not None and total != windows:
            raise WindowError(f"{run}: {windows} windows in the die, others have {total}")
        total = windows
        union |= found
        print(f"drc_windows: {run}: {ran} of {windows} windows ({100.0 * ran / windows:.1f}%)")
    print(f"drc_windows: together {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except WindowError as error:
        print(f"drc_windows: FAIL: {error}")
        sys.exit(1)
