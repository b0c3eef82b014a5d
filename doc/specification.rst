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
pointers and counters, keeps the configuration registers and the table
contents, and loads the units' shadows from those registers. A configuration
reset alone returns every RW register to its reset value, which stops the road
loader at its next event boundary, while the events already accepted finish
with the settings in the units' shadows. The interface document gives the
exact effect of each.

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

Design rules
------------

Every net, clock nets included, drives at most 8 inputs. The limit is the
kit's: the standard-cell Liberty sets ``default_max_fanout`` to 8 and gives
no output pin a limit of its own, and the sign-off's electrical check holds
every net of an IHP block to it. It is not derived from slew and load: a
limit taken from those would be looser and the library's 8 would still
bind. A ``sg13g2_buf_2`` may drive 0.6 pF by the Liberty, which is over a
hundred scan-enable inputs (4.4 fF each) on a net of 100 um, and at about
3 ns/pF its edge would stay inside the 2.51 ns slew limit. The constraints state it once, apart from
the port budgets (``constraints/design_rules.sdc``), so that the hand-off
constraints carry it. The other limits are the Liberty's own slew and
capacitance limits, which are tighter on some SRAM pins (0.38 ns on the
memory enables).

It costs cells that the flow has to add: a tree of fanout 8 needs at least
1,264 buffers for the 8,931 scan enables, 270 for the 1,889 core reset pins,
56 for the 389 ``cfg_clk`` reset pins, about 1,215 for the clock pins of
8,500 registers and about 970 tie cells for the 7,749 tied inputs (6,955 of
them reset pins of flops that have no reset in the RTL, since every flop of
the kit has one).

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

Test plan
=========

The testbench (``koyukuk_tfp_tb``) checks the block at its ports only. Each
run reads one case folder written by the model's case generator: table
contents, register groups, the strip and road streams cut into phases, and a
script of AXI steps, resets and waits. The result checker takes every result
word and compares each event's pairs (in any order) and its trailer with the
bit-exact model, and counter checkpoints compare every counter and STICKY.
The model has no cycles, so a core reset starts a new segment of expected
events, and the events that a reset cuts short are skipped.

A few port rules are checked on every edge of every run. A result word must
hold while ``result_ready`` is low, ``scan_out`` must be low with
``scan_mode`` low, and no stream ready, ``result_valid`` or AXI ready and
valid may be unknown once the resets have acted. Every stream ready and
``result_valid`` must be low while a core reset holds the core, and every AXI
ready and valid while a configuration reset holds the registers, from the
second edge after the reset pin falls to the second edge after it rises. An
AXI response must belong to an accepted request. The bench's AXI4-Lite master
follows the reset rules of the interface: it drops its valids when
``cfg_rst_n`` falls, ignores responses while the pin is low, and raises a
valid again only after the first edge at which the pin is high. The fit lane's latency
assertion holds in every run, and a watchdog ends a run that stops making
progress.

Bench runs
----------

The last column gives the section of :doc:`interface` or the design-review
case that a run covers.

``stop_cut`` and ``reset_settings`` cover the control repair of release 1.9.
The bench's own entry in the design description holds the other twelve runs,
so these two come from a patch of the bench (``repair/bench.patch``, cases
written by ``model/gen_cases.py --repair``) and run in every configuration
through ``make repair-tests``, and in the mutant and coverage checks.

.. list-table::
   :header-rows: 1
   :widths: 12 32 30 26

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - an idle window, then six events of eight roads with 160 strips per
       layer, roads sent ahead, then one event of one road
     - results and counters; prints strips per cycle, cycles between roads,
       fit latency and the idle and load windows
     - throughput, the 30-cycle fit bound, activity for the power check
   * - ``stalls``
     - 20 events of 8 to 10 roads with uneven layer lengths, strip gaps,
       result backpressure in bursts and a long result stall
     - results under backpressure, roads beyond ``SLOTS``, data held while
       ready is low
     - backpressure from the result buffer to ``stripN_ready`` (R1)
   * - ``tags``
     - lost last words, repeated and missing events, stale and out-of-order
       strips, events without roads or strips, a cut road event, empty words,
       tag wrap, with stream gaps
     - layer and road flags, discarded words, trailers of every event
     - "Tags" and "Strips" (R2, S2)
   * - ``core_reset``
     - four core resets, then both resets together, released in either
       order; see below
     - see below
     - "Resets", "Requests that meet" M5, M17 to M19 (R2, R3, S3)
   * - ``cfg_reset``
     - a threshold write inside an event, configuration resets meeting
       requests and responses at every edge, five-strip clusters, a dE/dx
       change between events
     - see below, and that a write while running counts from the next event
     - "Resets", "Control and status", "Requests that meet" M12 to M16 (R4,
       S6)
   * - ``counters``
     - events of 12 and 16 roads started one at a time on alternate cycles,
       a stale word, a cut road event, COMMAND clears, also while all strip
       streams run and while flagged events leave
     - every counter and STICKY before and after each clear; STRIPS, ROADS
       and STICKY after a clear in traffic, within the bounds of M3 and M4
     - "Registers" counters and commands, "Requests that meet" M3, M4 (R5)
   * - ``refit``
     - displaced hits, three-hit and failed fits, wide windows, saturating
       matrix sets, a low chi-square threshold, a beam spot
     - fit words, refit and excluded fields, result order within an event
     - "Fit" and :doc:`algorithm` (R7)
   * - ``stop``
     - RUN cleared with events fitting, waiting, in the channels and staged,
       new settings and tables while stopped, restart; RUN cleared at eight
       offsets around an event's first road word; RUN set again while an
       event's strips are held back; table accesses while the core drains
     - accepted events finish with their settings, tables written while idle,
       every event taken whole or not at all, no road word before the core
       is idle, refused table accesses
     - "Control and status", "Requests that meet" M8, M9, M11 (S1)
   * - ``order``
     - event pairs in which a refitted road of the first event finishes late
     - no word of an event after the next event's first word
     - "Normal operation" (S4)
   * - ``random``, ``random2``
     - 24 events each with random settings, road counts, missing and
       displaced hits, lost delimiters, empty layers, gaps and backpressure
       (seeds 1 and 2)
     - results and counters
     - the rules above in combination
   * - ``registers``
     - reset values, unlisted addresses, writable bits, byte strobes with
       address or data ahead and late response readies, the table window,
       table writes in ``scan_mode``, refused table accesses, a write and a
       read together, a read beside half a write, a beam-angle sweep over 86
       events; then, with RUN cleared and the core idle, entries at one
       offset of both halves of the road, coordinate and matrix tables
       written in both orders (four pairs per table and order), a lost write
       in ``scan_mode`` below matrix entry 256, and auto-increment runs across
       entry 255 to 256 and from 511 to 0 in each of the three tables
     - read values and responses, TBL_ADDR increments, results of each sweep
       step, every table entry written after the sweep read back after the
       last write to its partner in the other half
     - "Registers", "Table access", "AXI4-Lite ordering", ``scan_mode``; the
       banks of the banked grade ("The banked 130 MHz grade")
   * - ``stop_cut``
     - RUN cleared 40 cycles after an event's road words were taken without
       its last word, the next event's words offered 10 cycles after the
       response (four rounds); then 12 stops at random moments in 20 events,
       about two in five without their last road word
     - ``road_ready`` low while RUN is low, RUNNING 0 and IDLE 1 within the
       open event's bound, the waiting event taken whole after the restart,
       both events flagged; no word that starts an event between a stop's
       response and the restart
     - "Control and status", "Requests that meet" M8
   * - ``reset_settings``
     - every setting away from its reset value, core resets of 2 to 6 edges
       with RUN kept, then an event whose fit, or whose every unit, starts
       with RUN low (six rounds)
     - results with the programmed settings
     - "Resets", "Control and status", "Requests that meet" M7

