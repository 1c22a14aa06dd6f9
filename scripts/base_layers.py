#!/usr/bin/env python3
# ==============================================================================
# base_layers.py : base layers of a metal-only change against its base
# ==============================================================================
#
# base_layers.py BASE.gds ECO.gds [--top tsd] [--threads 4] [--base-layer 235/4]
#
# Every layer below Metal1 must be equal in both layouts, flat and merged, and
# every cell that holds such layers must stay where it was placed.

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
NAME_PROPERTY = 1

started = time.time()
parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--top", default="tsd")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                        "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
parser.add_argument("--base-layer", action="append", default=[],
                    help="layer/datatype absent from the layer map, compared as a base layer")
arguments = parser.parse_args()


def fail(reason):
    print(f"base_layers: FAIL, {reason}")
    sys.exit(1)


def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"base_layers: FAIL, {kind.__name__}: {value}")


sys.excepthook = crashed


def layer_key(text):
    match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", text)
    if match is None:
        fail(f"layer '{text}' is not written as number/datatype")
    return int(match.group(1)), int(match.group(2))


# ------------------------------------------------------------------------------
# Layer map of the kit
# ------------------------------------------------------------------------------

try:
    layer_names = {}
    for properties in ElementTree.parse(arguments.layer_map).getroot().iter("properties"):
        source = properties.findtext("source")
        name = properties.findtext("name")
        if source and name:
            layer_names[layer_key(source.split("@")[0])] = name.strip()
except (OSError, ElementTree.ParseError) as error:
    fail(f"the layer map {arguments.layer_map} cannot be read ({error})")
missing = sorted(METAL_LAYERS - {name.split(".")[0] for name in layer_names.values()})
if missing:
    fail(f"the layer map {arguments.layer_map} names no {', '.join(missing)}")
declared_base = {layer_key(text) for text in arguments.base_layer}


def is_base(key):
    return key in declared_base or layer_names[key].split(".")[0] not in METAL_LAYERS


def layer_name(key):
    return layer_names.get(key, "unmapped")


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

base = db.Layout()
eco = db.Layout()
for layout, path in ((base, arguments.base), (eco, arguments.eco)):
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read ({error})")
    if layout.cell(arguments.top) is None:
        fail(f"{path} holds no cell {arguments.top}")
if abs(base.dbu - eco.dbu) > 1e-9:
    fail(f"database units differ ({base.dbu} and {eco.dbu} um)")
base_top = base.cell(arguments.top)
eco_top = eco.cell(arguments.top)
print(f"base: {arguments.base} ({base.cells()} cells)")
print(f"ECO:  {arguments.eco} ({eco.cells()} cells)")

