import os
import sys
from decimal import Decimal

PIN = "ids_tdata[0]"

source, tech_lef, target = sys.argv[1:4]
with open(source) as handle:
    lines = handle.read().split("\n")

# Pin on the west edge
start = lines.index(f"  PIN {PIN}")
end = lines.index(f"  END {PIN}", start)
rects = [index for index in range(start, end) if lines[index].split()[:1] == ["RECT"]]
layers = {lines[index].split()[1] for index in range(start, end) if lines[index].split()[:1] == ["LAYER"]}
if len(rects) != 1 or len(layers) != 1:
    sys.exit(f"{PIN} has {len(rects)} rectangles on {len(layers)} layers in {source}, where one of each was expected")
(layer,) = layers
x0, y0, x1, y1 = (Decimal(value) for value in lines[rects[0]].split()[1:5])
if x0 != 0:
    sys.exit(f"{PIN} is not on the west edge of {source}")

# Track pitch of its layer
pitch = None
in_layer = False
with open(tech_lef) as handle:
    for line in handle:
        words = line.split()
        if words[:2] == ["LAYER", layer] and len(words) == 2:
            in_layer = True
        elif in_layer and words[:2] == ["END", layer]:
            break
        elif in_layer and words[:1] == ["PITCH"]:
            pitch = Decimal(words[-2])
if pitch is None:
    sys.exit(f"no PITCH for {layer} in {tech_lef}")

# One track up the edge
lines[rects[0]] = f"        RECT  {x0} {y0 + pitch} {x1} {y1 + pitch} ;"
os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"{PIN}: moved by {pitch} um on {layer} into {target}")
