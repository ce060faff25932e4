# ----------------------------------------------------------------
# clock_png.py: small picture of the core clock tree
# ----------------------------------------------------------------
import argparse
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

MACRO_FILL    = 0xB4B4B4
MACRO_FRAME   = 0x505050
TEXT_COLOUR   = 0x202020
TRUNK_COLOUR  = 0x000000
GATE_COLOUR   = 0xC51B7D
OUTLINE       = 0x000000
BRANCH_DEPTH  = 4
FONT_HEIGHT   = 0.7

# Depth from the tap, shallow to deep: dark blue through teal and green
# to yellow, so that the long upper branches stand out from the leaves
DEPTH_ANCHORS = [(0.0, (8, 29, 88)), (0.3, (34, 94, 168)), (0.55, (29, 145, 192)),
                 (0.75, (65, 182, 122)), (1.0, (230, 200, 40))]


# ================================================================
# Picture
# ================================================================

class Picture:
    def __init__(self, dbu):
        self.view = lay.LayoutView()
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.font = db.TextGenerator.default_generator()
        self.layers = []

    # Layers listed later are drawn on top
    def layer(self, fill, frame, width=1, solid=True):
        index = self.layout.layer(len(self.layers) + 1, 0)
        properties = lay.LayerProperties()
        properties.source = f"{len(self.layers) + 1}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = width
        properties.dither_pattern = 0 if solid else 1
        self.layers.append(properties)
        return self.top.shapes(index)

    def text(self, shapes, words, x, y, height, centre=False):
        glyphs = self.font.text(words, self.layout.dbu, height * self.layout.dbu / FONT_HEIGHT)
        box = glyphs.bbox()
        if centre:
            x -= box.width() // 2
            y -= box.height() // 2
        shapes.insert(glyphs.moved(x, y))
        return box.moved(x, y)

    def save(self, path, width, box, note):
        self.view.show_layout(self.layout, True)
        self.view.clear_layers()
        for properties in self.layers:
            self.view.insert_layer(self.view.end_layers(), properties)
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.max_hier()
        height = round(width * box.height() / box.width())
        self.view.save_image_with_options(path, width, height, 0, 1, 0, box.to_dtype(self.layout.dbu), False)

        # A text chunk right after the header names the generator
        with open(path, "rb") as image:
            data = image.read()
        body = b"Comment\x00" + note.encode("latin-1")
        chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
        with open(path, "wb") as image:
            image.write(data[:33] + chunk + data[33:])


# ================================================================
# Clock tree
# ================================================================

def depth_colour(depth, deepest):
    where = depth / max(1, deepest)
    for (low, start), (high, end) in zip(DEPTH_ANCHORS, DEPTH_ANCHORS[1:]):
        if where <= high:
            part = (where - low) / (high - low)
            red, green, blue = (round(a + (b - a) * part) for a, b in zip(start, end))
            return (red << 16) | (green << 8) | blue
    return 0


