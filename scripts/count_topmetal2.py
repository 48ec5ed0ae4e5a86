#!/usr/bin/env python3
"""Counts TopMetal2 shapes in a GDS, where the block must draw none."""
import argparse
import sys

import klayout.db as kdb

# GDS layer 134 in the kit's layer map, every datatype (drawing, pin, label,
# fill, boundary)
TOPMETAL2_LAYER = 134

# TM2.b and TM2.bR from the kit's layout rules, in um
MIN_SPACE = 2.0
WIDE_LINE = 5.0
WIDE_SPACE = 5.0
WIDE_RUN = 50.0


def spacing_errors(layout, drawing):
    region = kdb.Region()
    for top in layout.top_cells():
        region.insert(top.begin_shapes_rec(drawing))
    region.merge()
    dbu = layout.dbu

    narrow = region.space_check(int(round(MIN_SPACE / dbu)))

    # Lines wider than 5 um survive an undersize by half that width.
    half = int(round(WIDE_LINE / 2 / dbu))
    wide = region.sized(-half).sized(half)
    wide_pairs = region.separation_check(wide, int(round(WIDE_SPACE / dbu)), False,
                                         kdb.Metrics.Projection, None,
                                         int(round(WIDE_RUN / dbu)) + 1, None)
    return narrow.count(), wide_pairs.count()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    arguments = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"count_topmetal2: cannot read {arguments.gds}: {error}")
        return 2
    if not layout.top_cells():
        print(f"count_topmetal2: {arguments.gds} has no top cell")
        return 2

    # Shapes by datatype, through the whole hierarchy
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2_LAYER:
            continue
        total = 0
        for top in layout.top_cells():
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                total += 1
                iterator.next()
        if total:
            counts[info.datatype] = total

    tops = ", ".join(top.name for top in layout.top_cells())
    shapes = sum(counts.values())
    print(f"count_topmetal2: {arguments.gds} (top {tops}): {shapes} TopMetal2 shapes")
    for datatype, total in sorted(counts.items()):
        print(f"count_topmetal2:   {TOPMETAL2_LAYER}/{datatype}: {total}")

    if shapes == 0:
        print("TOPMETAL2 PASS")
        return 0

    drawing = layout.find_layer(TOPMETAL2_LAYER, 0)
    if drawing is not None:
        narrow, wide = spacing_errors(layout, drawing)
        print(f"count_topmetal2:   TM2.b spacing below {MIN_SPACE} um: {narrow}")
        print(f"count_topmetal2:   TM2.bR spacing below {WIDE_SPACE} um beside lines over "
              f"{WIDE_LINE} um wide for over {WIDE_RUN} um: {wide}")
    print("TOPMETAL2 FAIL: the block must draw no TopMetal2")
    return 1


if __name__ == "__main__":
    sys.exit(main())
