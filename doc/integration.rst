=================
Integration notes
=================

Koyukuk-TFP is a hard macro of 2,197.92 x 1,577.52 um with its own power
straps on TopMetal1. This page gives what the chip must provide around it
and what it may rely on. Every figure here comes from the views and the
sign-off of release 1.9's recording runs, one for each configuration (see
the README), unless a section names another run.

Views
=====

``make respin-views`` writes the 117.5 MHz grade's views into
``build/respin/views/`` from the final database of its release layout, the
respin (``make views`` writes release 1.8's into ``build/views/``). Nothing
of it is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``koyukuk_tfp.gds``
     - the layout with the eight SRAM layouts merged
   * - ``koyukuk_tfp.lef``
     - abstract: 300 signal pins, VDD and VSS as the TopMetal1 straps,
       obstructions over the whole block on Metal1 to Metal5 and TopMetal1
   * - ``koyukuk_tfp_slow.lib``
     - timing model at 1.08 V, 125 C: cells ``slow_1p08V_125C``, SRAMs
       ``slow_1p08V_125C``, parasitics at maximum RC
   * - ``koyukuk_tfp_fast.lib``
     - timing model at 1.32 V, -40 C: cells ``fast_1p32V_m40C``, SRAMs
       ``fast_1p32V_m55C`` (the kit has no SRAM view at -40 C), parasitics at
       minimum RC
   * - ``koyukuk_tfp.v``, ``koyukuk_tfp_power.v``
     - final netlist without and with supply pins (the second keeps fill,
       tap and decap cells)
   * - ``koyukuk_tfp_slow.spef``, ``koyukuk_tfp_fast.spef``
     - parasitics for flat timing of the block at the two corners
   * - ``koyukuk_tfp_func.sdc``, ``koyukuk_tfp_shift.sdc``
     - the block's constraints of each mode, as the sign-off used them

Each Liberty view is written in a session of its own with one corner's
libraries loaded, and from the ``func`` constraints without the input
driving cells, so that the chip's own drivers are not counted twice. The
block's 5% early and late derates are inside the arcs, so the chip should
time the macro's arcs with a derate of 1.0 (``set_timing_derate -cell_delay
-early 1.0 -late 1.0`` on the instance) and keep its own derates for its
own logic.

The flow's extraction rules hold one nominal model. The SPEF of each corner
is that model scaled to the spread of the kit's maximum and minimum
extraction decks (resistance and capacitance times 1.13 and 1.11 at the
slow corner, 0.87 and 0.89 at the fast one).

``make flow-views-check`` compares the views with the layout and with flat
timing. It passed in the release run: the LEF has the die's size and the
DEF's ports on the same edges and layers, both Liberty views hold every
port with its arcs, the fast view's clock-to-output is below the slow
view's at every output, and the block timed from its Liberty in a small
wrapper gives every port's slack within 2% of the period (170 ps) of flat
timing at both corners. In the respin's recording run the largest
difference was 69 ps, at the AXI4-Lite setup check at the slow corner.

Clocks
======

``clk`` has a period of 8.51 ns (117.5 MHz). ``cfg_clk`` must be ``clk``
divided by two outside the block, with its rising edges at the block's pins
within the clock uncertainty (50 ps for hold, 250 ps for setup) of a rising
edge of ``clk``. Paths between the two domains are timed as ordinary
single-cycle paths of 8.51 ns, so the phase of the two clock pins is part
of the block's timing: a skew between them beyond the uncertainty, in either
direction, must be closed at the chip. In scan shift the tester drives both
pins at 25 MHz.

The block's clock trees start at its pins. The ``cfg_clk`` tree begins
with a delay cell, so that its registers are clocked near those of ``clk``
and the crossings between the two need no hold padding (in the respin
about 0.34 ns after them at the slow corner on the placement estimate). The
insertion delay, from each clock pin to the block's registers, as the
Liberty views give it for a sharp edge at the pin (the first entry of each
clock-tree table):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, min to max
     - Fast, min to max
   * - ``clk``
     - 1.04 to 1.63 ns
     - 0.45 to 0.71 ns
   * - ``cfg_clk``
     - 1.87 to 1.90 ns
     - 0.73 to 0.77 ns

