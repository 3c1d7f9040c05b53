#!/usr/bin/env python3
"""Patch of a metal-only ECO: the new logic on the start database's spare cells.

usage: eco_spares.py [--new-cells] [--whole REGISTERS] NEW.v LIBERTY_DIR CHANGES CUTS RECTIFY START.def WORK OUT
                     [LATE_INPUTS]

The gates of the patch are the substitutions of RECTIFY (from eco_rectify.py:
an old pin that takes AND or OR with a new net), the cones of those new nets,
of the changed registers that no substitution mends and of the added
registers. The cones come from the new netlist, down to the nets that the
start database already carries (CUTS, from eco_cuts.py), its registers, ports
and macros. Yosys maps them onto the spare cells' functions, a cone that reads
a late input is split on it, and every gate takes the nearest free spare of
its kind. OUT lists each used spare with the nets on its pins, the old pins
that move to a new net and the registers whose data input moves. With
--new-cells each gate is a new cell instead, at the place that its
connections give it, for a functional ECO. The registers of --whole
(comma-separated patterns) take their cones from the new netlist whole, with no cut,
though their next state is the same.
"""
import fnmatch
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import read_functions, read_netlist, register_name  # noqa: E402

new_cells = '--new-cells' in sys.argv
arguments = [word for word in sys.argv[1:] if word != '--new-cells']
whole = []
if '--whole' in arguments:
    at = arguments.index('--whole')
    whole = list(filter(None, arguments[at + 1].split(',')))
    del arguments[at:at + 2]
new_path, liberty_dir, changes_path, cuts_path, rectify_path, def_path, work, out_path = arguments[:8]
late_inputs = list(filter(None, arguments[8].split(','))) if len(arguments) > 8 else []
os.makedirs(work, exist_ok=True)

# spare kinds: the gate of the mapped netlist, the cell's pins in that order, output last
KINDS = {
    '$_NOT_': ('inv', ['A'], 'Y'),
    '$_BUF_': ('buf', ['A'], 'Y'),
    '$_NAND_': ('nand2', ['A', 'B'], 'Y'),
    '$_NOR_': ('nor2', ['A', 'B'], 'Y'),
    '$_AOI3_': ('aoi21', ['A1', 'A2', 'B'], 'Y'),
    '$_OAI3_': ('oai21', ['A1', 'A2', 'B'], 'Y'),
    '$_XOR_': ('xor2', ['A', 'B'], 'Y'),
}
GATE_PORTS = {'$_NOT_': ['A'], '$_BUF_': ['A'], '$_NAND_': ['A', 'B'], '$_NOR_': ['A', 'B'],
              '$_AOI3_': ['A', 'B', 'C'], '$_OAI3_': ['A', 'B', 'C'], '$_XOR_': ['A', 'B']}


def fail(message):
    sys.exit('eco_spares: ' + message)


def plain(name):
    return name.replace('\\', '')


# the start database: components, and the pins of each net
components = {}
net_pins = {}
with open(def_path) as handle:
    section = None
    net = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] in ('COMPONENTS', 'NETS', 'PINS', 'SPECIALNETS') and len(words) == 3:
            section = words[0]
            continue
        if words[0] == 'END':
            section = None
            continue
        if section == 'COMPONENTS' and words[0] == '-':
            place = re.search(r'\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', line)
            if place:
                components[plain(words[1])] = (words[2], int(place.group(2)), int(place.group(3)))
        elif section == 'NETS':
            if words[0] == '-':
                net = plain(words[1])
                net_pins[net] = []
                line = ' '.join(words[2:])
            if net is not None:
                for inst, pin in re.findall(r'\( (\S+) (\S+) \)', line.split('+')[0]):
                    net_pins[net].append((plain(inst), pin))
                if '+' in line or line.rstrip().endswith(';'):
                    net = None
units = 1000.0

port_net = {}
for name, pins in net_pins.items():
    for inst, pin in pins:
        if inst == 'PIN':
            port_net[pin] = name
pin_net = {}
for name, pins in net_pins.items():
    for inst, pin in pins:
        pin_net[(inst, pin)] = name
registers = {}
for name, (master, x, y) in components.items():
    if master.startswith('SDFH') or master.startswith('DFF'):
        registers[register_name(name)] = name

spares = {}
for name, (master, x, y) in components.items():
    match = re.match(r'^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$', name)
    if match and match.group(3) not in ('tiehigh', 'tielow'):
        spares[name] = (match.group(3), x / units, y / units, 'spare_%s_%s' % match.group(1, 2))
