import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology.technology_from_xml(open(args.tech).read())
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # LEF paths in the technology file count from the DEF's folder, so every LEF is named here
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    # macros stay empty cells, to be filled from the GDS libraries below
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: no cell {args.top} in {args.def_file}")

    # cells that a library already gave keep that layout; a partition's copy of the kit's cells is skipped
    library_options = db.LoadLayoutOptions()
    library_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        layout.read(gds, library_options)

    used = [layout.cell(index) for index in top.called_cells()]
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in used if cell.is_empty() or cell.is_ghost_cell())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        if name not in missing:
            print(f"empty cell {name}: allowed")
    if missing:
        sys.exit(f"error: {len(missing)} cells have no layout: {' '.join(missing[:20])}")

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"wrote {args.out}: {len(used)} cells under {args.top}, {len(empty)} left empty")


if __name__ == "__main__":
    main()
