#!/usr/bin/env python3
"""Spare cells of a layout against the spare map that detailed placement wrote.

Every spare of the map must be in the layout with its cell, place and
orientation, every spare input on its cluster's tie, every spare output unread,
each cluster of the planned mix in LVT, and no spare in a macro's halo. After
a metal-only change, the spares that the change's map names must carry the
connections that its patch gives them, a flip-flop's clock on a leaf of its
clock's tree; every other spare stays tied and unread. The check prints the
count of each cell type, the spare area and the largest distance from a
placed flip-flop to the nearest cluster, and fails on any miss or on a
distance over the reach.
"""
import argparse
import collections
import math
import re
import sys

from check_floorplan import Check, read_def, read_lef

# a cluster's mix by function: two scan flip-flops, one each of the gates,
# two inverters, a buffer and the tie
MIX = {'SDFH': 2, 'NAND2': 1, 'NOR2': 1, 'AND2': 1, 'OR2': 1, 'XOR2': 1, 'AOI22': 1, 'OAI22': 1,
       'INV': 2, 'BUF': 1, 'TIELO': 1}
BUFFER_DRIVES = (2, 3, 4)
FLOP = re.compile(r'^(SDF|DFF|ASYNC_DFF)')
CLUSTER = re.compile(r'^(spare_c\d+)_')


def function(master):
    match = re.match(r'^([A-Z]+[0-9]*?)(x|xp)(\d+)', master)
    return (match.group(1), int(match.group(3))) if match else (master, 0)


def read_map(path):
    spares = {}
    with open(path) as spare_map:
        for line in spare_map:
            if line.startswith('#') or not line.strip():
                continue
            name, master, cluster, x, y, orientation = line.split()
            spares[name] = (master, cluster, float(x), float(y), orientation)
    return spares


FIXED_STATUS = {'FIRM', 'LOCKED', 'FIXED', 'COVER'}


def read_status(path, check):
    instances = {}
    nets = {}
    ended = False
    try:
        with open(path) as status:
            for line in status:
                words = line.split()
                if not words or words[0].startswith('#'):
                    continue
                if words[0] == 'end' and len(words) == 2:
                    ended = int(words[1]) == len(instances)
                elif words[0] == 'instance' and len(words) == 4 and words[2] in ('0', '1'):
                    instances[words[1]] = (words[2] == '1', words[3])
                elif words[0] == 'net' and len(words) == 4 and words[2] in ('0', '1'):
                    nets[words[1]] = words[2] == '1'
                else:
                    check.expect(False, 'spare status: unread line %r' % line.strip())
    except OSError as error:
        check.expect(False, 'spare status: %s' % error)
        return None
    check.expect(ended, 'spare status %s is not complete' % path)
    return instances, nets


def read_patch(patch_path, used_path, check):
    """Connections that a metal-only change gives each spare it uses."""
    lines = {}
    with open(patch_path) as patch:
        for line in patch:
            words = line.split()
            if not words or words[0].startswith('#') or words[0] == 'pin':
                continue
            if words[0] == 'flop' and len(words) == 6:
                name, _, clock, q_net, d_pin = words[1:]
                lines[name] = ('flop', clock, {'QN': q_net, d_pin.split('=')[0]: d_pin.split('=')[1]})
            elif words[0] == 'gate' and len(words) >= 6:
                name, kind, _, y_net = words[1:5]
                pins = dict(word.split('=') for word in words[5:])
                pins['Y'] = y_net
                lines[name] = ('gate', kind, pins)
            else:
                check.expect(False, 'patch %s: unread line %r' % (patch_path, line.strip()))
    used = {}
    with open(used_path) as used_map:
        for line in used_map:
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            name, spare = words[0], words[1]
            if check.expect(name in lines, 'used spare %s stands for %s, which the patch lacks' % (spare, name)):
                used[spare] = (name,) + lines[name]
    for name in sorted(set(lines) - {entry[0] for entry in used.values()}):
        check.expect(False, 'patch line %s has no spare in %s' % (name, used_path))
    return used