Resets
------

Each reset is tested alone, in mid-traffic and with a transfer offered on
every stopped port at the third edge after its reset pin rises. After a core
reset the first strip or road transfer is at the fifth edge at the earliest
(interface, "Resets"). ``rst_n`` stays high in ``cfg_reset``, and
``cfg_rst_n`` stays high in ``core_reset`` but for its last two resets, which
assert both pins together. The rows "Requests that meet" of the interface name
the step that checks each meeting.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Run and step
     - Checked
   * - core reset alone
     - ``core_reset``: a reset after half an event and two roads of the next
       were taken, one during a table load and one while idle
     - tables kept (read-back), registers kept (the events after it use the
       settings from before), counters cleared, STATUS CORE_RESET read 1
       during the reset and 0 after, stale strips of the cut event discarded
       with the layer flags
   * - core reset in mid-traffic
     - ``core_reset``, fourth reset: asserted on an edge where a road word
       and strip words are taken, every strip stream offers a word and the
       result buffer holds words. Words taken on the next two edges are cut
       with the core, and the untaken words of those events are withdrawn.
     - readies and ``result_valid`` low from the second edge, no word of the
       cut events after the reset, results and counters of the events sent
       afterwards
   * - core reset, table access
     - ``core_reset``: a table load with a reset on the way, and a table read
       during a reset
     - the write on its way ends with SLVERR and is repeated, the table reads
       back whole, the read ends with SLVERR and leaves TBL_ADDR
   * - first access after the core reset
     - ``core_reset``, first and fourth resets: a word on each of the four
       strip streams and the road stream, and ``result_ready`` high, at the
       third edge after release; an ID read right after
     - ``result_valid`` low there (buffered words are lost); each word taken
       then or later enters the first event, whose trailer has the
       after-reset flag, and the STRIPS and ROADS counters count it
   * - configuration reset alone
     - ``cfg_reset``: all three resets
     - CTRL, CH_THR, CHI2_THR and the table window read their reset values,
       RUNNING falls, counters and tables kept
   * - configuration reset in mid-traffic
     - ``cfg_reset``, first reset: asserted while strips of E5 and the roads
       of E6 are taken, results wait and a STATUS read is on its way, with
       E7's roads offered at the port
     - the read answers only before the reset acts (0x2), E5 and E6 finish
       with their settings, E7's roads are not taken while RUN is low and
       run with the new settings after RUN is set
   * - configuration reset, table access
     - ``cfg_reset``: the reset pin falls right after the edge that accepts a
       table read, and later a table write (core stopped and idle)
     - no response for either, TBL_SEL, TBL_ADDR and TBL_DATA_HI read 0, the
       write reaches the table and no other entry changes
   * - first access after the configuration reset
     - ``cfg_reset``, first reset: a write and a read of TBL_ADDR issued
       together at the third ``cfg_clk`` edge after release; sixth reset:
       the same, offered right after R1
     - no response pending there, both OKAY, the read returns the written
       value because a pending write goes first; after R1 the write is
       accepted exactly at R4
   * - configuration reset against AXI4-Lite requests
     - ``cfg_reset``: a register write, a table write, a register read and
       a table read, each held up behind a waiting write response, with the
       pin falling 0 to 3 edges before the edge that accepts it in a pass
       without reset; a write and a read response waiting across a reset
     - interface rows M12 to M14: never accepted, no response, the table
       entry and the register unchanged; a waiting response withdrawn by E2
   * - both resets together
     - ``core_reset``, last two resets: both pins fall together, released
       once with the configuration reset first and once with the core reset
       first
     - interface rows M18 and M19

