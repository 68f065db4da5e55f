"""Read-back of the hand-off GDS against the abstract (run by klayout -b -r, views set by -rd)."""
import os
import re
import sys

import pya

# Pin labels lie on datatype 2 of each metal, as the platform's layer map streams them
LABEL_LAYERS = {f"M{index}": (index * 10 if index > 1 else 19, 2) for index in range(1, 10)}

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# Size and pins of the abstract
lef_path = os.path.join(views, "aqp.lef")
with open(lef_path) as handle:
    lef = handle.read()
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef, re.MULTILINE)
pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", lef, re.MULTILINE | re.DOTALL):
    layers = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
    rects = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)]
    pins[name] = (layers, rects)
complete = size is not None and re.search(r"^END LIBRARY", lef, re.MULTILINE) is not None
described = f"size {size.group(1)} x {size.group(2)} um" if size else "no size"
check(complete and len(pins) > 0, f"aqp.lef: {described}, {len(pins)} pins, closed by END LIBRARY")

# Top cell and outline
layout = pya.Layout()
try:
    layout.read(os.path.join(views, "aqp.gds"))
except RuntimeError as error:
    check(False, f"aqp.gds: read ({error})")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
check(tops == ["aqp"], f"aqp.gds: one top cell aqp ({', '.join(tops)})")
if tops != ["aqp"]:
    sys.exit(1)
top = layout.cell("aqp")
box = top.dbbox()
if size:
    width, height = float(size.group(1)), float(size.group(2))
    check(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.width() - width) < 1e-3
          and abs(box.height() - height) < 1e-3,
          f"aqp.gds: outline {box.width():.3f} x {box.height():.3f} um at ({box.left}, {box.bottom}),"
          f" abstract {width:.3f} x {height:.3f} um")

# Pin labels: one for each abstract pin, on its layer and inside one of its shapes
labels = {}
for metal, (layer, datatype) in LABEL_LAYERS.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            text = shape.dtext
            labels.setdefault(text.string, []).append((metal, text.x, text.y))

missing = sorted(set(pins) - set(labels))
extra = sorted(set(labels) - set(pins))
check(not missing and not extra,
      f"aqp.gds: {len(labels)} pin labels against {len(pins)} abstract pins"
      f" ({len(missing)} missing {missing[:5]}, {len(extra)} extra {extra[:5]})")

misplaced = []
for name, (layers, rects) in pins.items():
    for metal, x, y in labels.get(name, []):
        inside = any(left - 1e-3 <= x <= right + 1e-3 and bottom - 1e-3 <= y <= top_edge + 1e-3
                     for left, bottom, right, top_edge in rects)
        if metal not in layers or not inside:
            misplaced.append(f"{name} ({metal} {x:.3f} {y:.3f})")
check(not misplaced, f"aqp.gds: every label on its pin's layer and shape ({len(misplaced)} not: {misplaced[:5]})")

# Cells without layout
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
check(empty == ["fakeram_256x128"] or not empty, f"aqp.gds: {layout.cells()} cells, empty: {', '.join(empty) or 'none'}")

print(f"readback gds: {len(failures)} failed")
sys.exit(1 if failures else 0)
