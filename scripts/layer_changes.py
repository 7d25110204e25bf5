#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

LAYERS = [f'M{n}' for n in range(1, 10)] + [f'V{n}' for n in range(1, 10)]
SECTIONS = {'PROPERTYDEFINITIONS', 'VIAS', 'STYLES', 'NONDEFAULTRULES', 'REGIONS', 'COMPONENTMASKSHIFT',
            'COMPONENTS', 'PINS', 'PINPROPERTIES', 'BLOCKAGES', 'SLOTS', 'FILLS', 'SPECIALNETS', 'NETS',
            'SCANCHAINS', 'GROUPS', 'BEGINEXT'}
ORIENTS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}
ROUTING = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}
SPECIAL_ROUTING = {'ROUTED', 'FIXED', 'COVER', 'SHIELD'}
SPECIAL_PATH_OPTIONS = {'SHAPE', 'STYLE', 'MASK'}
TECH_LEF = 'asap7_tech_1x_201209.lef'
# suffix of the rows that count the metal enclosures of the nets' vias
VIA_METAL = '/via'


class Unreadable(Exception):
    pass


def read_lef_vias(path):
    if not os.path.isfile(path):
        raise Unreadable(f'LEF {path} is missing')
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ['VIA'] and len(words) > 1:
            name = words[1]
            vias[name] = []
        elif name and words[:1] == ['LAYER'] and len(words) > 1:
            vias[name].append(words[1].rstrip(';'))
        elif name and words[:2] == ['END', name]:
            name = None
    if not vias:
        raise Unreadable(f'LEF {path} defines no via')
    return vias


def split_def(path):
    """Header statements, and the statements of each section, as token lists."""
    if not os.path.isfile(path):
        raise Unreadable(f'DEF {path} is missing')
    header = []
    sections = {}
    current = None
    body = []
    with open(path, errors='replace') as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if current is None:
                if words[0] in SECTIONS:
                    if words[0] in sections:
                        raise Unreadable(f'{path}:{number}: a second {words[0]} section')
                    current = words[0]
                    body = []
                elif words[:2] == ['END', 'DESIGN']:
                    header.append('END DESIGN')
                else:
                    header.append(' '.join(words))
            elif words[:2] == ['END', current]:
                sections[current] = ' '.join(body)
                current = None
            else:
                body.append(line)
    if current is not None:
        raise Unreadable(f'{path} ends inside its {current} section')
    if 'END DESIGN' not in header:
        raise Unreadable(f'{path} has no END DESIGN')
    if not any(statement.startswith('DESIGN ') for statement in header):
        raise Unreadable(f'{path} has no DESIGN statement')
    if 'NETS' not in sections or 'COMPONENTS' not in sections:
        raise Unreadable(f'{path} has no NETS or no COMPONENTS section')
    statements = {}
    for name, text in sections.items():
        found = []
        for statement in text.split(';'):
            tokens = statement.split()
            if not tokens:
                continue
            if tokens[0] != '-' and name not in ('PROPERTYDEFINITIONS', 'BEGINEXT'):
                raise Unreadable(f'{path}: {name} statement "{" ".join(tokens[:8])}" does not start with -')
            found.append(tokens)
        statements[name] = found
    return header, statements


class Tokens:
    def __init__(self, tokens, where):
        self.tokens, self.index, self.where = tokens, 0, where

    def more(self):
        return self.index < len(self.tokens)

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self):
        if not self.more():
            raise Unreadable(f'{self.where}: statement ends early')
        self.index += 1
        return self.tokens[self.index - 1]

    def expect(self, word):
        found = self.take()
        if found != word:
            raise Unreadable(f'{self.where}: "{word}" expected, "{found}" found')

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            try:
                return float(word)
            except ValueError:
                raise Unreadable(f'{self.where}: number expected, "{word}" found')

    def point(self, last=None):
        """( x y [ext] ), with * for the last point's coordinate."""
        self.expect('(')
        values = []
        while self.peek() != ')':
            word = self.take()
            if word == '*':
                if last is None or len(values) > 1:
                    raise Unreadable(f'{self.where}: * without a point before it')
                values.append(last[len(values)])
            else:
                self.index -= 1
                values.append(self.number())
        self.take()
        if len(values) not in (2, 3):
            raise Unreadable(f'{self.where}: a point of {len(values)} values')
        return values[0], values[1], (values[2] if len(values) == 3 else None)


