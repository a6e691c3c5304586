# Layer-by-layer comparison of two GDS files

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db


def say(message):
    print(f"gds_layers: {message}", flush=True)


def layer_names(path):
    # Read the layer names of the kit's layer properties, as "Metal1.drawing" for 8/0
    names = {}
    text = Path(path).read_text()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
        layer, datatype = (int(value) for value in source.split("/"))
        names[(layer, datatype)] = name
    return names


def special_nets(path):
    # Return the DEF's power grid, its SPECIALNETS section
    text = path.read_text()
    start = re.search(r"^SPECIALNETS \d+ ;", text, re.M)
    end = re.search(r"^END SPECIALNETS", text, re.M)
    if not start or not end:
        raise RuntimeError(f"no SPECIALNETS section in {path}")
    return text[start.start():end.end()]


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells, not one")
    return tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--names", type=Path, required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--allowed", nargs="+", required=True, help="layer names that may differ")
    parser.add_argument("--layers", nargs="+", help="compare only these layer names")
    parser.add_argument("--defs", nargs=2, type=Path, help="DEF files of both layouts, whose power grids must match")
    parser.add_argument("--out", type=Path, help="tab-separated table of every layer")
    args = parser.parse_args()
    started = time.time()

    # Compare the power grids of both DEF files
    failures = []
    if args.defs:
        grids = [special_nets(path) for path in args.defs]
        lines = [grid.count("\n") for grid in grids]
        if grids[0] == grids[1]:
            say(f"power grid of {args.defs[1]} equals that of {args.defs[0]}, {lines[0]} lines")
        else:
            failures.append(f"the power grid (SPECIALNETS) of {args.defs[1]} differs from {args.defs[0]}")

    # Read both files and the layer names
    for path in (args.before, args.after, args.names):
        if not path.is_file():
            raise RuntimeError(f"no file {path}")
    names = layer_names(args.names)
    if not names:
        raise RuntimeError(f"no layer names in {args.names}")
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)
        say(f"read {path}: {layout.layers()} layers, {layout.cells()} cells ({time.time() - started:.0f} s)")
    before, after = layouts
    if before.dbu != after.dbu:
        raise RuntimeError(f"database units differ: {before.dbu} and {after.dbu}")
    tops = [top_cell(before, args.before), top_cell(after, args.after)]

    # Compare every layer of either file, flattened hierarchically
    store = db.DeepShapeStore()
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    if args.layers:
        keys = [key for key in keys if names.get(key, "unnamed").split(".")[0] in args.layers]
        if not keys:
            raise RuntimeError(f"neither file has a layer named {' or '.join(args.layers)}")
    rows = []
    for layer, datatype in keys:
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store)
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        count = difference.count()
        name = names.get((layer, datatype), "unnamed")
        rows.append((layer, datatype, name, regions[0].count(), regions[1].count(), count, area))
        if count:
            say(f"{layer}/{datatype} {name}: {count} polygons differ, {area:.3f} um2")
    say(f"{len(keys)} layers compared ({time.time() - started:.0f} s)")

    # Judge the changed layers against the allowed ones
    changed = [row for row in rows if row[5]]
    outside = [row for row in changed if row[2].split(".")[0] not in args.allowed]
    print()
    print(f"{'layer':<8} {'name':<20} {'before':>9} {'after':>9} {'differ':>7} {'area um2':>10}")
    for layer, datatype, name, count_before, count_after, count, area in rows:
        if count:
            print(f"{layer:>3}/{datatype:<4} {name:<20} {count_before:>9} {count_after:>9} {count:>7} {area:>10.3f}")
    print()
    if args.out:
        lines = ["layer\tdatatype\tname\tpolygons_before\tpolygons_after\tpolygons_differing\tarea_um2"]
        lines += ["\t".join(str(value) for value in row[:6]) + f"\t{row[6]:.3f}" for row in rows]
        args.out.write_text("\n".join(lines) + "\n")
        say(f"wrote {args.out}")
    masks = sorted({row[2].split(".")[0] for row in changed})
    say(f"{len(changed)} of {len(rows)} layers differ: {', '.join(masks) if masks else 'none'}")
    failures += [f"{row[0]}/{row[1]} {row[2]} differs, outside {' '.join(args.allowed)}" for row in outside]
    if failures:
        for failure in failures:
            print(f"gds_layers: FAIL {failure}")
        print("gds_layers: FAIL")
        sys.exit(1)
    print("gds_layers: PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"gds_layers: FAIL {type(error).__name__}: {error}")
        print("gds_layers: FAIL")
        sys.exit(1)
