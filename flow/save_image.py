#!/usr/bin/env python3
"""Layout picture of a DEF, drawn by KLayout."""

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_file, image_file, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    lef_files = sys.argv[5:]

    # Read the DEF with the kit's and the macros' LEFs
    options = db.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lef_files
    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.zoom_fit()

    # Draw and write the picture
    view.save_image(image_file, width, height)
    print(f"image: wrote {image_file}")


if __name__ == "__main__":
    main()
