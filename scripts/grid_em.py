#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

import numpy as np

ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')
BUCKET = 20000


class Failure(Exception):
    pass


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f'{path}: {error}')
    text = re.sub(r'#[^\n]*', '', text)
    return text


def read_tech_lef(path):
    text = read_lef(path)
    units = re.search(r'DATABASE\s+MICRONS\s+(\d+)', text)
    if not units:
        raise Failure(f'{path}: no DATABASE MICRONS')
    layers, order = {}, []
    for match in re.finditer(r'^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b', text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        kind = re.search(r'\bTYPE\s+(\w+)', body)
        if not kind or kind.group(1) not in ('ROUTING', 'CUT'):
            continue
        density = re.search(r'DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;', body)
        if re.search(r'DCCURRENTDENSITY\s+AVERAGE\s*\n?\s*(WIDTH|CUTAREA)', body):
            raise Failure(f'{path}: {name} has a DCCURRENTDENSITY table, which is not read')
        width = re.search(r'^\s*WIDTH\s+([\d.]+)\s*;', body, re.M)
        layers[name] = {
            'kind': kind.group(1),
            'limit': float(density.group(1)) if density else None,
            'width': float(width.group(1)) if width else None,
        }
        order.append(name)
    vias = {}
    for match in re.finditer(r'^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END\s+\1\b', text, re.S | re.M):
        vias[match.group(1)] = lef_rects(match.group(2), int(units.group(1)))
    return int(units.group(1)), layers, order, vias


def lef_rects(body, scale):
    shapes, layer = [], None
    for statement in body.split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            numbers = [w for w in words[1:] if w != 'MASK']
            box = [round(float(v) * scale) for v in numbers[-4:]]
            shapes.append((layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])))
        elif words[0] == 'POLYGON':
            raise Failure(f'polygon on {layer} is not read')
    return shapes


def read_cell_lefs(paths, scale, supply_pins):
    masters = {}
    for path in paths:
        text = read_lef(path)
        for match in re.finditer(r'^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)', text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            if not size:
                raise Failure(f'{path}: {name} has no SIZE')
            origin = re.search(r'ORIGIN\s+([\d.-]+)\s+([\d.-]+)', body)
            if origin and (float(origin.group(1)) or float(origin.group(2))):
                raise Failure(f'{path}: {name} has an ORIGIN off zero, which is not read')
            pins = {}
            for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)', body, re.S | re.M):
                if pin.group(1) not in supply_pins:
                    continue
                ports = re.findall(r'PORT\b(.*?)\bEND\b', pin.group(2), re.S)
                try:
                    pins[pin.group(1)] = [shape for port in ports for shape in lef_rects(port, scale)]
                except Failure as error:
                    raise Failure(f'{path}: {name} {pin.group(1)}: {error}')
            masters[name] = {
                'size': (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)),
                'pins': pins,
            }
    return masters


def def_sections(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f'{path}: {error}')
    sections, name, lines, head = {}, None, [], []
    with handle:
        for line in handle:
            if name is None:
                match = re.match(r'(VIAS|COMPONENTS|SPECIALNETS)\s+\d+\s*;', line)
                if match:
                    name, lines = match.group(1), []
                else:
                    head.append(line)
                continue
            if re.match(rf'END\s+{name}\b', line):
                sections[name] = ''.join(lines)
                name = None
                if len(sections) == 3:
                    break
                continue
            lines.append(line)
    for wanted in ('VIAS', 'COMPONENTS', 'SPECIALNETS'):
        if wanted not in sections:
            raise Failure(f'{path}: no {wanted} section')
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', ''.join(head))
    if not units:
        raise Failure(f'{path}: no UNITS DISTANCE MICRONS')
    return int(units.group(1)), sections


