#!/usr/bin/env python3
"""Nets of the new netlist that the start database already carries.

usage: eco_cuts.py OLD.v NEW.v LIBERTY_DIR CHANGES OUT [LATE_INPUTS]

Both synthesized netlists are simulated on the same random values of their
ports and of every register and macro output, matched by register name. A
net of the new netlist whose values equal those of a net of the old one, or
their complement, is a candidate cut: the ECO's cone copy can stop there and
read the old net. Nets that are nearly constant over the patterns are left
out, since rare differences could hide there. The cut is proved afterwards,
by the equivalence check of the final netlist against the new one. A net
that reads one of the late inputs (ports, comma-separated) is never a cut,
so that the ECO can still split a cone on such an input.
"""
import glob
import gzip
import re
import sys

import numpy as np

old_path, new_path, liberty_dir, changes_path, out_path = sys.argv[1:6]
late_inputs = set(filter(None, sys.argv[6].split(','))) if len(sys.argv) > 6 else set()
words = 1024
CANDIDATES = 4


# cell functions from the slow-corner Liberty; sequential cells have none
def read_functions():
    functions = {}
    for path in glob.glob(liberty_dir + '/asap7sc7p5t_*_SS_nldm_*.lib*'):
        if 'FAKE' in path or 'SRAM' in path:
            continue
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            depth, end = 1, match.end()
            while depth and end < len(text):
                depth += {'{': 1, '}': -1}.get(text[end], 0)
                end += 1
            body = text[match.end():end]
            outputs = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin.group(2))
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin.group(2))
                if function and direction and direction.group(1) == 'output':
                    outputs[pin.group(1)] = function.group(1)
            if re.search(r'\n\s*(ff|latch|ff_bank|statetable)\s*\(', body) \
                    or 'clock_gating_integrated_cell' in body:
                outputs = {}
            functions[match.group(1)] = outputs
    return functions


