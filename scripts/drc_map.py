#!/usr/bin/env python3
"""Map of the detailed router's violations: drc_map.py REPORT MACROS OUT.png [WIDTH HEIGHT]

REPORT is the detailed router's violation report (detailed_route -output_drc), MACROS a list of macro
boxes (name master x1 y1 x2 y2 per line, in um) and OUT the PNG to write, 3 pixels per um. Each
violation counts once in the 1 um square that holds its box's centre; squares go from grey (none)
through yellow to red (10 or more), macros outlined in black. It prints the count by layer and type,
and by column of 27 um along the strip (the die's width in eighteen), so the run record can say where
the violations lie. A report that holds a violation without a box, or a box without a violation, is an
error, and so is a report with no violation in it.
"""
import collections
import re
import struct
import sys
import zlib

report, macros_file, out = sys.argv[1:4]
width = float(sys.argv[4]) if len(sys.argv) > 4 else 486.0
height = float(sys.argv[5]) if len(sys.argv) > 5 else 81.0
scale = 3
columns, rows = int(width * scale), int(height * scale)
column_width = width / 18

macros = []
for line in open(macros_file):
    fields = line.split()
    if len(fields) >= 6:
        macros.append(tuple(float(value) for value in fields[2:6]))

box_pattern = re.compile(r'bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)')
squares = collections.Counter()
by_layer_type = collections.Counter()
by_column = collections.Counter()
kind = None
violations = 0
boxes = 0
for number, line in enumerate(open(report), 1):
    if line.startswith('violation type:'):
        if kind is not None:
            sys.exit(f'{report}:{number}: violation without a box before this line')
        kind = line.split(':', 1)[1].strip()
        violations += 1
    elif 'bbox' in line:
        match = box_pattern.search(line)
        if not match or kind is None:
            sys.exit(f'{report}:{number}: box not parsed or without a violation: {line.strip()}')
        x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
        layer = match.group(5)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        squares[(int(x), int(y))] += 1
        by_layer_type[(layer, kind)] += 1
        by_column[min(17, int(x / column_width))] += 1
        boxes += 1
        kind = None
if kind is not None:
    sys.exit(f'{report}: last violation has no box')
if violations == 0:
    sys.exit(f'{report}: no violation found')

outline = [[False] * columns for _ in range(rows)]
for x1, y1, x2, y2 in macros:
    for row in range(max(0, int(y1 * scale)), min(rows, int(y2 * scale) + 1)):
        for column in (int(x1 * scale), min(columns - 1, int(x2 * scale))):
            outline[row][column] = True
    for column in range(max(0, int(x1 * scale)), min(columns, int(x2 * scale) + 1)):
        for row in (int(y1 * scale), min(rows - 1, int(y2 * scale))):
            outline[row][column] = True

lines = []
for row in range(rows - 1, -1, -1):
    pixels = bytearray([0])
    for column in range(columns):
        if outline[row][column]:
            pixels += bytes((0, 0, 0))
            continue
        level = min(1.0, squares[(column // scale, row // scale)] / 10.0)
        if level <= 0:
            pixels += bytes((235, 235, 235))
        else:
            pixels += bytes((255, int(220 * (1 - level)), 0))
    lines.append(bytes(pixels))


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)


with open(out, 'wb') as handle:
    handle.write(b'\x89PNG\r\n\x1a\n')
    handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', columns, rows, 8, 2, 0, 0, 0)))
    handle.write(chunk(b'IDAT', zlib.compress(b''.join(lines), 9)))
    handle.write(chunk(b'IEND', b''))

print(f'{violations} violations in {report}')
print('by layer and type:')
for (layer, kind), count in sorted(by_layer_type.items(), key=lambda item: -item[1])[:20]:
    print(f'  {layer:4} {kind:40} {count:7}')
print(f'by column of {column_width:.1f} um from the west edge:')
for column in range(18):
    print(f'  {column * column_width:6.1f} to {(column + 1) * column_width:6.1f} um  {by_column[column]:7}')
print(f'wrote {out}')