def other_metal(via_layers, layer):
    metals = sorted((name for name in via_layers if name.startswith('M')), key=lambda name: int(name[1:]))
    for metal in metals:
        if metal != layer:
            return metal
    return layer


def regular_wiring(reader, vias, net, rule, shapes):
    """One + ROUTED (or FIXED, COVER, NOSHIELD) block of a net, up to the next + or the end."""
    while reader.more() and reader.peek() != '+':
        layer = reader.take()
        if layer == 'NEW':
            layer = reader.take()
        width = rule
        while reader.peek() in ('TAPER', 'TAPERRULE', 'STYLE'):
            word = reader.take()
            width = 'TAPER' if word == 'TAPER' else f'{width} {word} {reader.take()}'
        last = None
        mask = ''
        while reader.more() and reader.peek() not in ('NEW', '+'):
            word = reader.peek()
            if word == '(':
                point = reader.point(last)
                if last is not None:
                    shapes.append(('wire', layer, width, mask, last, point))
                last = point
                mask = ''
            elif word == 'MASK':
                reader.take()
                mask = reader.take()
            elif word == 'RECT':
                reader.take()
                reader.expect('(')
                corners = [reader.number() for _ in range(4)]
                reader.expect(')')
                if last is None:
                    raise Unreadable(f'{reader.where}: RECT before a point')
                shapes.append(('rect', layer, mask, last[0] + corners[0], last[1] + corners[1],
                               last[0] + corners[2], last[1] + corners[3]))
                mask = ''
            elif word == 'VIRTUAL':
                reader.take()
                last = reader.point(last)
            else:
                name = reader.take()
                if name not in vias:
                    raise Unreadable(f'{reader.where}: via {name} is defined neither in the DEF nor in the LEF')
                if last is None:
                    raise Unreadable(f'{reader.where}: via {name} before a point')
                orient = reader.take() if reader.peek() in ORIENTS else 'N'
                for via_layer in vias[name]:
                    # a via's metal enclosures count apart from the wires of their metal
                    kind = 'via metal' if via_layer.startswith('M') else 'via'
                    shapes.append((kind, via_layer, name, orient, mask, last[0], last[1]))
                layer = other_metal(vias[name], layer)
                mask = ''


def merged(shapes):
    """Wire segments of one layer, width and line joined where they touch or overlap.

    The router may split an unchanged wire at other points when it writes a net again, so
    segments are compared as the stretches of metal they cover.
    """
    lines = collections.defaultdict(list)
    kept = []
    for shape in shapes:
        if shape[0] != 'wire':
            kept.append(shape)
            continue
        _, layer, width, mask, (x1, y1, ext1), (x2, y2, ext2) = shape
        if ext1 is None and ext2 is None and y1 == y2:
            lines[(layer, width, mask, 'y', y1)].append(tuple(sorted((x1, x2))))
        elif ext1 is None and ext2 is None and x1 == x2:
            lines[(layer, width, mask, 'x', x1)].append(tuple(sorted((y1, y2))))
        else:
            ends = sorted([(x1, y1, ext1), (x2, y2, ext2)], key=lambda end: (end[0], end[1]))
            kept.append(('wire', layer, width, mask, ends[0], ends[1]))
    for (layer, width, mask, axis, at), spans in lines.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:] + [(None, None)]:
            if start is not None and start <= high:
                high = max(high, end)
                continue
            kept.append(('line', layer, width, mask, axis, at, low, high))
            low, high = start, end
    return kept


