#!/usr/bin/env python3
# ==============================================================================
# abstract_wrapper.py : wrapper die around the LEF abstract
# ==============================================================================
#
# abstract_wrapper.py BLOCK.lef WRAPPER.def

import re
import sys

MACRO = "tsd"
INSTANCE = "u_tsd"
UNITS = 1000
TAPS = {"VDD": "POWER", "VSS": "GROUND"}

# The margin is a whole number of 0.48 um and 0.42 um steps, so the block's
# pins stay on the wrapper's tracks.
MARGIN = 20.16

# Each port is moved along the edge from its pin, so that every wire bends
# and changes layer in the margin before it enters the pin's channel.
SHIFT = 6.72

# Supply riser width
RISER = 10.0


def fail(message):
    sys.exit(f"abstract_wrapper.py: {message}")


def units(value):
    return int(round(value * UNITS))


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def read_abstract(path):
    text = open(path).read()
    macro = re.search(rf"^MACRO {MACRO}\n(.*?)^END {MACRO}$", text, re.S | re.M)
    if not macro:
        fail(f"no MACRO {MACRO} in {path}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
    if not size:
        fail(f"no SIZE in {path}")

    pins = {}
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)\n  END \1$", macro.group(1), re.S | re.M):
        name, body = block.groups()
        use = re.search(r"USE (\w+) ;", body)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 3:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(float(value) for value in words[1:5])))
        if not shapes or not use or not direction:
            fail(f"pin {name} has no shape, USE or DIRECTION")
        pins[name] = (use.group(1), direction.group(1), shapes)
    return float(size.group(1)), float(size.group(2)), pins


# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------

def port_shape(shape, width, height, die):
    """Port at the wrapper's edge beside the pin, on the pin's layer."""
    layer, x1, y1, x2, y2 = shape
    x1, y1, x2, y2 = x1 + MARGIN, y1 + MARGIN, x2 + MARGIN, y2 + MARGIN
    depth_x, depth_y = x2 - x1, y2 - y1
    if shape[1] <= 0:
        return layer, 0.0, y1 + SHIFT, depth_x, y2 + SHIFT
    if shape[3] >= width:
        return layer, die[0] - depth_x, y1 + SHIFT, die[0], y2 + SHIFT
    if shape[2] <= 0:
        return layer, x1 + SHIFT, 0.0, x2 + SHIFT, depth_y
    if shape[4] >= height:
        return layer, x1 + SHIFT, die[1] - depth_y, x2 + SHIFT, die[1]
    return None


def supply_lines(name, shapes, die):
    """TopMetal2 lines over the taps of one rail, joined by a riser."""
    # VDD lines start at a riser on the west edge and VSS lines end at one on
    # the east edge, so the two rails never cross on their one layer.
    rows = sorted({(y1, y2) for _, _, y1, _, y2 in shapes})
    left = min(x1 for _, x1, _, _, _ in shapes) + MARGIN
    right = max(x2 for _, _, _, x2, _ in shapes) + MARGIN
    if TAPS[name] == "POWER":
        riser = (0.0, RISER)
        start, end = 0.0, right
    else:
        riser = (die[0] - RISER, die[0])
        start, end = left, die[0]
    lines = [(start, y1 + MARGIN, end, y2 + MARGIN) for y1, y2 in rows]
    bottom = min(line[1] for line in lines)
    top = max(line[3] for line in lines)
    lines.append((riser[0], bottom, riser[1], top))
    return lines, (riser[0], bottom, riser[1], top)


def main():
    lef_path, def_path = sys.argv[1:3]
    width, height, pins = read_abstract(lef_path)
    die = (width + 2 * MARGIN, height + 2 * MARGIN)

    signals = {name: pin for name, pin in pins.items() if pin[0] not in ("POWER", "GROUND")}
    taps = {name: pin for name, pin in pins.items() if name in TAPS}
    if set(taps) != set(TAPS) or any(taps[name][0] != TAPS[name] for name in TAPS):
        fail(f"supply pins {sorted(taps)} are not VDD (POWER) and VSS (GROUND)")
    if not signals:
        fail("no signal pins")

    # ports
    ports = []
    for name, (use, direction, shapes) in sorted(signals.items()):
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes, and a port joins one")
        shape = port_shape(shapes[0], width, height, die)
        if shape is None:
            fail(f"pin {name} touches no edge of the block")
        ports.append((name, direction, shape))

    # supply lines
    supplies = {name: supply_lines(name, taps[name][2], die) for name in TAPS}

    out = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN wrapper ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {units(die[0])} {units(die[1])} ) ;",
        "COMPONENTS 1 ;",
        f"    - {INSTANCE} {MACRO} + FIXED ( {units(MARGIN)} {units(MARGIN)} ) N ;",
        "END COMPONENTS",
        f"PINS {len(ports) + len(supplies)} ;",
    ]
    for name, direction, (layer, x1, y1, x2, y2) in ports:
        out.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        out.append(f"      + LAYER {layer} ( 0 0 ) ( {units(x2 - x1)} {units(y2 - y1)} )")
        out.append(f"      + FIXED ( {units(x1)} {units(y1)} ) N ;")
    for name, (lines, (x1, y1, x2, y2)) in supplies.items():
        out.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {TAPS[name]}")
        out.append(f"      + LAYER TopMetal2 ( 0 0 ) ( {units(x2 - x1)} {units(y2 - y1)} )")
        out.append(f"      + FIXED ( {units(x1)} {units(y1)} ) N ;")
    out.append("END PINS")

    out.append(f"SPECIALNETS {len(supplies)} ;")
    for name, (lines, port) in supplies.items():
        out.append(f"    - {name} ( PIN {name} ) ( {INSTANCE} {name} ) + USE {TAPS[name]}")
        for index, (x1, y1, x2, y2) in enumerate(lines):
            keyword = "+ RECT" if index == 0 else "  + RECT"
            out.append(f"      {keyword} TopMetal2 ( {units(x1)} {units(y1)} ) ( {units(x2)} {units(y2)} )")
        out.append("    ;")
    out.append("END SPECIALNETS")

    out.append(f"NETS {len(ports)} ;")
    for name, _, _ in ports:
        out.append(f"    - {name} ( PIN {name} ) ( {INSTANCE} {name} ) + USE SIGNAL ;")
    out.append("END NETS")
    out.append("END DESIGN")
    open(def_path, "w").write("\n".join(out) + "\n")

    print(f"wrapper: {die[0]:.2f} x {die[1]:.2f} um, block at ({MARGIN}, {MARGIN}), "
          f"{len(ports)} signal ports, {sum(len(taps[name][2]) for name in TAPS)} supply taps")


if __name__ == "__main__":
    main()
