#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def masters_in_def(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"merge_gds: no COMPONENTS section in {path}")
    return set(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))


def macros_in_lef(path):
    return set(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M))


def main():
    parser = argparse.ArgumentParser(description="Stream the final DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--platform", required=True, help="the flow's platform folder")
    parser.add_argument("--allow-empty", default="", help="regular expression of masters that have no layout")
    parser.add_argument("--output", required=True, help="GDS file to write")
    args = parser.parse_args()

    platform = Path(args.platform).resolve()
    lef_dir = platform / "lef"
    technology_lef = lef_dir / "asap7_tech_1x_201209.lef"
    cell_lefs = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    cell_gds = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

    # LIBRARIES
    # The LEF paths are given in full: the technology file's own count from the
    # DEF's folder, and a missed LEF drops the vias with only a warning.
    masters = masters_in_def(args.def_file)
    known = set()
    for lef in cell_lefs:
        known |= macros_in_lef(lef)
    macro_lefs = []
    for master in sorted(masters - known):
        lef = lef_dir / f"{master}.lef"
        if not lef.exists():
            raise SystemExit(f"merge_gds: no LEF for {master} in {lef_dir}")
        macro_lefs.append(lef)

    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path) for path in [technology_lef, *cell_lefs, *macro_lefs]]
    options.lefdef_config.read_lef_with_def = False

    # DEF
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = 0
    vias = 0
    for instance in top.each_inst():
        if instance.cell.name in masters:
            placed += 1
        else:
            vias += 1
    print(f"merge_gds: {top.name} from the DEF, {placed} cells of {len(masters)} masters, {vias} via instances")
    if vias == 0:
        raise SystemExit("merge_gds: the DEF gave no vias; check the LEF files")

    # CELL LAYOUTS
    # The masters' LEF views are emptied and filled from the kit's GDS.
    for master in masters:
        cell = layout.cell(master)
        if cell is None:
            raise SystemExit(f"merge_gds: master {master} is missing from the streamed DEF")
        cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for gds in cell_gds:
        layout.read(str(gds), merge)

    # Library cells that the design does not use came in as top cells.
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(index, -1)

    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(master for master in masters if layout.cell(master).is_empty())
    unexpected = [master for master in empty if not (allow_empty and allow_empty.fullmatch(master))]
    if unexpected:
        raise SystemExit(f"merge_gds: no layout for {', '.join(unexpected)}")
    if empty:
        print(f"merge_gds: left empty as allowed: {', '.join(empty)}")

    if len(layout.top_cells()) != 1:
        raise SystemExit(f"merge_gds: {len(layout.top_cells())} top cells after the merge")
    duplicates = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        duplicates.setdefault((info.layer, info.datatype), []).append(index)
    merged = [key for key, indexes in duplicates.items() if len(indexes) > 1]
    if merged:
        raise SystemExit(f"merge_gds: layers read twice under different names: {merged}")

    # WRITE
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"merge_gds: wrote {args.output}, {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
