#!/usr/bin/env python3
import argparse
import re
import sys

PROCS = re.compile(r'^source\s+\S*/sdc\.tcl\s*$')
ARRIVAL = re.compile(r'^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$')
DELAY = re.compile(r'^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$')
ARRIVAL_WORDS = ('at_mean_arrival', 'mean_clock_arrival', '{*}', 'clock_arrival')


class Failure(Exception):
    pass


def logical_lines(path):
    """the SDC's lines, with continued lines joined, and their line numbers"""
    lines = []
    pending = ''
    start = 0
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not pending:
            start = number
        if line.endswith('\\'):
            pending += line[:-1] + ' '
            continue
        lines.append((start, pending + line))
        pending = ''
    if pending:
        raise Failure('%s ends in a continued line' % path)
    return lines


def read_arrivals(path):
    arrivals = {}
    for line in open(path).read().splitlines():
        words = line.split()
        if len(words) != 6 or words[0] != 'clock':
            raise Failure('unparsed line in %s: %s' % (path, line))
        arrivals[words[1]] = {'pin': words[2], 'early': float(words[3]), 'late': float(words[4]),
                              'mean': float(words[5])}
    if not arrivals:
        raise Failure('%s names no clock' % path)
    return arrivals


def model_sdc(source, out):
    """the constraints without set_driving_cell, whose delay the model would count into every arc"""
    kept = ['# %s without set_driving_cell, written by make views (scripts/views_sdc.py)\n' % source]
    dropped = 0
    for _, line in logical_lines(source):
        if line.lstrip().startswith('set_driving_cell'):
            dropped += 1
            continue
        kept.append(line + '\n')
    with open(out, 'w') as stream:
        stream.writelines(kept)
    print('model constraints %s: %d set_driving_cell lines left out' % (out, dropped))


def plain_delay(command, clock, arrival, words, source, number):
    """one port delay, counted from the clock's edge at the port instead of from its reference register"""
    sides = [word for word in words if word in ('-max', '-min')]
    if len(sides) != 1:
        raise Failure('%s:%d: a port delay needs exactly one of -max and -min' % (source, number))
    at = words.index(sides[0])
    if at + 1 >= len(words):
        raise Failure('%s:%d: no value after %s' % (source, number, sides[0]))
    try:
        value = float(words[at + 1])
    except ValueError:
        raise Failure('%s:%d: %s is not a number' % (source, number, words[at + 1]))
    # an input is launched, and an output captured, at the reference register's
    # late arrival for setup and its early one for hold, as the timer does
    if command == 'set_input_delay':
        value += arrival['late'] if sides[0] == '-max' else arrival['early']
    else:
        value -= arrival['early'] if sides[0] == '-max' else arrival['late']
    rest = words[:at] + [sides[0], '%.1f' % value] + words[at + 2:]
    return '%s -clock %s %s' % (command, clock, ' '.join(rest))


def plain_sdc(source, arrivals_path, mode, corner, out):
    arrivals = read_arrivals(arrivals_path)
    lines = ['# plain SDC of fltx in %s at %s, written by make views (scripts/views_sdc.py) from %s on the final layout\n'
             % (mode, corner, source)]
    clocks = {}
    delays = 0
    procs_sourced = False
    for number, line in logical_lines(source):
        text = line.strip()
        if text.startswith('#') or not text:
            lines.append(line + '\n')
            continue
        if PROCS.match(text):
            procs_sourced = True
            lines.append('# the clock tree is built, and the port delays below count from the clock edge at the port\n')
            lines.append('set_propagated_clock [all_clocks]\n')
            continue
        match = ARRIVAL.match(text)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                raise Failure('%s:%d: no arrival of %s in %s' % (source, number, clock, arrivals_path))
            clocks[variable] = clock
            arrival = arrivals[clock]
            lines.append('# %s reaches the register nearest its mean arrival at %.1f ps early and %.1f ps late at %s\n'
                         % (clock, arrival['early'], arrival['late'], corner))
            continue
        match = DELAY.match(text)
        if match:
            command, variable, rest = match.groups()
            if variable not in clocks:
                raise Failure('%s:%d: $%s is not set from at_mean_arrival' % (source, number, variable))
            clock = clocks[variable]
            lines.append(plain_delay(command, clock, arrivals[clock], rest.split(), source, number) + '\n')
            delays += 1
            continue
        if text.startswith('source') or any(word in text for word in ARRIVAL_WORDS) \
                or any('$' + variable in text for variable in clocks):
            raise Failure('%s:%d: unparsed line: %s' % (source, number, text))
        lines.append(line + '\n')
    if clocks and not procs_sourced:
        raise Failure('%s uses at_mean_arrival without sourcing the file that defines it' % source)
    with open(out, 'w') as stream:
        stream.writelines(lines)
    print('plain constraints %s: %d port delays resolved at %s' % (out, delays, corner))


