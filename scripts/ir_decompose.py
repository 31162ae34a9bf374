#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_decompose.py  static drop of a sign-off run, split by grid part and load
# ----------------------------------------------------------------------------
"""Decompose the static drop that a sign-off run measured.

A study, not a check: it reads the drop analysis of one sign-off run (the
folder given by --run, with ir/NET.tcl, ir/NET.voltage.csv and
layout/final.odb), writes the resistive network of each supply net with
scripts/ir_network.tcl, adds one sink per instance at the node where the run
reports its voltage, drawing the run's power over the supply voltage, and
solves the network. It stops if its solution differs from the run's voltages
by more than --tolerance-mv at any instance.

For each probe node t (the worst instance, and the worst pin of every
delay-line slice) a second solve with a unit current drawn at t gives the
share of every resistor in the drop at t: by reciprocity the drop at t is the
sum over resistors of R * I * J, where I is the resistor's current under the
workload and J its current under the unit draw. The shares are summed by grid
part (feed region of the M7 straps, M7 run, M6, M5, vias by level, macro
pins, cell rails). The same unit solve gives the transfer resistance from t
to every sink, which splits the drop by load: delay-line slices, other
macros and standard cells.

With --layout DEF the network comes from another routed layout, for a grid
or floorplan study before that layout has a sign-off run of its own: each
instance of the run then draws its power at the nearest instance node of the
new layout, and each macro at its own node. Such a figure is a study and
says so; only the sign-off run judges a layout.

Usage: python3 scripts/ir_decompose.py --run build/signoff/NAME --out DIR [--layout DEF]
"""

import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys

import numpy as np
import scipy.sparse
import scipy.sparse.linalg
import scipy.spatial

NODE = re.compile(r'^(?:Node|ITermNode|BPinNode)_(M\d)_(-?\d+)_(-?\d+)$')


def fail(message):
    print(f'ir_decompose: {message}')
    sys.exit(1)


def tcl_list(text, name):
    """The quoted items of 'set ::so::NAME [list ...]' in a run's script."""
    match = re.search(r'^set ::so::' + name + r' \[list (.*)\]$', text, re.M)
    if not match:
        fail(f'no ::so::{name} in the run script')
    return re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))


def tcl_value(text, name):
    match = re.search(r'^set ::so::' + name + r' "([^"]*)"$', text, re.M)
    if not match:
        fail(f'no ::so::{name} in the run script')
    return match.group(1)


def read_network(path):
    names = {}
    first, second, ohms = [], [], []
    done = False
    with open(path) as spice:
        for line in spice:
            if line.startswith('R'):
                _, a, b, value = line.split()
                first.append(names.setdefault(a, len(names)))
                second.append(names.setdefault(b, len(names)))
                ohms.append(float(value[2:]))
            elif line.startswith('* Sinks'):
                done = True
                break
    if not done or not ohms:
        fail(f'{path} holds no complete resistor list')
    return names, np.array(first), np.array(second), np.array(ohms)


def node_xy(names):
    count = len(names)
    layer = np.zeros(count, dtype=np.int8)
    x = np.zeros(count)
    y = np.zeros(count)
    kind = np.zeros(count, dtype=np.int8)   # 0 grid, 1 instance, 2 pin
    for name, index in names.items():
        match = NODE.match(name)
        if not match:
            fail(f'node name {name} not understood')
        layer[index] = int(match.group(1)[1:])
        x[index] = int(match.group(2)) / 1000.0
        y[index] = int(match.group(3)) / 1000.0
        kind[index] = 1 if name.startswith('ITerm') else 2 if name.startswith('BPin') else 0
    return layer, x, y, kind


def classify(layer, x, y, first, second, ohms, macro_boxes, height, feed_depth):
    """Grid part of each resistor."""
    la, lb = layer[first], layer[second]
    xa, ya = x[first], y[first]
    parts = np.empty(len(ohms), dtype=object)
    same = la == lb
    low, high = np.minimum(la, lb), np.maximum(la, lb)
    in_macro = np.zeros(len(ohms), dtype=bool)
    for x1, y1, x2, y2 in macro_boxes:
        in_macro |= (xa >= x1) & (xa <= x2) & (ya >= y1) & (ya <= y2)
    near_edge = (np.minimum(y[first], y[second]) < feed_depth) | (np.maximum(y[first], y[second]) > height - feed_depth)
    for index in range(len(ohms)):
        a, b = la[index], lb[index]
        if ohms[index] <= 1.0e-3:
            parts[index] = 'ties'
        elif a == b:
            if a == 7:
                parts[index] = 'M7 feed region' if near_edge[index] else 'M7 run'
            elif a == 4 and in_macro[index]:
                parts[index] = 'macro pins M4'
            elif a in (1, 2):
                parts[index] = 'cell rails M1 M2'
            else:
                parts[index] = f'M{a}'
        else:
            cut = min(a, b)
            parts[index] = 'V1' if cut == 1 else 'V2 V3' if cut in (2, 3) else f'V{cut}'
    return parts


