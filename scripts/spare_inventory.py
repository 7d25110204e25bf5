#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_mapping  # noqa: E402
import spares  # noqa: E402
import spares_rev3  # noqa: E402


class State:
    """Spares of one layout, with the ones put to use left out of what is free."""

    def __init__(self, label, path, masters, used, limit):
        self.label, self.path, self.used = label, path, set(used)
        cells, nets, pins, rows = spares.read_def(path)
        self.inventory = spares.Inventory(cells, nets, pins, rows, masters, 4)
        inventory = self.inventory
        inventory.role = {name: spares_rev3.role_of(name, cell['master']) for name, cell in inventory.spares.items()}
        strangers = sorted(self.used - set(inventory.spares))
        if strangers:
            raise spares.Unreadable(f'the used list names {strangers[0]}, which is no spare of {path}')

        # by cluster and kind
        self.kinds = collections.defaultdict(collections.Counter)
        self.free = collections.defaultdict(collections.Counter)
        self.ties = collections.Counter()
        for name, cell in inventory.spares.items():
            group = spares.group_of(name)
            if inventory.role[name] == 'tie':
                self.ties[group] += 1
                continue
            kind = spares.kind_of(cell['master'])[0]
            self.kinds[group][kind] += 1
            if name not in self.used:
                self.free[group][kind] += 1

        # the transform's reach, as the mapping of revision 2 takes it
        x, y, _ = spares.transform_center(inventory.cells, inventory.masters)
        near = [name for name in spares.within(inventory, (x, y), limit) if name not in self.used]
        have, slvt = spare_mapping.count(inventory, near)
        self.direct, self.substituted, self.short = spare_mapping.map_change(have)
        self.near = len(near)
        self.slvt = sum(min(need, slvt.get(kind, 0)) for kind, need in spares.MIX.items())

        # the smallest grid neighbourhood
        _, neighbourhoods = spare_mapping.grid_neighbourhoods(inventory, limit, exclude=self.used)
        if not neighbourhoods:
            raise spares.Unreadable(f'no grid neighbourhood in {path}')
        self.smallest = neighbourhoods[0]
        self.neighbourhoods = len(neighbourhoods)


def largest(kinds):
    share, gates = spare_mapping.largest_change(kinds)
    limiting = min(spare_mapping.MAIN_KINDS, key=lambda kind: kinds.get(kind, 0) / spares.MIX[kind])
    return share, gates, limiting


def fit_text(state):
    total = sum(spares.MIX.values())
    if not state.short and state.slvt >= spares.MIX_SLVT:
        return (f'fits: {sum(state.direct.values())} of their own kind, {sum(state.substituted.values())} by '
                f'substitution, {state.slvt} SLVT for {spares.MIX_SLVT}')
    lacking = [f'{kind} {missing}' for kind, missing in state.short.items()]
    if state.slvt < spares.MIX_SLVT:
        lacking.append(f'SLVT {spares.MIX_SLVT - state.slvt}')
    return f'short of {", ".join(lacking)} for all {total} gates'


