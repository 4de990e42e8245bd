#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from floorplan_tables import INTERFACES, Layout, LayoutError, pins_face, plain
from lane_field import regions

COLOURS = {
    'u_ingress': '#d62728', 'u_payload': '#ff9896', 'u_rs_encoder': '#8c564b', 'u_conv_encoder': '#c49c94',
    'u_interleaver': '#9467bd', 'u_mapper': '#c5b0d5', 'u_subcarrier': '#e377c2', 'u_solver.node': '#bcbd22',
    'u_solver': '#dbdb8d', 'u_ifft': '#ff7f0e', 'u_window': '#ffbb78', 'u_egress': '#f7b6d2', 'u_regs': '#a0a0a0',
    'u_frame_ctrl': '#e7ba52', 'resets': '#393b79',
}
LANE_COLOURS = ['#1f77b4', '#9edae5', '#2ca02c', '#aec7e8', '#17becf', '#98df8a', '#4c72b0', '#b5cf6b', '#55a868',
                '#6baed6']
NAMES = {
    'u_ingress': 'ingress', 'u_payload': 'payload', 'u_rs_encoder': 'RS', 'u_conv_encoder': 'conv',
    'u_interleaver': 'interleaver', 'u_mapper': 'mapper', 'u_subcarrier': 'subcarrier',
    'u_solver.node': 'reduction', 'u_solver': 'update', 'u_ifft': 'IFFT', 'u_window': 'window',
    'u_egress': 'egress', 'u_regs': 'regs', 'u_frame_ctrl': 'frame ctrl', 'resets': 'resets',
}
PIN_COLOUR = '#303030'
LABEL_SIZE = 11


def colour(unit):
    if unit in COLOURS:
        return COLOURS[unit]
    lane = int(re.search(r'\d+', unit).group(0))
    return LANE_COLOURS[lane % len(LANE_COLOURS)]


def name(unit):
    if unit in NAMES:
        return NAMES[unit]
    return 'lane %s' % re.search(r'\d+', unit).group(0)


def memory_name(instance):
    text = plain(instance)
    for pattern, short in [(r'u_payload\.u_bank(\d)', 'payload %s'), (r'u_interleaver\.u_bank(\d_\w+?)\.', 'il %s'),
                           (r'u_subcarrier\.u_bank(\d)', 'sc %s'), (r'g_lane\[(\d+)\]', 'table %s'),
                           (r'g_tail\[(\d+)\]', 'tail %s')]:
        match = re.search(pattern, text)
        if match:
            return short % match.group(1).replace('_', ' ')
    return text


class Drawing:
    def __init__(self, die, scale, margin):
        self.die = die
        self.scale = scale
        self.margin = margin
        self.items = []

    def x(self, value):
        return self.margin + (value - self.die[0]) * self.scale

    def y(self, value):
        return self.margin + (self.die[3] - value) * self.scale

    def rect(self, x0, y0, x1, y1, style):
        self.items.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" %s/>'
                          % (self.x(x0), self.y(y1), (x1 - x0) * self.scale, (y1 - y0) * self.scale, style))

    def line(self, x0, y0, x1, y1, style):
        self.items.append('<line x1="%.1f" y1="%.1f" x2="%.1f" y2="%.1f" %s/>'
                          % (self.x(x0), self.y(y0), self.x(x1), self.y(y1), style))

    def text(self, x, y, words, size, style='', rotate=False):
        at = (self.x(x), self.y(y))
        turn = ' transform="rotate(-90 %.1f %.1f)"' % at if rotate else ''
        self.items.append('<text x="%.1f" y="%.1f" font-size="%d" text-anchor="middle" dominant-baseline="middle"%s %s>'
                          '%s</text>' % (at[0], at[1], size, turn, style, words))

    def svg(self, comment):
        width = (self.die[2] - self.die[0]) * self.scale + 2 * self.margin
        height = (self.die[3] - self.die[1]) * self.scale + 2 * self.margin
        head = ['<?xml version="1.0" encoding="UTF-8"?>', '<!-- %s -->' % comment,
                '<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f" viewBox="0 0 %.0f %.0f" '
                'font-family="sans-serif">' % (width, height, width, height),
                '<rect width="100%" height="100%" fill="white"/>']
        return '\n'.join(head + self.items + ['</svg>']) + '\n'


