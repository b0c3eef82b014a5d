#!/usr/bin/env python3
"""Cells that the layout flow adds over synthesis.

    added_cells.py --synth SYNTH.v --def FINAL.def [--macros RM_IHPSG13_*]

Placed standard cells are the DEF's components less fill, tap and decap
cells and the SRAMs; synthesized cells are the netlist's cell instances less
the SRAMs. Added cells are the difference. The flow's cells are sorted by the
name that the step that made them gives them, and every synthesized cell
that is no longer in the layout is counted as removed.
"""

import argparse
import fnmatch
import re
import sys

PHYSICAL = re.compile(r"sg13g2_(fill|decap)\w*|\w*tap\w*", re.I)

# name patterns of the flow's cells, in order; the first match wins (tie
# cells go by their master, since the floorplan names them after their load)
KINDS = [
    ("hold", r"hold\d+"),
    ("clock trees", r"(clkbuf|clkload|clkinv|sram_clock|cfg_clock_delay)\S*"),
    ("scan_en and reset trees", r"tree_\S+"),
    ("tie cells", r"shared_sg13g2_tie\S*"),
    ("port buffers", r"(input|output|scan_port_buffer)\d+"),
    ("design-rule repair", r"(load_slew|fanout|max_cap|max_length|wire|split)\d+"),
    ("timing repair", r"(rebuffer|remap|clone|gate_clone|split|buffer)\d+"),
    ("antenna diodes", r"ANTENNA\S*"),
]


def synthesized(path, macros):
    cells = {}
    text = open(path).read()
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", text, re.M):
        if master in ("module", "input", "output", "wire", "inout", "assign", "endmodule", "reg"):
            continue
        if any(fnmatch.fnmatch(master, pattern) for pattern in macros):
            continue
        cells[name.lstrip("\\")] = master
    if not cells:
        raise SystemExit(f"{path}: no cell instances")
    return cells


def placed(path, macros):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    cells = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        if PHYSICAL.fullmatch(master) or any(fnmatch.fnmatch(master, pattern) for pattern in macros):
            continue
        cells[name.replace("\\", "")] = master
    if not cells:
        raise SystemExit(f"{path}: no components")
    return cells


def kind_of(name, master=""):
    if re.fullmatch(r"sg13g2_tie(hi|lo)", master):
        return "tie cells"
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, name):
            return kind
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macros", nargs="+", default=["RM_IHPSG13_*"])
    args = parser.parse_args()

    synth = synthesized(args.synth, args.macros)
    layout = placed(args.def_path, args.macros)
    new = {name: master for name, master in layout.items() if name not in synth}
    removed = [name for name in synth if name not in layout]
    print(f"synthesized_cells {len(synth)}")
    print(f"placed_cells {len(layout)}")
    print(f"added_cells {len(layout) - len(synth)}")
    print(f"flow_cells {len(new)}")
    print(f"removed_synthesized_cells {len(removed)}")
    counts = {}
    for name, master in new.items():
        counts.setdefault(kind_of(name, master), []).append(master)
    for kind, _ in KINDS + [("other", "")]:
        masters = counts.get(kind, [])
        print(f"flow_cells[{kind}] {len(masters)}")
    others = sorted(name for name, master in new.items() if kind_of(name, master) == "other")
    if others:
        print("other names (first 10): " + " ".join(others[:10]))
    removed_buffers = sum(1 for name in removed if re.match(r"sg13g2_(buf|inv)_", synth[name]))
    print(f"removed_synthesized_buffers_and_inverters {removed_buffers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
