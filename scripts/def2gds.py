#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts merged in."""

import argparse
import os
import sys

import klayout.db as db


def kit_paths(pdk):
    ref = os.path.join(pdk, "libs.ref")
    return {
        "map": os.path.join(pdk, "libs.tech", "klayout", "tech", "sg13g2.map"),
        "tech_lef": os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        "cell_lef": os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        "cell_gds": os.path.join(ref, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
        "sram_lef": os.path.join(ref, "sg13g2_sram", "lef"),
        "sram_gds": os.path.join(ref, "sg13g2_sram", "gds"),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="rsmp")
    parser.add_argument("--macro", action="append", default=[], help="SRAM master name")
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    args = parser.parse_args()

    kit = kit_paths(args.pdk)
    lefs = [kit["tech_lef"], kit["cell_lef"]]
    gds_sources = [kit["cell_gds"]]
    for name in args.macro:
        lefs.append(os.path.join(kit["sram_lef"], name + ".lef"))
        gds_sources.append(os.path.join(kit["sram_gds"], name + ".gds"))
    for path in lefs + gds_sources + [kit["map"], args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"def2gds: missing {path}")

    # Cell and SRAM layouts replace the LEF abstracts by name
    macro_layouts = []
    for path in gds_sources:
        layout = db.Layout()
        layout.read(path)
        macro_layouts.append(layout)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = kit["map"]
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.macro_layouts = macro_layouts
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_net_names = False
    config.produce_inst_names = False
    config.dbu = 0.001

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def2gds: no cell {args.top} in {args.def_file}")

    # Every instantiated master must have come with a layout
    masters = {inst.cell.name for inst in top.each_inst()}
    empty = sorted(name for name in masters if layout.cell(name).is_empty())
    if empty:
        sys.exit("def2gds: masters without a layout: " + " ".join(empty[:20]))

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.is_top():
            cell.prune_cell()

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_max_cellname_length = 32000
    # Zero dates, so that a rebuild from the same DEF gives the same file
    save.gds2_write_timestamps = False
    layout.write(args.gds, save)
    print(f"def2gds: {len(masters)} masters, {top.child_instances()} instances, wrote {args.gds}")


if __name__ == "__main__":
    main()
