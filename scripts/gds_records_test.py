#!/usr/bin/env python3
"""Feed gds_records.py small layouts that differ in dates, shapes or length, and check its verdicts."""

import os
import subprocess
import sys
import tempfile

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "gds_records.py")


def write(path, right_edge, timestamps, extra_cell=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layer = layout.layer(8, 0)
    top.shapes(layer).insert(db.Box(0, 0, right_edge, 1000))
    if extra_cell:
        layout.create_cell("spare").shapes(layer).insert(db.Box(0, 0, 10, 10))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = timestamps
    layout.write(path, options)


def verdict(first, second):
    return subprocess.run([sys.executable, CHECK, first, second], capture_output=True, text=True).returncode


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        dated = os.path.join(folder, "dated.gds")
        plain = os.path.join(folder, "plain.gds")
        moved = os.path.join(folder, "moved.gds")
        longer = os.path.join(folder, "longer.gds")
        cut = os.path.join(folder, "cut.gds")
        write(dated, 2000, True)
        write(plain, 2000, False)
        write(moved, 2001, False)
        write(longer, 2000, False, extra_cell=True)
        with open(plain, "rb") as source, open(cut, "wb") as target:
            target.write(source.read()[:-40])

        cases = [
            ("dates only", dated, plain, 0),
            ("one edge moved by 1 nm", plain, moved, 1),
            ("one structure more", plain, longer, 1),
            ("cut short", plain, cut, 2),
            ("missing file", plain, os.path.join(folder, "none.gds"), 2),
        ]
        for name, first, second, expected in cases:
            got = verdict(first, second)
            status = "ok" if got == expected else "WRONG"
            if got != expected:
                failures += 1
            print(f"gds_records_test: {name}: exit {got}, expected {expected}, {status}")

    if failures:
        print(f"gds_records_test: {failures} wrong verdicts")
        return 1
    print("gds_records_test: every verdict as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