The chip balances its tree to the macro's clock pins as to any other sink;
the arcs of the Liberty views already hold the block's insertion delay.

Port budgets and drivers
========================

The block's constraints give each interface a share of the period at the
pins, counted from the mean arrival of the clock at the block's registers.
The chip must deliver inputs and take outputs within the rest.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 48

   * - Interface
     - Clock
     - External delay, max
     - Ports
   * - strip streams, west edge
     - ``clk``
     - 3.8 ns
     - ``strip<L>_valid``, ``strip<L>_data``, ``strip<L>_ready``
   * - road stream, north edge
     - ``clk``
     - 4.3 ns
     - ``road_valid``, ``road_data``, ``road_ready``
   * - result stream, east edge
     - ``clk``
     - 3.4 ns
     - ``result_valid``, ``result_data``, ``result_ready``
   * - AXI4-Lite, south edge
     - ``cfg_clk``
     - 8.5 ns
     - ``axi_*``
   * - scan, south edge
     - ``clk``, ``cfg_clk`` (chain 7)
     - 40% of the period
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``

The minimum external delay is 0 at every port. Every input was timed with a
driver of the strength of ``sg13g2_buf_4`` and every output with a load of
20 fF; a stronger load or a weaker driver must be timed at the chip with the
Liberty views. Each stream's first register sits next to its pin and each
ready output comes from a register. Since release 1.2 the status unit's
STRIPS and ROADS count registers also take each strip stream's and the road
stream's valid and empty bits through a few gates; those paths are timed
within the same input budgets. The eleven inputs that the block does
not read (the byte offsets ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` and
the reserved road bits ``road_data[26:20]``) have no timing arc.

Resets
======

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and active low.
Each is synchronized inside the block in assertion and release, so a reset
takes effect on the second edge of its clock after the pin falls and ends
on the second edge after it rises. A reset therefore asserts only while its
clock runs: the chip must keep ``clk`` (for ``rst_n``) or ``cfg_clk`` (for
``cfg_rst_n``) running for at least two edges after the pin falls, and for
two edges after it rises before it may send a transfer. The chip may assert
the two resets independently; the interface specification gives the effect
of each. From the pin to the synchronizers each reset is bounded by a
maximum delay instead of a clock; the bound stands in the block's SDC.

To stop the core and reset it without losing results, software clears RUN,
waits for STATUS to read IDLE 1 and RESULTS 0, and then asserts ``rst_n``.
RESULTS exists from version 2 (revision 2 of the 117.5 MHz grade, release
1.8). On a version 1 configuration STATUS[3] reads 0, so software there has
to count the result words that it has taken against those that the events
produce before it resets the core.

``cfg_rst_n`` is the reset of the whole AXI4-Lite interface. Drive it from
the same reset as the configuration master's port (the interconnect's
ARESETn for this slave), so that the master drops its valids and abandons
any outstanding transfer whenever the slave is reset, and hold it low for at
least two ``cfg_clk`` edges. Resetting the block's configuration domain while
its master keeps running loses the responses of accepted transfers and
stalls that master. To reset the configuration registers alone, reset the
master's port with them, or let software wait for every outstanding response
before the reset is asserted.

Power
=====

The block runs from one supply, 1.2 V nominal (1.08 V at the slow corner).
Its supply pins are its vertical TopMetal1 straps, 2.2 um wide and running
the height of the core: VDD every 90 um from x = 24.48 um to 2,184.48 um
and VSS every 90 um from x = 20.08 um to 2,180.08 um (centre lines, from
the block's lower left corner). The three easternmost pairs leave a gap
from y = 461.83 to 1,329.59 um over the coordinate table, which has a grid
of its own. TopMetal2 belongs to the chip. The static
IR drop of the block was judged with the supply fed where horizontal
TopMetal2 straps of the chip, one pair every 180 um (first at y = 90 um),
cross the block's straps: at every such crossing of every supply pin,
213 points on each net, the three easternmost pairs included
(``scripts/power_sources.py`` writes them from the routed DEF into the
sign-off configuration, and ``make signoff`` checks them against the layout
first). The chip's grid must be at least that dense over the macro and
reach every strap. With the workload's sustained activity the block's own
drop was 0.13% of the supply, and the chip's drop to the TopMetal2 straps
comes on top.

Power at the typical corner (1.2 V, 25 C), from the bench's workload run
simulated on the final netlist without cell delays, with the flow's
extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Value
     - How it is measured
   * - full load (sustained window)
     - 39.7 mW
     - the workload run's window of roads and strips at full rate (the
       bench's load window), standard cells; macros 9.4 mW
   * - idle over full-load standard-cell power
     - 5.9% (2.35 mW)
     - the window before the first event of the workload run (the bench's
       idle window) over the load window, standard cells only; limit 15%
   * - flops behind a clock gate
     - 94.1% (the 136 unused spare flops count as ungated)
     - flops of the final netlist whose clock passes a clock gate, over all
       flops; limit 90%
   * - sign-off power
     - 63.4 mW
     - sign-off's figure for the whole block, SRAMs included, at the
       typical corner with its own extraction, over the load window; its
       activity comes from a run without cell delays, so glitch power is
       left out

The power figures come from the project's own checks (``make signoff``
runs them) and the sign-off's power check, in the respin's recording run of
release 1.9.

Keep-outs and routing layers
============================

The block's signals are routed on Metal1 to Metal5, its straps on Metal5
and TopMetal1, and the LEF blocks all of these over the whole outline. The
chip may route over the block on TopMetal2 only. Signal pins are on Metal3
on the west and east edges and on Metal2 on the north and south edges,
placed as listed in the specification's floorplan. Every SRAM inside the
block keeps a halo of 40 um, and no standard cell lies within 10.08 um of
the block's edge.

Scan
====

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on
``clk`` and chain 7 is on ``cfg_clk``. The flow writes the order of every
chain with the layout (``scan_chains.tsv`` beside the final database).
``scan_mode`` must be high and ``scan_en`` high while shifting, with both
clocks at 25 MHz; ``scan_mode`` bypasses the reset synchronizers and holds
every SRAM enable low, so the tables keep their contents through a scan
test. ``scan_out`` is low while ``scan_mode`` is low. The project's own
scan check shifted a pattern through all eight chains of the final netlist
and read the tables back unchanged. No test patterns are delivered, and
the SRAMs' own test (BIST) pins are tied off inside the block.

Spare cells and metal-only changes
==================================

The 117.5 MHz grade's layouts carry 68 spare-cell islands (releases 1.7
and 1.8, and the respin of release 1.9 with islands of its own;
specification, "Spare cells"), so that a functional fix found after the
base layers are made can go into the metal and via layers alone. The table
below is that of releases 1.7 and 1.8, and the respin's stands under
"Release 1.9". Each island
holds two scan flops (``sg13g2_sdfrbpq_1``), two NAND2, two NOR2, two
inverters, an AOI21, an OAI21, a 2:1 mux, an XOR2 and a buffer of drive 4,
every input tied and every output open, with four tie-lows and two
tie-highs, one of each with no load. Two ``sg13g2_buf_1`` of the island
(``rst_buf`` and ``se_buf``) each drive one load taken from a core-reset
and a ``scan_en`` leaf net, and the island's flops take RESET_B and SCE
from them, so a spare flop resets with the core and can join a chain by
metal. No standard cell lies more than 250 um from an island (235.7 um at
most), and the table below gives each island's centre, the two loads behind
its buffers and the gated clock leaf with a free load within 100 um of it.
A spare flop of an island without one can be clocked only by a longer tap,
which needs its own timing; such islands are for combinational changes.

The LEF view (size, pins, straps) is release 1.2's, and the Liberty and
GDS views are written anew from the layout with islands.

A metal-only change is made on the routed database as the spare stage
itself was, so that no cell is added, removed or moved, fill included.
Revision 2 (below) did it this way, with a plan script that finds every net
and spare by query:

#. Choose the island within reach of the logic to change, and the spares
   that the new function needs.
#. On the database, take each used spare input off its tie net and onto
   its new net, and each used output onto the loads that it feeds. A spare
   flop takes D and CLK from the logic and the island's listed clock leaf,
   and SCD from the scan path; its Q goes on to the next scan flop, and the
   flop moves from the spare list to the chain file.
#. Write the patched DEF and route only the changed nets, with every other
   net held as special wires (``flow/spares_route.tcl``), then splice their
   wiring back (``scripts/splice_routes.py``) and finish as the spare stage
   does.
#. Sign the result off with ``[frozen]`` keeping ``base_layers``, and with
   the sign-off's ``equiv`` against the changed RTL's synthesis.

.. include:: spare_islands.rst

Revision 2
----------

Revision 2 of the 117.5 MHz grade (release 1.8) adds STATUS[3] RESULTS and
reads version 2 in ID (interface, "Control and status"). It was made on
release 1.7's layout in the metal and via layers alone, on 14 spare cells
of five islands, and the masks that it makes new are those of Metal1 to
Metal5 and Via1 to Via4. Every base layer, TopVia1, TopMetal1 and
TopMetal2 are release 1.7's, so the LEF view is unchanged and the 130 MHz
and banked grades stay drop-ins. The 130 MHz grade, the compact derivative
and the banked grade are version 1 and read STATUS[3] as 0.

.. list-table:: Spare cells used by revision 2
   :header-rows: 1
   :widths: 10 45 45

   * - Island
     - Cells
     - Use
   * - 63
     - ``sdf0``, ``nor0``, ``nand0``, ``buf``
     - the RESULTS register on the result unit's clock leaf
       ``clknet_leaf_15__000471_``, its input (the OR of three layout nets
       that make up ``busy``), and the first buffer of the long connection;
       the flop joins scan chain 6
   * - 34, 23, 10
     - ``buf``
     - buffers of drive 4 along the 1,986 um from the north-east to the
       configuration registers
   * - 9
     - ``nand0``, ``inv0``, ``oai``, ``nand1``, ``inv1``, ``mux``,
       ``tiehi1``
     - STATUS[3] into the read data register, and ID bits 8 and 9

The other 63 islands are whole. What the first change taught about the
islands, for the next one:

* A level that the RTL names need not be a net of the layout. ``busy``
  of the result unit was merged by synthesis with ``w_valid`` into its
  clock gate's enable, so it was rebuilt from three nets with two gates of
  the island. A change that taps logic should budget two or three gates for
  this.
* The read path's decodes (the state and the two addresses) were nets of
  the layout, proved over every value of their registers, so the read
  side took six gates of one island. A register file's read mux is a good
  place for a metal change when its decodes exist.
* The island with a free leaf of the right gate was 3 um from it, while
  the other end lay 2 mm away. Four buffers of drive 4 from islands along
  the way carried the bit across with 5.3 ns of slack at the slow corner;
  an island's single buffer is the resource that a long change uses up
  first.
* The change routed 35 nets with every other net held, in 30 s, and the
  frozen check counted those 35 and no other.

Release 1.9
-----------

Release 1.9 mends two faults of the control logic that every configuration
carried (interface, "Control and status" and "Resets"). A stop no longer
takes the first word of another road event while an event is open: that
word waits, ends the open event with the road flag, and is taken after the
restart. A core reset now leaves every unit with the registers' settings, so
the first event after it is processed with them even when RUN falls before a
unit starts it. Software that stops the core and its upstream together and
waits for IDLE no longer waits forever on an event that lost its last road
word.

The repair adds registers to the road loader, the four channels and the fit
lane, and changes the loader's ready and the enables of the settings
copies, so each configuration is laid out anew, as a full mask set. The 117.5 MHz grade's new layout, the respin, is revision 2 with the
repair (ID version 2, STATUS[3] RESULTS), with 68 spare-cell islands of its
own (table below); its views come from ``make respin-views`` into
``build/respin/views/``. The 130 MHz grade, the compact derivative and the
banked grade are version 1 with the repair. ID reads the same version as
before the repair in every configuration, so software cannot tell a
repaired part from an unrepaired one by ID.

The respin's LEF view is release 1.8's: the drop-in check against release
1.8's views (``make dropin-check-respin``) finds the same size, pins and
straps, and the 130 MHz and banked grades' drop-in checks compare with the
same views. Release 1.8's layout stays buildable as variant ``version2``
(``make signoff-version2``).

.. include:: spare_islands_respin.rst

The 130 MHz grade
=================

The block also comes as a 130 MHz grade that takes the 117.5 MHz grade's
place on the chip. Everything above holds for it, with the differences
below. The chip uses one grade or the other, never both.

Views. ``make grade130-views`` writes the grade's views into
``build/grade130/views/``, with the same file names and the same cell name
``koyukuk_tfp`` as the 117.5 MHz grade's views in ``build/views/``. The
LEF views are interchangeable: the drop-in check (``make
dropin-check-130``) finds the same size, the same 300 signal pins on the
same layers and rectangles, and the same 28 VDD and 28 VSS straps on
TopMetal1 in both. The GDS, netlists, Liberty, SPEF and SDC views belong
to their grade. ``make grade130-flow-views-check`` passed in the grade's
recording run of release 1.9 with a tolerance of 154 ps (2% of 7.69 ns);
the largest difference was 115 ps, at the road stream's hold check at the
slow corner.

Clocks. ``clk`` has a period of 7.69 ns (130 MHz) and ``cfg_clk`` 15.38 ns,
again ``clk`` divided by two with coinciding rising edges, with the same
uncertainty and the same 25 MHz scan shift. The insertion delays of the
grade's Liberty views:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, min to max
     - Fast, min to max
   * - ``clk``
     - 1.03 to 1.62 ns
     - 0.44 to 0.69 ns
   * - ``cfg_clk``
     - 1.53 to 1.58 ns
     - 0.59 to 0.62 ns

The grade's ``clk`` tree is shallower than the 117.5 MHz grade's, so its
``cfg_clk`` root has a shorter delay cell (``sg13g2_dlygate4sd1_1``), which
clocks the ``cfg_clk`` registers about 0.13 ns before the ``clk`` registers
at the slow corner on the placement estimate.

Port budgets. The external delays are those of the table above, in
nanoseconds, because the neighbours and the wires to them are the same. The
block's share of each cycle is therefore smaller: 3.89 ns for the strip
streams, 3.39 ns for the road stream, 4.29 ns for the result stream and
6.88 ns for AXI4-Lite, before uncertainty and derate. The scan budgets stay
at 40% of the period.

Power. The feed points are the same (the grade's grid is the 117.5 MHz
grade's). In the grade's recording run of release 1.9 the block's own
static drop was 0.14%, the sign-off's power 70.4 mW at 130 MHz, standard
cells at full load 40.1 mW, idle over full load 6.3% (2.54 mW), and 95.5%
of the flops behind clock gates.

Open item. The SRAM datasheets give an access time and a minimum clock
pulse width of 0.4 ns but no minimum cycle time, and the SRAMs' Liberty
views have no minimum-period arc. At 7.69 ns a 512x64 table's access at
the slow corner is 84% of the cycle (76% at 8.51 ns). The block's timing
meets every SRAM's setup, hold and pulse-width checks at 130 MHz, but no
check here or in the kit shows that the SRAMs cycle at that rate, so this
stays open for the grade until the kit gives the SRAMs a minimum cycle
time.

The compact derivative
======================

The compact derivative, ``koyukuk_tfp_compact``, is the 117.5 MHz grade's
function in a smaller block of 1,926.72 x 1,380.96 um (2,660,723 um2, 23%
less than the grades). It has the same ports, clocks, modes, port budgets,
register map and behaviour as the 117.5 MHz grade. It is a macro of its
own, not a drop-in for the grades: its size, pin places and straps differ,
so a chip is planned for one or the other.

Views. ``make compact-views`` writes the views into
``build/compact/views/`` under the cell name ``koyukuk_tfp_compact``: the
GDS top cell, the LEF macro, both Liberty libraries
(``koyukuk_tfp_compact_slow`` and ``_fast``) and their cell, the module of
both netlists and the SPEF design all carry that name, and every file is
named after it (``koyukuk_tfp_compact.lef``,
``koyukuk_tfp_compact_slow.lib`` and so on). The SDC views are the
117.5 MHz grade's constraints. Inside, the layout keeps the RTL's module
name ``koyukuk_tfp``, which only the views rename. ``make
compact-flow-views-check`` checks the name in every view, and its test
fails it on a LEF that carries the grades' name.

Pins. The 300 signal pins are on the grades' edges and layers (Metal2 on
the north and south edges, Metal3 on the east and west), at places of
their own:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um, from the die's lower left)
   * - West
     - ``strip0_*`` to ``strip3_*``, 104, channel 0 at the top
     - y 94.08 to 1,135.68
   * - North
     - ``road_*``, 34
     - x 249.12 to 388.32
   * - East
     - ``result_*``, 34
     - y 1,091.58 to 1,160.88
   * - South
     - ``axi_*``, ``scan_*``, ``clk``, ``cfg_clk``, ``rst_n``,
       ``cfg_rst_n``, 128
     - x 11.52 to 858.72

Supplies. The grid is the grades': 22 VDD and 22 VSS straps on TopMetal1,
2.2 um wide every 90 um (VDD at x = 24.48 + 90k um, VSS at 20.08 + 90k um),
with a gap over the coordinate table. The sign-off's IR-drop check feeds
them where the chip's TopMetal2 straps cross, every 180 um from y = 90 um:
161 points on each supply.

Clocks. The clocks, uncertainty, modes and port budgets are the 117.5 MHz
grade's, and so are the external delays of the table above. The tree is
shorter, because the block is smaller. The insertion delays of the
derivative's Liberty views, read as above:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, min to max
     - Fast, min to max
   * - ``clk``
     - 1.25 to 1.85 ns
     - 0.54 to 0.78 ns
   * - ``cfg_clk``
     - 1.77 to 1.79 ns
     - 0.71 to 0.73 ns

The ``cfg_clk`` root has the 117.5 MHz grade's delay cell, which clocks the
``cfg_clk`` registers about 0.02 ns after the ``clk`` registers at the slow
corner on the placement estimate.

Power. In the derivative's recording run of release 1.9 the sign-off's
power at full load was 63.1 mW (typical corner, 117.5 MHz), of which 9.4 mW
in the SRAMs; the standard cells at full load took 39.3 mW and 2.41 mW when
idle (6.1%), and 95.5% of the flops are behind clock gates. The block's own
static drop was 0.15% (1.76 mV) with the feed points above.

The banked 130 MHz grade
========================

The banked grade replaces the 130 MHz grade's layout with no change at the
chip: it has the same LEF view, constraints, interface, clocks, port
budgets and feed points, and its three 512x64 tables are each two 256x64
banks inside the block (specification, "The banked 130 MHz grade"). The
chip uses one of the three drop-in layouts, never two.

Views. ``make banked-views`` writes the grade's views into
``build/banked/views/`` under file names of their own
(``koyukuk_tfp_130_banked.lef``, ``koyukuk_tfp_130_banked_slow.lib`` and
so on), with the grades' cell name ``koyukuk_tfp`` inside every view. The
LEF view is interchangeable with the two grades': the drop-in check
(``make dropin-check-banked``) finds the same size, the same 300 signal
pins on the same layers and rectangles, and the same 28 VDD and 28 VSS
straps on TopMetal1 with their gap. The GDS, netlists, Liberty, SPEF and
SDC views belong to the grade, so a chip that takes this layout takes its
Liberty and GDS with it. ``make banked-flow-views-check`` passed in the
grade's recording run of release 1.9 with a tolerance of 154 ps (2% of
7.69 ns); the largest difference was 63 ps, at the road stream's hold check
at the slow corner.

SRAMs. Every SRAM of the grade takes at most 70.2% of the 7.69 ns cycle
for an access at the slow corner, where the 130 MHz grade's 512x64 tables
take 83.4% to 85.3%. Read slack from each SRAM to its first registers at
the slow corner, timed on the final netlists with the sign-off's
parasitics (``make banked-flow-sram-reads SRAM_STAGE=final`` and
``grade130-flow-sram-reads`` in the two grades' recording runs of release
1.9):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock to data, share of 7.69 ns
     - Banked grade
     - 130 MHz grade
   * - road table
     - 5.15 to 5.29 ns, 67.0% to 68.8% (a bank); 6.42 to 6.56 ns, 83.4% to 85.3% (512x64)
     - +1.436 ns (bank 0), +1.451 ns (bank 1)
     - +0.435 ns
   * - coordinate table
     - as the road table
     - +1.759 ns (bank 0), +1.758 ns (bank 1)
     - +0.458 ns
   * - matrix table
     - as the road table
     - +1.734 ns (bank 0), +1.771 ns (bank 1)
     - +0.550 ns
   * - result buffer
     - 5.25 to 5.39 ns, 68.3% to 70.2%
     - +1.487 ns
     - +1.612 ns
   * - channel tables
     - 4.99 to 5.13 ns, 64.9% to 66.7%
     - +1.921 to +1.969 ns
     - +1.863 to +1.981 ns

Clocks. The periods, uncertainties and the scan shift are the 130 MHz
grade's. The insertion delays of the grade's Liberty views, read as above:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, min to max
     - Fast, min to max
   * - ``clk``
     - 1.04 to 1.71 ns
     - 0.44 to 0.73 ns
   * - ``cfg_clk``
     - 1.31 to 1.34 ns
     - 0.53 to 0.54 ns

The ``cfg_clk`` root has one ``sg13g2_dlygate4sd1_1``, which clocks the
``cfg_clk`` registers about 0.19 ns before the ``clk`` registers at the slow
corner on the placement estimate.

Power. In the grade's recording run of release 1.9 the power at full load
was 70.7 mW (typical corner, 130 MHz), against 70.4 mW for the 130 MHz
grade, of which 9.7 mW in the SRAMs; the standard cells at full load took
40.9 mW and 2.68 mW when idle (6.6%), and 95.5% of the flops are behind
clock gates.

Open item. As for the 130 MHz grade, the kit gives the SRAMs no minimum
cycle time, so no check shows that they cycle at 130 MHz; the banked grade
leaves every SRAM at most 70.2% of the cycle for its access.

Not checked at this level
=========================

* Metal and active fill density: the flow places filler cells but no metal
  fill, and the sign-off's DRC leaves density out, so density is the chip's
  to check after its own fill.
* The inside of the SRAMs: DRC and LVS take them as the kit's black boxes.
* Antenna ratios of the chip's wires to the block's pins: the LEF gives
  each pin's antenna areas for the chip's router, and the chip's GDS is
  checked with the kit's antenna deck at the chip.
* Crosstalk and glitch power: sign-off's timing has no noise analysis, and
  its power is taken from a simulation without cell delays.
* Power-up: the block is checked from reset only.
