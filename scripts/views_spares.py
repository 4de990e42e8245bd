#!/usr/bin/env python3
"""The spare map of the hand-off views, written from the final DEF: one line a
spare cell with its instance, cell, cluster, lower-left corner in um from the
die's origin and DEF orientation. It stops on a layout without spares or on a
spare that is not placed."""
import argparse
import re
import sys

from check_floorplan import read_def


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    _, _, components, _, _, _ = read_def(arguments.def_path)
    spares = sorted((name, value) for name, value in components.items() if name.startswith('spare_'))
    if not spares:
        print('FAIL spare map: no spare cell in %s' % arguments.def_path)
        return 1
    lines = ['instance,cell,cluster,x_um,y_um,orientation']
    for name, (master, location) in spares:
        match = re.match(r'^(spare_c\d+)_', name)
        if location is None or match is None:
            print('FAIL spare map: %s is %s' % (name, 'not placed' if location is None else 'in no cluster'))
            return 1
        lines.append('%s,%s,%s,%.3f,%.3f,%s' % (name, master, match.group(1), location[0], location[1], location[2]))
    with open(arguments.out, 'w') as out:
        out.write('# spare cells of the final layout, written by scripts/views_spares.py from the final DEF\n')
        out.write('\n'.join(lines) + '\n')
    clusters = len({line.split(',')[2] for line in lines[1:]})
    print('spare map %s: %d cells in %d clusters' % (arguments.out, len(spares), clusters))
    return 0


if __name__ == '__main__':
    sys.exit(main())
