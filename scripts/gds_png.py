# ----------------------------------------------------------------
# gds_png.py: small picture of a routed GDS
# ----------------------------------------------------------------
import argparse
import re

import klayout.db as db

from clock_png import Picture

TOP_METAL1     = (126, 0)
METAL5         = (67, 0)
STANDARD_CELL  = re.compile(r"^sg13g2_")
FILLER_CELL    = re.compile(r"^sg13g2_(fill|decap)_")

ROW_FILL       = 0xF1EEE6
CELL_FILL      = 0xE6CFA6
MACRO_FILL     = 0xA8A8A8
MACRO_FRAME    = 0x404040
TEXT_COLOUR    = 0x202020
TOP_STRAP      = 0xB2182B
METAL5_STRAP   = 0x2166AC
OUTLINE        = 0x000000

# The grid's straps are far wider than any signal wire (TopMetal1 4 um,
# Metal5 2 um over the SRAMs, signal wires 0.2 to 0.62 um), so width
# alone tells them apart.
STRAP_WIDTH    = {TOP_METAL1: 3.0, METAL5: 1.5}
MACRO_AREA     = 1000.0


def strap_lines(layout, cell, layer, least_width):
    index = layout.find_layer(*layer)
    if index is None:
        return []
    lines = []
    for shape in cell.shapes(index).each():
        box = shape.bbox()
        width = min(box.width(), box.height()) * layout.dbu
        if width < least_width or max(box.width(), box.height()) < 10 * min(box.width(), box.height()):
            continue
        centre = box.center()
        if box.width() > box.height():
            lines.append(db.Edge(box.left, centre.y, box.right, centre.y))
        else:
            lines.append(db.Edge(centre.x, box.bottom, centre.x, box.top))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--caption", default="")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.bbox()
    dbu = round(1.0 / layout.dbu)

    # Instances by kind
    rows = db.Region()
    cells = db.Region()
    macros = []
    for instance in top.each_inst():
        box = instance.bbox()
        name = instance.cell.name
        if box.area() * layout.dbu ** 2 >= MACRO_AREA:
            label = str(instance.property(1) or name).split(".")[0]
            macros.append((label, box))
        elif FILLER_CELL.match(name):
            rows.insert(box)
        elif STANDARD_CELL.match(name):
            cells.insert(box)
    rows.merge()
    cells.merge()
    straps = {layer: strap_lines(layout, top, layer, width) for layer, width in STRAP_WIDTH.items()}
    if not macros or cells.is_empty() or not all(straps.values()):
        raise SystemExit(f"gds_png: {args.gds} shows no macros, cells or grid straps")

    picture = Picture(dbu)
    pixel = die.width() / args.width

    # Drawing order, bottom first
    row_layer = picture.layer(ROW_FILL, ROW_FILL, 0)
    cell_layer = picture.layer(CELL_FILL, CELL_FILL, 0)
    macro_layer = picture.layer(MACRO_FILL, MACRO_FRAME, 1)
    metal5_layer = picture.layer(METAL5_STRAP, METAL5_STRAP, 1)
    top_layer = picture.layer(TOP_STRAP, TOP_STRAP, 1)
    backing = picture.layer(MACRO_FILL, MACRO_FILL, 0)
    outline = picture.layer(OUTLINE, OUTLINE, 1, solid=False)
    labels = picture.layer(TEXT_COLOUR, TEXT_COLOUR, 0)

    row_layer.insert(rows)
    cell_layer.insert(cells)
    for name, box in macros:
        macro_layer.insert(box)
        text = picture.text(labels, name, box.center().x, box.center().y, 14 * pixel, centre=True)
        backing.insert(text.enlarged(round(4 * pixel), round(3 * pixel)))
    for line in straps[METAL5]:
        metal5_layer.insert(line)
    for line in straps[TOP_METAL1]:
        top_layer.insert(line)
    outline.insert(die)

    # Legend below the die
    legend_y = die.bottom - round(24 * pixel)
    swatch = round(12 * pixel)
    left = die.left
    for layer, fill, words in ((cell_layer, True, "standard cells"), (row_layer, True, "filler"),
                               (macro_layer, True, "SRAM"), (top_layer, False, "TopMetal1 straps"),
                               (metal5_layer, False, "Metal5 straps")):
        if fill:
            layer.insert(db.Box(left, legend_y - swatch // 2, left + 2 * swatch, legend_y + swatch // 2))
        else:
            layer.insert(db.Edge(left, legend_y, left + 2 * swatch, legend_y))
        picture.text(labels, words, left + 2 * swatch + round(6 * pixel), legend_y - round(5 * pixel), 10 * pixel)
        left += 2 * swatch + round((16 + 8.4 * len(words)) * pixel)
    if args.caption:
        picture.text(labels, args.caption, die.left, die.bottom - round(48 * pixel), 10 * pixel)

    margin = round(4 * pixel)
    box = db.Box(die.left - margin, die.bottom - round((58 if args.caption else 38) * pixel),
                 die.right + margin, die.top + margin)
    picture.save(args.png, args.width, box, f"Generated file, drawn by scripts/gds_png.py. {args.caption}")
    print(f"gds_png: {len(macros)} macros, {len(straps[TOP_METAL1])} TopMetal1 and {len(straps[METAL5])} Metal5 "
          f"straps, {args.png}")


if __name__ == "__main__":
    main()
