======================
The compact derivative
======================

The compact derivative is the 117.5 MHz grade laid out from synthesis on a
fixed core of 1,906.56 x 1,360.80 um at 60% utilization (specification,
"The compact derivative"). We built it five times. The first run took the
117.5 MHz grade's settings as they were, in the new outline, to see where
the smaller outline binds; the settings of the later runs come from that
record, and the fifth raised the hold margin after the fourth was
measured. Timing figures are the sign-off's own
(``signoff run signoff/koyukuk_tfp_compact.toml``), read per path class by
``scripts/path_classes.py``; global-route figures are the router's; density
and the route-guide usage by region come from ``make compact-flow-maps``
(``scripts/layout_maps.py``).

Run 1: the grade's settings in the new outline
==============================================

Commit 83d7ee7. The outline script reported 1,911.36 x 1,364.58 um for
release 1.2's netlist and took the fixed core, 60.4% by the project's
definition. Every SRAM kept its 40 um halo, and the road table ended one
halo west of the result buffer. The placement density of 0.45 is below
what the cells need here, so the placer raised it:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.4500 is too low for the available free area.
   Automatically adjusting to uniform density 0.5800.
   [INFO GPL-1002] Placed Cell Area           935517.3816
   [INFO GPL-1003] Available Free Area       1621650.1510
   [INFO GPL-1004] Minimum Feasible Density        0.5769 (cell_area / free_area)

So the cells fill 57.7% of the rows outside the halos, against 38.9% in
the 117.5 MHz grade.

.. image:: images/compact-run1-placed.png
   :width: 480
   :alt: placed layout of run 1

*Run 1 after placement (``make compact-flow-picture``): the road pins
enter between the channel column and the road table, the result pins
between the result buffer and the coordinate table.* The global route still had room everywhere:

.. list-table:: Global route, router's usage of each layer's resource
   :header-rows: 1

   * - Layer
     - Compact, run 1
     - Compact, run 4
     - 117.5 MHz grade
   * - Metal2
     - 23.24%
     - 22.79%
     - 19.39%
   * - Metal3
     - 20.17%
     - 19.64%
     - 15.98%
   * - Metal4
     - 24.31%
     - 23.92%
     - 19.34%
   * - Metal5
     - 15.23%
     - 15.06%
     - 13.27%
   * - all
     - 19.91%
     - 19.57%
     - 16.47%
   * - overflow
     - 0
     - 0
     - 0
   * - tightest area
     - (1267.2, 360.0), 84%
     - (1252.8, 360.0), 88%
     - (1123.2, 504.0), 83%

The tightest areas lie in the fit lane's band north of the matrix table.
One gcell edge at the road table's pins, at (770.4, 1166.4), held one track
too many through the router's extra rounds before it cleared. That spot
comes back in run 2.

Sign-off timing of the routed layout (``--only slack,electrical,clocks``,
all 74 items pass), worst slack per class in ``func``:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - status unit
     - +1.122
     - +0.146
   * - SRAM read
     - +1.215
     - +2.010
   * - SRAM inputs
     - +4.945
     - +0.070
   * - fit multipliers, accumulators
     - +0.871
     - +0.121
   * - ports
     - +1.284
     - +0.101
   * - fit lane, other
     - +1.094
     - +0.095
   * - the rest
     - +1.610
     - +0.097

The shorter wires help: every class has more setup slack than in release
1.2's layout, and the worst is a fit multiplier at +0.871 ns.

The flow added 5,663 cells over synthesis (release 1.2: 6,039): 672 for
hold, 1,418 in the clock trees, 1,604 in the trees of ``scan_en`` and the
resets, 1,009 tie cells, 286 port buffers, 3,101 in design-rule repair, 968
in timing repair and 3 antenna diodes, while 3,398 cells of synthesis went
(``make compact-flow-added-cells``).

Hold correlation (``make compact-flow-hold-correlation``) against this
run's extraction at the fast corner, on the 15,493 endpoints under 0.3 ns:

.. code-block:: text

   estimate - extracted (ns): mean +0.0036, median +0.0046, 95% +0.0187, 99% +0.0449, max +0.0950, min -0.0957
   worst extracted slack among them: +0.0705 ns
   +0.0950  u_result_out.u_buffer_ram.u_macro/A_DIN[31]  estimate +0.2430  extracted +0.1480

