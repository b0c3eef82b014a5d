=========================
Koyukuk-TFP specification
=========================

Koyukuk-TFP is the silicon-strip track-fit macro of the trigger chip. It takes
strips from four detector layers and seed roads from the fiber trigger, finds
clusters and centroids in each layer, keeps for every road the hit closest to
the road center in each layer, fits a circle to the chosen hits and sends two
32-bit result words per road and one trailer word per event. It is one flat
hard macro on IHP SG13G2, closed at 117.5 MHz at the slow corner
(1.08 V, 125 C), with eight SRAM macros.

What the ports and registers show is specified in :doc:`interface`, and the
arithmetic of the fit in :doc:`algorithm`. The fit lane's schedule is in
:doc:`fit_lane`. This document is the plan: units, clocks, resets, floorplan
and the sizes and margins that follow from them.

Data flow
=========

Each of the four layer channels takes one strip per cycle. It looks up the
strip's group in its own 256x16 table (bad-strip mask and pedestal), subtracts
the pedestal, finds clusters above T1 with a center at or above T2, and forms
a 3- or 5-strip weighted centroid in quarter strips with a 2-bit dE/dx code.
Centroids leave on the layer's centroid bus, followed by an end-of-event
marker.

The road loader takes an event's roads before its strips, reads each road's
four windows from the road table and stages them into the road array, one road
per slot. The road array has ``SLOTS`` slots. Each slot compares every
centroid of every layer with its window and keeps, per layer, the in-window
hit closest to the road center. When a layer's end-of-event marker arrives,
the slot moves that layer's best hit into the event's hit set and takes the
staged window of the next event.

Once all four layers have closed an event, the fit lane reads the slots' hit
sets in slot order, converts the hits to phi and radius with the coordinate
table, reads the matrix set from the matrix table, solves ``p = M . dphi``,
forms chi-square, refits without the worst hit when chi-square is above its
threshold, corrects the impact parameter for the beam spot, and writes two
words per road and a trailer per event into the result buffer. The result unit
sends them on the result stream.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 12 40 28

   * - Unit
     - Instances
     - Function
     - Memory
   * - ``strip_channel``
     - 4
     - tag check, lookup, pedestal, clusters, centroid, dE/dx
     - RM_IHPSG13_1P_256x16_c2_bm_bist each
   * - ``road_loader``
     - 1
     - road stream, road table read, staging, event queues and headers
     - RM_IHPSG13_1P_512x64_c2_bm_bist (road table)
   * - ``road_array``, ``road_slot``
     - 1, ``SLOTS``
     - window test, closest hit, per-layer close, two hit sets per slot
     -
   * - ``fit_lane``
     - 1
     - coordinates, fit, chi-square, refit, beam spot, result words
     - RM_IHPSG13_1P_512x64_c2_bm_bist twice (coordinate and matrix tables)
   * - ``result_out``
     - 1
     - result buffer and output stream with prefetch
     - RM_IHPSG13_2P_256x32_c2_bm_bist
   * - ``cfg_regs``
     - 1
     - AXI4-Lite slave on ``cfg_clk``, registers, indirect table access
     -
   * - ``core_status``
     - 1
     - counters, sticky flags, commands, idle, table access routing
     -
   * - wrappers
     -
     - ``sram_256x16``, ``sram_512x64``, ``sram_2p_256x32``, ``clock_gate``,
       ``reset_sync``
     -

Size
----

``SLOTS`` sets the size: 6 to 12 slots are accepted, and the plan was 8 slots
and about 32,000 placed cells. The first synthesis gave 54,002 cells at
``SLOTS`` = 8 and 45,317 at ``SLOTS`` = 6, so every legal value lies above
the plan and ``SLOTS`` = 6 comes nearest. The planned size is therefore
corrected to the design as built: about 52,500 placed cells at
``SLOTS`` = 6, of which about 45,300 come from synthesis and the rest from
buffering at placement. Nothing was added to reach a size and no function
was cut. The cells per unit and the run that measured them are in the run
record "SLOTS = 6, placement".

