"""Layout and congestion pictures of one level, drawn from its DEF with KLayout."""

import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

# class: (colour, dither pattern index), drawn in this order
STYLES = {
    "logic": (0xb8b8b8, 0),
    "buffer": (0x60b060, 0),
    "flop": (0x4080e0, 0),
    "clock_gate": (0xe0a020, 0),
    "tap": (0x707070, 0),
    "macro": (0x9050a0, 0),
    "power": (0xd04040, 1),
    "pin": (0x202020, 0),
}
CONGESTION = [
    (0.5, 0x203060),
    (0.8, 0x2080c0),
    (0.9, 0x40c040),
    (1.0, 0xe0c020),
    (10.0, 0xe02020),
]


def cell_class(name):
    if name.startswith(("fakeram", "fakeregfile", "rss_port")):
        return "macro"
    if name.startswith(("SDF", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "clock_gate"
    if name.startswith("TAPCELL"):
        return "tap"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_layout(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = False
    config.produce_labels = False
    config.produce_lef_labels = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def add_layer(view, layout, name, colour, pattern):
    index = layout.layer(db.LayerInfo(name))
    props = lay.LayerPropertiesNode()
    props.source = f"{name}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)
    return index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--congestion", help="gcell CSV: x0,y0,x1,y1,layer,usage,capacity, in um")
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    layout = read_layout(args.def_file, args.lef)
    top = layout.top_cell()
    picture = layout.create_cell("PICTURE")
    die = top.bbox()
    shapes = {name: picture.shapes(layout.layer(db.LayerInfo(name))) for name in STYLES}

    sizes = macro_sizes(args.lef)
    for instance in top.each_inst():
        name = instance.cell.name
        if name in sizes:
            width, height = sizes[name]
            shapes[cell_class(name)].insert(instance.trans * db.DBox(0, 0, width, height).to_itype(layout.dbu))
    # supply straps of the highest layer that has any, signal pins enlarged to be seen
    straps = {}
    for info in (layout.get_info(i) for i in layout.layer_indexes()):
        name = info.name.split(".")[0]
        if not re.fullmatch(r"M\d", name):
            continue
        for shape in top.shapes(layout.layer(info)).each():
            box = shape.bbox()
            if max(box.width(), box.height()) * layout.dbu > 5.0:
                straps.setdefault(name, []).append(box)
            elif info.name.endswith(".PIN"):
                shapes["pin"].insert(box.enlarged(100, 100))
    if straps:
        for box in straps[max(straps)]:
            shapes["power"].insert(box)

    if args.congestion:
        bins = [picture.shapes(layout.layer(db.LayerInfo(f"congestion{i}"))) for i in range(len(CONGESTION))]
        # each gcell shows its most used layer; a layer without capacity counts only if used
        worst = {}
        with open(args.congestion) as handle:
            for row in csv.DictReader(handle):
                capacity = float(row["capacity"])
                usage = float(row["usage"])
                ratio = usage / capacity if capacity > 0 else (10.0 if usage > 0 else 0.0)
                key = (row["x0"], row["y0"], row["x1"], row["y1"])
                worst[key] = max(worst.get(key, 0.0), ratio)
        for key, ratio in worst.items():
            box = db.DBox(*(float(value) for value in key))
            index = next(i for i, (limit, _) in enumerate(CONGESTION) if ratio <= limit or i == len(CONGESTION) - 1)
            bins[index].insert(box.to_itype(layout.dbu))

    top.clear_insts()
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).name not in STYLES and not layout.get_info(layer_index).name.startswith("congestion"):
            top.clear(layer_index)
    top.insert(db.CellInstArray(picture.cell_index(), db.Trans()))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    if args.congestion:
        for i, (_, colour) in enumerate(CONGESTION):
            add_layer(view, layout, f"congestion{i}", colour, 0)
        add_layer(view, layout, "macro", 0xffffff, 1)
    else:
        for name, (colour, pattern) in STYLES.items():
            add_layer(view, layout, name, colour, pattern)
    view.max_hier()
    view.zoom_box(die.to_dtype(layout.dbu).enlarged(1.0, 1.0))
    height = int(args.width * die.height() / die.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
