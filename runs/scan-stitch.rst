=========================================
Global route overflow and the scan chains
=========================================

Global routing of the first full pass left 27 to 65 tracks of overflow, all
on vertical edges of Metal2 and Metal4 in the channel column at mid-height,
and the gate between global and detailed routing allowed 100 tracks. With
the synthesis of commit 6e59a63 (same RTL, array bits renamed) the same
flow left 171 tracks.

Cause
=====

The router's congestion report names the nets over each congested edge. We
counted the nets whose pins span the line y = 780 um inside the column
(x = 245 to 450 um): 838 nets, and most of them joined registers of two
different channels, such as ``u_channel0.head_q[21]``, which drives the scan
input of ``u_channel2.read_addr_q[8]`` 1,200 um further down. Nothing in the
function joins two channels, so these were scan connections. The chain
order was at fault: the stitching script sorts each clock domain's flops
along a serpentine of 60 um bands, but its two stable sorts were in the
wrong order, so the position along the band became the main key and each
chain ran up and down the whole core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - scan hops (flop to next flop)
     - 8,817
     - 8,817
   * - scan wire, sum of hop lengths
     - 3,326 mm
     - 242 mm
   * - median hop
     - 333 um
     - 24 um
   * - global-route wire length
     - 8.12 m
     - 4.43 m
   * - Metal2 / Metal4 use
     - 52.7% / 48.6%
     - 19.9% / 19.3%
   * - overflow
     - 171 tracks on 157 edges
     - 0
   * - die area above the router's estimate
     - 8.8%
     - 0.0%
   * - slow setup WNS at global route
     - +0.770 ns
     - +1.015 ns
   * - fast hold WNS at global route
     - +0.105 ns
     - +0.100 ns
   * - placed cells, of them buffers and inverters
     - 53,441 / 16,185
     - 53,059 / 15,803

Before is the flow of commit 6e59a63 (build with the old chain order),
after is commit b469816. Both ran at 8 threads.

.. figure:: images/congestion-before.png

   Overflow at global route before the fix (yellow to red, over the placed
   cells in grey): 171 tracks, at mid-height of the channel column and
   east of it.

.. figure:: images/congestion-after.png

   After the fix: no edge overflows, so the map shows only the cells.

Fix
===

The bands are now the main key. The floorplan check measures the hops and
fails when they are longer than one band on average; it was seen to fail on
the layout before the fix (3,326 mm, median 333 um) and on a copy of the
placed layout with the scan flops' places shuffled. The gate between global
and detailed routing is back at 0 tracks.

Two other changes were tried on the way and not kept. With the VDD and VSS
TopMetal1 straps 45 um apart, instead of side by side in one routing cell
(which leaves 17 of its 25 vertical tracks), the overflow fell from 171 to
106 tracks; with the chains fixed the straps were not needed, and they stay
where the integration notes give them. Channel fences (run "Global route:
overflow and its causes") had made it worse.

Detailed routing of the fixed layout ended with 0 violations, and the final
report gave +1.061 ns of setup at the slow corner and +0.062 ns of hold at
the fast corner. That layout got no sign-off of its own that counts: a whole
run on it passed every layout and timing check, but its bench, mutant,
coverage and gate-level results were spoilt by a bench that was being
edited at the time, so they are not given here. The fix is part of every
later layout; the sign-off summary lines, worst paths and pictures of those
are in "Closing the block" and "Release 1.0".
