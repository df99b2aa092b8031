# ----------------------------------------------------------------------------
# layout_picture.py : partition picture with cells coloured by function
# ----------------------------------------------------------------------------
"""Usage: python layout_picture.py TOP DEF OUT.png --lef F.. [--width PIXELS]"""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

# ============================================================================
# Groups, first match wins
# ============================================================================

GROUPS = [
    # name,             colour,    test on (instance, master)
    ("register files",  "#404040", lambda inst, cell: cell.startswith("fakeregfile")),
    ("fill and taps",   "#e4e4e4", lambda inst, cell: cell.startswith(("FILLER", "DECAP", "TAPCELL"))),
    ("clock tree",      "#d62728", lambda inst, cell: inst.startswith(("clkbuf", "clkload", "cts", "delaybuf"))),
    ("spare cells",     "#9467bd", lambda inst, cell: inst.startswith("spare")),
    ("port buffers",    "#8c564b", lambda inst, cell: inst.startswith(("input", "output", "scan_out_buffer"))),
    ("receive path",    "#1f77b4", lambda inst, cell: inst.startswith("u_rx_path")),
    ("transmit path",   "#ff7f0e", lambda inst, cell: inst.startswith("u_tx_path")),
    ("control",         "#2ca02c", lambda inst, cell: inst.startswith(("u_ring", "u_sched", "u_errors", "u_lane"))),
    ("logic and repair", "#bcbd22", lambda inst, cell: True),
]
PIN_COLOUR = "#000000"


def group_of(inst_name, cell_name):
    for index, (_, _, test) in enumerate(GROUPS):
        if test(inst_name, cell_name):
            return index
    return len(GROUPS) - 1


def macro_sizes(lef_files):
    """Width and height in um of each LEF macro."""
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=760)
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # Read the DEF through the LEF views
    # ------------------------------------------------------------------------
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_inst_names = True
    config.inst_property_name = 1
    config.produce_pins = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = False
    config.produce_special_routing = False
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.cell(args.top)
    dbu = source.dbu

    # ------------------------------------------------------------------------
    # One layer per group, cells as filled boxes
    # ------------------------------------------------------------------------
    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell(args.top)
    layers = [picture.layer(index + 1, 0) for index in range(len(GROUPS))]
    pin_layer = picture.layer(100, 0)
    outline_layer = picture.layer(101, 0)

    sizes = macro_sizes(args.lef)
    counts = [0] * len(GROUPS)
    for inst in top.each_inst():
        cell_name = inst.cell.name
        if cell_name not in sizes:
            continue
        inst_name = str(inst.property(1) or "")
        index = group_of(inst_name, cell_name)
        width, height = sizes[cell_name]
        box = db.Box(0, 0, round(width / dbu), round(height / dbu)).transformed(inst.trans)
        # shrink each cell a little, so that neighbours stay apart
        margin = 0 if index <= 1 else int(0.01 / dbu)
        canvas.shapes(layers[index]).insert(box.enlarged(-margin, -margin))
        counts[index] += 1

    die = top.bbox_per_layer(source.find_layer(db.LayerInfo("OUTLINE")))
    canvas.shapes(outline_layer).insert(die)

    # signal pins on the die edge, as squares large enough to see; the
    # supply pins are the M6 straps and stay out
    pin_size = max(int(die.width() / args.width * 3), 1)
    edge = die.enlarged(-int(1.0 / dbu), -int(1.0 / dbu))
    for layer_index in source.layer_indexes():
        if not source.get_info(layer_index).name.endswith(".PIN"):
            continue
        for shape in top.shapes(layer_index).each():
            centre = shape.bbox().center()
            if edge.contains(centre):
                continue
            canvas.shapes(pin_layer).insert(db.Box(centre.x - pin_size, centre.y - pin_size,
                                                   centre.x + pin_size, centre.y + pin_size))

    # ------------------------------------------------------------------------
    # Render
    # ------------------------------------------------------------------------
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()

    def add(layer_index, colour, fill=True, width=1):
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layer_index
        node.source_cellview = 0
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for index, (_, colour, _) in enumerate(GROUPS):
        add(layers[index], colour)
    add(outline_layer, "#000000", fill=False, width=2)
    add(pin_layer, PIN_COLOUR)

    view.max_hier()
    view.zoom_box(db.DBox(die.left * dbu - 1, die.bottom * dbu - 1, die.right * dbu + 1, die.top * dbu + 1))
    height = int(args.width * (die.height() + 2 / dbu) / (die.width() + 2 / dbu))
    view.save_image(args.out, args.width, height)

    for index, (name, colour, _) in enumerate(GROUPS):
        print(f"picture: {name:18s} {colour}  {counts[index]} cells")
    print(f"picture: wrote {args.out} ({args.width} x {height} px)")


if __name__ == "__main__":
    main()
