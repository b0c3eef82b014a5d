#!/usr/bin/env python3
"""Writes a changed copy of an abstract LEF for the drop-in check's test.

    make_bad_lefs.py KIND REFERENCE.lef OUT.lef

KIND names the change:
  pin_moved       one signal pin's RECTs one track (0.48 um) along its edge
  pin_layer       one signal pin's port on another layer of the pins
  pin_renamed     one signal pin under another name
  strap_removed   one RECT of the first USE POWER pin left out
  size_changed    the macro's width one track (0.48 um) larger
  port_statement  a statement that no PORT holds, in one signal pin's port
  no_macro        the MACRO left out
  inside_changed  what the check leaves alone: the ANTENNA figures scaled,
                  the OBS cut to one layer, the pins in reverse order and
                  the straps of each supply pin in reverse order

The signal pin is road_valid where the LEF has it as a signal pin with one
layer, else the first such pin. Prints one line: the kind, the file and
what changed.
"""
import re
import sys
from pathlib import Path

PIN = "road_valid"
TRACK = 0.48

PIN_BLOCK = re.compile(r"^[ \t]*PIN (\S+)[ \t]*\n.*?^[ \t]*END \1[ \t]*\n", re.S | re.M)
RECT = re.compile(r"^([ \t]*RECT[ \t]+)(-?[\d.]+)[ \t]+(-?[\d.]+)[ \t]+(-?[\d.]+)[ \t]+(-?[\d.]+)([ \t]*;)", re.M)
LAYER = re.compile(r"^([ \t]*LAYER[ \t]+)(\S+)", re.M)


def pin_blocks(text):
    return list(PIN_BLOCK.finditer(text))


def port_part(block):
    """Index range of the block's PORT sections."""
    found = re.search(r"^[ \t]*PORT[ \t]*$", block, re.M)
    if not found:
        raise ValueError(f"no PORT in {block.split()[1]}")
    return found.start(), block.rindex("END")


def use(block):
    found = re.search(r"^\s*USE\s+(\w+)", block, re.M)
    return found.group(1) if found else "SIGNAL"


def port_layers(block):
    start, end = port_part(block)
    return sorted(set(match.group(2) for match in LAYER.finditer(block[start:end])))


def signal_pin(text):
    """The pin to change: (match, its one layer)."""
    fits = [match for match in pin_blocks(text)
            if use(match.group(0)) == "SIGNAL" and len(port_layers(match.group(0))) == 1
            and RECT.search(match.group(0))]
    if not fits:
        raise ValueError("no signal pin with RECTs on one layer")
    chosen = next((match for match in fits if match.group(1) == PIN), fits[0])
    return chosen, port_layers(chosen.group(0))[0]


def size(text):
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not found:
        raise ValueError("no SIZE")
    return float(found.group(1)), float(found.group(2))


def replace(text, match, block):
    return text[:match.start()] + block + text[match.end():]


def coordinates(rect):
    return [float(rect.group(k)) for k in range(2, 6)]


def write_rect(rect, values):
    return rect.group(1) + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in values) + rect.group(6)


def move_pin(text):
    """Along the edge that the pin touches, inward of the macro's corners."""
    match, _ = signal_pin(text)
    block = match.group(0)
    width, height = size(text)
    rects = [coordinates(rect) for rect in RECT.finditer(block)]
    x1, y1 = min(r[0] for r in rects), min(r[1] for r in rects)
    x2, y2 = max(r[2] for r in rects), max(r[3] for r in rects)
    on_side = x1 <= 1e-3 or x2 >= width - 1e-3
    length = height if on_side else width
    low, high = (y1, y2) if on_side else (x1, x2)
    step = TRACK if high + TRACK <= length else -TRACK
    if low + step < 0:
        raise ValueError(f"pin {match.group(1)} cannot move one track along its edge")
    dx, dy = (0.0, step) if on_side else (step, 0.0)
    moved = RECT.sub(lambda rect: write_rect(rect, [value + shift for value, shift in
                                                    zip(coordinates(rect), (dx, dy, dx, dy))]), block)
    return replace(text, match, moved), f"PIN {match.group(1)} moved by ({dx:.3f}, {dy:.3f}) um"


def relayer_pin(text):
    match, layer = signal_pin(text)
    others = sorted({name for pin in pin_blocks(text) for name in port_layers(pin.group(0))} - {layer})
    other = next((name for name in others if name != "TopMetal1"), others[0] if others else layer + "_other")
    block = match.group(0)
    start, end = port_part(block)
    changed = block[:start] + LAYER.sub(lambda found: found.group(1) + other, block[start:end]) + block[end:]
    return replace(text, match, changed), f"PIN {match.group(1)} on {other} in place of {layer}"