def macro_boxes_from_def(path):
    """Macro outlines from the layout's DEF: instance name, master, box."""
    sizes = {}
    lef_dirs = []
    boxes = []
    with open(path) as deffile:
        text = deffile.read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'-\s+(\S+)\s+(fake\w+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', components):
        boxes.append((match.group(1).replace('\\', ''), match.group(2),
                      int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)))
    return boxes


def macro_size(master):
    lef = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef', master + '.lef')
    with open(lef) as leffile:
        match = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', leffile.read())
    if not match:
        fail(f'no size in {lef}')
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--run', required=True, help='sign-off output folder with ir/ and layout/')
    parser.add_argument('--out', required=True, help='folder for the networks and the report')
    parser.add_argument('--net', action='append', help='VDD, VSS or both (default)')
    parser.add_argument('--feed-depth', type=float, default=6.0,
                        help='M7 within this many um of the north or south edge counts as the feed region')
    parser.add_argument('--band-top', type=float, default=45.0,
                        help='probe the worst instance above this height too, outside the stream band')
    parser.add_argument('--tolerance-mv', type=float, default=0.2)
    parser.add_argument('--layout', help='study this routed DEF with the run\'s powers')
    parser.add_argument('--scale', action='append', default=[], metavar='LAYER=FACTOR',
                        help='multiply the resistance of one metal (M5) or via level (V6); the result then no longer '
                             'matches the run, and the agreement check fails unless --layout makes it a study')
    parser.add_argument('--openroad', default='openroad')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))
    report = {'run': args.run, 'layout': args.layout or 'the run\'s own'}

    layout_def = args.layout or os.path.join(args.run, 'layout', 'final.def')
    lefs = ''
    if args.layout:
        export = open(os.path.join(args.run, 'layout', 'export.tcl')).read()
        lefs = ' '.join(tcl_list(export, 'lefs'))
    macros = macro_boxes_from_def(layout_def)
    if len(macros) != 24:
        fail(f'{len(macros)} macros in {layout_def}, 24 expected')
    boxes = []
    sizes = {}
    macro_names = [macro[0] for macro in macros]
    for name, master, mx, my, orient in macros:
        if master not in sizes:
            sizes[master] = macro_size(master)
        width, height = sizes[master]
        boxes.append((mx, my, mx + width, my + height))
    die = re.search(r'DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)', open(layout_def).read(200000))
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', open(layout_def).read(200000)).group(1))
    die_height = int(die.group(4)) / units

    for net in args.net or ['VDD', 'VSS']:
        script = open(os.path.join(args.run, 'ir', f'{net}.tcl')).read()
        volts = float(tcl_value(script, 'volts'))
        odb = tcl_value(script, 'odb')
        ohms = tcl_list(script, 'ohms')
        watts = tcl_list(script, 'watts')
        power = {watts[i].replace('\\', ''): float(watts[i + 1]) for i in range(0, len(watts), 2)}

        spice = os.path.join(args.out, f'{net}.sp')
        env = dict(os.environ, IR_ODB=odb, IR_NET=net, IR_OHMS=' '.join(ohms), IR_OUT=spice,
                   IR_DEF=os.path.abspath(args.layout) if args.layout else '', IR_LEFS=lefs)
        result = subprocess.run([args.openroad, '-no_init', '-no_splash', '-threads', '1', '-exit',
                                 os.path.join(here, 'ir_network.tcl')], env=env, capture_output=True, text=True)
        if f'ir_network: {net} written' not in result.stdout:
            fail(f'network of {net} not written:\n{result.stdout[-2000:]}{result.stderr[-2000:]}')

        names, first, second, ohm = read_network(spice)
        layer, x, y, kind = node_xy(names)
        count = len(names)
        for item in args.scale:
            level, factor = item.split('=')
            number = int(level[1:])
            if level[0] == 'M':
                chosen = (layer[first] == number) & (layer[second] == number)
            else:
                chosen = (np.minimum(layer[first], layer[second]) == number) & (layer[first] != layer[second])
            ohm = np.where(chosen & (ohm > 1.0e-3), ohm * float(factor), ohm)

        # Sinks at the node where the run reports each instance
        sink = np.zeros(count)
        inst_node = {}
        inst_volt = {}
        rows = []
        with open(os.path.join(args.run, 'ir', f'{net}.voltage.csv')) as vfile:
            for row in csv.DictReader(vfile):
                rows.append((row['Instance'].replace('\\', ''), row['Layer'], float(row['X location']),
                             float(row['Y location']), float(row['Voltage'])))
        if not args.layout:
            for inst, lay, vx, vy, volt in rows:
                key = f"ITermNode_{lay}_{round(vx * 1000)}_{round(vy * 1000)}"
                if key not in names:
                    fail(f'{inst}: node {key} not in the network')
                inst_node[inst] = names[key]
                inst_volt[inst] = volt
        else:
            # Macros at their own node: the instance node tied to M4 inside the new outline
            star = {}
            ties = np.concatenate([first[(kind[first] == 1) & (layer[second] == 4)],
                                   second[(kind[second] == 1) & (layer[first] == 4)]])
            for a in np.unique(ties):
                for number, (x1, y1, x2, y2) in enumerate(boxes):
                    if x1 <= x[a] <= x2 and y1 <= y[a] <= y2:
                        star[macro_names[number]] = a
            if len(star) != len(macro_names):
                fail(f'{len(star)} of {len(macro_names)} macro nodes found in {layout_def}')
            cells = np.where(kind == 1)[0]
            tree = scipy.spatial.cKDTree(np.column_stack([x[cells], y[cells]]))
            for inst, lay, vx, vy, volt in rows:
                if inst in star:
                    inst_node[inst] = star[inst]
                else:
                    inst_node[inst] = cells[tree.query([vx, vy])[1]]
        missing = [name for name in power if name not in inst_node and power[name] > 0]
        if missing:
            fail(f'{len(missing)} powered instances have no voltage row, e.g. {missing[:3]}')
        for inst, node in inst_node.items():
            sink[node] += power.get(inst, 0.0) / volts

        # Conductance matrix; pins held at the rail, every other node solved
        conductance = 1.0 / ohm
        matrix = scipy.sparse.coo_matrix(
            (np.concatenate([conductance, conductance, -conductance, -conductance]),
             (np.concatenate([first, second, first, second]), np.concatenate([first, second, second, first]))),
            shape=(count, count)).tocsc()
        free = np.where(kind != 2)[0]
        if len(free) == count:
            fail(f'{net} has no pin nodes')
        reduced = matrix[free][:, free].tocsc()
        factor = scipy.sparse.linalg.splu(reduced)
        drop = np.zeros(count)
        drop[free] = factor.solve(sink[free])     # drop below VDD, or rise above VSS

        # Agreement with the run's voltages
        worst_error = 0.0
        for inst, node in (inst_node.items() if not args.layout else []):
            run_drop = volts - inst_volt[inst] if net != 'VSS' else inst_volt[inst]
            worst_error = max(worst_error, abs(run_drop - drop[node]))
        if worst_error * 1000.0 > args.tolerance_mv:
            fail(f'{net}: solution differs from the run by {worst_error * 1000:.3f} mV')

        current = (drop[second] - drop[first]) * conductance   # from first to second, in the drop's sense
        parts = classify(layer, x, y, first, second, ohm, boxes, die_height, args.feed_depth)

        probes = {}
        worst_inst = max(inst_node, key=lambda name: drop[inst_node[name]])
        probes['worst: ' + worst_inst] = inst_node[worst_inst]
        upper = [name for name in inst_node if y[inst_node[name]] > args.band_top]
        if upper:
            worst_upper = max(upper, key=lambda name: drop[inst_node[name]])
            probes['worst above the stream band: ' + worst_upper] = inst_node[worst_upper]
        for name, master, mx, my, orient in macros:
            if master == 'fakeregfile_32x46':
                slice_no = re.search(r'g_dl\W*(\d+)', name).group(1)
                probes[f'DL{slice_no}'] = inst_node[name]

        inst_class = {}
        for name in inst_node:
            if re.search(r'g_dl\W*\d+\W.*u_macro$', name):
                inst_class[name] = 'delay-line slices'
            elif any(name == macro[0] for macro in macros):
                inst_class[name] = 'other macros'
            else:
                inst_class[name] = 'standard cells'

        net_report = {'check_error_mv': worst_error * 1000.0, 'worst_mv': drop.max() * 1000.0,
                      'worst_at': [x[drop.argmax()], y[drop.argmax()], int(layer[drop.argmax()])],
                      'current_ma': sink.sum() * 1000.0, 'probes': {}}
        for label, node in probes.items():
            unit = np.zeros(count)
            unit[node] = 1.0
            response = np.zeros(count)
            response[free] = factor.solve(unit[free])
            unit_current = (response[second] - response[first]) * conductance
            share = ohm * current * unit_current
            by_part = collections.defaultdict(float)
            for part, value in zip(parts, share):
                by_part[part] += value
            by_load = collections.defaultdict(float)
            for inst, inode in inst_node.items():
                by_load[inst_class[inst]] += power.get(inst, 0.0) / volts * response[inode]
            # Vias on the main path: resistors with the largest share
            top = np.argsort(-share)[:12]
            main = [{'part': parts[i], 'from': [int(layer[first[i]]), round(x[first[i]], 3), round(y[first[i]], 3)],
                     'to': [int(layer[second[i]]), round(x[second[i]], 3), round(y[second[i]], 3)],
                     'ohms': float(ohm[i]), 'ma': float(current[i] * 1000.0), 'mv': float(share[i] * 1000.0)}
                    for i in top]
            net_report['probes'][label] = {
                'drop_mv': drop[node] * 1000.0, 'at': [x[node], y[node]],
                'sum_of_parts_mv': sum(by_part.values()) * 1000.0,
                'by_part_mv': {k: v * 1000.0 for k, v in sorted(by_part.items(), key=lambda kv: -kv[1])},
                'by_load_mv': {k: v * 1000.0 for k, v in sorted(by_load.items(), key=lambda kv: -kv[1])},
                'largest_resistors': main}

        # Vertical current across lines of the die, by layer
        crossings = {}
        for line in (die_height * 0.1, die_height * 0.25, die_height * 0.5, die_height * 0.75, die_height * 0.9):
            cross = ((y[first] - line) * (y[second] - line) < 0) & (layer[first] == layer[second])
            per_layer = collections.defaultdict(float)
            for index in np.where(cross)[0]:
                direction = 1.0 if y[second[index]] > y[first[index]] else -1.0
                per_layer[f'M{layer[first[index]]}'] += abs(current[index])
            crossings[f'{line:.1f}'] = {k: v * 1000.0 for k, v in sorted(per_layer.items())}
        net_report['vertical_ma_across_y'] = crossings

        # Feed: current per pin, both edges
        pins = np.where(kind == 2)[0]
        pin_current = np.zeros(count)
        np.add.at(pin_current, first, current)
        np.add.at(pin_current, second, -current)
        south = sorted(((x[p], -pin_current[p] * 1000.0) for p in pins if y[p] < die_height / 2))
        north = sorted(((x[p], -pin_current[p] * 1000.0) for p in pins if y[p] > die_height / 2))
        net_report['pin_ma'] = {'south': [[round(a, 2), round(b, 3)] for a, b in south],
                                'north': [[round(a, 2), round(b, 3)] for a, b in north]}

        # Drop map: worst drop in 6 um x 6 um tiles
        tiles = collections.defaultdict(float)
        for node in np.where(kind == 1)[0]:
            key = (int(x[node] // 6), int(y[node] // 6))
            tiles[key] = max(tiles[key], drop[node])
        with open(os.path.join(args.out, f'{net}.map.csv'), 'w') as mapfile:
            mapfile.write('x_um,y_um,drop_mv\n')
            for (tx, ty), value in sorted(tiles.items()):
                mapfile.write(f'{tx * 6 + 3},{ty * 6 + 3},{value * 1000.0:.3f}\n')
        report[net] = net_report
        if args.layout:
            print(f'ir_decompose: {net} worst {drop.max() * 1000:.2f} mV (study of {args.layout} with the powers of {args.run})')
        else:
            print(f'ir_decompose: {net} worst {drop.max() * 1000:.2f} mV, agrees with the run within {worst_error * 1000:.4f} mV')
        for label, probe in net_report['probes'].items():
            print(f'  {label}: {probe["drop_mv"]:.2f} mV (parts sum {probe["sum_of_parts_mv"]:.2f})')
            print('    parts: ' + ', '.join(f'{k} {v:.2f}' for k, v in probe['by_part_mv'].items() if abs(v) >= 0.05))
            print('    loads: ' + ', '.join(f'{k} {v:.2f}' for k, v in probe['by_load_mv'].items()))

    with open(os.path.join(args.out, 'decomposition.json'), 'w') as out:
        json.dump(report, out, indent=1)


if __name__ == '__main__':
    main()