def read_slacks(path):
    slacks = {}
    for line in open(path).read().splitlines():
        words = line.split()
        if len(words) != 3:
            raise Failure('unparsed line in %s: %s' % (path, line))
        slacks[words[0]] = (float(words[1]), float(words[2]))
    if not slacks:
        raise Failure('%s holds no port' % path)
    return slacks


def messages(path):
    return {line.strip() for line in open(path) if re.match(r'\s*(\[(WARNING|ERROR)|Error)', line)}


def compare(project_path, plain_path, project_log, plain_log, name):
    """the plain SDC reads cleanly and times no port easier than the project's constraints"""
    failures = ['new message: %s' % line for line in sorted(messages(plain_log) - messages(project_log))]
    project = read_slacks(project_path)
    plain = read_slacks(plain_path)
    for port in sorted(set(project) - set(plain)):
        failures.append('%s has no budget in the plain SDC' % port)
    for port in sorted(set(plain) - set(project)):
        failures.append('%s has a budget only in the plain SDC' % port)
    harder = 0.0
    # its numbers are rounded to 0.1 ps
    for port in sorted(set(project) & set(plain)):
        for check, before, after in zip(('setup', 'hold'), project[port], plain[port]):
            if after > before + 0.1:
                failures.append('%s %s slack %.2f ps, %.2f ps with the project constraints' % (port, check, after, before))
            elif after < before and before < 1e20:
                harder = max(harder, before - after)
    for failure in failures[:20]:
        print('FAIL %s: %s' % (name, failure))
    worst = min(min(slack) for slack in plain.values())
    print('plain constraints %s: %d ports, at most %.1f ps harder than the project constraints, worst port slack %.1f ps, %s'
          % (name, len(plain), harder, worst, 'FAIL, %d failures' % len(failures) if failures else 'PASS'))
    return not failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    model = commands.add_parser('model', help='the constraints for the timing models')
    model.add_argument('--sdc', required=True)
    model.add_argument('--out', required=True)
    plain = commands.add_parser('plain', help='plain SDC with the budgets resolved')
    plain.add_argument('--sdc', required=True)
    plain.add_argument('--arrivals', required=True, help='reference registers and their arrivals, in ps')
    plain.add_argument('--mode', required=True)
    plain.add_argument('--corner', required=True)
    plain.add_argument('--out', required=True)
    against = commands.add_parser('compare', help='port slacks of the plain SDC against the project constraints')
    against.add_argument('--project', required=True, help='port slacks with the project constraints')
    against.add_argument('--plain', required=True, help='port slacks with the plain SDC')
    against.add_argument('--project-log', required=True)
    against.add_argument('--plain-log', required=True)
    against.add_argument('--name', required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == 'model':
            model_sdc(arguments.sdc, arguments.out)
        elif arguments.command == 'plain':
            plain_sdc(arguments.sdc, arguments.arrivals, arguments.mode, arguments.corner, arguments.out)
        elif not compare(arguments.project, arguments.plain, arguments.project_log, arguments.plain_log,
                         arguments.name):
            return 1
    except (OSError, Failure, ValueError) as error:
        print('FAIL %s' % error)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
