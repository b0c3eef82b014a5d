"""The registers case: its steps of release 1.5 stand unchanged and in order, and the steps added after them
reach both halves of the road, coordinate and matrix tables (model/gen_cases.py, both_halves)."""

import hashlib
import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import koyukuk_model as model  # noqa: E402

CASE = ROOT / "tests" / "cases" / "registers"

# Release 1.5's registers case: the sha256 of each file's entries (the lines after the header and the count).
# Its script held 727 steps, the last of them END, and its tables file 146 entries.
RELEASE_15_FILES = {
    "counters.hex": "69933dfe93c08433",
    "expected.hex": "7ef0b534e95321cc",
    "regs.hex": "7d512fc4dee58b29",
    "roads.hex": "250a85a2c2fe891d",
    "strip0.hex": "59f60bd99165b127",
    "strip1.hex": "5c42590ed2023ae6",
    "strip2.hex": "e2d146a29f821779",
    "strip3.hex": "3cc4857fb7b8d3c1",
}
RELEASE_15_STEPS = 727
RELEASE_15_STEPS_HASH = "e0c6182e7f6fee08c8c16d6bfed15b22728f5396bedbf924478e4217780f4c47"
RELEASE_15_TABLE_ENTRIES = 146
RELEASE_15_TABLES_HASH = "29d25ade594dbbf4853f034b854d091f4e8cf32e862af6cc9d9e1db18290e568"
# the locked testbench reads at most this many script steps
MAX_STEPS = 1023

BANKED = (model.ROAD_TABLE, model.COORD_TABLE, model.MATRIX_TABLE)


def entries(path):
    """The lines after the header and the count"""
    return path.read_text().splitlines()[2:]


def digest(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def steps_of(folder):
    return [(int(line[0:2], 16), int(line[2:8], 16), int(line[8:16], 16), int(line[16:24], 16))
            for line in entries(folder / "script.hex")]


def table_entries(folder):
    return [(int(line[0:1], 16), int(line[1:2], 16), int(line[2:5], 16), int(line[5:], 16))
            for line in entries(folder / "tables.hex")]


def added_part(folder):
    """Checks the steps after release 1.5's; returns what they cover."""
    steps = steps_of(folder)
    added = steps[RELEASE_15_STEPS - 1:-1]
    loads = table_entries(folder)[RELEASE_15_TABLE_ENTRIES:]
    covered = {"pairs": {}, "lost": [], "runs": set()}

    # RUN cleared and the core idle before any table access
    assert added[0] == (gen_cases.OP_WRITE, gen_cases.CTRL, 0, 0)
    assert added[1][:2] == (gen_cases.OP_POLL, gen_cases.STATUS)

    def group(number):
        return [(kind, address, data) for g, kind, address, data in loads if g == number]

    # Groups written and read back: pairs at one offset in both halves, in both orders, with words that differ,
    # each earlier-written entry read back after its partner's write
    for op, number, _, _ in added:
        if op != gen_cases.OP_LOAD:
            continue
        written = group(number)
        position = added.index((gen_cases.OP_LOAD, number, 0, 0))
        scan = [step for step in added[:position] if step[0] == gen_cases.OP_SCAN_MODE]
        if scan and scan[-1][1] == 1:
            # a load in scan_mode: lost writes below entry 256 of the matrix table, read back by the group that
            # wrote the entry before
            for kind, address, data in written:
                if kind == model.MATRIX_TABLE and address < 256:
                    before = [d for g, k, a, d in loads if k == kind and a == address and g != number]
                    assert before and before[-1] != data
                    covered["lost"].append(address)
            continue
        assert (gen_cases.OP_READBACK, number, 0, 0) in added[position + 1:], f"group {number} not read back"
        for index, (kind, address, data) in enumerate(written):
            partner = address ^ 256
            later = [(a, d) for k, a, d in written[index + 1:] if k == kind and a == partner]
            if kind in BANKED and later and later[0][1] != data:
                covered["pairs"].setdefault(kind, set()).add("low first" if address < 256 else "high first")

    # Auto-increment runs across 255 to 256 and from 511 to 0, written and read
    kind = None
    for index, (op, a, b, _) in enumerate(added):
        if op == gen_cases.OP_WRITE and a == gen_cases.TBL_SEL:
            kind = b
        if op == gen_cases.OP_WRITE and a == gen_cases.TBL_ADDR and kind in BANKED:
            first = b
            # the data steps that follow, past the reads of TBL_ADDR at the wrap
            data = []
            for step in added[index + 1:]:
                if len(data) == 8:
                    break
                if step[1] in (gen_cases.TBL_DATA_LO, gen_cases.TBL_DATA_HI):
                    data.append(step)
                elif step[:2] != (gen_cases.OP_READ, gen_cases.TBL_ADDR):
                    break
            if len(data) == 8:
                mode = "write" if data[0][0] == gen_cases.OP_WRITE else "read"
                crossed = [(first + offset) % 512 for offset in range(4)]
                if 255 in crossed[:-1]:
                    covered["runs"].add((kind, "255 to 256", mode))
                if 511 in crossed[:-1]:
                    covered["runs"].add((kind, "511 to 0", mode))
    return covered


def test_release_15_steps_stand_in_order():
    for name, expected in RELEASE_15_FILES.items():
        assert digest(entries(CASE / name))[:16] == expected, name
    lines = entries(CASE / "script.hex")
    assert int((CASE / "script.hex").read_text().splitlines()[1], 16) == len(lines)
    assert digest(lines[:RELEASE_15_STEPS - 1]) == RELEASE_15_STEPS_HASH
    assert lines[-1] == "130000000000000000000000", "END is the last step"
    assert len(lines) <= MAX_STEPS
    assert digest(entries(CASE / "tables.hex")[:RELEASE_15_TABLE_ENTRIES]) == RELEASE_15_TABLES_HASH


def test_added_part_reaches_both_halves():
    covered = added_part(CASE)
    for kind in BANKED:
        assert covered["pairs"].get(kind) == {"low first", "high first"}, model.TABLE_NAMES[kind]
        for boundary in ("255 to 256", "511 to 0"):
            for mode in ("write", "read"):
                assert (kind, boundary, mode) in covered["runs"], (model.TABLE_NAMES[kind], boundary, mode)
    assert covered["lost"], "no lost write below matrix entry 256"


def test_added_part_check_fails_on_one_order(tmp_path):
    """The check above fails on a case whose matrix pairs are written in one order only."""
    folder = tmp_path / "registers"
    shutil.copytree(CASE, folder)
    lines = (folder / "tables.hex").read_text().splitlines()
    kept = lines[:2 + RELEASE_15_TABLE_ENTRIES]
    for line in lines[2 + RELEASE_15_TABLE_ENTRIES:]:
        group, kind, address = int(line[0:1], 16), int(line[1:2], 16), int(line[2:5], 16)
        pairs = [other for other in lines[2 + RELEASE_15_TABLE_ENTRIES:]
                 if int(other[0:1], 16) == group and int(other[1:2], 16) == kind]
        first_of_pair = [int(other[2:5], 16) for other in pairs].index(address) % 2 == 0
        if group == 6 and kind == model.MATRIX_TABLE and address >= 256 and first_of_pair:
            continue
        kept.append(line)
    kept[1] = f"{len(kept) - 2:0{len(lines[1])}x}"
    (folder / "tables.hex").write_text("\n".join(kept) + "\n")
    with pytest.raises(AssertionError):
        covered = added_part(folder)
        assert covered["pairs"].get(model.MATRIX_TABLE) == {"low first", "high first"}
