#!/usr/bin/env python3
"""Moves every net of a DEF that is not on the change list from NETS to
SPECIALNETS, with its wiring written as special wiring, so that the router
takes it as fixed metal and routes only the changed nets."""

import argparse
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class WiringError(Exception):
    pass


def lef_tokens(path):
    tokens = []
    with open(path) as lef:
        for line in lef:
            for match in re.finditer(r'"[^"]*"|#.*|\S+', line):
                token = match.group(0)
                if token.startswith("#"):
                    break
                tokens.append(token)
    return tokens


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise WiringError(f"no END {name} in the technology LEF")


def statements(body):
    statement = []
    for token in body:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def read_tech_lef(path):
    """Routing layers in order with their default widths in microns, the
    metal layers of each via, and the widths of each non-default rule."""
    tokens = lef_tokens(path)
    layers = {}
    order = []
    vias = {}
    rules = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("LAYER", "VIA", "NONDEFAULTRULE", "VIARULE", "SITE", "MACRO"):
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name)
            body = tokens[index + 2:end]
            if token == "LAYER":
                kind = width = None
                for statement in statements(body):
                    if statement[0] == "TYPE":
                        kind = statement[1]
                    elif statement[0] == "WIDTH" and len(statement) == 2 and width is None:
                        width = float(statement[1])
                if kind == "ROUTING":
                    if width is None:
                        raise WiringError(f"routing layer {name} has no WIDTH")
                    layers[name] = width
                    order.append(name)
            elif token == "VIA":
                vias[name] = [body[i + 1] for i in range(len(body) - 1) if body[i] == "LAYER"]
            elif token == "NONDEFAULTRULE":
                widths = {}
                position = 0
                while position < len(body):
                    if body[position] == "LAYER":
                        layer = body[position + 1]
                        layer_end = block_end(body, position + 2, layer)
                        for statement in statements(body[position + 2:layer_end]):
                            if statement[0] == "WIDTH":
                                widths[layer] = float(statement[1])
                        position = layer_end + 2
                    else:
                        position += 1
                rules[name] = widths
            index = end + 2
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = block_end(tokens, index + 1, token) + 2
        elif token == "END":
            index += 2
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
    for via, via_layers in vias.items():
        vias[via] = [layer for layer in via_layers if layer in layers]
    return layers, order, vias, rules


def read_def(path):
    with open(path) as handle:
        return handle.readlines()


def find_section(lines, name):
    """Index of the section's header line and of its END line, or None."""
    header = re.compile(rf"^{name} (\d+) ;")
    for index, line in enumerate(lines):
        if header.match(line):
            for end in range(index + 1, len(lines)):
                if lines[end].startswith(f"END {name}"):
                    return index, end, int(header.match(line).group(1))
            raise WiringError(f"section {name} has no end")
    return None


def section_statements(lines, start, end):
    """The statements of a section as lists of lines; each begins with '- '
    and ends with a ';' token."""
    result = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        stripped = line.strip()
        if not stripped:
            continue
        if current is None:
            if not stripped.startswith("- "):
                raise WiringError(f"line {index + 1}: statement does not begin with '-': {stripped[:80]}")
            current = []
        current.append(line)
        if stripped == ";" or stripped.endswith(" ;"):
            result.append(current)
            current = None
    if current is not None:
        raise WiringError(f"line {end}: last statement has no ';'")
    return result


def statement_name(statement):
    return statement[0].split()[1]


def def_vias(lines, metal):
    """Metal layers of the vias that the DEF defines."""
    section = find_section(lines, "VIAS")
    vias = {}
    if section is None:
        return vias
    start, end, _ = section
    for statement in section_statements(lines, start, end):
        tokens = " ".join(statement).split()
        layers = []
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers += tokens[index + 1:index + 4]
            elif token in ("RECT", "POLYGON"):
                layers.append(tokens[index + 1])
        vias[tokens[1]] = sorted({layer for layer in layers if layer in metal}, key=metal.index)
    return vias