# each bin takes the colour of the unit with the most cell area in it; bins
# with little cell area stay white, and runs of one colour along a row of
# bins are drawn as one rectangle to keep the file small
def unit_regions(layout, drawing, size, least):
    units = set(layout.order())
    area = collections.defaultdict(collections.Counter)
    for instance, row in layout.row.items():
        if row not in units:
            continue
        box = layout.box(instance)
        key = (int(((box[0] + box[2]) / 2 - layout.core[0]) // size), int(((box[1] + box[3]) / 2 - layout.core[1]) // size))
        area[key][row] += (box[2] - box[0]) * (box[3] - box[1])
    owner = {key: shares.most_common(1)[0][0] for key, shares in area.items()
             if sum(shares.values()) >= least * size * size}
    columns = int((layout.core[2] - layout.core[0]) // size) + 1
    rows = int((layout.core[3] - layout.core[1]) // size) + 1
    for row in range(rows):
        column = 0
        while column < columns:
            unit = owner.get((column, row))
            end = column + 1
            while unit and owner.get((end, row)) == unit:
                end += 1
            if unit:
                x0 = layout.core[0] + column * size
                y0 = layout.core[1] + row * size
                drawing.rect(x0, y0, min(layout.core[2], layout.core[0] + end * size), min(layout.core[3], y0 + size),
                             'fill="%s"' % colour(unit))
            column = end
    return owner


# a unit's name stands on its own colour, at the bin nearest the mean of its
# bins where it covers no name already written
def unit_labels(layout, drawing, owner, size):
    bins = collections.defaultdict(list)
    for key, unit in owner.items():
        bins[unit].append(key)
    written = []
    for unit in layout.order():
        keys = bins.get(unit)
        if not keys:
            continue
        mean = (sum(k[0] for k in keys) / len(keys), sum(k[1] for k in keys) / len(keys))
        keys = sorted(keys, key=lambda k: (k[0] - mean[0]) ** 2 + (k[1] - mean[1]) ** 2)
        half = (len(name(unit)) * 0.33 * LABEL_SIZE / drawing.scale, 0.65 * LABEL_SIZE / drawing.scale)
        for key in keys + keys[:1]:
            x = layout.core[0] + (key[0] + 0.5) * size
            y = layout.core[1] + (key[1] + 0.5) * size
            box = (x - half[0], y - half[1], x + half[0], y + half[1])
            if not any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                       for other in written):
                break
        written.append(box)
        drawing.text(x, y, name(unit), LABEL_SIZE,
                     'font-weight="bold" fill="black" stroke="white" stroke-width="3" paint-order="stroke"')


# each lane's region as the outline of the union of its boxes
def lane_outlines(drawing, lane_regions):
    for boxes in lane_regions.values():
        xs = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
        ys = sorted({box[1] for box in boxes} | {box[3] for box in boxes})

        def covered(i, j):
            if not (0 <= i < len(xs) - 1 and 0 <= j < len(ys) - 1):
                return False
            x, y = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)

        edges = []
        for i in range(len(xs)):
            start = None
            for j in range(len(ys)):
                border = j < len(ys) - 1 and covered(i - 1, j) != covered(i, j)
                if border and start is None:
                    start = j
                elif not border and start is not None:
                    edges.append((xs[i], ys[start], xs[i], ys[j]))
                    start = None
        for j in range(len(ys)):
            start = None
            for i in range(len(xs)):
                border = i < len(xs) - 1 and covered(i, j - 1) != covered(i, j)
                if border and start is None:
                    start = i
                elif not border and start is not None:
                    edges.append((xs[start], ys[j], xs[i], ys[j]))
                    start = None
        for edge in edges:
            drawing.line(*edge, 'stroke="black" stroke-width="1.5" stroke-dasharray="6 4"')


def memories(layout, drawing):
    for instance, row in layout.row.items():
        if row != 'macro':
            continue
        x0, y0, x1, y1 = layout.box(instance)
        drawing.rect(x0, y0, x1, y1, 'fill="white" fill-opacity="0.9" stroke="black" stroke-width="1"')
        edge = x0 if pins_face(layout, instance) == 'west' else x1
        drawing.line(edge, y0, edge, y1, 'stroke="black" stroke-width="3"')
        tall = y1 - y0 > x1 - x0
        drawing.text((x0 + x1) / 2, (y0 + y1) / 2, memory_name(instance), 10, 'fill="black"', rotate=tall)


def pins(layout, drawing):
    die = layout.die
    groups = collections.defaultdict(list)
    for pin_name, pin in layout.pins.items():
        if pin['use'] in ('POWER', 'GROUND') or pin['at'] is None:
            continue
        for interface, pattern, _ in INTERFACES:
            if re.match(pattern, plain(pin_name)):
                groups[interface].append(pin)
    labels = {'payload': 's_axis_', 'samples': 'm_axis_', 'registers': 's_axil_', 'test': 'scan_, core_clk'}
    for interface, members in groups.items():
        xs = [pin['at'][0] for pin in members]
        ys = [pin['at'][1] for pin in members]
        layers = ' '.join(sorted({pin['layer'] for pin in members}))
        words = '%s (%s)' % (labels[interface], layers)
        offset = 9 / drawing.scale
        if max(xs) <= die[0] + 1 or min(xs) >= die[2] - 1:
            x = die[0] if max(xs) <= die[0] + 1 else die[2]
            drawing.line(x, min(ys), x, max(ys), 'stroke="%s" stroke-width="6"' % PIN_COLOUR)
            side = -1 if x == die[0] else 1
            drawing.text(x + side * 2.2 * offset, (min(ys) + max(ys)) / 2, words, 11, 'fill="%s"' % PIN_COLOUR,
                         rotate=True)
        else:
            y = die[1] if max(ys) <= die[1] + 1 else die[3]
            drawing.line(min(xs), y, max(xs), y, 'stroke="%s" stroke-width="6"' % PIN_COLOUR)
            side = -1 if y == die[1] else 1
            drawing.text((min(xs) + max(xs)) / 2, y + side * 2.2 * offset, words, 11, 'fill="%s"' % PIN_COLOUR)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--source', required=True, help='the run and release, as the comment names them')
    parser.add_argument('--out', required=True)
    parser.add_argument('--scale', type=float, default=4.0, help='pixels a um')
    parser.add_argument('--bin', type=float, default=2.0, help='um')
    parser.add_argument('--least', type=float, default=0.15, help='cell area a bin needs for a colour')
    parser.add_argument('--halo', type=float, default=2.0)
    parser.add_argument('--lane-channel', type=float, required=True)
    parser.add_argument('--lane-depth', type=float, required=True)
    parser.add_argument('--lane-strip', type=float, required=True)
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.def_path, arguments.lef)
        layout.check_units()
        lane_regions = regions(layout, arguments.halo, arguments.lane_channel, arguments.lane_depth, arguments.lane_strip)
    except (OSError, ValueError) as error:
        print('FAIL floorplan figure: %s' % error)
        return 1
    except LayoutError as error:
        print(error)
        return 1

    drawing = Drawing(layout.die, arguments.scale, 40)
    die = layout.die
    drawing.rect(die[0], die[1], die[2], die[3], 'fill="none" stroke="black" stroke-width="1"')
    drawing.rect(*layout.core, 'fill="none" stroke="#808080" stroke-width="1" stroke-dasharray="4 3"')
    drawing.items.append('<g shape-rendering="crispEdges">')
    owner = unit_regions(layout, drawing, arguments.bin, arguments.least)
    drawing.items.append('</g>')
    memories(layout, drawing)
    lane_outlines(drawing, lane_regions)
    unit_labels(layout, drawing, owner, arguments.bin)
    pins(layout, drawing)

    comment = ('Generated by scripts/floorplan_figure.py from %s (%s, sha256 %s). '
               'make floorplan-doc rebuilds it; edit the script, not this file.'
               % (arguments.def_path, arguments.source, layout.checksum))
    with open(arguments.out, 'w') as out:
        out.write(drawing.svg(comment))
    print('floorplan figure: %s, %d shapes' % (arguments.out, len(drawing.items)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
