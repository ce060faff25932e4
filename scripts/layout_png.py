# ----------------------------------------------------------------
# layout_png.py: small picture of a placed database
# ----------------------------------------------------------------
import argparse
from collections import Counter

import klayout.db as db

from clock_png import Picture

# Legend entries in order, each with the units that share its colour
UNIT_GROUPS = [
    ("fft",        (214, 96, 77),   ["fft"]),
    ("bin_mult",   (244, 165, 130), ["bin_mult"]),
    ("estimator",  (67, 147, 195),  ["estimator"]),
    ("fitter",     (33, 102, 172),  ["fitter"]),
    ("loop_seq",   (146, 197, 222), ["loop_seq"]),
    ("regfile",    (153, 112, 171), ["regfile"]),
    ("ring_node",  (194, 165, 207), ["ring_node"]),
    ("lane_rx",    (27, 120, 55),   ["lane_rx0", "lane_rx1", "lane_rx2", "lane_rx3"]),
    ("link_align", (166, 219, 160), ["link_align"]),
    ("hop_seq, capture, out_stream", (230, 190, 60), ["hop_seq", "capture", "out_stream"]),
    ("other",      (200, 200, 200), []),
]
MACRO_FILL  = 0xA8A8A8
MACRO_FRAME = 0x404040
TEXT_COLOUR = 0x202020
OUTLINE     = 0x000000
PASSES      = 8


def colour(rgb):
    return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]


def read_dump(path):
    layout = {"macros": [], "cells": []}
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                layout["die"] = [int(value) for value in fields[1:5]]
                layout["dbu"] = int(fields[5])
            elif fields[0] == "macro":
                layout["macros"].append((fields[1], [int(value) for value in fields[2:6]]))
            elif fields[0] == "cell":
                box = [int(value) for value in fields[2:6]]
                nets = [int(value) for value in fields[6:]]
                layout["cells"].append([None if fields[1] == "-" else fields[1], box, nets])
    if "die" not in layout or not layout["cells"]:
        raise SystemExit(f"layout_png: {path} holds no outline or cells")
    return layout


# A cell without a unit takes the most common unit among the cells that
# share its small nets, repeated so that units spread through the logic
# cones of flat-named cells.
def spread_units(cells):
    for _ in range(PASSES):
        net_votes = {}
        for unit, _, nets in cells:
            if unit is None:
                continue
            for net in nets:
                net_votes.setdefault(net, Counter())[unit] += 1
        changed = 0
        for cell in cells:
            if cell[0] is not None:
                continue
            votes = Counter()
            for net in cell[2]:
                votes.update(net_votes.get(net, {}))
            if votes:
                cell[0] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--caption", default="")
    args = parser.parse_args()

    layout = read_dump(args.dump)
    spread_units(layout["cells"])
    x0, y0, x1, y1 = layout["die"]
    picture = Picture(layout["dbu"])
    pixel = (x1 - x0) / args.width

    # Cells by unit, then macros, outline and names on top
    group_of = {unit: index for index, (_, _, units) in enumerate(UNIT_GROUPS) for unit in units}
    regions = [db.Region() for _ in UNIT_GROUPS]
    for unit, box, _ in layout["cells"]:
        regions[group_of.get(unit, len(UNIT_GROUPS) - 1)].insert(db.Box(*box))
    unit_layers = []
    for (_, rgb, _), region in zip(UNIT_GROUPS, regions):
        shapes = picture.layer(colour(rgb), colour(rgb), 0)
        region.merge()
        shapes.insert(region)
        unit_layers.append(shapes)
    macros = picture.layer(MACRO_FILL, MACRO_FRAME, 1)
    outline = picture.layer(OUTLINE, OUTLINE, 1, solid=False)
    labels = picture.layer(TEXT_COLOUR, TEXT_COLOUR, 0)

    outline.insert(db.Box(x0, y0, x1, y1))
    for name, box in layout["macros"]:
        macros.insert(db.Box(*box))
        picture.text(labels, name, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2, 14 * pixel, centre=True)

    # Legend below the die, in two lines
    swatch = round(12 * pixel)
    line_height = round(18 * pixel)
    left, line = x0, 0
    for (words, _, _), shapes in zip(UNIT_GROUPS, unit_layers):
        advance = 2 * swatch + round((16 + 8.4 * len(words)) * pixel)
        if left + advance > x1:
            left, line = x0, line + 1
        middle = y0 - round(20 * pixel) - line * line_height
        shapes.insert(db.Box(left, middle - swatch // 2, left + 2 * swatch, middle + swatch // 2))
        picture.text(labels, words, left + 2 * swatch + round(6 * pixel), middle - round(5 * pixel), 10 * pixel)
        left += advance
    bottom = y0 - round(30 * pixel) - line * line_height
    if args.caption:
        picture.text(labels, args.caption, x0, bottom - round(16 * pixel), 10 * pixel)
        bottom -= round(20 * pixel)

    margin = round(4 * pixel)
    picture.save(args.png, args.width, db.Box(x0 - margin, bottom, x1 + margin, y1 + margin),
                 f"Generated file, drawn by scripts/layout_png.py. {args.caption}")
    counts = Counter(unit is not None for unit, _, _ in layout["cells"])
    print(f"layout_png: {len(layout['cells'])} cells, {counts[False]} without a unit, {args.png}")


if __name__ == "__main__":
    main()