def def_rules(lines, field="WIDTH"):
    """A value of each layer of the DEF's non-default rules (WIDTH or
    SPACING), in database units."""
    section = find_section(lines, "NONDEFAULTRULES")
    rules = {}
    if section is None:
        return rules
    start, end, _ = section
    for statement in section_statements(lines, start, end):
        tokens = " ".join(statement).split()
        values = {}
        for index, token in enumerate(tokens):
            if token == "LAYER":
                clause = tokens[index + 2:]
                clause = clause[:min(clause.index(mark) for mark in ("+", ";") if mark in clause)]
                if field in clause:
                    values[tokens[index + 1]] = int(clause[clause.index(field) + 1])
        rules[tokens[1]] = values
    return rules


class Converter:
    def __init__(self, widths, vias, rules):
        self.widths = widths
        self.vias = vias
        self.rules = rules
        self.counts = {"segments": 0, "vias": 0, "patches": 0}

    def width(self, layer, rule):
        if rule is not None:
            if layer not in self.rules[rule]:
                raise WiringError(f"rule {rule} has no width on {layer}")
            return self.rules[rule][layer]
        return self.widths[layer]

    def other_layer(self, via, layer):
        if via not in self.vias:
            raise WiringError(f"unknown via {via}")
        layers = self.vias[via]
        if len(layers) != 2 or layer not in layers:
            raise WiringError(f"via {via} does not leave layer {layer}")
        return layers[1] if layers[0] == layer else layers[0]

    def wiring(self, net, tokens, net_rule):
        """Special wiring for one regular wiring statement (its tokens after
        the status). Each segment keeps its ends: a point without an
        extension gets half the width, as a regular wire does, since a
        special wire ends flush at its points."""
        paths = []
        rects = []
        position = 0
        while position < len(tokens):
            if tokens[position] == "NEW":
                position += 1
            layer = tokens[position]
            if layer not in self.widths:
                raise WiringError(f"net {net}: {layer} is not a routing layer")
            position += 1
            rule = net_rule
            if position < len(tokens) and tokens[position] == "TAPER":
                rule = None
                position += 1
            elif position < len(tokens) and tokens[position] == "TAPERRULE":
                rule = tokens[position + 1]
                if rule not in self.rules:
                    raise WiringError(f"net {net}: unknown rule {rule}")
                position += 2
            if position < len(tokens) and tokens[position] == "STYLE":
                raise WiringError(f"net {net}: STYLE wiring is not supported")

            path = None
            last = None
            mask = None
            while position < len(tokens) and tokens[position] != "NEW":
                token = tokens[position]
                if token == "(":
                    close = tokens.index(")", position)
                    values = tokens[position + 1:close]
                    if len(values) not in (2, 3):
                        raise WiringError(f"net {net}: bad point ( {' '.join(values)} )")
                    if last is None and "*" in values[:2]:
                        raise WiringError(f"net {net}: '*' with no point before it")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    width = self.width(layer, rule)
                    extension = int(values[2]) if len(values) == 3 else width // 2
                    if path is None:
                        path = [layer, width, []]
                        paths.append(path)
                    elif last is not None and (x, y) == last[:2]:
                        raise WiringError(f"net {net}: zero-length segment at ( {x} {y} )")
                    elif last is not None:
                        if x != last[0] and y != last[1]:
                            raise WiringError(f"net {net}: diagonal segment to ( {x} {y} )")
                        self.counts["segments"] += 1
                    point = f"( {x} {y} {extension} )"
                    path[2].append(f"MASK {mask} {point}" if mask else point)
                    last = (x, y)
                    mask = None
                    position = close + 1
                elif token == "MASK":
                    mask = tokens[position + 1]
                    position += 2
                elif token == "RECT":
                    if last is None or tokens[position + 1] != "(" or tokens[position + 6] != ")":
                        raise WiringError(f"net {net}: RECT without a point or four values")
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:position + 6])
                    box = f"{layer} ( {last[0] + dx1} {last[1] + dy1} ) ( {last[0] + dx2} {last[1] + dy2} )"
                    rects.append((mask, box))
                    self.counts["patches"] += 1
                    mask = None
                    position += 7
                elif token == "VIRTUAL":
                    if last is None or tokens[position + 1] != "(" or tokens[position + 4] != ")":
                        raise WiringError(f"net {net}: VIRTUAL without a point before or after it")
                    x = last[0] if tokens[position + 2] == "*" else int(tokens[position + 2])
                    y = last[1] if tokens[position + 3] == "*" else int(tokens[position + 3])
                    width = self.width(layer, rule)
                    path = [layer, width, [f"( {x} {y} {width // 2} )"]]
                    paths.append(path)
                    last = (x, y)
                    position += 5
                elif token in self.vias:
                    if last is None:
                        raise WiringError(f"net {net}: via {token} without a point")
                    position += 1
                    if position < len(tokens) and tokens[position] in ORIENTS:
                        if tokens[position] != "N":
                            raise WiringError(f"net {net}: rotated via {token} {tokens[position]}")
                        position += 1
                    path[2].append(f"MASK {mask} {token}" if mask else token)
                    mask = None
                    self.counts["vias"] += 1
                    layer = self.other_layer(token, layer)

                    # the wire goes on from the via on the other layer, as a
                    # path of its own with that layer's width
                    width = self.width(layer, rule)
                    path = [layer, width, [f"( {last[0]} {last[1]} {width // 2} )"]]
                    paths.append(path)
                else:
                    raise WiringError(f"net {net}: unknown wiring token {token}")
            if mask is not None:
                raise WiringError(f"net {net}: MASK {mask} with nothing after it")

        # a lone point draws nothing; it only anchors a patch
        paths = [path for path in paths if len(path[2]) > 1]
        return paths, rects


