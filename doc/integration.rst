=================
Integration notes
=================

Koyukuk-TFP is delivered as a hard macro: GDS, LEF, Liberty at the slow and
fast corners, the final netlist, SPEF and the SDC of both modes. This page
lists what the chip must provide around it.

Clocks
======

``cfg_clk`` must be ``clk`` divided by two, made outside the block, with its
rising edges at the block's pins within the clock uncertainty (50 ps for hold,
250 ps for setup) of every other rising edge of ``clk``. Paths between the two
domains are timed as ordinary single-cycle paths of 8.51 ns, so the phase of
the two clock pins is part of the block's timing: a skew beyond the
uncertainty, in either direction, must be closed at the chip. In scan shift
both pins are driven by the tester at 25 MHz.

The SDC of the block counts port budgets from the mean arrival of each clock
at the block's registers. The Liberty views carry the block's own insertion
delay, so the chip balances its tree to the macro's clock pins as to any other
sink.

Resets
======

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and active low. Each
is synchronized inside the block in assertion and release, so a reset takes
effect on the second edge of its clock after the pin falls and ends on the
second edge after it rises. The chip may assert them independently; the
interface specification gives the effect of each.

Power
=====

The block's supply pins are its vertical TopMetal1 straps, VDD every 90 um
from x = 24.48 um and VSS every 90 um from x = 20.08 um, 2.2 um wide.
TopMetal2 belongs to the chip. The static IR drop of the block was judged
with the supply fed where horizontal TopMetal2 straps of the chip, one pair
every 180 um (first at y = 90 um), cross the block's straps; the chip's grid
must be at least that dense over the macro. The block's drop adds to the
chip's own.

Pins
====

Strip streams are on the west edge beside each channel's SRAM, the road
stream on the north edge west of the road table, the result stream on the
east edge between the result buffer and the coordinate table, and AXI4-Lite,
scan, clocks and resets on the south edge west of the matrix table. Every
input expects a driver no stronger than sg13g2_buf_4 and every output drives
up to 20 fF within the budgets of the specification.

Scan
====

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on
``clk`` and chain 7 is on ``cfg_clk``. The flow writes the order of every
chain with the layout. ``scan_mode`` must be high and ``scan_en`` high while
shifting; ``scan_mode`` bypasses the reset synchronizers and holds every
SRAM enable low, so the tables keep their contents through a scan test.
