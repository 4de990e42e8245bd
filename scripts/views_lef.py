#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = '# abstract of the routed fltx, written by make views (flow/views_abstract.tcl, scripts/views_lef.py)\n'
DIRECTIONS = {'INPUT': 'INPUT', 'OUTPUT': 'OUTPUT', 'INOUT': 'INOUT', 'FEEDTHRU': 'INOUT'}


class Failure(Exception):
    pass


def orient(orientation, x, y):
    return {
        'N': (x, y), 'S': (-x, -y), 'E': (y, -x), 'W': (-y, x),
        'FN': (-x, y), 'FS': (x, -y), 'FE': (y, x), 'FW': (-y, -x),
    }[orientation]


def read_def(path):
    """die, units, pins and supply wires of a DEF; stops at the nets, which it does not need"""
    design = None
    die = None
    units = None
    pins = {}
    wires = []
    section = None
    pin = None
    shapes = []
    net = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == 'DESIGN' and section is None:
                design = words[1]
            elif words[0] == 'UNITS' and section is None:
                units = int(words[3])
            elif words[0] == 'DIEAREA':
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                if len(numbers) != 4:
                    raise Failure('%s: DIEAREA is not one rectangle: %s' % (path, line.strip()))
                die = tuple(numbers)
            elif words[0] in ('PINS', 'SPECIALNETS'):
                section = words[0]
            elif words[0] == 'END' and len(words) > 1 and words[1] == section:
                if section == 'SPECIALNETS':
                    break
                section = None
            elif words[0] == 'NETS':
                break
            elif section == 'PINS':
                if words[0] == '-':
                    pin = {'name': words[1], 'direction': None, 'use': 'SIGNAL', 'shapes': []}
                    shapes = []
                    pins[words[1]] = pin
                for keyword, value in re.findall(r'\+ (DIRECTION|USE) (\w+)', line):
                    pin[keyword.lower()] = value
                for layer, x1, y1, x2, y2 in re.findall(
                        r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line):
                    shapes.append((layer, int(x1), int(y1), int(x2), int(y2)))
                place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', line)
                if place:
                    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                    for layer, x1, y1, x2, y2 in shapes:
                        ax, ay = orient(orientation, x1, y1)
                        bx, by = orient(orientation, x2, y2)
                        pin['shapes'].append((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
                    shapes = []
            elif section == 'SPECIALNETS':
                if words[0] == '-':
                    net = words[1]
                wire = re.search(r'(?:ROUTED|NEW) (\S+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)', line)
                if wire and net:
                    layer, width = wire.group(1), int(wire.group(2))
                    x1, y1 = int(wire.group(3)), int(wire.group(4))
                    x2 = x1 if wire.group(5) == '*' else int(wire.group(5))
                    y2 = y1 if wire.group(6) == '*' else int(wire.group(6))
                    half = width // 2
                    if x1 == x2:
                        wires.append((net, layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                    else:
                        wires.append((net, layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    if die is None or units is None or design is None:
        raise Failure('%s: no DESIGN, DIEAREA or UNITS' % path)
    if not pins:
        raise Failure('%s: no PINS' % path)
    for name, pin in pins.items():
        if not pin['shapes'] or pin['direction'] is None:
            raise Failure('%s: pin %s has no placed shape or no direction' % (path, name))
    return design, die, units, pins, wires


def read_lef(path):
    text = open(path).read()
    macros = re.findall(r'^MACRO (\S+)', text, re.M)
    if len(macros) != 1:
        raise Failure('%s holds %d macros, not one' % (path, len(macros)))
    size = re.search(r'^\s*SIZE (\S+) BY (\S+) ;', text, re.M)
    if not size:
        raise Failure('%s: no SIZE' % path)
    pins = {}
    for name, body in re.findall(r'^  PIN (\S+)\n(.*?)^  END \1$', text, re.M | re.S):
        direction = re.search(r'DIRECTION (\w+)', body)
        use = re.search(r'USE (\w+)', body)
        pins[name] = {
            'direction': direction.group(1) if direction else None,
            'use': use.group(1) if use else 'SIGNAL',
            'shapes': layer_rects(body),
        }
    obstructions = re.search(r'^  OBS\n(.*?)^  END$', text, re.M | re.S)
    return {
        'name': macros[0],
        'size': (float(size.group(1)), float(size.group(2))),
        'pins': pins,
        'obstructions': layer_rects(obstructions.group(1)) if obstructions else [],
    }


def layer_rects(body):
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.replace(';', ' ').split()
        if len(words) >= 2 and words[0] == 'LAYER':
            layer = words[1]
        elif len(words) == 5 and words[0] == 'RECT':
            rects.append((layer,) + tuple(float(value) for value in words[1:]))
        elif words and words[0] == 'RECT':
            raise Failure('unparsed LEF line: %s' % line.strip())
    return rects


def microns(shape, units):
    return (shape[0],) + tuple(round(value / units, 4) for value in shape[1:])


def rounded(shape):
    return (shape[0],) + tuple(round(value, 4) for value in shape[1:])


def check(lef_path, def_path, signal_layers, supply_layer):
    design, die, units, def_pins, wires = read_def(def_path)
    lef = read_lef(lef_path)
    failures = []
    if lef['name'] != design:
        failures.append('macro %s, the DEF holds %s' % (lef['name'], design))
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units

    # outline
    if abs(lef['size'][0] - width) > 0.5 / units or abs(lef['size'][1] - height) > 0.5 / units:
        failures.append('size %g x %g um differs from the die of %s, %g x %g um'
                        % (lef['size'][0], lef['size'][1], def_path, width, height))
    edges = (die[0] / units, die[1] / units, die[2] / units, die[3] / units)

    # pins
    for name in sorted(set(def_pins) - set(lef['pins'])):
        failures.append('pin %s of the DEF is missing' % name)
    for name in sorted(set(lef['pins']) - set(def_pins)):
        failures.append('pin %s is not in the DEF' % name)
    signal_pins = 0
    for name in sorted(set(def_pins) & set(lef['pins'])):
        expected = def_pins[name]
        found = lef['pins'][name]
        if found['direction'] != DIRECTIONS.get(expected['direction']):
            failures.append('pin %s is %s, the DEF has %s' % (name, found['direction'], expected['direction']))
        if found['use'] != expected['use']:
            failures.append('pin %s is USE %s, the DEF has %s' % (name, found['use'], expected['use']))
        shapes = sorted(rounded(shape) for shape in found['shapes'])
        if shapes != sorted(microns(shape, units) for shape in expected['shapes']):
            failures.append('pin %s has shapes %s, the DEF has %s'
                            % (name, shapes[:2], sorted(microns(shape, units) for shape in expected['shapes'])[:2]))
        if expected['use'] in ('POWER', 'GROUND'):
            if any(shape[0] != supply_layer for shape in shapes):
                failures.append('supply pin %s has shapes off %s' % (name, supply_layer))
            continue
        signal_pins += 1
        for shape in shapes:
            if shape[0] not in signal_layers:
                failures.append('pin %s is on %s, not a signal layer' % (name, shape[0]))
            touches = (abs(shape[1] - edges[0]) < 1e-4 or abs(shape[2] - edges[1]) < 1e-4
                       or abs(shape[3] - edges[2]) < 1e-4 or abs(shape[4] - edges[3]) < 1e-4)
            if not touches:
                failures.append('pin %s at %s does not reach the die edge' % (name, shape[1:]))
    supplies = [name for name, pin in lef['pins'].items() if pin['use'] in ('POWER', 'GROUND')]
    if sorted(pin['use'] for pin in lef['pins'].values() if pin['use'] in ('POWER', 'GROUND')) != ['GROUND', 'POWER']:
        failures.append('supply pins %s, not one power and one ground' % supplies)

    # obstructions: whole die on every signal layer, none on the supply pin layer
    for layer in signal_layers:
        covered = any(shape[0] == layer and shape[1] <= edges[0] + 1e-4 and shape[2] <= edges[1] + 1e-4
                      and shape[3] >= edges[2] - 1e-4 and shape[4] >= edges[3] - 1e-4
                      for shape in lef['obstructions'])
        if not covered:
            failures.append('%s is not obstructed over the whole die' % layer)
    if any(shape[0] == supply_layer for shape in lef['obstructions']):
        failures.append('%s carries an obstruction over the supply pins' % supply_layer)

    # every supply wire on the pin layer is a pin
    pin_shapes = {}
    for pin in def_pins.values():
        for shape in pin['shapes']:
            pin_shapes.setdefault(shape[0], []).append(shape)
    for net, layer, x1, y1, x2, y2 in wires:
        if layer != supply_layer:
            continue
        if net not in def_pins or not any(
                px1 <= x1 and py1 <= y1 and px2 >= x2 and py2 >= y2
                for _, px1, py1, px2, py2 in def_pins[net]['shapes']):
            failures.append('%s wire of %s at (%g %g) (%g %g) is not within a pin'
                            % (layer, net, x1 / units, y1 / units, x2 / units, y2 / units))

    for failure in failures[:20]:
        print('FAIL %s: %s' % (lef_path, failure))
    print('abstract %s: %s x %s um, %d signal pins, %d supply pins, %d obstructions, %s'
          % (lef_path, lef['size'][0], lef['size'][1], signal_pins, len(supplies), len(lef['obstructions']),
             'FAIL, %d failures' % len(failures) if failures else 'PASS'))
    return not failures


def open_supply_layer(raw_path, out_path, supply_layer):
    """drops the obstruction of the supply pin layer, which the writer lays over the pins"""
    lines = open(raw_path).read().splitlines(keepends=True)
    kept = []
    inside = False
    dropping = False
    dropped = 0
    for line in lines:
        words = line.replace(';', ' ').split()
        if line.startswith('  OBS'):
            inside = True
        elif inside and line.rstrip() == '  END':
            inside = False
            dropping = False
        elif inside and words and words[0] == 'LAYER':
            dropping = words[1] == supply_layer
            if dropping:
                dropped += 1
                continue
        if inside and dropping:
            continue
        kept.append(line)
    if kept and kept[0].startswith('# generated-by'):
        kept[0] = HEADER
    else:
        kept.insert(0, HEADER)
    with open(out_path, 'w') as out:
        out.writelines(kept)
    return dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True, help='abstract to check, or to write from --raw')
    parser.add_argument('--raw', help='abstract as the layout tool wrote it')
    parser.add_argument('--def', dest='def_path', required=True, help='final DEF of the layout')
    parser.add_argument('--signal-layers', nargs='+', required=True)
    parser.add_argument('--supply-layer', required=True)
    arguments = parser.parse_args()
    try:
        if arguments.raw:
            open_supply_layer(arguments.raw, arguments.lef, arguments.supply_layer)
        passed = check(arguments.lef, arguments.def_path, arguments.signal_layers, arguments.supply_layer)
    except (OSError, Failure, KeyError, ValueError) as error:
        print('FAIL %s: %s' % (arguments.lef, error))
        passed = False
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
