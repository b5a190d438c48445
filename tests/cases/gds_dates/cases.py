#!/usr/bin/env python3
"""Cases of scripts/gds_fixed_dates.py

Builds a small GDS with dates in its headers, then runs the script on it
and on broken copies of it. The clean case must end with exit 0, zero dates
and every other byte as before; each broken case must end with exit 1 and
leave its file as it was.
"""

import os
import struct
import subprocess
import sys
import tempfile

import klayout.db as kdb

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, '..', '..', '..', 'scripts', 'gds_fixed_dates.py')


def build(path):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    child = layout.create_cell('case_child')
    child.shapes(layout.layer(20, 0)).insert(kdb.DBox(0, 0, 1, 1))
    top = layout.create_cell('case_top')
    top.shapes(layout.layer(19, 0)).insert(kdb.DBox(0, 0, 5, 0.1))
    top.insert(kdb.DCellInstArray(child.cell_index(), kdb.DTrans(2.0, 3.0)))
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = True
    layout.write(path, options)


def date_ranges(data):
    ranges = []
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from('>HH', data, offset)
        if kind in (0x0102, 0x0502):
            ranges.append((offset + 4, offset + 28))
        if kind == 0x0400 or length < 4:
            break
        offset += length
    return ranges


def end_of_last_structure(data):
    offset = 0
    last = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from('>HH', data, offset)
        if kind == 0x0700:  # ENDSTR
            last = offset + length
        if kind == 0x0400 or length < 4:
            break
        offset += length
    return last


def run(path):
    return subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)


def main():
    status = 0
    work = tempfile.mkdtemp()
    clean = os.path.join(work, 'clean.gds')
    build(clean)
    original = open(clean, 'rb').read()
    ranges = date_ranges(original)
    if len(ranges) < 3 or not any(any(original[a:b]) for a, b in ranges):
        print('WRONG   the case layout has no dated headers to fix')
        return 1

    result = run(clean)
    fixed = open(clean, 'rb').read()
    outside = all(fixed[i] == original[i] for i in range(len(original))
                  if not any(a <= i < b for a, b in ranges))
    zero = all(not any(fixed[a:b]) for a, b in ranges)
    if result.returncode == 0 and len(fixed) == len(original) and outside and zero:
        print(f'ok      clean (exit 0, {len(ranges)} date records zero, all else equal)')
    else:
        print(f'WRONG   clean: exit {result.returncode}, zero dates {zero}, other bytes equal {outside}')
        print(result.stdout + result.stderr)
        status = 1

    broken = {
        'cut_record': original[:len(original) // 2 + 1],
        'no_endlib': original[:end_of_last_structure(original)],
        'not_gds': b'VERSION 5.8 ;\n',
        'empty': b'',
    }
    for name, data in broken.items():
        path = os.path.join(work, name + '.gds')
        with open(path, 'wb') as handle:
            handle.write(data)
        result = run(path)
        kept = open(path, 'rb').read() == data
        if result.returncode == 1 and kept:
            print(f'ok      {name} (exit 1, file kept)')
        else:
            print(f'WRONG   {name}: exit {result.returncode}, file kept {kept}')
            print(result.stdout + result.stderr)
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
