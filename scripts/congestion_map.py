#!/usr/bin/env python3
"""Overflow map of a global route: congestion_map.py REPORT MACROS OUT.png [WIDTH HEIGHT]

REPORT is the global router's congestion report, MACROS a list of macro boxes (name master x1 y1 x2 y2
per line, in um) and OUT the PNG to write, 3 pixels per um, overflow from grey (none) through yellow
to red (6 or more tracks short in a router cell), macros outlined in black.
"""
import re
import struct
import sys
import zlib

report, macros_file, out = sys.argv[1:4]
width = float(sys.argv[4]) if len(sys.argv) > 4 else 486.0
height = float(sys.argv[5]) if len(sys.argv) > 5 else 81.0
scale = 3
columns, rows = int(width * scale), int(height * scale)

macros = []
for line in open(macros_file):
    fields = line.split()
    if len(fields) >= 6:
        macros.append(tuple(float(value) for value in fields[2:6]))

grid = [[0] * columns for _ in range(rows)]
markers = 0
overflow = 0
for line in open(report):
    if 'overflow:' in line:
        overflow = int(re.search(r'overflow:\s*(-?\d+)', line).group(1))
    elif line.strip().startswith('bbox'):
        x1, y1, x2, y2 = (float(value) for value in re.findall(r'-?\d+\.\d+', line)[:4])
        markers += 1
        for row in range(int(y1 * scale), min(rows, int(y2 * scale) + 1)):
            for column in range(int(x1 * scale), min(columns, int(x2 * scale) + 1)):
                grid[row][column] += overflow

# Macro outlines
outline = [[False] * columns for _ in range(rows)]
for x1, y1, x2, y2 in macros:
    for row in range(int(y1 * scale), min(rows, int(y2 * scale) + 1)):
        for column in (int(x1 * scale), min(columns - 1, int(x2 * scale))):
            outline[row][column] = True
    for column in range(int(x1 * scale), min(columns, int(x2 * scale) + 1)):
        for row in (int(y1 * scale), min(rows - 1, int(y2 * scale))):
            outline[row][column] = True

lines = []
for row in range(rows - 1, -1, -1):
    pixels = bytearray([0])
    for column in range(columns):
        if outline[row][column]:
            pixels += bytes((0, 0, 0))
            continue
        level = min(1.0, grid[row][column] / 6.0)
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
print(f'wrote {out} from {markers} congestion markers')
