#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

KIT_SUFFIX = '_ASAP7_75t_R'
CELL = re.compile(r'^\s*([A-Za-z0-9]+)(_ASAP7_75t_(?:R|L|SL))\s', re.M)
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)$')


def read_kit(folder):
    modules = {}
    primitives = {}
    for path in sorted(pathlib.Path(folder).glob('asap7sc7p5t_*.v')):
        text = path.read_text()
        for match in re.finditer(r'^primitive\s+(\w+).*?^endprimitive', text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r'^module\s+(\w+)' + KIT_SUFFIX + r'\b.*?^endmodule', text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--kit', required=True, help='folder of the kit cell models')
    parser.add_argument('--netlist', required=True, nargs='+')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    modules, primitives = read_kit(arguments.kit)
    if not modules or not primitives:
        print('FAIL no cell models in %s' % arguments.kit)
        return 1

    used = set()
    for path in arguments.netlist:
        used.update(CELL.findall(pathlib.Path(path).read_text()))

    # the kit models only the regular threshold, so each other threshold
    # gets a renamed copy; physical cells get empty modules
    text = ['`timescale 1ns/10ps']
    text.extend(primitives.values())
    missing = []
    for base, suffix in sorted(used):
        if PHYSICAL.match(base):
            text.append('module %s%s;\nendmodule' % (base, suffix))
        elif base in modules:
            text.append(modules[base].replace(base + KIT_SUFFIX, base + suffix, 1))
        else:
            missing.append(base + suffix)
    if missing:
        print('FAIL no kit model for %s' % ' '.join(missing))
        return 1

    pathlib.Path(arguments.out).write_text('\n\n'.join(text) + '\n')
    print('cell models: %d cells from %d kit models' % (len(used), len(modules)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
