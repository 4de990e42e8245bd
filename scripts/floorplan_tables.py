#!/usr/bin/env python3
import argparse
import collections
import hashlib
import math
import re
import sys

from check_floorplan import read_def, read_lef

# units in the order of the data flow, west to east, then control
UNITS = ['u_ingress', 'u_payload', 'u_rs_encoder', 'u_conv_encoder', 'u_interleaver', 'u_mapper', 'u_subcarrier',
         'u_solver.node', 'u_solver', 'u_ifft', 'u_window', 'u_egress', 'u_regs', 'u_frame_ctrl', 'resets']
RESETS = {'u_mac_reset', 'u_core_reset', 'u_core_reset_mac', 'u_core_fall', 'u_axil_reset', 'u_core_reset_delay'}
CLASSES = ['no unit', 'clock tree', 'hold buffers', 'spare cells', 'taps and end caps']
LABELS = {
    'u_solver.node': '``u_solver`` reduction (``node_*``)',
    'u_solver': '``u_solver`` sequencer, update and clip',
    'resets': 'reset synchronizers and delay',
}

# units that must stand in each zone of the core, west to east. The lane
# field also holds the lanes
WEST_UNITS = ['u_ingress', 'u_payload', 'u_rs_encoder', 'u_conv_encoder', 'u_interleaver', 'u_frame_ctrl', 'resets']
FIELD_UNITS = ['u_solver.node', 'u_solver', 'u_subcarrier', 'u_regs', 'u_mapper']
EAST_UNITS = ['u_ifft', 'u_window', 'u_egress']
ROW_HEIGHT = 0.27

# memories in the order of the data flow
MEMORY_ORDER = ['u_payload', 'u_interleaver', 'u_subcarrier', 'u_solver', 'u_window']

INTERFACES = [
    ('payload', r'^(s_axis_|mac_clk$|mac_rst_n$)', '``s_axis_*``, ``mac_clk``, ``mac_rst_n``'),
    ('samples', r'^m_axis_', '``m_axis_*``'),
    ('registers', r'^(s_axil_|irq$|axil_clk$|axil_rst_n$)', '``s_axil_*``, ``irq``, ``axil_clk``, ``axil_rst_n``'),
    ('test', r'^(scan_|test_mode$|core_clk$|core_rst_n$)', '``scan_*``, ``test_mode``, ``core_clk``, ``core_rst_n``'),
]
ORIENTATIONS = {'N': 'R0', 'S': 'R180', 'FN': 'MY', 'FS': 'MX'}


class LayoutError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def unit_of(name):
    parts = plain(name).split('.')
    if len(parts) < 2 or not parts[0].startswith('u_'):
        return None
    if parts[0] in RESETS:
        return 'resets'
    if parts[0] == 'u_solver':
        if parts[1].startswith('g_lane['):
            return 'u_solver.' + re.match(r'g_lane\[\d+\]', parts[1]).group(0)
        if parts[1].startswith('node_'):
            return 'u_solver.node'
    return parts[0]


def class_of(name, master, lef):
    if lef['class'].startswith('BLOCK'):
        return 'macro'
    if re.match(r'(FILLER|DECAP)', master):
        return 'fill'
    if master.startswith('TAPCELL'):
        return 'taps and end caps'
    if name.startswith('spare_'):
        return 'spare cells'
    if re.match(r'(clkbuf_|memory_clock_(buffer|repeater)_|axil_clock_delay_)', name):
        return 'clock tree'
    if re.match(r'hold\d+$', name):
        return 'hold buffers'
    return None