if not spares:
    fail('no spare cells in %s' % def_path)


def place_of(inst):
    if inst not in components:
        fail('no component %s in %s' % (inst, def_path))
    master, x, y = components[inst]
    return (x / units, y / units)


# the new netlist
functions = read_functions(liberty_dir)
new_inputs, new_instances = read_netlist(new_path)
new_driver = {}
new_register_outputs = {}
for name, (master, pins) in new_instances.items():
    if functions.get(master):
        for pin in functions[master]:
            if pin in pins:
                new_driver[pins[pin]] = name
    else:
        for pin, net in pins.items():
            if pin in ('Q', 'QN'):
                new_register_outputs[net] = (register_name(name), pin)
new_registers = {register_name(name): name for name, (master, pins) in new_instances.items()
                 if not functions.get(master) and 'D' in pins}

with open(changes_path) as handle:
    changes = [line.split() for line in handle if line.strip()]
substitutions = []
mended = set()
with open(rectify_path) as handle:
    for line in handle:
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'substitute':
            substitutions.append(tuple(words[1:5]))
        elif words[0] != 'rest':
            fail('cannot read %r in %s' % (line, rectify_path))
    handle.seek(0)
    rests = {line.split()[1] for line in handle if line.startswith('rest ')}
endpoints = []
added = set()
patterns = whole
whole = sorted(name for name in new_registers if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
for pattern in patterns:
    if not any(fnmatch.fnmatchcase(name, pattern) for name in whole):
        fail('--whole %s matches no register of the new netlist' % pattern)
for name in whole:
    if name not in registers:
        fail('register %s of --whole is not in %s' % (name, def_path))
    endpoints.append(name)
for kind, name in changes:
    if kind == 'changed' and name not in rests:
        mended.add(name)
        continue
    if kind == 'point':
        fail('a port or macro pin with a new function (%s) cannot be patched in metal alone' % name)
    if kind == 'removed':
        fail('a removed register (%s) cannot be patched in metal alone' % name)
    if name not in new_registers:
        fail('no register %s in the new netlist' % name)
    endpoints.append(name)
    if kind == 'added':
        added.add(name)
    elif name not in registers:
        fail('no register %s in %s' % (name, def_path))

cuts = {}
with open(cuts_path) as handle:
    for line in handle:
        if line.startswith('#') or not line.strip():
            continue
        fields = [field.split() for field in line.split('|')]
        cuts[fields[0][0]] = fields[1:]


# The start database's signal that stands for a net at a cone's edge, with
# its polarity: a cut net's first source that the database still has (true
# before inverted), a register's output, a port or a constant.
def edge_signal(net):
    if net in ("1'b0", "1'b1"):
        return ('const', net[-1]), False
    if net in cuts:
        found = []
        for source in cuts[net]:
            inverted = source[-1] == 'inverted'
            if source[0] == 'port':
                found.append(((2, inverted, 0.0), ('port', source[1]), inverted))
                continue
            inst = plain(source[0])
            if inst in components and (inst, source[1]) in pin_net:
                x, y = place_of(inst)
                distance = math.hypot(x - middle[0], y - middle[1])
                found.append(((1, inverted, distance), ('pin', inst, source[1]), inverted))
        if not found:
            fail('no source of cut net %s is left in the start database' % net)
        rank, signal, inverted = min(found)
        return signal, inverted
    if net in new_register_outputs:
        register, pin = new_register_outputs[net]
        if register in added:
            return ('added', register, 'QN'), pin == 'Q'
        if register not in registers:
            fail('register %s of the new netlist is not in the start database' % register)
        return ('pin', registers[register], 'QN'), pin == 'Q'
    if net in new_inputs:
        return ('late' if net in late_inputs else 'port', net), False
    fail('net %s of the new netlist has no driver that the patch can read' % net)


# the changed registers' mean place, where a cut picks its nearest source
changed_places = [place_of(registers[name]) for name in endpoints if name not in added]
middle = (sum(p[0] for p in changed_places) / max(len(changed_places), 1),
          sum(p[1] for p in changed_places) / max(len(changed_places), 1))


# cones, as Verilog for Yosys; a cone that reads a late input is written
# twice, with that input held at 0 and at 1
edges = {}
expressions = {}
reads_late = {}


def identifier(net):
    return 'n_' + re.sub(r'\W', '_', net)


def cone(net):
    if net in reads_late:
        return reads_late[net]
    if net in new_driver and (net not in cuts or uncut):
        name = new_driver[net]
        master, pins = new_instances[name]
        output = [pin for pin in functions[master] if pins.get(pin) == net][0]
        late = False
        for pin, source in pins.items():
            if pin not in functions[master]:
                late = cone(source) or late
        function = functions[master][output]
        function = function.replace('!', '~').replace('*', '&').replace('+', '|')
        expressions[net] = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: '%s' % identifier(pins[m.group(1)])
                                  if pins[m.group(1)] not in ("1'b0", "1'b1") else pins[m.group(1)], function)
        reads_late[net] = late
        return late
    signal, inverted = edge_signal(net)
    edges[net] = (signal, inverted)
    reads_late[net] = signal[0] == 'late'
    return reads_late[net]