def read_dump(path):
    tree = {"macros": [], "wires": {}, "gates": [], "trunk": []}
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                tree["die"] = [int(value) for value in fields[1:5]]
                tree["dbu"] = int(fields[5])
            elif fields[0] == "macro":
                tree["macros"].append((fields[1], [int(value) for value in fields[2:6]]))
            elif fields[0] == "trunk":
                values = [int(value) for value in fields[1:]]
                tree["trunk"] = list(zip(values[0::2], values[1::2]))
            elif fields[0] == "wire":
                depth, x0, y0, x1, y1 = (int(value) for value in fields[1:])
                tree["wires"].setdefault(depth, []).append((x0, y0, x1, y1))
            elif fields[0] == "gate":
                tree["gates"].append((int(fields[1]), int(fields[2])))
    if "die" not in tree or not tree["wires"] or len(tree["trunk"]) < 2:
        raise SystemExit(f"clock_png: {path} holds no outline, trunk or tree nets")
    return tree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--caption", default="")
    args = parser.parse_args()

    tree = read_dump(args.dump)
    x0, y0, x1, y1 = tree["die"]
    dbu = tree["dbu"]
    picture = Picture(dbu)
    pixel = (x1 - x0) / args.width

    # Drawing order, bottom first
    deepest = max(tree["wires"])
    macros = picture.layer(MACRO_FILL, MACRO_FRAME, 1)
    outline = picture.layer(OUTLINE, OUTLINE, 1, solid=False)
    # The upper levels are drawn 2 px wide so that the branches read at
    # README size above the leaf nets.
    wires = {depth: picture.layer(depth_colour(depth, deepest), depth_colour(depth, deepest),
                                  2 if depth <= BRANCH_DEPTH else 1)
             for depth in sorted(tree["wires"], reverse=True)}
    gates = picture.layer(GATE_COLOUR, GATE_COLOUR, 1)
    trunk = picture.layer(TRUNK_COLOUR, TRUNK_COLOUR, 1)
    labels = picture.layer(TEXT_COLOUR, TEXT_COLOUR, 0)

    outline.insert(db.Box(x0, y0, x1, y1))
    for name, (bx0, by0, bx1, by1) in tree["macros"]:
        macros.insert(db.Box(bx0, by0, bx1, by1))
        picture.text(labels, name, (bx0 + bx1) // 2, (by0 + by1) // 2, 14 * pixel, centre=True)

    for depth, segments in tree["wires"].items():
        for sx0, sy0, sx1, sy1 in segments:
            wires[depth].insert(db.Edge(sx0, sy0, sx1, sy1))

    dot = round(1.0 * pixel)
    for gx, gy in tree["gates"]:
        gates.insert(db.Box(gx - dot, gy - dot, gx + dot, gy + dot))

    # The trunk runs north from the pin and then east (cts.tcl), so each
    # step between buffers is drawn upright first. Every leg is a path of
    # its own with square ends, so that the small jogs between buffer pins
    # don't notch the line.
    thick = round(4 * pixel)
    points = [db.Point(*tree["trunk"][0])]
    for (ax, ay), (bx, by) in zip(tree["trunk"], tree["trunk"][1:]):
        points += [db.Point(ax, by), db.Point(bx, by)]
    for start, end in zip(points, points[1:]):
        if start != end:
            trunk.insert(db.Path([start, end], thick, thick // 2, thick // 2))

    # Legend below the die
    legend_y = y0 - round(24 * pixel)
    step = round(22 * pixel)
    picture.text(labels, "depth from tap", x0, legend_y - round(5 * pixel), 10 * pixel)
    start = x0 + round(130 * pixel)
    for depth in range(deepest + 1):
        left = start + depth * step
        wires[depth].insert(db.Box(left, legend_y - round(6 * pixel), left + step - round(2 * pixel), legend_y + round(6 * pixel)))
        picture.text(labels, str(depth), left + step // 2, legend_y - round(16 * pixel), 9 * pixel, centre=True)
    left = start + (deepest + 2) * step
    trunk.insert(db.Path([db.Point(left, legend_y), db.Point(left + 3 * step, legend_y)], thick))
    picture.text(labels, "trunk", left + 3 * step + round(6 * pixel), legend_y - round(5 * pixel), 10 * pixel)
    left += 3 * step + round(70 * pixel)
    gates.insert(db.Box(left - dot, legend_y - dot, left + dot, legend_y + dot))
    picture.text(labels, "clock gate", left + round(8 * pixel), legend_y - round(5 * pixel), 10 * pixel)
    if args.caption:
        picture.text(labels, args.caption, x0, y0 - round(58 * pixel), 10 * pixel)

    margin = round(4 * pixel)
    box = db.Box(x0 - margin, y0 - round((68 if args.caption else 48) * pixel), x1 + margin, y1 + margin)
    picture.save(args.png, args.width, box, f"Generated file, drawn by scripts/clock_png.py. {args.caption}")
    print(f"clock_png: {sum(len(segments) for segments in tree['wires'].values())} wires over depths 0 to {deepest}, "
          f"{len(tree['gates'])} clock gates, {args.png}")


if __name__ == "__main__":
    main()
