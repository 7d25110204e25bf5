#!/usr/bin/env python3
# netlist edits for the spare check of release 2.1, made on a copy of release 2.0.1's routed DEF;
# only the nets' pin lists change, since the check reads no wiring
import re
import sys


def remove_pin(text, instance, pin):
    member = f' ( {instance} {pin} )'
    at = text.find(member, text.index('\nNETS '))
    if at < 0 or text.find(member, at + 1) >= 0:
        raise SystemExit(f'{instance} {pin} is not on exactly one net')
    return text[:at] + text[at + len(member):]


def add_pin(text, instance, pin, net):
    head = re.compile(rf'^    - {re.escape(net)} ', re.M).search(text, text.index('\nNETS '))
    if not head:
        raise SystemExit(f'no net {net}')
    return text[:head.end()] + f'( {instance} {pin} ) ' + text[head.end():]


# a used spare inverter that takes its input from the design and drives nothing
def used_open(text):
    return add_pin(remove_pin(text, 'spare_xform_inv_1', 'A'), 'spare_xform_inv_1', 'A', '_019796_')


# a spare inverter outside the used list whose input left its tie
def free_untied(text):
    return add_pin(remove_pin(text, 'spare_xform_inv_2', 'A'), 'spare_xform_inv_2', 'A', '_019796_')


# _069921_ (INVx1 from _019796_ to _031910_) replaced by the grid inverter beside it
def wired(text):
    text = add_pin(remove_pin(text, 'spare_grid_2_2_inv_1', 'A'), 'spare_grid_2_2_inv_1', 'A', '_019796_')
    return add_pin(remove_pin(text, '_069921_', 'Y'), 'spare_grid_2_2_inv_1', 'Y', '_031910_')


# the same replacement by a grid AND2 whose B stays on its tie
def half_tied(text):
    text = add_pin(remove_pin(text, 'spare_grid_2_2_and2_1', 'A'), 'spare_grid_2_2_and2_1', 'A', '_019796_')
    return add_pin(remove_pin(text, '_069921_', 'Y'), 'spare_grid_2_2_and2_1', 'Y', '_031910_')


def main():
    edits = {'used_open': used_open, 'free_untied': free_untied, 'wired': wired, 'half_tied': half_tied}
    if len(sys.argv) != 4 or sys.argv[1] not in edits:
        sys.exit('usage: spares_rev3_edit.py used_open|free_untied|wired|half_tied IN.def OUT.def')
    edit, source, target = sys.argv[1:]
    text = open(source).read()
    changed = edits[edit](text)
    if changed == text:
        sys.exit(f'{edit}: nothing changed in {source}')
    open(target, 'w').write(changed)
    print(f'{edit}: {target}')


if __name__ == '__main__':
    main()
