#!/usr/bin/env python3
"""The spare map of the hand-off views, written from the final DEF: one line a
spare cell with its instance, cell, cluster, lower-left corner in um from the
die's origin and DEF orientation, and after a metal-only change the patch
line that each used spare carries (empty for a free one). It stops on a
layout without spares, on a spare that is not placed, and on a used spare
that the layout lacks."""
import argparse
import re
import sys

from check_floorplan import read_def


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--used', help="a metal-only change's map of the spares it took")
    arguments = parser.parse_args()

    used = {}
    if arguments.used:
        with open(arguments.used) as used_map:
            for line in used_map:
                words = line.split()
                if words and not words[0].startswith('#'):
                    used[words[1]] = words[0]

    _, _, components, _, _, _ = read_def(arguments.def_path)
    spares = sorted((name, value) for name, value in components.items() if name.startswith('spare_'))
    if not spares:
        print('FAIL spare map: no spare cell in %s' % arguments.def_path)
        return 1
    lines = ['instance,cell,cluster,x_um,y_um,orientation,used_as']
    for name, (master, location) in spares:
        match = re.match(r'^(spare_c\d+)_', name)
        if location is None or match is None:
            print('FAIL spare map: %s is %s' % (name, 'not placed' if location is None else 'in no cluster'))
            return 1
        lines.append('%s,%s,%s,%.3f,%.3f,%s,%s' % (name, master, match.group(1), location[0], location[1], location[2],
                                                  used.get(name, '')))
    missing = sorted(set(used) - {name for name, _ in spares})
    if missing:
        print('FAIL spare map: used spares not in the layout: %s' % ' '.join(missing))
        return 1
    with open(arguments.out, 'w') as out:
        out.write('# spare cells of the final layout, written by scripts/views_spares.py from the final DEF\n')
        out.write('\n'.join(lines) + '\n')
    clusters = len({line.split(',')[2] for line in lines[1:]})
    print('spare map %s: %d cells in %d clusters, %d used' % (arguments.out, len(spares), clusters, len(used)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
