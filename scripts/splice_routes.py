#!/usr/bin/env python3
"""Splice the wiring of a list of nets from one DEF into another.

    splice_routes.py --into patched.def --from routed.def --nets nets.txt --out spliced.def

Each listed net's entry in the NETS section of --into is replaced by its
entry in --from; every other line of --into is kept as it is. Fails when a
listed net is missing from either DEF, has no wiring in --from while it
joins two pins or more, changes its connections, or appears in the
router's violation report (--drc). A net that a change left with its
driver alone (a tie whose loads all moved) needs no wiring.
"""
import argparse
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_entries(path):
    """NETS entries by name: (first line index, last line index, text lines)"""
    lines = open(path).read().split("\n")
    entries = {}
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    index = start + 1
    while not lines[index].startswith("END NETS"):
        if lines[index].lstrip().startswith("- "):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            name = lines[first].split()[1]
            entries[unescape(name)] = (first, index, lines[first:index + 1])
        index += 1
    return lines, entries


def connections(text):
    body = " ".join(text)
    cut = body.find("+ ")
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[:cut] if cut >= 0 else body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True)
    parser.add_argument("--from", dest="source", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drc", required=True, help="the router's violation report of --from")
    args = parser.parse_args()

    names = [unescape(line.strip()) for line in open(args.nets) if line.strip()]
    lines, into = net_entries(args.into)
    _, routed = net_entries(args.source)
    failures = []
    replace = {}
    for name in names:
        if name not in into or name not in routed:
            failures.append(f"net {name} is missing from {args.into if name not in into else args.source}")
            continue
        first, last, old = into[name]
        text = routed[name][2]
        if not any("ROUTED" in line for line in text) and len(connections(old)) > 1:
            failures.append(f"net {name} has no wiring in {args.source}")
        if sorted(connections(text)) != sorted(connections(old)):
            failures.append(f"net {name} connects other pins in {args.source}")
        replace[first] = (last, text)
    # The held nets' special wires carry off-grid and patch shapes that the
    # router reports; only a violation on a routed net counts
    sources = re.findall(r"^\s*srcs:(.*)$", open(args.drc).read(), re.M)
    routed_names = set(names)
    on_routed = [entry for entry in sources if {unescape(word[4:]) for word in entry.split() if word.startswith("net:")} & routed_names]
    print(f"router report: {len(sources)} violations, {len(on_routed)} of them on a routed net")
    if on_routed:
        failures.append(f"{len(on_routed)} violations on routed nets, first {on_routed[0].strip()}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    out = []
    index = 0
    while index < len(lines):
        if index in replace:
            last, text = replace[index]
            out.extend(text)
            index = last + 1
        else:
            out.append(lines[index])
            index += 1
    open(args.out, "w").write("\n".join(out))
    print(f"spliced the wiring of {len(replace)} nets into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
