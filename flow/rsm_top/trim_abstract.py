"""Run-time copy of a partition's abstract for the top (make abstracts-top).

The abstract puts one obstruction over the whole block on each occupied layer,
pins included, and the detailed router then found no access point for four of
the five core_clk pins (DRT-0073). On the layers around the pins, the copy cuts
the obstruction back by the pins' depth along each edge that carries pins,
which is the margin in front of the partition's core. It cuts only the
layers that the edge's pins are drawn on: with M4 to M6 opened on every pin
edge, the top's router put M6 wires and V4/V5 vias in the strips beside the
partitions' own wires there, which the abstract no longer showed (M6.S.1,
M6.S.2, M6.AUX.3, V4 and V5 markers in the third top run). A pin is then
reached straight along its own layer from the top's side.

The abstract's obstruction ends where the block's shapes end, 0.48 um short of
the outline on the side away from the pins. Mirrored at the die's edge, that
sliver let the router run the south pins' nets along the edge under two tiles
and up the die's far side, so the copy first covers the whole outline on each
metal layer."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--layers", nargs="+", default=["M4", "M5", "M6"])
args = parser.parse_args()

text = open(args.lef).read()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
width, height = float(size[1]), float(size[2])

# depth and layers of the pins on each edge
depth = {}
edge_layers = {}
for name, body in re.findall(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
    if "USE POWER" in body or "USE GROUND" in body:
        continue
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT[^;]*;\n)+)", body):
        for x1, y1, x2, y2 in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", rects):
            x1, y1, x2, y2 = float(x1), float(y1), float(x2), float(y2)
            for edge, touches, pin_depth in (("west", x1 <= 0, x2), ("east", x2 >= width, width - x1),
                                             ("south", y1 <= 0, y2), ("north", y2 >= height, height - y1)):
                if touches:
                    depth[edge] = max(depth.get(edge, 0.0), pin_depth)
                    edge_layers.setdefault(edge, set()).add(layer)
if not depth:
    raise SystemExit("trim_abstract: no signal pin on any edge of " + args.lef)
strips = {
    "west": lambda d: (0, 0, d, height),
    "east": lambda d: (width - d, 0, width, height),
    "south": lambda d: (0, 0, width, d),
    "north": lambda d: (0, height - d, width, height),
}
boxes = [(edge, strips[edge](value)) for edge, value in depth.items()]


def cut(rect, box):
    x1, y1, x2, y2 = rect
    bx1, by1, bx2, by2 = box
    if bx2 <= x1 or bx1 >= x2 or by2 <= y1 or by1 >= y2:
        return [rect]
    pieces = [(x1, y1, x2, by1), (x1, by2, x2, y2), (x1, max(y1, by1), bx1, min(y2, by2)), (bx2, max(y1, by1), x2, min(y2, by2))]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


start = text.index("  OBS")
end = text.index("  END", start)
lines = ["  OBS"]
for layer, body in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT[^;]*;\n)+)", text[start:end]):
    rects = [tuple(float(value) for value in corners) for corners in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)]
    if re.fullmatch(r"M\d+", layer):
        rects = [(0.0, 0.0, width, height)]
    for edge, box in boxes:
        if layer in args.layers and layer in edge_layers[edge]:
            rects = [piece for rect in rects for piece in cut(rect, box)]
    lines.append(f"    LAYER {layer} ;")
    lines.extend(f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" for x1, y1, x2, y2 in rects)
with open(args.out, "w") as out:
    out.write(text[:start] + "\n".join(lines) + "\n" + text[end:])
print("trim_abstract: " + args.out + ", " + ", ".join(
    f"{edge} {value:.3f} um on {' '.join(sorted(edge_layers[edge]))}" for edge, value in sorted(depth.items())))
