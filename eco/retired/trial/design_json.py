#!/usr/bin/env python3
"""design.json of a patched copy of the sources, written to standard output.

    design_json.py DESIGN.json RTL_DIR BENCH_DIR

Every RTL file and include folder under rtl/ is taken from RTL_DIR, and every bench file and include folder
under tb/ from BENCH_DIR. Other entries (test data, specification, model, flow) stay as they are. The
script fails on an RTL or bench entry outside those two folders and on a rewritten path that does not exist.
"""
import json
import os
import sys


def moved(path, old, new):
    if path != old and not path.startswith(old + '/'):
        raise ValueError(f'{path} is not under {old}/')
    target = os.path.join(new, path[len(old) + 1:]) if path != old else new
    if not os.path.exists(target):
        raise ValueError(f'{target} does not exist')
    return target


def main(argv):
    if len(argv) != 4:
        print(__doc__, file=sys.stderr)
        return 1
    source, rtl_dir, bench_dir = argv[1:]
    with open(source) as text:
        design = json.load(text)
    try:
        design['files'] = [moved(path, 'rtl', rtl_dir) for path in design['files']]
        design['inc'] = [moved(path, 'rtl', rtl_dir) for path in design['inc']]
        bench = design['bench']
        bench['files'] = [moved(path, 'tb', bench_dir) for path in bench['files']]
        bench['inc'] = [moved(path, 'tb', bench_dir) for path in bench['inc']]
    except (KeyError, ValueError) as error:
        print(f'design_json.py: {error}', file=sys.stderr)
        return 1
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
