import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134
METAL_DATATYPES = {0, 2, 22}  # drawing, pin and filler are metal, the others are text or markers
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
LISTED = 50


def fail(message):
    print(f"FAIL {message}")
    print("TOPMETAL2 FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, needed only when the file has several")
    args = parser.parse_args()

    # LAYOUT
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        fail(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = " ".join(cell.name for cell in tops[:5])
            fail(f"{args.gds} has {len(tops)} top cells ({names}), give --top")
        top = tops[0]
    dbu = layout.dbu
    print(f"top cell {top.name}, database unit {dbu} um")

    # SHAPES ON TOPMETAL2
    layers = [index for index in layout.layer_indexes()
              if layout.get_info(index).layer == TOPMETAL2 or layout.get_info(index).name == "TopMetal2"]
    metal = db.Region()
    total = 0
    for index in layers:
        info = layout.get_info(index)
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        print(f"TopMetal2 {info.layer}/{info.datatype}: {count} shapes")
        total += count
        if info.datatype in METAL_DATATYPES:
            metal.insert(top.begin_shapes_rec(index))
    print(f"TopMetal2 shapes in the flattened top cell: {total}")

    # TM2.bR WIDE-LINE SPACING
    # Opening by half the width keeps exactly the parts of a line wider than 5 um. The space
    # check runs on the whole layer and keeps the pairs with an edge on a wide part, because a
    # separation check against the wide parts alone is shielded by their own coincident edges.
    metal.merge()
    half = int(round(WIDE_UM / 2 / dbu))
    wide_edges = metal.sized(-half).sized(half).edges()
    close = metal.space_check(
        int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None, int(round(RUN_UM / dbu)) + 1, None)
    violations = db.EdgePairs()
    for pair in close.each():
        if not (db.Edges([pair.first]) & wide_edges).is_empty() or not (db.Edges([pair.second]) & wide_edges).is_empty():
            violations.insert(pair)
    print(f"TM2.bR: {violations.count()} spaces under {SPACE_UM} um beside a line wider than {WIDE_UM} um over a run of more than {RUN_UM} um")
    for number, pair in enumerate(violations.each()):
        if number == LISTED:
            print(f"  and {violations.count() - LISTED} more")
            break
        box = pair.bbox()
        run = min(pair.first.length(), pair.second.length()) * dbu
        print(f"  space {pair.distance() * dbu:.3f} um, parallel run {run:.3f} um, "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    # RESULT
    failed = False
    if total:
        print(f"FAIL {total} shapes on TopMetal2, the block must draw none")
        failed = True
    if violations.count():
        print(f"FAIL {violations.count()} TM2.bR violations")
        failed = True
    print("TOPMETAL2 FAIL" if failed else "TOPMETAL2 PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit as status:
        if status.code not in (0, 1):
            fail("bad arguments")
        raise
    except Exception as error:
        fail(f"check crashed: {error!r}")
