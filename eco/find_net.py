#!/usr/bin/env python3
"""Prints the nets in the fan-in of a pin whose function of the given inputs equals an expression. An input is a net,
or INSTANCE/PIN for the net on that pin. The expression reads the inputs' values as the list x, in their order."""
import argparse, gzip, itertools, re, sys

def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions

def python_expression(text):
    text = text.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ').replace('^', ' != ')
    return re.sub(r'\b([A-Z][A-Z0-9]*)\b', r'p["\1"]', text).strip()

def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', body))
        instances[name] = (cell, pins)
    return instances

parser = argparse.ArgumentParser()
parser.add_argument('netlist')
parser.add_argument('--lib', action='append', default=[])
parser.add_argument('--instance', required=True, help='instance whose input pin is searched from')
parser.add_argument('--pin', required=True)
parser.add_argument('--inputs', required=True, nargs='+')
parser.add_argument('--target', required=True, help='python expression over the list x of input values')
parser.add_argument('--roots', action='store_true', help='leave out nets driven by buffers and inverters')
parser.add_argument('--depth', type=int, default=12)
args = parser.parse_args()

functions = liberty_functions(args.lib)
compiled = {}
instances = read_netlist(args.netlist)
driver = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in functions.get(cell, {}):
            driver[net] = (name, pin)
inputs = []
for name in args.inputs:
    instance, _, pin = name.rpartition('/')
    if instance:
        if instance not in instances or pin not in instances[instance][1]:
            sys.exit(f'no pin {name}')
        name = instances[instance][1][pin]
    inputs.append(name)

def evaluate(net, values, memo):
    if net in values:
        return values[net]
    if net in memo:
        return memo[net]
    if net not in driver:
        raise KeyError(net)
    name, out = driver[net]
    cell, pins = instances[name]
    key = (cell, out)
    if key not in compiled:
        compiled[key] = compile(python_expression(functions[cell][out]), key[0], 'eval')
    p = {pin: evaluate(pins[pin], values, memo) for pin in pins if pin != out and pin in
         re.findall(r'[A-Z][A-Z0-9]*', functions[cell][out])}
    memo[net] = bool(eval(compiled[key], {}, {'p': p}))
    return memo[net]

candidates = []
seen = set()
if args.instance not in instances:
    sys.exit(f'no instance {args.instance}')
frontier = [(instances[args.instance][1][args.pin], 0)]
while frontier:
    net, depth = frontier.pop()
    if net in seen or depth > args.depth or net not in driver:
        continue
    seen.add(net)
    candidates.append(net)
    name, out = driver[net]
    cell, pins = instances[name]
    if 'DFF' in cell or 'SDF' in cell or 'ICG' in cell:
        continue
    for pin, other in pins.items():
        if pin != out:
            frontier.append((other, depth + 1))

matches = []
for net in candidates:
    try:
        for bits in itertools.product([False, True], repeat=len(inputs)):
            values = dict(zip(inputs, bits))
            if evaluate(net, values, {}) != bool(eval(args.target, {'x': list(bits)})):
                break
        else:
            if not (args.roots and re.match(r'(BUF|INV)x', instances[driver[net][0]][0])):
                matches.append(net)
    except KeyError:
        continue
    except RecursionError:
        continue
for net in matches:
    name, out = driver[net]
    print(f'match {net} driven by {instances[name][0]} {name}/{out}')
print(f'{len(matches)} of {len(candidates)} nets in the fan-in match', file=sys.stderr)
sys.exit(0 if matches else 1)