class Layout:
    def __init__(self, def_path, lef_paths, unplaced=False):
        with open(def_path, 'rb') as def_file:
            text = def_file.read()
        self.checksum = hashlib.sha256(text).hexdigest()
        for statement in (rb'UNITS DISTANCE MICRONS \d+ ;', rb'DIEAREA ', rb'COMPONENTS \d+ ;'):
            if not re.search(rb'^\s*' + statement, text, re.M):
                raise LayoutError('FAIL %s has no %s statement' % (def_path, statement.split(b' ')[0].decode()))
        self.masters = read_lef(lef_paths)
        try:
            self.die, self.rows, self.components, self.pins, self.nets, _ = read_def(def_path)
        except (AttributeError, IndexError, ValueError) as error:
            reason = str(error)
            if def_path not in reason:
                reason = '%s is not a DEF that the check can read (%s)' % (def_path, reason)
            raise LayoutError('FAIL ' + reason)
        if not self.rows:
            raise LayoutError('FAIL %s has no rows' % def_path)
        self.core = (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                     max(r[2] for r in self.rows), max(r[1] for r in self.rows) + ROW_HEIGHT)
        missing = sorted({master for master, _ in self.components.values() if master not in self.masters})
        if missing:
            raise LayoutError('FAIL no LEF for %d masters, such as %s' % (len(missing), missing[0]))
        loose = [name for name, (_, location) in self.components.items() if location is None]
        if loose and not unplaced:
            raise LayoutError('FAIL %d components are not placed, such as %s' % (len(loose), loose[0]))
        self.assign()

    def size(self, name):
        master, (_, _, orientation) = self.components[name]
        width, height = self.masters[master]['size']
        return (height, width) if orientation in ('E', 'W', 'FE', 'FW') else (width, height)

    def box(self, name):
        x, y, _ = self.components[name][1]
        width, height = self.size(name)
        return (x, y, x + width, y + height)

    # named cells belong to the unit in their name; gates and repair buffers,
    # named by number, to the unit that most of the named cells they drive
    # belong to, or failing that the cells that drive them
    def assign(self):
        self.row = {}
        owner = {}
        pending = []
        for name, (master, _) in self.components.items():
            kind = class_of(name, master, self.masters[master])
            unit = unit_of(name)
            self.row[name] = kind or unit
            if unit and kind in (None, 'macro'):
                owner[name] = unit
            elif kind in (None, 'hold buffers'):
                pending.append(name)

        readers = collections.defaultdict(list)
        drivers = collections.defaultdict(list)
        for net, members in self.nets.items():
            cells = [(instance, pin) for instance, pin in members if instance != 'PIN']
            strangers = [instance for instance, _ in cells if instance not in self.components]
            if strangers:
                raise LayoutError('FAIL net %s reaches %s, which is no component of the DEF' % (net, plain(strangers[0])))
            sources = [instance for instance, pin in cells
                       if self.masters[self.components[instance][0]]['pins'].get(pin) == 'OUTPUT']
            sinks = [instance for instance, pin in cells if instance not in sources]
            for source in sources:
                readers[source].extend(sinks)
            for sink in sinks:
                drivers[sink].extend(sources)

        def spread(cells, links):
            left = []
            for name in cells:
                found = collections.Counter(owner[other] for other in links[name] if other in owner)
                if found:
                    owner[name] = found.most_common(1)[0][0]
                else:
                    left.append(name)
            return left

        while pending:
            left = spread(pending, readers)
            if len(left) == len(pending):
                left = spread(pending, drivers)
                if len(left) == len(pending):
                    break
            pending = left

        for name in self.components:
            if self.row[name] is None:
                self.row[name] = owner.get(name, 'no unit')
        self.lanes = sorted({unit for unit in self.row.values() if unit.startswith('u_solver.g_lane[')},
                            key=lambda unit: int(re.search(r'\d+', unit).group(0)))

    def order(self):
        units = []
        for unit in UNITS:
            units.append(unit)
            if unit == 'u_solver':
                units.extend(self.lanes)
        return units

    def check_units(self):
        present = set(self.row.values())
        missing = [unit for unit in UNITS if unit not in present]
        if not self.lanes:
            missing.append('u_solver.g_lane[*]')
        if missing:
            raise LayoutError('FAIL no cell of %s in the DEF' % ', '.join(missing))
        memories = [name for name in self.components if self.row[name] == 'macro']
        if not memories:
            raise LayoutError('FAIL no memory macro in the DEF')


