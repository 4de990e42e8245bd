#!/usr/bin/env python3
import argparse
import collections
import re
import sys

ORIENTATIONS = {'N', 'FN', 'S', 'FS'}

EDGES = [
    (r'^(s_axis_|mac_clk$|mac_rst_n$)', 'west', {'M4', 'M6'}),
    (r'^m_axis_', 'east', {'M5', 'M6', 'M7'}),
    (r'^(s_axil_|axil_clk$|axil_rst_n$|irq$)', 'north', {'M5', 'M7'}),
    (r'^(scan_|test_mode$|core_clk$|core_rst_n$)', 'south', {'M5', 'M7'}),
]
SITE_WIDTH = 0.054
CHAIN_CLOCKS = ['mac_clk', 'axil_clk'] + ['core_clk'] * 6
SIGNAL_TOP = 7
SUPPLY_LAYER = 'M9'
SYNCHRONIZER = re.compile(r'\.(meta|stable)(\\?\[\d+\\?\])?\$')


def layer_number(name):
    return int(re.match(r'M(\d+)', name).group(1))


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    name = words[1]
                    masters[name] = {'size': (0.0, 0.0), 'class': '', 'pins': {}, 'pin_x': []}
                elif name is None:
                    continue
                elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == 'SIZE':
                    masters[name]['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'CLASS' and pin is None:
                    masters[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
                elif words[0] == 'PIN':
                    pin = words[1]
                elif words[0] == 'DIRECTION' and pin:
                    masters[name]['pins'][pin] = words[1]
                elif words[0] == 'USE' and pin and words[1] in ('POWER', 'GROUND'):
                    masters[name]['pins'].pop(pin, None)
                elif words[0] == 'RECT' and pin in masters[name]['pins']:
                    masters[name]['pin_x'].append(float(words[1]))
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


class DefError(ValueError):
    pass


def statements(text):
    return [s.strip() for s in text.split(';') if s.strip()]


def statement_name(path, section, statement):
    match = re.match(r'-\s+(\S+)', statement)
    if not match:
        raise DefError('%s: unreadable statement in %s: %s' % (path, section, statement[:60]))
    return match.group(1)


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r'^\s*UNITS DISTANCE MICRONS (\d+)', text, re.M)
    area = re.search(r'^\s*DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text, re.M)
    if not units or not area:
        raise DefError('%s has no %s statement' % (path, 'UNITS' if not units else 'DIEAREA'))
    units = float(units.group(1))
    die = [float(v) / units for v in area.groups()]

    rows = []
    for match in re.finditer(r'^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)', text, re.M):
        x, y, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))
    if not rows:
        raise DefError('%s has no ROW statements' % path)

    # a section that is missing or cut short fails, so that a truncated DEF
    # is never judged as an empty one
    def section(name):
        match = re.search(r'^%s \d+ ;(.*?)^END %s' % (name, name), text, re.M | re.S)
        if not match:
            raise DefError('%s has no whole %s section' % (path, name))
        return statements(match.group(1))

    components = {}
    for statement in section('COMPONENTS'):
        match = re.match(r'-\s+(\S+)\s+(\S+)', statement)
        placed = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)', statement)
        if not match:
            continue
        name, master = match.groups()
        location = None
        if placed:
            location = (float(placed.group(2)) / units, float(placed.group(3)) / units, placed.group(4))
        components[name] = (master, location)

    pins = {}
    for statement in section('PINS'):
        name = statement_name(path, 'PINS', statement)
        layer = re.search(r'\+ LAYER (\S+)', statement)
        placed = re.search(r'\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \)', statement)
        use = re.search(r'\+ USE (\S+)', statement)
        net = re.search(r'\+ NET (\S+)', statement)
        pins[name] = {
            'layer': layer.group(1) if layer else None,
            'at': (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            'use': use.group(1) if use else 'SIGNAL',
            'net': net.group(1) if net else None,
        }

    nets = {}
    wires = collections.Counter()
    for statement in section('NETS'):
        name = statement_name(path, 'NETS', statement)
        nets[name] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', statement.split('+')[0])
        for layer in re.findall(r'(?:ROUTED|NEW) (M\d+)', statement):
            wires[layer] += 1
    return die, rows, components, pins, nets, wires


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        if not condition:
            self.failures += 1
            if self.failures <= 40:
                print('FAIL ' + text)
        return condition


def settings(path):
    values = {}
    with open(path) as makefile:
        for line in makefile:
            match = re.match(r'^([A-Z_]+)\s*\??:?=\s*(.*)$', line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


# each lane's centre near its own table's pin edge and its cell area in its
# own region, with the groups and regions that the flow placed them by
def check_lanes(arguments, check):
    from floorplan_tables import Layout, LayoutError
    from lane_field import figures, judge, regions

    settings = [arguments.lane_channel, arguments.lane_depth, arguments.lane_strip, arguments.lane_distance,
                arguments.lane_share]
    if not check.expect(None not in settings, 'lane check: --final needs --lane-channel, --lane-depth, --lane-strip, '
                        '--lane-distance and --lane-share'):
        return
    try:
        layout = Layout(arguments.def_path, arguments.lef)
        lanes = figures(layout, regions(layout, arguments.halo, *settings[:3]))
    except (OSError, ValueError, LayoutError) as error:
        check.expect(False, 'lane check: %s' % str(error).replace('FAIL ', '', 1))
        return
    if not check.expect(lanes, 'lane check: no lane in the layout'):
        return
    distances = [lane['distance'] for lane in lanes.values()]
    shares = [lane['share'] for lane in lanes.values()]
    print('lanes: %d, centres %.1f to %.1f um from their tables\' pin edges, %.1f%% to %.1f%% of cell area in their regions'
          % (len(lanes), min(distances), max(distances), 100 * min(shares), 100 * max(shares)))
    for text in judge(layout, lanes, arguments.lane_distance, arguments.lane_share):
        check.expect(False, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--settings', default='flow/flow.mk')
    parser.add_argument('--utilization', type=float, default=0.66)
    parser.add_argument('--aspect', type=float, default=1.4)
    parser.add_argument('--halo', type=float, default=2.0)
    parser.add_argument('--channel', type=float, default=14.0)
    parser.add_argument('--final', action='store_true')
    parser.add_argument('--slvt', type=float, default=0.25)
    parser.add_argument('--lane-channel', type=float, help='um')
    parser.add_argument('--lane-depth', type=float, help='um')
    parser.add_argument('--lane-strip', type=float, help='um')
    parser.add_argument('--lane-distance', type=float, help='the farthest a lane\'s centre may stand from its table, um')
    parser.add_argument('--lane-share', type=float, help='the least share of a lane\'s cell area in its region')
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        die, rows, components, pins, nets, wires = read_def(arguments.def_path)
        values = settings(arguments.settings)
    except (OSError, ValueError, IndexError) as error:
        print('FAIL floorplan check: %s' % error)
        print('floorplan check: FAIL, unreadable layout')
        return 1
    check = Check()
    epsilon = 0.01

    # outline and utilization
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    check.expect(abs(aspect - arguments.aspect) <= 0.02 * arguments.aspect,
                 'core aspect %.3f, not %.2f' % (aspect, arguments.aspect))

    # the die is what integration sees, so it holds the ratio to one site
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    die_aspect = die_width / die_height
    print('die %.3f x %.3f um, aspect %.4f, area %.0f um2; core margins west %.3f east %.3f south %.3f north %.3f um'
          % (die_width, die_height, die_aspect, die_width * die_height,
             core[0] - die[0], die[2] - core[2], core[1] - die[1], die[3] - core[3]))
    check.expect(abs(die_width - arguments.aspect * die_height) <= SITE_WIDTH + epsilon / 10,
                 'die aspect %.4f, not %.2f: width %.3f um against %.3f um' %
                 (die_aspect, arguments.aspect, die_width, arguments.aspect * die_height))
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    cells = {}
    for name, (master, location) in components.items():
        lef = masters.get(master)
        if not check.expect(lef is not None, 'no LEF for %s (%s)' % (name, master)):
            continue
        if not check.expect(location is not None, '%s is not placed' % name):
            continue
        area = lef['size'][0] * lef['size'][1]
        if lef['class'].startswith('BLOCK'):
            macro_area += area
            macros[name] = (master, location)
        elif not re.match(r'(FILLER|DECAP)', master):
            cell_area += area
            cells[name] = (master, location)
    utilization = (cell_area + macro_area) / (width * height)
    print('core %.2f x %.2f um, aspect %.3f, cells %.0f um2, macros %.0f um2, utilization %.1f%%'
          % (width, height, aspect, cell_area, macro_area, 100 * utilization))
    check.expect(utilization <= arguments.utilization + 0.005,
                 'utilization %.1f%% over %.0f%%' % (100 * utilization, 100 * arguments.utilization))

    # the tree and repair are in only on the final layout, where the target is exact
    if arguments.final:
        check.expect(utilization >= arguments.utilization - 0.005,
                     'utilization %.1f%% under %.0f%%' % (100 * utilization, 100 * arguments.utilization))

    # threshold mix
    logic = [master for master, _ in cells.values() if not master.startswith('TAPCELL')]
    slvt = sum(1 for master in logic if master.endswith('_SL'))
    print('SLVT %d of %d cells, %.1f%%' % (slvt, len(logic), 100.0 * slvt / max(1, len(logic))))
    check.expect(slvt <= arguments.slvt * len(logic), 'SLVT share over %.0f%%' % (100 * arguments.slvt))

    # macros: orientation, halos, pins toward rows
    boxes = {}
    for name, (master, (x, y, orientation)) in macros.items():
        size = masters[master]['size']
        if orientation in ('N', 'S', 'FN', 'FS'):
            boxes[name] = (x, y, x + size[0], y + size[1])
        else:
            boxes[name] = (x, y, x + size[1], y + size[0])
        check.expect(orientation in ORIENTATIONS, 'macro %s turned (%s)' % (name, orientation))
        box = boxes[name]
        check.expect(box[0] >= core[0] - epsilon and box[2] <= core[2] + epsilon
                     and box[1] >= core[1] - epsilon and box[3] <= core[3] + epsilon,
                     'macro %s outside the core' % name)
        pin_x = masters[master]['pin_x']
        pins_west = min(pin_x) < size[0] / 2
        if orientation in ('FN', 'S'):
            pins_west = not pins_west
        edge = box[0] if pins_west else box[2]
        facing = [r for r in rows if box[1] - epsilon <= r[1] <= box[3] + epsilon
                  and (abs(r[2] - (edge - arguments.halo)) < 0.2 if pins_west
                       else abs(r[0] - (edge + arguments.halo)) < 0.2)]
        check.expect(facing, 'macro %s has its pins (%s) toward no rows' % (name, 'west' if pins_west else 'east'))

    # a gap counts only between macros that face each other along the other
    # axis; macros apart on both axes, or meeting at a corner, are diagonal
    # neighbours with nothing between them to judge
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > epsilon and overlap_y > epsilon:
                check.expect(False, 'macros %s and %s overlap' % (first, second))
                continue
            if overlap_y > epsilon:
                gap = max(a[0] - b[2], b[0] - a[2])
            elif overlap_x > epsilon:
                gap = max(a[1] - b[3], b[1] - a[3])
            else:
                continue
            check.expect(gap < 0.1 or gap >= 2 * arguments.halo + arguments.channel - epsilon,
                         'macros %s and %s %.2f um apart: neither abutting nor a channel' % (first, second, gap))

    for name, (master, (x, y, orientation)) in cells.items():
        size = masters[master]['size']
        for macro, box in boxes.items():
            if (x < box[2] + arguments.halo - epsilon and x + size[0] > box[0] - arguments.halo + epsilon
                    and y < box[3] + arguments.halo - epsilon and y + size[1] > box[1] - arguments.halo + epsilon):
                check.expect(False, 'cell %s inside the halo of %s' % (name, macro))

    short = [r for r in rows if r[2] - r[0] < arguments.channel - epsilon]
    check.expect(not short, '%d row pieces shorter than %.0f um, such as %s' % (len(short), arguments.channel, short[:1]))

    # lanes, on the final layout only, where the targets are set
    if arguments.final:
        check_lanes(arguments, check)

    # pins by edge and layer
    for name, pin in pins.items():
        if pin['use'] in ('POWER', 'GROUND'):
            check.expect(pin['layer'] == SUPPLY_LAYER, 'supply pin %s on %s' % (name, pin['layer']))
            continue
        if not check.expect(pin['at'] is not None and pin['layer'] is not None, 'pin %s is not placed' % name):
            continue
        x, y = pin['at']
        side = ('west' if x <= die[0] + 1 else 'east' if x >= die[2] - 1
                else 'south' if y <= die[1] + 1 else 'north' if y >= die[3] - 1 else 'inside')
        check.expect(layer_number(pin['layer']) <= SIGNAL_TOP, 'pin %s on %s' % (name, pin['layer']))
        for pattern, edge, layers in EDGES:
            if re.match(pattern, name.replace('\\', '')):
                check.expect(side == edge, 'pin %s on the %s edge, not %s' % (name, side, edge))
                check.expect(pin['layer'] in layers, 'pin %s on %s, not %s' % (name, pin['layer'], '/'.join(sorted(layers))))
                break
        else:
            check.expect(False, 'pin %s has no edge' % name)

    # routing layers, in the flow's settings and in any wires
    for key in ('SIGNAL_LAYERS', 'CLOCK_LAYERS'):
        top = values.get(key, '').split('-')[-1]
        check.expect(top.startswith('M') and layer_number(top) <= SIGNAL_TOP, '%s reaches %s' % (key, top))
    high = [layer for layer in wires if layer_number(layer) > SIGNAL_TOP]
    check.expect(not high, 'signal wires on %s' % ' '.join(sorted(high)))

    # scan chains
    connections = collections.defaultdict(dict)
    for net, members in nets.items():
        for instance, pin in members:
            if instance != 'PIN':
                connections[instance][pin] = net
    port_net = {name: pin['net'] for name, pin in pins.items()}

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == 'PIN':
                return ('PIN', pin)
            master = components[instance][0]
            if masters[master]['pins'].get(pin) == 'OUTPUT':
                return (instance, pin)
        return None

    def clock_of(instance):
        net = connections[instance].get('CLK')
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            if source[0] == 'PIN':
                return source[1]
            inputs = connections[source[0]]
            net = inputs.get('CLK', inputs.get('A'))
            if net is None:
                return None
        return None

    def enable_port(net):
        for _ in range(64):
            source = driver(net)
            if source is None or source[0] == 'PIN':
                return source[1] if source else None
            net = connections[source[0]].get('A')
        return None

    # spare flip-flops are off the chains by design; the spare check counts them
    spares = {name for name in cells if name.startswith('spare_')}
    spare_area = sum(masters[cells[name][0]]['size'][0] * masters[cells[name][0]]['size'][1] for name in spares)
    print('spares: %d cells, %.1f um2 counted in the utilization, %d flip-flops left out of the scan check'
          % (len(spares), spare_area, sum(1 for name in spares if re.match(r'(SDFH|DFFH)', cells[name][0]))))
    scan = {name for name, (master, _) in cells.items() if master.startswith('SDFH') and name not in spares}
    plain = {name for name, (master, _) in cells.items() if re.match(r'DFFH', master) and name not in spares}
    for name in sorted(plain):
        check.expect(SYNCHRONIZER.search(name), 'flip-flop %s is neither scanned nor a synchronizer stage' % name)
    for name in sorted(scan):
        check.expect(not SYNCHRONIZER.search(name), 'synchronizer stage %s is a scan flip-flop' % name)
        check.expect(enable_port(connections[name].get('SE')) == 'scan_en', 'scan flip-flop %s not enabled by scan_en' % name)

    readers = collections.defaultdict(list)
    for net, members in nets.items():
        for instance, pin in members:
            if pin == 'SI':
                readers[net].append(instance)
    # repair may put buffers, delay cells or inverter pairs into a chain
    def downstream(net):
        reached = [net]
        for current in reached:
            for instance, pin in nets.get(current, []):
                if instance != 'PIN' and pin == 'A' and re.match(r'(BUF|INV|HB)', components[instance][0]):
                    output = connections[instance].get('Y')
                    if output and output not in reached:
                        reached.append(output)
        return reached

    on_chain = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        net = port_net.get('scan_in[%d]' % index)
        end = port_net.get('scan_out[%d]' % index)
        length = 0
        last = None
        reached = []
        while net:
            reached = downstream(net)
            following = [instance for current in reached for instance in readers.get(current, [])]
            if not following:
                break
            if not check.expect(len(following) == 1, 'chain %d: %d scan inputs after %s' % (index, len(following), last)):
                break
            last = following[0]
            if not check.expect(last not in on_chain, 'chain %d loops at %s' % (index, last)):
                break
            check.expect(last not in spares, 'chain %d holds spare %s' % (index, last))
            on_chain.add(last)
            length += 1
            check.expect(clock_of(last) == clock, 'chain %d (%s) holds %s on %s' % (index, clock, last, clock_of(last)))
            net = connections[last].get('QN')
        check.expect(end is not None and end in reached, 'chain %d does not reach scan_out[%d]' % (index, index))
        if last is not None:
            check.expect(not SYNCHRONIZER.search(last), 'chain %d ends on synchronizer stage %s' % (index, last))
        print('chain %d on %s: %d flip-flops' % (index, clock, length))
    missing = scan - on_chain
    check.expect(not missing, '%d scan flip-flops on no chain, such as %s' % (len(missing), sorted(missing)[:1]))

    print('floorplan check: %s, %d failures' % ('PASS' if check.failures == 0 else 'FAIL', check.failures))
    return 1 if check.failures else 0


if __name__ == '__main__':
    sys.exit(main())
