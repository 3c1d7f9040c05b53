"""Gate-level netlists and cell functions for the ECO scripts."""
import glob
import gzip
import re

import numpy as np


# cell functions from the slow-corner Liberty; sequential cells have none
def read_functions(liberty_dir):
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


def register_name(instance):
    return re.sub(r'\$_.*$', '', instance.lstrip('\\'))


class Simulator:
    """Random values of every net of a netlist, 64 patterns a word. Ports and
    register outputs draw their values by name, so that two netlists simulated
    by one simulator see the same inputs and register states."""

    def __init__(self, functions, words, seed=1):
        self.functions = functions
        self.words = words
        self.random = np.random.default_rng(seed)
        self.free_values = {}
        self.compiled = {}
        self.ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.zeros = np.zeros(words, dtype=np.uint64)

    def free_value(self, key):
        if key not in self.free_values:
            self.free_values[key] = self.random.integers(0, 2**63, size=self.words, dtype=np.uint64) \
                * np.uint64(2) + self.random.integers(0, 2, size=self.words, dtype=np.uint64)
        return self.free_values[key]

    def evaluate(self, master, pins, values):
        """The outputs of one gate from the values of its inputs."""
        functions = self.functions[master]
        value = {pin: values.get(net, self.zeros) for pin, net in pins.items() if pin not in functions}
        results = {}
        for pin, function in functions.items():
            if pin not in pins:
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(function), master, 'eval')
            result = eval(self.compiled[key], {}, {'value': value})
            results[pins[pin]] = result if isinstance(result, np.ndarray) else (self.ones if result else self.zeros)
        return results

    # values of every net, gates in topological order
    def simulate(self, inputs, instances):
        functions = self.functions
        values = {"1'b1": self.ones, "1'b0": self.zeros}
        for port in sorted(inputs):
            values[port] = self.free_value(('port', port))
        for name, (master, pins) in instances.items():
            if not functions.get(master):
                for pin, net in pins.items():
                    if pin in ('QN', 'Q', 'GCLK') or pin.startswith('rd_out'):
                        values[net] = self.free_value(('register', register_name(name), pin))
        driver = {}
        for name, (master, pins) in instances.items():
            if functions.get(master):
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
                values.update(self.evaluate(master, pins, values))
                done.add(name)
                stack.pop()
        return values, driver
