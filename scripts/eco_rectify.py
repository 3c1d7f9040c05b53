#!/usr/bin/env python3
"""Points where the start netlist takes the new function with one gate more.

usage: eco_rectify.py OLD.v NEW.v LIBERTY_DIR CHANGES OUT [LATE_INPUTS [START.def HELD_LAYERS]]

Both synthesized netlists are simulated on the same random ports and register
states, as in eco_cuts.py. A changed register's next state often differs from
the old one only by a new condition that enters at one gate. For an input pin
of a gate in the old fan-in of the changed registers and a net of the new
netlist that the old one lacks, the old value at the pin is taken through AND
or OR with that net (either polarity), and the change is followed to every
register, port and macro pin it reaches. A substitution that makes at least
one changed register take its new next state and disturbs nothing else is
kept, the one that mends most first, until no such substitution is left. Pins on nets that read a late
input come last, so that the new gate sits off the late paths. OUT lists the
substitutions and the changed registers that still differ, whose cones are
copied instead. A pin whose net is routed on one of the held layers in
START.def (comma-separated) is never taken, since the net would lose its
wires there. The equivalence check of the final netlist proves the result.
"""
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Simulator, read_functions, read_netlist, register_name  # noqa: E402

old_path, new_path, liberty_dir, changes_path, out_path = sys.argv[1:6]
late_inputs = set(filter(None, sys.argv[6].split(','))) if len(sys.argv) > 6 else set()
def_path = sys.argv[7] if len(sys.argv) > 8 else None
held_layers = set(sys.argv[8].split(',')) if len(sys.argv) > 8 else set()
words = 256
DEPTH = 8
SIGNALS = 3
SIGNAL_GATES = 40
SUBSTITUTIONS = 8

functions = read_functions(liberty_dir)
simulator = Simulator(functions, words)
old_inputs, old_instances = read_netlist(old_path)
new_inputs, new_instances = read_netlist(new_path)
old_values, old_driver = simulator.simulate(old_inputs, old_instances)
new_values, new_driver = simulator.simulate(new_inputs, new_instances)


