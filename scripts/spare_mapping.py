#!/usr/bin/env python3

import math
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

# Exact replacements, tried only for what a kind lacks once every kind has taken its own:
# the second gate inverts the first, and a single-gate replacement has its inputs joined.
SUBSTITUTES = {
    'AND2': [('NAND2', 'INV')],
    'OR2': [('NOR2', 'INV')],
    'NAND2': [('AND2', 'INV')],
    'NOR2': [('OR2', 'INV')],
    'BUF': [('INV', 'INV')],
    'INV': [('NAND2',), ('NOR2',)],
}
MAIN_KINDS = ['INV', 'AND3', 'NOR2', 'OR2', 'AND2', 'AO32']


def count(inventory, names):
    kinds, slvt = {}, {}
    for name in names:
        kind, vt = spares.kind_of(inventory.spares[name]['master'])
        kinds[kind] = kinds.get(kind, 0) + 1
        if vt == 'SL':
            slvt[kind] = slvt.get(kind, 0) + 1
    return kinds, slvt


def map_change(have):
    left = dict(have)
    direct = {}
    for kind, need in spares.MIX.items():
        direct[kind] = min(need, left.get(kind, 0))
        left[kind] = left.get(kind, 0) - direct[kind]
    substituted = {}
    short = {}
    for kind, need in spares.MIX.items():
        missing = need - direct[kind]
        for parts in SUBSTITUTES.get(kind, []):
            while missing and all(left.get(part, 0) >= parts.count(part) for part in parts):
                for part in parts:
                    left[part] -= 1
                missing -= 1
                substituted[kind] = substituted.get(kind, 0) + 1
        if missing:
            short[kind] = missing
    return direct, substituted, short


def largest_change(kinds):
    """Share of revision 2's main kinds that the gates cover, and that share of its gates."""
    share = min(kinds.get(kind, 0) / spares.MIX[kind] for kind in MAIN_KINDS)
    return share, int(share * sum(spares.MIX.values()))


def grid_neighbourhoods(inventory, limit, exclude=()):
    """Grid clusters with their gates by kind, and the sets of them within reach of each placed cell,
    smallest first; the spares in exclude are not counted."""
    masters = inventory.masters
    grid = {}
    for group, names in spares.clusters(inventory).items():
        if not group.startswith('grid_'):
            continue
        points = [spares.center(inventory.spares[name], masters) for name in names]
        gates = [name for name in names if inventory.role[name] == 'gate' and name not in exclude]
        grid[group] = ((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)),
                       count(inventory, gates)[0])
    if not grid:
        return grid, []
    reached = set()
    for name, cell in inventory.cells.items():
        master = masters[cell['master']]
        if name in inventory.spares or cell['x'] is None or cell['master'].startswith('DECAP') \
                or master['class'] not in ('CORE', 'CORE TIEHIGH', 'CORE TIELOW'):
            continue
        point = spares.center(cell, masters)
        reached.add(tuple(sorted(group for group, (place, _) in grid.items()
                                 if math.dist(point, place) <= limit)))
    neighbourhoods = []
    for members in reached:
        kinds = {}
        for group in members:
            for kind, number in grid[group][1].items():
                kinds[kind] = kinds.get(kind, 0) + number
        neighbourhoods.append((largest_change(kinds)[0], sum(kinds.values()), members, kinds))
    neighbourhoods.sort(key=lambda item: (item[0], item[1], item[2]))
    return grid, neighbourhoods


def main():
    options = spares.parser(__doc__)
    arguments = options.parse_args()
    try:
        inventory = spares.load(arguments)
        x, y, cells = spares.transform_center(inventory.cells, inventory.masters)
    except (spares.Unreadable, OSError, ValueError, KeyError, TypeError) as error:
        print(f'FAIL spare_mapping: {error}')
        return 1

    # the change onto the spares within reach of the transform
    near = spares.within(inventory, (x, y), arguments.limit)
    have, slvt = count(inventory, near)
    print(f'transform: centroid of {cells} cells at {x:.2f} {y:.2f} um, {len(near)} spare gates within '
          f'{arguments.limit:g} um, {sum(slvt.values())} of them SLVT')
    direct, substituted, short = map_change(have)
    print(f'{"kind":6} {"need":>4} {"near":>4} {"SLVT":>4} {"direct":>6} {"subst":>5} {"short":>5}')
    for kind, need in spares.MIX.items():
        print(f'{kind:6} {need:4d} {have.get(kind, 0):4d} {slvt.get(kind, 0):4d} {direct[kind]:6d} '
              f'{substituted.get(kind, 0):5d} {short.get(kind, 0):5d}')
    usable_slvt = sum(min(need, slvt.get(kind, 0)) for kind, need in spares.MIX.items())
    total = sum(spares.MIX.values())
    fits = not short and usable_slvt >= spares.MIX_SLVT
    if fits:
        print(f'FITS: the {total} gates of revision 2 map onto the spares within {arguments.limit:g} um of the '
              f'transform, {sum(direct.values())} of their own kind and {sum(substituted.values())} by exact '
              f'substitution, with {usable_slvt} SLVT for the {spares.MIX_SLVT} that need it')
    else:
        lacking = [f'{kind} {missing}' for kind, missing in short.items()]
        if usable_slvt < spares.MIX_SLVT:
            lacking.append(f'SLVT {spares.MIX_SLVT - usable_slvt}')
        print(f'SHORT: revision 2 does not fit within {arguments.limit:g} um of the transform, short of '
              f'{", ".join(lacking)}')

    # every grid neighbourhood: the grid clusters within reach of a placed cell
    grid, neighbourhoods = grid_neighbourhoods(inventory, arguments.limit)
    if not grid:
        print('FAIL spare_mapping: no grid cluster (spare_grid_*)')
        return 1
    share, gates, members, kinds = neighbourhoods[0]
    order = sorted(kinds, key=lambda kind: (-spares.MIX.get(kind, 0), kind))
    print(f'grid: {len(grid)} clusters, {len(neighbourhoods)} different neighbourhoods; the smallest, '
          f'{" ".join(members) or "none"}, holds {gates} gates: ' + ' '.join(f'{kind} {kinds[kind]}' for kind in order))
    middle = statistics.median(item[1] for item in neighbourhoods)
    print(f'LARGEST: every grid neighbourhood takes a change of up to {gates} gates within the kinds above; in '
          f'revision 2\'s proportions of its main kinds that is {share:.0%} of its {total} gates, about '
          f'{int(share * total)}; the median neighbourhood holds {middle:.0f} gates')
    return 0 if fits else 1


if __name__ == '__main__':
    sys.exit(main())
