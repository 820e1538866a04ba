"""DRC of a small clip of the GDS with the flow's own KLayout deck, for one place.

The sign-off DRC judges a sample of windows. This probe cuts a square of side 2*R um around (X, Y) out of a GDS
(flattened), runs the ASAP7 platform's KLayout deck ($FLOW_HOME/platforms/asap7/drc/asap7.lydrc) on it and counts
the markers of the given rules. It exits 1 if any of them is marked, and 2 if the deck did not run or left no
report. Markers of other rules are not judged: at the clip's cut edges many rules mark shapes that are whole in the
full layout.

    $PYTHON_EXE scripts/drc_clip.py GDS X Y R WORKDIR RULE [RULE ...]

Run 22's GDS gave one V1.S.2 marker at (36.072, 81.720) um, run 22b's none (runs/22_outline.rst).
"""
import os
import re
import subprocess
import sys

import klayout.db as db


def main():
    gds, x, y, r, work = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    rules = sys.argv[6:]
    if not rules:
        print("drc_clip: no rule given")
        return 2
    os.makedirs(work, exist_ok=True)
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    box = db.DBox(x - r, y - r, x + r, y + r).to_itype(layout.dbu)
    out = db.Layout()
    out.dbu = layout.dbu
    cell = out.create_cell(top.name)
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
        cell.shapes(out.layer(layout.get_info(index))).insert(region)
    clip = os.path.join(work, "clip.gds")
    report = os.path.join(work, "clip.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    out.write(clip)
    deck = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")
    run = subprocess.run(["klayout", "-b", "-rd", f"in_gds={clip}", "-rd", f"report_file={report}", "-r", deck],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(report):
        print(f"drc_clip: the deck did not run (exit {run.returncode})")
        return 2
    text = open(report).read()
    categories = re.findall(r"<item>.*?<category>'?([^<']+)'?</category>", text, re.S)
    failed = 0
    for rule in rules:
        count = sum(1 for c in categories if c == rule)
        print(f"drc_clip: {rule} {count} markers in the {2 * r:.1f} um clip at ({x:.3f}, {y:.3f}) um")
        failed += count
    print("drc_clip: FAIL" if failed else "drc_clip: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
