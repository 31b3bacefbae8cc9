#!/usr/bin/env python3
"""Comparison points of two flattened netlists, and the report on their proof.

    registers.py points GOLD.json GATE.json OUT_DIR [REGISTERS]
    registers.py report OUT_DIR changes|equal

points reads the top module of each Yosys JSON netlist and turns it into a combinational module. Each
flip-flop becomes an input for its output and two outputs, its next state and its clock. A flip-flop is a
generic $_DFF_P_ or $_DFF_N_ (enables and resets unmapped), or a kit flip-flop left as a box, whose QN is
taken through an inverter and whose scan multiplexer, if it has one, is modelled. The scan_en port is held
at 0, the functional mode. Each clock gate and macro becomes inputs for its outputs and outputs for its
inputs. The top ports stay. A register is named by its cell, or by the net on its output where the cell
name is Yosys's own. With REGISTERS (a file, one name a line), only those registers' outputs are kept.

Points are renamed to short port names (the key is OUT_DIR/points.tsv), and the two modules get the same
ports: an output that only one side has is dropped, an input that only one side has is added to the other,
and both are listed in OUT_DIR/unmatched.tsv. Writes OUT_DIR/gold_points.json and OUT_DIR/gate_points.json.

report reads the equivalence status (OUT_DIR/equiv_status.txt) and the SAT results of the unproven points
(OUT_DIR/sat/PORT.log), and writes OUT_DIR/registers.rpt and OUT_DIR/changed_registers.txt. A point that
the equivalence commands leave unproven is changed only where SAT finds a counterexample whose inputs
both sides have, and undecided otherwise. Both expectations fail on an undecided point and on an output that one side lacks. changes
also fails on an input that one side lacks (a register renamed, added or removed), on a changed point
that is not a register's next state, and when no register changed; equal fails on any changed point.
"""
import json
import os
import re
import sys

GATES = {'$_NOT_', '$_BUF_', '$_AND_', '$_OR_', '$_XOR_', '$_XNOR_', '$_NAND_', '$_NOR_', '$_ANDNOT_',
         '$_ORNOT_', '$_MUX_', '$_NMUX_', '$_AOI3_', '$_OAI3_', '$_AOI4_', '$_OAI4_'}
FLOPS = {'$_DFF_P_', '$_DFF_N_'}
KIT_FLOP = re.compile(r'(DFFHQN|SDFH)x\d+_ASAP7_75t_[LRS]+$')
BOXES = re.compile(r'(ICGx\d+_ASAP7_75t_[LRS]+|fakeram.*)$')


def register_name(cell_name, q_bit, bit_names):
    if not cell_name.startswith('$'):
        return cell_name
    for name, index in bit_names.get(q_bit, []):
        if '$auto$' not in name:
            return f'{name}[{index}]'
    return None


def points(path):
    with open(path) as source:
        module = json.load(source)['modules']['dapitan_frm']
    bit_names = {}
    for name, net in module['netnames'].items():
        for index, bit in enumerate(net['bits']):
            bit_names.setdefault(bit, []).append((name, index))
    last_bit = max(bit for net in module['netnames'].values() for bit in net['bits'] if isinstance(bit, int))
    for cell in module['cells'].values():
        for bits in cell['connections'].values():
            last_bit = max([last_bit] + [bit for bit in bits if isinstance(bit, int)])

    held = set(module['ports'].get('scan_en', {}).get('bits', []))
    for cell in module['cells'].values():
        for pin, bits in cell['connections'].items():
            cell['connections'][pin] = ['0' if bit in held else bit for bit in bits]

    inputs = {}
    outputs = {}
    cells = {}
    unnamed = []
    for name, port in module['ports'].items():
        if name == 'scan_en':
            continue
        target = inputs if port['direction'] == 'input' else outputs
        for index, bit in enumerate(port['bits']):
            target[f'port {name}[{index}]'] = bit
    for name, cell in module['cells'].items():
        kind = cell['type']
        pins = cell['connections']
        if kind in GATES:
            cells[name] = cell
        elif kind in FLOPS or KIT_FLOP.match(kind):
            q_bit = pins['Q'][0] if kind in FLOPS else pins['QN'][0]
            register = register_name(name, q_bit, bit_names)
            if register is None:
                unnamed.append(name)
                continue
            next_bit = pins['D'][0]
            if kind in FLOPS:
                inputs[f'register {register} q'] = q_bit
            else:
                last_bit += 1
                inputs[f'register {register} q'] = last_bit
                cells[name + '.qn'] = {'type': '$_NOT_', 'port_directions': {'A': 'input', 'Y': 'output'},
                                       'connections': {'A': [last_bit], 'Y': [q_bit]}}
            if kind.startswith('SDFH'):
                last_bit += 1
                cells[name + '.scan'] = {'type': '$_MUX_', 'port_directions': {'A': 'input', 'B': 'input', 'S': 'input',
                                         'Y': 'output'}, 'connections': {'A': [next_bit], 'B': pins['SI'],
                                         'S': pins['SE'], 'Y': [last_bit]}}
                next_bit = last_bit
            edge = 'falling' if kind == '$_DFF_N_' else 'rising'
            outputs[f'register {register} next'] = next_bit
            outputs[f'register {register} clock {edge}'] = pins['C' if kind in FLOPS else 'CLK'][0]
        elif BOXES.match(kind):
            for pin, bits in pins.items():
                target = inputs if cell['port_directions'][pin] == 'output' else outputs
                for index, bit in enumerate(bits):
                    target[f'pin {name}/{pin}[{index}]'] = bit
        else:
            raise ValueError(f'{path}: cell {name} of type {kind} is not a generic gate, flip-flop or macro')
    if unnamed:
        raise ValueError(f'{path}: {len(unnamed)} flip-flops have no name, such as {unnamed[0]}')
    return inputs, outputs, cells, last_bit


