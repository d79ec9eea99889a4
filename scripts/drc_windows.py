# ----------------------------------------------------------------------------
# drc_windows.py : die windows covered by several drc draws
# ----------------------------------------------------------------------------

import glob
import json
import os
import re
import sys

import klayout.db as db

# Each argument is the --out folder of one sign-off run with its drc check.
# A window is told by the bounding boxes of its cut, layer by layer, so a
# window drawn twice counts once. The cut keeps every shape that meets the
# window whole, so the window is placed at the median centre of the layers
# whose shapes stay within 20 um. A cut with no such layer is told by all
# its boxes.
if len(sys.argv) < 2:
    print("drc_windows: usage: drc_windows.py OUT [OUT ...]")
    sys.exit(1)

total = None
boxes = set()
cuts = 0
unplaced = 0
for folder in sys.argv[1:]:
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        print(f"drc_windows: {report} does not exist")
        sys.exit(1)
    check = json.load(open(report))["checks"].get("drc")
    if check is None or check["status"] != "pass":
        print(f"drc_windows: {folder} has no passing drc check")
        sys.exit(1)
    counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in check.get("notes", [])]
    counts = [match for match in counts if match]
    if not counts:
        print(f"drc_windows: {folder} does not say how many windows the deck ran on")
        sys.exit(1)
    drawn, die = (int(value) for value in counts[0].groups())
    if total not in (None, die):
        print(f"drc_windows: {folder} counts {die} windows, the others {total}")
        sys.exit(1)
    total = die
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(files) != drawn:
        print(f"drc_windows: {folder} holds {len(files)} window cuts for {drawn} windows")
        sys.exit(1)
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        centres = []
        fingerprint = []
        for index in layout.layer_indexes():
            box = top.bbox_per_layer(index)
            if box.empty():
                continue
            info = layout.get_info(index)
            fingerprint.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
            if box.width() * layout.dbu < 20 and box.height() * layout.dbu < 20:
                centres.append(box.center())
        if not fingerprint:
            print(f"drc_windows: {path} is empty")
            sys.exit(1)
        if centres:
            xs = sorted(point.x for point in centres)
            ys = sorted(point.y for point in centres)
            boxes.add(("centre", xs[len(xs) // 2], ys[len(ys) // 2]))
        else:
            unplaced += 1
            boxes.add(("layers", tuple(sorted(fingerprint))))
        cuts += 1
    print(f"drc_windows: {folder} {drawn} windows, deck pass, {check['figures']['drc_violations']['value']} violations")

print(f"drc_windows: {cuts} cuts in {len(sys.argv) - 1} draws, {len(boxes)} distinct windows "
      f"of {total} ({100.0 * len(boxes) / total:.1f}%), {unplaced} cuts told by their boxes alone")
