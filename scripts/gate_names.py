#!/usr/bin/env python3
"""Compares the inferred clock gates of two synthesized netlists: each gate by its
instance name, with the registers that its gated clock reaches. The equivalence job
of a metal-only change takes the hints of one synthesis for a netlist that another
made; this check shows that both name their gates alike."""
import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(\S+)\s+(\S+)\s*\(\s*$')
PIN = re.compile(r'^\s*\.(\w+)\(([^)]*)\)')


def gates(path, cell):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f'FAIL gate_names: {path} cannot be read: {error.strerror}')
    instances = []
    current = None
    for line in lines:
        match = INSTANCE.match(line)
        if match and match.group(1) not in ('module', 'input', 'output', 'wire'):
            current = [match.group(1), match.group(2), {}]
            instances.append(current)
            continue
        if current is not None:
            pin = PIN.match(line)
            if pin:
                current[2][pin.group(1)] = pin.group(2).strip()
            if line.strip().startswith(');'):
                current = None
    clocked = {}
    for master, name, pins in instances:
        if master != cell and 'CLK' in pins:
            clocked.setdefault(pins['CLK'], []).append(name)
    found = {}
    for master, name, pins in instances:
        if master == cell:
            if 'GCLK' not in pins:
                raise SystemExit(f'FAIL gate_names: {path}: gate {name} has no GCLK connection')
            found[name] = sorted(clocked.get(pins['GCLK'], []))
    if not found:
        raise SystemExit(f'FAIL gate_names: {path} holds no {cell}')
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--hints', required=True, help='netlist of the synthesis whose hints the job takes')
    parser.add_argument('--made', required=True, help='netlist of the synthesis that made the layout')
    parser.add_argument('--cell', default='ICGx2_ASAP7_75t_R')
    options = parser.parse_args()
    hints = gates(options.hints, options.cell)
    made = gates(options.made, options.cell)
    only_hints = sorted(set(hints) - set(made))
    only_made = sorted(set(made) - set(hints))
    other = sorted(name for name in set(hints) & set(made) if hints[name] != made[name])
    registers = sum(len(value) for value in made.values())
    if only_hints or only_made or other:
        parts = []
        if only_hints:
            parts.append(f'{len(only_hints)} gates only in {options.hints} ({only_hints[0]} among them)')
        if only_made:
            parts.append(f'{len(only_made)} gates only in {options.made} ({only_made[0]} among them)')
        if other:
            parts.append(f'{len(other)} gates gate other registers ({other[0]} among them)')
        print(f'FAIL gate_names: {"; ".join(parts)}')
        return 1
    print(f'PASS gate_names: {len(made)} inferred gates of the same names, each before the same registers '
          f'({registers} in all), in {options.hints} and {options.made}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