.. list-table:: Cells per unit at the first synthesis
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Registers
     - First estimate
   * - ``strip_channel``, each of 4
     - 3,376
     - 570
     - 2,500
   * - ``road_slot``, each of 6
     - 1,981
     - 433
     - 1,200
   * - ``road_array`` outside the slots
     - 1,893
     - 644
     -
   * - ``road_loader``
     - 1,221
     - 330
     - 500
   * - ``fit_lane``
     - 10,583
     - 1,428
     - 7,000
   * - ``result_out``
     - 667
     - 173
     - 500
   * - ``cfg_regs``
     - 2,168
     - 419
     - 1,500
   * - ``core_status``
     - 2,191
     - 418
     - 800

A slot holds 433 registers (staged windows, current windows, best hits,
metadata and two hit sets), and each register with a load enable costs a
multiplexer, because the kit has no enable flip-flop. The nineteen 16-bit
counters and the 325 bits of settings make up most of the status and
configuration units.

Backpressure runs from a full result buffer to the fit lane, to the close of a
layer, to the channel and to ``stripN_ready``. The layers drift apart by at
most one event, because the staged windows of the next event are refilled
only once all four layers have taken them.

Throughput
----------

Each channel accepts one strip per cycle, so the block takes four strips per
cycle. The fit lane accepts a new road every 16 cycles, which sets the road
rate. Neither stalls the other as long as an event's roads take fewer lane
cycles than its strips take channel cycles: with 8 roads (128 lane cycles) an
event of more than about 130 strips per layer keeps the channels saturated.
The sustained-workload run of the testbench measures both rates.

Clocks and resets
=================

``clk`` runs the whole datapath and every SRAM. ``cfg_clk`` is made outside
the block by dividing ``clk`` by two, so its rising edges coincide with every
other rising edge of ``clk``. The two are related clocks: paths between them
are ordinary single-cycle paths of 8.51 ns in either direction and need no
synchronizer. The integration notes give the phase the chip must keep between
the two clock pins.

Each domain has its own reset synchronizer. Unlike a usual synchronizer, it
samples the reset pin with two flops that have no reset, so the internal reset
asserts and releases on a clock edge. Every register of the domain is then
cleared on a clock edge, and every path from the reset, through the clear pins
too, is timed as recovery and removal. This is what keeps an SRAM write from
being cut in half by a reset that falls just before an edge. In ``scan_mode``
the synchronizer is bypassed.

A core reset alone clears the pipelines, slots, fit lane, result buffer
pointers, counters and shadows, and keeps the configuration registers and the
table contents. A configuration reset alone returns the registers to their
defaults, which stops the road loader at its next event boundary, while the
events already accepted finish with their shadowed settings. The interface
document gives the exact effect of each.

Clock gating
------------

The idle limit (15% of full-load standard-cell power) cannot be met by leaf
gating alone, because the clock tree above the leaves keeps switching. Each
unit therefore has its own gate near the clock root: each channel, the road
loader, each slot, the fit lane, the result unit, the status unit and the
configuration registers. A gate's enable comes from a register on the
free-running clock, set by the unit's own state (anything in flight) or by a
wake-up condition at its inputs (a valid word, an offered event, a table
request). Any ready that the unit gives is qualified by that register, so no
transfer happens on an edge that the unit does not see. Below the unit gates,
synthesis infers register-group gates from enables. Only the reset
synchronizers, the enable registers and a few input registers stay
free-running. Each enable register resets to 1, so every unit gate is open
during reset and in the first cycle after it.

Modes and scan
==============

``func`` is normal operation. ``shift`` is scan shift at 25 MHz with both
clock pins driven by the tester. The scan ports stand in the RTL from the
start. Each ``scan_out`` bit is an AND of ``scan_mode`` with a placeholder
that the flow connects to the chain's last flop, so the scan outputs are quiet
in functional use. The flow replaces flops with scan flops after the
floorplan and stitches eight chains by location after the first global
placement. No chain crosses a clock domain, and no chain ends on a
synchronizer's first stage. ``scan_mode`` bypasses the reset synchronizers and
holds every SRAM enable low, so that shifting never writes a table.
``scan_en`` is the test enable of every clock gate and gets its own buffer
tree.

Timing plan
===========

