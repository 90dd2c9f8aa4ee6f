#!/usr/bin/env python3
"""Match the own metal spacing check's markers against the detailed router's violation report.

Usage: router_match.py MARKERS.lyrdb ROUTER_REPORT.rpt [TOLERANCE_UM]

Each marker of scripts/metal_spacing/run.py (an edge pair on one metal layer) is matched when a
violation of the router's report on the same layer overlaps the marker's box grown by the tolerance
(default 0.002 um). A marker that the check found twice, from two neighbouring tiles, counts once.
Matches on a Metal Spacing violation are counted apart from matches on any other
type (shorts, end-of-line rules). The script prints the report's entries by type and layer, then the
markers matched and unmatched by layer, and lists up to 20 unmatched markers.

Exit status: 0 when every marker is matched, 1 when any is not, 2 when an input is missing, holds
a line that cannot be read, or holds no entry at all. The router writes at most 10,000 violations of
a type to its report, so an unmatched marker may also lie among violations that the report left out;
the script then says whether any type reached that count.
"""
import collections
import re
import sys
from pathlib import Path

REPORT_CAP = 10000


def fail(message):
    print(f"FAIL {message}")
    sys.exit(2)


def read_markers(path):
    markers = set()
    category = None
    in_items = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if "<items>" in line:
            in_items = True
        if not in_items:
            continue
        match = re.search(r"<category>'(M\d)\.space'</category>", line)
        if match:
            category = match.group(1)
            continue
        if "<category>" in line:
            fail(f"{path}:{number}: a category that is not a metal spacing one: {line.strip()}")
        if "<value>" in line:
            match = re.search(r"<value>edge-pair: \(([^)]*)\)[|/]\(([^)]*)\)</value>", line)
            if not match or category is None:
                fail(f"{path}:{number}: cannot read the marker: {line.strip()}")
            points = []
            for edge in match.groups():
                for point in edge.split(";"):
                    x, y = point.split(",")
                    points.append((round(float(x), 4), round(float(y), 4)))
            markers.add((category, tuple(points)))
    # The same pair found from two neighbouring tiles of the check counts once, as in its own count.
    boxes = []
    for category, points in sorted(markers):
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        boxes.append((category, min(xs), min(ys), max(xs), max(ys)))
    return boxes


def read_report(path):
    entries = collections.defaultdict(list)
    types = collections.Counter()
    kind = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.strip().startswith("srcs:") or not line.strip():
            continue
        elif line.strip().startswith("bbox"):
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
            if not match or kind is None:
                fail(f"{path}:{number}: cannot read the violation: {line.strip()}")
            layer = match.group(5)
            types[(kind, layer)] += 1
            entries[layer].append((kind, *(float(match.group(i)) for i in range(1, 5))))
        else:
            fail(f"{path}:{number}: cannot read the line: {line.strip()}")
    return entries, types


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: router_match.py MARKERS.lyrdb ROUTER_REPORT.rpt [TOLERANCE_UM]")
    marker_path, report_path = Path(sys.argv[1]), Path(sys.argv[2])
    tolerance = float(sys.argv[3]) if len(sys.argv) == 4 else 0.002
    for path in (marker_path, report_path):
        if not path.is_file():
            fail(f"no file at {path}")
    markers = read_markers(marker_path)
    entries, types = read_report(report_path)
    if not types:
        fail(f"{report_path} holds no violation")
    print(f"router report {report_path}: {sum(types.values())} violations")
    for (kind, layer), count in sorted(types.items()):
        print(f"  {kind} on {layer}: {count}")
    capped = [key for key, count in types.items() if count >= REPORT_CAP]

    size = 1.0
    index = collections.defaultdict(list)
    for layer, items in entries.items():
        for item in items:
            for bx in range(int(item[1] // size), int(item[3] // size) + 1):
                for by in range(int(item[2] // size), int(item[4] // size) + 1):
                    index[(layer, bx, by)].append(item)
    counts = collections.Counter()
    unmatched = []
    for layer, x1, y1, x2, y2 in markers:
        found = None
        for bx in range(int((x1 - tolerance) // size), int((x2 + tolerance) // size) + 1):
            for by in range(int((y1 - tolerance) // size), int((y2 + tolerance) // size) + 1):
                for item in index.get((layer, bx, by), []):
                    if (item[1] <= x2 + tolerance and item[3] >= x1 - tolerance and
                            item[2] <= y2 + tolerance and item[4] >= y1 - tolerance):
                        if found is None or item[0] == "Metal Spacing":
                            found = item
        if found is None:
            counts[(layer, "unmatched")] += 1
            unmatched.append((layer, x1, y1, x2, y2))
        else:
            counts[(layer, "Metal Spacing" if found[0] == "Metal Spacing" else "other type")] += 1
    print(f"markers {marker_path}: {len(markers)}")
    for layer in sorted({key[0] for key in counts}):
        print(f"  {layer}: {counts[(layer, 'Metal Spacing')]} on a Metal Spacing violation, "
              f"{counts[(layer, 'other type')]} on another type, {counts[(layer, 'unmatched')]} unmatched")
    for layer, x1, y1, x2, y2 in unmatched[:20]:
        print(f"  unmatched {layer} ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f})")
    if unmatched:
        if capped:
            print("  the report reached the router's cap of 10,000 for: " +
                  ", ".join(f"{kind} on {layer}" for kind, layer in sorted(capped)))
        print(f"FAIL {len(unmatched)} of {len(markers)} markers lie at no violation of the router's report")
        sys.exit(1)
    print(f"PASS all {len(markers)} markers lie at violations of the router's report")


if __name__ == "__main__":
    main()
