import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "die": 0x000000,
    "macro": 0x808080,
    "state_store": 0x1f77b4,
    "solver": 0xd62728,
    "converter": 0xff7f0e,
    "gain_path": 0xff7f0e,
    "init": 0xff7f0e,
    "pixel_in": 0x2ca02c,
    "power_est": 0x17becf,
    "interp": 0xbcbd22,
    "pixel_gain": 0x9467bd,
    "axi": 0x8c564b,
    "config": 0xe377c2,
    "reset": 0xe377c2,
    "added": 0x000000,
}


def main(boxes_path, image_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tce")
    layers = {}
    for number, kind in enumerate(COLORS):
        layers[kind] = layout.layer(number + 1, 0)

    with open(boxes_path) as handle:
        for line in handle:
            kind, left, bottom, right, top_y = line.split()
            box = db.DBox(float(left), float(bottom), float(right), float(top_y))
            if kind == "die":
                # The outline only, so that the cells stay visible.
                frame = db.Region(box.to_itype(layout.dbu)) - db.Region(box.enlarged(-0.4, -0.4).to_itype(layout.dbu))
                top.shapes(layers["die"]).insert(frame)
                continue
            top.shapes(layers.get(kind, layers["added"])).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for number, kind in enumerate(COLORS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = COLORS[kind]
        properties.frame_color = COLORS[kind]
        properties.dither_pattern = 5 if kind == "macro" else 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    width = 900
    view.save_image(image_path, width, int(width * box.height() / box.width()))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