keys = sorted({(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()})
unmapped = [key for key in keys if key not in layer_names and key not in declared_base]
for key in unmapped:
    print(f"FAIL: layer {key[0]}/{key[1]} is not in the kit's layer map")
for key in sorted(declared_base & set(keys)):
    print(f"note: layer {key[0]}/{key[1]} is not in the kit's layer map and is compared as a base layer")
for key in unmapped:
    declared_base.add(key)

# The base layout gets a second set of layers for the ECO shapes, so that both
# sides come from one hierarchy in one shape store. Regions of two separate
# layouts are mapped into each other at every operation, several times slower.
base_layer = {key: base.layer(*key) for key in keys}
eco_layer = {key: base.insert_layer(db.LayerInfo(f"eco {key[0]}/{key[1]}")) for key in keys}
source_layer = {key: eco.find_layer(*key) for key in keys}

# ------------------------------------------------------------------------------
# Cells equal in both layouts
# ------------------------------------------------------------------------------


def cell_content(layout, cell, layers):
    shapes = []
    for key in keys:
        if layers[key] is not None and not cell.shapes(layers[key]).is_empty():
            shapes.append((key, sorted(str(shape) for shape in cell.shapes(layers[key]).each())))
    placements = sorted(f"{instance.cell.name} {str(instance.cell_inst).split(' ', 1)[1]}"
                        for instance in cell.each_inst())
    return shapes, placements


def base_holders(layout, layers):
    holders = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own = any(layers[key] is not None and not cell.shapes(layers[key]).is_empty()
                  for key in keys if is_base(key))
        if own or any(child in holders for child in cell.each_child_cell()):
            holders.add(index)
    return {layout.cell(index).name for index in holders}


base_source_layer = {key: base.find_layer(*key) for key in keys}
equal_cells = set()
for index in base.each_cell_bottom_up():
    cell = base.cell(index)
    twin = eco.cell(cell.name)
    if cell.name == arguments.top or twin is None:
        continue
    if not all(base.cell(child).name in equal_cells for child in cell.each_child_cell()):
        continue
    if cell_content(base, cell, base_source_layer) == cell_content(eco, twin, source_layer):
        equal_cells.add(cell.name)
placed_cells = base_holders(base, base_source_layer) | base_holders(eco, source_layer)

# An equal cell serves both sides, so its shapes are copied to the ECO layers.
for name in equal_cells:
    cell = base.cell(name)
    for key in keys:
        cell.shapes(eco_layer[key]).insert(cell.shapes(base_layer[key]))

variants = {}


def variant(side, name):
    if (side, name) in variants:
        return variants[(side, name)]
    layout = base if side == "base" else eco
    source = layout.cell(name)
    cell = base.create_cell(f"{name}${side}")
    for key in keys:
        layer = base_source_layer[key] if side == "base" else source_layer[key]
        if layer is not None:
            cell.shapes(base_layer[key] if side == "base" else eco_layer[key]).insert(source.shapes(layer))
    for instance in source.each_inst():
        placement = instance.cell_inst.dup()
        placement.cell_index = variant(side, instance.cell.name)
        cell.insert(placement)
    variants[(side, name)] = cell.cell_index()
    return cell.cell_index()


# ------------------------------------------------------------------------------
# Placements of the top cells
# ------------------------------------------------------------------------------

base_placements = collections.Counter(instance.cell_inst for instance in base_top.each_inst())
eco_index = {}
for cell in eco.each_cell():
    twin = base.cell(cell.name)
    eco_index[cell.cell_index()] = twin.cell_index() if twin is not None else variant("eco", cell.name)
eco_placements = collections.Counter()
for placement, count in collections.Counter(instance.cell_inst for instance in eco_top.each_inst()).items():
    mapped = placement.dup()
    mapped.cell_index = eco_index[placement.cell_index]
    eco_placements[mapped] += count

pair = base.create_cell(f"{arguments.top}$pair")
for key in keys:
    pair.shapes(base_layer[key]).insert(base_top.shapes(base_layer[key]))
    if source_layer[key] is not None:
        pair.shapes(eco_layer[key]).insert(eco_top.shapes(source_layer[key]))


def place(placement, index, count):
    copy = placement.dup()
    copy.cell_index = index
    for _ in range(count):
        pair.insert(copy)


base_only = collections.Counter()
eco_only = collections.Counter()
for placement in base_placements.keys() | eco_placements.keys():
    name = base.cell(placement.cell_index).name.removesuffix("$eco")
    in_base = base_placements.get(placement, 0)
    in_eco = eco_placements.get(placement, 0)
    common = min(in_base, in_eco)
    if name in equal_cells:
        place(placement, placement.cell_index, common)
    elif common:
        place(placement, variant("base", name), common)
        place(placement, variant("eco", name), common)
    if in_base > common:
        place(placement, variant("base", name), in_base - common)
        base_only[placement] = in_base - common
    if in_eco > common:
        place(placement, variant("eco", name), in_eco - common)
        eco_only[placement] = in_eco - common


def located(placement):
    name = base.cell(placement.cell_index).name.removesuffix("$eco")
    point = placement.trans.disp if not placement.is_complex() else placement.cplx_trans.disp
    return name, f"({point.x * base.dbu:.2f}, {point.y * base.dbu:.2f})"


def instance_names(layout, top, placements):
    wanted = {}
    for placement in placements:
        wanted.setdefault(located(placement)[0], []).append(placement)
    names = {}
    for name, group in wanted.items():
        cell = layout.cell(name)
        for parent in cell.each_parent_inst():
            if parent.parent_cell_index() != top.cell_index():
                continue
            instance = parent.child_inst()
            for placement in group:
                if instance.cell_inst.trans == placement.trans and instance.cell_inst.cplx_trans == placement.cplx_trans:
                    names[placement] = instance.property(NAME_PROPERTY) if instance.has_prop_id() else None
    return names


placed_base_only = [placement for placement in base_only if located(placement)[0] in placed_cells]
placed_eco_only = [placement for placement in eco_only if located(placement)[0] in placed_cells]
base_names = instance_names(base, base_top, placed_base_only)
eco_names = instance_names(eco, eco_top, placed_eco_only)
eco_by_name = {eco_names.get(placement): placement for placement in placed_eco_only if eco_names.get(placement)}
matched = set()
instance_faults = 0
for placement in placed_base_only:
    name = base_names.get(placement) or "unnamed"
    cell, point = located(placement)
    twin = eco_by_name.get(name) if name != "unnamed" else None
    if twin is not None:
        matched.add(twin)
        twin_cell, twin_point = located(twin)
        shift = twin.trans.disp - placement.trans.disp
        change = (f"moved by ({shift.x * base.dbu:.2f}, {shift.y * base.dbu:.2f}) um, origin {point} to {twin_point}"
                  if twin_cell == cell else f"replaced by {twin_cell}, origin {point} to {twin_point}")
        print(f"FAIL: instance {name} ({cell}) {change}")
    else:
        print(f"FAIL: instance {name} ({cell}) at {point} is only in the base layout")
    instance_faults += 1
for placement in placed_eco_only:
    if placement not in matched:
        cell, point = located(placement)
        print(f"FAIL: instance {eco_names.get(placement) or 'unnamed'} ({cell}) at {point} is only in the ECO layout")
        instance_faults += 1
routing_base = sum(count for placement, count in base_only.items() if placement not in placed_base_only)
routing_eco = sum(count for placement, count in eco_only.items() if placement not in placed_eco_only)
placed_total = sum(count for placement, count in base_placements.items()
                   if base.cell(placement.cell_index).name in placed_cells)
print(f"placed instances: {placed_total} in the base layout, {instance_faults} not at the same place in the ECO layout")
print(f"routing cells (metal and via layers only): {routing_base} placements only in the base layout, "
      f"{routing_eco} only in the ECO layout")

# ------------------------------------------------------------------------------
# Texts
# ------------------------------------------------------------------------------

# Equal cells hold the same texts on both sets of layers, so only the top
# cell's own texts and those of the other cells are collected.
equal_indexes = [base.cell(name).cell_index() for name in equal_cells]


def has_texts(layout, layer):
    return layer is not None and any(next(iter(cell.shapes(layer).each(db.Shapes.STexts)), None) is not None
                                     for cell in layout.each_cell())


# One iterator over several layers ignores the unselected cells, so each
# layer that holds texts gets an iterator of its own.
def texts(layer):
    found = collections.Counter()
    iterator = pair.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    iterator.unselect_cells(equal_indexes)
    for _ in iterator.each():
        text = iterator.shape().text
        found[(text.string, str(iterator.trans() * text.trans))] += 1
    return found


text_differences = {}
for key in keys:
    text_differences[key] = 0
    if has_texts(base, base_source_layer[key]) or has_texts(eco, source_layer[key]):
        base_texts = texts(base_layer[key])
        eco_texts = texts(eco_layer[key])
        text_differences[key] = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())

