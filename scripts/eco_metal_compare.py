#!/usr/bin/env python3
"""What a metal-only ECO changed in a level's DEF, against its start.

usage: eco_metal_compare.py START.def FINAL.def NETS TECH.lef [HELD_LAYERS [ECO_LAYERS]]
"""
import re
import sys
from collections import Counter

HELD_DEFAULT = 'M5,M6,V4,V5'
ECO_DEFAULT = 'M1,V1,M2,V2,M3,V3,M4'


class Unreadable(Exception):
    pass


def sections(path):
    """Top-level sections of a DEF: name -> (header line, statements), and the lines between them."""
    result = {}
    loose = []
    with open(path) as file:
        lines = file.read().split('\n')
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|BLOCKAGES|NONDEFAULTRULES|'
                         r'PROPERTYDEFINITIONS|REGIONS|GROUPS|FILLS|SCANCHAINS|STYLES) ', line)
        if not match:
            loose.append(line)
            index += 1
            continue
        name = match.group(1)
        end = 'END ' + name
        statements = []
        index += 1
        while lines[index] != end:
            if re.match(r'^\s*- ', lines[index]) or not statements:
                statements.append(lines[index])
            else:
                statements[-1] += '\n' + lines[index]
            index += 1
            if index >= len(lines):
                raise Unreadable(f'{path}: no {end}')
        result[name] = (line, statements)
        index += 1
    return result, loose


def keyed(statements, path, section):
    table = {}
    for statement in statements:
        match = re.match(r'^\s*- (\S+)', statement)
        if not match:
            raise Unreadable(f'{path}: {section} statement without a name: {statement[:80]}')
        if match.group(1) in table:
            raise Unreadable(f'{path}: {section} names {match.group(1)} twice')
        table[match.group(1)] = statement
    return table


def via_layers(lef_path, def_vias):
    """Layers of every via, from the technology LEF and the DEF's VIAS section."""
    layers = {}
    name = None
    with open(lef_path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == 'VIA':
                name = words[1]
                layers[name] = set()
            elif name and words[:1] == ['LAYER']:
                layers[name].add(words[1])
            elif name and words[:1] == ['END'] and words[1:2] == [name]:
                name = None
    for statement in def_vias:
        match = re.match(r'^\s*- (\S+)', statement)
        found = set(re.findall(r'\+ LAYERS (\S+) (\S+) (\S+)', statement))
        found = {layer for group in found for layer in group}
        found |= set(re.findall(r'\+ (?:RECT|POLYGON) (\S+)', statement))
        if not match or not found:
            raise Unreadable(f'VIAS statement without layers: {statement[:80]}')
        layers[match.group(1)] = found
    return layers


def elements(statement, net):
    """Wiring of a regular net as a list of (text, layers) elements, points written out."""
    body = statement.rstrip()
    if not body.endswith(';'):
        raise Unreadable(f'net {net}: statement does not end with ;')
    body = body[:-1]
    match = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD) ', body)
    if not match:
        return []
    if re.search(r'\+ (SHIELDNET|SUBNET|VPIN)', body):
        raise Unreadable(f'net {net}: wiring kind that this script does not read')
    tail = body[match.start():]
    tail = re.sub(r'\+ (USE|WEIGHT|SOURCE|ORIGINAL|PATTERN|ESTCAP|FIXEDBUMP|FREQUENCY|NONDEFAULTRULE|PROPERTY) \S+', ' ', tail)
    tokens = tail.replace('(', ' ( ').replace(')', ' ) ').split()
    result = []
    position = 0
    wire_kind = None
    while position < len(tokens):
        token = tokens[position]
        if token == '+' and position + 1 < len(tokens) and tokens[position + 1] in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
            wire_kind = tokens[position + 1]
            position += 2
            continue
        if token == 'NEW':
            position += 1
            continue
        layer = token
        position += 1
        parts = [wire_kind, layer]
        last = None
        while position < len(tokens) and tokens[position] not in ('NEW', '+'):
            token = tokens[position]
            if token in ('TAPER',):
                parts.append(token)
                position += 1
            elif token in ('TAPERRULE', 'STYLE', 'MASK'):
                parts.extend(tokens[position:position + 2])
                position += 2
            elif token == '(':
                close = tokens.index(')', position)
                values = tokens[position + 1:close]
                if len(values) not in (2, 3):
                    raise Unreadable(f'net {net}: point {values}')
                x = last[0] if values[0] == '*' else int(values[0])
                y = last[1] if values[1] == '*' else int(values[1])
                last = (x, y)
                parts.append(f'({x} {y}' + (f' {values[2]}' if len(values) == 3 else '') + ')')
                position = close + 1
            elif token in ('RECT', 'VIRTUAL'):
                close = tokens.index(')', position)
                parts.append(token + ' ' + ' '.join(tokens[position + 2:close]))
                position = close + 1
            elif re.match(r'^[A-Za-z_]\S*$', token):
                parts.append('via ' + token)
                position += 1
                if position < len(tokens) and tokens[position] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                    parts.append(tokens[position])
                    position += 1
            else:
                raise Unreadable(f'net {net}: token {token}')
        result.append(' '.join(parts))
    return result


