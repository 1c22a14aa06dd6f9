#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION_BELOW = 0.05       # the clock tree and hold repair are still to come
UTILIZATION_ABOVE = 0.03
ASPECT_TOLERANCE = 0.01
TAP_EDGE_DEPTH_UM = 30.0
TAP_SPACING_UM = 5.0
SPARE_REACH_UM = 200.0
SPARE_TIE_LOADS = 8

ROWS = [
    ("north", "N",  ["u_ipb0", "u_ctx0", "channel", "u_axb0"]),
    ("band A", "FS", ["u_ipb1", "u_ctx1", "channel", "u_axb1"]),
    ("band B", "N",  ["u_sec0", "u_sec1", "u_hash0", "channel", "u_flt0"]),
    ("south", "FS", ["u_sec2", "u_sec3", "u_hash1", "channel", "u_flt1"]),
]

PIN_SIDES = [
    (r"ts_(data|valid|start|error)\[\d+\]", "west", "band A"),
    (r"axi_\w+(\[\d+\])?", "east", "band A"),
    (r"vbus_in\[\d+\]", "north", "channel"),
    (r"(core_clk|core_rst_n|vbus_clk|vbus_rst_n)", "north", "channel"),
    (r"vbus_out\[\d+\]", "south", "channel"),
    (r"(bist_start|bist_done|bist_fail|scan_en|test_mode)", "south", "channel"),
    (r"scan_(in|out)\[\d+\]", "south", "channel"),
]

SPARE_ROLES = {
    "dff0":   "sg13g2_dfrbp_1",
    "dff1":   "sg13g2_dfrbp_1",
    "mux0":   "sg13g2_mux2_1",
    "mux1":   "sg13g2_mux2_1",
    "nand0":  "sg13g2_nand2_1",
    "nand1":  "sg13g2_nand2_1",
    "nor0":   "sg13g2_nor2_1",
    "nor1":   "sg13g2_nor2_1",
    "and0":   "sg13g2_and2_1",
    "or0":    "sg13g2_or2_1",
    "xor0":   "sg13g2_xor2_1",
    "inv0":   "sg13g2_inv_1",
    "inv1":   "sg13g2_inv_1",
    "buf0":   "sg13g2_buf_1",
    "buf1":   "sg13g2_buf_1",
    "delay0": "sg13g2_dlygate4sd3_1",
    "high0":  "sg13g2_tiehi",
    "tie0":   "sg13g2_tielo",
    "tie1":   "sg13g2_tielo",
    "tie2":   "sg13g2_tielo",
    "tie3":   "sg13g2_tielo",
}

