"""Draws a placed level as a PNG: die outline, macros, and standard cells colored by their top-level unit."""
import sys
import klayout.db as db
import klayout.lay as lay

# Colors for the largest units, largest first; units under 1% of the cells are grey.
PALETTE = [("purple", 0x9467bd), ("pink", 0xe377c2), ("blue", 0x1f77b4), ("orange", 0xff7f0e), ("green", 0x2ca02c),
           ("red", 0xd62728), ("brown", 0x8c564b), ("cyan", 0x17becf), ("olive", 0xbcbd22)]
GREY = 0xa0a0a0


def main(boxes_path, picture_path, size):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    counts = {}
    die = None
    with open(boxes_path) as boxes:
        for line in boxes:
            group, *numbers = line.split()
            x0, y0, x1, y1 = (float(number) for number in numbers)
            box = db.DBox(x0, y0, x1, y1)
            if group == "die":
                die = box
                continue
            key = group.split("[")[0].split(".")[0]
            if key not in layers:
                layers[key] = layout.layer(len(layers) + 1, 0, key)
            top.shapes(layers[key]).insert(box)
            counts[key] = counts.get(key, 0) + 1
    if die is None:
        sys.exit("no die line in " + boxes_path)
    outline = layout.layer(100, 0, "die")
    top.shapes(outline).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2, db.DPoint(die.right, die.bottom), die.p1], 0.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.add_missing_layers()
    node = view.begin_layers()
    units = sorted((key for key in counts if key not in ("macro", "top")), key=lambda key: -counts[key])
    total = sum(counts.values())
    colors = {}
    for key in units:
        if len(colors) < len(PALETTE) and counts[key] >= 0.01 * total:
            colors[key] = PALETTE[len(colors)]
    order = sorted(layers)
    while not node.at_end():
        properties = node.current()
        name = properties.source.split(" ")[0]
        if name == "macro":
            properties.fill_color = 0x404040
            properties.frame_color = 0x000000
            properties.dither_pattern = 0
        elif name == "die":
            properties.frame_color = 0x000000
        elif name in order:
            color = colors[name][1] if name in colors else GREY
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = 0
        view.set_layer_properties(node, properties)
        node.next()
    view.max_hier()
    view.set_config("cell-box-visible", "false")
    view.zoom_fit()
    view.save_image(picture_path, size, size)
    print("legend: " + ", ".join(f"{key} {colors[key][0]}" for key in colors) + "; other cells grey; macros dark grey")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 600)