At 8.51 ns, with 0.25 ns of setup uncertainty and 5% derating, about 7.8 ns
remain for clock-to-output, logic, wire and setup
(8.51 - 0.25 - 0.05 x 8.51). We aim for at most 6 ns of logic per stage in the
RTL. The 512x64 tables take 6.4 to 6.7 ns from clock to data at the slow
corner, so their outputs go straight into registers at the pin row with no
logic in between. The 256x16 and two-port tables take 5.0 to 5.6 ns and are
treated the same way. Multipliers have two stages and accumulators one. Table
access from AXI is pipelined through registers near each SRAM.

Port budgets are counted from the mean clock arrival at the registers.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 15 25 30

   * - Interface
     - Clock
     - Input and output delay
     - Left inside the block
   * - strip streams (west)
     - ``clk``
     - 3.8 ns
     - 4.28 ns
   * - road stream (north)
     - ``clk``
     - 4.3 ns
     - 3.78 ns
   * - result stream (east)
     - ``clk``
     - 3.4 ns
     - 4.68 ns
   * - AXI4-Lite (south)
     - ``cfg_clk``
     - 8.5 ns
     - 7.67 ns
   * - scan (south)
     - both
     - 40% of the period
     -

The figure left inside is the period less the budget, the setup uncertainty
and the 5% derate. Each port's first register sits next to its pin, and a
stream's ready output comes from a register.

Floorplan
=========

The core is a rectangle of width to height 1.4 to 1, and the ratio fixes the
core, not the die: with the 10.08 um margin on every side the die comes to
1.393 to 1. Utilization is the
standard-cell area of the netlist after scan replacement plus the macro area,
over the core area, measured on the floorplan, and starts at 46%. The eight
SRAMs take 659,082 um2: three 512x64 tables of 784.48 x 191.34 um, four
256x16 tables of 236.8 x 118.78 um and one two-port 256x32 table of
702.83 x 136.97 um. With 873,967 um2 of standard cells after scan replacement
(``SLOTS`` = 6), 46% gives a core area of about 3,332,700 um2, and the flow rounds it to a core of
2,160.0 x 1,542.2 um. The outline is fixed at RTL freeze (below).

The data flow runs west to east. The four channel bands fill the west fifth,
channel 0 at the top. Each band's 256x16 table stands unturned at the west
edge with its pins facing the band's logic, and the band's strip pins sit on
the west edge beside it. The road table lies on the north edge east of the
channel column, pins facing south, with the road pins on the north edge next
to it. The result buffer lies flat in the north-east corner, pins facing
south. The coordinate table stands on the east edge below it, turned so that
its pins face west, and the result pins sit on the east edge between the two.
The matrix table lies on the south edge and ends short of the coordinate
table, pins facing north. The road array takes the middle of the core, where
no SRAM blocks Metal1 to Metal4. The fit lane fills the region bounded by the
coordinate, matrix and result tables. ``cfg_regs`` and the AXI, scan, clock
and reset pins sit on the south edge west of the matrix table. Every SRAM has
a halo of at least 40 um, sits flush with the core edge, and gets a soft
blockage over the channel beside it.

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, horizontal
Metal5 straps and vertical TopMetal1 straps, whose strap pins are the macro's
supply pins. An unturned SRAM's supply pins are vertical Metal4 bars, which
the Metal5 straps cross. The standing coordinate table has its bars
horizontal, so it gets a macro grid of its own whose TopMetal1 straps cross
every bar group. TopMetal2 is the chip's.

RTL freeze
==========

The RTL is frozen at commit 7d759f2: the first full pass to GDS and the whole
sign-off on it called for changes to the testbench, the sign-off
configuration and the flow, and none to the RTL. From here on an RTL change
needs a reason from a report, a review or a failing test.

The frozen netlist has 45,967 cells after synthesis (8,825 registers). Its
standard-cell area after scan replacement is 898,983 um2, and the eight SRAMs
take 659,082 um2. At 46% utilization the core area is

``(898,983 + 659,082) / 0.46 = 3,387,100 um2``

and a core width-to-height ratio of 1.4 gives ``sqrt(3,387,100 x 1.4) = 2,177.6``
um by 1,555.4 um. On the 0.48 um site grid and whole 3.78 um rows the core is
2,177.76 x 1,557.36 um (412 rows), and with the 10.08 um margin the die is
2,197.92 x 1,577.52 um. The flow takes these figures as fixed from now on.
