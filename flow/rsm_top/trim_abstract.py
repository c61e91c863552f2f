"""Run-time copy of a partition's abstract for the top (make abstracts-top).

The abstract puts one obstruction over the whole block on each occupied layer,
pins included, and the detailed router then found no access point for four of
the five core_clk pins (DRT-0073). On the layers around the pins, the copy cuts
the obstruction back by the pins' depth along each edge that carries pins,
which is the margin in front of the partition's core.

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

# depth of the pins on each edge
depth = {}
for name, body in re.findall(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
    if "USE POWER" in body or "USE GROUND" in body:
        continue
    for x1, y1, x2, y2 in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body):
        x1, y1, x2, y2 = float(x1), float(y1), float(x2), float(y2)
        for edge, touches, pin_depth in (("west", x1 <= 0, x2), ("east", x2 >= width, width - x1),
                                         ("south", y1 <= 0, y2), ("north", y2 >= height, height - y1)):
            if touches:
                depth[edge] = max(depth.get(edge, 0.0), pin_depth)
strips = {
    "west": lambda d: (0, 0, d, height),
    "east": lambda d: (width - d, 0, width, height),
    "south": lambda d: (0, 0, width, d),
    "north": lambda d: (0, height - d, width, height),
}
boxes = [strips[edge](value) for edge, value in depth.items()]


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
    if layer in args.layers:
        for box in boxes:
            rects = [piece for rect in rects for piece in cut(rect, box)]
    lines.append(f"    LAYER {layer} ;")
    lines.extend(f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" for x1, y1, x2, y2 in rects)
with open(args.out, "w") as out:
    out.write(text[:start] + "\n".join(lines) + "\n" + text[end:])
print("trim_abstract: " + args.out + ", " + ", ".join(f"{edge} {value:.3f} um" for edge, value in sorted(depth.items())))