def split_statement(statement):
    """Name, connections, options and wiring of a regular net."""
    tokens = " ".join(statement).split()
    if tokens[0] != "-" or tokens[-1] != ";" or tokens.count(";") != 1:
        raise WiringError(f"bad net statement: {' '.join(tokens[:8])}")
    name = tokens[1]
    position = 2
    connections = []
    while tokens[position] == "(":
        close = tokens.index(")", position)
        if close - position != 3:
            raise WiringError(f"net {name}: unsupported connection {' '.join(tokens[position:close + 1])}")
        connections.append(tuple(tokens[position + 1:close]))
        position = close + 1
    options = []
    wirings = []
    rule = None
    while tokens[position] == "+":
        keyword = tokens[position + 1]
        if keyword in ("ROUTED", "FIXED", "COVER"):
            end = position + 2
            while tokens[end] not in ("+", ";"):
                end += 1
            wirings.append((keyword, tokens[position + 2:end]))
            position = end
        elif keyword == "NONDEFAULTRULE":
            rule = tokens[position + 2]
            position += 3
        elif keyword in ("USE", "SOURCE", "WEIGHT"):
            options.append((keyword, tokens[position + 2]))
            position += 3
        else:
            raise WiringError(f"net {name}: unsupported statement + {keyword}")
    if position != len(tokens) - 1:
        raise WiringError(f"net {name}: unexpected {tokens[position]}")
    return name, connections, options, rule, wirings