def read_def_vias(text, lef_vias):
    vias = dict(lef_vias)
    for statement in text.split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] != '-':
            raise Failure(f'via definition not read: {statement.strip()[:80]}')
        name, fields = words[1], ' '.join(words[2:])
        if '+ PATTERN' in fields:
            raise Failure(f'via {name} has a cut pattern, which is not read')
        if '+ VIARULE' in fields:
            get = lambda key, count: [int(v) for v in re.search(rf'\+ {key}((?:\s+-?\d+){{{count}}})', fields).group(1).split()]
            try:
                cut_w, cut_h = get('CUTSIZE', 2)
                space_x, space_y = get('CUTSPACING', 2)
                bottom_x, bottom_y, top_x, top_y = get('ENCLOSURE', 4)
                rows, columns = get('ROWCOL', 2) if '+ ROWCOL' in fields else (1, 1)
            except AttributeError:
                raise Failure(f'via {name}: parameters not read')
            origin = get('ORIGIN', 2) if '+ ORIGIN' in fields else (0, 0)
            bottom, cut, top = re.search(r'\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', fields).groups()
            array_w = columns * cut_w + (columns - 1) * space_x
            array_h = rows * cut_h + (rows - 1) * space_y
            left, low = origin[0] - array_w // 2, origin[1] - array_h // 2
            shapes = []
            for row in range(rows):
                for column in range(columns):
                    x = left + column * (cut_w + space_x)
                    y = low + row * (cut_h + space_y)
                    shapes.append((cut, x, y, x + cut_w, y + cut_h))
            shapes.append((bottom, left - bottom_x, low - bottom_y, left + array_w + bottom_x, low + array_h + bottom_y))
            shapes.append((top, left - top_x, low - top_y, left + array_w + top_x, low + array_h + top_y))
            vias[name] = shapes
        else:
            shapes = []
            for layer, *box in re.findall(r'\+ RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', fields):
                x0, y0, x1, y1 = map(int, box)
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            if not shapes or '+ POLYGON' in fields:
                raise Failure(f'via {name}: shapes not read')
            vias[name] = shapes
    return vias