def statistics(layout, names):
    centres = []
    area = 0.0
    x0 = y0 = math.inf
    x1 = y1 = -math.inf
    for name in names:
        box = layout.box(name)
        area += (box[2] - box[0]) * (box[3] - box[1])
        x0, y0, x1, y1 = min(x0, box[0]), min(y0, box[1]), max(x1, box[2]), max(y1, box[3])
        centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    cx = sum(c[0] for c in centres) / len(centres)
    cy = sum(c[1] for c in centres) / len(centres)
    rms = math.sqrt(sum((c[0] - cx) ** 2 + (c[1] - cy) ** 2 for c in centres) / len(centres))
    return {'cells': len(names), 'area': area, 'box': (x0, y0, x1, y1), 'centre': (cx, cy), 'rms': rms}


# a cell may hold several lines; the rows they add leave the first column
# blank, which marks them as continuation lines
def rst_table(header, rows):
    columns = len(header[0])
    widths = [max(len(text) for line in header + rows for text in line[i].split('\n')) for i in range(columns)]

    def lines(line):
        cells = [cell.split('\n') for cell in line]
        depth = max(len(cell) for cell in cells)
        return ['  '.join((cell[k] if k < len(cell) else '').ljust(width) for cell, width in zip(cells, widths)).rstrip()
                for k in range(depth)]

    rule = '  '.join('=' * width for width in widths)
    result = [rule]
    for line in header:
        result += lines(line)
    result.append(rule)
    for line in rows:
        result += lines(line)
    result.append(rule)
    return result


def label(unit):
    if unit in LABELS:
        return LABELS[unit]
    if unit.startswith('u_'):
        return '``%s``' % unit
    return unit


def units_table(layout):
    members = collections.defaultdict(list)
    macros = collections.Counter()
    for name, row in layout.row.items():
        if row == 'macro':
            macros[unit_of(name)] += 1
        elif row != 'fill':
            members[row].append(name)
    header = [['Unit', 'Cells', 'Macros', 'Cell area', 'x (um)', 'y (um)', 'Centre (um)', 'Spread'],
              ['', '', '', '(um2)', '', '', '', '(um)']]
    rows = []
    every = []
    for row in layout.order() + CLASSES:
        if not members[row]:
            continue
        every.extend(members[row])
        rows.append(line(label(row), statistics(layout, members[row]), macros[row]))
    rows.append(line('all cells, fill excluded', statistics(layout, every), sum(macros.values())))
    return rows, header


def line(name, figures, macros):
    x0, y0, x1, y1 = figures['box']
    return [name, '{:,}'.format(figures['cells']), str(macros) if macros else '', '{:,.1f}'.format(figures['area']),
            '%.1f to %.1f' % (x0, x1), '%.1f to %.1f' % (y0, y1), '(%.1f, %.1f)' % figures['centre'],
            '%.1f' % figures['rms']]


def pins_face(layout, name):
    master, (_, _, orientation) = layout.components[name]
    lef = layout.masters[master]
    west = min(lef['pin_x']) < lef['size'][0] / 2
    if orientation in ('FN', 'S'):
        west = not west
    return 'west' if west else 'east'


# the wrapper's flip-flops whose centre lies in the rows that face the
# memory's pins, from the halo to the far side of a channel
def at_pins(layout, memory, flops, halo, channel):
    box = layout.box(memory)
    if pins_face(layout, memory) == 'west':
        reach = (box[0] - halo - channel, box[0] - halo)
    else:
        reach = (box[2] + halo, box[2] + halo + channel)
    near = 0
    for name in flops:
        cell = layout.box(name)
        x, y = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
        if reach[0] <= x <= reach[1] and box[1] <= y <= box[3]:
            near += 1
    return near