# Whole cones first, so that the nets they share with cut cones are copied.
roots = {}
for name in sorted(endpoints, key=lambda name: name not in whole):
    master, pins = new_instances[new_registers[name]]
    roots[name] = pins['D']
    uncut = name in whole
    cone(pins['D'])
uncut = False

# each substitution: the old pin's net through AND or OR with a new net
for index, (inst, pin, operation, signal) in enumerate(substitutions):
    if (inst, pin) not in pin_net:
        fail('substitution pin %s/%s is not in %s' % (inst, pin, def_path))
    old = 'old:%s/%s' % (inst, pin)
    edges[old] = (('pin', inst, pin), False)
    reads_late[old] = False
    if cone(signal):
        fail('new net %s of a substitution reads a late input' % signal)
    function = {'and': '%s & %s', 'and_not': '%s & ~%s', 'or': '%s | %s', 'or_not': '%s | ~%s'}[operation]
    name = 'substitute:%d' % index
    expressions[name] = function % (identifier(old), identifier(signal))
    reads_late[name] = False
    roots[name] = name
    endpoints.append(name)

lines = []
inputs = sorted(net for net, (signal, inverted) in edges.items() if signal[0] not in ('late', 'const'))
outputs = []
for variant, late_value in (('', None), ('_f0', "1'b0"), ('_f1', "1'b1")):
    needed = [name for name in endpoints if (late_value is None) != reads_late[roots[name]]]
    if not needed:
        continue
    done = set()

    def write(net):
        if net in done:
            return
        done.add(net)
        if net in expressions:
            for source in re.findall(r'\bn_\w+', expressions[net]):
                write(source_net[source])
            text = re.sub(r'\bn_\w+', lambda m: m.group(0) + variant, expressions[net])
            lines.append('  assign %s%s = %s;' % (identifier(net), variant, text))
        elif edges[net][0][0] == 'late':
            lines.append('  assign %s%s = %s;' % (identifier(net), variant, late_value))
        elif edges[net][0][0] == 'const':
            lines.append("  assign %s%s = 1'b%s;" % (identifier(net), variant, edges[net][0][1]))
        else:
            lines.append('  assign %s%s = %s%s;' % (identifier(net), variant,
                                                    '~' if edges[net][1] else '', identifier(net) + '_edge'))

    source_net = {identifier(net): net for net in list(expressions) + list(edges)}
    for name in needed:
        write(roots[name])
        output = 'd_%s%s' % (re.sub(r'\W', '_', name), variant)
        outputs.append((output, name, variant))
        lines.append('  assign %s = %s%s;' % (output, identifier(roots[name]), variant))

wires = sorted(set(re.findall(r'assign (n_\w+) =', '\n'.join(lines))))
verilog = ['module patch (%s);' % ', '.join([identifier(net) + '_edge' for net in inputs] + [o[0] for o in outputs])]
verilog += ['  input %s;' % (identifier(net) + '_edge') for net in inputs]
verilog += ['  output %s;' % o[0] for o in outputs]
verilog += ['  wire %s;' % wire for wire in wires]
verilog += lines + ['endmodule']
with open(os.path.join(work, 'patch_logic.v'), 'w') as handle:
    handle.write('\n'.join(verilog) + '\n')