SETTINGS = {
    "FLOORPLAN_UTILIZATION": lambda value: float(value) == 0.52,
    "FLOORPLAN_ASPECT": lambda value: float(value) == 1.5,
    "MACRO_HALO": lambda value: float(value) >= 20,
    "MIN_ROUTING_LAYER": lambda value: value == "Metal2",
    "MAX_ROUTING_LAYER": lambda value: value == "TopMetal1",
    "SCAN_CHAINS": lambda value: int(value) == 16,
    "SCAN_VBUS_CHAIN": lambda value: int(value) == 15,
}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL: " + message)


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    sizes, outputs, inputs, supplies = {}, defaultdict(set), defaultdict(set), defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                supplies[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    for macro, pins in supplies.items():
        outputs[macro] -= pins
        inputs[macro] -= pins
    return sizes, outputs, inputs


def def_sections(path):
    """Statements of each DEF section, split at ';'."""
    sections = defaultdict(list)
    header = []
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES"):
                section = words[0]
                continue
            header.append(words)
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if words[-1] == ";":
            sections[section].append(statement[:-1])
            statement = []
    return header, sections


def points(words):
    """Coordinates of the '( x y )' groups in a list of words; '*' repeats."""
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            x, y = words[index + 1], words[index + 2]
            last = found[-1] if found else (0, 0)
            found.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            index += 4
        else:
            index += 1
    return found


# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

def load(def_path, lef_paths):
    sizes, outputs, inputs = read_lef(lef_paths)
    header, sections = def_sections(def_path)
    design = {"dbu": 1000, "rows": [], "components": {}, "pins": {}, "special": [], "nets": {}}
    for words in header:
        if words[:2] == ["UNITS", "DISTANCE"]:
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            coordinates = points(words)
            design["die"] = (coordinates[0][0], coordinates[0][1], coordinates[1][0], coordinates[1][1])
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            count = int(words[7]) if words[6] == "BY" else int(words[7])
            step = int(words[11]) if "STEP" in words else 0
            count = int(words[words.index("DO") + 1])
            design["rows"].append((x, y, x + count * step, words[2]))
    dbu = design["dbu"]
    for words in sections["COMPONENTS"]:
        name, master = unescape(words[1]), words[2]
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        location = points(words)
        orient = words[words.index(status) + 5] if status != "UNPLACED" else "N"
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = location[0] if location else (0, 0)
        design["components"][name] = {
            "master": master, "status": status, "orient": orient,
            "box": (x, y, x + round(width * dbu), y + round(height * dbu)),
        }
    for words in sections["PINS"]:
        name = unescape(words[1])
        layers, shapes, placed = [], [], None
        index = 0
        while index < len(words):
            if words[index] == "LAYER":
                layers.append(words[index + 1])
                (x1, y1), (x2, y2) = points(words[index + 2:index + 10])[:2]
                shapes.append((x1, y1, x2, y2))
            if words[index] in ("PLACED", "FIXED", "FIRM", "COVER"):
                placed = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 1
        box = None
        if placed and shapes:
            x, y, orient = placed
            x1, y1, x2, y2 = shapes[0]
            if orient in ("E", "W", "FE", "FW"):
                x1, y1, x2, y2 = -y2, x1, -y1, x2
            box = (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        design["pins"][name] = {"layers": layers, "at": placed, "box": box, "use": use, "words": words}
    for words in sections["SPECIALNETS"]:
        net = unescape(words[1])
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words) \
                    and words[index + 2].lstrip("-").isdigit():
                layer, width = words[index + 1], int(words[index + 2])
                end = index + 3
                while end < len(words) and words[end] != "NEW" and \
                        not (words[end] == "+" and end + 1 < len(words) and words[end + 1] in ("ROUTED", "FIXED", "COVER", "USE")):
                    end += 1
                corners = points(words[index + 3:end])
                if width > 0 and len(corners) == 2:
                    half = width // 2
                    (x1, y1), (x2, y2) = corners
                    box = (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                           max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))
                    design["special"].append((net, layer, box))
                index = end
            elif words[index] == "RECT" and index + 10 <= len(words):
                (x1, y1), (x2, y2) = points(words[index + 2:index + 10])[:2]
                design["special"].append((net, words[index + 1], (x1, y1, x2, y2)))
                index += 10
            else:
                index += 1
    for words in sections["NETS"]:
        name = unescape(words[1])
        members, routed = [], []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                routed.append(words[position + 1])
        design["nets"][name] = {"members": members, "layers": routed}
    design["outputs"], design["inputs"] = outputs, inputs
    return design


def um(value, design):
    return value / design["dbu"]


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_settings(settings, fastroute):
    for key, accept in SETTINGS.items():
        if key not in settings:
            fail(f"setting {key} is missing from the flow configuration")
        elif not accept(settings[key]):
            fail(f"setting {key} = {settings[key]} is off target")
    text = open(fastroute).read()
    if not re.search(r"set_routing_layers\s+-signal\s+Metal2-TopMetal1\b", text):
        fail("global routing does not keep signals on Metal2 to TopMetal1")


def core_of(design):
    rows = design["rows"]
    height = min(abs(b[1] - a[1]) for a, b in zip(sorted(rows, key=lambda row: row[1]),
                                                      sorted(rows, key=lambda row: row[1])[1:]) if b[1] != a[1])
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)


def check_outline(design, settings):
    core = core_of(design)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    print(f"core {um(width, design):.2f} x {um(height, design):.2f} um, aspect {aspect:.3f}")
    target = float(settings.get("FLOORPLAN_ASPECT", 1.5))
    if abs(aspect - target) > ASPECT_TOLERANCE * target:
        fail(f"core aspect {aspect:.3f} is not {target}")
    area = 0
    for component in design["components"].values():
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        box = component["box"]
        area += (box[2] - box[0]) * (box[3] - box[1])
    utilization = area / (width * height)
    target = float(settings.get("FLOORPLAN_UTILIZATION", 0.52))
    print(f"utilization {100 * utilization:.1f}% (target {100 * target:.0f}%)")
    if not target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE:
        fail(f"utilization {100 * utilization:.1f}% is not near {100 * target:.0f}%")
    return core


