import argparse
import sys

import klayout.db as db
import klayout.lay as lay

STYLES = {"fill": (0, 0), "outline": (1, 2), "hatch": (5, 2)}


def read(path):
    layers = []
    boxes = {}
    labels = []
    headings = []
    die = None
    units = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "dbu":
                units = int(words[1])
            elif kind == "die":
                die = db.Box(*map(int, words[1:5]))
            elif kind == "layer":
                if words[2] not in STYLES:
                    sys.exit(f"{path}:{number}: unknown style {words[2]}")
                layers.append((words[1], words[2], int(words[3].lstrip("#"), 16), " ".join(words[4:])))
                boxes[words[1]] = []
            elif kind == "box":
                if words[1] not in boxes:
                    sys.exit(f"{path}:{number}: box on undeclared layer {words[1]}")
                boxes[words[1]].append(db.Box(*map(int, words[2:6])))
            elif kind == "label":
                labels.append((int(words[1]), int(words[2]), int(words[3]), " ".join(words[4:])))
            elif kind == "heading":
                headings.append(" ".join(words[1:]))
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    if units is None or die is None or not layers:
        sys.exit(f"{path} lacks its units, die or layers")
    return units, die, layers, boxes, labels, headings


def text(shapes, generator, string, x, y, height, units, centred=False):
    # the generator's glyphs are 0.7 of their nominal size
    region = generator.text(string, 1.0 / units, height / units / 0.7)
    box = region.bbox()
    if centred:
        region.move(x - box.center().x, y - box.center().y)
    else:
        region.move(x - box.left, y - box.bottom)
    shapes.insert(region)
    return box.width()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    options = parser.parse_args()

    units, die, layers, boxes, labels, headings = read(options.description)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    cell = layout.create_cell("picture")
    generator = db.TextGenerator.default_generator()

    layers += [("frame", "outline", 0x000000, ""), ("text", "fill", 0x000000, "")]
    boxes["frame"] = [die]
    boxes["text"] = []
    indexes = {}
    for number, (key, _, _, _) in enumerate(layers, 1):
        indexes[key] = layout.layer(number, 0, key)
        for box in boxes[key]:
            cell.shapes(indexes[key]).insert(box)
    frame = indexes["frame"]
    written = indexes["text"]
    for x, y, height, string in labels:
        text(cell.shapes(written), generator, string, x, y, height, units, centred=True)

    # legend below a wide die, beside a square one
    entries = [(key, legend) for key, _, _, legend in layers if legend]
    below = die.width() >= 1.5 * die.height()
    if below:
        size = die.width() // 85
        rows = min(len(entries), 4)
        left, top = die.left, die.bottom - 2 * size
    else:
        size = die.height() // 60
        rows = len(entries)
        left, top = die.right + 3 * size, die.top
    step = size * 8 // 5
    y = top
    for heading in headings:
        y -= step
        text(cell.shapes(written), generator, heading, left, y, size, units)
    if headings:
        y -= step // 2
    x = left
    for first in range(0, len(entries), rows):
        width = 0
        for row, (key, legend) in enumerate(entries[first:first + rows]):
            bottom = y - (row + 1) * step
            cell.shapes(indexes[key]).insert(db.Box(x, bottom, x + 2 * size, bottom + size))
            cell.shapes(frame).insert(db.Box(x, bottom, x + 2 * size, bottom + size))
            width = max(width, text(cell.shapes(written), generator, legend, x + 3 * size, bottom, size, units))
        x += 6 * size + width

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for key, style, color, _ in layers:
        dither, width = STYLES[style]
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(indexes[key]).layer}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    area = cell.bbox().enlarged(2 * size, 2 * size)
    height = round(options.width * area.height() / area.width())
    view.max_hier()
    view.save_image_with_options(options.png, options.width, height, 0, 2, 0,
                                 area.to_dtype(layout.dbu), False)


if __name__ == "__main__":
    main()