# Mapping onto the spare cells' functions, for depth rather than area: the
# spares are single-strength cells on a coarse grid, so each level costs a
# long wire. XOR gates are left out, since a cluster has one and a patch that
# needs several spreads over many clusters. New cells are mapped for area.
mapping = 'abc -g NAND,NOR,AOI3,OAI3,XOR' if new_cells else 'abc -g NAND,NOR,AOI3,OAI3 -script +strash;dch,-f;map,-D,1;topo'
script = ('read_verilog %s; hierarchy -top patch; proc; opt -full; techmap; opt -full; %s; opt_clean -purge; write_json %s'
          % (os.path.join(work, 'patch_logic.v'), mapping, os.path.join(work, 'patch_mapped.json')))
result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True,
                        env=dict(os.environ, TMPDIR='/tmp'))
if result.returncode != 0:
    fail('yosys failed:\n' + result.stdout + result.stderr)
with open(os.path.join(work, 'patch_mapped.json')) as handle:
    mapped = json.load(handle)['modules']['patch']

bit_name = {}
for name, port in mapped['ports'].items():
    if port['direction'] == 'input':
        for bit in port['bits']:
            bit_name[bit] = name
gates = []
for name, cell in sorted(mapped['cells'].items()):
    if cell['type'] not in KINDS:
        fail('the mapping left a %s' % cell['type'])
    kind, cell_pins, output_pin = KINDS[cell['type']]
    connections = [cell['connections'][port][0] for port in GATE_PORTS[cell['type']]]
    gates.append({'kind': kind, 'pins': dict(zip(cell_pins, connections)),
                  'output': (output_pin, cell['connections']['Y'][0])})

# Each split endpoint takes its two values through NAND gates, so that the
# late input passes two gates at most.
endpoint_signal = {}
late_signal = {}
late_inverse = {}
next_bit = [max([b for p in mapped['ports'].values() for b in p['bits'] if isinstance(b, int)]
                + [b for c in mapped['cells'].values() for v in c['connections'].values()
                   for b in v if isinstance(b, int)]) + 1]


def new_bit():
    next_bit[0] += 1
    return next_bit[0]


def port_bit(port):
    return mapped['ports'][port]['bits'][0]


for output, name, variant in outputs:
    if variant == '':
        endpoint_signal[name] = port_bit(output)
for output, name, variant in outputs:
    if variant != '_f0':
        continue
    late = [net for net in edges if edges[net][0][0] == 'late']
    if len(late) != 1:
        fail('endpoint %s splits on %d late inputs; one is handled' % (name, len(late)))
    late_net = late[0]
    if late_net not in late_signal:
        late_signal[late_net] = ('late', edges[late_net][0][1])
        late_inverse[late_net] = new_bit()
        gates.append({'kind': 'inv', 'pins': {'A': late_signal[late_net]}, 'output': ('Y', late_inverse[late_net])})
    zero = port_bit('d_%s_f0' % re.sub(r'\W', '_', name))
    one = port_bit('d_%s_f1' % re.sub(r'\W', '_', name))
    take_one, take_zero, joined = new_bit(), new_bit(), new_bit()
    gates.append({'kind': 'nand2', 'pins': {'A': late_signal[late_net], 'B': one}, 'output': ('Y', take_one)})
    gates.append({'kind': 'nand2', 'pins': {'A': late_inverse[late_net], 'B': zero}, 'output': ('Y', take_zero)})
    gates.append({'kind': 'nand2', 'pins': {'A': take_one, 'B': take_zero}, 'output': ('Y', joined)})
    endpoint_signal[name] = joined
for name in sorted(added):
    gates.append({'kind': 'flop', 'register': name, 'pins': {'D': endpoint_signal[name]},
                  'output': ('QN', ('added', name))})


# a signal of the mapped netlist as the patch names it
def reference(bit):
    if isinstance(bit, tuple):
        if bit[0] == 'late':
            return 'late:%s' % bit[1]
        return 'added:%s' % bit[1]
    if bit in ('0', '1'):
        return 'tie:%s' % ('high' if bit == '1' else 'low')
    name = bit_name.get(bit)
    if name and name.endswith('_edge'):
        net = [n for n in inputs if identifier(n) + '_edge' == name][0]
        signal = edges[net][0]
        if signal[0] == 'pin':
            return 'pin:%s/%s' % (signal[1], signal[2])
        if signal[0] == 'added':
            return 'added:%s' % signal[1]
        if signal[0] == 'port':
            return 'port:%s' % signal[1]
        fail('edge %s of kind %s' % (net, signal[0]))
    return 'net:eco_n%d' % bit


# the output of each gate, and what reads each signal
driver_of = {}
for index, gate in enumerate(gates):
    driver_of[reference(gate['output'][1])] = index
