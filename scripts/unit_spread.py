#!/usr/bin/env python3
"""Where each unit's cells lie in a placed DEF, and how many nets cross a band.

Only registers keep their unit's name after synthesis. Each unnamed cell is
given the unit that most of its labelled neighbours carry, over nets of at
most 40 pins, in six rounds, and the cells of each unit are then summed:
count, area, mean x of the cell centres and the share of the area east of
the band. The band is the x extent of the map macros, or of the macro that
--band-macro names. Nets with pins on both sides of the band are counted
as crossing it, with their extent in x. A DEF or LEF that can't be read
stops the report with exit 1.
"""

import argparse
import collections
import glob
import os
import re
import sys

UNITS = [
    'u_ingress.u_rx_ingress', 'u_ingress.u_demap', 'u_ingress.u_aligner',
    'u_ingress.u_xbuf', 'u_ingress', 'u_core_ctrl.u_reader',
    'u_core_ctrl.u_map_store', 'u_core_ctrl', 'u_egress.u_xcross',
    'u_egress.u_remap', 'u_egress.u_reply_queue', 'u_egress.u_client_table',
    'u_egress',
]


def fail(message):
    print(f'unit_spread: {message}', file=sys.stderr)
    sys.exit(1)


def section(text, name):
    start = re.search(rf'^{name} \d+ ;', text, re.M)
    end = text.find(f'END {name}')
    if not start or end < 0:
        fail(f'no {name} section')
    return text[start.end():end]


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + '.'):
            return unit
    if name.startswith('u_'):
        return name.split('.')[0]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef-dir', required=True)
    parser.add_argument('--band-macro', default='fakeram7_2048x39',
                        help='the band is the x extent of the instances of this macro (default: the maps)')
    args = parser.parse_args()

    sizes = {}
    lefs = glob.glob(os.path.join(args.lef_dir, '*.lef'))
    if not lefs:
        fail(f'no LEF in {args.lef_dir}')
    for lef in lefs:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == 'MACRO':
                    macro = words[1]
                elif words and words[0] == 'SIZE' and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))

    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units:
        fail('no UNITS DISTANCE MICRONS line')
    dbu = int(units.group(1))

    cells = {}
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)(.*?);', section(text, 'COMPONENTS'), re.S):
        name, master, rest = match.group(1).replace('\\', ''), match.group(2), match.group(3)
        where = re.search(r'(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', rest)
        if not where:
            fail(f'{name} is not placed')
        if master not in sizes:
            fail(f'no LEF size for {master}')
        width, height = sizes[master]
        cells[name] = (master, int(where.group(2)) / dbu + width / 2, width * height)
    if not cells:
        fail('no component')
    band = [(x - sizes[master][0] / 2, x + sizes[master][0] / 2)
            for master, x, _ in cells.values() if master == args.band_macro]
    if not band:
        fail(f'no instance of {args.band_macro}')
    args.west = min(edge for edge, _ in band)
    args.east = max(edge for _, edge in band)

    neighbours = collections.defaultdict(list)
    crossing = 0
    crossing_length = 0.0
    for match in re.finditer(r'-\s+(\S+)(.*?);', section(text, 'NETS'), re.S):
        body = match.group(2)
        use = re.search(r'\+ USE (\w+)', body)
        if use and use.group(1) != 'SIGNAL':
            continue
        pins = [inst.replace('\\', '') for inst, _ in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', body)]
        pins = [pin for pin in pins if pin in cells]
        if len(pins) < 2:
            continue
        xs = [cells[pin][1] for pin in pins]
        if min(xs) < args.west and max(xs) > args.east:
            crossing += 1
            crossing_length += max(xs) - min(xs)
        if len(pins) <= 40:
            for pin in pins:
                neighbours[pin].extend(other for other in pins if other != pin)

    def physical(name):
        master = cells[name][0]
        return master.startswith(('TAP', 'FILL', 'DECAP')) or master.startswith('fakeram')

    label = {name: unit_of(name) for name in cells}
    for _ in range(6):
        joining = {}
        for name in cells:
            if label[name] is not None or physical(name):
                continue
            votes = collections.Counter(label[other] for other in neighbours[name] if label[other])
            if votes:
                joining[name] = votes.most_common(1)[0][0]
        label.update(joining)

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (master, x, area) in cells.items():
        if physical(name):
            continue
        total = totals[label[name] or '(none)']
        total[0] += 1
        total[1] += area
        total[2] += x * area
        total[3] += area if x > args.east else 0.0

    print(f'{"unit":<26} {"cells":>7} {"area um2":>9} {"mean x um":>10} {"east of band":>13}')
    for unit, (count, area, moment, east) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f'{unit:<26} {count:>7} {area:>9.1f} {moment / area:>10.1f} {100 * east / area:>12.1f}%')
    print(f'nets across x {args.west:.1f} to {args.east:.1f} um: {crossing}, '
          f'{crossing_length:.0f} um of their x extent')


if __name__ == '__main__':
    main()
