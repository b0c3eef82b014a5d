#!/usr/bin/env python3
"""Writes a faulty copy of a placed DEF: make_bad_def.py KIND GOOD.def BAD.def

KIND is rotated_macro (the coordinate table unturned), moved_macro (the
road table 20 um west of its place), rotated_bank (the banked grade's
second coordinate bank unmirrored), moved_bank (its second road bank 20 um
lower), wrong_side_pin
(strip0_valid moved to the east edge), cell_in_halo (a flop moved next to
a channel SRAM), scattered_flops (the places of the scan flops shuffled,
so that each chain jumps across the core) or west_channel_open (channel
1's SRAM moved 120 um east of the core's west edge, which leaves a channel
wider than two halos and narrower than the channel limit there, with no
blockage over it).
"""
import random
import re
import sys


def main():
    kind, good, bad = sys.argv[1:4]
    text = open(good).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if kind == "rotated_macro":
        text, count = re.subn(r"(- u_fit_lane\S*coord\S* \S+ \+ FIXED \( -?\d+ -?\d+ \)) E ", r"\1 N ", text)
    elif kind == "moved_macro":
        pattern = r"(- u_road_loader\S* \S+ \+ FIXED \( )(-?\d+)( -?\d+ \) N )"
        text, count = re.subn(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) - 20 * units}{m.group(3)}", text)
    elif kind == "rotated_bank":
        text, count = re.subn(r"(- u_fit_lane\S*coord_ram\S*u_bank1 \S+ \+ FIXED \( -?\d+ -?\d+ \)) FS ", r"\1 N ", text)
    elif kind == "moved_bank":
        pattern = r"(- u_road_loader\S*u_bank1 \S+ \+ FIXED \( -?\d+ )(-?\d+)( \) \S+ )"
        text, count = re.subn(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) - 20 * units}{m.group(3)}", text)
    elif kind == "wrong_side_pin":
        die_x = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (\d+) (\d+) \)", text).group(1)
        pattern = r"(- strip0_valid \+ NET .*?\+ (?:PLACED|FIXED) \( )-?\d+ (-?\d+ \) )[NSEW]+"
        text, count = re.subn(pattern, lambda m: f"{m.group(1)}{die_x} {m.group(2)}W", text, flags=re.S)
    elif kind == "cell_in_halo":
        macro = re.search(r"- u_channel1\S* \S+ \+ FIXED \( (-?\d+) (-?\d+) \)", text)
        x, y = int(macro.group(1)), int(macro.group(2))
        pattern = r"(- \S+ sg13g2_sdfrbpq_1 \+ PLACED \( )-?\d+ -?\d+( \) \S+)"
        text, count = re.subn(pattern, lambda m: f"{m.group(1)}{x + 240000} {y + 3780}{m.group(2)}", text, count=1)
    elif kind == "west_channel_open":
        shift = 120 * units
        pattern = r"(- u_channel1\S* \S+ \+ FIXED \( )(-?\d+)( -?\d+ \) \S+ )"
        text, moved = re.subn(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + shift}{m.group(3)}", text)
        # its halo's blockage moves with it, as the flow would draw it at that place
        pattern = r"(\+ COMPONENT u_channel1\S* RECT \( )(-?\d+)( -?\d+ \) \( )(-?\d+)( -?\d+ \))"
        text, halos = re.subn(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + shift}{m.group(3)}"
                              f"{int(m.group(4)) + shift}{m.group(5)}", text)
        count = moved * halos
    elif kind == "scattered_flops":
        pattern = r"(- \S+ sg13g2_sdfrbpq_1 \+ PLACED \( )(-?\d+ -?\d+ \) \S+)"
        places = [m.group(2) for m in re.finditer(pattern, text)]
        random.Random(1).shuffle(places)
        shuffled = iter(places)
        text, edits = re.subn(pattern, lambda m: m.group(1) + next(shuffled), text)
        count = 1 if edits > 1000 else 0
    else:
        sys.exit(f"unknown kind {kind}")
    if count != 1:
        sys.exit(f"{kind}: {count} edits, expected one")
    open(bad, "w").write(text)


if __name__ == "__main__":
    main()
