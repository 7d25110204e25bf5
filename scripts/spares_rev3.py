#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

COLUMNS = {'used': ['instance', 'master', 'point'], 'dead': ['instance', 'master', 'reason']}
# a used spare whose input stays on its tie says so at the end of its point, as in "(tied B)"
TIED = re.compile(r'\(tied ([A-Za-z0-9_ ]+)\)\s*$')


def read_list(path, columns):
    if not os.path.isfile(path):
        raise spares.Unreadable(f'list {path} is missing')
    rows = {}
    header = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip('\n')
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split('\t')
        if not header:
            if fields != columns:
                raise spares.Unreadable(f'{path}:{number}: the header is not {" ".join(columns)} (tab separated)')
            header = True
            continue
        if len(fields) != len(columns) or not all(field.strip() for field in fields):
            raise spares.Unreadable(f'{path}:{number}: {len(columns)} tab-separated fields expected')
        if fields[0] in rows:
            raise spares.Unreadable(f'{path}:{number}: {fields[0]} is listed twice')
        rows[fields[0]] = fields[1:]
    if not header:
        raise spares.Unreadable(f'{path} has no header line')
    return rows


def port_directions(path):
    directions = {}
    inside = False
    statement = []
    for line in open(path, errors='replace'):
        if line.startswith('PINS '):
            inside = True
            continue
        if line.startswith('END PINS'):
            break
        if not inside:
            continue
        statement.append(line)
        if line.rstrip().endswith(';'):
            text = ' '.join(statement)
            statement = []
            name = re.match(r'\s*- (\S+)', text)
            direction = re.search(r'\+ DIRECTION (\w+)', text)
            if name:
                directions[name.group(1).replace('\\', '')] = direction.group(1) if direction else 'INPUT'
    if not directions:
        raise spares.Unreadable(f'{path} has no PINS section')
    return directions


class Layout:
    def __init__(self, path, masters):
        self.path = path
        self.cells, self.nets, self.pins, self.rows = spares.read_def(path)
        self.masters = masters
        unknown = sorted({cell['master'] for cell in self.cells.values() if cell['master'] not in masters})
        if unknown:
            raise spares.Unreadable(f'no LEF for {", ".join(unknown[:5])}')
        self.ports = port_directions(path)

    def pins_of(self, name, direction):
        return spares.signal_pins(self.masters[self.cells[name]['master']], direction)

    def others(self, name, pin):
        net = self.pins.get((name, pin))
        return [member for member in self.nets.get(net, []) if member != (name, pin)] if net else []

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == 'PIN':
                if self.ports.get(pin) in ('INPUT', 'INOUT'):
                    return inst, pin
            elif self.masters[self.cells[inst]['master']]['pins'].get(pin, {}).get('direction') == 'OUTPUT':
                return inst, pin
        return None

    def loads(self, name, pin):
        found = []
        for inst, other in self.others(name, pin):
            if inst == 'PIN' or self.masters[self.cells[inst]['master']]['pins'].get(other, {}).get('direction') \
                    in ('INPUT', 'INOUT'):
                found.append((inst, other))
        return found


# The tie cells of a cluster are named spare_<cluster>_tie_<n>; a spare TIELO of the mix is a gate.
def role_of(name, master):
    if re.match(r'^spare_.+_tie_\d+$', name):
        return 'tie'
    if master.startswith(('DFF', 'SDF')):
        return 'flop'
    return 'gate'


def on_site(cell, layout):
    width = layout.masters[cell['master']]['size'][0]
    return any(start - 1e-6 <= cell['x'] and cell['x'] + width <= end + 1e-6
               and abs((cell['x'] - start) / step - round((cell['x'] - start) / step)) < 1e-3
               and cell['orient'] == orient
               for start, end, step, orient in layout.rows.get(cell['y'], []))


def clock_region(layout, name):
    net = layout.pins.get((name, 'CLK'))
    if not net:
        return None, f'{name} CLK is on no net'
    for step in range(64):
        source = layout.driver(net)
        if not source or source[0] == 'PIN':
            return None, f'{name} clock net {net} has no driver inside the block'
        found = spares.REGIONAL_GATE.match(source[0])
        if found:
            return found.group(1), None
        master = layout.cells[source[0]]['master']
        inputs = ['CLK'] if master.startswith('ICG') else layout.pins_of(source[0], 'INPUT')
        if len(inputs) != 1 or not layout.pins.get((source[0], inputs[0])):
            return None, f'{name} clock reaches {source[0]}, not a regional gate'
        net = layout.pins[(source[0], inputs[0])]
    return None, f'{name} clock passes more than 64 cells'


