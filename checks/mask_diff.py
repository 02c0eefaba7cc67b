#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

LAYER_NAME = re.compile(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>")


class Miss(Exception):
    pass


def read_layer_names(layer_map):
    """Mask names by GDS layer number, from the layer properties beside the technology file."""
    technology = Path(layer_map)
    if not technology.is_file():
        raise Miss(f"no technology file {technology}")
    properties = re.search(r"<layer-properties_file>\s*(\S+?)\s*</layer-properties_file>", technology.read_text())
    if not properties:
        raise Miss(f"{technology} names no layer properties file")
    path = technology.parent / properties.group(1)
    if not path.is_file():
        raise Miss(f"no layer properties file {path}")
    names = {}
    for layer, _, name, _ in LAYER_NAME.findall(path.read_text()):
        names.setdefault(int(layer), name)
    if not names:
        raise Miss(f"{path} names no layer")
    return names


def read_layout(path):
    if not Path(path).is_file():
        raise Miss(f"no GDS file {path}")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Miss(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def texts(layout, top, index):
    found = []
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_text():
            text = shape.text.transformed(shapes.trans())
            found.append((text.string, text.x, text.y))
        shapes.next()
    return sorted(found)


def compare(before_path, after_path, names, allowed):
    """Changed area in um2 and changed text count of each layer and datatype."""
    before, before_top = read_layout(before_path)
    after, after_top = read_layout(after_path)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise Miss(f"the database units differ: {before.dbu} and {after.dbu}")
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    store = db.DeepShapeStore()
    rows = []
    for layer, datatype in sorted(keys):
        regions = []
        labels = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                labels.append([])
                continue
            regions.append(db.Region(top.begin_shapes_rec(index), store))
            labels.append(texts(layout, top, index))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        changed_texts = len(set(labels[0]) ^ set(labels[1]))
        if area > 0 or changed_texts:
            name = names.get(layer, f"layer {layer}")
            rows.append((name, layer, datatype, area, changed_texts, name in allowed))
    return rows


def check(before, after, layer_map, allowed, report):
    names = read_layer_names(layer_map)
    unknown = [name for name in allowed if name not in names.values()]
    if unknown:
        raise Miss(f"allowed layers {unknown} are not in the layer map")
    rows = compare(before, after, names, set(allowed))
    lines = [f"mask_diff: {before} against {after}"]
    for name, layer, datatype, area, changed_texts, ok in rows:
        lines.append(f"mask_diff: {name} ({layer}/{datatype}) changed area {area:.4f} um2, {changed_texts} texts changed"
                     + ("" if ok else ", not allowed"))
    masks = sorted({row[0] for row in rows}, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0))
    lines.append(f"mask_diff: masks changed: {', '.join(masks) if masks else 'none'}")
    bad = sorted({row[0] for row in rows if not row[5]})
    if bad:
        lines.append(f"mask_diff: FAIL, layers outside {' '.join(allowed)} differ: {', '.join(bad)}")
    else:
        lines.append(f"mask_diff: PASS, every changed layer is one of {' '.join(allowed)}")
    text = "\n".join(lines)
    print(text)
    if report:
        Path(report).parent.mkdir(parents=True, exist_ok=True)
        Path(report).write_text(text + "\n")
    return not bad


def write_case(path, move_cell=False, extra_m1=False, new_wire=False):
    """A top with two placed copies of a small cell (active, gate and M1) and M2 and V1 wires."""
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("INVx1_case")
    for layer, box in ((11, (0, 0, 800, 400)), (7, (300, 0, 400, 1080)), (19, (100, 100, 700, 200))):
        cell.shapes(layout.layer(layer, 0)).insert(db.Box(*box))
    top = layout.create_cell("top")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(4000 if not move_cell else 4216, 0)))
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 120, 5000, 180))
    top.shapes(layout.layer(21, 0)).insert(db.Box(120, 120, 180, 180))
    if new_wire:
        top.shapes(layout.layer(20, 0)).insert(db.Box(0, 600, 5000, 660))
        top.shapes(layout.layer(21, 0)).insert(db.Box(4120, 600, 4180, 660))
    if extra_m1:
        top.shapes(layout.layer(19, 0)).insert(db.Box(4100, 300, 4700, 360))
    layout.write(str(path))


def self_test(layer_map, allowed, work):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    base = work / "base.gds"
    write_case(base)
    cases = [
        ("wire_change.gds", {"new_wire": True}, True),
        ("cell_moved.gds", {"move_cell": True}, False),
        ("m1_shape_added.gds", {"extra_m1": True}, False),
        ("same.gds", {}, True),
    ]
    failures = 0
    for name, options, should_pass in cases:
        path = work / name
        write_case(path, **options)
        try:
            passed = check(base, path, layer_map, allowed, None)
        except Miss as miss:
            print(f"mask_diff: {miss}")
            passed = False
        if passed != should_pass:
            print(f"mask_diff: self-test case {name} {'passed' if passed else 'failed'}, expected the opposite")
            failures += 1
    try:
        check(base, work / "missing.gds", layer_map, allowed, None)
        print("mask_diff: self-test case missing.gds passed, expected a failure")
        failures += 1
    except Miss as miss:
        print(f"mask_diff: {miss} (expected)")
    if failures:
        print(f"mask_diff: self-test FAIL, {failures} cases wrong")
        return False
    print("mask_diff: self-test PASS, a wire change passes, a moved cell, an added M1 shape and a missing file fail")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before")
    parser.add_argument("--after")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--allowed", action="append", required=True, help="a mask name that may change")
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/checks/masks")
    args = parser.parse_args()
    try:
        if args.self_test:
            passed = self_test(args.layer_map, args.allowed, args.work)
        else:
            if not args.before or not args.after:
                raise Miss("--before and --after are needed")
            passed = check(args.before, args.after, args.layer_map, args.allowed, args.report)
    except Miss as miss:
        print(f"mask_diff: FAIL, {miss}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
