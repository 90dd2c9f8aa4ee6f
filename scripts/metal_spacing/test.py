#!/usr/bin/env python3
"""Test of the own metal spacing check (scripts/metal_spacing/run.py) on small drawn layouts.

Each layout has a shape on every metal layer, so that the check reads it as whole. Per layer:
- a pass case: a long wire and a short stub whose facing edge is 18 nm long, at the layer's floor;
- a miss case: the same stub 3 nm nearer than the floor (the gap between a short and a long edge);
- on M1 to M3 also two long wires 3 nm nearer than the floor, and two line ends facing each other.
The check must pass the first, find exactly one marker on the right layer at the right place in each
of the others (the M1 stub also with paths relative to the working folder), and fail with status 2
on a missing GDS and on a layout without M9.
"""
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb

HERE = Path(__file__).resolve().parent
RUN = HERE / "run.py"
LAYERS = {"M1": (19, 18, 18), "M2": (20, 18, 18), "M3": (30, 18, 18), "M4": (40, 24, 24), "M5": (50, 24, 24),
          "M6": (60, 32, 32), "M7": (70, 32, 32), "M8": (80, 40, 80), "M9": (90, 40, 80)}
# name: (GDS layer, floor in nm, wire width in nm)
DBU = 0.00025  # um, as in the flow's GDS


def nm(value):
    return int(round(value / 1000.0 / DBU))


def write(path, cases, skip=()):
    """cases: list of (layer, kind, gap in nm, x origin in um). Every layer also gets a lone shape."""
    layout = kdb.Layout()
    layout.dbu = DBU
    top = layout.create_cell("spacing_test")
    for name, (number, floor, width) in LAYERS.items():
        if name in skip:
            continue
        index = layout.layer(number, 0)
        base_y = nm(2000 * list(LAYERS).index(name))
        top.shapes(index).insert(kdb.Box(nm(-3000), base_y, nm(-3000) + nm(width), base_y + nm(1000)))
        for layer, kind, gap, x0 in cases:
            if layer != name:
                continue
            x = nm(x0 * 1000)
            if kind == "stub":
                # a long vertical wire and a square stub to its right: the stub's facing edge is short
                top.shapes(index).insert(kdb.Box(x, base_y, x + nm(width), base_y + nm(1000)))
                sx = x + nm(width) + nm(gap)
                top.shapes(index).insert(kdb.Box(sx, base_y + nm(400), sx + nm(width), base_y + nm(400) + nm(width)))
            elif kind == "long":
                top.shapes(index).insert(kdb.Box(x, base_y, x + nm(width), base_y + nm(1000)))
                sx = x + nm(width) + nm(gap)
                top.shapes(index).insert(kdb.Box(sx, base_y, sx + nm(width), base_y + nm(1000)))
            elif kind == "ends":
                # two vertical wires end to end on one track
                top.shapes(index).insert(kdb.Box(x, base_y, x + nm(width), base_y + nm(500)))
                y2 = base_y + nm(500) + nm(gap)
                top.shapes(index).insert(kdb.Box(x, y2, x + nm(width), y2 + nm(500)))
    layout.write(str(path))


def near(text, layer, place):
    """The first place that the check prints for the layer lies within 10 nm of the expected gap."""
    for line in text.splitlines():
        if line.startswith(f"metal spacing: {layer} ") and "first at (" in line:
            x, y = line.split("first at (")[1].split(")")[0].split(",")
            return abs(float(x) - place[0]) < 0.01 and abs(float(y) - place[1]) < 0.01
    return False


def run(gds, out, cwd=None):
    result = subprocess.run([sys.executable, str(RUN), str(gds), str(out), "2"], capture_output=True, text=True,
                            cwd=cwd)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = []
    cases_run = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)

        def expect(label, gds, status, layer=None, place=None, relative=False):
            nonlocal cases_run
            cases_run += 1
            if relative:
                # paths as the make targets give them, relative to the working folder
                # the folder above the layout's, as the make targets run from the project's root
                code, text = run(Path(gds.parent.name) / gds.name, Path(gds.parent.name) / f"out_{label}",
                                 cwd=gds.parent.parent)
            else:
                code, text = run(gds, folder / f"out_{label}")
            ok = code == status
            if ok and status == 1:
                counts = {n: int(l.split()[3]) for l in text.splitlines() for n in LAYERS
                          if l.startswith(f"metal spacing: {n} ")}
                ok = len(counts) == len(LAYERS) and counts[layer] == 1 and sum(counts.values()) == 1
                ok = ok and near(text, layer, place)
            print(f"{'ok  ' if ok else 'FAIL'} {label}: exit {code}, expected {status}")
            if not ok:
                failures.append(label)
                print(text)

        good = folder / "good.gds"
        write(good, [(name, kind, LAYERS[name][1], 1.0 + 2.0 * i)
                     for name in LAYERS for i, kind in enumerate(["stub", "long", "ends"])])
        expect("all gaps at the floor", good, 0)

        for name, (number, floor, width) in LAYERS.items():
            kinds = ["stub", "long", "ends"] if name in ("M1", "M2", "M3") else ["stub"]
            for kind in kinds:
                gds = folder / f"bad_{name}_{kind}.gds"
                write(gds, [(name, kind, floor - 3, 1.0)])
                base_y = 2.0 * list(LAYERS).index(name)
                gap = (floor - 3) / 1000.0
                if kind == "ends":
                    place = (1.0 + width / 2000.0, base_y + 0.5 + gap / 2)
                else:
                    place = (1.0 + width / 1000.0 + gap / 2, base_y + (0.4 + width / 2000.0 if kind == "stub" else 0.5))
                expect(f"{name} {kind} {floor - 3} nm", gds, 1, name, place)
                if name == "M1" and kind == "stub":
                    expect(f"{name} {kind} {floor - 3} nm, relative paths", gds, 1, name, place, relative=True)

        expect("missing GDS", folder / "none.gds", 2)
        no_m9 = folder / "no_m9.gds"
        write(no_m9, [], skip=("M9",))
        expect("no M9 drawn", no_m9, 2)

    print(f"metal spacing test: {cases_run - len(failures)} of {cases_run} cases as expected")
    print("metal spacing test: " + ("PASS" if not failures else "FAIL " + ", ".join(failures)))
    sys.exit(0 if not failures else 1)


if __name__ == "__main__":
    main()
