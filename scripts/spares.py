#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

# gates a metal-only version of revision 2 would have needed, by kind (run 012)
MIX = {
    'INV': 44, 'AND3': 23, 'NOR2': 20, 'OR2': 17, 'AND2': 14, 'AO32': 13, 'AND4': 4, 'NAND2': 3, 'BUF': 3,
    'OA332': 1, 'OA33': 1, 'OA211': 1, 'NOR3': 1, 'AO221': 1, 'TIELO': 1,
}
# cells that revision 2's threshold round took to SLVT (run 012)
MIX_SLVT = 25
FLOPS = 32
TRANSFORM = re.compile(r'^u_mover\.xform\.')
REGIONAL_GATE = re.compile(r'^u_(\w+)_gate\.u_icg$')
LIBRARIES = ['asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
             'asap7sc7p5t_28_SL_1x_220121a.lef', 'fakeregfile_64x64.lef', 'fakeram_256x128.lef']


class Unreadable(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f'LEF {path} is missing')
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                master = masters.setdefault(words[1], {'size': None, 'class': '', 'pins': {}})
            elif master is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                master['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif words[0] == 'SIZE':
                master['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = master['pins'].setdefault(words[1], {'direction': 'INPUT', 'use': 'SIGNAL'})
            elif words[0] == 'DIRECTION' and pin is not None:
                pin['direction'] = words[1]
            elif words[0] == 'USE' and pin is not None:
                pin['use'] = words[1]
            elif words[0] == 'END' and pin is not None and len(words) > 1 and words[1] in master['pins']:
                pin = None
    if not masters:
        raise Unreadable('no MACRO in the LEF files')
    return masters


def section(text, name, path):
    found = re.search(rf'^{name} (\d+) ;(.*?)^END {name}\b', text, re.S | re.M)
    if not found:
        raise Unreadable(f'{path} has no {name} section')
    return int(found.group(1)), found.group(2)


def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable(f'DEF {path} is missing')
    text = open(path, errors='replace').read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    if not units:
        raise Unreadable(f'{path} has no UNITS line')
    scale = float(units.group(1))

    rows = {}
    for x, y, orient, sites, step in re.findall(
            r'^ROW \S+ asap7sc7p5t (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;', text, re.M):
        rows.setdefault(int(y) / scale, []).append(
            (int(x) / scale, (int(x) + int(sites) * int(step)) / scale, int(step) / scale, orient))
    if not rows:
        raise Unreadable(f'{path} has no row of asap7sc7p5t sites')

    count, body = section(text, 'COMPONENTS', path)
    cells = {}
    pattern = re.compile(r'^- (\S+) (\S+)(.*?)$', re.S)
    place = re.compile(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)')
    for statement in body.split(';'):
        statement = ' '.join(statement.split())
        if not statement:
            continue
        found = pattern.match(statement)
        if not found:
            raise Unreadable(f'{path}: cannot read component "{statement[:80]}"')
        name, master, rest = found.groups()
        where = place.search(rest)
        cells[name.replace('\\', '')] = {
            'master': master,
            'status': where.group(1) if where else ('UNPLACED' if 'UNPLACED' in rest else 'NONE'),
            'x': int(where.group(2)) / scale if where else None,
            'y': int(where.group(3)) / scale if where else None,
            'orient': where.group(4) if where else None,
        }
    if len(cells) != count:
        raise Unreadable(f'{path}: COMPONENTS says {count}, {len(cells)} read')

    count, body = section(text, 'NETS', path)
    nets = {}
    pins = {}
    connection = re.compile(r'\( (\S+) (\S+) \)')
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith('- '):
            raise Unreadable(f'{path}: cannot read net "{statement[:80]}"')
        head = statement[2:].split(' + ')[0].split('\n+')[0]
        words = head.split(None, 1)
        name = words[0].replace('\\', '')
        members = []
        for inst, pin in connection.findall(words[1] if len(words) > 1 else ''):
            inst = inst.replace('\\', '')
            members.append((inst, pin))
            if inst != 'PIN':
                pins[(inst, pin)] = name
        nets[name] = members
    if len(nets) != count:
        raise Unreadable(f'{path}: NETS says {count}, {len(nets)} read')
    return cells, nets, pins, rows


def kind_of(master):
    found = re.match(r'^([A-Z]+[0-9]*?)x[0-9p]+_ASAP7_75t_(R|L|SL)$', master)
    return (found.group(1), found.group(2)) if found else (master, '')


def center(cell, masters):
    width, height = masters[cell['master']]['size']
    if cell['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return cell['x'] + width / 2, cell['y'] + height / 2


def signal_pins(master, direction):
    return [name for name, pin in master['pins'].items() if pin['use'] == 'SIGNAL' and pin['direction'] == direction]


def group_of(name):
    found = re.match(r'^spare_(.+)_([a-z0-9]+)_(\d+)$', name)
    return found.group(1) if found else name


class Inventory:
    """Spares of a DEF sorted into flops, ties and gates, with their faults."""

    def __init__(self, cells, nets, pins, rows, masters, tie_loads):
        self.cells, self.nets, self.pins, self.rows, self.masters = cells, nets, pins, rows, masters
        self.faults = []
        unknown = sorted({cell['master'] for cell in cells.values() if cell['master'] not in masters})
        if unknown:
            raise Unreadable(f'no LEF for {", ".join(unknown[:5])}')
        self.spares = {name: cell for name, cell in cells.items() if name.startswith('spare_')}
        self.role = {}
        for name, cell in self.spares.items():
            master = cell['master']
            outputs = signal_pins(masters[master], 'OUTPUT')
            if master.startswith('DFF'):
                self.role[name] = 'flop'
            elif master.startswith('TIE') and any(len(nets.get(pins.get((name, pin)), [])) > 1 for pin in outputs):
                self.role[name] = 'tie'
            elif master.startswith('SDF'):
                self.role[name] = 'flop'
                self.faults.append(f'{name} is a scan flop ({master})')
            else:
                self.role[name] = 'gate'
        self.check_names()
        self.check_status()
        self.check_ties(tie_loads)
        self.check_outputs()
        self.regions = self.check_clocks()

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == 'PIN':
                continue
            master = self.masters[self.cells[inst]['master']]
            if master['pins'].get(pin, {}).get('direction') == 'OUTPUT':
                return inst, pin
        return None

    def check_names(self):
        for net, members in self.nets.items():
            spare_pins = [(inst, pin) for inst, pin in members if inst in self.spares]
            if not spare_pins:
                continue
            clock = all(self.role[inst] == 'flop' and pin == 'CLK' for inst, pin in spare_pins)
            if clock:
                continue
            if not net.startswith('spare_'):
                self.faults.append(f'net {net} of {spare_pins[0][0]} is not named spare_*')
            strangers = [inst for inst, pin in members if inst not in self.spares]
            if strangers:
                self.faults.append(f'net {net} joins {strangers[0]}, which is not a spare, to the spares')
        # a cell that has the shape of a spare, inputs on ties and outputs open, carries the name
        tie_nets = {net for net, members in self.nets.items()
                    if any(self.cells.get(inst, {}).get('master', '').startswith('TIE') for inst, pin in members
                           if inst != 'PIN')}
        for name, cell in self.cells.items():
            if name in self.spares:
                continue
            master = self.masters[cell['master']]
            inputs = signal_pins(master, 'INPUT')
            outputs = signal_pins(master, 'OUTPUT')
            if not inputs or not outputs or cell['master'].startswith('TIE'):
                continue
            if all(self.pins.get((name, pin)) in tie_nets for pin in inputs) and \
                    all(len(self.nets.get(self.pins.get((name, pin)), [])) <= 1 for pin in outputs):
                self.faults.append(f'{name} has tied inputs and open outputs but is not named spare_*')

    def check_status(self):
        loose = [name for name, cell in self.spares.items() if cell['status'] not in ('FIXED', 'COVER')]
        if loose:
            self.faults.append(f'{len(loose)} spares are not fixed, {loose[0]} is {self.spares[loose[0]]["status"]}')
        astray = []
        for name, cell in self.spares.items():
            if cell['x'] is None:
                continue
            width = self.masters[cell['master']]['size'][0]
            if not any(start - 1e-6 <= cell['x'] and cell['x'] + width <= end + 1e-6
                       and abs((cell['x'] - start) / step - round((cell['x'] - start) / step)) < 1e-3
                       and cell['orient'] == orient
                       for start, end, step, orient in self.rows.get(cell['y'], [])):
                astray.append(name)
        if astray:
            self.faults.append(f'{len(astray)} spares are off the sites of a row or in its wrong orientation, '
                               f'{astray[0]} among them')

    def check_ties(self, tie_loads):
        for name, role in self.role.items():
            if role == 'tie':
                continue
            master = self.masters[self.spares[name]['master']]
            for pin in signal_pins(master, 'INPUT'):
                if role == 'flop' and pin == 'CLK':
                    continue
                net = self.pins.get((name, pin))
                source = self.driver(net) if net else None
                if not source or self.role.get(source[0]) != 'tie':
                    self.faults.append(f'{name} {pin} is not tied by a spare tie cell')
                    break
        for name, role in self.role.items():
            if role != 'tie':
                continue
            for pin in signal_pins(self.masters[self.spares[name]['master']], 'OUTPUT'):
                loads = len(self.nets.get(self.pins.get((name, pin)), [])) - 1
                if loads > tie_loads:
                    self.faults.append(f'{name} ties {loads} inputs, more than {tie_loads}')

    def check_outputs(self):
        for name, role in self.role.items():
            if role == 'tie':
                continue
            for pin in signal_pins(self.masters[self.spares[name]['master']], 'OUTPUT'):
                net = self.pins.get((name, pin))
                if net and len(self.nets[net]) > 1:
                    self.faults.append(f'{name} {pin} drives net {net}')
                    break

    def check_clocks(self):
        regions = {}
        flops = [name for name, role in self.role.items() if role == 'flop']
        if len(flops) != FLOPS:
            self.faults.append(f'{len(flops)} spare flops, not {FLOPS}')
        for name in flops:
            net = self.pins.get((name, 'CLK'))
            if not net:
                self.faults.append(f'{name} CLK is on no net')
                continue
            region = None
            for step in range(64):
                source = self.driver(net)
                if not source:
                    self.faults.append(f'{name} clock net {net} has no driver')
                    break
                inst = source[0]
                found = REGIONAL_GATE.match(inst)
                if found:
                    region = found.group(1)
                    break
                master = self.masters[self.cells[inst]['master']]
                inputs = ['CLK'] if self.cells[inst]['master'].startswith('ICG') else signal_pins(master, 'INPUT')
                if len(inputs) != 1 or not self.pins.get((inst, inputs[0])):
                    self.faults.append(f'{name} clock reaches {inst}, not a regional gate')
                    break
                net = self.pins[(inst, inputs[0])]
            regions[name] = region
        return regions


def clusters(inventory):
    groups = {}
    for name, cell in inventory.spares.items():
        groups.setdefault(group_of(name), []).append(name)
    return groups


def within(inventory, point, limit):
    found = []
    for name, cell in inventory.spares.items():
        if inventory.role[name] == 'gate' and math.dist(center(cell, inventory.masters), point) <= limit:
            found.append(name)
    return found


def transform_center(cells, masters):
    points = [center(cell, masters) for name, cell in cells.items()
              if TRANSFORM.match(name) and cell['x'] is not None]
    if not points:
        raise Unreadable('no placed cell of the transform (u_mover.xform.*)')
    return sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points), len(points)


def load(arguments):
    masters = read_lef(arguments.lef or [os.path.join(os.environ.get('PLATFORM_DIR', ''), 'lef', name)
                                         for name in LIBRARIES])
    cells, nets, pins, rows = read_def(arguments.def_file)
    return Inventory(cells, nets, pins, rows, masters, arguments.tie_loads)


def parser(description):
    options = argparse.ArgumentParser(description=description)
    options.add_argument('--def', dest='def_file', required=True)
    options.add_argument('--lef', action='append', help='LEF files (default: the kit\'s cells and macros)')
    options.add_argument('--limit', type=float, default=30.0, help='reach of a cluster, um')
    options.add_argument('--tie-loads', type=int, default=4)
    return options


def main():
    arguments = parser(__doc__).parse_args()
    try:
        inventory = load(arguments)
        transform_x, transform_y, transform_cells = transform_center(inventory.cells, inventory.masters)
    except (Unreadable, OSError, ValueError, KeyError, TypeError) as error:
        print(f'FAIL spares: {error}')
        return 1
    masters = inventory.masters
    faults = inventory.faults
    if not inventory.spares:
        print(f'FAIL spares: no spare_* cell in {arguments.def_file}')
        return 1

    # table by cluster
    groups = clusters(inventory)
    print(f'{"cluster":16} {"x":>7} {"y":>7} {"rows":>4} {"gates":>5} {"SLVT":>5} {"flops":>5} {"ties":>4}  {"clock":10} kinds')
    places = {}
    area = 0.0
    for group, names in sorted(groups.items(), key=lambda item: (item[0].startswith('grid_'), item[0])):
        points = [center(inventory.spares[name], masters) for name in names]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        places[group] = (x, y)
        gates = [name for name in names if inventory.role[name] == 'gate']
        kinds = {}
        for name in gates:
            kind = kind_of(inventory.spares[name]['master'])[0]
            kinds[kind] = kinds.get(kind, 0) + 1
        slvt = sum(1 for name in gates if kind_of(inventory.spares[name]['master'])[1] == 'SL')
        flops = [name for name in names if inventory.role[name] == 'flop']
        ties = sum(1 for name in names if inventory.role[name] == 'tie')
        rows = len({inventory.spares[name]['y'] for name in names})
        clock = ','.join(sorted({str(inventory.regions.get(name)) for name in flops})) or '-'
        order = sorted(kinds, key=lambda kind: (-MIX.get(kind, 0), kind))
        for name in names:
            width, height = masters[inventory.spares[name]['master']]['size']
            area += width * height
        print(f'{group:16} {x:7.2f} {y:7.2f} {rows:4d} {len(gates):5d} {100.0 * slvt / max(len(gates), 1):4.0f}% '
              f'{len(flops):5d} {ties:4d}  {clock:10} ' + ' '.join(f'{kind} {kinds[kind]}' for kind in order))
    roles = [inventory.role[name] for name in inventory.spares]
    print(f'total: {len(inventory.spares)} cells, {area:.1f} um2: {roles.count("gate")} gates, '
          f'{roles.count("flop")} flops, {roles.count("tie")} ties')

    # the whole mix near the transform
    near = within(inventory, (transform_x, transform_y), arguments.limit)
    print(f'transform: centroid of {transform_cells} cells at {transform_x:.2f} {transform_y:.2f} um, '
          f'{len(near)} spare gates within {arguments.limit:g} um')
    have = {}
    for name in near:
        kind = kind_of(inventory.spares[name]['master'])[0]
        have[kind] = have.get(kind, 0) + 1
    short = [f'{kind} {count - have.get(kind, 0)}' for kind, count in MIX.items() if have.get(kind, 0) < count]
    slvt = sum(1 for name in near if kind_of(inventory.spares[name]['master'])[1] == 'SL')
    if short:
        faults.append(f'the revision 2 mix is not within {arguments.limit:g} um of the transform at '
                      f'{transform_x:.1f} {transform_y:.1f}: short of {", ".join(short)}')
    if slvt < MIX_SLVT:
        faults.append(f'{slvt} SLVT spares within {arguments.limit:g} um of the transform, fewer than {MIX_SLVT}')

    # every placed cell near a grid cluster
    grid = [place for group, place in places.items() if group.startswith('grid_')]
    worst = (0.0, None)
    beyond = 0
    counted = 0
    if not grid:
        faults.append('no grid cluster (spare_grid_*)')
    else:
        for name, cell in inventory.cells.items():
            master = masters[cell['master']]
            if name in inventory.spares or cell['x'] is None or cell['master'].startswith('DECAP') \
                    or master['class'] not in ('CORE', 'CORE TIEHIGH', 'CORE TIELOW'):
                continue
            counted += 1
            point = center(cell, masters)
            distance = min(math.dist(point, place) for place in grid)
            if distance > arguments.limit:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, name, point)
        print(f'grid: {len(grid)} clusters, {counted} placed cells, worst {worst[0]:.1f} um '
              f'({worst[1]} at {worst[2][0]:.1f} {worst[2][1]:.1f})' if worst[1] else f'grid: {len(grid)} clusters')
        if beyond:
            faults.append(f'{beyond} placed cells are more than {arguments.limit:g} um from a grid cluster, '
                          f'worst {worst[1]} at {worst[0]:.1f} um')

    if faults:
        print(f'FAIL spares: {"; ".join(faults)}')
        return 1
    flops = sum(1 for role in roles if role == 'flop')
    print(f'PASS spares: {len(inventory.spares)} cells, {area:.1f} um2; the revision 2 mix with {slvt} SLVT within '
          f'{arguments.limit:g} um of the transform at {transform_x:.1f} {transform_y:.1f}; every placed cell within '
          f'{worst[0]:.1f} um of one of {len(grid)} grid clusters; {flops} flops on regional clocks; inputs tied, '
          f'outputs open')
    return 0


if __name__ == '__main__':
    sys.exit(main())
