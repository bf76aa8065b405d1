#!/usr/bin/env python3
"""Streams the routed DEF out with KLayout and merges the layouts of the standard cells and SRAMs into it."""

import argparse
import os

import klayout.db as db

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/ihp-sg13g2"))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    # DEF with the platform's LEFs; library cells stay empty and are filled from their own GDS below
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.lef_files = [os.path.join(PLATFORM, "lef/sg13g2_tech.lef"), os.path.join(PLATFORM, "lef/sg13g2_stdcell.lef")] + \
        [os.path.join(KIT, f"sg13g2_sram/lef/{name}.lef") for name in SRAMS]
    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    top = layout.top_cell()

    libraries = [os.path.join(PLATFORM, "gds/sg13g2_stdcell.gds")] + \
        [os.path.join(KIT, f"sg13g2_sram/gds/{name}.gds") for name in SRAMS]
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in libraries:
        layout.read(path, merge)

    # Every placed cell must now have a layout of its own
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).is_empty()})
    if empty:
        raise SystemExit(f"cells without a layout: {' '.join(empty)}")

    # One top cell: library cells that the DEF never placed are dropped
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.gds)
    print(f"merge_gds: {top.name} with {sum(1 for _ in top.each_inst())} instances, {len(libraries)} libraries, "
          f"{args.gds}")


if __name__ == "__main__":
    main()
