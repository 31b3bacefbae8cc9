#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEF files of one design, sorted by kind.

    rerouted_nets.py BEFORE.def AFTER.def [ROUND_LOG ...]

Each ROUND_LOG is a log of an ECO round or of its detailed route; its lines 'rerouted NAME',
'rerouted for pin access NAME', and the held route's 'routed NAME' and 'repaired NAME' (a neighbour that the
held route let the router repair beside a marker) name the nets that the round routed again. The report then
splits the changed nets into those the rounds routed and those that the detailed router changed beside them. Kinds:

  routed by a round        named in a round's log
  new / removed            in one file only
  taper flags only         same wiring once the TAPER keyword is taken out of both
  clock, non-default rule  a clock net with a NONDEFAULTRULE (the tree's trunk nets)
  clock                    another net with USE CLOCK
  signal                   any other net

The script fails (exit 1) on a file without a NETS section, on a net entry without its closing ';', on a
NETS count that doesn't match the entries read, on round logs that together name no net, and on a log
that names a net that neither file has.
"""
import re
import sys


def read_nets(path):
    nets = {}
    declared = None
    in_nets = False
    name = None
    parts = []
    with open(path) as source:
        for line in source:
            text = line.strip()
            if not in_nets:
                match = re.match(r'NETS\s+(\d+)\s*;', text)
                if match:
                    declared = int(match.group(1))
                    in_nets = True
                continue
            if text.startswith('END NETS'):
                in_nets = False
                break
            if text.startswith('- '):
                if name is not None:
                    raise ValueError(f'{path}: net {name} has no closing ";"')
                name = text.split()[1]
                parts = [text]
            elif name is not None:
                parts.append(text)
            elif text:
                raise ValueError(f'{path}: line outside a net entry in NETS: {text[:80]}')
            if name is not None and text.endswith(';'):
                nets[name] = ' '.join(parts)
                name = None
    if declared is None:
        raise ValueError(f'{path}: no NETS section')
    if in_nets or name is not None:
        raise ValueError(f'{path}: NETS section not closed')
    if len(nets) != declared:
        raise ValueError(f'{path}: NETS declares {declared} nets, {len(nets)} read')
    return nets


def wiring(entry):
    return entry.partition('+ ROUTED')[2]


def kind(name, before, after, routed):
    if name in routed:
        return 'routed by a round'
    if wiring(before).replace('TAPER ', '') == wiring(after).replace('TAPER ', ''):
        return 'taper flags only'
    if '+ USE CLOCK' in before:
        return 'clock, non-default rule' if '+ NONDEFAULTRULE' in before else 'clock'
    return 'signal'


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    try:
        before = read_nets(argv[1])
        after = read_nets(argv[2])
    except (OSError, ValueError) as error:
        print(f'rerouted_nets: FAIL: {error}')
        return 1
    routed = set()
    for log in argv[3:]:
        try:
            with open(log) as source:
                names = [match.group(1) for match in
                         (re.match(r'(?:(?:re)?routed (?:for pin access )?|repaired )(\S+)\s*$', line) for line in source)
                         if match]
        except OSError as error:
            print(f'rerouted_nets: FAIL: {error}')
            return 1
        unknown = [n for n in names if n not in before and n not in after]
        if unknown:
            print(f'rerouted_nets: FAIL: {log} names nets in neither file: {" ".join(unknown[:5])}')
            return 1
        routed.update(names)
    if argv[3:] and not routed:
        print('rerouted_nets: FAIL: the round logs name no net routed again')
        return 1
    changed = {}
    for name in sorted(set(before) | set(after)):
        if name not in before:
            changed[name] = 'new'
        elif name not in after:
            changed[name] = 'removed'
        elif wiring(before[name]) != wiring(after[name]):
            changed[name] = kind(name, before[name], after[name], routed)
    order = ['routed by a round', 'new', 'removed', 'taper flags only', 'clock, non-default rule', 'clock',
             'signal']
    print(f'nets: {len(before)} before, {len(after)} after; wiring changed or new: {len(changed)}')
    if argv[3:]:
        print(f'nets that the rounds routed again: {len(routed)}')
    ndr = sum(1 for entry in before.values() if '+ NONDEFAULTRULE' in entry)
    print(f'nets with a non-default rule before: {ndr}')
    for label in order:
        print(f'  {label}: {sum(1 for k in changed.values() if k == label)}')
    for name, label in changed.items():
        print(f'{label}\t{name}')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
