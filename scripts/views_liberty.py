#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import views_lef  # noqa: E402

DIRECTIONS = {'INPUT': 'input', 'OUTPUT': 'output', 'INOUT': 'bidirect'}


class Failure(Exception):
    pass


def read_text(path):
    opener = gzip.open if str(path).endswith('.gz') else open
    with opener(path, 'rt') as stream:
        return stream.read()


def attribute(text, name, path):
    match = re.search(r'^\s*%s\s*:\s*([-\d.]+)\s*;' % name, text, re.M)
    if not match:
        raise Failure('%s has no %s' % (path, name))
    return float(match.group(1))


def groups(text, keyword):
    """(name, body) of each group KEYWORD("name") { ... }, by brace count"""
    found = []
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth = 1
        at = match.end()
        while depth and at < len(text):
            if text[at] == '{':
                depth += 1
            elif text[at] == '}':
                depth -= 1
            at += 1
        found.append((match.group(1), text[match.end():at - 1]))
    return found


def late_clock_to_output(path):
    """mean late clock-to-output delay of each output pin, over its rise and fall tables"""
    delays = {}
    for name, body in groups(read_text(path), 'pin'):
        if not re.search(r'direction\s*:\s*output', body):
            continue
        for _, timing in groups(body, 'timing'):
            if 'rising_edge' not in timing or 'sdf_cond' in timing:
                continue
            values = []
            for table in ('cell_rise', 'cell_fall'):
                for _, values_body in groups(timing, table):
                    values += [float(value) for value in re.findall(r'-?\d+(?:\.\d+)?(?:e-?\d+)?',
                                                                    ''.join(re.findall(r'values\s*\((.*?)\)', values_body, re.S)))]
            if values:
                delays[name] = sum(values) / len(values)
    return delays


def check(model, readback, lef, kit, corner):
    failures = []
    text = read_text(model)

    # written at its corner
    library = re.search(r'^library\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    if not library or library.group(1) != 'fltx_%s' % corner:
        failures.append('library is %s, not fltx_%s' % (library.group(1) if library else 'unnamed', corner))
    kit_text = read_text(kit)
    for name in ('nom_voltage', 'nom_temperature'):
        if abs(attribute(text, name, model) - attribute(kit_text, name, kit)) > 1e-6:
            failures.append('%s %g differs from the cells at %s (%g, %s)'
                            % (name, attribute(text, name, model), corner, attribute(kit_text, name, kit), kit))

    # read back: the cell, its pins with their directions, and its arcs
    pins = {}
    arcs = 0
    for line in open(readback).read().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == 'pin':
            pins[words[1]] = words[2]
        elif len(words) == 2 and words[0] == 'arcs':
            arcs = int(words[1])
        else:
            failures.append('unparsed read-back line: %s' % line)
    if arcs == 0:
        failures.append('no timing arcs read back')
    expected = {name: DIRECTIONS.get(pin['direction'], pin['direction'])
                for name, pin in views_lef.read_lef(lef)['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    buses = {name.split('[')[0] for name in expected if '[' in name}
    for name in sorted(set(expected) - set(pins)):
        failures.append('pin %s of the abstract is missing' % name)
    for name in sorted(set(pins) - set(expected) - buses):
        failures.append('pin %s is not in the abstract' % name)
    for name in sorted(set(pins) & set(expected)):
        if pins[name] != expected[name]:
            failures.append('pin %s is %s, the abstract has %s' % (name, pins[name], expected[name]))

    for failure in failures[:20]:
        print('FAIL %s: %s' % (model, failure))
    print('timing model %s: %s, %d pins, %d arc sets, %s'
          % (model, corner, len([name for name in pins if name not in buses]), arcs,
             'FAIL, %d failures' % len(failures) if failures else 'PASS'))
    return not failures


def order(models):
    """each output's clock-to-output falls from the slowest corner to the fastest"""
    delays = [(path, late_clock_to_output(path)) for path in models]
    failures = []
    for (slow_path, slow), (fast_path, fast) in zip(delays, delays[1:]):
        if not slow:
            failures.append('%s has no clock-to-output arc' % slow_path)
        for name in sorted(slow):
            if name not in fast:
                failures.append('%s has no clock-to-output arc at %s' % (name, fast_path))
            elif not fast[name] < slow[name]:
                failures.append('%s: %.1f ps at %s is not below %.1f ps at %s'
                                % (name, fast[name], fast_path, slow[name], slow_path))
    for failure in failures[:20]:
        print('FAIL corners: %s' % failure)
    outputs = sorted(delays[0][1])
    example = outputs[0] if outputs else None
    print('timing model corners: %s%s'
          % (', '.join('%s %.1f ps' % (path, table.get(example, float('nan'))) for path, table in delays)
             + (' (%s, late clock-to-output); ' % example if example else '; '),
             'FAIL, %d failures' % len(failures) if failures else 'PASS'))
    return not failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    one = commands.add_parser('check', help='one model against its corner and the abstract')
    one.add_argument('--model', required=True)
    one.add_argument('--readback', required=True, help='pins and arcs as a fresh timer read them')
    one.add_argument('--lef', required=True)
    one.add_argument('--kit', required=True, help='a cell Liberty file of the same corner')
    one.add_argument('--corner', required=True)
    many = commands.add_parser('order', help='the models from the slowest corner to the fastest')
    many.add_argument('models', nargs='+')
    arguments = parser.parse_args()
    try:
        if arguments.command == 'check':
            passed = check(arguments.model, arguments.readback, arguments.lef, arguments.kit, arguments.corner)
        else:
            passed = order(arguments.models)
    except (OSError, Failure, views_lef.Failure, ValueError) as error:
        print('FAIL %s' % error)
        passed = False
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
