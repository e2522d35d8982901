#!/usr/bin/env python3
"""Close-up of the spare clusters in the bank and along the top's spine, drawn by KLayout."""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_64x64.lef")]
SPARE = re.compile(r"^spare_(\d+)_(\d+)_")
HEIGHT = 320


def load(def_file, extra_lefs):
    """Read a DEF with the kit's LEFs, instance names as properties and cell outlines on a layer of their own."""
    for path in [def_file] + extra_lefs:
        if not os.path.isfile(path):
            raise SystemExit(f"spare_picture: {path} does not exist")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = LEFS + extra_lefs
    config.instance_property_name = "name"
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    return view


def spare_boxes(view):
    """Boxes of the spare cells by grid place, in database units."""
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    boxes = {}
    for inst in top.each_inst():
        name = inst.property("name")
        match = SPARE.match(name or "")
        if match:
            boxes.setdefault((int(match.group(1)), int(match.group(2))), []).append(inst.bbox())
    if not boxes:
        raise SystemExit(f"spare_picture: no spare cell in {layout.cell(top.cell_index()).name}")
    return boxes


def draw(view, window_clusters, boxes, width):
    """Mark the spares, show only cell outlines and marks, and draw the window around the chosen clusters."""
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    mark = layout.layer(db.LayerInfo(1000, 0, "SPARE"))
    margin = round(1.0 / layout.dbu)
    for cluster in boxes.values():
        for box in cluster:
            top.shapes(mark).insert(box.enlarged(margin // 2, margin // 2))
    outline = next((info for info in layout.layer_infos() if info.name == "OUTLINE"), None)
    if outline is None:
        raise SystemExit("spare_picture: the layout has no cell outlines")
    view.clear_layers()
    for info, colour, pattern in ((outline, 0xC4C4C4, 1), (layout.get_info(mark), 0xD0201A, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    window = db.Box()
    for key in window_clusters:
        for box in boxes[key]:
            window += box
    window = window.enlarged(round(6.0 / layout.dbu), round(6.0 / layout.dbu))
    view.max_hier()
    view.zoom_box(window.to_dtype(layout.dbu))
    return view.get_pixels(width, HEIGHT), window


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", default="build/hju_bank/final.def")
    parser.add_argument("--top", default="build/hju_top/final.def")
    parser.add_argument("--bank-lef", default="build/hju_bank/views/hju_bank.lef")
    parser.add_argument("--out", default="doc/spares.png")
    args = parser.parse_args()

    # Bank: the three lowest grid rows of the three western columns, up to the bucket SRAMs
    bank = load(args.bank, [])
    bank_boxes = spare_boxes(bank)
    bank_keys = [key for key in bank_boxes if key[0] <= 2 and key[1] <= 2]
    bank_pixels, bank_window = draw(bank, bank_keys, bank_boxes, 300)
    print(f"spare_picture: bank window {bank_window.to_dtype(0.001)} um, {len(bank_keys)} clusters from {args.bank}")

    # Top: the grid rows of the spine, those that hold at least half as many clusters as the fullest, in the five
    # middle columns
    top = load(args.top, [os.path.abspath(args.bank_lef)])
    top_boxes = spare_boxes(top)
    columns = sorted({key[1] for key in top_boxes})
    middle = columns[len(columns) // 2]
    per_row = {}
    for key in top_boxes:
        per_row[key[0]] = per_row.get(key[0], 0) + 1
    spine_rows = [row for row, count in per_row.items() if 2 * count >= max(per_row.values())]
    top_keys = [key for key in top_boxes if key[0] in spine_rows and abs(key[1] - middle) <= 2]
    top_pixels, top_window = draw(top, top_keys, top_boxes, 420)
    print(f"spare_picture: top window {top_window.to_dtype(0.001)} um, {len(top_keys)} clusters from {args.top}")

    # Set the top's stretch and the bank's side by side with a grey bar between them
    gap = 4
    picture = lay.PixelBuffer(top_pixels.width() + gap + bank_pixels.width(), HEIGHT)
    picture.fill(0xFF707070)
    for source, offset in ((top_pixels, 0), (bank_pixels, top_pixels.width() + gap)):
        for y in range(HEIGHT):
            for x in range(source.width()):
                picture.set_pixel(offset + x, y, source.pixel(x, y))
    picture.write_png(args.out)
    print(f"spare_picture: wrote {args.out}, {picture.width()} x {HEIGHT} pixels")


if __name__ == "__main__":
    main()