def macro_of(design, wrapper):
    return design["components"].get(wrapper + ".u_macro") or design["components"].get(wrapper + "/u_macro")


def check_macros(design, settings, core):
    halo = round(float(settings.get("MACRO_HALO", 20)) * design["dbu"])
    macros = {}
    for row, orient, names in ROWS:
        for name in names:
            if name == "channel":
                continue
            macro = macro_of(design, name)
            if macro is None:
                fail(f"macro {name}/u_macro is missing")
                continue
            macros[name] = macro
            if macro["status"] != "FIXED":
                fail(f"macro {name} is {macro['status']}, not fixed")
            if macro["orient"] != orient:
                fail(f"macro {name} in row {row} has orientation {macro['orient']}, not {orient}")
            box = macro["box"]
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                fail(f"macro {name} lies outside the core")
    if len(macros) != 14:
        return None

    # rows north to south, macros west to east, channel between the groups
    west_edge, east_edge = core[0], core[2]
    for (row, orient, names), (lower, _, lower_names) in zip(ROWS, ROWS[1:]):
        if min(macros[name]["box"][1] for name in names if name != "channel") < \
           max(macros[name]["box"][3] for name in lower_names if name != "channel"):
            fail(f"row {row} is not above row {lower}")
    for row, orient, names in ROWS:
        placed = [name for name in names if name != "channel"]
        for west, east in zip(placed, placed[1:]):
            if macros[west]["box"][2] > macros[east]["box"][0]:
                fail(f"macro {west} is not west of {east} in row {row}")
        split = names.index("channel")
        west_edge = max(west_edge, max(macros[name]["box"][2] for name in names[:split]))
        east_edge = min(east_edge, min(macros[name]["box"][0] for name in names[split + 1:]))
    if east_edge - west_edge < 2 * halo:
        fail(f"no macro-free channel from north to south ({um(east_edge - west_edge, design):.1f} um)")
    print(f"channel {um(west_edge, design):.2f} to {um(east_edge, design):.2f} um")

    # halos: macro to macro and cell to macro
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = macros[first]["box"], macros[second]["box"]
            apart = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if apart < halo:
                fail(f"macros {first} and {second} are {um(apart, design):.2f} um apart")
    crowded = defaultdict(int)
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13") or component["status"] == "UNPLACED":
            continue
        cell = component["box"]
        for macro_name, macro in macros.items():
            box = macro["box"]
            if cell[0] < box[2] + halo and cell[2] > box[0] - halo and cell[1] < box[3] + halo and cell[3] > box[1] - halo:
                crowded[macro_name] += 1
    for macro_name, count in sorted(crowded.items()):
        fail(f"{count} cells lie within the halo of macro {macro_name}")

    band_a = (max(macros[name]["box"][3] for name in ROWS[1][2] if name != "channel"),
              min(macros[name]["box"][1] for name in ROWS[0][2] if name != "channel"))
    return {"channel": (west_edge, east_edge), "band A": band_a}


def check_pins(design, places):
    die = design["die"]
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            fail(f"pin {name} is not placed")
            continue
        for layer in pin["layers"]:
            if layer not in ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
                fail(f"pin {name} is on {layer}")
        box = pin["box"]
        x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        side = ("west" if box[0] <= die[0] else "east" if box[2] >= die[2] else
                "south" if box[1] <= die[1] else "north" if box[3] >= die[3] else None)
        if side is None:
            fail(f"pin {name} is not on the die edge")
            continue
        expected = next(((wanted, stretch) for pattern, wanted, stretch in PIN_SIDES
                         if re.fullmatch(pattern, name)), None)
        if expected is None:
            fail(f"pin {name} belongs to no interface")
            continue
        wanted, stretch = expected
        if side != wanted:
            fail(f"pin {name} is on the {side} edge, not the {wanted}")
            continue
        if places is None:
            continue
        low, high = places[stretch]
        along = x if side in ("north", "south") else y
        if not low <= along <= high:
            fail(f"pin {name} lies outside the {stretch} ({um(along, design):.2f} um)")


