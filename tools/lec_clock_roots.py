#!/usr/bin/env python3
import re
import sys

ROOTS = {'u_noc_mux.u_mux': 'noc_clk', 'u_mem_mux.u_mux': 'mem_clk', 'u_apb_mux.u_mux': 'apb_clk'}

INSTANCE = re.compile(r'^\s*(\\?\$?[\w$]+)\s*(?:#\s*\((?:[^;]*?)\)\s*)?(\\\S+\s+|[\w$]+\s*)\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+\s|[\w$\[\]:]+)\s*=\s*(\\\S+\s|[\w$\[\]:\']+)\s*;', re.M)


def name(text):
    return text.strip().lstrip('\\').strip()


def main(path):
    text = open(path).read()

    # drivers: assigns, buffers and inverters
    assigned = {name(left): name(right) for left, right in ASSIGN.findall(text)}
    drivers = {}
    roots = []
    for match in INSTANCE.finditer(text):
        cell, instance, body = match.group(1), name(match.group(2)), match.group(3)
        raw = dict(PIN.findall(body))
        pins = {pin: name(net) for pin, net in raw.items()}
        if instance in ROOTS and re.match(r'AO22x\w+_ASAP7_75t_\w+$', cell):
            roots.append((match, instance, pins, raw))
        elif 'Y' in pins and 'A' in pins and len(pins) == 2:
            if re.match(r'(BUFx\w+_ASAP7_75t_\w+|\\?\$buf|\\?\$pos)$', cell):
                drivers[pins['Y']] = ('buffer', pins['A'])
            elif re.match(r'(INVx\w+_ASAP7_75t_\w+|\\?\$not)$', cell):
                drivers[pins['Y']] = ('inverter', pins['A'])

    def source(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in assigned:
                net = assigned[net]
            elif drivers.get(net, ('', ''))[0] == 'buffer':
                net = drivers[net][1]
            else:
                break
        return net

    def inverted(net):
        kind, input_net = drivers.get(source(net), ('', ''))
        return source(input_net) if kind == 'inverter' else None

    found = sorted(instance for _, instance, _, _ in roots)
    if found != sorted(ROOTS):
        sys.exit(f'{path}: root clock muxes found: {found or "none"}, expected {sorted(ROOTS)}')

    # wiring as in the RTL's clock mux
    for _, instance, pins, _ in roots:
        wiring = (source(pins.get('A1', '')), inverted(pins.get('A2', '')),
                  source(pins.get('B1', '')), source(pins.get('B2', '')))
        if wiring != (ROOTS[instance], 'scan_mode', 'scan_clk', 'scan_mode'):
            inverse = f'the inverse of {wiring[1]}' if wiring[1] else 'no inverter'
            sys.exit(f'{path}: {instance} is wired A1 {wiring[0]}, A2 {inverse}, '
                     f'B1 {wiring[2]}, B2 {wiring[3]}, unlike the RTL')

    for match, instance, _, raw in sorted(roots, key=lambda root: -root[0].start()):
        buffer = f' BUFx2_ASAP7_75t_R \\{instance} (.A({raw["A1"]}), .Y({raw["Y"]}));'
        text = text[:match.start()] + buffer + text[match.end():]
    open(path, 'w').write(text)
    print(f'{path}: {len(roots)} root clock muxes taken as buffers of their functional clock')


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit('usage: lec_clock_roots.py NETLIST')
    main(sys.argv[1])
