# inputs come as -rd options: gds, top, deck, out, windows (NAME XMIN YMIN XMAX YMAX in um a
# line) and, optional, points (X Y in um a line), whose nearby markers are counted apart
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import pya

out = os.path.abspath(out)
os.makedirs(out, exist_ok=True)
layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"window_drc: no cell {top} in {gds}")

pins = []
try:
    points
except NameError:
    points = None
if points:
    with open(points) as handle:
        pins = [tuple(float(v) for v in line.split()[:2]) for line in handle if line.strip()]
    if not pins:
        sys.exit(f"window_drc: no points in {points}")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def marker_box(value):
    numbers = [float(v) for v in NUMBER.findall(value)]
    if len(numbers) < 4:
        sys.exit(f"window_drc: a marker without coordinates: {value}")
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def near_pin(box):
    x0, y0, x1, y1 = box[0] - 0.1, box[1] - 0.1, box[2] + 0.1, box[3] + 0.1
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x, y in pins)


# clipping cuts shapes at the window's border, so markers there are counted apart
def on_border(box, window):
    return (box[0] - window[0] < 0.05 or box[1] - window[1] < 0.05
            or window[2] - box[2] < 0.05 or window[3] - box[3] < 0.05)


lines = []
failed = False
with open(windows) as handle:
    specs = [line.split() for line in handle if line.strip() and not line.startswith("#")]
if not specs:
    sys.exit("window_drc: no windows given")
for name, *box in specs:
    x0, y0, x1, y1 = (float(v) for v in box)
    region = pya.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))
    clip_index = layout.clip(top_cell.cell_index(), region)
    clipped = pya.Layout()
    clipped.dbu = layout.dbu
    clip_top = clipped.create_cell(f"{top}_{name}")
    clip_top.copy_tree(layout.cell(clip_index))
    # flat, so that the deck counts a marker at each placement of a via or cell
    clip_top.flatten(-1, True)
    layout.delete_cell(clip_index)
    path = os.path.join(out, f"{name}.gds")
    clipped.write(path)
    report = os.path.join(out, f"{name}.lyrdb")
    run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={path}", "-rd", f"report_file={report}"],
                         capture_output=True, text=True)
    with open(os.path.join(out, f"{name}.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(report):
        lines.append(f"{name} {x0} {y0} {x1} {y1}: the deck did not finish (exit {run.returncode})")
        failed = True
        continue
    counts = {}
    at_pins = {}
    border = {}
    tree = ET.parse(report)
    for item in tree.getroot().iter("item"):
        category = item.findtext("category").strip("'")
        counts[category] = counts.get(category, 0) + 1
        box = marker_box(" ".join(v.text or "" for v in item.iter("value")))
        if on_border(box, (x0, y0, x1, y1)):
            border[category] = border.get(category, 0) + 1
        if pins and near_pin(box):
            at_pins[category] = at_pins.get(category, 0) + 1
    total = sum(counts.values())
    detail = ", ".join(f"{rule} {n}" for rule, n in sorted(counts.items())) or "none"
    cut = ", ".join(f"{rule} {n}" for rule, n in sorted(border.items())) or "none"
    line = (f"{name} {x0} {y0} {x1} {y1}: {total} markers ({detail}); "
            f"on the window's border, where clipping cuts shapes: {sum(border.values())} ({cut})")
    if pins:
        near = ", ".join(f"{rule} {n}" for rule, n in sorted(at_pins.items())) or "none"
        line += f"; within 0.1 um of a pin or its access via: {sum(at_pins.values())} ({near})"
    lines.append(line)
    failed = failed or total > 0

with open(os.path.join(out, "summary.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
