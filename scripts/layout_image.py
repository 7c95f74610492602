# ============================================================================
# layout_image.py : small PNG picture of the final layout
# ============================================================================

import argparse
import os
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"ERROR {args.gds} does not exist")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(args.gds, False)
    properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
    if os.path.isfile(properties):
        view.load_layer_props(properties)
    view.max_hier()
    view.zoom_fit()

    box = view.cellview(0).layout().top_cell().dbbox()
    height = max(1, round(args.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(args.out, args.width, height)
    print(f"INFO wrote {args.out} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
