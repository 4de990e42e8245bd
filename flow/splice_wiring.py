#!/usr/bin/env python3
"""Writes the patched DEF with the wiring of each changed net taken from the
routed DEF, and checks the result against the base layout's DEF."""

import argparse
import os
import re
import sys

from hold_wiring import (Converter, WiringError, def_rules, def_vias, find_section, read_def,
                         read_tech_lef, section_statements, split_statement, statement_name)


def net_statements(lines):
    start, end, count = find_section(lines, "NETS")
    statements = section_statements(lines, start, end)
    if len(statements) != count:
        raise WiringError(f"NETS says {count} nets and holds {len(statements)}")
    return start, end, {statement_name(statement): "".join(statement) for statement in statements}


def via_texts(lines):
    section = find_section(lines, "VIAS")
    if section is None:
        return {}
    start, end, _ = section
    return {statement_name(statement): "".join(statement) for statement in section_statements(lines, start, end)}


def wiring_text(name, text):
    """The wiring of a routed net from its status keyword up to the ';'."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
    if match is None:
        return None
    wiring = text[match.start():].rstrip()
    if not wiring.endswith(";") or " + " in wiring[1:]:
        raise WiringError(f"net {name}: routed statement has more than its wiring after {match.group(1)}")
    return wiring[:-1].rstrip()


def measure(paths, rects):
    """Centre-line length in database units, layers and via count."""
    length = 0
    layers = set()
    via_count = 0
    for layer, _, items in paths:
        layers.add(layer)
        last = None
        for item in items:
            match = re.search(r"\( (-?\d+) (-?\d+) -?\d+ \)", item)
            if match is None:
                via_count += 1
                continue
            point = (int(match.group(1)), int(match.group(2)))
            if last is not None:
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    for _, box in rects:
        layers.add(box.split()[0])
    return length, layers, via_count


def rectangles(paths, rects):
    """Wire rectangles by layer, vias left out."""
    result = []
    for layer, width, items in paths:
        half = width // 2
        points = [tuple(int(value) for value in match.groups())
                  for match in (re.search(r"\( (-?\d+) (-?\d+) (-?\d+) \)", item) for item in items) if match]
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if (x2, y2) < (x1, y1):
                x1, y1, e1, x2, y2, e2 = x2, y2, e2, x1, y1, e1
            if x1 == x2:
                result.append((layer, x1 - half, y1 - e1, x1 + half, y2 + e2))
            else:
                result.append((layer, x1 - e1, y1 - half, x2 + e2, y1 + half))
    for _, box in rects:
        layer, _, x1, y1, _, _, x2, y2, _ = box.split()
        result.append((layer, int(x1), int(y1), int(x2), int(y2)))
    return result


def gap(first, second):
    dx = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    dy = max(0, max(first[2], second[2]) - min(first[4], second[4]))
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--base", required=True, help="final DEF of the base layout")
    parser.add_argument("--layers", required=True, help="range of signal layers, as LOW-HIGH")
    parser.add_argument("patched", help="patched DEF")
    parser.add_argument("routed", help="DEF of the router session")
    parser.add_argument("final", help="DEF to write")
    args = parser.parse_args()

    layers, order, tech_vias, lef_rules = read_tech_lef(args.lef)
    low, high = args.layers.split("-")
    allowed = set(order[order.index(low):order.index(high) + 1])

    with open(args.changed) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    patched = read_def(args.patched)
    routed = read_def(args.routed)
    dbu = int(next(line.split()[3] for line in patched[:50] if line.startswith("UNITS DISTANCE MICRONS")))
    vias = dict(tech_vias)
    vias.update(def_vias(patched, order))
    rules = {name: {layer: round(width * dbu) for layer, width in rule.items()} for name, rule in lef_rules.items()}
    rules.update(def_rules(patched))
    converter = Converter({layer: round(width * dbu) for layer, width in layers.items()}, vias, rules)

    nets_start, nets_end, patched_nets = net_statements(patched)
    _, _, routed_nets = net_statements(routed)
    patched_vias = via_texts(patched)
    routed_vias = via_texts(routed)

    # wiring of each changed net from the router, behind the patch's own statement
    spliced = {}
    figures = {}
    for name in changed:
        if name not in patched_nets or name not in routed_nets:
            raise WiringError(f"changed net {name} is missing from the patched or the routed DEF")
        _, patched_pins, _, rule, patched_wiring = split_statement(patched_nets[name].splitlines())
        _, routed_pins, _, _, _ = split_statement(routed_nets[name].splitlines())
        if patched_wiring:
            raise WiringError(f"changed net {name} has wiring in the patched DEF")
        if sorted(patched_pins) != sorted(routed_pins):
            raise WiringError(f"net {name} has other connections after routing")
        wiring = wiring_text(name, routed_nets[name])
        if wiring is None:
            if len(patched_pins) > 1:
                raise WiringError(f"changed net {name} with {len(patched_pins)} pins has no wiring")
            figures[name] = (0, set(), 0)
            continue
        tokens = wiring.split()[2:]
        paths, rects = converter.wiring(name, tokens, rule)
        length, used, via_count = measure(paths, rects)
        for token in tokens:
            if token in routed_vias and routed_vias[token] != patched_vias.get(token):
                raise WiringError(f"net {name} uses via {token}, which the patched DEF does not define alike")
            if token in vias:
                used.update(vias[token])
        if not used <= allowed:
            raise WiringError(f"net {name} is wired on {' '.join(sorted(used - allowed))}, outside {args.layers}")
        head = patched_nets[name].rstrip()
        spliced[name] = head[:-1].rstrip() + "\n      " + wiring + " ;\n"
        figures[name] = (length, used, via_count)

    # new wires beside the nets of a non-default rule (the clock trunks) at
    # less than its spacing, which the router sees only through the
    # obstructions of the route session
    spacings = def_rules(patched, "SPACING")
    new_boxes = []
    for changed_name, text in spliced.items():
        wiring = wiring_text(changed_name, text).split()[2:]
        changed_rule = split_statement(patched_nets[changed_name].splitlines())[3]
        new_boxes += [(changed_name, box) for box in rectangles(*converter.wiring(changed_name, wiring, changed_rule))]
    near = {}
    for name in patched_nets:
        if name in spliced:
            continue
        _, _, _, rule, wirings = split_statement(patched_nets[name].splitlines())
        if rule is None or not wirings:
            continue
        for _, wiring in wirings:
            for other in rectangles(*converter.wiring(name, wiring, rule)):
                for changed_name, box in new_boxes:
                    distance = gap(box, other)
                    if box[0] == other[0] and distance < spacings[rule].get(box[0], 0):
                        key = (changed_name, name, box[0])
                        near[key] = min(distance, near.get(key, distance))

    # the patched DEF with only those statements replaced; it takes its name
    # once the checks below pass
    written = args.final + ".new"
    with open(written, "w") as out:
        out.writelines(patched[:nets_start + 1])
        current = []
        for line in patched[nets_start + 1:nets_end]:
            current.append(line)
            stripped = line.strip()
            if stripped == ";" or stripped.endswith(" ;"):
                name = statement_name(current)
                out.write(spliced.get(name, "".join(current)))
                current = []
        out.writelines(patched[nets_end:])

    # against the base: everything outside NETS alike, and every net that
    # the patch did not list alike to the byte
    final = read_def(written)
    base = read_def(args.base)
    final_start, final_end, final_nets = net_statements(final)
    base_start, base_end, base_nets = net_statements(base)
    faults = []
    if final[:final_start] != base[:base_start]:
        faults.append("the sections ahead of NETS differ (components, pins, special nets or others)")
    if final[final_end:] != base[base_end:]:
        faults.append("the sections after NETS differ")
    others = [name for name in base_nets.keys() | final_nets.keys()
              if name not in changed and base_nets.get(name) != final_nets.get(name)]
    if others:
        faults.append(f"{len(others)} nets that are not listed differ: {' '.join(sorted(others)[:10])}")

    total = 0
    print(f"{'net':40} {'state':8} {'pins':>10} {'base um':>9} {'new um':>9} {'vias':>5}  layers")
    for name in changed:
        length, used, via_count = figures[name]
        total += length
        new_pins = set(split_statement(final_nets[name].splitlines())[1])
        if name in base_nets:
            state = "changed"
            old = split_statement(base_nets[name].splitlines())
            old_pins = set(old[1])
            old_length = sum(measure(*converter.wiring(name, wiring, old[3]))[0] for _, wiring in old[4])
            base_um = f"{old_length / dbu:.2f}"
        else:
            state = "new"
            old_pins = set()
            base_um = "-"
        pins = f"+{len(new_pins - old_pins)} -{len(old_pins - new_pins)}"
        print(f"{name:40} {state:8} {pins:>10} {base_um:>9} {length / dbu:9.2f} {via_count:5d}  {' '.join(sorted(used))}")
    for (changed_name, name, layer), distance in sorted(near.items()):
        print(f"error: {changed_name} passes {name} on {layer} at {distance / dbu:.3f} um, "
              f"under the spacing of its rule")
    if near:
        faults.append(f"{len(near)} new wires pass a net of a non-default rule under its spacing")
    if faults:
        raise WiringError("; ".join(faults))
    os.replace(written, args.final)
    unchanged = len(base_nets.keys() - set(changed))
    print(f"splice: {len(changed)} nets rerouted, {total / dbu:.2f} um of wire; "
          f"{unchanged} other nets and every other section as in the base")


if __name__ == "__main__":
    try:
        main()
    except WiringError as error:
        print(f"splice: error: {error}", file=sys.stderr)
        sys.exit(1)