def read_nets(statements, vias, path):
    nets = {}
    for tokens in statements:
        name = tokens[1]
        where = f'{path}: net {name}'
        reader = Tokens(tokens, where)
        reader.index = 2
        connections = []
        while reader.more() and reader.peek() != '+':
            reader.expect('(')
            inner = []
            while reader.peek() != ')':
                inner.append(reader.take())
            reader.take()
            if len(inner) < 2:
                raise Unreadable(f'{where}: connection ( {" ".join(inner)} )')
            connections.append(' '.join(inner))
        properties = []
        rule = ''
        shapes = []
        blocks = []
        while reader.more():
            reader.expect('+')
            keyword = reader.take()
            if keyword in ROUTING:
                blocks.append(reader.index)
                while reader.more() and reader.peek() != '+':
                    reader.take()
                continue
            words = [keyword]
            while reader.more() and reader.peek() != '+':
                words.append(reader.take())
            if keyword == 'NONDEFAULTRULE':
                rule = words[1] if len(words) > 1 else ''
            properties.append(' '.join(words))
        for start in blocks:
            reader.index = start
            regular_wiring(reader, vias, name, rule, shapes)
        if name in nets:
            raise Unreadable(f'{path}: net {name} is defined twice')
        nets[name] = (tuple(sorted(connections)), tuple(properties), collections.Counter(merged(shapes)))
    return nets


def special_shapes(statements, vias, path):
    """Shapes of the special nets, by net, as their own keys."""
    found = collections.Counter()
    for tokens in statements:
        name = tokens[1]
        reader = Tokens(tokens, f'{path}: special net {name}')
        reader.index = 2
        while reader.more() and reader.peek() != '+':
            reader.take()
        while reader.more():
            reader.expect('+')
            keyword = reader.take()
            if keyword in SPECIAL_ROUTING:
                if keyword == 'SHIELD':
                    reader.take()
                special_path(reader, vias, name, found)
            elif keyword == 'RECT':
                layer = reader.take()
                corners = reader.point()[:2] + reader.point()[:2]
                found[(layer, 'rect', name, corners)] += 1
            elif keyword == 'POLYGON':
                layer = reader.take()
                points = []
                while reader.peek() == '(':
                    points.append(reader.point(points[-1] if points else None)[:2])
                found[(layer, 'polygon', name, tuple(points))] += 1
            elif keyword == 'VIA':
                via = reader.take()
                orient = reader.take() if reader.peek() in ORIENTS else 'N'
                while reader.peek() == '(':
                    x, y, _ = reader.point()
                    for layer in vias.get(via, []):
                        found[(layer, 'via', name, via, orient, x, y)] += 1
            else:
                while reader.more() and reader.peek() != '+':
                    reader.take()
    return found


def special_path(reader, vias, net, found):
    while reader.more():
        layer = reader.take()
        if layer == 'NEW':
            layer = reader.take()
        width = reader.number()
        options = []
        while reader.peek() == '+' and reader.peek(1) in SPECIAL_PATH_OPTIONS:
            reader.take()
            options.append(f'{reader.take()} {reader.take()}')
        last = None
        while reader.more() and reader.peek() not in ('NEW', '+'):
            word = reader.peek()
            if word == '(':
                point = reader.point(last)
                if last is not None:
                    ends = tuple(sorted([point, last]))
                    found[(layer, 'wire', net, width, tuple(options), ends)] += 1
                last = point
            elif word == 'MASK':
                reader.take()
                options.append(f'MASK {reader.take()}')
            else:
                via = reader.take()
                if via not in vias:
                    raise Unreadable(f'{reader.where}: via {via} is defined neither in the DEF nor in the LEF')
                if last is None:
                    raise Unreadable(f'{reader.where}: via {via} before a point')
                orient = reader.take() if reader.peek() in ORIENTS else 'N'
                array = ''
                if reader.peek() == 'DO':
                    array = ' '.join(reader.take() for _ in range(7))
                for via_layer in vias[via]:
                    found[(via_layer, 'via', net, via, orient, array, last[0], last[1])] += 1
                layer = other_metal(vias[via], layer)
        if reader.peek() != 'NEW':
            return


