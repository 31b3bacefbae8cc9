#!/usr/bin/env python3
"""Nets of a gate-level netlist for a functional ECO on one register, and the patched netlist.

    term.py find NETLIST REGISTER ZERO...
    term.py patch NETLIST REGISTER TERM CELL OUTPUT

find prints the net on REGISTER's D pin and every net whose function is the select term, which is 1
exactly when each register named in ZERO (an instance name, * allowed) holds 0, or its complement. Nets
are compared by bit-parallel simulation of the combinational logic on 4096 random states, in which every
ZERO register holds 0 with a probability of 7/8, so the term is 1 in about a quarter of them. Flip-flop,
clock-gate and macro outputs and the top inputs are free. A net found here is a candidate: the patched
netlist must still be proved. Where the D net is 0 whenever the term is 1, D XOR term equals D OR term,
and the change takes one XOR2 cell on the term or one XNOR2 on its complement. find fails when no net
carries the term or its complement, and when the D net and the term are 1 together in some state. Its
last line, 'chosen', gives the register, its D net, the net to use, the cell and the spare kind: the first
complement net with an XNOR2, else the first term net with an XOR2.

patch writes NETLIST with one two-input cell of type CELL added, eco_<register>, whose A input is
REGISTER's D net, whose B input is TERM and whose output (net eco_<register>_next) drives REGISTER's D pin.
It fails if a name is missing or already taken.

Cell functions come from the kit's LVT Liberty files; the _R and _SL flavours are taken as the same cell.
"""
import gzip
import os
import random
import re
import sys

LIBERTY = ['asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz', 'asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz',
           'asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz', 'asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz',
           'asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib']
WIDTH = 4096
MASK = (1 << WIDTH) - 1
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.DOTALL | re.MULTILINE)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)')
BUS = re.compile(r'\\\S+\s|[^{},\s]+')


def flavour_free(master):
    return re.sub(r'_ASAP7_75t_(L|SL|R)$', '', master)


def read_functions():
    lib_dir = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/lib/NLDM')
    functions = {}
    for name in LIBERTY:
        path = os.path.join(lib_dir, name)
        opener = gzip.open if name.endswith('.gz') else open
        with opener(path, 'rt') as source:
            text = source.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find('\n  cell', cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.DOTALL):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if direction:
                    pins[pin.group(1)] = (direction.group(1), function.group(1) if function else None)
            functions[flavour_free(cell.group(1))] = pins
    return functions


def compiled(function):
    text = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    text = re.sub(r'\b([A-Za-z_]\w*)\b', r'pins["\1"]', text)
    text = re.sub(r'(?<![\w"])1(?![\w"])', 'MASK', text)
    return compile(f'({text}) & MASK', function, 'eval')


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    inputs = []
    for width, names in re.findall(r'^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);', text, re.MULTILINE):
        for name in names.split(','):
            name = name.strip().lstrip('\\')
            if width:
                high, low = map(int, width[1:-1].split(':'))
                inputs += [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
            else:
                inputs.append(name)
    body = text[text.index(';', text.index('module ')) + 1:]
    body = re.sub(r'^\s*(input|output|inout|wire)\b[^;]*;', '', body, flags=re.MULTILINE)
    if re.search(r'^\s*assign\b', body, re.MULTILINE):
        raise ValueError(f'{path}: assign statements are not read')
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        cells[name.lstrip('\\').strip()] = (master, {pin: net if net.startswith('{') else net.strip().lstrip('\\')
                                                      for pin, net in PIN.findall(pins)})
    return cells, inputs


def simulate(cells, inputs, functions, zero_patterns, seed=1):
    generator = random.Random(seed)
    values = {'': 0}
    for name in inputs:
        values[name] = generator.getrandbits(WIDTH)

    # flip-flops, clock gates and macros are cut; a ZERO register holds 0 in 7 of 8 states
    term = MASK
    zero_registers = []
    driver = {}
    waiting = {}
    readers = {}
    for name, (master, pins) in cells.items():
        model = functions.get(flavour_free(master))
        if model is None:
            if master.startswith('fakeram'):
                for net in BUS.findall(pins.get('rd_out', '')):
                    values[net.strip().lstrip('\\')] = generator.getrandbits(WIDTH)
                continue
            if not pins:
                continue
            raise ValueError(f'cell {name}: no function for {master}')
        outputs = [pin for pin, (direction, _) in model.items() if direction == 'output']
        if any(model[pin][1] is None or re.search(r'\bIQ', model[pin][1]) for pin in outputs):
            state = generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH)
            if any(re.fullmatch(re.escape(pattern).replace(r'\*', '.*'), name) for pattern in zero_patterns):
                state = ~state & MASK
                zero_registers.append(name)
                term &= ~state & MASK
            for pin in outputs:
                if pins.get(pin):
                    values[pins[pin]] = {'QN': ~state & MASK, 'Q': state}.get(pin, generator.getrandbits(WIDTH))
            continue
        needed = {pins.get(pin, '') for pin, (direction, _) in model.items() if direction == 'input'}
        for pin in outputs:
            if pins.get(pin):
                driver[pins[pin]] = (name, master, pin)
        waiting[name] = len(needed)
        for net in needed:
            readers.setdefault(net, []).append(name)

    # topological evaluation of the combinational cells, ties first
    ready = [net for net in values]
    for name in [name for name, count in waiting.items() if not count]:
        master, pins = cells[name]
        for pin, (direction, function) in functions[flavour_free(master)].items():
            if direction == 'output' and pins.get(pin):
                values[pins[pin]] = eval(code(function), {'MASK': MASK}, {'pins': {}})
                ready.append(pins[pin])
    for net in ready:
        for name in readers.get(net, []):
            waiting[name] -= 1
            if waiting[name]:
                continue
            master, pins = cells[name]
            model = functions[flavour_free(master)]
            now = {pin: values[pins.get(pin, '')] for pin, (direction, _) in model.items() if direction == 'input'}
            for pin, (direction, function) in model.items():
                if direction == 'output' and pins.get(pin):
                    values[pins[pin]] = eval(code(function), {'MASK': MASK}, {'pins': now})
                    ready.append(pins[pin])
    stuck = [name for name, count in waiting.items() if count]
    if stuck:
        raise ValueError(f'{len(stuck)} cells are on a loop or read an undriven net, such as {stuck[0]}')
    return values, term, zero_registers, driver


