# ============================================================================
# gds.py : stream the final DEF and the cell layouts to GDS
# ============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="berea_cpe")
    parser.add_argument("--allow-empty", default="fake.*")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
             for flavour in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, f"{macro}.lef")
             for macro in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
                for flavour in ("R", "L", "SL")]
    for path in lefs + cell_gds:
        if not os.path.isfile(path):
            sys.exit(f"ERROR missing view {path}")

    # The platform's .lyt names its LEF files relative to the DEF's folder,
    # and a wrong one costs every via with only a warning, so the list is
    # replaced by absolute paths here.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    # Design from the DEF, cell contents from the kit's GDS
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"ERROR no cell {args.top} in {args.def_file}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    # Only the design's own tree goes out
    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(args.top)
    final_top.copy_tree(layout.cell(args.top))

    # A macro with no layout in the kit stays an empty cell, which sign-off
    # treats as a black box. Any other empty cell is an error.
    errors = 0
    allowed = re.compile(args.allow_empty)
    for cell in final.each_cell():
        if cell.is_empty():
            if allowed.match(cell.name):
                print(f"INFO {cell.name} has no layout and stays a black box")
            else:
                print(f"ERROR {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"ERROR orphan cell {cell.name}")
            errors += 1

    vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA"))
    print(f"INFO {final.cells()} cells, {vias} via cells")
    if vias == 0:
        print("ERROR no via cells, so the LEF files were not read")
        errors += 1

    if errors:
        print(f"ERROR {errors} faults, {args.out} not written")
        return 1
    final.write(args.out)
    print(f"INFO wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
