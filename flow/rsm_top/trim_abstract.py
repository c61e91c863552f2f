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
metal layer.

With --shapes (strip_shapes.py, from the partition's routed database), the
partition's own shapes inside the opened strips are written back: the wires of
a pin's net on the opened layers become part of that pin, since they are the
same conductor and the top's router may join them, and every other shape, the
vias of the pins' nets among them, becomes an obstruction on its layer, so that
the top's router keeps its spacing to them.
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--layers", nargs="+", default=["M4", "M5", "M6"])
parser.add_argument("--cuts", nargs="+", default=["V4", "V5"])
parser.add_argument("--shapes")
parser.add_argument("--pin-shapes", choices=["net", "own"], default="net",
                    help="net: a pin's net's wires in the strip become pin shapes; "
                         "own: only the pin's own rectangles stay pin shapes, and its net's other wires become obstructions")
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


def clip(rect, box):
    x1, y1, x2, y2 = rect
    bx1, by1, bx2, by2 = box
    piece = (max(x1, bx1), max(y1, by1), min(x2, bx2), min(y2, by2))
    return piece if piece[2] > piece[0] and piece[3] > piece[1] else None


# each signal pin's own rectangles, by layer
own_pins = {}
for name, body in re.findall(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT[^;]*;\n)+)", body):
        for corners in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
            own_pins.setdefault(name, {}).setdefault(layer, []).append(tuple(float(value) for value in corners))


def inside_own_pin(pin, layer, piece):
    return any(x1 <= piece[0] and y1 <= piece[1] and piece[2] <= x2 and piece[3] <= y2
               for x1, y1, x2, y2 in own_pins.get(pin, {}).get(layer, ()))


# the partition's shapes in the opened strips
pin_rects = {}
kept = {}
if args.shapes:
    listed = 0
    for number, line in enumerate(open(args.shapes), 1):
        fields = line.split()
        if len(fields) != 7:
            raise SystemExit(f"trim_abstract: {args.shapes} line {number} unparsed: {line!r}")
        layer, net, pin = fields[:3]
        rect = tuple(float(value) for value in fields[3:])
        listed += 1
        if layer not in args.layers and layer not in args.cuts:
            continue
        for box in boxes:
            piece = clip(rect, box)
            if piece is None:
                continue
            if pin != "-" and layer in args.layers and args.pin_shapes == "net":
                pin_rects.setdefault(pin, {}).setdefault(layer, set()).add(piece)
            elif pin != "-" and layer in args.layers and inside_own_pin(pin, layer, piece):
                continue
            else:
                kept.setdefault(layer, set()).add(piece)
    if listed == 0:
        raise SystemExit(f"trim_abstract: no shape in {args.shapes}")
    for pin in pin_rects:
        if not re.search(r"PIN " + re.escape(pin) + r"\n", text):
            raise SystemExit(f"trim_abstract: pin {pin} of {args.shapes} is not in {args.lef}")
    for pin, layers in pin_rects.items():
        begin = text.index(f"PIN {pin}\n")
        port_end = text.index("    END\n", text.index("    PORT\n", begin))
        added = "".join(f"      LAYER {layer} ;\n" + "".join(
            f"        RECT  {x1:.4f} {y1:.4f} {x2:.4f} {y2:.4f} ;\n" for x1, y1, x2, y2 in sorted(rects))
            for layer, rects in sorted(layers.items()))
        text = text[:port_end] + added + text[port_end:]

kept_count = sum(len(rects) for rects in kept.values())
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
    rects += sorted(kept.pop(layer, ()))
    lines.append(f"    LAYER {layer} ;")
    lines.extend(f"     RECT  {x1:.4f} {y1:.4f} {x2:.4f} {y2:.4f} ;" for x1, y1, x2, y2 in rects)
for layer, rects in sorted(kept.items()):
    lines.append(f"    LAYER {layer} ;")
    lines.extend(f"     RECT  {x1:.4f} {y1:.4f} {x2:.4f} {y2:.4f} ;" for x1, y1, x2, y2 in sorted(rects))
with open(args.out, "w") as out:
    out.write(text[:start] + "\n".join(lines) + "\n" + text[end:])
print("trim_abstract: " + args.out + ", " + ", ".join(f"{edge} {value:.3f} um" for edge, value in sorted(depth.items()))
      + (f"; {sum(len(r) for layers in pin_rects.values() for r in layers.values())} pin shapes on {len(pin_rects)} pins,"
         f" {kept_count} obstructions from {args.shapes}" if args.shapes else ""))