def check_layers(design):
    die = design["die"]
    depth = TAP_EDGE_DEPTH_UM * design["dbu"]
    for name, net in design["nets"].items():
        if "TopMetal2" in net["layers"]:
            fail(f"signal net {name} is routed on TopMetal2")
    bars = defaultdict(list)
    for net, layer, box in design["special"]:
        if layer != "TopMetal2":
            continue
        if net not in ("VDD", "VSS"):
            fail(f"net {net} uses TopMetal2")
        elif box[3] >= die[3] - depth:
            bars[(net, "north")].append(box)
        elif box[1] <= die[1] + depth:
            bars[(net, "south")].append(box)
        else:
            fail(f"{net} has TopMetal2 away from the north and south edges")
    for net in ("VDD", "VSS"):
        for edge in ("north", "south"):
            count = len(bars[(net, edge)])
            if count != 3:
                fail(f"{net} has {count} TopMetal2 taps on the {edge} edge, not 3")
        layers = design["pins"].get(net, {"layers": []})["layers"]
        if layers.count("TopMetal2") != 6 or len(layers) != 6:
            fail(f"supply pin {net} has {len(layers)} shapes, {layers.count('TopMetal2')} of them on TopMetal2, not 6 taps")
    spacing = TAP_SPACING_UM * design["dbu"]
    for edge in ("north", "south"):
        for power in bars[("VDD", edge)]:
            for ground in bars[("VSS", edge)]:
                overlap = min(power[2], ground[2]) - max(power[0], ground[0])
                gap = max(ground[1] - power[3], power[1] - ground[3])
                wide = max(power[3] - power[1], ground[3] - ground[1]) > spacing
                if overlap > 50 * design["dbu"] and wide and gap < spacing:
                    fail(f"VDD and VSS taps on the {edge} edge are {um(gap, design):.2f} um apart")


def clock_root(design, members_of, driver_of, net):
    seen = set()
    while net and net not in seen:
        seen.add(net)
        ports = [pin for inst, pin in members_of[net] if inst == "PIN"]
        if ports:
            return ports[0]
        driver = driver_of.get(net)
        if driver is None:
            return None
        master = design["components"][driver]["master"]
        inputs = design["inputs"][master]
        follow = "CLK" if "CLK" in inputs else "A" if "A" in inputs else None
        if follow is None:
            return None
        net = design["net_of"].get((driver, follow))
    return None


def connect(design):
    members_of = {name: net["members"] for name, net in design["nets"].items()}
    net_of, driver_of = {}, {}
    for name, members in members_of.items():
        for inst, pin in members:
            net_of[(inst, pin)] = name
            if inst != "PIN" and pin in design["outputs"].get(design["components"].get(inst, {}).get("master"), ()):
                driver_of[name] = inst
    design["net_of"] = net_of
    return members_of, driver_of