class Check:
    def __init__(self, start, final, used, dead, tie_loads):
        self.start, self.final, self.used, self.dead = start, final, used, dead
        self.tie_loads = tie_loads
        self.faults = []
        self.spares = sorted(name for name in final.cells if name.startswith('spare_'))
        self.free = [name for name in self.spares if name not in used]
        self.roles = {name: role_of(name, final.cells[name]['master']) for name in self.spares}

    def fault(self, text):
        self.faults.append(text)

    def tie_of(self, name, pin):
        """The spare tie cell of the spare's own cluster that drives the pin, or None."""
        net = self.final.pins.get((name, pin))
        source = self.final.driver(net) if net else None
        if source and source[0].startswith('spare_') and self.roles.get(source[0]) == 'tie' \
                and spares.group_of(source[0]) == spares.group_of(name):
            return source[0]
        return None

    def places(self):
        before = {name for name in self.start.cells if name.startswith('spare_')}
        gone = sorted(before - set(self.spares))
        new = sorted(set(self.spares) - before)
        if gone:
            self.fault(f'{len(gone)} spares of the start layout are gone, {gone[0]} among them')
        if new:
            self.fault(f'{len(new)} spares are not in the start layout, {new[0]} among them')
        keys = ('master', 'status', 'x', 'y', 'orient')
        moved = [name for name in self.spares if name in before
                 and any(self.start.cells[name][key] != self.final.cells[name][key] for key in keys)]
        if moved:
            name = moved[0]
            self.fault(f'{len(moved)} spares changed master, status or place, {name} from '
                       f'{" ".join(str(self.start.cells[name][key]) for key in keys)} to '
                       f'{" ".join(str(self.final.cells[name][key]) for key in keys)}')
        loose = [name for name in self.spares if self.final.cells[name]['status'] not in ('FIXED', 'COVER')]
        if loose:
            self.fault(f'{len(loose)} spares are not fixed, {loose[0]} is {self.final.cells[loose[0]]["status"]}')
        astray = [name for name in self.spares if self.final.cells[name]['x'] is not None
                  and not on_site(self.final.cells[name], self.final)]
        if astray:
            self.fault(f'{len(astray)} spares are off the sites of a row or in its wrong orientation, '
                       f'{astray[0]} among them')

    def lists(self):
        for name, (master, _) in sorted(self.used.items()):
            if not name.startswith('spare_'):
                self.fault(f'the used list names {name}, which is not a spare')
            elif name not in self.final.cells:
                self.fault(f'the used list names {name}, which is not in {self.final.path}')
            elif self.final.cells[name]['master'] != master:
                self.fault(f'{name} is {self.final.cells[name]["master"]}, the used list says {master}')
        for name, (master, _) in sorted(self.dead.items()):
            if name.startswith('spare_'):
                self.fault(f'the dead list names the spare {name}')
            elif name not in self.final.cells:
                self.fault(f'the dead list names {name}, which is not in {self.final.path}')
            elif self.final.cells[name]['master'] != master:
                self.fault(f'{name} is {self.final.cells[name]["master"]}, the dead list says {master}')

    def free_spares(self):
        regions = collections.Counter()
        for name in self.free:
            role = self.roles[name]
            if self.final.cells[name]['master'].startswith('SDF'):
                self.fault(f'{name} is a scan flop ({self.final.cells[name]["master"]})')
            if role == 'tie':
                continue
            for pin in self.final.pins_of(name, 'INPUT'):
                if role == 'flop' and pin == 'CLK':
                    continue
                if not self.tie_of(name, pin):
                    self.fault(f'{name} {pin} is not on a tie net of its cluster')
                    break
                net = self.final.pins[(name, pin)]
                if not net.startswith('spare_'):
                    self.fault(f'net {net} of {name} is not named spare_*')
            for pin in self.final.pins_of(name, 'OUTPUT'):
                if self.final.others(name, pin):
                    self.fault(f'{name} {pin} drives net {self.final.pins[(name, pin)]} but {name} is not in '
                               f'the used list')
                    break
            if role == 'flop':
                region, problem = clock_region(self.final, name)
                if problem:
                    self.fault(problem)
                regions[region] += 1
        return regions

    def ties(self):
        unloaded = []
        for name in self.spares:
            if self.roles[name] != 'tie':
                continue
            for pin in self.final.pins_of(name, 'OUTPUT'):
                loads = self.final.loads(name, pin)
                if len(loads) > self.tie_loads:
                    self.fault(f'{name} ties {len(loads)} inputs, more than {self.tie_loads}')
                if not loads:
                    unloaded.append(name)
                strangers = [inst for inst, _ in loads if not inst.startswith('spare_')]
                if strangers and name not in self.used:
                    self.fault(f'{name} ties {strangers[0]}, which is not a spare, and is not in the used list')
        return unloaded

    def used_spares(self):
        for name, (master, point) in sorted(self.used.items()):
            if name not in self.final.cells or not name.startswith('spare_'):
                continue
            tied = set(TIED.search(point).group(1).split()) if TIED.search(point) else set()
            inputs = self.final.pins_of(name, 'INPUT')
            unknown = sorted(tied - set(inputs))
            if unknown:
                self.fault(f'the used list ties {name} {unknown[0]}, which is not an input of {master}')
            problems = []
            on_ties = 0
            for pin in inputs:
                net = self.final.pins.get((name, pin))
                source = self.final.driver(net) if net else None
                if pin in tied:
                    on_ties += 1
                    if not self.tie_of(name, pin):
                        problems.append(f'{name} {pin} is to stay on its tie, but is not on a tie net of its cluster')
                elif not source:
                    problems.append(f'{name} {pin} is on no driven net')
                elif source[0] != 'PIN' and self.final.cells[source[0]]['master'].startswith('TIE'):
                    on_ties += 1
                    problems.append(f'{name} {pin} is still on the tie net {net}, and the used list does not say so')
            for pin in self.final.pins_of(name, 'OUTPUT'):
                loads = self.final.loads(name, pin)
                if self.roles[name] == 'tie':
                    if not [inst for inst, _ in loads if not inst.startswith('spare_')]:
                        problems = [f'{name} is in the used list but still free: it ties no design cell']
                elif not loads and on_ties == len(inputs):
                    problems = [f'{name} is in the used list but still free: inputs on its ties, output open']
                elif not loads:
                    problems.append(f'{name} {pin} is open, though {name} is in the used list')
            for problem in problems:
                self.fault(problem)

    def dead_cells(self):
        for name in sorted(self.dead):
            if name not in self.final.cells or name.startswith('spare_'):
                continue
            for pin in self.final.pins_of(name, 'OUTPUT'):
                if self.final.others(name, pin):
                    self.fault(f'the dead cell {name} still drives {self.final.pins[(name, pin)]} from {pin}')
            for pin in self.final.pins_of(name, 'INPUT'):
                net = self.final.pins.get((name, pin))
                if not net or not self.final.driver(net):
                    self.fault(f'the dead cell {name} {pin} is on no driven net')
                elif name in self.start.cells and self.start.pins.get((name, pin)) != net:
                    self.fault(f'the dead cell {name} {pin} moved from {self.start.pins.get((name, pin))} to {net}')

    def open_outputs(self):
        opened = []
        for name, cell in self.final.cells.items():
            if name.startswith('spare_') or name in self.dead:
                continue
            for pin in self.final.pins_of(name, 'OUTPUT'):
                if self.final.others(name, pin):
                    continue
                if name in self.start.cells and not self.start.others(name, pin):
                    continue
                opened.append(f'{name} {pin}')
        if opened:
            self.fault(f'{len(opened)} outputs outside the spares and the dead list are open that were not in '
                       f'{self.start.path}, {opened[0]} among them')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='routed DEF of release 2.0.1')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF after the metal-only change')
    parser.add_argument('--used', required=True, help='spares put to use: instance, master, point')
    parser.add_argument('--dead', required=True, help='cells whose function went away: instance, master, reason')
    parser.add_argument('--lef', action='append', help='LEF files (default: the kit\'s cells and macros)')
    parser.add_argument('--tie-loads', type=int, default=4)
    options = parser.parse_args()

    try:
        used = read_list(options.used, COLUMNS['used'])
        dead = read_list(options.dead, COLUMNS['dead'])
        masters = spares.read_lef(options.lef or [os.path.join(os.environ.get('PLATFORM_DIR', ''), 'lef', name)
                                                  for name in spares.LIBRARIES])
        start = Layout(options.start, masters)
        final = Layout(options.def_file, masters)
    except (spares.Unreadable, OSError, ValueError, KeyError, TypeError) as error:
        print(f'FAIL spares_rev3: {error}')
        return 1
    check = Check(start, final, used, dead, options.tie_loads)
    if not check.spares:
        print(f'FAIL spares_rev3: no spare_* cell in {options.def_file}')
        return 1
    check.places()
    check.lists()
    regions = check.free_spares()
    unloaded = check.ties()
    check.used_spares()
    check.dead_cells()
    check.open_outputs()

    # used and free by cluster
    print(f'{"cluster":16} {"used":>5} {"free":>5} {"ties":>5} {"unloaded ties":>13}')
    groups = collections.defaultdict(lambda: collections.Counter())
    for name in check.spares:
        group = spares.group_of(name)
        if check.roles[name] == 'tie':
            groups[group]['ties'] += 1
            groups[group]['unloaded'] += name in unloaded
        else:
            groups[group]['used' if name in used else 'free'] += 1
    for group, counts in sorted(groups.items(), key=lambda item: (item[0].startswith('grid_'), item[0])):
        print(f'{group:16} {counts["used"]:5d} {counts["free"]:5d} {counts["ties"]:5d} {counts["unloaded"]:13d}')
    for name, (master, point) in sorted(used.items()):
        print(f'used {name} {master}: {point}')
    for name, (master, reason) in sorted(dead.items()):
        print(f'dead {name} {master}: {reason}')
    for name in unloaded:
        print(f'tie {name} has no load left and stays in place')
    print(f'free flops by region: ' + ', '.join(f'{region} {count}' for region, count in sorted(
        regions.items(), key=lambda item: str(item[0]))))

    if check.faults:
        print(f'FAIL spares_rev3: {"; ".join(check.faults)}')
        return 1
    gates = sum(1 for name in check.free if check.roles[name] != 'tie')
    print(f'PASS spares_rev3: {gates} free spare gates and flops tied and open, fixed in place; {len(used)} used spares '
          f'wired as design cells; {len(dead)} dead cells with open outputs; no other output newly open; '
          f'{len(unloaded)} ties without a load')
    return 0


if __name__ == '__main__':
    sys.exit(main())
