#!/usr/bin/env python3
"""Cut a floorplan out of a final DEF: outline, rows, tracks, the macros and the signal pins."""
import argparse
import re
import sys


def sections(lines):
    """Yield (name, lines) for each top-level section or statement of the DEF."""
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'^([A-Z]+)\b', line)
        if match and match.group(1) in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'VIAS', 'REGIONS', 'GROUPS',
                                        'NONDEFAULTRULES', 'BLOCKAGES', 'PROPERTYDEFINITIONS', 'FILLS'):
            name = match.group(1)
            end = index
            while not lines[end].startswith('END ' + name):
                end += 1
            yield name, lines[index:end + 1]
            index = end + 1
        else:
            yield (match.group(1) if match else ''), [line]
            index += 1


def statements(body):
    """Split a section's body into its '- name ... ;' statements."""
    current = []
    for line in body:
        if line.lstrip().startswith('- ') and current:
            yield current
            current = []
        current.append(line)
        if line.rstrip().endswith(';'):
            yield current
            current = []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--macros', nargs='+', required=True, help='masters kept from COMPONENTS')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    lines = open(args.def_file).read().splitlines()
    out = []
    macros = 0
    pins = 0
    seen = set()
    for name, part in sections(lines):
        seen.add(name)
        if name in ('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'UNITS', 'DIEAREA', 'ROW', 'TRACKS',
                    'GCELLGRID'):
            out.extend(part)
        elif name == 'COMPONENTS':
            kept = []
            for statement in statements(part[1:-1]):
                fields = statement[0].split()
                if len(fields) > 2 and fields[2] in args.macros:
                    kept.append(statement)
            macros = len(kept)
            out.append('COMPONENTS %d ;' % macros)
            for statement in kept:
                out.extend(statement)
            out.append('END COMPONENTS')
        elif name == 'PINS':
            kept = []
            for statement in statements(part[1:-1]):
                text = '\n'.join(statement)
                if '+ SPECIAL' in text:
                    continue
                pin = statement[0].split()[1]
                # The pin keeps its place: FIXED, and on the net of its own name, as in the netlist.
                text = re.sub(r'\+ NET \S+', '+ NET ' + pin, text, count=1)
                text = re.sub(r'\+ PLACED \(', '+ FIXED (', text)
                kept.append(text)
            pins = len(kept)
            out.append('PINS %d ;' % pins)
            out.extend(kept)
            out.append('END PINS')
    out.append('END DESIGN')

    for needed in ('DIEAREA', 'ROW', 'TRACKS', 'COMPONENTS', 'PINS'):
        if needed not in seen:
            sys.exit('def_floorplan: FAIL no %s in %s' % (needed, args.def_file))
    if macros == 0 or pins == 0:
        sys.exit('def_floorplan: FAIL %d macros and %d signal pins read from %s' % (macros, pins, args.def_file))
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    print('def_floorplan: %d macros and %d signal pins from %s' % (macros, pins, args.def_file))


if __name__ == '__main__':
    main()
