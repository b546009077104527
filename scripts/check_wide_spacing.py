#!/usr/bin/env python3
"""The kit's recommended TopMetal2 rule TM2.bR, measured on a final GDS.

TM2.bR (the kit's DRC rule table, section 5.25): where at least one of two TopMetal2 lines is wider than 5.0 um
and they run side by side for more than 50.0 um, they must be at least 5.0 um apart. It is not checked within
IND (inductor) regions. Neither sign-off's DRC of this die nor the kit's own deck, run here by itself in
KLayout 0.30.8, marks two 10 um lines 3 um apart over 1,400 um, so the project measures the rule itself:

1. TopMetal2 drawing shapes (134/0), merged, less IND (27/0);
2. the wide parts: what is left after shrinking by 2.5 um and growing back, so that a part of exactly 5.0 um
   drops out;
3. every space under 5.0 um between two edges that project onto each other by more than 50.0 um, with the
   measurement shielded by the shapes in between;
4. of those, each pair one of whose edges lies on the boundary of a wide part, along more than 50.0 um of the
   other edge's projection. A pair whose edges are not both horizontal or both vertical is kept.

The check prints a line for each marker and fails on any. It fails as well when the GDS, its top cell or its
TopMetal2 layer is missing.
"""

import argparse
import sys
from pathlib import Path

import klayout.db as db

RULE = "TM2.bR"
SPACE_UM, WIDTH_UM, RUN_UM = 5.0, 5.0, 50.0
TOPMETAL2, IND = (134, 0), (27, 0)


def overlap(first, second, horizontal):
    """The length along which two parallel edges face each other, in database units."""
    if horizontal:
        a, b = sorted((first.p1.x, first.p2.x)), sorted((second.p1.x, second.p2.x))
    else:
        a, b = sorted((first.p1.y, first.p2.y)), sorted((second.p1.y, second.p2.y))
    return max(0, min(a[1], b[1]) - max(a[0], b[0]))


def markers(cell, layout):
    dbu = layout.dbu
    to_dbu = lambda um: int(round(um / dbu))  # noqa: E731
    body = db.Region(cell.begin_shapes_rec(layout.layer(*TOPMETAL2)))
    body.merge()
    body -= db.Region(cell.begin_shapes_rec(layout.layer(*IND)))
    half = to_dbu(WIDTH_UM / 2)
    wide = body.sized(-half).sized(half) & body
    wide_edges = wide.edges()
    run = to_dbu(RUN_UM)
    pairs = body.space_check(to_dbu(SPACE_UM), False, db.Metrics.Euclidian, None, run + 1, None)
    found = []
    for pair in pairs.each():
        first, second = pair.first, pair.second
        horizontal = first.dy() == 0 and second.dy() == 0
        vertical = first.dx() == 0 and second.dx() == 0
        if not (horizontal or vertical):
            found.append(pair)
            continue
        for edge, other in ((first, second), (second, first)):
            on_wide = db.Edges([edge]) & wide_edges
            if any(overlap(part, other, horizontal) > run for part in on_wide.each()):
                found.append(pair)
                break
    return body, wide, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="castine_chip")
    args = parser.parse_args()

    gds = Path(args.gds)
    if not gds.is_file():
        sys.exit("FAULT no GDS at %s" % gds)
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(args.top)
    if cell is None:
        sys.exit("FAULT no cell %s in %s" % (args.top, gds))
    body, wide, found = markers(cell, layout)
    if body.is_empty():
        sys.exit("FAULT no TopMetal2 shapes in %s" % gds)
    dbu = layout.dbu
    print("WIDE_SPACING TopMetal2 polygons %d, wide parts %d" % (body.count(), wide.count()))
    for pair in found:
        box = pair.bbox()
        print("WIDE_SPACING %s at (%.2f, %.2f): %.2f um apart over %.2f um" % (
            RULE, box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu,
            max(box.width(), box.height()) * dbu))
    print("WIDE_SPACING %s %s: %d markers in %s" % (RULE, "FAIL" if found else "pass", len(found), gds.name))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