def special_statement(name, connections, options, paths, rects):
    head = f"    - {name}"
    for instance, pin in connections:
        head += f" ( {instance} {pin} )"
    for keyword, value in options:
        head += f" + {keyword} {value}"
    lines = [head]
    first = True
    for layer, width, points in paths:
        start = "      + FIXED" if first else "      NEW"
        lines.append(f"{start} {layer} {width} {' '.join(points)}")
        first = False
    for mask, box in rects:
        lines.append("      + FIXED" + (f" + MASK {mask}" if mask else "") + f" + RECT {box}")
    lines[-1] += " ;"
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("patched", help="patched DEF")
    parser.add_argument("held", help="DEF to write")
    args = parser.parse_args()

    layers, order, tech_vias, lef_rules = read_tech_lef(args.lef)
    lines = read_def(args.patched)
    units = next((line.split() for line in lines[:50] if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        raise WiringError(f"{args.patched}: no UNITS")
    dbu = int(units[3])
    widths = {layer: round(width * dbu) for layer, width in layers.items()}
    vias = dict(tech_vias)
    vias.update(def_vias(lines, order))
    rules = {name: {layer: round(width * dbu) for layer, width in rule.items()} for name, rule in lef_rules.items()}
    rules.update(def_rules(lines))

    with open(args.changed) as handle:
        listed = [line.strip() for line in handle if line.strip()]
    changed = set(listed)
    if len(changed) != len(listed):
        raise WiringError(f"{args.changed}: a net is listed twice")

    nets_start, nets_end, nets_count = find_section(lines, "NETS")
    nets = section_statements(lines, nets_start, nets_end)
    if len(nets) != nets_count:
        raise WiringError(f"NETS says {nets_count} nets and holds {len(nets)}")
    special = find_section(lines, "SPECIALNETS")
    if special is not None:
        special_start, special_end, special_count = special
        specials = section_statements(lines, special_start, special_end)
        if len(specials) != special_count:
            raise WiringError(f"SPECIALNETS says {special_count} nets and holds {len(specials)}")
        special_names = {statement_name(statement) for statement in specials}
        if special_end > nets_start:
            raise WiringError("SPECIALNETS stands after NETS")
    else:
        special_count = 0
        special_names = set()

    # held nets to special wiring; changed nets stay as they are, unwired
    converter = Converter(widths, vias, rules)
    held = []
    kept = []
    names = set()
    connections_in = connections_out = 0
    for statement in nets:
        name, connections, options, rule, wirings = split_statement(statement)
        if name in names or name in special_names:
            raise WiringError(f"net {name} is defined twice")
        names.add(name)
        connections_in += len(connections)
        if rule is not None and rule not in rules:
            raise WiringError(f"net {name}: unknown rule {rule}")
        if name in changed:
            if wirings:
                raise WiringError(f"changed net {name} still has wiring")
            kept.append("".join(statement))
            connections_out += len(connections)
            continue
        paths = []
        rects = []
        for _, wiring in wirings:
            wiring_paths, wiring_rects = converter.wiring(name, wiring, rule)
            paths += wiring_paths
            rects += wiring_rects
        held.append(special_statement(name, connections, options, paths, rects))
        connections_out += len(connections)
    missing = [name for name in listed if name not in names]
    if missing:
        raise WiringError(f"changed nets not in NETS: {' '.join(missing)}")

    if len(held) + len(kept) != nets_count or len(kept) != len(changed) or connections_in != connections_out:
        raise WiringError("counts do not add up")

    # SPECIALNETS ahead of NETS, a new one if the DEF has none
    with open(args.held, "w") as out:
        if special is not None:
            out.writelines(lines[:special_start])
            out.write(f"SPECIALNETS {special_count + len(held)} ;\n")
            out.writelines(lines[special_start + 1:special_end])
            out.writelines(held)
            out.writelines(lines[special_end:nets_start])
        else:
            out.writelines(lines[:nets_start])
            out.write(f"SPECIALNETS {len(held)} ;\n")
            out.writelines(held)
            out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(kept)} ;\n")
        out.writelines(kept)
        out.writelines(lines[nets_end:])

    print(f"hold: {nets_count} nets, {len(held)} held as special wiring, {len(kept)} to route; "
          f"{special_count} special nets kept, {special_count + len(held)} in all")
    print(f"hold: {converter.counts['segments']} segments, {converter.counts['vias']} vias and "
          f"{converter.counts['patches']} patches moved, {connections_in} connections")


if __name__ == "__main__":
    try:
        main()
    except WiringError as error:
        print(f"hold: error: {error}", file=sys.stderr)
        sys.exit(1)