def read_components(text):
    components = []
    for statement in text.split(';'):
        words = statement.split()
        if not words:
            continue
        match = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', statement)
        if words[0] != '-' or len(words) < 3:
            raise Failure(f'component not read: {statement.strip()[:80]}')
        if not match:
            if '+ UNPLACED' in statement:
                raise Failure(f'component {words[1]} is not placed')
            raise Failure(f'component {words[1]}: placement not read')
        if match.group(4) not in ORIENTS:
            raise Failure(f'component {words[1]}: orientation {match.group(4)}')
        components.append((words[1], words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
    return components


def read_special_nets(text, vias, nets):
    wires = {net: [] for net in nets}
    placed = {net: [] for net in nets}
    pins = {net: set() for net in nets}
    for statement in text.split(';'):
        if not statement.strip():
            continue
        header = re.match(r'\s*-\s+(\S+)', statement)
        if not header:
            raise Failure(f'special net not read: {statement.strip()[:80]}')
        net = header.group(1)
        if net not in wires:
            continue
        for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', statement[:statement.find('+')]):
            if instance == 'PIN':
                continue
            if instance != '*':
                raise Failure(f'{net}: explicit pin ({instance} {pin}) is not read')
            pins[net].add(pin)
        if re.search(r'\+\s+POLYGON', statement):
            raise Failure(f'{net}: polygons are not read')
        for layer, *box in re.findall(r'\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement):
            x0, y0, x1, y1 = map(int, box)
            wires[net].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        body = re.sub(r'\+\s+RECT\s+\S+\s+\([^)]*\)\s+\([^)]*\)', ' ', statement)
        for route in re.split(r'\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b', body)[1:]:
            route = re.sub(r'\+\s+(SHAPE|MASK|STYLE)\s+\S+', ' ', route)
            match = re.match(r'\s*(\S+)\s+(\d+)\s+(.*)', route, re.S)
            if not match:
                raise Failure(f'{net}: route not read: {route.strip()[:80]}')
            layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
            last = None
            for point, via in re.findall(r'\(([^)]*)\)|(\S+)', rest):
                if via:
                    if via.startswith('+') or via in ('USE', 'POWER', 'GROUND', 'SIGNAL', 'CLOCK'):
                        break
                    if via not in vias:
                        raise Failure(f'{net}: via {via} is not defined')
                    if last is None:
                        raise Failure(f'{net}: via {via} without a point')
                    placed[net].append((via, last[0], last[1]))
                    continue
                values = point.split()
                if len(values) not in (2, 3):
                    raise Failure(f'{net}: point ({point}) not read')
                x = last[0] if values[0] == '*' else int(values[0])
                y = last[1] if values[1] == '*' else int(values[1])
                if len(values) == 3:
                    raise Failure(f'{net}: point extension ({point}) is not read')
                if last is not None and width:
                    half = width // 2
                    if x == last[0]:
                        wires[net].append((layer, x - half, min(y, last[1]), x + half, max(y, last[1])))
                    elif y == last[1]:
                        wires[net].append((layer, min(x, last[0]), y - half, max(x, last[0]), y + half))
                    else:
                        raise Failure(f'{net}: diagonal wire on {layer}')
                last = (x, y)
    return wires, placed, pins


def transform(box, x, y, orient, size):
    width, height = size
    x0, y0, x1, y1 = box
    if orient == 'N':
        return x + x0, y + y0, x + x1, y + y1
    if orient == 'S':
        return x + width - x1, y + height - y1, x + width - x0, y + height - y0
    if orient == 'FN':
        return x + width - x1, y + y0, x + width - x0, y + y1
    if orient == 'FS':
        return x + x0, y + height - y1, x + x1, y + height - y0
    if orient == 'W':
        return x + height - y1, y + x0, x + height - y0, y + x1
    if orient == 'E':
        return x + y0, y + width - x1, x + y1, y + width - x0
    if orient == 'FW':
        return x + y0, y + x0, x + y1, y + x1
    return x + height - y1, y + width - x1, x + height - y0, y + width - x0


def read_currents(path, dbu):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f'{path}: {error}')
    rows = []
    with handle:
        header = handle.readline().strip()
        if not header.startswith('Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer'):
            raise Failure(f'{path}: header not recognised')
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(',')
            try:
                if len(fields) != 7:
                    raise ValueError
                rows.append((fields[0], round(float(fields[1]) * dbu), round(float(fields[2]) * dbu),
                             fields[3], round(float(fields[4]) * dbu), round(float(fields[5]) * dbu), float(fields[6])))
            except ValueError:
                raise Failure(f'{path}:{number}: line not read')
    if not rows:
        raise Failure(f'{path}: no segments')
    return rows


def bucket_index(rects):
    index = defaultdict(list)
    for number, (x0, y0, x1, y1) in enumerate(rects):
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                index[bx, by].append(number)
    return {key: np.array(value) for key, value in index.items()}


def point_widths(index, rects, points, across):
    # the widest shape holding each point, measured across the flow, or 0 where none holds it
    widths = np.zeros(len(points), dtype=np.int64)
    keys = (points[:, 0] // BUCKET) * 1000003 + points[:, 1] // BUCKET
    order = np.argsort(keys, kind='stable')
    bounds = np.flatnonzero(np.diff(keys[order])) + 1
    for group in np.split(order, bounds):
        key = (int(points[group[0], 0] // BUCKET), int(points[group[0], 1] // BUCKET))
        if key not in index:
            continue
        candidates = rects[index[key]]
        p = points[group]
        inside = ((p[:, 0:1] >= candidates[:, 0]) & (p[:, 0:1] <= candidates[:, 2])
                  & (p[:, 1:2] >= candidates[:, 1]) & (p[:, 1:2] <= candidates[:, 3]))
        widths[group] = np.where(inside, across(candidates, group), 0).max(axis=1)
    return widths


def wire_widths(rects, segments, samples=9):
    rects = np.array(rects, dtype=np.int64).reshape(-1, 4)
    points = np.array(segments, dtype=np.int64).reshape(-1, 4)
    if not len(rects) or not len(points):
        return np.zeros(len(points), dtype=np.int64)
    index = bucket_index(rects)
    along_x = np.abs(points[:, 2] - points[:, 0]) > np.abs(points[:, 3] - points[:, 1])

    # both ends in one shape: the width across the flow, as the solver takes it
    def across(candidates, group):
        return np.where(along_x[group][:, None], candidates[:, 3] - candidates[:, 1], candidates[:, 2] - candidates[:, 0])

    widths = np.zeros(len(points), dtype=np.int64)
    keys = (points[:, 0] // BUCKET) * 1000003 + points[:, 1] // BUCKET
    order = np.argsort(keys, kind='stable')
    bounds = np.flatnonzero(np.diff(keys[order])) + 1
    for group in np.split(order, bounds):
        key = (int(points[group[0], 0] // BUCKET), int(points[group[0], 1] // BUCKET))
        if key not in index:
            continue
        c = rects[index[key]]
        p = points[group]
        inside = ((p[:, 0:1] >= c[:, 0]) & (p[:, 0:1] <= c[:, 2]) & (p[:, 1:2] >= c[:, 1]) & (p[:, 1:2] <= c[:, 3])
                  & (p[:, 2:3] >= c[:, 0]) & (p[:, 2:3] <= c[:, 2]) & (p[:, 3:4] >= c[:, 1]) & (p[:, 3:4] <= c[:, 3]))
        widths[group] = np.where(inside, across(c, group), 0).max(axis=1)

    # ends in different shapes of one merged polygon: the narrowest side of the shapes along the way
    rest = np.flatnonzero(widths == 0)
    if len(rest):
        narrow = np.full(len(rest), np.iinfo(np.int64).max)
        for step in range(samples):
            t = step / (samples - 1)
            sample = np.rint(points[rest, 0:2] * (1 - t) + points[rest, 2:4] * t).astype(np.int64)
            width = point_widths(index, rects, sample,
                                 lambda c, g: np.minimum(c[:, 2] - c[:, 0], c[:, 3] - c[:, 1])[None, :].repeat(len(g), 0))
            narrow = np.minimum(narrow, width)
        widths[rest] = narrow
    return widths


def distance_to(boxes, x, y):
    dx = np.maximum(np.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0)
    dy = np.maximum(np.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0)
    return np.maximum(dx, dy)


def via_groups(rows, boxes, reach):
    # the solver merges the nodes of nearby cuts, so one array can come out as several vias and two arrays as one.
    # every solver via goes to the nearest DEF via, and each group of DEF vias is checked by its summed current over its cuts
    parent = list(range(len(boxes)))

    def root(number):
        while parent[number] != number:
            parent[number] = parent[parent[number]]
            number = parent[number]
        return number

    index = defaultdict(list)
    for number, box in enumerate(boxes):
        for bx in range((box[0] - reach) // BUCKET, (box[2] + reach) // BUCKET + 1):
            for by in range((box[1] - reach) // BUCKET, (box[3] + reach) // BUCKET + 1):
                index[bx, by].append(number)
    index = {key: np.array(value) for key, value in index.items()}
    owner = np.full(len(rows), -1)
    for number, (x0, y0, x1, y1, _) in enumerate(rows):
        near = index.get((x0 // BUCKET, y0 // BUCKET))
        if near is None:
            continue
        distance = np.maximum(distance_to(boxes[near], x0, y0), distance_to(boxes[near], x1, y1))
        best = int(np.argmin(distance))
        if distance[best] <= reach:
            owner[number] = near[best]

    # a DEF via whose nodes all went to a neighbour joins that neighbour's group
    used = np.zeros(len(boxes), dtype=bool)
    used[owner[owner >= 0]] = True
    row_index = defaultdict(list)
    for number, row in enumerate(rows):
        if owner[number] >= 0:
            row_index[row[0] // BUCKET, row[1] // BUCKET].append(number)
    orphans = []
    for number in np.flatnonzero(~used):
        box = boxes[number]
        near = [k for bx in range((box[0] - reach) // BUCKET, (box[2] + reach) // BUCKET + 1)
                for by in range((box[1] - reach) // BUCKET, (box[3] + reach) // BUCKET + 1) for k in row_index.get((bx, by), [])]
        if not near:
            orphans.append(number)
            continue
        points = np.array([rows[k][:2] for k in near], dtype=np.int64)
        distance = distance_to(boxes[number:number + 1].repeat(len(near), 0), points[:, 0], points[:, 1])
        best = int(np.argmin(distance))
        if distance[best] > reach:
            orphans.append(number)
            continue
        parent[root(int(number))] = root(int(owner[near[best]]))

    groups = defaultdict(lambda: {'current': 0.0, 'cuts': 0, 'rows': 0, 'vias': 0})
    for number in range(len(boxes)):
        group = groups[root(number)]
        group['cuts'] += int(boxes[number, 4])
        group['vias'] += 1
    for number, row in enumerate(rows):
        if owner[number] >= 0:
            group = groups[root(int(owner[number]))]
            group['current'] += abs(row[4])
            group['rows'] += 1
    return groups, np.flatnonzero(owner < 0), orphans


def wire_result(layer_rows, widths, limit, dbu):
    current = np.abs(np.array([r[6] for r in layer_rows]))
    density = current / np.maximum(widths, 1) * dbu * 1e3
    worst = int(np.argmax(density))
    r = layer_rows[worst]
    return {
        'kind': 'wire', 'count': len(layer_rows), 'limit': limit, 'current_ma': current[worst] * 1e3,
        'width_um': widths[worst] / dbu, 'density': float(density[worst]), 'ratio': float(density[worst] / limit),
        'at': (r[1] / dbu, r[2] / dbu), 'narrowest_um': float(widths.min() / dbu),
    }


def analyse(net, rows, wires, placed, pin_shapes, vias, layers, order, dbu, reach):
    grid_shapes, cell_shapes = defaultdict(list), defaultdict(list)
    for layer, *box in wires:
        grid_shapes[layer].append(box)
    for layer, *box in pin_shapes:
        cell_shapes[layer].append(box)
    for via, x, y in placed:
        for layer, *box in vias[via]:
            if layers.get(layer, {}).get('kind') == 'ROUTING':
                grid_shapes[layer].append((box[0] + x, box[1] + y, box[2] + x, box[3] + y))

    position = {name: number for number, name in enumerate(order)}
    segments, via_rows, failures, results = defaultdict(list), defaultdict(list), [], {}
    for row in rows:
        first, second = row[0], row[3]
        if first not in position or second not in position:
            raise Failure(f'{net}: layer {first if first not in position else second} is not in the technology LEF')
        if first == second:
            segments[first].append(row)
            continue
        low, high = sorted((first, second), key=position.get)
        between = order[position[low] + 1:position[high]]
        if len(between) != 1 or layers[between[0]]['kind'] != 'CUT':
            raise Failure(f'{net}: via from {low} to {high} does not cross exactly one cut layer')
        if first != low:
            row = (row[3], row[4], row[5], row[0], row[1], row[2], row[6])
        via_rows[between[0]].append(row)

    # segments in the special wiring are the grid, the rest run in the cells' and macros' own pins
    for layer, layer_rows in sorted(segments.items(), key=lambda item: position[item[0]]):
        limit = layers[layer]['limit']
        if limit is None:
            raise Failure(f'{layer} has no DCCURRENTDENSITY in the technology LEF')
        ends = [(r[1], r[2], r[4], r[5]) for r in layer_rows]
        widths = wire_widths(grid_shapes[layer], ends, samples=2)
        in_grid = widths > 0
        rest = np.flatnonzero(~in_grid)
        pin_widths = wire_widths(cell_shapes[layer] + grid_shapes[layer], [ends[k] for k in rest])
        lost = rest[pin_widths == 0]
        for number in lost[:5]:
            r = layer_rows[number]
            failures.append(f'{net} {layer}: segment ({r[1] / dbu:.4f}, {r[2] / dbu:.4f}) to '
                            f'({r[4] / dbu:.4f}, {r[5] / dbu:.4f}) lies in no shape')
        if len(lost) > 5:
            failures.append(f'{net} {layer}: {len(lost) - 5} more segments lie in no shape')
        if in_grid.any():
            results[layer] = wire_result([layer_rows[k] for k in np.flatnonzero(in_grid)], widths[in_grid], limit, dbu)
        held = pin_widths > 0
        if held.any():
            results[f'{layer} pins'] = wire_result([layer_rows[k] for k in rest[held]], pin_widths[held], limit, dbu)

    via_boxes = defaultdict(list)
    for via, x, y in placed:
        cuts = [(layer, *box) for layer, *box in vias[via] if layers.get(layer, {}).get('kind') == 'CUT']
        if len({cut[0] for cut in cuts}) != 1:
            raise Failure(f'via {via} does not have its cuts on one layer')
        area = min((b[3] - b[1]) * (b[4] - b[2]) for b in cuts)
        via_boxes[cuts[0][0]].append((min(b[1] for b in cuts) + x, min(b[2] for b in cuts) + y,
                                      max(b[3] for b in cuts) + x, max(b[4] for b in cuts) + y, len(cuts), area))
    for layer in sorted(set(via_rows) | set(via_boxes), key=position.get):
        limit = layers[layer]['limit']
        if limit is None:
            raise Failure(f'{layer} has no DCCURRENTDENSITY in the technology LEF')
        boxes = np.array(via_boxes.get(layer, []), dtype=np.int64).reshape(-1, 6)
        layer_rows = [(r[1], r[2], r[4], r[5], r[6]) for r in via_rows.get(layer, [])]
        groups, lost_rows, orphans = via_groups(layer_rows, boxes, reach)
        for number in lost_rows[:5]:
            r = layer_rows[number]
            failures.append(f'{net} {layer}: solver via at ({r[0] / dbu:.4f}, {r[1] / dbu:.4f}) has no DEF via '
                            f'within {reach / dbu:g} um')
        if len(lost_rows) > 5:
            failures.append(f'{net} {layer}: {len(lost_rows) - 5} more solver vias have no DEF via')
        for number in orphans[:5]:
            failures.append(f'{net} {layer}: DEF via at ({boxes[number, 0] / dbu:.4f}, {boxes[number, 1] / dbu:.4f}) '
                            'is in no solver via')
        if len(orphans) > 5:
            failures.append(f'{net} {layer}: {len(orphans) - 5} more DEF vias are in no solver via')
        if not groups:
            continue
        worst_key = max(groups, key=lambda key: groups[key]['current'] / groups[key]['cuts'])
        worst = groups[worst_key]
        per_cut = worst['current'] / worst['cuts'] * 1e3
        area = boxes[:, 5].min() / dbu ** 2
        results[layer] = {
            'kind': 'via', 'count': len(layer_rows), 'vias': len(boxes), 'cuts': int(boxes[:, 4].sum()), 'limit': limit,
            'current_ma': worst['current'] * 1e3, 'cuts_here': worst['cuts'], 'density': per_cut,
            'ratio': per_cut / limit, 'area_ratio': per_cut / (limit * area),
            'at': ((boxes[worst_key, 0] + boxes[worst_key, 2]) / 2 / dbu, (boxes[worst_key, 1] + boxes[worst_key, 3]) / 2 / dbu),
        }
    return results, failures


def main():
    parser = argparse.ArgumentParser(description='current density of the supply grid against the kit limits')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--lef', action='append', default=[], help='cell and macro LEF, repeated')
    parser.add_argument('--current', action='append', required=True, metavar='NET=CSV')
    parser.add_argument('--peak', required=True, help='peak case from dynamic_drop.py (JSON)')
    parser.add_argument('--reach', type=float, default=10.0, help='um between a cut and the solver via it is merged into')
    parser.add_argument('--report', required=True)
    parser.add_argument('--json')
    args = parser.parse_args()

    try:
        currents = dict(item.split('=', 1) for item in args.current)
        try:
            peak = json.load(open(args.peak))
            scale, basis = float(peak['current_scale']), peak['basis']
        except (OSError, ValueError, KeyError) as error:
            raise Failure(f'{args.peak}: peak case not read ({error})')
        if not scale >= 1:
            raise Failure(f'{args.peak}: current scale {scale} is below the workload')

        lef_dbu, layers, order, lef_vias = read_tech_lef(args.tech_lef)
        dbu, sections = def_sections(args.def_file)
        if dbu != lef_dbu:
            lef_vias = {name: [(layer, *(round(v * dbu / lef_dbu) for v in box)) for layer, *box in shapes]
                        for name, shapes in lef_vias.items()}
        vias = read_def_vias(sections['VIAS'], lef_vias)
        wires, placed, pins = read_special_nets(sections['SPECIALNETS'], vias, list(currents))
        supply_pins = set().union(*pins.values())
        masters = read_cell_lefs(args.lef, dbu, supply_pins)
        components = read_components(sections['COMPONENTS'])

        pin_shapes = {net: [] for net in currents}
        for name, master, x, y, orient in components:
            if master not in masters:
                raise Failure(f'{name}: master {master} is in no LEF given')
            cell = masters[master]
            for net in currents:
                for pin in pins[net]:
                    for layer, *box in cell['pins'].get(pin, []):
                        pin_shapes[net].append((layer, *transform(box, x, y, orient, cell['size'])))

        report, summary, failures = [], {}, []
        for net, path in currents.items():
            if not wires[net] and not placed[net]:
                raise Failure(f'{net}: no special wiring in {args.def_file}')
            rows = read_currents(path, dbu)
            results, net_failures = analyse(net, rows, wires[net], placed[net], pin_shapes[net], vias, layers, order, dbu,
                                            round(args.reach * dbu))
            failures += net_failures
            summary[net] = results
        for net, results in summary.items():
            for layer, result in results.items():
                result['peak_ratio'] = result['ratio'] * scale
                if result['peak_ratio'] > 1 or not np.isfinite(result['ratio']):
                    failures.append(f'{net} {layer}: ratio {result["ratio"]:.3g} at the workload, '
                                    f'{result["peak_ratio"]:.3g} at the peak case')
    except Failure as error:
        print(f'grid_em: {error}', file=sys.stderr)
        return 1

    report.append('Grid current density against the DCCURRENTDENSITY of the technology LEF')
    report.append('')
    report.append('The limits are those of "SG13G2 Process Specification" section 2.15 (Maximum Current Densities), DC average')
    report.append('for 11 years at 105 C (note A.v), with wires in mA per um of width and cuts in mA per cut. The kit gives no')
    report.append('RMS or peak limit, so the peak case is held to the DC average limit too.')
    report.append('')
    report.append(f'Peak case: every segment current x {scale:.3f} ({basis})')
    report.append('')
    head = f'{"net":4}  {"layer":9}  {"segments":>8}  {"worst":>10}  {"width/cuts":>10}  {"density":>9}  {"limit":>12}  {"workload":>8}  {"peak":>6}  at (um)'
    report.append(head)
    for net, results in summary.items():
        for layer, r in results.items():
            shape = f'{r["width_um"]:.2f} um' if r['kind'] == 'wire' else f'{r["cuts_here"]} cuts'
            unit = 'mA/um' if r['kind'] == 'wire' else 'mA/cut'
            report.append(f'{net:4}  {layer:9}  {r["count"]:8d}  {r["current_ma"]:7.4f} mA  {shape:>10}  {r["density"]:9.5f}  '
                          f'{r["limit"]:5g} {unit:6}  {r["ratio"]:8.4f}  {r["peak_ratio"]:6.4f}  '
                          f'({r["at"][0]:.2f}, {r["at"][1]:.2f})')
    report.append('')
    vias_seen = [(net, layer, r) for net, results in summary.items() for layer, r in results.items() if r['kind'] == 'via']
    if vias_seen:
        worst = max(vias_seen, key=lambda item: item[2]['area_ratio'])
        report.append(f'Cut limits read as mA per um2 of cut instead of per cut: worst {worst[2]["area_ratio"]:.3f} '
                      f'({worst[0]} {worst[1]}), peak {worst[2]["area_ratio"] * scale:.3f}')
    narrow = [(net, layer, r['narrowest_um']) for net, results in summary.items() for layer, r in results.items() if r['kind'] == 'wire']
    if narrow:
        report.append('Narrowest shape carrying a segment: ' + ', '.join(f'{net} {layer} {width:.2f} um' for net, layer, width in narrow))
    report.append('')
    report += [f'FAIL {line}' for line in failures] or ['PASS every layer and cut layer of both nets at the workload and the peak case']
    text = '\n'.join(report) + '\n'
    with open(args.report, 'w') as handle:
        handle.write(text)
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump({'scale': scale, 'nets': summary, 'failures': failures}, handle, indent=1)
    print(text, end='')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