def macros_table(layout, halo, channel, lane_channel):
    def order(name):
        unit = unit_of(name).split('.')[0]
        numbers = [int(number) for number in re.findall(r'\d+', plain(name))]
        return (MEMORY_ORDER.index(unit) if unit in MEMORY_ORDER else len(MEMORY_ORDER), numbers,
                layout.components[name][1][0])

    memories = sorted((name for name in layout.components if layout.row[name] == 'macro'), key=order)
    flops = collections.defaultdict(list)
    for name, (master, _) in layout.components.items():
        if re.match(r'(SDF|DFF)', master):
            flops[plain(name).rsplit('.', 1)[0]].append(name)
    header = [['Instance', 'Shape', 'Lower left (um)', 'Orientation', 'Pins', 'Wrapper flip-flops'],
              ['', '', '', '', 'face', 'in the pin channel']]
    rows = []
    for name in memories:
        master, (x, y, orientation) = layout.components[name]
        wrapper = plain(name)[:-len('.u_ram')]
        near = at_pins(layout, name, flops[wrapper], halo, lane_channel if 'g_lane[' in wrapper else channel)
        rows.append(['``%s``' % wrapper, master.split('_')[-1], '(%.3f, %.3f)' % (x, y),
                     '%s (%s)' % (ORIENTATIONS.get(orientation, orientation), orientation), pins_face(layout, name),
                     '%d of %d' % (near, len(flops[wrapper]))])
    return rows, header


# the core split by x at the west edge of the westmost table and the east
# edge of the easternmost lane region. A table at the west end that faces
# west brings its region's channel into the field. Each zone's rows are set
# against the cell area of the units that must stand in it
def zones_table(layout, lane_regions, density):
    from lane_field import table_of

    region_boxes = [box for boxes in lane_regions.values() for box in boxes]
    field_west = min([layout.box(table_of(layout, lane))[0] for lane in layout.lanes] + [box[0] for box in region_boxes])
    field_east = max(box[2] for box in region_boxes)
    lanes = 'lanes %s to %s (``u_solver.g_lane[*]``)' % tuple(re.search(r'\d+', lane).group(0)
                                                            for lane in (layout.lanes[0], layout.lanes[-1]))
    zones = [('west', layout.core[0], field_west, WEST_UNITS, []),
             ('lane field', field_west, field_east, FIELD_UNITS + layout.lanes, [lanes]),
             ('east', field_east, layout.core[2], EAST_UNITS, [])]

    owned = collections.Counter()
    placed = collections.Counter()
    for name, row in layout.row.items():
        if row in ('macro', 'fill'):
            continue
        box = layout.box(name)
        area = (box[2] - box[0]) * (box[3] - box[1])
        owned[row] += area
        centre = (box[0] + box[2]) / 2
        placed[0 if centre < field_west else 1 if centre < field_east else 2] += area

    header = [['Zone', 'x (um)', 'Rows', 'Unit cell', 'Rows needed', 'Placed cell', 'Placed', 'Units that must stand there'],
              ['', '', '(um2)', 'area (um2)', 'at %.2f (um2)' % density, 'area (um2)', 'over rows', '']]
    rows = []
    for index, (zone, west, east, units, named) in enumerate(zones):
        row_area = sum(max(0.0, min(row[2], east) - max(row[0], west)) * ROW_HEIGHT for row in layout.rows)
        unit_area = sum(owned[unit] for unit in units)
        names = named + [label(unit) for unit in units if not unit.startswith('u_solver.g_lane[')]
        rows.append([zone, '%.1f to %.1f' % (west, east), '{:,.0f}'.format(row_area), '{:,.0f}'.format(unit_area),
                     '{:,.0f}'.format(unit_area / density), '{:,.0f}'.format(placed[index]),
                     '%.1f%%' % (100 * placed[index] / row_area), wrap(names, 44)])
    return rows, header


def wrap(items, width):
    lines = ['']
    for index, item in enumerate(items):
        text = item + (',' if index < len(items) - 1 else '')
        if lines[-1] and len(lines[-1]) + 1 + len(text) > width:
            lines.append(text)
        else:
            lines[-1] = (lines[-1] + ' ' + text).strip()
    return '\n'.join(lines)