def pin_shapes(statements, vias, path):
    found = collections.Counter()
    for tokens in statements:
        name = tokens[1]
        reader = Tokens(tokens, f'{path}: pin {name}')
        reader.index = 2
        port = 0
        shapes = []
        place = None
        while reader.more():
            word = reader.take()
            if word == 'PORT':
                if shapes:
                    for shape in shapes:
                        found[shape + (place,)] += 1
                port += 1
                shapes, place = [], None
            elif word == 'LAYER':
                layer = reader.take()
                options = []
                while reader.peek() in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                    options.append(f'{reader.take()} {reader.take()}')
                shapes.append((layer, 'pin', name, port, tuple(options), reader.point()[:2] + reader.point()[:2]))
            elif word == 'POLYGON':
                layer = reader.take()
                points = []
                while reader.peek() == '(':
                    points.append(reader.point(points[-1] if points else None)[:2])
                shapes.append((layer, 'pin polygon', name, port, tuple(points)))
            elif word == 'VIA':
                via = reader.take()
                if reader.peek() == 'MASK':
                    reader.take()
                    reader.take()
                x, y, _ = reader.point()
                for layer in vias.get(via, []):
                    shapes.append((layer, 'pin via', name, port, via, x, y))
            elif word in ('PLACED', 'FIXED', 'COVER'):
                place = reader.point()[:2] + (reader.take(),)
        for shape in shapes:
            found[shape + (place,)] += 1
    return found


def fill_shapes(statements, vias, path):
    found = collections.Counter()
    for tokens in statements:
        reader = Tokens(tokens, f'{path}: fill')
        reader.index = 1
        kind = reader.take()
        target = reader.take()
        options = []
        while reader.peek() == '+':
            reader.take()
            word = reader.take()
            options.append(word if word == 'OPC' else f'{word} {reader.take()}')
        if kind == 'LAYER':
            while reader.more():
                word = reader.take()
                points = []
                while reader.peek() == '(':
                    points.append(reader.point(points[-1] if points else None)[:2])
                if word not in ('RECT', 'POLYGON') or not points:
                    raise Unreadable(f'{reader.where}: {word} in a fill of {target}')
                found[(target, 'fill', word, tuple(options), tuple(points))] += 1
        elif kind == 'VIA':
            while reader.peek() == '(':
                x, y, _ = reader.point()
                for layer in vias.get(target, []):
                    found[(layer, 'fill via', target, tuple(options), x, y)] += 1
        else:
            raise Unreadable(f'{reader.where}: fill of kind {kind}')
    return found


def def_vias(statements):
    defined = {}
    for tokens in statements:
        name = tokens[1]
        layers = []
        if 'LAYERS' in tokens:
            at = tokens.index('LAYERS')
            layers = tokens[at + 1:at + 4]
        for index, word in enumerate(tokens[:-1]):
            if word in ('RECT', 'POLYGON') and tokens[index - 1] == '+' and tokens[index + 1] not in layers:
                layers.append(tokens[index + 1])
        defined[name] = (layers, ' '.join(tokens))
    return defined


class Layout:
    def __init__(self, path, lef_vias):
        self.path = path
        self.header, self.statements = split_def(path)
        self.defined_vias = def_vias(self.statements.get('VIAS', []))
        vias = dict(lef_vias)
        vias.update({name: layers for name, (layers, _) in self.defined_vias.items()})
        self.nets = read_nets(self.statements['NETS'], vias, path)
        self.special = special_shapes(self.statements.get('SPECIALNETS', []), vias, path)
        self.pins = pin_shapes(self.statements.get('PINS', []), vias, path)
        self.fill = fill_shapes(self.statements.get('FILLS', []), vias, path)


