#!/usr/bin/env python3
# ==============================================================================
# pin_table.py : signal pin table of the integration notes
# ==============================================================================

import argparse
import re
from collections import Counter

PLACE_PIN = re.compile(r'^place_pin -pin_name \{([^}]+)\} -layer (\S+) -location \{([\d.]+) ([\d.]+)\}')

GROUPS = [
    ('ts_data, ts_valid, ts_start, ts_error', lambda name: name.startswith('ts_')),
    ('axi_* (AXI4 write master)', lambda name: name.startswith('axi_') and name != 'axi_rst_n'),
    ('axi_rst_n', lambda name: name == 'axi_rst_n'),
    ('vbus_in', lambda name: name.startswith('vbus_in')),
    ('vbus_out', lambda name: name.startswith('vbus_out')),
    ('core_clk, core_rst_n', lambda name: name in ('core_clk', 'core_rst_n')),
    ('vbus_clk, vbus_rst_n', lambda name: name in ('vbus_clk', 'vbus_rst_n')),
    ('bist_start, bist_done, bist_fail', lambda name: name.startswith('bist_')),
    ('scan_en, test_mode', lambda name: name in ('scan_en', 'test_mode')),
    ('scan_in', lambda name: name.startswith('scan_in')),
    ('scan_out', lambda name: name.startswith('scan_out')),
]


def read_pins(path):
    pins = {}
    for line in open(path):
        match = PLACE_PIN.match(line)
        if match:
            name, layer, x, y = match.groups()
            pins[name] = (layer, float(x), float(y))
    return pins


def edge_of(x, y, width, height):
    distances = {'west': x, 'east': width - x, 'south': y, 'north': height - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('positions')
    args = parser.parse_args()

    pins = read_pins(args.positions)
    width = max(x for _, x, _ in pins.values()) + 0.36
    height = max(y for _, _, y in pins.values()) + 0.36
    placed = set()

    rows = []
    notes = []
    for label, belongs in GROUPS:
        names = sorted(name for name in pins if belongs(name))
        if not names:
            raise SystemExit(f'FAIL: no pin in group {label}')
        placed.update(names)
        edges = {edge_of(pins[n][1], pins[n][2], width, height) for n in names}
        if len(edges) != 1:
            raise SystemExit(f'FAIL: group {label} on edges {sorted(edges)}')
        edge = edges.pop()
        axis = 1 if edge in ('north', 'south') else 2
        layers = Counter(pins[n][0] for n in names)
        positions = sorted(pins[n][axis] for n in names)
        coordinate = 'x' if axis == 1 else 'y'
        if len(positions) == 1 or positions[0] == positions[-1]:
            span = f'{coordinate} {positions[0]:.2f}'
        elif len(positions) == 2:
            span = f'{coordinate} {positions[0]:.2f} and {positions[1]:.2f}'
        else:
            span = f'{coordinate} {positions[0]:.2f} to {positions[-1]:.2f}'
        rows.append((label, len(names), edge, ', '.join(sorted(layers)), span))
        if len(layers) > 1:
            notes.append((label, {layer: sorted(n for n in names if pins[n][0] == layer) for layer in layers}))

    missing = sorted(set(pins) - placed)
    if missing:
        raise SystemExit(f'FAIL: pins in no group: {missing}')

    widths = (38, 5, 6, 16, 36)
    rule = ' '.join('=' * w for w in widths)
    print(rule)
    print(' '.join(h.ljust(w) for h, w in zip(('Group', 'Pins', 'Edge', 'Layer', 'Range (um)'), widths)).rstrip())
    print(rule)
    for row in rows:
        print(' '.join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    print(rule)
    print()
    for label, by_layer in notes:
        counts = ', '.join(f'{len(names)} on {layer}' for layer, names in sorted(by_layer.items()))
        print(f'{label}: {counts}')
        for layer, names in sorted(by_layer.items()):
            if len(names) <= 3:
                print(f'  {layer}: ' + ', '.join(f'{n} ({"x" if pins[n][1] > 1 else "y"} {pins[n][1]:.2f})' for n in names))
    print(f'{len(pins)} pins, die {width:.2f} x {height:.2f} um')


if __name__ == '__main__':
    main()
