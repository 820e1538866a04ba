#!/usr/bin/env python3
# DRC window coverage of the ECO's objects

import argparse
import collections
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as kdb

WINDOW_UM = 10.0
BOUNDARY_LAYER = 235
SMALL_UM = 3.0


def fail(message):
    print(f"drc_coverage: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def clip_window(path, pitch_x, pitch_y):
    # Place a clip on the grid by the centre of the box of its small shapes. A clip holds every shape that touches
    # its window whole, so straps and long wires reach far beyond it, while cells and vias reach a few um at most.
    # Beside an SRAM the centre lies up to 4.3 um off the window's, so two clips of one draw that land in one
    # window stop the count check below.
    clip = kdb.Layout()
    clip.read(path)
    box = kdb.Box()
    for index in clip.layer_indexes():
        if clip.get_info(index).layer == BOUNDARY_LAYER:
            continue
        shapes = clip.top_cell().begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape().bbox().transformed(shapes.trans())
            if shape.width() * clip.dbu < SMALL_UM and shape.height() * clip.dbu < SMALL_UM:
                box += shape
            shapes.next()
    if box.empty():
        return None
    centre = box.to_dtype(clip.dbu).center()
    return int(centre.x // pitch_x), int(centre.y // pitch_y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="the layout that every draw must have judged")
    parser.add_argument("objects", help="boxes of the ECO's cells and wires (drc_objects.tcl)")
    parser.add_argument("draws", nargs="+", help="signoff --out folders of drc runs, one per --seed")
    args = parser.parse_args()

    # Read the die and the window grid from the layout, in windows of about 10 um
    layout = kdb.Layout()
    layout.read(args.gds)
    die = layout.top_cell().dbbox()
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    print(f"drc_coverage: die {die.width():.3f} x {die.height():.3f} um, {columns} x {rows} windows")
    digest = sha256(args.gds)

    # Collect the windows that each passing draw judged on this layout
    judged = collections.Counter()
    for folder in args.draws:
        report_path = os.path.join(folder, "report.json")
        if not os.path.exists(report_path):
            fail(f"{report_path} is missing")
        report = json.load(open(report_path))
        drc = report["checks"].get("drc") if isinstance(report["checks"], dict) else None
        if not drc or drc.get("status") != "pass":
            fail(f"the drc check of {folder} did not pass")
        if digest not in report.get("inputs", {}).values():
            fail(f"{folder} judged another layout than {args.gds}")
        total = None
        for note in drc.get("notes", []):
            found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
            if found:
                count, total = int(found.group(1)), int(found.group(2))
        if total != columns * rows:
            fail(f"{folder} names no window count, or one other than {columns * rows}")
        windows = set()
        for path in glob.glob(os.path.join(folder, "drc", "window*.gds")):
            window = clip_window(path, pitch_x, pitch_y)
            if window is None:
                fail(f"{path} cannot be placed on the window grid")
            windows.add(window)
        if len(windows) != count:
            fail(f"{folder} holds {len(windows)} window layouts, not the {count} that its report gives")
        judged.update(windows)
        print(f"drc_coverage: {folder}: {len(windows)} windows, {len(set(judged))} judged in all so far")

    # Find the windows that each kind of object touches
    touched = collections.defaultdict(set)
    names = collections.defaultdict(set)
    with open(args.objects) as handle:
        for line in handle:
            kind, name, *box = line.split("\t")
            x0, y0, x1, y1 = (float(value) for value in box)
            names[kind].add(name)
            for column in range(int(x0 // pitch_x), int(x1 // pitch_x) + 1):
                for row in range(int(y0 // pitch_y), int(y1 // pitch_y) + 1):
                    touched[kind].add((min(column, columns - 1), min(row, rows - 1)))
    if not touched:
        fail(f"{args.objects} lists no object")

    # Report the windows of each kind that no passing draw judged
    missed_any = False
    for kind in sorted(touched):
        missed = touched[kind] - set(judged)
        print(f"drc_coverage: {kind}: {len(names[kind])} objects in {len(touched[kind])} windows, "
              f"{len(touched[kind]) - len(missed)} judged, {len(missed)} not judged")
        if missed:
            missed_any = True
            shown = ", ".join(f"({column},{row})" for column, row in sorted(missed)[:20])
            print(f"drc_coverage:   not judged: {shown}{' ...' if len(missed) > 20 else ''}")
    print("drc_coverage: FAIL" if missed_any else "drc_coverage: PASS")
    sys.exit(1 if missed_any else 0)


if __name__ == "__main__":
    main()