# ------------------------------------------------------------------------------
# XOR layer by layer
# ------------------------------------------------------------------------------

shape_store = None


def compare(key):
    global shape_store
    if shape_store is None:
        shape_store = db.DeepShapeStore()
        shape_store.threads = 1
    base_region = db.Region(pair.begin_shapes_rec(base_layer[key]), shape_store)
    eco_region = db.Region(pair.begin_shapes_rec(eco_layer[key]), shape_store)
    difference = (base_region ^ eco_region).flatten().merged()
    box = difference.bbox()
    return key, difference.count(), difference.area(), (box.left, box.bottom, box.right, box.top)


# Layers with the most top-level shapes go first to spread the load.
order = sorted(keys, key=lambda key: -(base_top.shapes(base_layer[key]).size()))
xor_started = time.time()
with multiprocessing.get_context("fork").Pool(max(1, arguments.threads)) as pool:
    results = {key: (count, area, box) for key, count, area, box in pool.imap_unordered(compare, order)}
xor_seconds = time.time() - xor_started

unit = base.dbu
equal_base = 0
equal_metal = 0
differing_base = []
for key in keys:
    count, area, box = results[key]
    kind = "base" if is_base(key) else "metal"
    if count == 0 and text_differences[key] == 0:
        if kind == "base":
            equal_base += 1
        else:
            equal_metal += 1
        continue
    status = "FAIL:" if kind == "base" else "changed"
    where = f"  ({box[0] * unit:.2f}, {box[1] * unit:.2f}) to ({box[2] * unit:.2f}, {box[3] * unit:.2f})" if count else ""
    print(f"{status:<8} {layer_name(key):<20} {key[0]:>3}/{key[1]:<3} {kind:<5} {count:>6} polygons "
          f"{area * unit * unit:>11.3f} um2 {text_differences[key]:>5} texts{where}")
    if kind == "base":
        differing_base.append(layer_name(key) if key in layer_names else f"{key[0]}/{key[1]}")
print(f"unchanged: {equal_base} base layers, {equal_metal} metal and via layers")
print(f"compared {len(keys)} layers in {time.time() - started:.0f} s ({xor_seconds:.0f} s of XOR in {arguments.threads} processes)")


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


faults = []
if unmapped:
    faults.append(f"{counted(len(unmapped), 'layer')} not in the kit's layer map")
if instance_faults:
    faults.append(f"{counted(instance_faults, 'placed instance')} moved, added or removed")
if differing_base:
    faults.append(f"{counted(len(differing_base), 'base layer')} changed ({', '.join(differing_base)})")
if faults:
    fail(", ".join(faults))
print(f"base_layers: PASS, {equal_base} base layers equal")