The largest gap is 0.095 ns, at SRAM data inputs, so the hold margin of
0.12 ns covers it. The clock tree put the ``clk`` registers at 1.556 ns and
the ``cfg_clk`` registers at 0.910 ns (slow corner); one
``sg13g2_dlygate4sd3_1`` at the ``cfg_clk`` root moved them to 1.720 ns,
0.164 ns after the ``clk`` registers.

What we chose from this record:

* Halos stay at 40 um. With them the cells fit at 0.58, the layout met
  setup by 0.87 ns and routed with no overflow and at most a quarter of any
  layer, so there is nothing to win by giving the placer more room.
* Target density 0.60. The clock trees, hold cells and repairs after
  placement added about 18,400 um2 (final cells 953,907 um2 against
  935,517 um2 placed, 58.8% of the free rows), and the density counts them.
* Hold margin 0.12 ns, over the measured 0.095 ns (raised to 0.15 ns in
  run 5, after run 4's measurement).
* ``cfg_clk`` delay cell ``sg13g2_dlygate4sd3_1``: 0.164 ns late with it,
  against about 0.18 ns early with the shorter ``sg13g2_dlygate4sd1_1``
  (0.47 ns in the 130 MHz grade's record).
* No cell padding: detailed placement moved cells 2.9 um on average, and
  detailed routing ended with no violation.
* TopMetal1 straps as in the grades: no layer is short of vertical tracks.

Run 2: target density 0.60
==========================

With the settings above (not committed on their own), global route ended
with one track over, and the gate stopped the run before detailed routing:

.. code-block:: text

   violation type: Vertical congestion
     srcs: net:net12301 net:net13939 net:net14053 net:shared_sg13g2_tielo_37_net net:sram_clock12782
     comment: capacity:6 usage:7 congestion:1
     bbox = (770.4000, 1166.4000) - (777.6000, 1173.6000) on Layer -

That edge lies just under the road table's pin edge, where its clock,
enables, address bits and their BIST twins stand 0.51 um apart. It is the
spot that held one track too many in run 1's extra rounds.

Run 3: a smaller Metal2 reserve
===============================

Metal2's reserve was taken from 0.35 to 0.30, since the edge lies inside
the halo, where no cell pin needs it. Metal2's resource grew from 328,447 to
365,873 tracks, but that edge's capacity stayed at 6 and the overflow at one
track. The reserve is not what limits the edge, so the change was dropped.

The capacity of an edge next to an SRAM follows how much of the gcell the
SRAM covers. Flush with the north edge, the road table's pin edge lies at
1,177.02 um, 3.42 um above the grid line at 1,173.6 um, so the SRAM covers
more than half of that gcell row. In the 117.5 MHz grade the same pin edge
lies 1.62 um above a grid line.

Run 4: the road table 1.8 um lower
==================================

Commit 342c5da. The road table stands 1.8 um below the north edge
(``ROAD_TABLE_DROP``), so its pin edge lies at 1,175.22 um, 1.62 um above a
grid line. The rest is run 2. Global route had no overflow in any round
after the first routes, and the gate passed:

.. code-block:: text

   overflow 0 tracks
   fast hold wns 0.114 ns (limit 0.000)
   slow setup wns 0.881 ns (limit -0.100)
   global route: PASS

Placement density in 28.8 um bins and route-guide usage by region (the
guides count each gcell they cover, so their usage reads higher than the
router's; compare regions and layouts, not the figures with the router's):

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact, run 4
     - 117.5 MHz grade
   * - cells over rows, whole core
     - 56.5%
     - 38.4%
   * - bins: median, 99th percentile, maximum
     - 0.588, 0.783, 0.930
     - 0.426, 0.614, 0.706
   * - bins above 0.8
     - 0.9%
     - 0.0%
   * - density, road array's bus entry
     - 59.0%
     - 37.2%
   * - density, west column
     - 53.7%
     - 28.9%
   * - guide usage, all layers: core, bus entry, west column
     - 28.6%, 33.7%, 22.6%
     - 23.3%, 22.0%, 14.5%

.. image:: images/compact-density.png
   :width: 480
   :alt: placement density of the compact derivative

.. image:: images/compact-usage.png
   :width: 480
   :alt: route-guide usage of the compact derivative

*Placement density (top) and route-guide usage of the fullest layer
(bottom) of run 4, with the bus entry under the road table and the west
column outlined. The densest bins are a few cells between the channel
tables and next to the result buffer's halo; the busiest wiring lies in the
fit lane's band north of the matrix table.* The 117.5 MHz grade's maps,
from the same script, are ``images/grade117-density.png`` and
``images/grade117-usage.png``.

The flow added 5,537 cells over synthesis: 539 for hold, 1,463 in the
clock trees, 1,604 in the trees of ``scan_en`` and the resets, 1,010 tie
cells, 286 port buffers, 3,155 in design-rule repair, 855 in timing repair
and 6 antenna diodes; 51,858 cells are placed without fill. The tree put
the ``clk`` registers at 1.497 ns and the ``cfg_clk`` registers at
1.700 ns with the delay cell, 0.20 ns after (the shorter cell would have
left them about 0.15 ns before).

The whole sign-off (``make compact-signoff SIGNOFF_FLAGS=``, without
recording) passed every check it finished before we stopped it in the kit's
extra DRC rules; worst slack per class in ``func``:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - status unit
     - +1.565
     - +0.126
   * - SRAM read
     - +1.337
     - +1.964
   * - SRAM inputs
     - +4.988
     - +0.099
   * - fit multipliers, accumulators
     - +0.842
     - +0.123
   * - ports
     - +1.147
     - +0.107
   * - fit lane, other
     - +0.954
     - +0.109
   * - the rest
     - +1.414
     - +0.109

The hold correlation on this layout found a larger gap than run 1's, at
the road table's data inputs, which the 0.12 ns margin does not cover:

.. code-block:: text

   fast: 15490 endpoints under 0.3 ns at global route (of 18932 and 20326 reported)
     estimate - extracted (ns): mean +0.0051, median +0.0048, 95% +0.0216, 99% +0.0556, max +0.1424, min -0.1008
     worst extracted slack among them: +0.0988 ns
     +0.1424  u_road_loader.u_table_ram.u_macro/A_DIN[39]  estimate +0.2412  extracted +0.0988

None of those inputs was near the margin, so the sign-off passed, but an
input repaired to exactly 0.12 ns with such a gap would miss by 0.02 ns.

Run 5: hold margin 0.15 ns
==========================

Commit b273502, the release layout. The margin is 0.15 ns, over the larger
of the two measured gaps. Placement is run 4's; the repair after the tree
inserted 933 hold cells instead of 526, and the flow now adds 6,572 cells
over synthesis (1,013 for hold, 3,717 in design-rule repair, the rest as
in run 4), 52,893 placed. The cells after placement come to 959,620 um2,
59.2% of the free rows, still under the target density of 0.60. Global
route: overflow 0, setup +0.907 ns (slow), hold +0.147 ns (fast).

The hold correlation on this layout:

.. code-block:: text

   fast: 15422 endpoints under 0.3 ns at global route (of 18720 and 21358 reported)
     estimate - extracted (ns): mean +0.0049, median +0.0048, 95% +0.0204, 99% +0.0503, max +0.1415, min -0.0790
     worst extracted slack among them: +0.1147 ns

The margin covers the largest gap of this layout too.

The recording run of this commit (``make compact-signoff``, with the
kit's extra DRC rules, which ended 31 minutes into the run) printed ``SIGNOFF PASS
koyukuk_tfp_compact: 29 passed`` and wrote the derivative's rows of
``runs/signoff.csv``; every own check and the views check passed. Worst
slack per class in ``func``:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - status unit
     - +1.029
     - +0.151
   * - SRAM read
     - +1.324
     - +1.967
   * - SRAM inputs
     - +5.036
     - +0.115
   * - fit multipliers, accumulators
     - +0.884
     - +0.142
   * - ports
     - +0.999
     - +0.143
   * - fit lane, other
     - +0.977
     - +0.131
   * - the rest
     - +1.379
     - +0.136

Against run 4, hold at the fast corner rose from +0.099 to +0.115 ns, and
setup barely moved (+0.842 to +0.884 ns).

No ECO stage was needed: no class has a violation for it to mend.

What was not run or stays open
==============================

* The kit's extra DRC rules ran in the recording run only, as for the
  grades.
* The hold correlation is read at the fast corner only, where hold binds.
