#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    die = [int(value) / units for value in re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M).groups()]
    section = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.M | re.S)
    if not section:
        raise SystemExit('FAIL no special nets in %s' % path)
    straps = {}
    for net in re.split(r'^\s*- ', section.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        for match in re.finditer(r'(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)', net):
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == '*' else x2
            y2 = y1 if y2 == '*' else y2
            straps.setdefault((name, layer), []).append(
                (int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--layer', default='M9')
    parser.add_argument('--columns', type=int, default=5)
    parser.add_argument('--rows', type=int, default=4)
    arguments = parser.parse_args()

    die, straps = read_def(arguments.def_path)
    width = die[2] - die[0]
    height = die[3] - die[1]
    lines = ['[power]']
    # bumps on a checkerboard: the two rails alternate along x, a column
    # pitch of a fifth of the die, a row pitch of a quarter of it; each bump
    # lands on the nearest strap of its own rail
    for rail, phase in (('VDD', 0.5), ('VSS', 1.5)):
        vertical = [s for s in straps.get((rail, arguments.layer), []) if s[0] == s[2]]
        if not vertical:
            print('FAIL no vertical %s strap of %s in %s' % (arguments.layer, rail, arguments.def_path))
            return 1
        points = []
        for row in range(arguments.rows):
            y = round(die[1] + height * (2 * row + 1) / (2 * arguments.rows), 1)
            for column in range(arguments.columns):
                x = die[0] + width * (2 * column + phase) / (2 * arguments.columns)
                along = [s for s in vertical if min(s[1], s[3]) <= y <= max(s[1], s[3])]
                if not along:
                    print('FAIL no %s strap of %s crosses y = %.1f' % (arguments.layer, rail, y))
                    return 1
                strap = min(along, key=lambda s: abs(s[0] - x))
                points.append('["%s", %.3f, %.1f]' % (arguments.layer, strap[0], y))
        lines.append('sources.%s = [' % rail)
        for start in range(0, len(points), arguments.columns):
            lines.append('  ' + ', '.join(points[start:start + arguments.columns]) + ',')
        lines.append(']')
    print('\n'.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())