# DEF orientations against the database's
ORIENTATION = {'R0': 'N', 'MX': 'FS', 'MY': 'FN', 'R180': 'S', 'N': 'N', 'FS': 'FS', 'FN': 'FN', 'S': 'S'}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--map', dest='map_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--reach', type=float, default=20.0, help='largest flip-flop to cluster distance, um')
    parser.add_argument('--halo', type=float, default=2.0)
    parser.add_argument('--share', type=float, default=0.01, help='planned spare share of the cell area')
    parser.add_argument('--share-tolerance', type=float, default=0.25, help='relative')
    parser.add_argument('--status', help='dont_touch flags and placement status read from the database')
    parser.add_argument('--patch', help="a metal-only change's patch")
    parser.add_argument('--used', help='the spares that the change took, by patch line')
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    _, _, components, pins, nets, _ = read_def(arguments.def_path)
    spare_map = read_map(arguments.map_path)
    check = Check()
    epsilon = 0.0015

    check.expect(spare_map, 'the map %s lists no spare' % arguments.map_path)
    used = {}
    if arguments.patch or arguments.used:
        if check.expect(arguments.patch and arguments.used, '--patch and --used go together'):
            used = read_patch(arguments.patch, arguments.used, check)
    placed = {name: value for name, value in components.items() if name.startswith('spare_')}

    # present, with cell, place and orientation
    for name, (master, cluster, x, y, orientation) in sorted(spare_map.items()):
        if not check.expect(name in placed, 'spare %s of the map is not in the layout' % name):
            continue
        layout_master, location = placed[name]
        check.expect(layout_master == master, 'spare %s is %s, the map says %s' % (name, layout_master, master))
        if not check.expect(location is not None, 'spare %s is not placed' % name):
            continue
        check.expect(abs(location[0] - x) < epsilon and abs(location[1] - y) < epsilon
                     and location[2] == ORIENTATION.get(orientation, orientation),
                     'spare %s at %.3f %.3f %s, the map says %.3f %.3f %s'
                     % (name, location[0], location[1], location[2], x, y, orientation))
    for name in sorted(set(placed) - set(spare_map)):
        check.expect(False, 'spare %s is not in the map' % name)

    # pins of every instance, by net
    connections = collections.defaultdict(dict)
    for net, members in nets.items():
        for instance, pin in members:
            if instance != 'PIN':
                connections[instance][pin] = net

    clusters = collections.defaultdict(list)
    for name in placed:
        match = CLUSTER.match(name)
        if check.expect(match, 'spare %s belongs to no cluster' % name):
            clusters[match.group(1)].append(name)

    # ties, inputs and outputs
    for cluster, members in sorted(clusters.items()):
        tie = cluster + '_tie'
        tie_net = None
        if check.expect(tie in placed and placed[tie][0].startswith('TIELO'), '%s has no tie-low cell' % cluster):
            outputs = [pin for pin, direction in masters[placed[tie][0]]['pins'].items() if direction == 'OUTPUT']
            tie_net = connections[tie].get(outputs[0]) if outputs else None
            check.expect(tie_net is not None, '%s: its tie drives no net' % cluster)
        if tie_net is not None:
            for instance, pin in nets[tie_net]:
                check.expect(instance in members, '%s: its tie also drives %s %s' % (cluster, instance, pin))
        for name in members:
            if name == tie:
                continue
            if name in used:
                line, kind, kind_or_clock, pins = used[name]
                for pin, direction in masters[placed[name][0]]['pins'].items():
                    if direction not in ('INPUT', 'OUTPUT'):
                        continue
                    net = connections[name].get(pin)
                    if pin in pins:
                        check.expect(net == pins[pin], 'used spare %s/%s (%s) on %s, the patch says %s'
                                     % (name, pin, line, net, pins[pin]))
                    elif kind == 'flop' and pin == 'CLK':
                        check.expect(net is not None and re.match(r'^clknet_leaf_\d+_%s$' % kind_or_clock, net),
                                     'used spare flip-flop %s clocked by %s, not a leaf of %s'
                                     % (name, net, kind_or_clock))
                    elif direction == 'INPUT':
                        check.expect(net is not None and net == tie_net,
                                     'used spare input %s/%s on %s, not on the tie of %s' % (name, pin, net, cluster))
                    else:
                        check.expect(False, 'used spare %s/%s drives %s, which the patch does not name'
                                     % (name, pin, net))
                continue
            for pin, direction in masters[placed[name][0]]['pins'].items():
                net = connections[name].get(pin)
                if direction == 'INPUT':
                    check.expect(net is not None and net == tie_net,
                                 'spare input %s/%s on %s, not on the tie of %s' % (name, pin, net, cluster))
                elif direction == 'OUTPUT' and net is not None:
                    readers = [member for member in nets[net] if member != (name, pin)]
                    check.expect(not readers, 'spare output %s/%s is read by %s' % (
                        name, pin, ' '.join('%s/%s' % member for member in readers[:3])))

    # protection, as the database holds it: gates, ties and tie nets
    # dont_touch, flip-flops free, every spare fixed in place
    if arguments.status is not None:
        status = read_status(arguments.status, check)
        if status is not None:
            instances, nets_status = status
            for name in sorted(placed):
                if not check.expect(name in instances, 'spare %s has no status in %s' % (name, arguments.status)):
                    continue
                dont_touch, placement = instances[name]
                if function(placed[name][0])[0] == 'SDFH':
                    check.expect(not dont_touch, 'spare flip-flop %s is dont_touch' % name)
                else:
                    check.expect(dont_touch, 'spare %s is not dont_touch' % name)
                check.expect(placement in FIXED_STATUS, 'spare %s is %s, not fixed in place' % (name, placement))
            for cluster in sorted(clusters):
                net = cluster + '_low'
                check.expect(nets_status.get(net) is True, 'spare tie net %s is not dont_touch' % net)
            print('protection: %d spares and %d tie nets read from the database'
                  % (len(instances), len(nets_status)))

    # the mix of each cluster, in LVT
    counts = collections.Counter()
    spare_area = 0.0
    for cluster, members in sorted(clusters.items()):
        mix = collections.Counter()
        for name in members:
            master = placed[name][0]
            counts[master] += 1
            size = masters[master]['size']
            spare_area += size[0] * size[1]
            kind, drive = function(master)
            mix[kind] += 1
            check.expect(master.endswith('_L'), 'spare %s is %s, not LVT' % (name, master))
            if kind == 'BUF':
                check.expect(drive in BUFFER_DRIVES, 'spare %s is %s, not of drive 2 to 4' % (name, master))
        check.expect(mix == collections.Counter(MIX), '%s holds %s' % (cluster, dict(mix)))

    # halos
    boxes = []
    for name, (master, location) in components.items():
        lef = masters.get(master)
        if lef and lef['class'].startswith('BLOCK') and location:
            width, height = lef['size'] if location[2] in ('N', 'S', 'FN', 'FS') else lef['size'][::-1]
            boxes.append((name, location[0] - arguments.halo, location[1] - arguments.halo,
                          location[0] + width + arguments.halo, location[1] + height + arguments.halo))
    for name, (master, location) in placed.items():
        if location is None:
            continue
        width, height = masters[master]['size']
        for macro, x0, y0, x1, y1 in boxes:
            check.expect(not (location[0] < x1 - epsilon and location[0] + width > x0 + epsilon
                              and location[1] < y1 - epsilon and location[1] + height > y0 + epsilon),
                         'spare %s inside the halo of %s' % (name, macro))

    # the share of the other cells' area
    cell_area = 0.0
    for name, (master, location) in components.items():
        lef = masters.get(master)
        if lef and not lef['class'].startswith('BLOCK') and not re.match(r'(FILLER|DECAP)', master) \
                and not name.startswith('spare_'):
            cell_area += lef['size'][0] * lef['size'][1]
    share = spare_area / cell_area if cell_area else 0.0

    # reach from each placed flip-flop to the nearest cluster's centre
    centres = {}
    for cluster, members in clusters.items():
        points = []
        for name in members:
            master, location = placed[name]
            if location:
                width, height = masters[master]['size']
                points.append((location[0] + width / 2, location[1] + height / 2))
        if points:
            centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    worst = (0.0, None, None)
    distances = []
    for name, (master, location) in components.items():
        if name.startswith('spare_') or not FLOP.match(master) or location is None:
            continue
        width, height = masters[master]['size']
        x, y = location[0] + width / 2, location[1] + height / 2
        nearest = min(((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items()),
                      default=(float('inf'), None))
        distances.append(nearest[0])
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    check.expect(distances, 'no placed flip-flop')

    for master, count in sorted(counts.items()):
        print('spare cells: %-24s %4d' % (master, count))
    print('spares: %d clusters, %d cells, %.1f um2, %.2f%% of the other %.0f um2 of cells'
          % (len(clusters), sum(counts.values()), spare_area, 100 * share, cell_area))
    check.expect(abs(share - arguments.share) <= arguments.share_tolerance * arguments.share,
                 'spare area %.2f%% of the cells, not %.2f%% within %.0f%%'
                 % (100 * share, 100 * arguments.share, 100 * arguments.share_tolerance))
    if distances:
        distances.sort()
        print('reach: %d flip-flops, largest distance to a cluster %.2f um (%s to %s), 99th percentile %.2f um, limit %.1f um'
              % (len(distances), worst[0], worst[1], worst[2], distances[int(0.99 * (len(distances) - 1))],
                 arguments.reach))
        check.expect(worst[0] <= arguments.reach, 'flip-flop %s is %.2f um from the nearest cluster, over %.1f um'
                     % (worst[1], worst[0], arguments.reach))

    if used:
        print('used: %d spares of %d clusters carry the change'
              % (len(used), len({CLUSTER.match(name).group(1) for name in used})))
    print('spare check: %s, %d failures' % ('PASS' if check.failures == 0 else 'FAIL', check.failures))
    return 1 if check.failures else 0


if __name__ == '__main__':
    sys.exit(main())
