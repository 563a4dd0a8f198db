import os
import re
import sys

import klayout.db as db


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: stream_gds.py TECH_LYT MAP DEF TOP OUT --lef LEF... --gds GDS... [--allow-empty REGEX]")
    tech_file, map_file, def_file, top_name, out_file = sys.argv[1:6]
    lefs, gdss, allow_empty = [], [], None
    target = None
    for argument in sys.argv[6:]:
        if argument in ("--lef", "--gds", "--allow-empty"):
            target = argument
        elif target == "--lef":
            lefs.append(os.path.abspath(argument))
        elif target == "--gds":
            gdss.append(os.path.abspath(argument))
        elif target == "--allow-empty":
            allow_empty = re.compile(argument)
        else:
            sys.exit(f"stream_gds: unexpected argument {argument}")
    for path in [tech_file, map_file, def_file] + lefs + gdss:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: missing {path}")

    # Every path absolute: the technology's own LEF and map entries would
    # count from the DEF's folder and lose the vias with only a warning.
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.map_file = os.path.abspath(map_file)
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"stream_gds: no cell {top_name} in {def_file}")

    # CELL LAYOUTS
    # The DEF reader makes an abstract cell for every LEF macro. They are
    # emptied so that the GDS files give their drawn contents.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    # A later file replaces a cell of the same name, so the standard cells
    # inside a hardened block's layout are not drawn twice.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in gdss:
        layout.read(path, gds_options)

    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top_name)
    result_top.copy_tree(layout.cell(top_name))

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not (allow_empty and allow_empty.match(cell.name)):
            print(f"stream_gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"stream_gds: orphan cell {cell.name}")
            errors += 1
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
    print(f"stream_gds: {result.cells()} cells, {vias} via cells")
    if vias == 0:
        print("stream_gds: no via cell in the layout")
        errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} errors, {out_file} not written")
    result.write(out_file)
    print(f"stream_gds: wrote {out_file}")


main()
