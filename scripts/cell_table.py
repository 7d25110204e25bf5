#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict, deque

DEFAULT_PLATFORM = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')
CELL_LEFS = ['asap7sc7p5t_28_%s_1x_220121a.lef' % vt for vt in ('R', 'L', 'SL')]
MACRO_LEFS = ['fakeregfile_64x64.lef', 'fakeram_256x128.lef']

# top-level instances that share a row
GROUPS = [
    ('regional clock gates', re.compile(r'u_\w+_gate$')),
    ('clock muxes', re.compile(r'u_\w+_mux$')),
    ('resets', re.compile(r'u_(reset_ctrl|\w+_reset_sync)$')),
]
TOP_LEVEL = 'top level'
OUTPUT_PORTS = 'output ports'
INPUT_PORTS = 'input ports'
CONSTANTS = 'constant outputs'
UNREACHED = 'no load'

# cells that the flow adds, by name (tie cells go by their master)
ADDED_KINDS = [
    ('clock tree buffers', re.compile(r'clkbuf_')),
    ('hold buffers', re.compile(r'hold\d+$|eco_\d+_\d+_hold_')),
    ('port buffers', re.compile(r'(input|output)\d+$')),
    ('repair buffers', re.compile(r'(rebuffer|split)\d+$')),
    ('slew buffers', re.compile(r'load_slew\d+$')),
    ('restructured logic', re.compile(r'remap\d+$')),
]
KIND_PATTERNS = {
    'clock tree buffers': '``clkbuf_*``',
    'hold buffers': '``hold*``, ``eco_*_hold_*``',
    'port buffers': '``input*``, ``output*``',
    'repair buffers': '``rebuffer*``, ``split*``',
    'slew buffers': '``load_slew*``',
    'restructured logic': '``remap*``',
    'tie cells': 'TIEHI, TIELO',
    'other': '',
}

SCAN_SWAP = re.compile(r'DFFHQNx(\d)_ASAP7_75t_(\w+)$')
FLOP = re.compile(r'(DFF|SDF|DHL|DLL)')


class TableError(Exception):
    pass