def popcount(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


def is_logic(master):
    return bool(functions.get(master))


def registers_of(instances):
    return {register_name(name): name for name, (master, pins) in instances.items()
            if not is_logic(master) and 'D' in pins}


old_registers = registers_of(old_instances)
new_registers = registers_of(new_instances)
with open(changes_path) as handle:
    changes = [line.split() for line in handle if line.strip()]
changed = [name for kind, name in changes if kind == 'changed']
added = [name for kind, name in changes if kind == 'added']

# loads of each old net: gate pins, and the endpoints (register data, ports,
# macro and clock gate pins) that must keep or take a function
old_loads = {}
endpoints = {}
for name, (master, pins) in old_instances.items():
    for pin, net in pins.items():
        if is_logic(master):
            if pin not in functions[master]:
                old_loads.setdefault(net, []).append((name, pin))
        elif pin not in ('QN', 'Q', 'GCLK', 'CLK') and not pin.startswith('rd_out'):
            old_loads.setdefault(net, []).append((name, pin))
            key = (register_name(name), pin) if pin == 'D' else (name, pin)
            endpoints.setdefault(net, []).append(key)
old_outputs = [net for net in old_values if net not in old_inputs]


# the value each endpoint must take: the new netlist's for a register's data
# pin, else the old one's (a changed port or macro pin is not handled here)
def target(key, net):
    name, pin = key
    if pin == 'D' and name in new_registers:
        return new_values[new_instances[new_registers[name]][1]['D']]
    return old_values[net]


errors = {}
for name in changed:
    net = old_instances[old_registers[name]][1]['D']
    errors[name] = popcount(old_values[net] ^ target((name, 'D'), net))

# topological level of each old gate, for the forward passes
level = {}


def gate_level(name):
    stack = [name]
    while stack:
        gate = stack[-1]
        if gate in level:
            stack.pop()
            continue
        master, pins = old_instances[gate]
        waiting = [old_driver[net] for pin, net in pins.items()
                   if pin not in functions[master] and net in old_driver and old_driver[net] not in level]
        if waiting:
            stack.extend(waiting)
            continue
        level[gate] = 1 + max([level[old_driver[net]] for pin, net in pins.items()
                               if pin not in functions[master] and net in old_driver] or [0])
        stack.pop()
    return level[name]


# nets of the old netlist that read a late input
late_nets = set()
for net in late_inputs:
    stack = [net]
    while stack:
        current = stack.pop()
        if current in late_nets:
            continue
        late_nets.add(current)
        for gate, pin in old_loads.get(current, []):
            master, pins = old_instances[gate]
            if is_logic(master):
                stack.extend(pins[output] for output in functions[master] if output in pins)

# nets with wiring on the held layers
held_nets = set()
if def_path:
    with open(def_path) as handle:
        in_nets = False
        net = None
        for line in handle:
            fields = line.split()
            if fields[:1] == ['NETS']:
                in_nets = True
            elif fields[:2] == ['END', 'NETS']:
                in_nets = False
            elif in_nets and fields:
                if fields[0] == '-':
                    net = fields[1].replace('\\', '')
                if net and held_layers & set(fields):
                    held_nets.add(net)
    print('eco_rectify: %d nets routed on %s are not taken' % (len(held_nets), ', '.join(sorted(held_layers))))


def plain_net(net):
    return net.lstrip('\\').replace('\\', '')


# candidate pins: inputs of gates in the old fan-in of the changed registers
candidates = []
seen = set()
frontier = [(old_instances[old_registers[name]][1]['D'], 0) for name in changed]
for name in changed:
    candidates.append((old_registers[name], 'D'))
while frontier:
    net, depth = frontier.pop()
    if net in seen or net not in old_driver or depth > DEPTH:
        continue
    seen.add(net)
    gate = old_driver[net]
    master, pins = old_instances[gate]
    for pin, source in pins.items():
        if pin not in functions[master]:
            candidates.append((gate, pin))
            frontier.append((source, depth + 1))

# candidate signals: nets of the new netlist that the old one lacks, with small
# cones of their own, in the new fan-in of the changed registers
old_keys = {value.tobytes() for value in old_values.values()}
old_keys |= {(~value).tobytes() for value in old_values.values()}


def cone_size(net, limit):
    stack, seen_gates = [net], set()
    while stack and len(seen_gates) <= limit:
        current = stack.pop()
        if current not in new_driver or new_values[current].tobytes() in old_keys and current != net:
            continue
        gate = new_driver[current]
        if gate in seen_gates:
            continue
        seen_gates.add(gate)
        master, pins = new_instances[gate]
        stack.extend(value for pin, value in pins.items() if pin not in functions[master])
    return len(seen_gates)


# nets of the new netlist that read a late input, which no substitution takes
new_late = set()
new_loads = {}
for name, (master, pins) in new_instances.items():
    if is_logic(master):
        for pin, net in pins.items():
            if pin not in functions[master]:
                new_loads.setdefault(net, []).append(name)
stack = list(late_inputs)
while stack:
    net = stack.pop()
    if net in new_late:
        continue
    new_late.add(net)
    for gate in new_loads.get(net, []):
        master, pins = new_instances[gate]
        stack.extend(pins[output] for output in functions[master] if output in pins)

signals = {}
stack = [new_instances[new_registers[name]][1]['D'] for name in changed]
visited = set()
while stack:
    net = stack.pop()
    if net in visited or net not in new_driver:
        continue
    visited.add(net)
    if net not in new_late and new_values[net].tobytes() not in old_keys \
            and 0.02 < popcount(new_values[net]) / (words * 64) < 0.98:
        size = cone_size(net, SIGNAL_GATES)
        if size <= SIGNAL_GATES:
            signals[net] = size
    master, pins = new_instances[new_driver[net]]
    stack.extend(value for pin, value in pins.items() if pin not in functions[master])


# A signal that can explain a register's change is high (or low) wherever the
# new next state differs from the old; the others are not tried for it.
def explains(signal):
    found = {}
    for name in changed:
        net = old_instances[old_registers[name]][1]['D']
        difference = old_values[net] ^ target((name, 'D'), net)
        if not difference.any():
            continue
        for polarity, value in (('high', new_values[signal]), ('low', ~new_values[signal])):
            if not (difference & ~value).any():
                found[polarity] = found.get(polarity, 0) + 1
    return found


# the signals that explain most registers, then for each register that none
# of them explains, its own best
explained = {net: explains(net) for net in signals}
# Among signals that explain as many registers, the one that is high (or
# low) most rarely comes first, since it marks the change most closely.
def rarity(net):
    ones = popcount(new_values[net])
    return min(ones, words * 64 - ones)


ranked = sorted((net for net in signals if explained[net]),
                key=lambda net: (-max(explained[net].values()), rarity(net), signals[net], net))
chosen = ranked[:SIGNALS]
for name in changed:
    net = old_instances[old_registers[name]][1]['D']
    difference = old_values[net] ^ target((name, 'D'), net)
    if not difference.any():
        continue
    covered = [signal for signal in chosen
               if not (difference & ~new_values[signal]).any() or not (difference & new_values[signal]).any()]
    if not covered:
        own = [signal for signal in ranked
               if not (difference & ~new_values[signal]).any() or not (difference & new_values[signal]).any()]
        chosen += own[:SIGNALS]
signals = chosen
print('eco_rectify: signals tried: %s' % ', '.join('%s (%s)' % (net, ', '.join(
    '%s for %d' % item for item in sorted(explained[net].items()))) for net in signals))


OPERATIONS = {
    'and': lambda x, s: x & s,
    'and_not': lambda x, s: x & ~s,
    'or': lambda x, s: x | s,
    'or_not': lambda x, s: x | ~s,
}


# A gate's pins and their values, with the pins that earlier substitutions
# took over reading their new values.
overrides = {}


def gate_inputs(gate, values, overlay):
    pins = dict(old_instances[gate][1])
    lookup = {net: overlay.get(net, values.get(net)) for net in pins.values()}
    for (name, pin), value in overrides.items():
        if name == gate:
            pins[pin] = '\x00' + pin
            lookup[pins[pin]] = value
    return pins, lookup


# the effect of a new value on one old pin: the changed endpoints' errors, or
# None if any other endpoint moves
def trial(values, gate, pin, value):
    master, pins = old_instances[gate]
    if not is_logic(master):
        name = register_name(gate)
        key = (name, pin) if pin == 'D' else (gate, pin)
        if pin == 'D' and name in errors:
            return {name: popcount(value ^ target(key, pins[pin]))}, {('D', name): value}
        return (None, None) if not np.array_equal(value, target(key, pins[pin])) else ({}, {})
    local, lookup = gate_inputs(gate, values, {})
    local[pin] = '\x00new'
    lookup['\x00new'] = value
    overlay = {}
    pending = set()
    for net, result in simulator.evaluate(master, local, lookup).items():
        overlay[net] = result
        pending.update(load for load, load_pin in old_loads.get(net, []) if is_logic(old_instances[load][0]))
    while pending:
        current = min(pending, key=gate_level)
        pending.discard(current)
        master, pins = old_instances[current]
        local, lookup = gate_inputs(current, values, overlay)
        for net, result in simulator.evaluate(master, local, lookup).items():
            if np.array_equal(result, overlay.get(net, values.get(net))):
                continue
            overlay[net] = result
            pending.update(load for load, load_pin in old_loads.get(net, []) if is_logic(old_instances[load][0]))
    new_errors = {}
    for net, result in overlay.items():
        for key in endpoints.get(net, []):
            if key[1] == 'D' and key[0] in errors:
                if ('D', key[0]) in values:
                    continue
                new_errors[key[0]] = popcount(result ^ target(key, net))
            elif not np.array_equal(result, target(key, net)):
                return None, None
    return new_errors, overlay


substitutions = []
values = dict(old_values)
while sum(errors.values()) and len(substitutions) < SUBSTITUTIONS:
    best = None
    for late_pass in (False, True):
        for gate, pin in candidates:
            net = old_instances[gate][1][pin]
            if (net in late_nets) != late_pass or plain_net(net) in held_nets:
                continue
            current = overrides.get((gate, pin), values[net])
            for signal in signals:
                for operation, function in OPERATIONS.items():
                    if ('high' if operation in ('and_not', 'or') else 'low') not in explained[signal]:
                        continue
                    value = function(current, new_values[signal])
                    if np.array_equal(value, current):
                        continue
                    new_errors, overlay = trial(values, gate, pin, value)
                    if new_errors is None:
                        continue
                    gain = sum(errors[name] - new_errors.get(name, errors[name]) for name in errors)
                    whole = any(errors[name] and not error for name, error in new_errors.items())
                    if gain > 0 and whole and (best is None or gain > best[0]):
                        best = (gain, gate, pin, operation, signal, new_errors, overlay)
        if best:
            break
    if not best:
        break
    gain, gate, pin, operation, signal, new_errors, overlay = best
    overrides[(gate, pin)] = OPERATIONS[operation](
        overrides.get((gate, pin), values[old_instances[gate][1][pin]]), new_values[signal])
    values.update(overlay)
    errors.update(new_errors)
    substitutions.append((gate, pin, operation, signal))
    print('eco_rectify: %s/%s through %s with %s: %d pattern bits mended, %d left'
          % (gate.lstrip('\\'), pin, operation, signal, gain, sum(errors.values())))

with open(out_path, 'w') as handle:
    handle.write('# generated by scripts/eco_rectify.py: old pin, operation, new net; then registers left\n')
    for gate, pin, operation, signal in substitutions:
        handle.write('substitute %s %s %s %s\n' % (gate.lstrip('\\'), pin, operation, signal))
    for name in changed:
        if errors[name]:
            handle.write('rest %s\n' % name)
print('eco_rectify: %d changed registers, %d substitutions, %d registers left to copy, %d candidate signals'
      % (len(changed), len(substitutions), sum(1 for name in changed if errors[name]), len(signals)))
