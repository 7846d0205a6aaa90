import os
import re
import sys

written, straps_file, target = sys.argv[1:4]

straps = {}
with open(straps_file) as rows:
    for line in rows:
        fields = line.split()
        if fields and fields[0] == "strap":
            straps.setdefault((fields[1], fields[2]), []).append(tuple(float(value) for value in fields[3:7]))
if not straps:
    sys.exit(f"views_lef: no supply strap in {straps_file}")
layers = {layer for _, layer in straps}
if len(layers) != 1:
    sys.exit(f"views_lef: straps on several layers {sorted(layers)}")
layer = layers.pop()

text = open(written).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
width, height = float(size.group(1)), float(size.group(2))


def rect(box):
    return "        RECT  %.3f %.3f %.3f %.3f ;" % box


# each strap as pin metal of its net
for (net, _), boxes in straps.items():
    pattern = re.compile(r"(\n  PIN %s\n(?:.*\n)*?    PORT\n)" % re.escape(net))
    found = pattern.search(text)
    if not found:
        sys.exit(f"views_lef: no pin {net} with a PORT in {written}")
    lines = [f"      LAYER {layer} ;"] + [rect(box) for box in sorted(boxes)]
    text = text[:found.end()] + "\n".join(lines) + "\n" + text[found.end():]

# the layer's obstruction over the whole die is cut into the columns between the straps
found = re.search(r"\n  OBS\n(?:.*\n)*?  END\n", text)
if not found:
    sys.exit(f"views_lef: no OBS in {written}")
block = found.group(0)
whole = re.search(r"(\n    LAYER %s ;\n)\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;\n" % re.escape(layer), block)
if not whole or [float(value) for value in whole.groups()[1:]] != [0.0, 0.0, width, height]:
    sys.exit(f"views_lef: the {layer} obstruction of {written} is not one rectangle over the die")
columns = sorted((box[0], box[2]) for boxes in straps.values() for box in boxes)
pieces = []
left = 0.0
for x0, x1 in columns:
    if x0 > left:
        pieces.append((left, 0.0, x0, height))
    left = max(left, x1)
if left < width:
    pieces.append((left, 0.0, width, height))
# metal of a strap that covers only part of the height stays obstructed where it is not pin metal
for (net, _), boxes in straps.items():
    for x0, y0, x1, y1 in boxes:
        if y0 > 0.0:
            pieces.append((x0, 0.0, x1, y0))
        if y1 < height:
            pieces.append((x0, y1, x1, height))
replacement = whole.group(1) + "\n".join("     RECT  %.3f %.3f %.3f %.3f ;" % piece for piece in sorted(pieces)) + "\n"
block = block[:whole.start()] + replacement + block[whole.end():]
text = text[:found.start()] + block + text[found.end():]

with open(target + ".new", "w") as handle:
    handle.write(text)
os.replace(target + ".new", target)
full = sum(1 for boxes in straps.values() for box in boxes if box[1] <= 0.0 and box[3] >= height)
print(f"views_lef: {sum(len(boxes) for boxes in straps.values())} {layer} straps as supply pins, {full} over the "
      f"whole height, {target}")
