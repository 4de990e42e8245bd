#!/usr/bin/env python3
import argparse
import math
import re
import sys

from floorplan_tables import Layout, LayoutError, pins_face, plain, rst_table, statistics


def table_of(layout, lane):
    number = re.search(r'\d+', lane).group(0)
    name = 'u_solver.g_lane[%s].u_lane.u_table.u_ram' % number
    for component in layout.components:
        if plain(component) == name:
            return component
    raise LayoutError('FAIL no kernel table %s for %s' % (name, lane))


def pin_edge(layout, table):
    x0, y0, x1, y1 = layout.box(table)
    return (x0 if pins_face(layout, table) == 'west' else x1, (y0 + y1) / 2)


# a lane's region lies in front of its table's pins: its side of the table's
# channel, up to the midpoint to the facing macro of the row or half a lane
# channel where none faces it, and the band rows in front of the table and
# that half channel, to the given depth. The north channels stop short of
# the core edge, where the AXI4-Lite port registers stand
def regions(layout, halo, channel, depth, strip):
    core = layout.core
    macros = {name: layout.box(name) for name in layout.components if layout.row[name] == 'macro'}
    result = {}
    for lane in layout.lanes:
        table = table_of(layout, lane)
        x0, y0, x1, y1 = macros[table]
        north = (y0 + y1) / 2 > (core[1] + core[3]) / 2
        facing = [box for name, box in macros.items() if name != table and box[1] < y1 and box[3] > y0]
        if pins_face(layout, table) == 'east':
            gaps = [box[0] - x1 for box in facing if box[0] >= x1 - 0.01]
            gap = min(gaps, default=math.inf)
            middle = x1 + (gap / 2 if gap <= 2 * halo + channel + 1 else halo + channel / 2)
            channel_box = [x1 + halo, y0, middle, y1]
            band = [x0, middle]
        else:
            gaps = [x0 - box[2] for box in facing if box[2] <= x0 + 0.01]
            gap = min(gaps, default=math.inf)
            middle = x0 - (gap / 2 if gap <= 2 * halo + channel + 1 else halo + channel / 2)
            channel_box = [middle, y0, x0 - halo, y1]
            band = [middle, x1]
        if north:
            channel_box[3] = min(y1, core[3] - strip)
            band_box = [band[0], y0 - depth, band[1], y0]
        else:
            band_box = [band[0], y1, band[1], y1 + depth]
        result[lane] = [tuple(channel_box), tuple(band_box)]
    return result


def inside(point, boxes):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)


# each lane's centre, its distance to the midpoint of its table's pin edge
# and the share of its cell area whose cells stand in its region
def figures(layout, lane_regions):
    members = {lane: [] for lane in layout.lanes}
    for name, row in layout.row.items():
        if row in members:
            members[row].append(name)
    result = {}
    for lane in layout.lanes:
        names = members[lane]
        summary = statistics(layout, names)
        edge = pin_edge(layout, table_of(layout, lane))
        centre = summary['centre']
        held = 0.0
        for name in names:
            box = layout.box(name)
            if inside(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), lane_regions[lane]):
                held += (box[2] - box[0]) * (box[3] - box[1])
        result[lane] = dict(summary, edge=edge, distance=math.hypot(centre[0] - edge[0], centre[1] - edge[1]),
                            share=held / summary['area'])
    return result


def judge(layout, lanes, max_distance, min_share):
    failures = []
    for lane in layout.lanes:
        entry = lanes[lane]
        if max_distance is not None and entry['distance'] > max_distance:
            failures.append('%s: centre %.2f um from its table\'s pin edge, over %.0f um'
                            % (plain(lane), entry['distance'], max_distance))
        if min_share is not None and entry['share'] < min_share:
            failures.append('%s: %.1f%% of its cell area in its region, under %.0f%%'
                            % (plain(lane), 100 * entry['share'], 100 * min_share))
    return failures


def lanes_table(layout, lanes):
    header = [['Lane', 'Cells', 'Cell area', 'Centre (um)', 'Pin edge', 'Distance', 'In its'],
              ['', '', '(um2)', '', 'midpoint (um)', '(um)', 'region']]
    rows = []
    for lane in layout.lanes:
        entry = lanes[lane]
        rows.append(['``%s``' % plain(lane), '{:,}'.format(entry['cells']), '{:,.1f}'.format(entry['area']),
                     '(%.1f, %.1f)' % entry['centre'], '(%.1f, %.1f)' % entry['edge'],
                     '%.1f' % entry['distance'], '%.1f%%' % (100 * entry['share'])])
    return rows, header


def members_tcl(layout, lane_regions, path):
    groups = {lane: [] for lane in layout.lanes}
    for name, row in layout.row.items():
        if row in groups:
            groups[row].append(name)
    with open(path, 'w') as out:
        for lane in layout.lanes:
            boxes = ' '.join('{%.3f %.3f %.3f %.3f}' % box for box in lane_regions[lane])
            names = ' '.join('{%s}' % name for name in sorted(groups[lane]))
            out.write('lane_region %s {%s} {%s}\n' % (plain(lane).replace('u_solver.g_lane[', 'lane_').rstrip(']'),
                                                      boxes, names))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--halo', type=float, default=2.0)
    parser.add_argument('--channel', type=float, required=True, help='the lane channel, um')
    parser.add_argument('--depth', type=float, required=True, help='the regions\' depth into the band, um')
    parser.add_argument('--strip', type=float, required=True, help='free rows under the north edge, um')
    parser.add_argument('--tcl', help='the regions and their members, for the placer')
    parser.add_argument('--table', help='the lanes table, reStructuredText')
    parser.add_argument('--max-distance', type=float)
    parser.add_argument('--min-share', type=float)
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.def_path, arguments.lef, unplaced=arguments.tcl is not None)
        if not layout.lanes:
            raise LayoutError('FAIL no lane in %s' % arguments.def_path)
        lane_regions = regions(layout, arguments.halo, arguments.channel, arguments.depth, arguments.strip)
        if arguments.tcl:
            members_tcl(layout, lane_regions, arguments.tcl)
            print('lane regions: %s, %d lanes' % (arguments.tcl, len(layout.lanes)))
            return 0
        lanes = figures(layout, lane_regions)
    except (OSError, ValueError, LayoutError) as error:
        print('FAIL lane field: %s' % str(error).replace('FAIL ', '', 1))
        print('lane field: FAIL, unreadable layout')
        return 1

    failures = judge(layout, lanes, arguments.max_distance, arguments.min_share)
    for text in failures:
        print('FAIL ' + text)
    rows, header = lanes_table(layout, lanes)
    text = '\n'.join(rst_table(header, rows))
    if arguments.table:
        with open(arguments.table, 'w') as out:
            out.write(text + '\n')
    print(text)
    print('lane field: %s, %d failures' % ('PASS' if not failures else 'FAIL', len(failures)))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
