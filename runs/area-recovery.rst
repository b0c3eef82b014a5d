==========================
Area and power recovery
==========================

Release 1.0's routed layout holds 55,634 standard cells (fill, tap and
decap cells left out) against 46,207 synthesized, so its flow added 9,427.
This record follows each cause of those cells, says what was changed at
the cause and what it gained, and lists the attempts at the job's own
target of at most 4,713 added cells (half of release 1.0's). The RTL is that
of release 1.0; nothing in it changed.

Figures of layouts come from ``make flow-added-cells``
(``scripts/added_cells.py``: placed cells of the final DEF less the
synthesized cells, and the flow's cells sorted by the name of the step
that made them) and ``make flow-hold-cells`` (``scripts/hold_cells.tcl``).
"Release 1.0" is its flow rebuilt on this machine from commit 6505b68,
which gave the same 55,634 cells and the same sign-off slack as its release
run. "This flow" is the flow of release 1.1, whose layout its recording and
release runs rebuild; the figures of this record were read on a scratch
build of the same flow and settings (run F below), and the release record
gives the sign-off's. The scratch runs A to G were made from working copies
and are described by what they changed. Run C's layout had a whole
sign-off, from a working copy equal to commit a35b5a4 (``SIGNOFF PASS``, 29
checks, but full-load power 67.9 mW, over release 1.0's); run F's had the
sign-off's slack, electrical, clocks and power checks; the others, the
flow's own reports only.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - This flow
     - Job's target
   * - cells added over synthesis
     - 9,427
     - 6,039
     - at most 4,713: **missed**
   * - placed standard cells
     - 55,634
     - 52,246
     -
   * - sign-off ``cell_area_um2`` (release runs)
     - 988,494
     - 955,746
     - below release 1.0: met
   * - sign-off ``power_mw`` (typical corner, full load; release runs)
     - 66.8
     - 63.5
     - below release 1.0: met

The added-cell target is missed after the attempts below; the miss stands
in ``signoff/pending`` under the key ``added-cells`` with the best figure
and what limits it.

Cells by step
=============

Cells that the flow made, by the name that each step gives them, and the
synthesized cells that the flow took out. Added cells are the difference.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - Kind
     - Release 1.0
     - This flow
   * - tie cells
     - 2,151
     - 1,034
   * - ``scan_en`` and reset trees (built by the flow's own script)
     - (in design-rule repair)
     - 1,605
   * - clock trees, SRAM clock buffers, ``cfg_clk`` delay cell
     - 1,428
     - 1,495
   * - design-rule repair (``load_slew``, ``fanout``, ``max_cap``)
     - 4,150
     - 3,320
   * - timing repair (``rebuffer``, ``remap``)
     - 2,319
     - 1,158
   * - hold cells
     - 898
     - 583
   * - port buffers
     - 286
     - 285
   * - antenna diodes
     - 3
     - 3
   * - synthesized cells taken out
     - 1,808
     - 3,444
   * - **added cells**
     - **9,427**
     - **6,039**

Release 1.0's design-rule repair holds its ``scan_en`` tree (2,004 cells)
and its two reset trees (745 and 167); its timing repair holds the
floorplan's re-buffering of synthesis's buffers on wire-load estimates.

Causes
======

1. Tie cells
------------

The floorplan gives each tied pin a tie cell (7,773), placement's repair
merges those of neighbouring loads (5,602 go) but leaves every tied SRAM
pin its own. ``flow/ties.tcl`` shares them: the loads of each kind
are sorted along a Hilbert curve over the core and cut into runs of at most
8 loads within a box of 120 um (half-perimeter), and each run gets one tie
cell at its centre. The kit's tie cells have no limits of their own in the
Liberty, so the library's defaults bound them: a fanout of 8 and 0.3 pF;
eight pins and a 120 um star use about a quarter of that.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Tied loads
     - Tie cells before
     - After
   * - after placement's repair, reset pins (tie-high)
     - 6,955
     - 1,353
     - 929
   * - after placement's repair, SRAM and other pins (tie-low)
     - 794
     - 794
     - 110
   * - a 40 um box instead of 120 um (first scratch run)
     - 6,955
     - 1,353
     - 2,386

The repair at the clock tree and at global route gives every tied SRAM pin
a tie cell of its own again (979 cells; the router's message and the
setting tried are in ``tools/README.rst``), whatever the runs are: on the
same layout, runs of 8 pins in 120 um, 8 in 40, 8 in 15, 4 in 15, 2 in 10
and 8 in 400 all lost 363 to 999 cells again, and the router's setting that
keeps tie cells apart changed nothing. So the ties are shared once more after global route's last repair
(``flow/global_route_post.tcl``), after which nothing repairs: 2,151 tie
cells in release 1.0, 1,034 in this flow. A tree of fanout 8 needs 970 for
the 7,749 tied loads. The sign-off's electrical check passed on the shared
ties on run C's layout and in the recording run.

2. The fanout limit of 8
------------------------

The limit is the kit's: its standard-cell Liberty sets
``default_max_fanout`` to 8, and the sign-off holds every IHP net to 8,
clock nets included. ``set_max_fanout 8`` moved out of the port budgets into
``constraints/design_rules.sdc``, which every mode sources, and the
specification's section "Design rules" gives the reason. A limit taken from
the Liberty's slew and capacitance limits would be looser, so the library's
8 would still bind.

The single buffers that release 1.0 put on nets of 7 or 8 loads came from
design-rule repair at global route (cause 4), not from the limit: with the
limit lifted to 9 or to 1,000 (in the constraints or in the router's own
setting) global route's repair inserted 1,169 buffers in either case,
against 1,186 with it. Placement's repair builds trees on the 854 nets
of more than 8 loads; a tree of fanout 8 on these needs about 3,160 buffers
where synthesis had put 3,110.

3. ``scan_en`` and the reset trees
----------------------------------

``flow/fanout_trees.tcl`` runs after the scan chains are stitched, once
every load has a place. For ``scan_en`` (behind its port buffer) and for
each reset (the net of the synchronizer's bypass network with the most
loads), it takes out any buffers on the net, sorts the loads along a
Hilbert curve, cuts them into runs of 8, puts a buffer sized for its load
at the centre of each run, and goes up level by level to the root. The
nets of each tree are marked ``dont_touch``, so no later repair (the
crosstalk cures at placement among them) changes them.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 18 22

   * - Net
     - Loads
     - Release 1.0
     - This flow
     - Tree of fanout 8
   * - ``scan_en``
     - 8,931
     - 2,004
     - 1,278 in 4 levels
     - 1,264
   * - core reset
     - 1,889
     - 745
     - 271 in 3 levels
     - 270
   * - ``cfg_clk`` reset
     - 389
     - 167
     - 56 in 2 levels
     - 56

The trees are built for the slew and the bounds that apply, not for the
functional period: both sign-off modes hold ``scan_en`` constant, and each
reset is bounded by its ``reset_bound``. The flow still times ``scan_en`` at
the functional period, and before the repair after the tree three paths
from it into clock gates' ``SCE`` pins missed setup (by up to 0.094 ns on
run C's layout and 0.272 ns on run F's); the repair after the tree closed
them.

Plain trees on all 853 data nets of more than 8 loads as well (scratch run
B, ``TREE_DATA_NETS = 1``) cost cells: placement's repair then inserted
1,611 buffers on top of the 3,206 of those trees, and the layout ended 694
cells above the same flow without them. They stay off.

4. ``repair_design`` at global route
------------------------------------

In release 1.0, global route's design-rule repair found one slew violation
and inserted 1,186 buffers in 1,185 nets (named ``fanout*``), one per net,
on nets of 7 or 8 loads: 795 on nets driven by a ``sg13g2_buf_1`` of
placement's repair (those read were leaves of the ``scan_en`` tree), 244
behind inverters, and 266 on nets into ``sg13g2_a22oi_1`` mux inputs. A net of that kind read 0.33 ns of
slew and 0.05 pF, far inside the limits, and ``report_check_types`` found no
fanout violation before the repair. In one session on release 1.0's tree,
each idea was tried on the same global route and taken back:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Setting before ``repair_design``
     - Buffers inserted
   * - as in release 1.0
     - 1,186
   * - fanout limit 9 or 1,000, in the constraints or the router's setting
     - 1,169
   * - two other router settings (buffer choice, port buffers; see
       ``tools/README.rst``)
     - 1,169
   * - a false path from the resets
     - 1,169
   * - ``scan_en`` held at 0
     - 753
   * - the router's crosstalk cures as it sets them by default
     - 310

The cause is the router setting that turned the crosstalk cures off, which
release 1.0 made from the clock tree on to keep the cures from buffering
resets and SRAM inputs (``tools/README.rst``). It is gone, and in this flow
global route's repair inserts 155 buffers in 153 nets, with the slew and
capacitance limits read with ``scan_mode`` free (cause 6).

The estimate that placement's repair works on mattered too: with the stock
wire values it found 281 slew and 266 capacitance violations and inserted
4,900 buffers; with the kit's extraction rules, which the flow already used
from the clock tree on, 183 and 128 and 4,512 on the same placement. The
rules are now set before placement's repair (``flow/resize_pre.tcl``).
Synthesis's buffers go at the floorplan (``REMOVE_ABC_BUFFERS = 1``): kept
(scratch run D) the layout ended with 7,196 added cells, since placement's
repair still built 2,451 buffers of its own.

5. Hold
-------

Correlation
~~~~~~~~~~~

``make flow-hold-correlation`` reads the hold slack of every endpoint on
the global-routed database (the flow's estimate) and on the final database
with the sign-off's extracted SPEF of each corner, under the flow's
constraints, and pairs them. At the fast corner, for the endpoints under
0.3 ns at global route (estimate less extracted, ns; positive where the
estimate is optimistic):

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 10 10 12 14

   * - Endpoints
     - Layout
     - Count
     - Median
     - 99%
     - Largest
     - Over 0.06
     - Largest, estimate under 0.16
   * - SRAM inputs
     - 1.0
     - 329
     - +0.027
     - +0.103
     - +0.112
     - 47
     -
   * - data inputs (D)
     - 1.0
     - 6,624
     - +0.006
     - +0.034
     - +0.102
     - 3
     -
   * - scan inputs (SCD)
     - 1.0
     - 8,551
     - +0.005
     - +0.030
     - +0.060
     - 0
     -
   * - output ports
     - 1.0
     - 74
     - +0.024
     - +0.064
     - +0.067
     - 4
     -
   * - all
     - 1.0
     - 15,578
     - +0.005
     - +0.041
     - +0.112
     -
     - +0.041
   * - SRAM inputs
     - F
     - 351
     - +0.033
     - +0.122
     - +0.147
     - 87
     -
   * - data inputs (D)
     - F
     - 6,592
     - +0.006
     - +0.044
     - +0.084
     - 12
     -
   * - scan inputs (SCD)
     - F
     - 8,485
     - +0.005
     - +0.038
     - +0.109
     - 18
     -
   * - output ports
     - F
     - 72
     - +0.016
     - +0.057
     - +0.060
     - 1
     -
   * - all
     - F
     - 15,500
     - +0.005
     - +0.054
     - +0.147
     -
     - +0.061

On release 1.0's layout the estimate was optimistic by up to 0.112 ns, at
SRAM data inputs, where the wire of the SRAM's own clock is priced low; the
flow's hold margin (``HOLD_SLACK_MARGIN``) was set to cover that: 0.12 ns,
down from 0.13. On this flow's layout, whose clock tree is slower (cause 7),
the gap at the coordinate table's data inputs reached 0.147 ns, more than
the margin. Those endpoints were not near the margin (the largest gap among
endpoints that the global route read under 0.16 ns was 0.061), and the
sign-off's worst fast hold on the layout is +0.063 ns, at the coordinate
table's ``A_DIN[23]``, read at +0.186 ns at global route. A margin of 0.15
would cover the gap everywhere and cost 920 more hold cells (run G); the
flow's repair takes one margin for every endpoint, and
``set_clock_uncertainty -hold`` on the SRAM clock pins, tried as a margin
for those pins alone, did not change their hold checks. So the margin
stays 0.12 and the sign-off's hold check guards the SRAM data inputs; this
is listed below.

The ``cfg_clk`` tree
~~~~~~~~~~~~~~~~~~~~

The two trees are built apart, and the ``cfg_clk`` tree (389 sinks) ended
0.66 to 0.89 ns before the ``clk`` tree at the slow corner (mean register
arrivals on four layouts), so every crossing from ``cfg_clk`` to ``clk``
started with that hold deficit. ``flow/cts_post.tcl`` now puts delay cells
(``sg13g2_dlygate4sd3_1``) at the ``cfg_clk`` root, one at a time while the
gap is over half a cell's delay: one cell, which moved the ``cfg_clk``
registers from 0.92 to 1.81 ns against 1.81 ns for ``clk`` (flow estimate,
slow corner). The tree's own spread is unchanged, and the clocks check,
which holds the registers on port paths to their mean arrival, passed.

Hold cells
~~~~~~~~~~

Which crossings and corners the hold cells serve (``make
flow-hold-cells``): each hold cell is traced to the endpoints of the worst
hold paths through it, and with every hold cell taken out of the
global-routed database, each endpoint either misses hold at the slow
corner, misses at the fast corner only, meets by less than the margin, or
meets by the margin. A cell counts in the worst class of its endpoints.
Release 1.0's totals, read the same way with its margin of 0.13 ns, are in
brackets.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Crossing
     - Miss at slow
     - Miss at fast only
     - Meet, under the margin
     - Meet by the margin
     - Total (1.0)
   * - into SRAM inputs
     - 24
     - 13
     - 205
     - 78
     - 320 (295)
   * - ``cfg_clk`` to ``clk``
     -
     -
     - 10
     -
     - 10 (353)
   * - ``clk`` to ``clk``
     -
     -
     - 89
     - 19
     - 108 (134)
   * - input ports to ``clk``
     -
     - 13
     - 116
     - 2
     - 131 (103)
   * - input ports to ``cfg_clk``
     -
     -
     - 13
     - 1
     - 14 (12)
   * - ``cfg_clk`` to ``cfg_clk``
     -
     -
     -
     -
     - 0 (1)
   * - all
     - 24
     - 26
     - 433
     - 100
     - 583 (898)

Cells that serve a miss at either corner serve a real one, since the
sign-off checks both. Those under the margin serve the estimate's
optimism (section above). The 100 that meet by the margin without any
hold cell were placed by the repair after the clock tree on placement
estimates. Three ways to take such cells out were tried on earlier
layouts of this flow and dropped:

* Every hold cell out after global route's repairs and hold repaired again
  (scratch run E, which also had ``PLACE_DENSITY`` 0.55): 407 hold cells,
  but 24 SRAM data inputs were then at up to 1.5 ns of slew against 0.6 at
  sign-off; with a design-rule repair after it, the fast hold slack at
  global route fell to +0.02 ns.
* Only the cells whose endpoints all met the margin in a trial without any
  hold cell (106 of 528, on run E's placement), with a design-rule repair
  after it: an SRAM address input at -0.01 ns at global route.
* A hold margin of 0 at the repair after the tree, and the margin at global
  route only: 603 hold cells instead of 579 (run C's placement).

So these 100 cells stay, listed below. ``check_global_route.py`` now fails
a global route with any pin over a slew, capacitance or fanout limit, which
the first of these would have passed; it is seen to fail on that scratch
layout.

6. Design-rule repair with ``scan_mode`` free
---------------------------------------------

The flow's constraints hold ``scan_mode`` at 0 for timing; with it free, its
path to ``scan_out[7]`` is timed at the functional period and misses by
2.4 ns (scratch run A's first form), so timing repair keeps the case
analysis. ``flow/drc_view.tcl`` wraps the ORFS design-rule repair: at
placement and at global route the case analysis is lifted for
``repair_design`` and put back after it, and the stage reports read slew,
capacitance and fanout with it lifted too. The hook that release 1.0 ran
after global route for the SRAM enables is gone; global route's repair keeps
a fifth of each slew and capacitance limit in hand (``ROUTE_DRC_MARGIN``),
as that hook did, since the SRAM enables (0.38 ns) read 0.42 to 0.46 ns at
global route before repair. With ``scan_mode`` lifted, release 1.0's hook
found 150 fanout violations and this flow's global-route repair 379, where
release 1.0's repair with it held had found none; the stage's limits
report, read with it lifted, is empty after the repair.

7. Clock-tree power
-------------------

The flow of run C met every cell target of this job but not power: the
sign-off's full-load power came to 67.9 mW against release 1.0's 66.8. The
project's power check split the standard cells' 43.7 mW (1.0: 42.6) into
22.4 sequential, 2.6 combinational and 18.8 in the clock network (1.0:
17.7). That layout's ``clk`` tree had 232 mm of wire (1.0: 211) and larger
buffers (581 ``sg13g2_buf_8`` and 96 ``buf_16``, against 425 and 81). The
tree builder aimed at 94 ps of slew at the registers (the library's pace,
slow corner) and reached 74 ps at the typical corner, where the sign-off's
limit is 150 ps. With an aim of 160 ps (``CTS_MAX_SLEW``, run F) it takes
1,019 ``sg13g2_buf_2`` of its 1,411 buffers, 71 cells more than run C's;
the clock network then takes 14.8 mW and the standard cells 39.8 mW, the
clock slew at the typical corner is 113 ps, and the sign-off's power came
to 63.5 mW on run F's layout.

Other settings tried
====================

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Change (scratch run)
     - Added cells
     - Kept
   * - A: causes 1 to 6 as above, but ties shared only after placement and
       the stock estimates at placement's repair
     - 7,080
     - superseded
   * - B: A, with ties shared after global route and plain trees on every
       data net over 8 loads
     - 6,788
     - no: the trees cost 694 cells
   * - C: A, with ties shared after global route and the extraction rules
       at placement's repair
     - 5,968
     - superseded by F (power 67.9 mW)
   * - C with area recovery after global route (``repair_timing
       -recover_power 100``, then hold repair)
     - 7,002
     - no: setup at global route from +1.040 to +0.023 ns for 0.1% of the
       area, and the hold repair after it gave the SRAM pins their own tie
       cells again
   * - C with ``PLACE_DENSITY`` 0.55 instead of 0.45
     - 5,892
     - no: 76 cells fewer, but fast hold in the flow's final report fell
       from +0.100 to +0.062 ns
   * - D: C keeping synthesis's buffers, without the floorplan's setup repair
     - 7,196
     - no
   * - E: C with ``PLACE_DENSITY`` 0.55 and every hold cell out and hold
       repaired again at global route
     - 5,772
     - no: SRAM data inputs over their slew limit (above)
   * - F: C with the clock tree aimed at 160 ps (this flow)
     - 6,039
     - yes: power 63.5 mW
   * - G: F with a hold margin of 0.15 ns
     - 6,969
     - no: 1,503 hold cells

What limits the added cells
===========================

With the fanout limit of 8 the flow has to add, at the least: 1,264 buffers
for ``scan_en``, 326 for the two resets, about 1,215 for the clock pins of
the 8,500 registers behind 26 gates, 960 tie cells beyond synthesis's 10
for the 7,749 tied loads, 285 port buffers (sign-off asks for one at each
port that switches) and the hold cells that serve a miss at either corner
(50 on this layout). That is about 4,100 cells before any buffer for a
long wire or a tight SRAM pin limit, and before any hold margin. This flow
adds 6,039: about 1,030 net on the data path (placement's repair of 182
slew and 128 capacitance violations over a 2.2 x 1.6 mm core, and its trees
on the 854 nets of more than 8 loads; on run A's placement these took 3,749
buffers where a tree of fanout 8 needs about 3,160), 280 on the clock trees
over that minimum (part of them bought for power, cause 7), 533 hold cells
for the estimate's margin and the 100 cells above, 64 tie cells over 970
and 15 in the ``scan_en`` and reset trees.

Still added without a reason, or not followed further
======================================================

* The 100 hold cells above, which meet the margin at global route without
  any hold cell.
* About 590 buffers of placement's fanout trees over the fanout-8 minimum
  on the same nets, on run A's placement (the minimum counted from the
  synthesized netlist's sink counts; the trees were not compared net by
  net).
* About 280 clock-tree buffers over a tree of fanout 8 on every level.

Weaknesses
==========

* The hold margin of 0.12 ns does not cover the estimate's largest
  optimism on this layout (0.147 ns at the coordinate table's data
  inputs); only the sign-off's hold check (+0.063 ns there) stands behind
  those endpoints, and a layout that repairs one of them to the margin
  could miss hold at sign-off.
* The ``scan_en`` tree is timed by the flow at the functional period
  (its paths into clock gates missed by up to 0.272 ns before the repair
  after the tree), although both sign-off modes hold ``scan_en``.

Not checked
===========

* Sign-off was run in full on run C's layout and on this flow's (the
  recording and release runs of 1.1); the other scratch layouts had at
  most the sign-off's slack, electrical, clocks and power checks (run F)
  or the flow's own reports.
* The ``cfg_clk`` delay cell moves the block's ``cfg_clk`` insertion delay;
  the integration notes give the new figures from the release run's views.
