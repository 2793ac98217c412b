"""Layers on which two GDS files of the same block differ, with the area of the difference.

usage: mask_diff.py BEFORE.gds AFTER.gds TOP REPORT
"""
import sys

import klayout.db as db


def main():
    before_path, after_path, top, report_path = sys.argv[1:5]
    before = db.Layout()
    before.read(before_path)
    after = db.Layout()
    after.read(after_path)

    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = 4
    rows = []
    for layer, datatype in sorted(layers):
        index_before = before.find_layer(layer, datatype)
        index_after = after.find_layer(layer, datatype)
        region_before = db.Region(before.top_cell().begin_shapes_rec(index_before), store) \
            if index_before is not None else db.Region()
        region_after = db.Region(after.top_cell().begin_shapes_rec(index_after), store) \
            if index_after is not None else db.Region()
        difference = region_before ^ region_after
        area = difference.area() * before.dbu * before.dbu
        rows.append((layer, datatype, difference.count(), area))

    if before.top_cell().name != top or after.top_cell().name != top:
        sys.exit(f"mask_diff: top cells {before.top_cell().name} and {after.top_cell().name}, not {top}")
    with open(report_path, "w") as report:
        report.write("layer datatype shapes_differing area_um2\n")
        for layer, datatype, count, area in rows:
            report.write(f"{layer} {datatype} {count} {area:.3f}\n")
    changed = [f"{layer}/{datatype}" for layer, datatype, count, _ in rows if count]
    print(f"mask_diff: {len(rows)} layers compared, {len(changed)} differ: {' '.join(changed)}")


if __name__ == "__main__":
    main()
