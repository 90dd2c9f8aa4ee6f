#!/usr/bin/env python3
"""Test of scripts/metal_spacing/router_match.py on small marker databases and router reports.

The match must pass a marker that lies on a Metal Spacing violation of its layer, fail (status 1) on
a marker beside no violation and on one whose only violation lies on another layer, and stop with
status 2 on a missing file, a report line that it cannot read and a report without violations.
"""
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "router_match.py"


def lyrdb(markers):
    items = "".join(
        f"  <item>\n   <tags/>\n   <category>'{layer}.space'</category>\n   <cell>top</cell>\n"
        f"   <values>\n    <value>edge-pair: ({x:.3f},{y:.3f};{x:.3f},{y + 0.018:.3f})|"
        f"({x + 0.010:.3f},{y + 0.018:.3f};{x + 0.010:.3f},{y:.3f})</value>\n   </values>\n  </item>\n"
        for layer, x, y in markers)
    return ("<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database>\n <categories>\n  <category>\n"
            "   <name>M2.space</name>\n  </category>\n </categories>\n <items>\n" + items + " </items>\n</report-database>\n")


def report(entries):
    return "".join(f"violation type: {kind}\n\tsrcs: net:a net:b\n\tbbox = ({x:.4f}, {y:.4f}) - ({x + 0.02:.4f}, "
                   f"{y + 0.02:.4f}) on Layer {layer}\n" for kind, layer, x, y in entries)


def run(folder, markers_text, report_text, name):
    markers = Path(folder) / f"{name}.lyrdb"
    rpt = Path(folder) / f"{name}.rpt"
    if markers_text is not None:
        markers.write_text(markers_text)
    if report_text is not None:
        rpt.write_text(report_text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(markers), str(rpt)], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    failures = []

    def expect(label, got, status, text=None):
        code, out = got
        if code != status or (text is not None and text not in out):
            failures.append(f"{label}: status {code}, expected {status}; output:\n{out}")
        else:
            print(f"ok  {label}")

    with tempfile.TemporaryDirectory() as folder:
        spacing = [("Metal Spacing", "M2", 10.0, 20.0), ("Short", "M3", 30.0, 20.0)]
        expect("marker on a Metal Spacing violation of its layer",
               run(folder, lyrdb([("M2", 10.005, 20.0)]), report(spacing), "pass"), 0,
               "M2: 1 on a Metal Spacing violation, 0 on another type, 0 unmatched")
        expect("marker beside no violation",
               run(folder, lyrdb([("M2", 10.005, 20.0), ("M2", 50.0, 20.0)]), report(spacing), "alone"), 1,
               "unmatched M2 (50.000, 20.000)")
        expect("marker whose violation lies on another layer",
               run(folder, lyrdb([("M2", 30.005, 20.0)]), report(spacing), "layer"), 1, "1 unmatched")
        expect("marker on another type of violation",
               run(folder, lyrdb([("M3", 30.005, 20.0)]), report(spacing), "other"), 0,
               "M3: 0 on a Metal Spacing violation, 1 on another type, 0 unmatched")
        expect("missing report", run(folder, lyrdb([("M2", 10.0, 20.0)]), None, "missing"), 2, "no file at")
        expect("unreadable report line",
               run(folder, lyrdb([("M2", 10.0, 20.0)]), report(spacing) + "bbox = (1, 2) somewhere\n", "bad"), 2,
               "cannot read the violation")
        expect("report without violations", run(folder, lyrdb([("M2", 10.0, 20.0)]), "", "empty"), 2,
               "holds no violation")
    if failures:
        print("\n".join(failures))
        print(f"FAIL {len(failures)} cases")
        sys.exit(1)
    print("PASS router match test")


if __name__ == "__main__":
    main()