CODE = {}


def code(function):
    if function not in CODE:
        CODE[function] = compiled(function)
    return CODE[function]


def fanout(cells):
    readers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            readers.setdefault(net, []).append(f'{name}/{pin}')
    return readers


def find(netlist, register, zero_patterns):
    functions = read_functions()
    cells, inputs = read_netlist(netlist)
    if register not in cells:
        raise ValueError(f'{netlist}: no instance {register}')
    d_net = cells[register][1].get('D')
    if not d_net:
        raise ValueError(f'{register} has no net on its D pin')
    values, term, zero_registers, driver = simulate(cells, inputs, functions, zero_patterns)
    if not zero_registers:
        raise ValueError('no register matches ' + ' '.join(zero_patterns))
    readers = fanout(cells)
    ones = bin(term).count('1')
    print(f'netlist {netlist}: {len(cells)} instances')
    print(f'register {register}, D net {d_net}, driven by {" ".join(driver.get(d_net, ("?", "?", "?"))[:3])}')
    print(f'term: {len(zero_registers)} registers at 0 ({", ".join(sorted(zero_registers))}), '
          f'1 in {ones} of {WIDTH} states')
    if ones < WIDTH // 10:
        raise ValueError('the term is 1 in too few states to tell nets apart')
    overlap = bin(values[d_net] & term).count('1')
    print(f'D net and term both 1 in {overlap} states')
    found = {'term': [], 'complement': []}
    for net, value in sorted(values.items()):
        if net in driver and (value == term or value == term ^ MASK):
            cell, master, pin = driver[net]
            polarity = 'term' if value == term else 'complement'
            loads = sorted(reader for reader in readers.get(net, []) if not reader.startswith(cell + '/'))
            print(f'{polarity}\t{net}\t{cell}/{pin} {master}\tfanout {len(loads)}\t' + ' '.join(loads))
            found[polarity].append(net)
    print(f'{len(found["term"])} nets carry the term, {len(found["complement"])} its complement')
    if overlap or not (found['term'] or found['complement']):
        return 1
    if found['complement']:
        choice = (found['complement'][0], 'XNOR2x1_ASAP7_75t_L', 'xnor2')
    else:
        choice = (found['term'][0], 'XOR2x1_ASAP7_75t_L', 'xor2')
    print('chosen\t' + '\t'.join((register, d_net) + choice))
    return 0


def patch(netlist, register, term_net, cell, output):
    with open(netlist) as source:
        text = source.read()
    cells, _ = read_netlist(netlist)
    if register not in cells:
        raise ValueError(f'{netlist}: no instance {register}')
    nets = {net for _, pins in cells.values() for net in pins.values()}
    if term_net not in nets:
        raise ValueError(f'{netlist}: no net {term_net}')
    d_net = cells[register][1]['D']
    stem = re.sub(r'\W+', '_', re.sub(r'_reg$', '', register)).strip('_')
    new_cell, new_net = f'eco_{stem}', f'eco_{stem}_next'
    if new_cell in cells or new_net in nets:
        raise ValueError(f'{netlist}: {new_cell} or {new_net} is taken')

    def escaped(name):
        return name if re.fullmatch(r'[A-Za-z_]\w*', name) else f'\\{name} '

    instance = re.compile(r'(\s' + re.escape(escaped(register)) + r'\s*\((?:(?!\);).)*?\.D\()\s*'
                          + re.escape(escaped(d_net)).replace(r'\ ', r'\s*') + r'\s*\)', re.DOTALL)
    text, count = instance.subn(lambda match: match.group(1) + escaped(new_net) + ')', text, count=1)
    if count != 1:
        raise ValueError(f'{netlist}: the D pin of {register} was not found')
    declaration = re.search(r'^[ \t]*wire\b', text, re.MULTILINE)
    if declaration is None:
        raise ValueError(f'{netlist}: no wire declaration')
    text = text[:declaration.start()] + f'  wire {escaped(new_net)};\n' + text[declaration.start():]
    addition = (f'  {cell} {escaped(new_cell)} (\n    .A({escaped(d_net)}),\n'
                f'    .B({escaped(term_net)}),\n    .Y({escaped(new_net)})\n  );\n')
    end = text.rindex('endmodule')
    with open(output, 'w') as target:
        target.write(text[:end] + addition + text[end:])
    print(f'{register}: D from {d_net} to {new_net} = {cell}({d_net}, {term_net})')
    return 0


def main(argv):
    try:
        if len(argv) >= 5 and argv[1] == 'find':
            return find(argv[2], argv[3], argv[4:])
        if len(argv) == 7 and argv[1] == 'patch':
            return patch(*argv[2:])
    except (OSError, ValueError, KeyError) as error:
        print(f'term.py: {error}', file=sys.stderr)
        return 1
    print(__doc__, file=sys.stderr)
    return 1


if __name__ == '__main__':
    sys.exit(main(sys.argv))
