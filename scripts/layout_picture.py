"""Picture of a placed or routed layout (DEF with its LEFs) for runs/ and the README."""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

MACROS = ("fakeram", "attn_tile")
FILL = ("FILLER", "DECAP", "TAPCELL")
CLOCK_CELLS = re.compile(r"^(clkbuf_|clkdelay|clkspine_|clktrunk_|clktrim_|clkbalance_|.*u_icg$)")

# register-file and lane cells by head-dimension column of the tile
COLUMN_PATTERNS = (
    (re.compile(r"output_row\\?\[(\d+)"), 32),
    (re.compile(r"query_row\\?\[(\d+)"), 8),
    (re.compile(r"g_column\\?\[(\d+)"), 1),
)
COLUMN_COLORS = (0x2a9d8f, 0xe9c46a, 0xe76f51, 0x8e6fd0)


def column_of(name):
    for pattern, width in COLUMN_PATTERNS:
        match = pattern.search(name)
        if match:
            return int(match.group(1)) // width
    return None


def read_def(path, extra_lefs):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64")]
    lefs += extra_lefs
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    config.instance_property_name = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("image")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--columns", action="store_true", help="colour the tile's column slices")
    parser.add_argument("--no-fill", action="store_true", help="leave out fill, decap and tap cells")
    parser.add_argument("--clock", action="store_true", help="mark clock buffers and clock gates")
    parser.add_argument("--mark", help="mark the cells whose names match this expression (an ECO's cells)")
    args = parser.parse_args()
    marked = re.compile(args.mark) if args.mark else None

    source = read_def(args.layout, args.lef)
    top = source.top_cell()

    # one box a cell: die, macros, standard cells
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(top.name)
    die_layer = picture.layer(1, 0)
    macro_layer = picture.layer(2, 0)
    std_layer = picture.layer(3, 0)
    column_layers = [picture.layer(10 + column, 0) for column in range(4)]
    clock_layer = picture.layer(4, 0)
    mark_layer = picture.layer(5, 0)
    cell.shapes(die_layer).insert(top.bbox())
    marks = []
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith("VIA"):
            continue
        name = str(instance.property(1) or "").replace("\\", "")
        if args.no_fill and master.startswith(FILL):
            continue
        if master.startswith(MACROS):
            layer = macro_layer
        elif marked and marked.search(name):
            marks.append(instance.bbox())
            continue
        elif args.clock and CLOCK_CELLS.match(name):
            layer = clock_layer
        else:
            column = column_of(name) if args.columns else None
            layer = std_layer if column is None or column > 3 else column_layers[column]
        cell.shapes(layer).insert(instance.bbox())
    # marked cells go on top, grown so that single cells show at this scale
    grow = int(0.6 / source.dbu)
    for box in marks:
        cell.shapes(mark_layer).insert(box.enlarged(grow, grow))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

    styles = {1: (0x000000, 1), 2: (0x7090e0, 0), 3: (0xd8b4a0, 0), 4: (0x1d3557, 0), 5: (0xd62828, 0)}
    for column, color in enumerate(COLUMN_COLORS):
        styles[10 + column] = (color, 0)
    for layer, (color, pattern) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@{index + 1}"
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.image, args.width, height)


if __name__ == "__main__":
    main()