def pins_table(layout):
    die = layout.die
    groups = collections.defaultdict(list)
    for name, pin in layout.pins.items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if pin['at'] is None:
            raise LayoutError('FAIL pin %s is not placed' % plain(name))
        for interface, pattern, _ in INTERFACES:
            if re.match(pattern, plain(name)):
                groups[interface].append(pin)
                break
        else:
            raise LayoutError('FAIL pin %s belongs to no interface' % plain(name))
    header = [['Ports', 'Pins', 'Edge', 'Layers', 'Span along the edge (um)']]
    rows = []
    for interface, _, ports in INTERFACES:
        pins = groups[interface]
        if not pins:
            raise LayoutError('FAIL no pin of the %s interface' % interface)
        edges = set()
        along = []
        for pin in pins:
            x, y = pin['at']
            edge = ('west' if x <= die[0] + 1 else 'east' if x >= die[2] - 1
                    else 'south' if y <= die[1] + 1 else 'north' if y >= die[3] - 1 else 'inside')
            edges.add(edge)
            along.append(y if edge in ('west', 'east') else x)
        axis = 'y' if edges <= {'west', 'east'} else 'x'
        layers = sorted({pin['layer'] for pin in pins}, key=lambda layer: int(layer[1:]))
        rows.append([ports, str(len(pins)), ', '.join(sorted(edges)), ', '.join(layers),
                     '%s = %.1f to %.1f' % (axis, min(along), max(along))])
    return rows, header


def write(path, comment, table):
    rows, header = table
    with open(path, 'w') as out:
        out.write('\n'.join(comment + [''] + rst_table(header, rows)) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--source', required=True, help='the run and release, as the comment names them')
    parser.add_argument('--units')
    parser.add_argument('--macros')
    parser.add_argument('--pins')
    parser.add_argument('--lanes')
    parser.add_argument('--zones')
    parser.add_argument('--halo', type=float, default=2.0)
    parser.add_argument('--channel', type=float, default=14.0)
    parser.add_argument('--lane-channel', type=float)
    parser.add_argument('--lane-depth', type=float)
    parser.add_argument('--lane-strip', type=float)
    parser.add_argument('--density', type=float, help='the placement density of the zone budget')
    arguments = parser.parse_args()

    lane_settings = [arguments.lane_channel, arguments.lane_depth, arguments.lane_strip]
    if arguments.macros and arguments.lane_channel is None:
        print('FAIL floorplan tables: the macros table needs --lane-channel')
        return 1
    if (arguments.lanes or arguments.zones) and None in lane_settings:
        print('FAIL floorplan tables: the lanes and zones tables need --lane-channel, --lane-depth and --lane-strip')
        return 1
    if arguments.zones and not arguments.density:
        print('FAIL floorplan tables: the zones table needs --density')
        return 1

    try:
        from lane_field import figures, lanes_table, regions

        layout = Layout(arguments.def_path, arguments.lef)
        layout.check_units()
        lane_regions = {}
        if arguments.lanes or arguments.zones:
            lane_regions = regions(layout, arguments.halo, *lane_settings)
        tables = [(path, build()) for path, build in [
            (arguments.units, lambda: units_table(layout)),
            (arguments.macros, lambda: macros_table(layout, arguments.halo, arguments.channel, arguments.lane_channel)),
            (arguments.pins, lambda: pins_table(layout)),
            (arguments.lanes, lambda: lanes_table(layout, figures(layout, lane_regions))),
            (arguments.zones, lambda: zones_table(layout, lane_regions, arguments.density))] if path]
    except (OSError, ValueError) as error:
        print('FAIL floorplan tables: %s' % error)
        return 1
    except LayoutError as error:
        print(error)
        return 1

    comment = ['.. Generated by scripts/floorplan_tables.py from %s' % arguments.def_path,
               '   (%s, sha256 %s).' % (arguments.source, layout.checksum),
               '   make floorplan-doc rebuilds it; edit the script, not this file.']
    for path, table in tables:
        write(path, comment, table)
        print('floorplan tables: %s, %d rows' % (path, len(table[0])))
    return 0


# lane_field imports this module by name: give it the running copy, so that
# both raise the same LayoutError
if __name__ == '__main__':
    sys.modules.setdefault('floorplan_tables', sys.modules['__main__'])
    sys.exit(main())
