"""Draws a placed level as a PNG: die outline, macros, and standard cells colored by their top-level unit."""
import sys
import klayout.db as db
import klayout.lay as lay

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]


def main(boxes_path, picture_path, size):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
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
            color = PALETTE[order.index(name) % len(PALETTE)]
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = 0
        view.set_layer_properties(node, properties)
        node.next()
    view.max_hier()
    view.set_config("cell-box-visible", "false")
    view.zoom_fit()
    view.save_image(picture_path, size, size)
    print("groups: " + ", ".join(order))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 600)