def element_layers(element, vias):
    parts = element.split()
    layers = {parts[1]}
    for index, part in enumerate(parts):
        if part == 'via':
            name = parts[index + 1]
            if name not in vias:
                raise Unreadable(f'via {name} is defined in neither the LEF nor the DEF')
            layers |= vias[name]
    return layers


def main():
    if len(sys.argv) not in (5, 6, 7):
        print(__doc__.strip())
        return 2
    start_path, final_path, nets_path, lef_path = sys.argv[1:5]
    held = set((sys.argv[5] if len(sys.argv) > 5 else HELD_DEFAULT).split(','))
    eco_layers = set((sys.argv[6] if len(sys.argv) > 6 else ECO_DEFAULT).split(','))
    with open(nets_path) as file:
        listed = [line.strip() for line in file if line.strip()]
    if not listed:
        raise Unreadable(f'{nets_path} names no net')

    start, start_loose = sections(start_path)
    final, final_loose = sections(final_path)
    vias = via_layers(lef_path, start.get('VIAS', ('', []))[1] + final.get('VIAS', ('', []))[1])
    faults = []

    # everything but the nets, byte for byte
    if start_loose != final_loose:
        faults.append('lines outside the sections differ (die, rows, tracks or header)')
    for name in sorted(set(start) | set(final)):
        if name == 'NETS':
            continue
        if name not in start or name not in final:
            faults.append(f'section {name} is in one DEF only')
            continue
        if start[name] != final[name]:
            if name in ('COMPONENTS', 'SPECIALNETS', 'PINS'):
                before = keyed(start[name][1], start_path, name)
                after = keyed(final[name][1], final_path, name)
                changed = [key for key in before if key in after and before[key] != after[key]]
                faults.append(f'{name}: {len(changed)} changed, {len(set(after) - set(before))} added, '
                              f'{len(set(before) - set(after))} removed' + (f', first {changed[0]}' if changed else ''))
            else:
                faults.append(f'section {name} differs')
        else:
            print(f'{name.lower()}: {len(start[name][1])} statements, unchanged byte for byte')

    before = keyed(start['NETS'][1], start_path, 'NETS')
    after = keyed(final['NETS'][1], final_path, 'NETS')
    unknown = [name for name in listed if name not in after]
    if unknown:
        faults.append(f'listed nets not in {final_path}: {", ".join(unknown)}')
    listed_set = set(listed)
    untouched = [name for name in before if name not in listed_set]
    differ = [name for name in untouched if after.get(name) != before[name]]
    if differ:
        faults.append(f'{len(differ)} nets outside the list differ, first {differ[0]}')
    else:
        print(f'nets outside the list: {len(untouched)}, unchanged byte for byte')
    stray = sorted(set(after) - set(before) - listed_set)
    if stray:
        faults.append(f'nets added outside the list: {", ".join(stray[:10])}')

    # shapes on the held layers, over every net
    held_before = Counter()
    held_after = Counter()
    for table, counter in ((before, held_before), (after, held_after)):
        for name in listed_set:
            if name in table:
                for element in elements(table[name], name):
                    if element_layers(element, vias) & held:
                        counter[(name, element)] += 1
    held_total = sum(1 for name in untouched for element in elements(before[name], name)
                     if element_layers(element, vias) & held)

    print(f'{"net":32} {"kind":9} {"kept":>6} {"added":>6} {"removed":>8}  layers of the added wiring')
    new_layers = set()
    for name in listed:
        if name not in after:
            continue
        old = Counter(elements(before[name], name)) if name in before else Counter()
        new = Counter(elements(after[name], name))
        kept = old & new
        added = new - old
        removed = old - new
        kind = 'new' if name not in before else ('branch' if not removed else 'rerouted')
        layers = set()
        for element in added.elements():
            layers |= element_layers(element, vias)
        new_layers |= layers
        outside = layers - eco_layers
        if outside:
            faults.append(f'{name}: new wiring on {" ".join(sorted(outside))}')
        print(f'{name:32} {kind:9} {sum(kept.values()):>6} {sum(added.values()):>6} {sum(removed.values()):>8}  '
              f'{" ".join(sorted(layers))}')

    if held_before != held_after:
        lost = sum((held_before - held_after).values())
        gained = sum((held_after - held_before).values())
        faults.append(f'listed nets: {lost} wiring elements on {"/".join(sorted(held))} removed, {gained} added')
    print(f'elements on {" ".join(sorted(held))}: {held_total} of nets outside the list, '
          f'{sum(held_before.values())} of listed nets before and {sum(held_after.values())} after')
    print(f'layers of all new wiring: {" ".join(sorted(new_layers))}')

    for fault in faults:
        print(f'FAIL: {fault}')
    print('eco metal compare: ' + ('FAIL' if faults else 'PASS'))
    return 1 if faults else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError) as error:
        print(f'FAIL: {error}')
        print('eco metal compare: FAIL')
        sys.exit(1)
