#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from check_floorplan import Check, read_def, read_lef

KIT_GATE = re.compile(r'^ICGx\d+\w*_ASAP7_75t_(L|SL|R)$')
CLOCK_PASSING = re.compile(r'^(BUF|INV)')


def connections(nets, masters, components):
    net_of = {}
    drivers = {}
    ports = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == 'PIN':
                ports[net].append(pin)
                continue
            net_of[(instance, pin)] = net
            master = masters.get(components.get(instance, ('', None))[0])
            if master and master['pins'].get(pin) == 'OUTPUT':
                drivers[net] = (instance, pin)
    return net_of, drivers, ports


# none if the net hangs on the port through buffers and an even number of
# inverters, or else the reason
def trace(net, port, net_of, drivers, ports, components):
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if port in ports.get(net, []):
            return None if inversions % 2 == 0 else 'inverted from %s' % port
        if net not in drivers:
            if ports.get(net):
                return 'reaches port %s, not %s' % (ports[net][0], port)
            return 'net %s has no driver' % net
        instance, _ = drivers[net]
        master = components[instance][0]
        if not CLOCK_PASSING.match(master):
            return 'reaches %s (%s) before %s' % (instance, master, port)
        inversions += master.startswith('INV')
        net = net_of.get((instance, 'A'))
        if net is None:
            return '%s has no input net' % instance
    return 'loop at %s' % net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--macros', nargs='+', required=True, help='MASTER:COUNT for each memory')
    parser.add_argument('--clock', default='core_clk')
    parser.add_argument('--scan-enable', default='scan_en')
    arguments = parser.parse_args()

    expected = {}
    for item in arguments.macros:
        master, count = item.split(':')
        expected[master] = int(count)

    check = Check()
    try:
        masters = read_lef(arguments.lef)
        _, _, components, _, nets, _ = read_def(arguments.def_path)
    except (OSError, AttributeError, ValueError) as error:
        print('FAIL layout not read: %s' % error)
        return 1
    net_of, drivers, ports = connections(nets, masters, components)

    found = collections.Counter()
    print('%-48s %-62s %-22s %s' % ('macro', 'gate', 'gate cell', 'gate CLK net'))
    for name in sorted(components):
        master = components[name][0]
        if not masters.get(master, {}).get('class', '').startswith('BLOCK'):
            continue
        found[master] += 1
        check.expect(master in expected, 'macro %s is a %s, not a listed memory' % (name, master))
        if not check.expect(name.endswith('.u_ram'), 'macro %s is not named WRAPPER.u_ram' % name):
            continue
        gate = name[:-len('.u_ram')] + '.u_clock_gate.u_icg'
        gate_cell = components.get(gate, ('-', None))[0]
        gate_clock = net_of.get((gate, 'CLK'), '-')
        print('%-48s %-62s %-22s %s' % (name, gate if gate in components else '-', gate_cell, gate_clock))

        clock = net_of.get((name, 'clk'))
        if not check.expect(clock is not None, '%s: clk is not connected' % name):
            continue
        source = drivers.get(clock)
        if source is None:
            check.expect(False, '%s: clk on %s, which no cell drives' % (name, clock))
        elif source != (gate, 'GCLK'):
            check.expect(False, '%s: clk on %s driven by %s/%s (%s), not by its gate %s/GCLK'
                         % (name, clock, source[0], source[1], components[source[0]][0], gate))
        others = [pin for pin in nets[clock] if pin != (name, 'clk') and pin != source]
        check.expect(not others, '%s: clock net %s also reaches %s'
                     % (name, clock, ' '.join('/'.join(pin) for pin in others[:4])))

        if not check.expect(gate in components, '%s: no gate %s in the layout' % (name, gate)):
            continue
        check.expect(KIT_GATE.match(gate_cell),
                     '%s: gate %s is a %s, not a clock gate of the kit' % (name, gate, gate_cell))
        problem = trace(gate_clock, arguments.clock, net_of, drivers, ports, components) if gate_clock != '-' \
            else 'CLK is not connected'
        check.expect(problem is None, '%s: gate %s is off the %s tree: %s' % (name, gate, arguments.clock, problem))
        enable = net_of.get((gate, 'SE'))
        problem = trace(enable, arguments.scan_enable, net_of, drivers, ports, components) if enable \
            else 'SE is not connected'
        check.expect(problem is None,
                     '%s: gate %s test enable is off %s: %s' % (name, gate, arguments.scan_enable, problem))

    print('macros: %s' % ', '.join('%d %s' % (found[master], master) for master in sorted(set(found) | set(expected))))
    for master, count in expected.items():
        check.expect(found[master] == count, '%d %s in the layout, not %d' % (found[master], master, count))
    print('macro clocks: %s, %d failures' % ('PASS' if check.failures == 0 else 'FAIL', check.failures))
    return 1 if check.failures else 0


if __name__ == '__main__':
    sys.exit(main())
