#!/usr/bin/env python3
"""The project's own metal spacing check over the whole die.

Runs scripts/metal_spacing/spacing.drc in KLayout on a GDS file and reads its report database.
It prints, for each metal layer, the number of gaps under the layer's smallest allowed spacing and
the first places (um), and ends on a line with PASS or FAIL.

Exit status: 0 when every layer has been read and none has a marker; 1 on any marker; 2 when the
check cannot run (missing GDS or KLayout, a KLayout error, a missing or unreadable report, a
category or marker value it cannot read, or a layer with no drawn shape at all).

Usage: run.py GDS REPORT_DIR [THREADS]
"""
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
GDS_NUMBERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
SHOWN = 8
NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"
EDGE_PAIR = re.compile(
    rf"^edge-pair: \(({NUMBER}),({NUMBER});({NUMBER}),({NUMBER})\)[/|]\(({NUMBER}),({NUMBER});({NUMBER}),({NUMBER})\)$")


def cannot_run(message):
    print(f"metal spacing: cannot run: {message}")
    print("metal spacing: FAIL")
    sys.exit(2)


def count_shapes(gds):
    """Shapes of drawn metal per layer, in the whole hierarchy, with KLayout's Python module."""
    try:
        import klayout.db as kdb
    except ImportError as error:
        cannot_run(f"KLayout's Python module is missing ({error})")
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        cannot_run(f"{gds} has {len(tops)} top cells, not one")
    counts = {}
    for name in LAYERS:
        index = layout.find_layer(GDS_NUMBERS[name], 0)
        total = 0
        if index is not None:
            iterator = tops[0].begin_shapes_rec(index)
            while not iterator.at_end():
                total += 1
                iterator.next()
        counts[name] = total
    return tops[0].name, counts


def main():
    if len(sys.argv) not in (3, 4):
        cannot_run("usage: run.py GDS REPORT_DIR [THREADS]")
    # KLayout takes a relative report path from the GDS file's folder, so both paths are made absolute
    gds = Path(sys.argv[1]).resolve()
    out = Path(sys.argv[2]).resolve()
    threads = sys.argv[3] if len(sys.argv) == 4 else "8"
    deck = Path(__file__).with_name("spacing.drc")
    if not gds.is_file():
        cannot_run(f"no GDS file {gds}")
    klayout = shutil.which("klayout")
    if klayout is None:
        cannot_run("no klayout on PATH")
    out.mkdir(parents=True, exist_ok=True)
    report = out / "metal_spacing.lyrdb"
    if report.exists():
        report.unlink()

    top, shapes = count_shapes(gds)
    empty = [name for name in LAYERS if shapes[name] == 0]
    print(f"metal spacing: {gds}, top cell {top}")
    print("metal spacing: drawn shapes " + ", ".join(f"{name} {shapes[name]}" for name in LAYERS))

    command = [klayout, "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report={report}",
               "-rd", f"threads={threads}"]
    with open(out / "metal_spacing.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        cannot_run(f"KLayout exited with {result.returncode}; see {out / 'metal_spacing.log'}")
    if not report.is_file():
        cannot_run(f"KLayout wrote no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        cannot_run(f"report {report} cannot be read: {error}")

    listed = root.find("categories")
    if listed is None:
        cannot_run(f"report {report} has no categories")
    categories = [c.findtext("name") or "" for c in listed.findall("category")]
    expected = [f"{name}.space" for name in LAYERS]
    if sorted(categories) != sorted(expected):
        cannot_run(f"report categories {categories}, expected {expected}")

    places = {name: set() for name in expected}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in places:
            cannot_run(f"marker in an unknown category {category!r}")
        values = [v.text or "" for v in item.iter("value")]
        if len(values) != 1:
            cannot_run(f"a {category} marker with {len(values)} values")
        match = EDGE_PAIR.match(values[0].strip())
        if match is None:
            cannot_run(f"a {category} marker that is not an edge pair: {values[0]!r}")
        # The same pair found from two neighbouring tiles counts once
        places[category].add(tuple(round(float(v), 4) for v in match.groups()))

    total = 0
    for name in LAYERS:
        found = sorted(places[f"{name}.space"])
        total += len(found)
        line = f"metal spacing: {name} {len(found)} markers under the floor"
        if found:
            shown = "; ".join(f"({(p[0] + p[2] + p[4] + p[6]) / 4:.3f}, {(p[1] + p[3] + p[5] + p[7]) / 4:.3f})"
                              for p in found[:SHOWN])
            line += f", first at {shown} um"
        print(line)
    if empty:
        cannot_run(f"no drawn shape on {', '.join(empty)}, so the GDS is not a whole layout")
    print(f"metal spacing: {total} markers in all, whole die read")
    print("metal spacing: " + ("PASS" if total == 0 else "FAIL"))
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:  # any other error means the check did not run to its end
        cannot_run(f"{type(error).__name__}: {error}")