def by_layer(counter):
    layers = collections.Counter()
    for shape, number in counter.items():
        if shape[0] == 'via metal':
            layers[shape[1] + VIA_METAL] += number
        else:
            layers[shape[0] if shape[0] not in ('wire', 'rect', 'via', 'line') else shape[1]] += number
    return layers


def wire_length(counter):
    """Length in database units of the wire segments of a counter of net shapes, by layer."""
    lengths = collections.Counter()
    for shape, number in counter.items():
        if shape[0] == 'line':
            lengths[shape[1]] += (shape[7] - shape[6]) * number
        elif shape[0] == 'wire':
            (x1, y1, _), (x2, y2, _) = shape[4], shape[5]
            lengths[shape[1]] += (abs(x2 - x1) + abs(y2 - y1)) * number
    return lengths


def database_units(header):
    for line in header:
        words = line.split()
        if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
            return int(words[3].rstrip(';'))
    raise Unreadable('the DEF has no UNITS DISTANCE MICRONS statement')


def statement_changes(start, final):
    before = collections.Counter(' '.join(tokens) for tokens in start)
    after = collections.Counter(' '.join(tokens) for tokens in final)
    return before - after, after - before


def describe(removed, added):
    text = f'{sum(removed.values())} statements only in the start DEF, {sum(added.values())} only in the final DEF'
    example = next(iter(removed or added))
    return f'{text} (such as "{example[:120]}")'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='DEF before the change')
    parser.add_argument('--final', required=True, help='DEF after the change')
    parser.add_argument('--allowed', nargs='+', required=True, help='layers that may change')
    parser.add_argument('--lef', default=os.path.join(os.environ.get('PLATFORM_DIR', ''), 'lef', TECH_LEF),
                        help='technology LEF with the standard vias')
    parser.add_argument('--nets', type=int, default=0, help='changed nets listed (0: all)')
    options = parser.parse_args()

    try:
        lef_vias = read_lef_vias(options.lef)
        start = Layout(options.start, lef_vias)
        final = Layout(options.final, lef_vias)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f'FAIL layer_changes: {error}')
        return 1
    faults = []

    # everything but the nets' wiring and pin lists
    if start.header != final.header:
        removed = [line for line in start.header if line not in final.header]
        added = [line for line in final.header if line not in start.header]
        example = (removed or added or ['their order'])[0]
        faults.append(f'the header statements (die, rows, tracks, grid) differ: {len(removed)} only in the start '
                      f'DEF, {len(added)} only in the final DEF (such as "{example[:120]}")')
    for name in sorted(set(start.statements) | set(final.statements)):
        if name in ('NETS', 'VIAS'):
            continue
        if name not in start.statements or name not in final.statements:
            faults.append(f'section {name} is in only one of the DEFs')
            continue
        removed, added = statement_changes(start.statements[name], final.statements[name])
        if removed or added:
            faults.append(f'{name} differ: {describe(removed, added)}')
    redefined = sorted(name for name, (_, text) in start.defined_vias.items()
                       if name in final.defined_vias and final.defined_vias[name][1] != text)
    if redefined:
        faults.append(f'{len(redefined)} vias of the start DEF are defined differently, {redefined[0]} among them')
    new_vias = sorted(set(final.defined_vias) - set(start.defined_vias))

    # nets
    common = set(start.nets) & set(final.nets)
    added_nets = sorted(set(final.nets) - set(start.nets))
    removed_nets = sorted(set(start.nets) - set(final.nets))
    connected = sorted(net for net in common if start.nets[net][0] != final.nets[net][0])
    retyped = sorted(net for net in common if start.nets[net][1] != final.nets[net][1])
    if retyped:
        net = retyped[0]
        faults.append(f'{len(retyped)} nets changed their properties, {net} from "{" + ".join(start.nets[net][1])}" '
                      f'to "{" + ".join(final.nets[net][1])}"')
    changed = {}
    wire_added = collections.Counter()
    wire_removed = collections.Counter()
    added_shapes = collections.Counter()
    removed_shapes = collections.Counter()
    for net in sorted(set(start.nets) | set(final.nets)):
        before = start.nets[net][2] if net in start.nets else collections.Counter()
        after = final.nets[net][2] if net in final.nets else collections.Counter()
        if before == after:
            continue
        plus, minus = by_layer(after - before), by_layer(before - after)
        changed[net] = (plus, minus)
        wire_added += wire_length(after - before)
        wire_removed += wire_length(before - after)
        added_shapes += plus
        removed_shapes += minus
    for before, after in ((start.special, final.special), (start.pins, final.pins), (start.fill, final.fill)):
        added_shapes += by_layer(after - before)
        removed_shapes += by_layer(before - after)

    # table by layer
    totals = {}
    for role, layout in (('start', start), ('final', final)):
        counts = collections.Counter()
        for net in layout.nets.values():
            counts += by_layer(net[2])
        counts += by_layer(layout.special) + by_layer(layout.pins) + by_layer(layout.fill)
        totals[role] = counts
    layers = LAYERS + sorted((set(totals['start']) | set(totals['final'])) - set(LAYERS))
    print(f'shapes by layer, {options.start} to {options.final} (nets, special nets, pins, fill; '
          f'a via counts on its cut layer and both metals, and in the nets its metals count in the rows '
          f'"M<n>{VIA_METAL}": they change with the cut layer, which is judged, while whether they change '
          f'the metal\'s mask is left to the mask comparison of the GDS)')
    print(f'{"layer":6} {"start":>9} {"final":>9} {"added":>7} {"removed":>7}  allowed')
    outside = []
    for layer in layers:
        allowed = layer in options.allowed or layer.endswith(VIA_METAL)
        print(f'{layer:6} {totals["start"][layer]:9d} {totals["final"][layer]:9d} {added_shapes[layer]:7d} '
              f'{removed_shapes[layer]:7d}  {"yes" if allowed else "no"}')
        if (added_shapes[layer] or removed_shapes[layer]) and not allowed:
            outside.append(f'{layer} ({added_shapes[layer]} added, {removed_shapes[layer]} removed)')
    if outside:
        faults.insert(0, f'layers outside {" ".join(options.allowed)} changed: {", ".join(outside)}')

    # nets
    print(f'nets: {len(common)} in both DEFs, {len(added_nets)} added, {len(removed_nets)} removed, '
          f'{len(connected)} with another pin list, {len(changed)} with other wiring; {len(new_vias)} new via '
          f'definitions')
    listed = sorted(changed) if not options.nets else sorted(changed)[:options.nets]
    for net in listed:
        plus, minus = changed[net]
        state = 'added' if net in added_nets else 'removed' if net in removed_nets else \
            'pins' if net in connected else 'wiring'
        layers_text = ' '.join(f'{layer} +{plus[layer]}/-{minus[layer]}' for layer in layers
                               if plus[layer] or minus[layer])
        print(f'  {net} ({state}): {layers_text}')
    if len(listed) < len(changed):
        print(f'  and {len(changed) - len(listed)} more')
    try:
        unit = database_units(final.header)
    except Unreadable as error:
        print(f'FAIL layer_changes: {error}')
        return 1
    print('wire of the nets in um, added and removed (segments joined where they meet): ' + ', '.join(
        f'{layer} +{wire_added[layer] / unit:.2f}/-{wire_removed[layer] / unit:.2f}' for layer in LAYERS
        if wire_added[layer] or wire_removed[layer]) + f'; in all +{sum(wire_added.values()) / unit:.2f}'
        f'/-{sum(wire_removed.values()) / unit:.2f}')
    quiet = sorted(set(connected) - set(changed))
    if quiet:
        print(f'{len(quiet)} nets changed their pin list without a change of wiring, {quiet[0]} among them')

    if faults:
        print(f'FAIL layer_changes: {"; ".join(faults)}')
        return 1
    print(f'PASS layer_changes: {len(changed)} nets rewired, no layer outside {" ".join(options.allowed)} changed; '
          f'components, pins, special nets, rows and the other sections as in {options.start}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
