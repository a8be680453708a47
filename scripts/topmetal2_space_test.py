#!/usr/bin/env python3
"""Self-test of scripts/topmetal2_space.py on small layouts written here.

Each case is a cell of a few TopMetal2 boxes, written to a GDS in a scratch
folder (no layout is kept) and checked; the case passes when the check's
verdict is the expected one. Fails when any case gets the other verdict.
usage: topmetal2_space_test.py [--work FOLDER]
"""

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

CHECK = Path(__file__).resolve().parent / "topmetal2_space.py"

# name, boxes (x1, y1, x2, y2 in um, on TopMetal2 unless marked as an
# inductor mark), expected to fail the rule
CASES = [
    ("two 10 um lines 3 um apart over 100 um", [(0, 0, 100, 10), (0, 13, 100, 23)], True),
    ("two 10 um lines 5 um apart over 100 um", [(0, 0, 100, 10), (0, 15, 100, 25)], False),
    ("10 um line beside a 3 um line, 3 um apart", [(0, 0, 100, 10), (0, 13, 100, 16)], True),
    ("two 4 um lines 3 um apart", [(0, 0, 100, 4), (0, 7, 100, 11)], False),
    ("two 10 um lines 3 um apart over a 40 um run", [(0, 0, 100, 10), (60, 13, 110, 23)], False),
    ("two lines exactly 5.0 um wide, 3 um apart", [(0, 0, 100, 5), (0, 8, 100, 13)], False),
    ("two 6 um straps 4 um apart", [(0, 0, 100, 6), (0, 10, 100, 16)], True),
    # a 4 um line 3 um from its neighbour over 100 um, 10 um wide (grown
    # away from the neighbour) over the first 30 or 60 um of it
    ("line wide for 30 um of a 100 um run", [(0, 6, 100, 10), (0, 0, 30, 10), (0, 13, 100, 16)], False),
    ("line wide for 60 um of a 100 um run", [(0, 6, 100, 10), (0, 0, 60, 10), (0, 13, 100, 16)], True),
    ("two vertical 10 um lines 4.9 um apart", [(0, 0, 10, 200), (14.9, 0, 24.9, 200)], True),
    # the kit's deck leaves TopMetal2 inside an inductor mark out of the rule
    ("two 10 um lines 3 um apart inside an inductor mark",
     [(0, 0, 100, 10), (0, 13, 100, 23), ("inductor", -5, -5, 105, 28)], False),
]


def write(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gomelo_chip")
    layer = layout.layer(134, 0)
    inductor = layout.layer(27, 0)
    for box in boxes:
        if box[0] == "inductor":
            top.shapes(inductor).insert(db.DBox(*box[1:]))
        else:
            top.shapes(layer).insert(db.DBox(*box))
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work")
    args = parser.parse_args()
    work = Path(args.work) if args.work else Path(tempfile.mkdtemp(prefix="topmetal2_space_"))
    work.mkdir(parents=True, exist_ok=True)

    wrong = 0
    for number, (name, boxes, bad) in enumerate(CASES):
        gds = work / f"case{number}.gds"
        write(gds, boxes)
        result = subprocess.run([sys.executable, str(CHECK), str(gds), "--markers", str(gds.with_suffix(".lyrdb"))],
                                capture_output=True, text=True)
        verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "(no output)"
        failed = result.returncode != 0 and verdict.startswith("topmetal2 space: FAIL")
        passed = result.returncode == 0 and verdict.startswith("topmetal2 space: PASS")
        if not failed and not passed:
            print(f"case {number}, {name}: the check gave no verdict: {verdict}")
            wrong += 1
            continue
        ok = failed == bad
        wrong += not ok
        print(f"case {number}, {name}: {verdict}, expected {'FAIL' if bad else 'PASS'}"
              f"{'' if ok else '  <- WRONG'}")

    # A GDS that cannot be read and a missing top cell are failures too
    for name, command in [
        ("missing GDS", [str(work / "missing.gds")]),
        ("missing top cell", [str(work / "case0.gds"), "--top", "no_such_cell"]),
    ]:
        result = subprocess.run([sys.executable, str(CHECK)] + command, capture_output=True, text=True)
        ok = result.returncode != 0
        wrong += not ok
        print(f"{name}: exit {result.returncode}, expected a failure{'' if ok else '  <- WRONG'}")

    if wrong:
        print(f"topmetal2 space self-test: FAIL ({wrong} wrong)")
        sys.exit(1)
    print(f"topmetal2 space self-test: PASS ({len(CASES) + 2} cases)")


if __name__ == "__main__":
    main()
