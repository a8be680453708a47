#!/usr/bin/env python3
"""TopMetal2 space beside wide lines (the kit's recommended rule TM2.bR) on a GDS.

The rule: beside a TopMetal2 line wider than 5.0 um, over a parallel run of
more than 50.0 um, the space to the next TopMetal2 shape is at least 5.0 um.
The check takes TopMetal2 drawing (134/0) of the whole hierarchy, flat and
merged, outside inductor marks (27/0), as the kit's deck does. The wide parts
are what survives shrinking by 2.5 um and growing back. Every space under
5.0 um with a projection above 50.0 um is found on all of TopMetal2, and it is
a violation when its gap runs along a wide part for more than 50.0 um.

The kit's own deck, as installed, measures the rule as a separation between
TopMetal2 and its wide parts. On two wide lines side by side, each of them on
both inputs, that separation reports nothing, which is why the core ring's two
10 um rings, 3 um apart, passed it. This check measures the space on TopMetal2
itself and then asks for the wide part.

Fails when the GDS or its top cell is missing or holds no TopMetal2 shape.
usage: topmetal2_space.py GDS [--top CELL] [--markers FILE]
"""

import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb

SPACE = 5.0        # um, the rule's space
WIDTH = 5.0        # um, a line wider than this is wide
RUN = 50.0         # um, the parallel run above which the rule applies
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def fail(message):
    print(f"FAIL: {message}")
    print("topmetal2 space: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", default="gomelo_chip")
    parser.add_argument("--markers", help="write the violations here as a KLayout marker database")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    dbu = layout.dbu

    def region(layer_datatype):
        index = layout.find_layer(*layer_datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(TOPMETAL2).merged()
    if metal.is_empty():
        fail(f"{args.top} holds no TopMetal2 shape")
    metal = metal - region(INDUCTOR)

    half = int(round(WIDTH / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal

    space = int(round(SPACE / dbu))
    run = int(round(RUN / dbu)) + 1
    pairs = metal.space_check(space, False, db.Metrics.Euclidian, None, run, None)

    violations = []
    for pair in pairs.each():
        gap = db.Region(pair.polygon(0))
        if gap.is_empty():
            continue
        # the gap touches a wide part over more than the rule's run: the
        # one-unit strip where the grown gap meets the wide part is as long
        # as the wide part's side along the gap
        touch = gap.sized(1) & wide
        if touch.area() > run:
            violations.append(pair)

    print(f"TopMetal2 of {args.top}: {metal.count()} shapes, {wide.count()} wide parts, "
          f"{pairs.count()} spaces under {SPACE} um over more than {RUN} um")
    for pair in violations:
        box = pair.bbox()
        center = box.center()
        distance = pair.distance() * dbu
        run_length = min(pair.first.length(), pair.second.length()) * dbu
        print(f"TM2.bR violation at ({center.x * dbu:.2f}, {center.y * dbu:.2f}): "
              f"space {distance:.2f} um over {run_length:.2f} um")

    if args.markers:
        report = rdb.ReportDatabase("topmetal2 space")
        cell = report.create_cell(args.top)
        category = report.create_category("TM2.bR")
        category.description = (f"Min. space beside a TopMetal2 line wider than {WIDTH} um "
                                 f"over a run of more than {RUN} um is {SPACE} um")
        for pair in violations:
            item = report.create_item(cell, category)
            item.add_value(pair.to_dtype(dbu))
        report.top_cell_name = args.top
        report.save(args.markers)

    if violations:
        print(f"topmetal2 space: FAIL ({len(violations)} violations)")
        sys.exit(1)
    print("topmetal2 space: PASS (0 violations)")


if __name__ == "__main__":
    main()