def rename_pin(text):
    match, _ = signal_pin(text)
    name = match.group(1)
    new = name + "_renamed"
    block = re.sub(rf"^([ \t]*(?:PIN|END) ){re.escape(name)}([ \t]*)$", lambda found: found.group(1) + new
                   + found.group(2), match.group(0), flags=re.M)
    return replace(text, match, block), f"PIN {name} renamed {new}"


def remove_strap(text):
    match = next((pin for pin in pin_blocks(text) if use(pin.group(0)) == "POWER"), None)
    if not match:
        raise ValueError("no USE POWER pin")
    block = match.group(0)
    rects = list(RECT.finditer(block))
    if len(rects) < 2:
        raise ValueError(f"PIN {match.group(1)} has fewer than two RECTs")
    line_start = block.rindex("\n", 0, rects[0].start()) + 1
    line_end = block.index("\n", rects[0].end()) + 1
    removed = block[line_start:line_end].strip()
    return replace(text, match, block[:line_start] + block[line_end:]), \
        f"PIN {match.group(1)}: {removed} left out ({len(rects) - 1} of {len(rects)} RECTs kept)"


def widen(text):
    width, height = size(text)
    changed = re.sub(r"^(\s*SIZE\s+)[\d.]+(\s+BY)", lambda found: f"{found.group(1)}{width + TRACK:.3f}"
                     + found.group(2), text, count=1, flags=re.M)
    return changed, f"SIZE {width:.3f} BY {height:.3f} made {width + TRACK:.3f} BY {height:.3f}"


def add_port_statement(text):
    match, layer = signal_pin(text)
    block = match.group(0)
    rect = RECT.search(block)
    at = block.index("\n", rect.end()) + 1
    statement = f"{rect.group(1).replace('RECT', 'WIRE')}{layer} 0 0 1 1 ;\n"
    return replace(text, match, block[:at] + statement + block[at:]), \
        f"PIN {match.group(1)}: '{statement.strip()}' added to its PORT"


def drop_macro(text):
    changed, count = re.subn(r"^MACRO (\S+)\s*\n.*?^END \1[ \t]*\n", "", text, flags=re.S | re.M)
    if count == 0:
        raise ValueError("no MACRO")
    return changed, f"{count} MACRO left out"


def change_inside(text):
    antennas = 0

    def scale(found):
        nonlocal antennas
        antennas += 1
        return f"{found.group(1)}{float(found.group(2)) * 1.5:.6f}"

    text = re.sub(r"^(\s*ANTENNA\w+\s+)([\d.]+)", scale, text, flags=re.M)
    text, cut = re.subn(r"^(\s*OBS[ \t]*\n\s*LAYER[^\n]*\n\s*RECT[^\n]*\n).*?^(\s*END[ \t]*\n)", r"\1\2", text,
                        flags=re.S | re.M)
    blocks = pin_blocks(text)
    if not blocks:
        raise ValueError("no PIN")
    if any(text[a.end():b.start()].strip() for a, b in zip(blocks, blocks[1:])):
        raise ValueError("other statements between the PINs")
    reordered = []
    for match in reversed(blocks):
        block = match.group(0)
        if use(block) in ("POWER", "GROUND"):
            rects = list(RECT.finditer(block))
            lines = [rect.group(0) for rect in rects]
            pieces, at = [], 0
            for rect, line in zip(rects, reversed(lines)):
                pieces += [block[at:rect.start()], line]
                at = rect.end()
            block = "".join(pieces) + block[at:]
        reordered.append(block)
    text = text[:blocks[0].start()] + "".join(reordered) + text[blocks[-1].end():]
    return text, f"{antennas} ANTENNA figures scaled by 1.5, OBS cut to one layer ({cut}), {len(blocks)} pins " \
                 "and the supply straps in reverse order"


KINDS = {
    "pin_moved": move_pin,
    "pin_layer": relayer_pin,
    "pin_renamed": rename_pin,
    "strap_removed": remove_strap,
    "size_changed": widen,
    "port_statement": add_port_statement,
    "no_macro": drop_macro,
    "inside_changed": change_inside,
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
        sys.exit(f"usage: make_bad_lefs.py {{{','.join(KINDS)}}} REFERENCE.lef OUT.lef")
    kind, reference, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    try:
        changed, what = KINDS[kind](reference.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"{kind}: {reference}: {error}")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(changed)
    print(f"{kind}: {out}: {what}")


if __name__ == "__main__":
    main()