def write_module(path, inputs, outputs, cells, last_bit, key):
    ports = {}
    for name, bit in inputs.items():
        if bit is None:
            last_bit += 1
            bit = last_bit
        ports[key[name]] = {'direction': 'input', 'bits': [bit]}
    for name, bit in outputs.items():
        ports[key[name]] = {'direction': 'output', 'bits': [bit]}
    netnames = {port: {'hide_name': 0, 'bits': value['bits'], 'attributes': {}} for port, value in ports.items()}
    module = {'attributes': {'top': '00000000000000000000000000000001'}, 'ports': ports, 'cells': cells,
              'netnames': netnames}
    with open(path, 'w') as output:
        json.dump({'creator': 'registers.py', 'modules': {'dapitan_frm': module}}, output)


def make_points(gold_path, gate_path, out_dir, only_path=None):
    gold_inputs, gold_outputs, gold_cells, gold_last = points(gold_path)
    gate_inputs, gate_outputs, gate_cells, gate_last = points(gate_path)
    if only_path:
        with open(only_path) as listing:
            only = {line.strip() for line in listing if line.strip()}
        if not only:
            raise ValueError(f'{only_path} names no register')
        for outputs in (gold_outputs, gate_outputs):
            for name in [name for name in outputs if not (name.startswith('register ') and name.split(' ')[1] in only)]:
                del outputs[name]
        for register in sorted(only):
            for side, outputs in (('gold', gold_outputs), ('gate', gate_outputs)):
                if f'register {register} next' not in outputs:
                    raise ValueError(f'register {register} is not in the {side} netlist')

    unmatched = []
    for name in sorted(set(gold_outputs) ^ set(gate_outputs)):
        unmatched.append(('output only in ' + ('gold' if name in gold_outputs else 'gate'), name))
        gold_outputs.pop(name, None)
        gate_outputs.pop(name, None)
    for name in sorted(set(gold_inputs) ^ set(gate_inputs)):
        unmatched.append(('input only in ' + ('gold' if name in gold_inputs else 'gate'), name))
        gold_inputs.setdefault(name, None)
        gate_inputs.setdefault(name, None)

    key = {}
    with open(os.path.join(out_dir, 'points.tsv'), 'w') as table:
        for prefix, names in (('i', sorted(gold_inputs)), ('o', sorted(gold_outputs))):
            for number, name in enumerate(names):
                key[name] = f'{prefix}{number:06d}'
                table.write(f'{key[name]}\t{name}\n')
    with open(os.path.join(out_dir, 'unmatched.tsv'), 'w') as table:
        for side, name in unmatched:
            table.write(f'{side}\t{name}\n')
    write_module(os.path.join(out_dir, 'gold_points.json'), gold_inputs, gold_outputs, gold_cells, gold_last, key)
    write_module(os.path.join(out_dir, 'gate_points.json'), gate_inputs, gate_outputs, gate_cells, gate_last, key)
    registers = sum(1 for name in gold_outputs if name.endswith(' next'))
    print(f'points: {len(gold_inputs)} inputs, {len(gold_outputs)} outputs ({registers} registers on both'
          f' sides), {len(unmatched)} unmatched')


def read_table(path):
    with open(path) as table:
        return [line.rstrip('\n').split('\t') for line in table if line.strip()]