def check_scan(design, settings, members_of, driver_of):
    net_of = design["net_of"]
    flops = {name for name, component in design["components"].items() if component["master"].startswith("sg13g2_sdf")}
    chains = int(settings.get("SCAN_CHAINS", 16))
    bus_chain = int(settings.get("SCAN_VBUS_CHAIN", 15))
    stitched = set()
    def next_stops(net):
        """Scan inputs and scan outputs that a net reaches through buffers."""
        stops, nets = [], [net]
        while nets:
            current = nets.pop()
            for inst, pin in members_of.get(current, ()):
                if inst == "PIN" and pin.startswith("scan_out["):
                    stops.append((inst, pin))
                elif pin == "SCD" and inst in flops:
                    stops.append((inst, pin))
                elif inst != "PIN" and pin == "A" and re.match(r"sg13g2_buf_", design["components"][inst]["master"]):
                    nets.append(net_of.get((inst, "X")))
        return stops

    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while net is not None:
            stops = next_stops(net)
            if stops == [("PIN", f"scan_out[{chain}]")]:
                break
            if len(stops) != 1 or stops[0][0] == "PIN":
                net = None
                break
            members.append(stops[0][0])
            net = net_of.get((stops[0][0], "Q"))
        if net is None or not members:
            fail(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        stitched.update(members)
        roots = {clock_root(design, members_of, driver_of, net_of.get((inst, "CLK"))) for inst in members}
        wanted = "vbus_clk" if chain == bus_chain else "core_clk"
        if roots != {wanted}:
            fail(f"scan chain {chain} is clocked by {sorted(str(root) for root in roots)}, not only {wanted}")
        if re.search(r"(^|[./])meta(\[\d+\])?($|\$)", members[-1]):
            fail(f"scan chain {chain} ends on synchronizer stage {members[-1]}")
        print(f"scan chain {chain}: {len(members)} flip-flops on {'/'.join(sorted(str(root) for root in roots))}")
    missing = flops - stitched
    if missing:
        fail(f"{len(missing)} scan flip-flops are in no chain, such as {sorted(missing)[0]}")
    plain = [name for name, component in design["components"].items()
             if re.match(r"sg13g2_dfrbp", component["master"]) and not name.startswith("spare_")]
    if plain:
        fail(f"{len(plain)} flip-flops outside the spare groups are not scan flip-flops, such as {plain[0]}")


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

def fail_some(found, message):
    if found:
        fail(f"{len(found)} {message}, such as {found[0]}")


def check_spares(design, members_of, driver_of):
    groups = defaultdict(dict)
    for name, component in design["components"].items():
        found = re.fullmatch(r"(spare_\d+)_(\w+)", name)
        if found:
            groups[found.group(1)][found.group(2)] = (name, component)
    if not groups:
        fail("the layout holds no spare group")
        return
    cells = sum(len(group) for group in groups.values())
    area = sum((component["box"][2] - component["box"][0]) * (component["box"][3] - component["box"][1])
               for group in groups.values() for _, component in group.values())
    print(f"spare groups: {len(groups)}, cells {cells}, area {area / design['dbu'] ** 2:.0f} um2")

    # group contents and placement
    incomplete, masters, loose = [], [], []
    for group_name, group in sorted(groups.items()):
        if set(group) != set(SPARE_ROLES):
            missing = sorted(set(SPARE_ROLES) - set(group))
            extra = sorted(set(group) - set(SPARE_ROLES))
            incomplete.append(f"{group_name} ({' '.join(['-' + role for role in missing] + ['+' + role for role in extra])})")
        for role, (name, component) in sorted(group.items()):
            if role in SPARE_ROLES and component["master"] != SPARE_ROLES[role]:
                masters.append(f"{name} ({component['master']})")
            if component["status"] != "FIXED":
                loose.append(f"{name} ({component['status']})")
    fail_some(incomplete, "spare groups lack roles or hold others")
    fail_some(masters, "spare cells are of another master than their role's")
    fail_some(loose, "spare cells are not fixed")

    # tie nets, open outputs, clocks
    net_of = design["net_of"]
    untied, ties, driven, unclocked = [], [], [], []
    for group_name, group in sorted(groups.items()):
        for role, (name, component) in sorted(group.items()):
            master = component["master"]
            for pin in sorted(design["inputs"][master]):
                net = net_of.get((name, pin))
                if role.startswith("dff") and pin == "CLK":
                    if clock_root(design, members_of, driver_of, net) != "core_clk":
                        unclocked.append(f"{name} (on {net or 'no net'})")
                elif net is None or not re.fullmatch(rf"{group_name}_tie[0-3]_low", net):
                    untied.append(f"{name} {pin} on {net or 'no net'}")
            for pin in sorted(design["outputs"][master]):
                net = net_of.get((name, pin))
                if net is not None and not (re.fullmatch(r"tie[0-3]", role) and net == f"{name}_low"):
                    driven.append(f"{name} {pin} on {net}")
        for tie in ("tie0", "tie1", "tie2", "tie3"):
            net = f"{group_name}_{tie}_low"
            members = members_of.get(net)
            if members is None:
                ties.append(f"{net} (missing)")
                continue
            loads = [(inst, pin) for inst, pin in members if (inst, pin) != (f"{group_name}_{tie}", "L_LO")]
            foreign = [inst for inst, _ in loads if not inst.startswith(group_name + "_")]
            if len(loads) == len(members):
                ties.append(f"{net} (not driven by {group_name}_{tie})")
            elif len(loads) > SPARE_TIE_LOADS:
                ties.append(f"{net} ({len(loads)} loads)")
            elif foreign:
                ties.append(f"{net} (load {foreign[0]})")
    fail_some(untied, "spare inputs are not on their group's tie nets")
    fail_some(ties, f"spare tie nets are not driven by their own tie cell to at most {SPARE_TIE_LOADS} loads of the group")
    fail_some(driven, "spare outputs are connected")
    fail_some(unclocked, "spare flip-flops are not clocked from core_clk")
    check_spare_reach(design, groups)


def check_spare_reach(design, groups):
    """Every logic cell within SPARE_REACH_UM, Manhattan, of each cell of some whole group."""
    def centre(box):
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    # A group's farthest cell in Manhattan distance follows from the extremes
    # of x + y and x - y over its cell centres.
    spans = []
    for group_name, group in sorted(groups.items()):
        if set(group) != set(SPARE_ROLES):
            continue
        centres = [centre(component["box"]) for _, component in group.values()]
        sums = [x + y for x, y in centres]
        differences = [x - y for x, y in centres]
        spans.append((group_name, min(sums), max(sums), min(differences), max(differences)))

    def distance(x, y, span):
        _, sum_low, sum_high, difference_low, difference_high = span
        return max(sum_high - (x + y), (x + y) - sum_low, difference_high - (x - y), (x - y) - difference_low)

    logic, unplaced = [], []
    for name, component in design["components"].items():
        master = component["master"]
        if name.startswith("spare_") or master.startswith(("RM_IHPSG13", "sg13g2_fill", "sg13g2_decap")):
            continue
        if component["status"] == "UNPLACED":
            unplaced.append(name)
            continue
        logic.append((name, *centre(component["box"])))
    fail_some(unplaced, "logic cells are not placed, so their spare reach is unknown")
    if not spans or not logic:
        fail("no whole spare group or no logic cell to measure the spare reach on")
        return

    # Cells are kept in buckets, and each group scans only the buckets within
    # reach of its extent. A cell that no group reaches is then measured
    # against every group, for the figure.
    reach = SPARE_REACH_UM * design["dbu"]
    bucket = reach / 2
    buckets = defaultdict(list)
    for index, (_, x, y) in enumerate(logic):
        buckets[(int(x // bucket), int(y // bucket))].append(index)
    nearest = [None] * len(logic)
    for span in spans:
        _, sum_low, sum_high, difference_low, difference_high = span
        x_low, x_high = (sum_low + difference_low) / 2 - reach, (sum_high + difference_high) / 2 + reach
        y_low, y_high = (sum_low - difference_high) / 2 - reach, (sum_high - difference_low) / 2 + reach
        for column in range(int(x_low // bucket), int(x_high // bucket) + 1):
            for row in range(int(y_low // bucket), int(y_high // bucket) + 1):
                for index in buckets.get((column, row), ()):
                    _, x, y = logic[index]
                    apart = distance(x, y, span)
                    if apart <= reach and (nearest[index] is None or apart < nearest[index][0]):
                        nearest[index] = (apart, span[0])
    far = []
    for index, (name, x, y) in enumerate(logic):
        if nearest[index] is None:
            nearest[index] = min((distance(x, y, span), span[0]) for span in spans)
            far.append(index)
    worst = max(range(len(logic)), key=lambda index: nearest[index][0])
    apart, group_name = nearest[worst]
    print(f"spare reach: {len(logic)} logic cells, {len(spans)} whole groups, farthest {logic[worst][0]} "
          f"{um(apart, design):.1f} um from {group_name}")
    if far:
        fail(f"{len(far)} logic cells have no whole spare group within {SPARE_REACH_UM:.0f} um, "
             f"the farthest {logic[worst][0]} at {um(apart, design):.1f} um")


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF and the flow settings against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--fastroute", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    design = load(arguments.def_path, arguments.lef)

    check_settings(settings, arguments.fastroute)
    core = check_outline(design, settings)
    places = check_macros(design, settings, core)
    check_pins(design, places)
    check_layers(design)
    members_of, driver_of = connect(design)
    check_scan(design, settings, members_of, driver_of)
    check_spares(design, members_of, driver_of)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} problems")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