The RTL of commit 7d759f2 failed the last step of ``cfg_reset``: the table
write was lost. The status unit passed the request to the table unit on the
edge at which the reset reached the registers, and the table unit sampled
the address, data and write flag one edge later, after the reset had cleared
them, so it read entry 0 instead. The status unit now holds the write flag,
address and data from the edge that takes the request (see "RTL freeze").

Two steps of ``counters`` fail on the RTL of release 1.1. After a clear
written while a road word that cuts an event waits in the loader, ROADS
reads 6 where 5 road words were taken after the clear's acceptance; after a
clear written just as the strip streams start, STRIPS of layer 0 reads 120
where at most 118 were. The road loader counts a word one register after
the port, and the channel counts a word when it leaves its two-word input
stage, so words that wait there count after a clear that came later. The
mended RTL counts both at the port handshake (see "ECO of release 1.2"),
and every run passes on it.

Own checks and sign-off
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - What it shows
   * - scan shift (own)
     - every chain of the stitched netlist shifts a pattern through, and the
       tables read back unchanged after shifting
   * - known outputs (own)
     - in a four-state run of ``workload``, ``core_reset`` and ``cfg_reset``
       on a netlist from X, no control output is unknown after reset, and no
       output after the first result word
   * - idle and load power (own)
     - idle standard-cell power is at most 15% of full load, from the
       workload run's windows on the netlist
   * - gated flops (own)
     - at least 90% of the flops are reached through a clock gate
   * - utilization (own)
     - standard cells after scan plus macros over the core area is 46%, within
       one point
   * - IR feed points (own)
     - the sign-off's feed points are those of the routed layout: one on each
       supply strap under each TopMetal2 pair of the chip (``make
       power-sources-check``, seen to fail on a dropped, a moved and an
       unmarked copy)
   * - ``bench``
     - every run passes on the RTL in Verilator with the clocks and resets of
       the design description
   * - ``gatesim``
     - every run passes on the synthesized and final netlists, from three
       random starts and from all ones
   * - ``mutants``
     - the runs catch at least 85% of 30 drawn mutants (26) and 70% of 20 more
       in control logic (14)
   * - ``coverage``
     - the runs reach 90% of the RTL's lines and branches and 85% of its
       toggles
   * - ``equiv``
     - the final netlist is proved equal to the synthesized one
   * - ``rtl``
     - the final netlist matches the RTL, by proof and over random cycles

RTL freeze
==========

The RTL was frozen at commit 7d759f2: the first full pass to GDS and the
whole sign-off on it called for changes to the testbench, the sign-off
configuration and the flow, and none to the RTL. From there on an RTL change
needs a reason from a report, a review or a failing test. There has been one
since. The bench's ``cfg_reset`` run showed that a table write on its way
when ``cfg_rst_n`` falls was lost, so ``core_status`` now holds each access's
write flag, address and data (74 registers) from the edge that takes the
request, and drives the units from them.

The frozen netlist has 45,967 cells after synthesis (8,825 registers). Its
standard-cell area after scan replacement is 898,983 um2, and the eight SRAMs
take 659,082 um2. At 46% utilization the core area is

``(898,983 + 659,082) / 0.46 = 3,387,100 um2``

and a core width-to-height ratio of 1.4 gives ``sqrt(3,387,100 x 1.4) = 2,177.6``
um by 1,555.4 um. On the 0.48 um site grid and whole 3.78 um rows the core is
2,177.76 x 1,557.36 um (412 rows), and with the 10.08 um margin the die is
2,197.92 x 1,577.52 um. The flow takes these figures as fixed from now on.
The floorplan fits 411 rows into that height, so the core that the
sign-off and the utilization check read from the DEF is 2,177.76 x
1,553.58 um, inside the same die.

ECO of release 1.2
==================

Release 1.1 was signed off on the frozen RTL. The bench's ``counters`` run
then showed that a COMMAND clear in traffic could count words taken before
it (interface, "Requests that meet" M3): the channel counted a strip word
when it left its two-word input stage, and the road loader counted a road
word one register after the port. The fix counts both on the edge that takes
the word at the port (``cnt_strip = push & ~s_data[23]``, ``cnt_road =
handshake & ~r_data[31]``), so the status unit's count registers now take
the valid, ready and empty bits of the strip and road streams through a few
gates.

The change is made as a functional ECO on release 1.1's routed database, as
a block owner does after sign-off. ``rtl/`` stays as it was frozen, so the
flow rebuilds release 1.1's layout, and ``eco/counts_at_port.patch`` is
applied to a copy of it. The flow's ECO stage (``make flow-eco``) synthesizes
that copy with the same settings and compares the two netlists by function:
both are simulated on the same random values at every register, macro and
port, and a register input whose function changed is moved onto the new
synthesis's gates, reusing every net that the layout already carries. On
release 1.1's layout this moved the inputs of five count registers and of
the status unit's clock-gate enable, added 61 gates and removed 14. Only the
new gates are placed, with every other cell locked, and only the changed
nets are routed again. The sign-off configuration's variant ``eco`` is
release 1.2: it reads the patched RTL and its synthesis, and its frozen
check holds the ports, pins, outline, clock tree, placement and the
TopMetal1 grid to release 1.1's routed layout, with the 14 removed gates
listed. The variant ``base`` is release 1.1's layout on the frozen RTL, whose
``counters`` run keeps failing and is listed as open.

Spare cells
===========

The 117.5 MHz grade is the macro that the chip takes to its masks. From
release 1.7 its layout carries spare-cell islands, so that a functional
fix found after the base layers are made can go into the metal and via
layers alone. The islands are a scripted stage on release 1.2's routed
database (``make flow-spares``, variant ``spares`` of the sign-off
configuration). The function, the RTL, the outline, the pins, the supply
grid and the clock tree stay as they were, and no start cell moves. The
other three configurations carry no spares.