def python_expression(function):
    function = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: 'value["%s"]' % m.group(1), function)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    inputs = set()
    for match in re.finditer(r'^\s*input\s*(\[(\d+):(\d+)\])?\s*([^;]+);', text, re.M):
        for port in match.group(4).split(','):
            port = port.strip()
            if match.group(1):
                low, high = int(match.group(3)), int(match.group(2))
                inputs.update('%s[%d]' % (port, bit) for bit in range(low, high + 1))
            else:
                inputs.add(port)
    instances = {}
    for match in re.finditer(r'^\s+([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s+\((.*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        instances[name] = (master, {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)})
    return inputs, instances


functions = read_functions()
compiled = {}
random = np.random.default_rng(1)
free_values = {}
ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
zeros = np.zeros(words, dtype=np.uint64)


def free_value(key):
    if key not in free_values:
        free_values[key] = random.integers(0, 2**63, size=words, dtype=np.uint64) * np.uint64(2) \
            + random.integers(0, 2, size=words, dtype=np.uint64)
    return free_values[key]


def register_name(instance):
    return re.sub(r'\$_.*$', '', instance.lstrip('\\'))


def is_logic(master):
    return bool(functions.get(master))


# values of every net, gates in topological order
def simulate(inputs, instances):
    values = {"1'b1": ones, "1'b0": zeros}
    for port in inputs:
        values[port] = free_value(('port', port))
    for name, (master, pins) in instances.items():
        if not is_logic(master):
            for pin, net in pins.items():
                if pin in ('QN', 'Q', 'GCLK') or pin.startswith('rd_out'):
                    values[net] = free_value(('register', register_name(name), pin))
    driver = {}
    for name, (master, pins) in instances.items():
        if is_logic(master):
            for pin in functions[master]:
                if pin in pins:
                    driver[pins[pin]] = name
    done = set()
    for start in driver.values():
        stack = [start]
        while stack:
            name = stack[-1]
            if name in done:
                stack.pop()
                continue
            master, pins = instances[name]
            waiting = [driver[net] for pin, net in pins.items()
                       if pin not in functions[master] and net not in values and net in driver
                       and driver[net] not in done]
            if waiting:
                stack.extend(waiting)
                continue
            value = {pin: values.get(net, zeros) for pin, net in pins.items() if pin not in functions[master]}
            for pin, function in functions[master].items():
                if pin not in pins:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile(python_expression(function), master, 'eval')
                result = eval(compiled[key], {}, {'value': value})
                values[pins[pin]] = result if isinstance(result, np.ndarray) else (ones if result else zeros)
            done.add(name)
            stack.pop()
    return values, driver


old_inputs, old_instances = read_netlist(old_path)
new_inputs, new_instances = read_netlist(new_path)
old_values, old_driver = simulate(old_inputs, old_instances)
new_values, new_driver = simulate(new_inputs, new_instances)

# what drives each old net: gate or register pin, or a port
old_source = {}
for name, (master, pins) in old_instances.items():
    for pin, net in pins.items():
        if (is_logic(master) and pin in functions[master]) \
                or (not is_logic(master) and (pin in ('QN', 'Q') or pin.startswith('rd_out'))):
            old_source[net] = '%s %s' % (name.lstrip('\\'), pin)
for port in old_inputs:
    old_source.setdefault(port, 'port %s' % port)

# old nets by their values, true and complemented
same, complement = {}, {}
for net, value in old_values.items():
    if net in old_source:
        same.setdefault(value.tobytes(), []).append(net)
        complement.setdefault((~value).tobytes(), []).append(net)

bits = words * 64


def balanced(net):
    count = int(np.unpackbits(new_values[net].view(np.uint8)).sum())
    return 0.02 * bits < count < 0.98 * bits


late_reach = {}


def reads_late_input(root):
    if root in late_reach:
        return late_reach[root]
    stack, seen, found = [root], set(), False
    while stack and not found:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in late_inputs:
            found = True
        elif net in new_driver:
            master, pins = new_instances[new_driver[net]]
            stack.extend(value for pin, value in pins.items() if pin not in functions[master])
    late_reach[root] = found
    return found


def matches(net):
    key = new_values[net].tobytes()
    return [(old, 'true') for old in same.get(key, [])] + [(old, 'inverted') for old in complement.get(key, [])]


# cones of the changed and added registers, cut where a match is found
with open(changes_path) as handle:
    changes = [line.split() for line in handle if line.strip()]
new_registers = {register_name(name): name for name, (master, pins) in new_instances.items()
                 if not is_logic(master) and 'D' in pins}
roots = [new_instances[new_registers[name]][1]['D'] for kind, name in changes if kind in ('changed', 'added')]
for kind, name in changes:
    if kind == 'point':
        instance, pin = name.rsplit('.', 1)
        pins = new_instances.get(instance, new_instances.get('\\' + instance, (None, {})))[1]
        if pin not in pins:
            sys.exit('eco_cuts: no pin %s of %s in the new netlist' % (pin, instance))
        roots.append(pins[pin])
cuts = {}
gates = set()
for root in roots:
    stack = [root]
    while stack:
        net = stack.pop()
        if net not in new_driver or net in cuts:
            continue
        found = matches(net) if balanced(net) and not reads_late_input(net) else []
        if found:
            cuts[net] = found[:CANDIDATES]
            continue
        name = new_driver[net]
        if name in gates:
            continue
        gates.add(name)
        master, pins = new_instances[name]
        stack.extend(net for pin, net in pins.items() if pin not in functions[master])

with open(out_path, 'w') as handle:
    handle.write('# generated by scripts/eco_cuts.py: new net, then old sources (instance pin polarity)\n')
    for net in sorted(cuts):
        sources = ['%s %s' % (old_source[old], polarity) for old, polarity in cuts[net]]
        handle.write('%s | %s\n' % (net, ' | '.join(sources)))
print('eco_cuts: %d endpoints, %d gates left to copy, %d cut nets (%d only as a complement), %d patterns'
      % (len(roots), len(gates), len(cuts),
         sum(1 for found in cuts.values() if found[0][1] == 'inverted'), bits))
