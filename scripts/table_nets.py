#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from check_floorplan import read_def
from floorplan_tables import plain, rst_table

TABLE = re.compile(r'^u_solver\.g_lane\[(\d+)\]\.u_lane\.u_table\.u_ram$')
KINDS = [('read data', re.compile(r'^rd_out\[\d+\]$')), ('address', re.compile(r'^addr_in\[\d+\]$'))]


class NetsError(Exception):
    pass


# each pin's place in its master, the mean of its port's rectangles
def pin_places(paths, masters):
    places = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        rectangles = []
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1] if words[1] in masters else None
                elif macro is None:
                    continue
                elif words[0] == 'PIN':
                    pin = words[1]
                    rectangles = []
                elif words[0] == 'RECT' and pin:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    rectangles.append(((x0 + x1) / 2, (y0 + y1) / 2))
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    if rectangles:
                        places[macro][pin] = (sum(r[0] for r in rectangles) / len(rectangles),
                                              sum(r[1] for r in rectangles) / len(rectangles))
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return places


def sizes(paths, masters):
    result = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ['MACRO']:
                    macro = words[1] if words[1] in masters else None
                elif macro and words[:1] == ['SIZE']:
                    result[macro] = (float(words[1]), float(words[3]))
    return result


# a pin's place in the layout; turned masters take their centre, which the
# floorplan check keeps off every macro
def place_of(component, pin, places, size):
    master, (x, y, orientation) = component
    width, height = size[master]
    local = places.get(master, {}).get(pin)
    if local is None or orientation not in ('N', 'S', 'FN', 'FS'):
        return (x + width / 2, y + height / 2)
    px, py = local
    if orientation in ('S', 'FN'):
        px = width - px
    if orientation in ('S', 'FS'):
        py = height - py
    return (x + px, y + py)


# routed length of each net, from the paths of its wiring in the NETS
# section; a via keeps the point, and RECT patches and virtual joins add no wire
def routed_lengths(path, wanted):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r'^\s*UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    match = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    if not match:
        raise NetsError('%s has no whole NETS section' % path)
    lengths = {}
    for statement in match.group(1).split(';'):
        name = re.match(r'\s*-\s+(\S+)', statement)
        if not name or name.group(1) not in wanted:
            continue
        wiring = re.findall(r'\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b([^+]*)', statement)
        if not wiring:
            continue
        total = 0.0
        for segment in (part for body in wiring for part in re.split(r'\bNEW\b', body)):
            segment = re.sub(r'RECT\s*\([^)]*\)', ' ', segment)
            last = None
            for virtual, point in re.findall(r'(VIRTUAL\s*)?\(\s*([^)]*)\)', segment):
                values = point.split()
                x = last[0] if values[0] == '*' else float(values[0])
                y = last[1] if values[1] == '*' else float(values[1])
                if last is not None and not virtual:
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        lengths[name.group(1)] = total / units
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    arguments = parser.parse_args()

    try:
        _, _, components, pins, nets, _ = read_def(arguments.def_path)
        tables = {name: int(TABLE.match(plain(name)).group(1)) for name in components if TABLE.match(plain(name))}
        if not tables:
            raise NetsError('no kernel table in %s' % arguments.def_path)
        unplaced = [name for name in components if components[name][1] is None]
        if unplaced:
            raise NetsError('%d components are not placed, such as %s' % (len(unplaced), plain(unplaced[0])))

        chosen = {}
        for net, members in nets.items():
            loads = [member for member in members if member[0] not in tables]
            for instance, pin in members:
                for kind, pattern in KINDS:
                    if instance in tables and pattern.match(pin) and loads:
                        chosen[net] = (tables[instance], kind)
        masters = {components[instance][0] for net in chosen for instance, _ in nets[net] if instance != 'PIN'}
        places = pin_places(arguments.lef, masters)
        size = sizes(arguments.lef, masters)
        missing = sorted(masters - set(size))
        if missing:
            raise NetsError('no LEF for %s' % missing[0])
        routed = routed_lengths(arguments.def_path, chosen)
    except (OSError, ValueError, AttributeError, NetsError) as error:
        print('FAIL table nets: %s' % error)
        return 1

    figures = collections.defaultdict(lambda: {'nets': 0, 'length': 0.0, 'estimate': 0.0, 'routed': 0})
    for net, (lane, kind) in chosen.items():
        points = []
        for instance, pin in nets[net]:
            if instance == 'PIN':
                points.append(pins[pin]['at'])
            else:
                points.append(place_of(components[instance], pin, places, size))
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        estimate = max(xs) - min(xs) + max(ys) - min(ys)
        entry = figures[(lane, kind)]
        entry['nets'] += 1
        entry['estimate'] += estimate
        entry['length'] += routed.get(net, estimate)
        entry['routed'] += net in routed

    header = [['Lane', 'Read data', 'Read data', 'Read data', 'Address', 'Address', 'Address'],
              ['', 'nets', 'wire (um)', 'HPWL (um)', 'nets', 'wire (um)', 'HPWL (um)']]
    rows = []
    sums = collections.Counter()
    for lane in sorted(set(tables.values())):
        line = ['%d' % lane]
        for kind, _ in KINDS:
            entry = figures[(lane, kind)]
            line += ['%d' % entry['nets'], '{:,.1f}'.format(entry['length']), '{:,.1f}'.format(entry['estimate'])]
            for key in ('nets', 'length', 'estimate', 'routed'):
                sums[(kind, key)] += entry[key]
        rows.append(line)
    line = ['all']
    for kind, _ in KINDS:
        line += ['%d' % sums[(kind, 'nets')], '{:,.1f}'.format(sums[(kind, 'length')]),
                 '{:,.1f}'.format(sums[(kind, 'estimate')])]
    rows.append(line)
    print('\n'.join(rst_table(header, rows)))
    nets_routed = sum(sums[(kind, 'routed')] for kind, _ in KINDS)
    print('table nets: %s, %d nets, %d routed, %d by the half-perimeter of their pins'
          % (arguments.def_path, len(chosen), nets_routed, len(chosen) - nets_routed))
    return 0


if __name__ == '__main__':
    sys.exit(main())
