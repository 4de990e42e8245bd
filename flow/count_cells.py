import collections
import re
import sys

instance = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)', re.S)
connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')
keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}
outputs = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out'}


def kind(cell):
    if cell.startswith('fakeram'):
        return 'macros'
    if re.match(r'^(BUF|HB|TIEHI|TIELO)', cell):
        return 'buffers'
    if re.match(r'^(DFF|SDF|DHL|DLL|ICG)', cell):
        return 'registers'
    return 'logic'


# instances with their pins, statement by statement
cells = {}
with open(sys.argv[1]) as netlist:
    statement = ''
    for line in netlist:
        statement += line
        if ';' not in line:
            continue
        match = instance.match(statement)
        statement = ''
        if not match or match.group(1) in keywords:
            continue
        cell, name, pins = match.groups()
        cells[name.lstrip('\\')] = (cell, [(pin, net.strip()) for pin, net in connection.findall(pins)])

# named cells belong to the unit in their name; logic, named by number, to the
# unit of the first named cell that it feeds
unit = {}
readers = collections.defaultdict(list)
for name, (cell, pins) in cells.items():
    if '.' in name:
        unit[name] = name.split('.')[0]
    for pin, net in pins:
        if pin not in outputs:
            readers[net].append(name)
pending = [name for name in cells if name not in unit]
while pending:
    left = []
    for name in pending:
        owners = [unit[reader] for pin, net in cells[name][1] if pin in outputs
                  for reader in readers[net] if reader in unit]
        if owners:
            unit[name] = collections.Counter(owners).most_common(1)[0][0]
        else:
            left.append(name)
    if len(left) == len(pending):
        for name in left:
            unit[name] = 'top'
        break
    pending = left

counts = collections.defaultdict(collections.Counter)
for name, (cell, pins) in cells.items():
    counts[unit[name]][kind(cell)] += 1

kinds = ['registers', 'logic', 'buffers', 'macros']
print(f"{'unit':<16}" + ''.join(f'{k:>11}' for k in kinds) + f"{'logic_cells':>13}")
total = collections.Counter()
for name in sorted(counts, key=lambda u: -sum(counts[u].values())):
    row = counts[name]
    total.update(row)
    print(f'{name:<16}' + ''.join(f'{row[k]:>11}' for k in kinds) + f'{row["registers"] + row["logic"] + row["macros"]:>13}')
print(f"{'total':<16}" + ''.join(f'{total[k]:>11}' for k in kinds) + f'{total["registers"] + total["logic"] + total["macros"]:>13}')