def fail(message):
    print('cell_table: ' + message, file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        raise TableError('%s: no such file' % path)
    with open(path) as handle:
        return handle.read()


def read_lef(path, masters):
    text = read_text(path)
    master = None
    pin = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == 'MACRO' and not line.startswith(' '):
            master = {'class': None, 'size': None, 'pins': {}}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == 'CLASS':
            master['class'] = ' '.join(word for word in words[1:] if word != ';')
        elif words[0] == 'SIZE':
            if len(words) < 4 or words[2] != 'BY':
                raise TableError('%s:%d: cannot parse SIZE' % (path, number))
            master['size'] = (float(words[1]), float(words[3]))
        elif words[0] == 'PIN':
            pin = re.sub(r'\[\d+\]$', '', words[1])
        elif words[0] == 'DIRECTION' and pin is not None:
            master['pins'][pin] = words[1]
        elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
            pin = None


def read_library(platform):
    masters = {}
    for name in CELL_LEFS + MACRO_LEFS:
        read_lef(os.path.join(platform, 'lef', name), masters)
    for name, master in masters.items():
        if master['size'] is None or master['class'] is None:
            raise TableError('%s has no SIZE or CLASS in the LEF' % name)
    return masters


def kind_of(master):
    kind = master['class']
    if kind == 'BLOCK':
        return 'macro'
    if kind in ('CORE SPACER', 'CORE WELLTAP'):
        return 'physical'
    if kind in ('CORE TIEHIGH', 'CORE TIELOW'):
        return 'tie'
    if kind == 'CORE':
        return 'standard'
    raise TableError('class %s is not known' % kind)


def area_of(master):
    width, height = master['size']
    return width * height


# netlist

NAME = r'(?:\\\S+|[A-Za-z_][\w$]*)'
INSTANCE = re.compile(r'([A-Za-z_][\w$]*)\s+(%s)\s*\((.*)\)$' % NAME, re.S)
PIN = re.compile(r'\s*\.(\w+)\s*\(([^()]*)\)\s*(,|$)', re.S)
NET = re.compile(r'(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+\'[bh][0-9a-fA-F]+)$')
DECLARATION = re.compile(r'(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)$', re.S)
HEADER = re.compile(r'module\s+(%s)\s*\((.*)\)$' % NAME, re.S)


def clean_name(name):
    return name[1:] if name.startswith('\\') else name


def parse_nets(expression, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{'):
        if not expression.endswith('}'):
            raise TableError('%s: cannot parse %s' % (where, expression[:60]))
        parts = [part.strip() for part in expression[1:-1].split(',')]
    else:
        parts = [expression]
    nets = []
    for part in parts:
        if not NET.match(part):
            raise TableError('%s: cannot parse net %s' % (where, part[:60]))
        if "'" in part:
            nets.append(None)
        else:
            nets.append(clean_name(re.sub(r'\s+', '', part)))
    return nets


def read_netlist(path, with_pins):
    text = read_text(path)
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    pieces = text.split(';')
    tail = pieces.pop().strip()
    if tail != 'endmodule':
        raise TableError('%s: no endmodule after the last statement' % path)

    netlist = {'ports': {}, 'instances': {}}
    line = 1
    header = None
    for piece in pieces:
        where = '%s:%d' % (path, line + piece[:len(piece) - len(piece.lstrip())].count('\n'))
        line += piece.count('\n')
        statement = piece.strip()
        if statement.startswith('endmodule'):
            raise TableError('%s: more than one module' % where)
        if header is None:
            header = HEADER.match(statement)
            if not header:
                raise TableError('%s: cannot parse the module header' % where)
            continue

        declaration = DECLARATION.match(statement)
        if declaration:
            direction, _, high, low, names = declaration.groups()
            for name in names.split(','):
                name = clean_name(name.strip())
                if not re.match(NAME + '$', name):
                    raise TableError('%s: cannot parse declaration %s' % (where, statement[:60]))
                if direction == 'wire':
                    continue
                if high is None:
                    netlist['ports'][name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        netlist['ports']['%s[%d]' % (name, bit)] = direction
            continue

        match = INSTANCE.match(statement)
        if not match:
            raise TableError('%s: cannot parse %s' % (where, statement[:60]))
        master, name, body = match.groups()
        name = clean_name(name)
        if name in netlist['instances']:
            raise TableError('%s: instance %s is there twice' % (where, name))
        pins = {}
        if with_pins or body.strip():
            end = 0
            for pin in PIN.finditer(body):
                if pin.start() != end:
                    break
                end = pin.end()
                if with_pins:
                    pins[pin.group(1)] = parse_nets(pin.group(2), where)
            if body[end:].strip():
                raise TableError('%s: cannot parse the pins of %s' % (where, name))
        netlist['instances'][name] = (master, pins)

    if header is None:
        raise TableError('%s: no module' % path)
    return netlist


# units of the synthesized netlist

def unit_of_name(name):
    if '.' not in name:
        return TOP_LEVEL
    top = re.sub(r'\[\d+\]$', '', name.split('.', 1)[0])
    for label, pattern in GROUPS:
        if pattern.match(top):
            return label
    return top


def is_named(name):
    return not re.match(r'_\d+_$', name)


def nearest(seeds, further, nearer):
    # A node takes the label on which most of its shortest paths to the seeds
    # end. An even split goes to the label first by name.
    distance = {node: 0 for node in seeds}
    weight = {node: Counter({label: 1}) for node, label in seeds.items()}
    queue = deque(seeds)
    order = []
    while queue:
        node = queue.popleft()
        for other in further[node]:
            if other not in distance:
                distance[other] = distance[node] + 1
                order.append(other)
                queue.append(other)

    label = {}
    shared = set()
    even = set()
    for node in order:
        total = Counter()
        for other in nearer[node]:
            if distance.get(other) == distance[node] - 1:
                total.update(weight[other])
        weight[node] = total
        best = max(total.values())
        winners = [name for name, count in total.items() if count == best]
        label[node] = min(winners)
        if len(total) > 1:
            shared.add(node)
        if len(winners) > 1:
            even.add(node)
    return label, shared, even


def assign_units(netlist, masters):
    instances = netlist['instances']
    ports = netlist['ports']
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        directions = masters[master]['pins']
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise TableError('%s has no pin %s (instance %s)' % (master, pin, name))
            for net in nets:
                if net is None:
                    continue
                if direction == 'OUTPUT':
                    if net in driver:
                        raise TableError('net %s has two drivers' % net)
                    driver[net] = name
                else:
                    loads[net].append(name)
    for port, direction in ports.items():
        if direction == 'input':
            driver[port] = port
        elif direction == 'output':
            loads[port].append(port)

    # graph of instances and ports, one edge per connection
    drivers_of = defaultdict(list)
    loads_of = defaultdict(list)
    for net, source in driver.items():
        for load in loads.get(net, []):
            drivers_of[load].append(source)
            loads_of[source].append(load)

    # forward: the unit of the nearest registers, clock gates, macros or clock
    # muxes (every named instance) or output ports on the cell's output cone
    unit = {name: unit_of_name(name) for name in instances if is_named(name)}
    seeds = dict(unit)
    seeds.update({port: OUTPUT_PORTS for port, direction in ports.items() if direction == 'output'})
    forward, shared, even = nearest(seeds, drivers_of, loads_of)

    # backward, for cells that reach only output ports: the unit of the nearest
    # named instances, input ports or tie cells that drive them
    seeds = dict(unit)
    seeds.update({port: INPUT_PORTS for port, direction in ports.items() if direction == 'input'})
    seeds.update({name: CONSTANTS for name, (master, _) in instances.items()
                  if kind_of(masters[master]) == 'tie'})
    backward, _, _ = nearest(seeds, loads_of, drivers_of)

    combinational = [name for name in instances if name not in unit]
    for name in combinational:
        label = forward.get(name, UNREACHED)
        if label == OUTPUT_PORTS:
            label = backward.get(name, OUTPUT_PORTS)
        unit[name] = label
    split = {'cells': len(combinational),
             'shared': sum(1 for name in combinational if name in shared),
             'even': sum(1 for name in combinational if name in even)}
    return unit, split


def read_def_components(path):
    if not os.path.isfile(path):
        raise TableError('%s: no such file' % path)
    with open(path) as handle:
        for line in handle:
            match = re.match(r'COMPONENTS\s+(\d+)\s*;', line)
            if match:
                return int(match.group(1))
    raise TableError('%s: no COMPONENTS section' % path)


def synthesis_rows(netlist, masters):
    unit, split = assign_units(netlist, masters)
    rows = defaultdict(lambda: {'cells': 0, 'flops': 0, 'area': 0.0, 'swapped': 0.0, 'macros': 0, 'macro_area': 0.0})
    for name, (master, _) in netlist['instances'].items():
        row = rows[unit[name]]
        kind = kind_of(masters[master])
        area = area_of(masters[master])
        if kind == 'macro':
            row['macros'] += 1
            row['macro_area'] += area
            continue
        if kind == 'physical':
            raise TableError('the synthesized netlist holds the physical cell %s' % name)
        row['cells'] += 1
        row['area'] += area
        swap = SCAN_SWAP.match(master)
        if swap:
            scan = 'SDFHx%s_ASAP7_75t_%s' % swap.groups()
            if scan not in masters:
                raise TableError('%s has no scan flop %s in the LEF' % (master, scan))
            area = area_of(masters[scan])
        row['swapped'] += area
        if FLOP.match(master):
            row['flops'] += 1
    return rows, split


def final_rows(synthesized, final, masters):
    counts = Counter()
    physical = Counter()
    macros = 0
    for name, (master, _) in final['instances'].items():
        kind = kind_of(masters[master])
        if kind == 'physical':
            physical['tap and end cells' if 'WELLTAP' in masters[master]['class'] else
                     'decap cells' if master.startswith('DECAP') else 'filler cells'] += 1
            continue
        if kind == 'macro':
            macros += 1
            continue
        if name in synthesized['instances']:
            counts['kept'] += 1
            continue
        if kind == 'tie':
            counts['tie cells'] += 1
            continue
        for label, pattern in ADDED_KINDS:
            if pattern.match(name):
                counts[label] += 1
                break
        else:
            counts['other'] += 1

    synthesized_cells = 0
    removed = 0
    for name, (master, _) in synthesized['instances'].items():
        if kind_of(masters[master]) == 'macro':
            continue
        synthesized_cells += 1
        if name not in final['instances']:
            removed += 1
    return synthesized_cells, removed, counts, physical, macros


# table

def number(value):
    return '{:,.0f}'.format(value)


def list_table(caption, header, rows):
    lines = ['.. list-table:: ' + caption, '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append('   * - ' + row[0])
        lines.extend(('     - ' + cell).rstrip() for cell in row[1:])
    return lines


def write_table(synth_path, final_path, def_path, platform, out):
    masters = read_library(platform)
    synthesized = read_netlist(synth_path, True)
    final = read_netlist(final_path, False)
    components = read_def_components(def_path)
    for netlist, path in ((synthesized, synth_path), (final, final_path)):
        for name, (master, _) in netlist['instances'].items():
            if master not in masters:
                raise TableError('%s: cell %s of %s is in no LEF' % (path, master, name))

    rows, split = synthesis_rows(synthesized, masters)
    order = sorted(rows, key=lambda label: (-rows[label]['cells'], label))
    totals = {key: sum(rows[label][key] for label in rows) for key in rows[order[0]]}
    synthesized_cells, removed, counts, physical, macros = final_rows(synthesized, final, masters)
    if totals['cells'] != synthesized_cells:
        raise TableError('units hold %d cells, the netlist %d' % (totals['cells'], synthesized_cells))
    if totals['macros'] != macros:
        raise TableError('synthesis has %d macros, the final netlist %d' % (totals['macros'], macros))

    table = []
    body = []
    for label in order:
        row = rows[label]
        body.append(['``%s``' % label if label.startswith('u_') else label,
                     number(row['cells']), number(row['flops']), number(row['area']),
                     number(row['swapped']), number(row['macro_area'])])
    body.append(['total', number(totals['cells']), number(totals['flops']), number(totals['area']),
                 number(totals['swapped']), number(totals['macro_area'])])
    table += list_table('Synthesized cells by unit',
                        ['Unit', 'Cells', 'Flops', 'Cell area (um2)', 'After scan swap (um2)', 'Macros (um2)'],
                        body)
    table.append('')
    table.append(textwrap.fill('Of the %s unnamed cells, %s reach more than one unit at their nearest distance, '
                               'and %s of those split evenly.'
                               % (number(split['cells']), number(split['shared']), number(split['even'])), 79))
    table.append('')

    # rows against the layout's own count
    added = [label for label, _ in ADDED_KINDS] + ['tie cells', 'other']
    placed = components - macros - sum(physical.values())
    summed = synthesized_cells - removed + sum(counts[label] for label in added)
    if summed != placed:
        raise TableError('rows sum to %d, the layout places %d standard cells (%d components in %s, %d instances in %s)'
                         % (summed, placed, components, def_path, len(final['instances']), final_path))
    body = [['synthesized standard cells', '', number(synthesized_cells)],
            ['removed by repair', '', number(-removed)]]
    for label in added:
        body.append([label, KIND_PATTERNS[label], '{:+,}'.format(counts[label])])
    body.append(['placed standard cells', '', number(placed)])
    for label in ('tap and end cells', 'filler cells', 'decap cells'):
        body.append([label + ' (not counted)', '', number(physical[label])])
    table += list_table('Cells added by the flow',
                        ['Kind', 'Names', 'Cells'], body)

    text = '.. generated by scripts/cell_table.py from %s and %s\n\n' % (synth_path, final_path)
    text += '\n'.join(table) + '\n'
    if out == '-':
        sys.stdout.write(text)
    else:
        with open(out, 'w') as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('synth', nargs='?', default='build/mgw/1_synth.v')
    parser.add_argument('final', nargs='?', default='build/mgw/6_final.v')
    parser.add_argument('--def', dest='def_path', help='layout of the final netlist (its .def by default)')
    parser.add_argument('--platform', default=DEFAULT_PLATFORM)
    parser.add_argument('--out', default='-')
    args = parser.parse_args()
    try:
        def_path = args.def_path or re.sub(r'\.v$', '', args.final) + '.def'
        write_table(args.synth, args.final, def_path, args.platform, args.out)
    except TableError as error:
        fail(str(error))


if __name__ == '__main__':
    main()
