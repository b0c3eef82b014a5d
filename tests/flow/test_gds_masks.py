#!/usr/bin/env python3
"""The mask comparison on the release GDS, on edited copies of it and on small made-up files.

usage: test_gds_masks.py REFERENCE.gds WORK_DIR
"""
import os
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
MASKS = os.path.join(HERE, "..", "..", "scripts", "gds_masks.py")
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]
MOVED_CELL = "sg13g2_inv_1"


def start(work, name, gds, reference, allow=()):
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    command = [sys.executable, MASKS, "--gds", gds, "--reference", reference,
               "--out", os.path.join(folder, "masks.tsv")]
    for layer in allow:
        command += ["--allow", layer]
    log = os.path.join(folder, "masks.log")
    handle = open(log, "w")
    return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle, log


def finish(job):
    process, handle, log = job
    status = process.wait()
    handle.close()
    lines = open(log).read().splitlines()
    verdict = next((line for line in lines if line.startswith(("PASS", "FAIL"))), "")
    return status, verdict, lines


def run(work, name, gds, reference, allow=()):
    return finish(start(work, name, gds, reference, allow))


def table(work, name):
    rows = {}
    path = os.path.join(work, name, "masks.tsv")
    if not os.path.exists(path):
        return rows
    for line in open(path).read().splitlines()[1:]:
        layer, datatype, layer_name, differs, count, area, present = line.split("\t")
        rows[(int(layer), int(datatype))] = (layer_name, differs, int(count))
    return rows


def said(verdict, lines):
    return verdict or (lines[-1] if lines else "no output")


def copy_with(reference, path, edit):
    layout = db.Layout()
    layout.read(reference)
    top = layout.top_cell()
    note = edit(layout, top)
    layout.write(path)
    return note


def move_cell(layout, top):
    master = layout.cell(MOVED_CELL)
    instance = next((instance for instance in top.each_inst()
                     if master and instance.cell_index == master.cell_index()), None)
    if instance is None:
        return None
    # The flow's GDS keeps the instance name in property 1
    name = instance.property(1) or "unnamed"
    where = instance.dcplx_trans.disp
    instance.transform(db.Trans(db.Vector(int(round(2.88 / layout.dbu)), 0)))
    return f"{MOVED_CELL} {name} at {where} moved 2.88 um east"


def move_metal2(layout, top):
    shape = next(iter(top.shapes(layout.layer(10, 0)).each()), None)
    if shape is None:
        return None
    before = shape.dbbox()
    shape.transform(db.Trans(db.Vector(0, int(round(2.0 / layout.dbu)))))
    return f"Metal2 shape {before} moved 2 um north"


def small(path, dbu=0.001, tops=1, extra=None, text_at=(1.0, 1.0)):
    """A two-cell layout with an Activ box, a Metal2 box and a Metal2 label."""
    layout = db.Layout()
    layout.dbu = dbu
    leaf = layout.create_cell("leaf")
    leaf.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 1, 1))
    for index in range(tops):
        top = layout.create_cell(f"top{index}")
        top.insert(db.DCellInstArray(leaf.cell_index(), db.DTrans(db.DVector(5, 5))))
        top.shapes(layout.layer(10, 0)).insert(db.DBox(0, 0, 4, 0.5))
        top.shapes(layout.layer(10, 25)).insert(db.DText("in", db.DTrans(db.DVector(*text_at))))
        if extra:
            top.shapes(layout.layer(*extra)).insert(db.DBox(10, 10, 11, 11))
    layout.write(path)
    return path


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    reference, work = sys.argv[1:]
    os.makedirs(work, exist_ok=True)
    results = []

    def check(name, ok, text):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")

    # The three comparisons of the full chip run side by side: the release
    # against itself, a copy with one standard cell moved by six sites, and
    # a copy with one Metal2 shape of the top cell moved up by 2 um
    moved = os.path.join(work, "moved_cell", "moved_cell.gds")
    os.makedirs(os.path.dirname(moved), exist_ok=True)
    moved_note = copy_with(reference, moved, move_cell) or f"no {MOVED_CELL} in the top cell"
    metal2 = os.path.join(work, "moved_metal2", "moved_metal2.gds")
    os.makedirs(os.path.dirname(metal2), exist_ok=True)
    metal2_note = copy_with(reference, metal2, move_metal2) or "no Metal2 shape in the top cell"
    jobs = {"self": start(work, "self", reference, reference),
            "moved_cell": start(work, "moved_cell", moved, reference, METALS),
            "moved_metal2": start(work, "moved_metal2", metal2, reference, METALS)}

    status, verdict, lines = finish(jobs["self"])
    rows = table(work, "self")
    ok = status == 0 and verdict == "PASS no layer differs" and bool(rows) \
        and all(row[1] == "no" for row in rows.values())
    check("self", ok, f"{len(rows)} layer/datatype pairs, {said(verdict, lines)}")

    status, verdict, lines = finish(jobs["moved_cell"])
    ok = status == 1 and verdict.startswith("FAIL") and "Activ.drawing" in verdict and "GatPoly.drawing" in verdict
    check("moved_cell", ok, f"{moved_note}, {said(verdict, lines)}")

    status, verdict, lines = finish(jobs["moved_metal2"])
    note = metal2_note
    rows = table(work, "moved_metal2")
    differing = sorted(row[0] for row in rows.values() if row[1] == "yes")
    ok = status == 0 and verdict == "PASS only allowed layers differ, new masks: Metal2" \
        and differing == ["Metal2.drawing"]
    check("moved_metal2", ok, f"{note}, {said(verdict, lines)}")

    # Small made-up files
    small_dir = os.path.join(work, "small")
    os.makedirs(small_dir, exist_ok=True)
    plain = small(os.path.join(small_dir, "plain.gds"))

    status, verdict, lines = run(work, "missing", os.path.join(small_dir, "absent.gds"), plain)
    check("missing", status == 1 and "does not exist" in verdict, said(verdict, lines))

    status, verdict, lines = run(work, "dbu", small(os.path.join(small_dir, "dbu.gds"), dbu=0.0005), plain)
    check("dbu", status == 1 and "database units differ" in verdict, said(verdict, lines))

    status, verdict, lines = run(work, "two_tops", small(os.path.join(small_dir, "two_tops.gds"), tops=2), plain)
    check("two_tops", status == 1 and "2 top cells" in verdict, said(verdict, lines))

    status, verdict, lines = run(work, "unnamed", small(os.path.join(small_dir, "unnamed.gds"), extra=(240, 7)),
                                 plain, METALS)
    rows = table(work, "unnamed")
    ok = status == 1 and verdict.endswith("differ: 240/7") and rows.get((240, 7)) == ("-", "yes", 1)
    check("unnamed", ok, said(verdict, lines))

    status, verdict, lines = run(work, "label", small(os.path.join(small_dir, "label.gds"), text_at=(1.5, 1.0)), plain)
    rows = table(work, "label")
    ok = status == 1 and verdict.endswith("differ: Metal2.text (10/25)") \
        and rows.get((10, 25)) == ("Metal2.text", "yes", 2)
    check("label", ok, said(verdict, lines))

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
