#!/usr/bin/env python3
"""Set the dates in a GDS file's library and structure headers to zero.

The stream-out writes the time of the run into the modification and access
dates of the BGNLIB record and of every BGNSTR record, so that two builds of
the same layout differ in those bytes alone. This script walks the file
record by record and writes zeros into those 12 date words, as KLayout does
when it is told to write no timestamps, and leaves every other byte as it
is. The file is rewritten in place.

It stops with exit 1, leaving the file untouched, on a file that is not a
whole GDS stream: no HEADER record first, a record shorter than its own
header or running past the end of the file, a date record of the wrong
length, no BGNLIB or no BGNSTR, or no ENDLIB at the end.
"""

import os
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATES = 24  # 12 two-byte integers: modification and access time


def fail(path, message):
    print(f'gds_fixed_dates: {path}: {message}', file=sys.stderr)
    sys.exit(1)


def fix(path):
    try:
        data = bytearray(open(path, 'rb').read())
    except OSError as error:
        fail(path, str(error))
    offset = 0
    first = True
    libraries = 0
    structures = 0
    changed = 0
    last = None
    while offset < len(data):
        if offset + 4 > len(data):
            fail(path, f'record header cut off at byte {offset}')
        length, kind = struct.unpack_from('>HH', data, offset)
        if length < 4 or offset + length > len(data):
            fail(path, f'record of {length} bytes at byte {offset} does not fit the file')
        if first and kind != HEADER:
            fail(path, 'the first record is not HEADER')
        first = False
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                fail(path, f'date record of {length} bytes at byte {offset}')
            dates = data[offset + 4:offset + 4 + DATES]
            if any(dates):
                changed += 1
            data[offset + 4:offset + 4 + DATES] = bytes(DATES)
            if kind == BGNLIB:
                libraries += 1
            else:
                structures += 1
        last = kind
        offset += length
        if kind == ENDLIB:
            break
    if last != ENDLIB:
        fail(path, 'no ENDLIB record')
    if libraries != 1:
        fail(path, f'{libraries} BGNLIB records')
    if structures == 0:
        fail(path, 'no BGNSTR record')
    temporary = path + '.dates'
    with open(temporary, 'wb') as handle:
        handle.write(data)
    os.replace(temporary, path)
    print(f'gds_fixed_dates: {path}: {structures} structures, '
          f'{changed} of {libraries + structures} date records set to zero')


def main():
    if len(sys.argv) < 2:
        print('usage: gds_fixed_dates.py FILE.gds ...', file=sys.stderr)
        sys.exit(1)
    for path in sys.argv[1:]:
        fix(path)


if __name__ == '__main__':
    main()