readers = {}
for index, gate in enumerate(gates):
    for pin, bit in gate['pins'].items():
        readers.setdefault(reference(bit), []).append(index)
endpoint_reference = {name: reference(endpoint_signal[name]) for name in endpoints}


# fixed places: a pin of the start database, a port's first load, a register
def fixed_place(ref):
    kind, _, rest = ref.partition(':')
    if kind == 'pin':
        return place_of(rest.rsplit('/', 1)[0])
    if kind in ('port', 'late'):
        loads = [inst for inst, pin in net_pins.get(port_net.get(rest, ''), []) if inst != 'PIN']
        if not loads:
            fail('port %s has no load in the start database' % rest)
        return place_of(loads[0])
    return None


# Places: every gate settles at the mean of what it connects to, the fixed
# pins and the registers that it feeds holding theirs.
def endpoint_place(name):
    if name.startswith('substitute:'):
        return place_of(substitutions[int(name.split(':')[1])][0])
    return place_of(registers[name])


anchors = [endpoint_place(name) for name in endpoints if name not in added]
centre = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
places = [centre for gate in gates]
for _ in range(60):
    for index, gate in enumerate(gates):
        points = []
        for pin, bit in gate['pins'].items():
            ref = reference(bit)
            point = fixed_place(ref)
            if point is None and ref in driver_of:
                point = places[driver_of[ref]]
            if point:
                points.append(point)
        output = reference(gate['output'][1])
        for reader in readers.get(output, []):
            points.append(places[reader])
        for name, ref in endpoint_reference.items():
            if ref == output and name not in added:
                points.append(endpoint_place(name))
        if points:
            places[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

# Spares: the gates that lie farthest from any free spare of their kind go
# first, each to the nearest free one.
free = {} if new_cells else dict(spares)
# New flops take their registers' names from the new netlist, so that the
# equivalence check pairs them by name, with their brackets escaped as the
# database keeps the names of the flow's own registers.
assignment = {index: re.sub(r'([][])', r'\\\1', plain(new_registers[gate['register']]))
              if gate['kind'] == 'flop' else 'eco_cell_%d' % index
              for index, gate in enumerate(gates)} if new_cells else {}
order = sorted(range(len(gates)), key=lambda i: -min(
    [math.hypot(s[1] - places[i][0], s[2] - places[i][1]) for s in spares.values() if s[0] == gates[i]['kind']]
    or [1e9]))
for index in ([] if new_cells else order):
    kind = gates[index]['kind']
    candidates = [(math.hypot(s[1] - places[index][0], s[2] - places[index][1]), name)
                  for name, s in free.items() if s[0] == kind]
    if not candidates:
        fail('no free spare %s is left' % kind)
    distance, name = min(candidates)
    assignment[index] = name
    del free[name]

with open(out_path, 'w') as handle:
    handle.write('# generated by scripts/eco_spares.py from %s and %s\n' % (new_path, def_path))
    for index, gate in enumerate(gates):
        pins = ' '.join('%s=%s' % (pin, reference(bit)) for pin, bit in gate['pins'].items())
        output_pin, bit = gate['output']
        if new_cells:
            line = 'new %s %s %.3f %.3f %s %s=%s' % (assignment[index], gate['kind'], places[index][0], places[index][1],
                                                    pins, output_pin, reference(bit))
        else:
            line = 'cell %s %s %s %s=%s' % (assignment[index], gate['kind'], pins, output_pin, reference(bit))
        if gate['kind'] == 'flop':
            line += ' register=%s' % gate['register']
        handle.write(line + '\n')
    for name in endpoints:
        if name.startswith('substitute:'):
            inst, pin, operation, signal = substitutions[int(name.split(':')[1])]
            handle.write('substitute %s %s=%s\n' % (inst, pin, endpoint_reference[name]))
        elif name not in added:
            handle.write('endpoint %s D=%s\n' % (registers[name], endpoint_reference[name]))

counts = {}
for gate in gates:
    counts[gate['kind']] = counts.get(gate['kind'], 0) + 1
clusters = sorted(set(spares[name][3] for name in assignment.values() if name in spares))
print('eco_spares: %d substitutions, %d changed registers mended by them, %d copied, %d added; '
      '%d cells on spares (%s) in %d clusters'
      % (len(substitutions), len(mended), len(endpoints) - len(added) - len(substitutions), len(added), len(gates),
         ', '.join('%d %s' % (n, k) for k, n in sorted(counts.items())), len(clusters)))
