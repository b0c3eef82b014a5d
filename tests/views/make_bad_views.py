#!/usr/bin/env python3
"""Writes a faulty copy of one view for the views check's test.

    make_bad_views.py KIND CELL VIEWS_DIR OUT_DIR [NAME]

OUT_DIR gets links to every view and a changed copy of the one that KIND
names: lef_pin, lef_size, liberty_port, fast_slower or lef_cell. CELL is the
cell name that the views carry, NAME their file name (default CELL).
"""
import re
import sys
from pathlib import Path

PORT = "road_valid"
# Cell names of the grades' macro and of the compact derivative, which
# lef_cell swaps
GRADE_CELL = "koyukuk_tfp"
COMPACT_CELL = "koyukuk_tfp_compact"


def group_end(text, start):
    """Index just past the brace that closes the group opened after start."""
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    raise ValueError("unbalanced braces")


def drop_lef_pin(text):
    changed, count = re.subn(rf"^  PIN {re.escape(PORT)}\n.*?^  END {re.escape(PORT)}\n", "", text, flags=re.S | re.M)
    if count != 1:
        raise ValueError(f"LEF pin {PORT} not found")
    return changed


def widen_lef(text):
    changed, count = re.subn(r"SIZE ([\d.]+) BY", lambda m: f"SIZE {float(m.group(1)) + 10.0:.2f} BY", text, count=1)
    if count != 1:
        raise ValueError("LEF SIZE not found")
    return changed


def drop_liberty_pin(text):
    start = text.find(f'pin("{PORT}")')
    if start < 0:
        raise ValueError(f"Liberty pin {PORT} not found")
    return text[:start] + text[group_end(text, start):]


def rename_lef(text, cell):
    """MACRO, FOREIGN and END of the macro under the other cell name."""
    other = COMPACT_CELL if cell == GRADE_CELL else GRADE_CELL
    changed = text
    for prefix in (r"MACRO ", r"[ \t]+FOREIGN ", r"END "):
        changed, count = re.subn(rf"^({prefix}){re.escape(cell)}(?=[ ;]|$)", rf"\g<1>{other}", changed, flags=re.M)
        if count != 1:
            raise ValueError(f"{count} LEF lines of '{prefix}{cell}', expected one")
    return changed


def slow_down(text):
    """Clock-to-output tables of every output, three times as long.

    The slow view's arcs are about two and a half times the fast view's, so
    the fast view then lies above the slow one.
    """
    pieces = []
    at = 0
    count = 0
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        if match.start() < at:
            continue
        end = group_end(text, match.start())
        body = text[match.start():end]
        if re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", body):
            body = re.sub(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)",
                          lambda m: m.group(1) + re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                                        lambda n: f"{float(n.group(0)) * 3:.5f}", m.group(2))
                          + m.group(3), body, flags=re.S)
            count += 1
        pieces.append(text[at:match.start()])
        pieces.append(body)
        at = end
    pieces.append(text[at:])
    if not count:
        raise ValueError("no clock-to-output arcs found")
    return "".join(pieces)


def main():
    kind, cell, views, out = sys.argv[1], sys.argv[2], Path(sys.argv[3]), Path(sys.argv[4])
    stem = sys.argv[5] if len(sys.argv) > 5 else cell
    kinds = {
        "lef_pin": (".lef", drop_lef_pin),
        "lef_size": (".lef", widen_lef),
        "liberty_port": ("_slow.lib", drop_liberty_pin),
        "fast_slower": ("_fast.lib", slow_down),
        "lef_cell": (".lef", lambda text: rename_lef(text, cell)),
    }
    suffix, damage = kinds[kind]
    name = stem + suffix
    out.mkdir(parents=True, exist_ok=True)
    for path in views.iterdir():
        if path.is_file():
            link = out / path.name
            link.unlink(missing_ok=True)
            link.symlink_to(path.resolve())
    target = out / name
    text = target.read_text()
    target.unlink()
    target.write_text(damage(text))
    print(f"{kind}: {target} changed")


if __name__ == "__main__":
    main()
