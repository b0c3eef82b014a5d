#!/usr/bin/env python3
"""Mask comparison of a final GDS with a reference GDS, layer by layer.

usage: gds_masks.py --gds FINAL.gds --reference REFERENCE.gds [--allow LAYER ...]
                    [--lyp sg13g2.lyp] [--threads N] --out MASKS.tsv
"""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_LYP = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
TEXT_KEY = 1


class CheckError(Exception):
    pass


def kit_layers(path):
    """Names of the kit's layer/datatype pairs and the GDS layer number of each kit layer."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer properties {path}: {error}")
    names = {}
    numbers = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if not source or not name:
            continue
        layer, datatype = int(source.group(1)), int(source.group(2))
        names[(layer, datatype)] = name
        numbers.setdefault(name.split(".")[0], layer)
    if not names:
        raise CheckError(f"no layer names in {path}")
    return names, numbers


def load(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])}), not one")
    return layout, tops[0]


def present_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        if top.begin_shapes_rec(index).at_end():
            continue
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layers


def shapes(top, index, store):
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def has_texts(top, index):
    if index is None:
        return False
    found = top.begin_shapes_rec(index)
    found.shape_flags = db.Shapes.STexts
    return not found.at_end()


def texts(top, index, store):
    if index is None:
        return db.Region()
    return db.Texts(top.begin_shapes_rec(index), store).polygons(1, TEXT_KEY)


def compare(top, index, reference_top, reference_index, store):
    """XOR polygon count, XOR area (dbu2) and text difference count of one layer/datatype."""
    # The deep XOR leaves a difference cut at the cell borders of either
    # file, so it is flattened and merged to count the same both ways round
    difference = shapes(top, index, store) ^ shapes(reference_top, reference_index, store)
    difference = difference.flatten().merged()

    # Each text becomes a 2 x 2 dbu box that carries its string, and the
    # booleans only subtract boxes with the same string
    text_count = 0
    if has_texts(top, index) or has_texts(reference_top, reference_index):
        ours = texts(top, index, store)
        theirs = texts(reference_top, reference_index, store)
        same = db.Region.SamePropertiesConstraint
        text_count = ours.dup().not_with(theirs, same).count() + theirs.dup().not_with(ours, same).count()
    return difference.count(), difference.area(), text_count


def pair_name(names, numbers_named, layer, datatype):
    if (layer, datatype) in names:
        return names[(layer, datatype)]
    return numbers_named.get(layer, "")


def label(name, layer, datatype):
    return f"{name} ({layer}/{datatype})" if name else f"{layer}/{datatype}"


def run(args):
    started = time.time()
    lyp = args.lyp
    if not lyp:
        if not os.environ.get("PDK_ROOT"):
            raise CheckError("PDK_ROOT is not set and no --lyp given")
        lyp = os.path.join(os.environ["PDK_ROOT"], KIT_LYP)
    names, numbers = kit_layers(lyp)
    numbers_named = {layer: name for name, layer in numbers.items()}

    # Allowed layers by kit name
    by_lower = {name.lower(): name for name in numbers}
    allowed = {}
    for name in args.allow:
        if name.lower() not in by_lower:
            raise CheckError(f"--allow {name} is not a layer of the kit")
        kit_name = by_lower[name.lower()]
        allowed[numbers[kit_name]] = kit_name

    layout, top = load(args.gds)
    reference_layout, reference_top = load(args.reference)
    if abs(layout.dbu - reference_layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: {layout.dbu} um in {args.gds}, "
                         f"{reference_layout.dbu} um in {args.reference}")
    print(f"gds_masks: {args.gds} (top {top.name}) against {args.reference} (top {reference_top.name}), "
          f"{args.threads} threads")

    ours = present_layers(layout, top)
    theirs = present_layers(reference_layout, reference_top)
    store = db.DeepShapeStore()
    store.threads = args.threads
    dbu_area = layout.dbu * layout.dbu

    # Layer by layer
    rows = []
    for layer, datatype in sorted(set(ours) | set(theirs)):
        name = pair_name(names, numbers_named, layer, datatype)
        count, area, text_count = compare(top, ours.get((layer, datatype)),
                                          reference_top, theirs.get((layer, datatype)), store)
        if (layer, datatype) not in theirs:
            present = "gds"
        elif (layer, datatype) not in ours:
            present = "reference"
        else:
            present = "both"
        differs = count + text_count > 0 or present != "both"
        rows.append((layer, datatype, name, differs, count, text_count, area * dbu_area, present))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("layer\tdatatype\tname\tdiffers\tcount\tarea_um2\tpresent\n")
        for layer, datatype, name, differs, count, text_count, area, present in rows:
            out.write(f"{layer}\t{datatype}\t{name or '-'}\t{'yes' if differs else 'no'}\t{count + text_count}\t"
                      f"{area:.4f}\t{present}\n")

    # Summary
    for layer, datatype, name, differs, count, text_count, area, present in rows:
        if not differs:
            continue
        where = "" if present == "both" else f", only in the {present}"
        print(f"  {label(name, layer, datatype):28s} {count} polygons ({area:.4f} um2), {text_count} texts{where}")
    differing = [row for row in rows if row[3]]
    refused = [row for row in differing if row[0] not in allowed]
    print(f"{len(rows)} layer/datatype pairs, {len(differing)} differ, {time.time() - started:.0f} s")
    if refused:
        print("FAIL not allowed to differ: " + ", ".join(label(row[2], row[0], row[1]) for row in refused))
        return 1
    if not differing:
        print("PASS no layer differs")
        return 0
    masks = sorted({row[0] for row in differing})
    print("PASS only allowed layers differ, new masks: " + " ".join(allowed[layer] for layer in masks))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="final GDS")
    parser.add_argument("--reference", required=True, help="reference GDS")
    parser.add_argument("--allow", action="append", default=[], metavar="LAYER",
                        help="kit layer that may differ, every datatype (Metal1, Via1, ...)")
    parser.add_argument("--lyp", help="kit layer properties; default $PDK_ROOT/" + KIT_LYP)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True, help="TSV of every layer/datatype")
    args = parser.parse_args()
    try:
        return run(args)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
