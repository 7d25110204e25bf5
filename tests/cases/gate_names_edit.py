#!/usr/bin/env python3
"""Bad cases of the gate name comparison: a copy of a synthesized netlist with one
clock gate renamed (renamed), or with one gated register moved to another gate's
clock (moved). gate_names_edit.py CASE IN.v OUT.v"""
import re
import sys

case, source, out = sys.argv[1:4]
text = open(source).read()
if case == 'renamed':
    edited = text.replace('clockgate$_17 (', 'clockgate$_17_renamed (', 1)
elif case == 'moved':
    clocks = re.findall(r'ICGx2_ASAP7_75t_R \S+ \(\s*\.GCLK\(([^)]+)\)', text)
    first, second = clocks[0], clocks[1]
    edited = text.replace(f'.CLK({first})', f'.CLK({second})', 1)
else:
    sys.exit(f'gate_names_edit: unknown case {case}')
if edited == text:
    sys.exit(f'gate_names_edit: case {case} changed nothing')
open(out, 'w').write(edited)
