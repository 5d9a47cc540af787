#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts and layouts of the memories.

Usage: stream_gds.py macros OUT_DIR MACRO.lef..
       stream_gds.py merge DEF OUT.gds CELLS.gds.. -- LEF..
"""
import os
import sys

import klayout.db as db

KIT = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TECH_FILE = os.path.join(KIT, "KLayout", "asap7.lyt")
TECH_LEF = os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")
SUPPLY_SPACING_UM = 0.040


def load_options(lefs):
    technology = db.Technology()
    technology.load(TECH_FILE)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths count from the folder of the file being read, so they are given whole.
    config.lef_files = [TECH_LEF] + [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    return options


def macro_layouts(out_dir, lefs):
    """One GDS for each memory: outline, pins with labels, and the pins' metal.

    The LEF blocks M1 to M4 over the whole macro. That blockage is not drawn as metal, since it
    would join every pin, so the memories stand in the GDS as black boxes with their pins.
    """
    os.makedirs(out_dir, exist_ok=True)
    for lef in lefs:
        name = os.path.splitext(os.path.basename(lef))[0]
        layout = db.Layout()
        options = load_options([])
        options.lefdef_config.produce_obstructions = False
        layout.read(lef, options)
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"stream_gds: {lef} holds no macro {name}")

        # Pin metal on the drawing datatype
        # The LEF's supply bars start 24 nm from the signal pins at the pin edge, under the
        # 40 nm spacing of M4, so their metal is drawn back from every signal pin by the
        # spacing. Only the bars' ends move, far from the vias of the grid.
        spacing = int(round(SUPPLY_SPACING_UM / layout.dbu))
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != 251:
                continue
            pins = db.Region(cell.begin_shapes_rec(index))
            supply = pins.with_bbox_width(int(round(1.0 / layout.dbu)), None, False)
            signal = pins - supply
            drawing = layout.layer(info.layer, 0)
            cell.shapes(drawing).insert(signal)
            cell.shapes(drawing).insert(supply - signal.sized(spacing, spacing * 25, 2))

        for other in [c for c in layout.each_cell() if c.cell_index() != cell.cell_index()]:
            if not other.is_top():
                continue
            if other.name != name:
                other.delete()
        layout.write(os.path.join(out_dir, f"{name}.gds"))
        print(f"macro layout: {name}, {cell.bbox().width() * layout.dbu:.3f} x "
              f"{cell.bbox().height() * layout.dbu:.3f} um")


def merge(def_file, out_file, cell_files, lefs):
    layout = db.Layout()
    options = load_options(lefs)
    # Every cell of the DEF comes in empty and takes its layout from the GDS files below.
    options.lefdef_config.macro_resolution_mode = 2
    layout.read(def_file, options)
    top = layout.top_cell()
    # A LEF that the reader did not find leaves its macros as dummies of the wrong size.
    for lef in lefs:
        if not os.path.isfile(lef):
            sys.exit(f"stream_gds: no LEF {lef}")

    # A hardened block's GDS is copied in whole, under new names for its inner cells. Read into
    # the same layout, its kit cells were drawn a second time over the kit's own, and its vias
    # took the top's via cells of the same name, whose M6 edges lie 0.25 nm apart, so the
    # sign-off found the slice not drawn as in its library. Library files only fill the cells
    # that no file has drawn yet.
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for cell_file in cell_files:
        source = db.Layout()
        source.read(cell_file)
        tops = list(source.top_cells())
        if len(tops) == 1 and not tops[0].is_leaf() and layout.has_cell(tops[0].name):
            target = layout.cell(tops[0].name)
            target.copy_tree(tops[0])
            target.ghost_cell = False
        else:
            layout.read(cell_file, cell_options)

    # Cells whose layout no file gave
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells without layout, such as {sorted(empty)[:5]}")

    # Only the design and its cells are written, not the unused cells of the libraries.
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in [c for c in layout.each_cell() if c.cell_index() not in keep and c.is_top()]:
        cell.prune_cell()
    layout.write(out_file)
    print(f"gds: {out_file}, top {top.name}, {len(keep) - 1} cells, "
          f"{top.bbox().width() * layout.dbu:.3f} x {top.bbox().height() * layout.dbu:.3f} um")


def main(argv):
    if len(argv) >= 3 and argv[1] == "macros":
        macro_layouts(argv[2], argv[3:])
    elif len(argv) >= 4 and argv[1] == "merge" and "--" in argv:
        split = argv.index("--")
        merge(argv[2], argv[3], argv[4:split], argv[split + 1:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