Every island holds the same cells:

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - D, SCD and CLK tied low; RESET_B from ``rst_buf``, SCE from ``se_buf``
   * - ``sg13g2_nand2_1``
     - 2
     - tied low
   * - ``sg13g2_nor2_1``
     - 2
     - tied high
   * - ``sg13g2_inv_1``
     - 2
     - tied low
   * - ``sg13g2_a21oi_1``
     - 1
     - tied high
   * - ``sg13g2_o21ai_1``
     - 1
     - tied low
   * - ``sg13g2_mux2_1``
     - 1
     - tied low
   * - ``sg13g2_xor2_1``
     - 1
     - tied low
   * - ``sg13g2_buf_4``
     - 1
     - tied low
   * - ``sg13g2_tielo``
     - 4
     - three drive seven inputs each, one is left free
   * - ``sg13g2_tiehi``
     - 2
     - one drives seven inputs, one is left free
   * - ``sg13g2_buf_1``
     - 2
     - ``rst_buf`` and ``se_buf``, each in front of one load of a leaf net

The thirteen spares have 32 inputs. The flops' RESET_B and SCE come from the
island's buffers, and the other 28 are tied, each gate at its controlling
level where it has one (NAND2 and OAI21 low, NOR2 and AOI21 high) and the
rest low: 21 inputs low and 7 high. With seven loads per tie, one below the
kit's fanout limit of 8, three tie-lows and one tie-high hold them, and one
tie cell of each polarity stays free for a later change of a constant. An
island is then 21 cells, 232.2 um2 of spares and 58.1 um2 of ties and
buffers. Every island cell is named ``spare_<island>_<role>``, is
``dont_touch``, and joins no clock tree and no repair.

Places. Island points lie on a 200 um grid centred on the core, 11 by 8
points. The 23 points inside an SRAM, its 40 um halo or a channel blockage
get no island, and each of the other 65 gets one on the fill sites nearest
to it, every cell within 50 um of the point. A cell goes only where no
routed Metal1 wire or via crosses it and no Metal2 lies within 0.35 um of
one of its signal pins: the first would short the cell's own Metal1, the
second would leave the pin without an access point once the other nets are
held (see below). A 200 um grid reaches any cell within 200 um (Manhattan),
250 um with the 50 um allowance, so where cells are still farther than
250 um from every island the stage puts an island among them. Three such
islands stand in the north-west and east channels and south of the matrix
table. The stage's figures, measured on the final layout by
``scripts/spare_islands.py`` (``make spares-checks``):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - islands (on the grid, for reach)
     - 68 (65, 3)
   * - island cells (spares, ties, buffers)
     - 1,428 (884, 408, 136)
   * - island area, share of the core
     - 19,740.7 um2, 0.58% of 3,383,324 um2
   * - placed standard cells without and with islands
     - 52,293 and 53,721 (planned 32,000, ceiling 64,000)
   * - utilization without and with islands
     - 45.91% and 46.50%
   * - farthest standard cell from an island
     - 235.7 um (limit 250 um)
   * - farthest register from an island
     - 220.5 um
   * - fill cells taken out, fill cells put back
     - 2,016 and 1,638
   * - islands with a gated clock leaf in reach
     - 44 (24 for combinational changes only)

The spares serve later changes alone and are never counted toward the
planned size. The size check reads the synthesized netlist, which the stage
does not touch.