def report(out_dir, expect):
    names = dict(read_table(os.path.join(out_dir, 'points.tsv')))
    unmatched = read_table(os.path.join(out_dir, 'unmatched.tsv'))
    with open(os.path.join(out_dir, 'equiv_status.txt')) as status:
        text = status.read()
    if not re.search(r'Found \d+ \$equiv cells in equiv:', text):
        raise ValueError('equiv_status.txt has no count of $equiv cells')
    unproven = re.findall(r'Unproven \$equiv \S+: \\(o\d+)_gold \\o\d+_gate', text)
    declared = re.search(r'Of those cells (\d+) are proven and (\d+) are unproven', text)
    if declared is None and 'Equivalence successfully proven!' not in text:
        raise ValueError('equiv_status.txt has neither a count of unproven cells nor a proof')
    if declared is not None and int(declared.group(2)) != len(unproven):
        raise ValueError(f'equiv_status.txt declares {declared.group(2)} unproven cells, {len(unproven)} read')

    missing = [name for side, name in unmatched if side.startswith('output')]
    extra = {name for side, name in unmatched if side.startswith('input')}
    changed = []
    undecided = []
    counterexample = []
    for port in unproven:
        log = os.path.join(out_dir, 'sat', port + '.log')
        verdict = ''
        if os.path.exists(log):
            with open(log) as source:
                verdict = source.read()
        cone = re.findall(r'^\s+\\in_(i\d+)\s+(\d+)', verdict, re.MULTILINE)
        one_sided = [names[number] for number, _ in cone if names[number] in extra]
        if 'SAT proof finished - model found: FAIL!' in verdict and one_sided:
            undecided.append((names[port], f'reads {one_sided[0]}, which one side lacks'))
        elif 'SAT proof finished - model found: FAIL!' in verdict:
            changed.append(names[port])
            for number, value in cone:
                counterexample.append(f'counterexample\t{names[port]}\t{names[number]} = {value}')
        elif 'SAT proof finished - no model found: SUCCESS!' in verdict:
            undecided.append((names[port], 'SAT proves it equal, the equivalence commands did not'))
        elif 'Interrupted SAT solver: TIMEOUT!' in verdict:
            undecided.append((names[port], 'SAT timed out'))
        else:
            undecided.append((names[port], 'no SAT verdict'))

    outputs = sum(1 for port in names if port.startswith('o'))
    registers = sorted(name.split(' ')[1] for name in changed if name.endswith(' next'))
    others = sorted(name for name in changed if not name.endswith(' next'))
    with open(os.path.join(out_dir, 'changed_registers.txt'), 'w') as listing:
        for register in registers:
            listing.write(register + '\n')
    lines = [f'outputs compared: {outputs}, proved equal: {outputs - len(unproven)}, changed: {len(changed)},'
             f' undecided: {len(undecided)}, unmatched: {len(unmatched)}']
    lines += [f'changed register\t{register}' for register in registers]
    lines += [f'changed point\t{name}' for name in others]
    lines += [f'undecided\t{name}\t{reason}' for name, reason in undecided]
    lines += [f'unmatched\t{side}\t{name}' for side, name in unmatched]
    lines += counterexample

    failures = []
    if undecided:
        failures.append(f'{len(undecided)} points are undecided')
    if missing:
        failures.append(f'{len(missing)} outputs are on one side only (a register renamed, added or removed)')
    if expect == 'changes':
        if extra:
            failures.append(f'{len(extra)} inputs are on one side only (a register renamed, added or removed)')
        if others:
            failures.append(f'{len(others)} changed points are not a register\'s next state')
        if not registers:
            failures.append('the patch changes no register')
        verdict = f'changed registers: {len(registers)}'
    else:
        if changed:
            failures.append(f'{len(changed)} points differ')
        verdict = f'all {outputs} outputs equal'
    lines.append('result: ' + ('FAIL, ' + '; '.join(failures) if failures else 'PASS, ' + verdict))
    with open(os.path.join(out_dir, 'registers.rpt'), 'w') as output:
        output.write('\n'.join(lines) + '\n')
    print('\n'.join(line for line in lines if not line.startswith('counterexample')))
    return 1 if failures else 0


def main(argv):
    try:
        if argv[1:2] == ['points'] and len(argv) in (5, 6):
            make_points(*argv[2:])
            return 0
        if argv[1:2] == ['report'] and len(argv) == 4 and argv[3] in ('changes', 'equal'):
            return report(argv[2], argv[3])
    except (OSError, ValueError, KeyError) as error:
        print(f'registers.py: {error}', file=sys.stderr)
        return 1
    print(__doc__, file=sys.stderr)
    return 1


if __name__ == '__main__':
    sys.exit(main(sys.argv))
