# ==============================================================================
# tm1_notch.py : same-net TopMetal1 shapes closer than the spacing rule
# ==============================================================================
#
# tm1_notch.py ROUTED.def TECH.lef
#
# The router keeps TopMetal1 shapes of different nets 1.64 um apart, but
# not two unjoined shapes of one net, such as a via landing beside the end
# of the same net's wire, which the kit's rule TM1.b also counts. Prints
# each such net with a patch (um) that joins its two closest shapes, and a
# summary line on the error stream.

import re
import sys
from itertools import combinations

LAYER = "TopMetal1"
SPACING = 1.64


def read_vias(lef_path):
    vias = {}
    name = None
    layer = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0].upper() == "VIA" and len(words) > 1:
            name, layer = words[1], None
            vias[name] = []
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and layer == LAYER:
            vias[name].append(tuple(float(value) for value in words[1:5]))
    return {via: rects for via, rects in vias.items() if rects}


def signal_patches(text, units):
    """TopMetal1 patches that an earlier pass added to signal nets, as
    special wires: paths of a given width with no end extension."""
    found = {}
    if "\nSPECIALNETS" not in text:
        return found
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        if "USE SIGNAL" not in block:
            continue
        name = block.split()[0]
        for match in re.finditer(rf"{LAYER}\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                 block):
            width, x1, y1, x2, y2 = match.groups()
            half = float(width) / units / 2
            x1, y1 = float(x1) / units, float(y1) / units
            x2 = x1 if x2 == "*" else float(x2) / units
            y2 = y1 if y2 == "*" else float(y2) / units
            if y1 == y2:
                shape = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                shape = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            found.setdefault(name, []).append(shape)
    return found


def net_shapes(text, units, vias, half_width):
    """TopMetal1 rectangles of every signal net, in microns."""
    added = signal_patches(text, units)
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        shapes = list(added.get(name, []))
        for statement in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            points = []
            patches = []
            via = None
            index = 1
            while index < len(words):
                if words[index] == "RECT" and index + 1 < len(words) and words[index + 1] == "(":
                    close = words.index(")", index + 1)
                    patches.append(tuple(float(value) / units for value in words[index + 2:close]))
                    index = close + 1
                elif words[index] == "(":
                    close = words.index(")", index)
                    coordinates = words[index + 1:close]
                    x = coordinates[0]
                    y = coordinates[1]
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else float(x) / units,
                                   last[1] if y == "*" else float(y) / units))
                    index = close + 1
                elif words[index] in vias:
                    via = words[index]
                    index += 1
                else:
                    index += 1
            if layer == LAYER:
                # a patch is a rectangle around the statement's point
                for left, bottom, right, top in patches:
                    x, y = points[0]
                    shapes.append((x + left, y + bottom, x + right, y + top))
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    shapes.append((min(x1, x2) - half_width, min(y1, y2) - half_width,
                                   max(x1, x2) + half_width, max(y1, y2) + half_width))
            if via and points:
                x, y = points[-1]
                for left, bottom, right, top in vias[via]:
                    shapes.append((x + left, y + bottom, x + right, y + top))
        if len(shapes) > 1:
            yield name, shapes


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def patch(a, b, width):
    """A rectangle of at least the layer's width that joins two shapes.

    TopMetal1 runs north to south, so two shapes beside each other are
    joined by an east-west bar across both, and two shapes in line by a
    piece of their common width across the gap."""
    spans = []
    for low, high in ((0, 2), (1, 3)):
        if a[high] < b[low]:
            spans.append(("apart", a[high], b[low]))
        elif b[high] < a[low]:
            spans.append(("apart", b[high], a[low]))
        else:
            spans.append(("shared", max(a[low], b[low]), min(a[high], b[high])))
    (kind_x, x1, x2), (kind_y, y1, y2) = spans
    if kind_x == "apart":
        x1, x2 = min(a[0], b[0]), max(a[2], b[2])
    if y2 - y1 < width:
        middle = (y1 + y2) / 2
        y1, y2 = middle - width / 2, middle + width / 2
    if x2 - x1 < width:
        middle = (x1 + x2) / 2
        x1, x2 = middle - width / 2, middle + width / 2
    return (x1, y1, x2, y2)


def groups(shapes):
    """Shapes that touch or overlap, joined into groups."""
    parent = list(range(len(shapes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, j in combinations(range(len(shapes)), 2):
        if gap(shapes[i], shapes[j]) == 0.0:
            parent[root(i)] = root(j)
    joined = {}
    for i, shape in enumerate(shapes):
        joined.setdefault(root(i), []).append(shape)
    return list(joined.values())


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tm1_notch.py ROUTED.def TECH.lef")
    text = open(sys.argv[1]).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = read_vias(sys.argv[2])
    if not vias:
        sys.exit(f"no via with {LAYER} shapes in {sys.argv[2]}")
    width = float(re.search(rf"LAYER {LAYER}\b.*?WIDTH\s+([\d.]+)", open(sys.argv[2]).read(), re.S).group(1))

    nets = 0
    found = []
    for name, shapes in net_shapes(text, units, vias, width / 2):
        nets += 1
        parts = groups(shapes)
        pairs = [(gap(a, b), a, b) for first, second in combinations(parts, 2) for a in first for b in second]
        if pairs:
            closest, a, b = min(pairs)
            if closest < SPACING - 1e-6:
                found.append((name, closest, patch(a, b, width)))
    for name, closest, box in found:
        print(name, " ".join(f"{value:.3f}" for value in box))
    print(f"tm1_notch: {nets} nets with {LAYER} wiring, {len(found)} with unjoined shapes under {SPACING} um"
          + "".join(f"; {name} {closest:.3f} um" for name, closest, _ in found), file=sys.stderr)


if __name__ == "__main__":
    main()