def report(before, after, limit):
    total = sum(spares.MIX.values())
    lines = [f'spares of release 2.0.1 ({before.path}) and of release 2.1 ({after.path}, '
             f'{len(after.used)} in the used list)', '']

    # by cluster
    lines.append('Largest change is the share of revision 2\'s main kinds (' + ' '.join(spare_mapping.MAIN_KINDS)
                 + f') that the cluster\'s free gates cover, as spare_mapping.py takes it, in gates of its {total}; '
                 'the last column names the kind that bounds it in release 2.1.')
    lines.append(f'{"":16} {"":>6} {"":>4} | {"release 2.0.1":^17} | {"release 2.1":^23}')
    lines.append(f'{"cluster":16} {"spares":>6} {"ties":>4} | {"used":>4} {"free":>4} {"largest":>7} | '
                 f'{"used":>4} {"free":>4} {"largest":>7} {"kind":>5}')
    groups = sorted(after.kinds, key=lambda group: (group.startswith('grid_'), group))
    for group in groups:
        cells = sum(after.kinds[group].values())
        free_before, free_after = sum(before.free[group].values()), sum(after.free[group].values())
        _, gates_before, _ = largest(before.free[group])
        _, gates_after, limiting = largest(after.free[group])
        lines.append(f'{group:16} {cells:6d} {after.ties[group]:4d} | {cells - free_before:4d} {free_before:4d} '
                     f'{gates_before:7d} | {cells - free_after:4d} {free_after:4d} {gates_after:7d} {limiting:>5}')
    all_cells = sum(sum(kinds.values()) for kinds in after.kinds.values())
    free_before = sum(sum(kinds.values()) for kinds in before.free.values())
    free_after = sum(sum(kinds.values()) for kinds in after.free.values())
    lines.append(f'{"total":16} {all_cells:6d} {sum(after.ties.values()):4d} | {all_cells - free_before:4d} '
                 f'{free_before:4d} {"":7} | {all_cells - free_after:4d} {free_after:4d}')
    lines.append('')

    # the transform and the grid
    lines.append(f'transform, spare gates within {limit:g} um of its centroid: {before.near} free in release 2.0.1, '
                 f'{after.near} in release 2.1')
    lines.append(f'  revision 2\'s {total} gates, release 2.0.1: {fit_text(before)}')
    lines.append(f'  revision 2\'s {total} gates, release 2.1: {fit_text(after)}')
    for state in (before, after):
        share, gates, members, kinds = state.smallest
        lines.append(f'grid, {state.label}: {state.neighbourhoods} neighbourhoods; the smallest, {" ".join(members)}, '
                     f'holds {gates} free gates and takes {share:.0%} of revision 2, about {int(share * total)} gates')
    lines.append('')

    # by kind
    kinds = sorted({kind for group in after.kinds.values() for kind in group},
                   key=lambda kind: (-spares.MIX.get(kind, 0), kind))
    lines.append(f'{"kind":8} {"spares":>6} {"used 2.0.1":>10} {"used 2.1":>8} {"free 2.1":>8}')
    for kind in kinds:
        cells = sum(group[kind] for group in after.kinds.values())
        used_before = cells - sum(group[kind] for group in before.free.values())
        free = sum(group[kind] for group in after.free.values())
        lines.append(f'{kind:8} {cells:6d} {used_before:10d} {cells - free:8d} {free:8d}')
    lines.append('')

    # by cluster and kind
    detail = [f'{"cluster":16} {"kind":8} {"spares":>6} {"free 2.0.1":>10} {"free 2.1":>8}']
    for group in groups:
        for kind in sorted(after.kinds[group], key=lambda kind: (-spares.MIX.get(kind, 0), kind)):
            detail.append(f'{group:16} {kind:8} {after.kinds[group][kind]:6d} {before.free[group][kind]:10d} '
                          f'{after.free[group][kind]:8d}')
    return lines, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='routed DEF of release 2.0.1')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of release 2.1')
    parser.add_argument('--used', required=True, help='spares put to use: instance, master, point')
    parser.add_argument('--out', required=True)
    parser.add_argument('--lef', action='append', help='LEF files (default: the kit\'s cells and macros)')
    parser.add_argument('--limit', type=float, default=30.0, help='reach of a cluster, um')
    options = parser.parse_args()
    try:
        used = spares_rev3.read_list(options.used, spares_rev3.COLUMNS['used'])
        masters = spares.read_lef(options.lef or [os.path.join(os.environ.get('PLATFORM_DIR', ''), 'lef', name)
                                                  for name in spares.LIBRARIES])
        before = State('release 2.0.1', options.start, masters, (), options.limit)
        after = State('release 2.1', options.def_file, masters, used, options.limit)
    except (spares.Unreadable, OSError, ValueError, KeyError, TypeError) as error:
        print(f'FAIL spare_inventory: {error}')
        return 1
    if set(before.kinds) != set(after.kinds):
        print('FAIL spare_inventory: the two layouts hold spares in different clusters')
        return 1
    lines, detail = report(before, after, options.limit)
    with open(options.out, 'w') as out:
        out.write('\n'.join(lines + detail) + '\n')
    print('\n'.join(lines))
    print(f'spares by cluster and kind: {options.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
