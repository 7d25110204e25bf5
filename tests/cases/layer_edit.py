#!/usr/bin/env python3
# deliberate faults for the layer comparison, made on a copy of a routed DEF
import re
import sys


def nets_span(text):
    start = re.search(r'^NETS \d+ ;$', text, re.M)
    end = re.search(r'^END NETS$', text, re.M)
    return start.end(), end.start()


# the first M3 segment of a net's wiring taken up to M5
def m5(text):
    begin, end = nets_span(text)
    found = re.compile(r'^(      NEW )M3( \( \d+ \d+ \) \( \* \d+ \))$', re.M).search(text, begin, end)
    if not found:
        return text, 0
    return text[:found.start()] + found.group(1) + 'M5' + found.group(2) + text[found.end():], 1


# a via from M4 to M5 dropped onto the first M4 segment of a net
def v4(text):
    begin, end = nets_span(text)
    found = re.compile(r'^      NEW M4 \( (\d+) (\d+) \) \( \d+ \* \)$', re.M).search(text, begin, end)
    if not found:
        return text, 0
    via = f'\n      NEW M4 ( {found.group(1)} {found.group(2)} ) VIA45'
    return text[:found.end()] + via + text[found.end():], 1


# one placed cell a site to the east
def moved(text):
    found = re.compile(r'^(    - _\d+_ \S+ \+ PLACED \( )(\d+)( \d+ \) \S+ ;)$', re.M).search(text)
    if not found:
        return text, 0
    return text[:found.start()] + found.group(1) + str(int(found.group(2)) + 54) + found.group(3) + \
        text[found.end():], 1


def main():
    edits = {'m5': m5, 'v4': v4, 'moved': moved}
    if len(sys.argv) != 4 or sys.argv[1] not in edits:
        sys.exit('usage: layer_edit.py m5|v4|moved IN.def OUT.def')
    edit, source, target = sys.argv[1:]
    text, changes = edits[edit](open(source).read())
    if not changes:
        sys.exit(f'{edit}: nothing to change in {source}')
    open(target, 'w').write(text)
    print(f'{edit}: {changes} change, {target}')


if __name__ == '__main__':
    main()