Reset, scan enable and clock of the spare flops. The core reset and
``scan_en`` trees are built at the fanout limit, so a spare flop could not
be reset or scanned by metal alone. Each island therefore takes one load of
the nearest core-reset leaf net and one of the nearest ``scan_en`` leaf net
behind its two buffers: the moved load and the island's flops take the
buffer's output, and the leaf net keeps its 8 loads. The 136 moved loads lie
on 120 leaf nets (16 leaves carry two islands' buffers). A spare flop's CLK
stays on a tie cell. A gated clock leaf net (downstream of a clock gate,
through buffers only) with fewer than 8 loads is in an island's reach when
one of its pins lies within 100 um of the island's centre: clock leaves span
70 um at the median and under 140 um in nine of ten, and a longer tap would
stretch a leaf beyond what the tree was balanced for. 239 leaves have a free
load, and 44 islands have one within reach; the other 24 islands serve
combinational changes only. The integration notes list every island.

Scan. The spare flops join no chain, and the stage writes their list
(``build/flow/spares/spare_flops.txt``). The own scan check accepts exactly
the listed flops outside the chains, and each only while its CLK is on a
tie cell. A spare flop taken into use is stitched into a chain by metal and
moves from the list to the chain file.

Routing. The stage routes the 272 tie nets, the 136 buffer outputs and the
120 split leaf nets, 528 nets, and every other net keeps its wires. The
router's incremental mode was tried first: it also rerouted 208 start nets,
17 clock leaves among them, that lay beside the new pins. The stage
therefore routes on the patched DEF in a session of its own, with every
other net held as special wires that the router can only avoid
(``flow/spares_route.tcl``), and splices the routed nets' wiring back into
the patched layout (``scripts/splice_routes.py``, which fails on any router
violation on a routed net). The frozen check then counts 528 rerouted
nets, exactly the routed ones.

Timing, power and the gated share. The spares do not switch, so the idle
ratio and the workload power move only by the islands' leakage and the
buffers. The gated share counts the spare flops as flops that no clock gate
drives: 8,500 of 9,035 flops, 94.1% (release 1.2: 8,500 of 8,899, 95.5%).
Setup and hold can move only through the split nets and the coupling of
the new wires. The run record "Spare cells" gives both beside release
1.2's.

Revision 2 in metal
===================

Revision 2 of the 117.5 MHz grade adds STATUS[3] RESULTS and reads version
2 in ID (interface, "Control and status" and "Revisions"). It is the first
change made on the spare cells, in the metal and via layers of release
1.7's layout, as a production block's first fix after its base layers
would be.

RTL and bench. ``rtl/`` stays as it was frozen, and every other build reads
``eco/*.patch`` alone. Revision 2's RTL is a copy with ``eco/*.patch`` and
then ``eco/version2/results_status.patch`` applied, for the variant
``version2`` alone. The patch registers the result unit's ``busy`` on the
unit's own gated clock as ``results`` and takes it, with version 2, into
the read path of ``cfg_regs``. ``busy`` changes only after an edge that the
gate passes, and the gate's enable is loaded from ``busy``, so the gate is
on for the edge after ``busy`` falls and the register takes every change.
An assertion in ``result_out`` holds that on every edge on which ``busy``
differs from the register the gate is on. The bench is the locked bench
with ``eco/version2/bench.patch`` applied to a copy in the same way, and
its cases are the locked ones plus those that the generator writes for
revision 2 (``model/gen_cases.py --revision 2``) where a value differs.
The copy's synthesis is the variant's netlist, so equivalence and the
gate-level runs compare revision 2 with revision 2.

The change in metal. ``scripts/version2_plan.py`` works on release 1.7's
final netlist and DEF and on revision 2's synthesis, and finds every object
by query:

* the new register is the one that the synthesis has and the layout lacks;
  its D is a function of 13 registers of the result unit. No single net of
  the layout computes it, because synthesis merged ``busy`` with
  ``w_valid`` into the gate's enable, so the plan takes the cheapest OR of
  at most three layout nets that equals it on all 8,192 values of those
  registers: two nets and the complement of a third, one NOR2 and one
  NAND2.
* the spare flop is the one nearest that logic on an island whose listed
  clock leaf belongs to the result unit's gate, and it joins the scan
  chain link on the same leaf that lies nearest.
* the read data register's bits 3, 8 and 9 are the flops behind
  ``axi_rdata``. Their selects (the state READ_EXECUTE, the word address of
  STATUS, and READ_EXECUTE with the address of ID) are layout nets that the
  plan proves over all values of the state, address and access registers,
  and the gates come from the island nearest the three flops:

  ``D3 = D3_old | (status_word & RESULTS & read_execute)`` (NAND2, inverter,
  OAI21), ``D8 = D8_old & ~id_read`` (NAND2, inverter) and
  ``D9 = id_read ? 1 : D9_old`` (mux on the island's free tie-high).

* the long connection takes the buffer of drive 4 of an island about every
  700 um along the way.

Before anything is written, the plan is simulated against revision 2's
synthesis on random register values, and every register input and output
of the synthesis must compute what the patched layout computes.
``flow/version2.tcl`` then reconnects the spare pins and creates the new
nets, and stops if the number of cells changes. The changed nets are routed
with every other net held (``flow/spares_route.tcl``), spliced back, and
finished as the spare stage does, with the fill where it was. The spare
flop leaves the spare list and enters the chain file, and the sign-off's
``[frozen]`` keeps the placement and ``base_layers`` with that one flop
listed. The figures are in the run record "Revision 2 in metal".

The 130 MHz grade
=================

A second grade of the block runs ``clk`` at 7.69 ns (130 MHz) and
``cfg_clk`` at 15.38 ns, with the same uncertainty, derates, modes and 40 ns
shift as the 117.5 MHz grade. It drops into the 117.5 MHz grade's place on
the chip: the outline, the pin names, layers and places, and the TopMetal1
straps are the same. Those straps leave their gap over the coordinate
table, so the table keeps its place, and in fact every macro does, because
the grade runs the same outline, macro and grid scripts. The pins are
placed from a table of the 117.5 MHz grade's placed design
(``scripts/pin_table.py``, ``flow/pins_130.tcl``): the pin placer, given
the grade's netlist, had put 244 of the 300 signal pins on other tracks of
the same edges. The pin script stops with an error before it places any pin
when a signal port has no line in the table or a line names a port that the
design does not have, because a port left out would be placed later by the
pin placer. ``make grade130-pins-test`` runs the script on the grade's
floorplan with the table and with faulty copies of it, and CI runs it too.
The function, the register map and the goals in cycles are those of
release 1.2, with the one difference that the interface gives under
"Grades".

The port budgets stay in nanoseconds, because the neighbours and the wires
to them do not change with this block's clock. Inside the block that leaves
3.89 ns for the strip streams, 3.39 ns for the road stream, 4.29 ns for the
result stream and 6.88 ns for AXI4-Lite, before uncertainty and derate. The
grade's constraints (``constraints/koyukuk_tfp_130_*.sdc``) source the same
clock, port, reset and design-rule files and set only the periods.

How the grade is built
----------------------

The grade's RTL is release 1.2's with one more patch,
``grade130/take_pulses_registered.patch``, which the flow applies to a copy
(``make grade130-rtl``). ``rtl/`` and the 117.5 MHz grade's layout stay as
they are. The same makefile then runs the whole flow for the grade in
``build/grade130`` (``make grade130-flow-gds``), with the grade's
constraints and the settings of ``flow/config_130.mk`` over the common
ones, and the grade's sign-off configuration is
``signoff/koyukuk_tfp_130.toml``.

Three path classes bind at 7.69 ns. We measured them on release 1.2's
routed layout under the grade's constraints before any change (run record
"The 130 MHz grade"):

* The status unit's count pulses and clock-gate enable (-0.305 ns). Since
  release 1.2 the strip and road take pulses come straight from the port
  handshakes, through the OR of every count pulse, into the enable register
  of the unit's clock gate. The patch registers those five pulses as they
  reach the unit. The register takes no pulse on the edge of a clear, as
  the pulse register behind it already did for the others, so each counter
  still counts exactly the words taken after the clear's edge.
* The 512x64 tables' reads (+0.14 ns at the coordinate table). The access
  takes 6.48 ns at the slow corner, so with the 5% derate, the register's
  setup and the uncertainty the floor is about 7.36 ns before any wire. The
  flow clocks each SRAM from its unit's clock-gate output through one
  buffer, ahead of the unit's registers, which sit four tree levels further
  down. That output is the earliest net of the unit's tree, so the lead
  (0.26 to 0.50 ns at the tree's estimate on the grade's release layout) cannot grow without a clock of
  its own for the SRAM, which would change the netlist. Instead the
  registers behind the SRAM outputs, with their load-enable gates, are
  placed at the SRAM pins after global placement
  (``flow/sram_registers.tcl``), which takes the long read-data wire out of
  the path. We did not need the two-cycle read.
* The fit lane's two-stage multipliers and accumulators (+0.28 ns), which
  met 8.51 ns without being pushed. Synthesized and placed at 7.69 ns, with
  timing repair keeping 0.3 ns of setup in hand, they meet the period.

The hold margin of the flow's repair is 0.17 ns in this grade. It covers
the largest gap between the global-route estimate and the sign-off's
extraction that we measured on the grade's layouts (0.169 ns, at the
coordinate table's data inputs).

A check of our own (``scripts/check_dropin.py``, ``make dropin-check-130``)
compares the grade's abstract LEF with the 117.5 MHz grade's: the size,
every pin's name, direction, layer and rectangles, and the supply straps on
TopMetal1. Antenna figures and obstructions follow the inside of the layout
and are not compared.

The compact derivative
======================

The compact derivative is the 117.5 MHz grade in a smaller outline, for a
chip that has less room for the block. It has the same function, clocks,
modes and port budgets: the RTL is release 1.2's, unchanged, and the
constraints are the 117.5 MHz grade's own files. It is laid out from
synthesis as a macro of its own (``make compact-flow-gds``, settings in
``flow/config_compact.mk``), signed off as ``koyukuk_tfp_compact``, and its
hand-off views carry that cell name. It is not a drop-in for the two grades.

Outline
-------

Utilization is defined as for the grades (section "Floorplan") and is 60%.
Release 1.2's netlist (46,321 cells) has 906,683 um2 of standard cells after
scan replacement, and the SRAMs take 659,082 um2. The frozen netlist, with
898,983 um2 of cells, gives a core of 2,596,800 um2 at 60%, which at 1.4 to
1 is 1,906.56 x 1,360.80 um (3,972 sites by 360 rows of 3.78 um). With the
10.08 um margin the die is 1,926.72 x 1,380.96 um, 2,660,723 um2, 23% less
than the grades' 3,467,263 um2. These figures are fixed. The outline script
reads them from the settings and only reports what release 1.2's netlist
would give on its own (1,911.36 x 1,364.58 um), because one more site
column of width would add a row and take the die to 2,670,000.3 um2, over
the limit of 2,670,000 um2. On the fixed core release 1.2's netlist comes
to 60.4%.

The rows start on the row grid, so they span 11.34 to 1,368.36 um in y:
359 whole rows, the same snap that costs the grades one row of their 412.
The utilization checks measure on those rows.

Floorplan
---------

The edges and the topology are the grades'. The four 256x16 channel tables
stand unturned on the west edge, one in each band of 340.2 um. The road
table and the result buffer share the north edge, the coordinate table
stands on the east edge below the result buffer with the result pins
between them, and the matrix table lies on the south edge two halos short of
the coordinate table. The north edge is the tight one: the channel tables
(236.8 um), the road table (784.48 um) and the result buffer (702.83 um)
take 1,724.11 of its 1,906.56 um. The grades place the road table a fifth of
the core from the west edge, which here would leave 37.9 um between it and
the result buffer, less than one halo. So the road table ends one halo
(40 um) west of the result buffer (``ROAD_TABLE_GAP``), which leaves
142.45 um between it and the channel column for the road pins.

The road table also stands 1.8 um below the north edge
(``ROAD_TABLE_DROP``). Flush with the edge, its pin edge lay 3.42 um above
a line of the global router's 7.2 um grid, and its address and control
pins, which stand 0.51 um apart in the middle of that edge, overflowed the
grid edge below them by one track. Lowered, the pin edge lies 1.62 um above
a grid line, as in the grades. The floorplan check takes the road table's
place from the same settings, and fails on a road table moved by 20 um
(``make compact-floorplan-check-test``).

Every SRAM keeps a 40 um halo. The cells take 57.7% of the rows outside the
halos (39% in the grades), and the placer's target density of 0.60 leaves
room for the clock trees, hold cells and repairs that come after placement
(18,400 um2 on the first layout, 24,100 um2 on release 1.4's layout, which
takes the cells to 59.2% of those rows). Pins sit on the grades' edges, placed by the same script,
which stops on a signal port that no edge takes. The power grid is the
grades': TopMetal1 straps of 2.2 um every 90 um, with their gap over the
coordinate table, which the grid script finds by the table's place.

Timing
------

The periods and budgets are the 117.5 MHz grade's. The registers behind the
SRAM outputs are placed at the SRAM pins, as in the 130 MHz grade. The hold
margin of the flow's repair is 0.15 ns. It covers the largest gap between
the global-route estimate and the sign-off's extraction that we measured on
the derivative's layouts, 0.095 ns on the first and 0.142 ns on the fourth,
both at SRAM data inputs. One ``sg13g2_dlygate4sd3_1`` at the ``cfg_clk`` root clocks the
``cfg_clk`` registers 0.16 ns after the ``clk`` registers on the first
layout (0.20 ns on release 1.4's layout), and the shorter cell would have left them
about 0.18 ns before (0.15 ns), so the two are about even. We kept the
longer cell, with which the crossings between the two clocks meet hold with
the margin above.

The banked 130 MHz grade
========================

The 130 MHz grade reads its road, coordinate and matrix tables at 84% to 85%
of its 7.69 ns cycle, and the kit states no minimum cycle time for these
SRAMs. The banked grade is a second layout of the 130 MHz grade in which
each of those 512x64 tables is built from two 256x64 banks, whose access
takes a smaller share of the cycle than the 117.5 MHz grade's tables take of
theirs. Function, register map, interface, clocks, port budgets and cycle
figures are the 130 MHz grade's, and so are the die, the 300 signal pins and
the 56 TopMetal1 supply straps, so the grade drops into the same place on
the chip. It is signed off as ``koyukuk_tfp_130_banked``
(``signoff/koyukuk_tfp_130_banked.toml``) with the 130 MHz grade's
constraint files. ``make banked-flow-gds`` builds it in ``build/banked``
and ``make signoff-banked`` signs it off.

SRAM access
-----------

The table gives each SRAM's clock-to-data time at the slow corner from the
kit's Liberty views, at the sharpest clock edge of the tables and over
their range of output loads, and its share of 7.69 ns. The sign-off adds
its 5% derate and the layout's own slews on top.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Macro
     - Instances
     - Clock to data (ns)
     - Share of 7.69 ns
   * - channel tables
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 4
     - 4.99 to 5.13
     - 64.9% to 66.7%
   * - road, coordinate and matrix banks
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 6
     - 5.15 to 5.29
     - 67.0% to 68.8%
   * - result buffer
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - 5.25 to 5.39
     - 68.3% to 70.2%
   * - the 130 MHz grade's 512x64 tables
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - (3)
     - 6.42 to 6.56
     - 83.4% to 85.3%

The result buffer is now the slowest SRAM of the block, just over 70% of
the cycle. The kit still gives no minimum cycle time for any of these
macros, so that item stays open for every grade. What the banked grade
states is the margin: every SRAM access takes at most 70.2% of the cycle,
against 75% to 77% for the 117.5 MHz grade's tables at 8.51 ns.

Banked table
------------

``banked/sram_512x64_banked.sv`` has the ports of ``sram_512x64``, and the
grade's RTL is the 130 MHz grade's with the three table instances changed
to it (``banked/banked_tables.patch``, applied to a copy by ``make
banked-rtl`` after ``eco/`` and ``grade130/``). Address bit 8 selects the
bank, so layers 2 and 3 of the coordinate table and matrix sets 16 to 31
live in bank 1. Cycle by cycle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Bank 0 (addresses 0 to 255)
     - Bank 1 (addresses 256 to 511)
     - Bank register
   * - read of an address with bit 8 low
     - enabled, reads
     - idle
     - loads 0 at the edge
   * - read of an address with bit 8 high
     - idle
     - enabled, reads
     - loads 1 at the edge
   * - write
     - enabled if bit 8 is low
     - enabled if bit 8 is high
     - holds
   * - idle
     - idle
     - idle
     - holds
   * - ``scan_mode`` high
     - enable held low
     - enable held low
     - scan flop

The read data is bank 1's output when the bank register is 1 and bank 0's
otherwise, so in the cycle after a read it is the addressed word, exactly
when the 512x64 macro's output would have it. A macro keeps its output
through writes and idle cycles, and the units rely on that: because the bank
register changes only on a read, the selected output is still that of the
last read after any number of writes to either bank. The indirect table
access over AXI4-Lite is unchanged: TBL_ADDR runs from 255 to 256 into bank
1 and wraps from 511 to 0 into bank 0, and each access enables only the
bank that it addresses.

The bank register has no reset, like the macros' output latches. A core
reset alone in the middle of an access leaves it and both banks' outputs as
they were, as the 512x64 macro keeps its output, and the first access after
the reset, to either bank, behaves as in the 130 MHz grade: an access cut
by the reset ends as the interface describes ("Table access"), and the next
read loads the bank register with its own bank. The configuration reset
does not reach the bank register or the banks either. Both banks of a table
hang on their unit's clock-gate branch.

Floorplan
---------

Two banks side by side would take 1,569 um of an edge, which no edge has
beside its pins and other SRAMs, so each table's banks are stacked, bank 0
flush with a core edge. The flow keeps every cell 40 um from an SRAM, and
the read registers stand just outside the halo, so the channel between two
banks is at least 91.34 um (two halos and three rows) and a stack is at
least 328.90 um deep. The inner bank cannot be crossed on Metal1 to Metal4,
so whatever enters or leaves a channel goes round one end of the inner bank.

Both banks face the channel (bank 1 is mirrored), and the select and the 64
read registers of the table stand in it. We chose that from the read paths
of the first placed design. With bank 1 facing the logic beyond the stack
instead, the registers stand at bank 1's pins and bank 0's data goes round
bank 1, which cost bank 0 about 0.7 ns of read slack at placement (run
record "The banked 130 MHz grade"). The cost of facing the channel is on the
path after the registers, which now leaves the channel round the inner bank.

Each channel holds about 300 cells, 6,150 um2 on the first placed design:
the 64 read registers, the select gates, the buffers of the bank register
and the tie cells of both banks' bit-mask, BIST and delay pins (206 a bank). At
the placement density of 0.45 they need 17.4 um of rows over the channel's
784.48 um, so the channel holds five whole rows (18.90 um) between the
halos. Rows lie on a 3.78 um grid from 11.34 um, so the channel is 102.66
um wide and each stack 340.22 um deep.

The core is the grades' (x from 10.08 to 2,187.84 um, rows from 11.34 to
1,564.92 um), and every place comes from the core, the macros' sizes and the
halo (``flow/macros_banked.tcl``):

* North edge (2,177.76 um). The channel column takes x = 10.08 to 246.88 um,
  the road pins 246.88 to 445.63 um, and the road stack starts a fifth of
  the core from the west edge, at 445.63 um, as the grades' road table does,
  and ends at 1,230.11 um. The coordinate stack ends one halo short of the
  east edge (1,363.36 to 2,147.84 um), so the result pins keep a corridor
  of 40 um beside it. 133.25 um lie between the two stacks. Both stacks
  reach down to y = 1,224.70 um.
* East edge. The result buffer is turned so that its pins face west and
  stands in the straps' gap (x from 1,998.98 um, y from 461.83 to
  1,329.59 um), flush with its lower end: x = 2,050.87 to 2,187.84 um, y =
  461.83 to 1,164.66 um. Its halo ends at 1,204.66 um, so the coordinate
  stack could be up to 360.26 um deep. It is 340.22 um, and 60.04 um lie
  between the buffer and the stack.
* South edge. The matrix stack stands in the south-east corner and ends one
  halo short of the east edge, x = 1,363.36 to 2,147.84 um, up to y =
  351.56 um, east of the AXI, scan, clock and reset pins (x up to
  1,132.02 um). The read data from its channel's east end goes north
  through the 40 um corridor beside it. 110.27 um lie between it and the
  result buffer.

The road array keeps the middle of the core, and the fit lane has the space
between the coordinate stack, the result buffer and the matrix stack. The
channels between stacked banks, between the two north stacks, beside the
result buffer and the result pins' corridor get soft placement blockages by
the same rule as every narrow channel (``flow/macro_channels.tcl``), so
global placement leaves them to the registers that are placed there on
purpose, to ties and to buffers. The floorplan check takes every bound from
the same settings and fails on a bank moved by 20 um or unmirrored (``make
banked-floorplan-check-test``). In every configuration it looks for a soft
blockage over each narrow channel on every side of each macro, towards
another macro or a core edge, by the same facing-edge rule, and its test
fails it on a channel SRAM moved 120 um off the core's west edge with no
blockage in the gap.

Power grid
----------

The grid is the grades', and its TopMetal1 straps are made exactly the 117.5
MHz grade's. The grid builder ends and cuts each strap by the macros near
it, and this grade's macros differ, so it would cut the straps round the
result buffer short of the grades' gap, leave the first strap pair of the
gap whole and end seven straps 0.41 um off at the core's edges. The flow
reads the 117.5 MHz grade's strap rectangles from its placed design
(``scripts/strap_table.py``) and sets every strap to them after the grid is
built, removing the via stacks under each part that goes
(``flow/pdn_banked.tcl``). The drop-in check compares the result with the
117.5 MHz grade's LEF.

The cut straps pass over the coordinate stack's inner bank from y = 1,224.70
to 1,329.59 um. The cells west of the result buffer, between x = 1,915 and
2,010 um, take their supply through the Metal1 rails from the strap pair at
x = 1,910 to 1,915 um. The IR check is read at both places.

Utilization
-----------

Utilization is defined as for the grades (section "Floorplan"). The grade's
netlist has 900,746 um2 of standard cells after scan replacement, and the
eleven SRAMs take 767,858 um2, 108,776 um2 more than the grades' eight.
On the fixed core of 3,383,324 um2 that is 49.3% (49.32%), against 46.0% in
the 130 MHz grade. The flow's floorplan target and the own utilization
check hold the grade to 49.3%, as its target and its minimum.

Timing, hold and clocks
-----------------------

The periods, uncertainties, derates and port budgets are the 130 MHz
grade's, read from its constraint files. A bank's read floor is its
clock-to-data with the 5% derate, the register's setup of about 0.31 ns and
the 0.25 ns uncertainty: 5.97 to 6.11 ns. That leaves 1.58 to 1.72 ns at
7.69 ns for the select and the wire from the bank, plus the SRAM clock's
lead over the unit's registers. Each SRAM clock pin is hung on its unit's
tree ahead of the registers, as in the other configurations, and both banks
of a table hang on the same branch. The flow hangs no SRAM clock on a tree
net whose driver is already at the fanout limit of 8, because the fit
lane's four banks would otherwise all go on its root buffer.

The hold margin of the flow's repair is 0.13 ns. It covers the largest gap
between the global-route estimate and the sign-off's extraction that we
measured on the grade's first layout (0.118 ns, at SRAM data and enable
inputs). The ``cfg_clk`` tree gets a delay cell at its root only when the
cell brings its registers nearer to the ``clk`` registers, because the
cell's delay grows with the load of the tree's root. On release 1.5's
layout the ``cfg_clk`` registers were 0.401 ns before the ``clk`` registers, and
one ``sg13g2_dlygate4sd1_1`` put them 0.271 ns after, so it stays; on the
layout before, it would have put them 0.648 ns after where they were 0.208
ns before, and was left out (run record "The banked 130 MHz grade").

What stays open
---------------

The kit gives no minimum cycle time for any of the eleven SRAMs, so no
check shows that they cycle at 130 MHz. The banked grade takes at most
70.2% of the cycle for an access, where the 130 MHz grade takes 85.3%.

The locked run ``registers`` writes entries at one offset of both halves
of each table in both orders and reads each back after its partner's
write, makes lost writes in ``scan_mode`` in both halves of each table,
and crosses entry 255 to 256 and 511 to 0 by auto-increment ("Bench
runs"). A bank enabled where it should not be therefore fails the locked
runs for every bank of the three tables (``make banked-enable-faults``).
The grade's own bench run ``bank_reset`` adds core resets in mid-access on
the second bank and events that use both halves. The sign-off's design
description holds at most twelve bench runs, and those are the locked
runs, so ``bank_reset`` stands as an extra bench of the sign-off
configuration, which the mutant and coverage checks count in every run but
a release.
