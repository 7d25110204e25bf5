#!/usr/bin/env python3
# deliberate faults for the spare check, made on a copy of a placed DEF
import re
import sys


# the transform's cluster 60.048 um east (1112 sites), still on its rows
def moved(text):
    shifted = 0

    def shift(found):
        nonlocal shifted
        shifted += 1
        return f'{found.group(1)}( {int(found.group(2)) + 60048} {found.group(3)} )'

    text = re.sub(r'^(    - spare_xform_\S+ \S+ \+ FIXED )\( (\d+) (\d+) \)', shift, text, flags=re.M)
    return text, shifted


# one grid flop's clock pin off its net
def unclocked(text):
    return re.subn(r' \( spare_grid_2_2_flop_1 CLK \)', '', text)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ('moved', 'unclocked'):
        sys.exit('usage: spares_edit.py moved|unclocked IN.def OUT.def')
    edit, source, target = sys.argv[1:]
    text, changes = {'moved': moved, 'unclocked': unclocked}[edit](open(source).read())
    if not changes:
        sys.exit(f'{edit}: nothing to change in {source}')
    open(target, 'w').write(text)
    print(f'{edit}: {changes} changes, {target}')


if __name__ == '__main__':
    main()
