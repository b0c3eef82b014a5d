==========================
The banked 130 MHz grade
==========================

The banked grade is the 130 MHz grade's RTL with its three 512x64 tables
each built from two 256x64 banks, laid out as a drop-in for the two grades
(specification, "The banked 130 MHz grade"). We placed it with both facings
of the banks and built it twice to GDS. The first layout showed a Metal2
notch at the turned result buffer's pins and set the hold margin; the
second carries the fixes. Timing figures are the sign-off's own
(``signoff run signoff/koyukuk_tfp_130_banked.toml``); read-path figures
of every SRAM come from ``make banked-flow-sram-reads``
(``scripts/sram_reads.tcl``), global-route figures are the router's.

Facing of the banks
===================

Commit 0c62c98 with its first floorplan: the stacks on the north edge and
in the south-east corner, five rows in each channel. We placed the design
with both facings and read the worst slack from each SRAM's outputs to its
first registers at the slow corner, with ideal clocks
(``make banked-flow-sram-reads SRAM_STAGE=place``; the second facing with
``BANK_FACING=logic`` in a build folder of its own).

.. list-table:: Read slack at placement (ns), slow corner, ideal clocks
   :header-rows: 1

   * - SRAM
     - Both banks face the channel
     - Bank 1 faces the logic
     - 130 MHz grade
   * - road table, bank 0
     - +1.289
     - +0.579
     - +0.099 (one 512x64)
   * - road table, bank 1
     - +1.317
     - +1.332
     -
   * - coordinate table, bank 0
     - +1.459
     - +0.730
     - +0.285 (one 512x64)
   * - coordinate table, bank 1
     - +1.484
     - +1.381
     -
   * - matrix table, bank 0
     - +1.445
     - +0.736
     - +0.325 (one 512x64)
   * - matrix table, bank 1
     - +1.478
     - +1.415
     -
   * - result buffer
     - +1.205
     - +1.249
     - +1.194
   * - channel tables
     - +1.596 to +1.613
     - +1.587 to +1.626
     - +1.600 to +1.628

With bank 1 facing the logic, the select and the read registers follow
bank 1's pins, so bank 0's data goes round the end of bank 1 and loses
about 0.7 ns. With both banks facing the channel both reads stay short,
and the 256x64 access (5.44 ns with the derate, against 6.80 ns for the
512x64) leaves the tables about 1.2 ns more than in the 130 MHz grade. The
select sits between the bank outputs and the registers: synthesis maps it
to an ``a22oi`` with an inverter or an ``o21ai`` a bit, and
``flow/sram_registers.tcl`` places it with its register at the bank pins,
in the channel. The grade keeps both banks facing the channel.

Each channel then held 300 to 322 cells on 6,150 um2, 35% of its five
rows: 64 read registers, 64 select gates with their inverters, 39 to 62
buffers (most of them the bank register's fanout tree) and 68 to 70 tie
cells for both banks' bit-mask, BIST and delay pins. At the placement
density of 0.45 those cells need 17.4 um of rows, which gave the five rows.

Run 1: first layout
===================

Commit 0c62c98, with the SRAM clock fix below. The placer raised the
density to 0.47 (cells on 46.4% of the free rows). Global routing ended
without overflow; its tightest area, 97% of what detailed routing can
fill, is the corner west of the road stack's lower bank (x 417.6 to 446.4
um, y 1,224.0 to 1,252.8 um), where the road pins' wires and the road
channel's signals pass the end of the bank.

.. list-table:: Global route, router's usage of each layer, run 1
   :header-rows: 1

   * - Layer
     - Usage
   * - Metal2
     - 22.91%
   * - Metal3
     - 17.79%
   * - Metal4
     - 22.84%
   * - Metal5
     - 14.22%

.. image:: images/banked-run1-routed.png
   :width: 480
   :alt: routed layout of run 1

*Run 1 routed (its final DEF, drawn by ``scripts/picture.tcl``): the
road and coordinate stacks on the north edge, the turned result buffer in
the straps' gap, the matrix stack in the south-east corner.*

The global-route gate stopped the first attempt: the fit lane's clock-gate
branch has the coordinate and matrix stacks' four banks, and the flow hung
all four SRAM clocks on the branch's root net, whose buffer then drove 11
loads against the fanout limit of 8. The flow now hangs an SRAM clock on no
tree net whose driver is at the limit (commit 80152e4). Coordinate bank 0
went on the root net, 754 um away, and the other three on the clock-gate
output: the SRAM clocks lead their units' registers by 0.083 ns (coordinate
bank 0), 0.361 to 0.434 ns (the other fit-lane banks), 0.332 and 0.371 ns
(road banks), 0.330 and 0.367 ns (result buffer) and 0.389 to 0.446 ns
(channel tables). The ``cfg_clk`` tree's delay cell of the 130 MHz grade
(``sg13g2_dlygate4sd1_1``) clocked the ``cfg_clk`` registers at 1.535 ns,
0.077 ns after the ``clk`` registers (1.458 ns); the longer cell of the
117.5 MHz grade would leave them about 0.42 ns after.

The sign-off (``--release``, so without the kit's extra DRC rules) gave

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 579 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (2051.24, 1118.16) in koyukuk_tfp
   FAIL  mutants      1 of 2 items passed, 512 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL koyukuk_tfp_130_banked (not signed off): 27 passed; failed: mutants, drc, record; not applicable: frozen, rebuilt, levels, faults

with setup, hold, clocks, electrical, LVS, IR and the rest passing; the
record check had no rows of the grade yet.

The notch lies at the result buffer's pin ``B_BIST_DIN[2]``, which the
grade turns to face west. The kit's LEF view draws each signal pin as a
0.26 um square on the macro's edge and obstructs Metal2 only from 0.52 um
in, while the GDS runs the pin's metal on without a break. The router
ended the access wire of the neighbouring pin ``A_BIST_DIN[2]`` (same tie
net) at x = 2,051.14 um and filled the gap to ``B_BIST_DIN[2]`` up to the
LEF pin's end at 2,051.13 um, which left a 0.01 um stretch 0.04 um from the
hidden metal. Every signal pin of the four SRAM kinds has that hidden
0.26 um of metal (checked on their GDS), and the upright SRAMs do not show
it because their wires arrive straight. The flow now reads copies of the
SRAMs' LEF views with each pin drawn to 0.52 um (``scripts/sram_lef.py``),
so the router sees the metal that is there.

The mutant that survived in the banks was matrix bank 0's enable stuck at
1, which only a write to the second bank shows; the grade's own bench run
``bank_reset`` catches it (26 of 30 with that run). That run cannot stand
in the design's bench, which already has the twelve runs that the sign-off
allows, so it is an extra bench (see "Verification").

The hold correlation of run 1 (``make banked-flow-hold-correlation``
with run 1's sign-off parasitics) read the global-route estimate up to
0.118 ns better than the extraction at the fast corner, at SRAM data and
enable inputs:

.. code-block:: text

   fast: 15301 endpoints under 0.3 ns at global route (of 20350 and 22665 reported)
     estimate - extracted (ns): mean +0.0058, median +0.0054, 95% +0.0249, 99% +0.0519, max +0.1177, min -0.1160
     worst extracted slack among them: +0.0852 ns
     +0.1177  u_channel3.u_table_ram.u_macro/A_DIN[2]  estimate +0.2736  extracted +0.1559
     +0.1169  u_road_loader.u_table_ram.u_bank0/A_DIN[43]  estimate +0.2958  extracted +0.1789

so the grade's hold margin is 0.13 ns, down from the 130 MHz grade's 0.17.

Run 2: SRAM views drawn as long as the metal
============================================

Commit 2b46e8e: hold margin 0.13 ns; the bank register loaded by a read
alone, ``scan_mode`` included (the table's own test against the 512x64
wrapper had shown the first version switching banks on a read offered in
``scan_mode``); and copies of the SRAMs' LEF views with every signal pin
drawn to 0.52 um. The Metal2 notch was gone and the kit's deck passed, but
the sign-off reads the kit's own views, and against them the layout failed
two checks:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 62 s
           fail nets: 1 nets break an antenna rule: net16810 on Metal4 at u_road_loader.u_table_ram.u_bank1/A_DIN[59] (ratio 209.95, at most 200.00)
   FAIL  routing      5 of 6 items passed, 381 s
           fail rules/Metal_Spacing/Metal2: 311 in .../routing/violations.txt: _000136_ and inst:u_fit_lane.u_matrix_ram.u_bank1 at 1414.080 233.250 um, ...
   SIGNOFF FAIL koyukuk_tfp_130_banked (not signed off): 27 passed; failed: mutants, routing, antenna, record; not applicable: frozen, rebuilt, levels

Seeing pin metal to 0.52 um, the router ended 311 wires in the stretch
from 0.26 to 0.52 um, which the kit's views leave to no pin and obstruct
from 0.52 um, so the sign-off's router check counted them as too close to
the obstruction. On net16810, which joins the road banks' ``A_DIN[59]``
pins, the flow's antenna check read both pins through one Metal2 wire
(cumulative ratio 168.2 on Metal4) while the sign-off's, on the kit's
views, read bank 1's pin alone (209.95). The copies were dropped: the
flow must read the views that the sign-off reads.

The ``cfg_clk`` delay cell chosen on run 1's tree moved run 2's ``cfg_clk``
registers by 0.837 ns, from 1.223 to 2.060 ns, against ``clk`` registers at
1.562 ns: 0.339 ns early without the cell, 0.498 ns late with it. The
cell's delay grows with the load of the tree's root, which changed with the
placement. The flow now takes a delay cell out again when it leaves the
two trees further apart than they were (commit 180f59a). In the released
grades each cell narrowed the gap (0.891 to 0.002, 0.422 to 0.106 and 0.619
to 0.203 ns), so their trees stay as they were.

The mutant check read 25 of 30 in this ``--release`` run: at a release the
sign-off does not count the extra bench, and ``bank_reset`` is the one run
that catches matrix bank 0's enable stuck at 1. That item stands on the
pending list with the reason (see "Verification").

Run 3: the kit's views again
============================

Commit 180f59a: the kit's SRAM views again, and the ``cfg_clk`` rule
above. The ``cfg_clk`` registers were clocked at 1.278 ns against 1.486 ns
for ``clk``; a delay cell would have put them at 2.134 ns, so none went in.
Global routing ended without overflow, with setup at +1.237 ns and hold at
+0.128 ns (fast corner) on the estimate. The sign-off (``--release``)
passed setup (+1.187 ns) and hold (+0.059 ns), LVS, antenna and the router
check, and failed the kit's deck again at the result buffer:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 569 s
           fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (2051.22, 543.73) in koyukuk_tfp, (2051.24, 941.35) in koyukuk_tfp
   SIGNOFF FAIL koyukuk_tfp_130_banked (not signed off): 28 passed; failed: mutants, drc, record; not applicable: frozen, rebuilt, levels

Both notches, like run 1's, lie between neighbouring pins of one tie net
(``A_BIST_DIN[27]`` and ``B_BIST_DIN[27]`` on ``shared_sg13g2_tielo_153_net``,
``A_BIST_DIN[12]`` and ``B_BIST_DIN[12]`` on ``shared_sg13g2_tielo_114_net``).
The tie cells are shared by runs of up to eight pins along the layout, so
on the turned buffer the neighbouring A and B pins of each bit share a net,
and the router joins two such pins by a Metal2 jog inside the buffer's
outline, in the 0.25 um between them, which ends 0.01 um past the drawn
pin next to the hidden metal. The upright SRAMs' pins are reached by
straight wires from below and show no such jog. The flow now deals the
buffer's tied pins along its edge to two tie nets in turn
(``TIE_ALTERNATE_MACROS``, ``flow/ties.tcl``, commit 5865143), so
neighbours never share a net and the router has no reason to join them.

Run 4: release layout
=====================

Commit 5865143. The tied pins of the result buffer went to 171 ``tielo``
and 959 ``tiehi`` cells (1,130 in all, against 1,123 in run 3). The
``cfg_clk`` registers were clocked at 1.052 ns against 1.453 ns for
``clk``; one ``sg13g2_dlygate4sd1_1`` moved them to 1.724 ns, 0.271 ns
after, which narrows the gap, so it stays. The SRAM clocks lead their
units' registers by:

.. list-table:: SRAM clock lead over the unit's registers, run 4, slow corner, placement estimate
   :header-rows: 1

   * - SRAM
     - Lead (ns)
   * - channel tables
     - 0.386 to 0.396
   * - road banks 0 and 1
     - 0.267 and 0.307
   * - coordinate banks 0 and 1
     - 0.298 and 0.337
   * - matrix banks 0 and 1
     - 0.344 and 0.379
   * - result buffer, ports A and B
     - 0.276 and 0.313

Before detailed routing
-----------------------

Placement put 941,899 um2 of cells on 2,028,944 um2 of free rows; the
placer raised the density from 0.45 to 0.47. The density and the
route-guide usage by region come from ``make banked-flow-maps``:

.. code-block:: text

   939841 um2 of cells on 2107689 um2 of rows: 44.6%
   2773 bins hold rows; median 0.464, 90th percentile 0.577, 99th percentile 0.783, maximum 0.962
   road array bus entry: 40.0%
   west column: 45.0%
   road stack channel: 41.7%
   coordinate stack channel: 41.2%
   matrix stack channel: 42.9%

The densest bins are the channels' five rows (the 64 read registers and
select gates of each table), up to 0.96 of the rows there. Global routing
ended without overflow:

.. list-table:: Global route, router's usage of each layer, run 4
   :header-rows: 1

   * - Layer
     - Whole block
     - Route guides in the stack channels (road, coordinate, matrix)
   * - Metal2
     - 23.16%
     - 25.4%, 24.4%, 25.3%
   * - Metal3
     - 17.26%
     - 20.3%, 20.3%, 19.9%
   * - Metal4
     - 22.66%
     - 13.3%, 12.4%, 12.4%
   * - Metal5
     - 14.03%
     - 19.6%, 14.8%, 19.3%

The tightest area, 101% of what detailed routing can fill, is the east end
of the road stack's lower bank (x 1,209.6 to 1,238.4 um, y 1,310.4 to
1,339.2 um), where the road channel's signals leave round the bank; the
detailed router routed it clean. The route-guide usage counts covered
gcells and reads higher than the router's own figures, so it compares
regions only.

Read slack of every SRAM at global route, slow corner, with the clock tree
(``make banked-flow-sram-reads SRAM_STAGE=grt``):

.. code-block:: text

   sram                                        slack    clock   access  arrival  endpoint
   u_channel0.u_table_ram.u_macro              1.956    1.153    5.324    6.693  u_channel0.tbl_rdata[1]$_DFFE_PP_/D
   u_channel1.u_table_ram.u_macro              1.925    1.148    5.325    6.681  u_channel1.tbl_rdata[3]$_DFFE_PP_/D
   u_channel2.u_table_ram.u_macro              1.932    1.144    5.324    6.681  u_channel2.tbl_rdata[0]$_DFFE_PP_/D
   u_channel3.u_table_ram.u_macro              1.933    1.145    5.319    6.724  u_channel3.tbl_rdata[4]$_DFFE_PP_/D
   u_fit_lane.u_coord_ram.u_bank0              1.801    1.260    5.558    7.032  u_fit_lane.coord_tbl_rdata[44]$_DFF_P_/D
   u_fit_lane.u_coord_ram.u_bank1              1.838    1.255    5.548    6.995  u_fit_lane.coord_tbl_rdata[44]$_DFF_P_/D
   u_fit_lane.u_matrix_ram.u_bank0             1.687    1.287    5.573    7.070  u_fit_lane.matrix_tbl_rdata[47]$_DFF_P_/D
   u_fit_lane.u_matrix_ram.u_bank1             1.726    1.283    5.562    7.031  u_fit_lane.matrix_tbl_rdata[47]$_DFF_P_/D
   u_result_out.u_buffer_ram.u_macro           1.548    1.225    5.616    7.137  u_result_out.queue_q[0][94]$_DFFE_PP_/D
   u_road_loader.u_table_ram.u_bank0           1.456    1.300    5.542    7.161  u_road_loader.st_win[1]$_DFFE_PP_/D
   u_road_loader.u_table_ram.u_bank1           1.484    1.300    5.536    7.133  u_road_loader.st_win[1]$_DFFE_PP_/D

The flow added 6,520 cells over synthesis (``make banked-flow-added-cells``):
702 for hold, 1,448 in the clock trees, 1,605 in the ``scan_en`` and reset
trees, 1,126 ties, 286 port buffers, 3,355 by design-rule repair, 1,440 by
timing repair and 17 antenna diodes, with 3,459 of synthesis's cells
removed; 52,985 cells are placed. Setup at global route read +0.879 ns and
hold +0.121 ns (fast corner), so detailed routing went ahead.

Worst paths
===========

Worst setup and hold path of each mode and corner in the sign-off's
``slack`` check, run 1 and run 4 (the release layout; its release run
reads the same). Runs 2 and 3 kept only the worst figures of their
sign-off, setup +0.849 and +1.187 ns, hold +0.078 and +0.059 ns; their
report folders were overwritten by the next run.

.. code-block:: text

   run 1
   setup func  slow_1p08V_125C   0.7665 ns, road_valid to u_road_loader.accepting_q$_DFF_PN0_/D
   hold  func  slow_1p08V_125C   0.38949 ns, u_fit_lane.table_wdata_q[35]$_DFFE_PP_/Q to u_fit_lane.u_coord_ram.u_bank0/A_DIN[35]
   setup func  fast_1p32V_m40C   2.2572 ns, road_valid to u_road_loader.accepting_q$_DFF_PN0_/D
   hold  func  fast_1p32V_m40C   0.085348 ns, u_fit_lane.table_wdata_q[7]$_DFFE_PP_/Q to u_road_loader.stage1_mset_q[0]$_DFF_P_/SCD
   setup shift slow_1p08V_125C   15.455 ns, rst_n to u_rst_sync_core.stage1_q$_DFF_P_/D
   hold  shift slow_1p08V_125C   0.43747 ns, u_channel3.head_valid_q$_DFFE_PN0P_/Q to u_channel3.enable_q$_DFF_PN1_/SCD
   setup shift fast_1p32V_m40C   15.782 ns, rst_n to u_rst_sync_core.stage1_q$_DFF_P_/D
   hold  shift fast_1p32V_m40C   0.085346 ns, u_fit_lane.table_wdata_q[7]$_DFFE_PP_/Q to u_road_loader.stage1_mset_q[0]$_DFF_P_/SCD

   run 4
   setup func  slow_1p08V_125C   0.81898 ns, u_fit_lane.coord_tbl_rdata[19]$_DFF_P_/Q to u_fit_lane.u_multiplier_b.high_digit_q[9]$_DFF_P_/D
   hold  func  slow_1p08V_125C   0.30605 ns, u_road_loader.ram_wdata_q[5]$_DFFE_PP_/Q to u_road_loader.u_table_ram.u_bank0/A_DIN[5]
   setup func  fast_1p32V_m40C   2.2784 ns, road_data[28] to u_road_loader.accepting_q$_DFF_PN0_/D
   hold  func  fast_1p32V_m40C   0.069284 ns, u_road_array.rd_hit[3]$_DFFE_PN0P_/Q to u_fit_lane.early_q[39]$_DFFE_PP_/SCD
   setup shift slow_1p08V_125C   15.535 ns, cfg_rst_n to u_rst_sync_cfg.stage1_q$_DFF_P_/D
   hold  shift slow_1p08V_125C   0.35202 ns, u_core_status.ack_rdata[41]$_DFFE_PP_/Q to u_cfg_regs.table_high_q[9]$_DFFE_PN0P_/D
   setup shift fast_1p32V_m40C   15.817 ns, cfg_rst_n to u_rst_sync_cfg.stage1_q$_DFF_P_/D
   hold  shift fast_1p32V_m40C   0.069282 ns, u_road_array.rd_hit[3]$_DFFE_PN0P_/Q to u_fit_lane.early_q[39]$_DFFE_PP_/SCD

In run 4 the setup path runs from a coordinate read register in the
stack's channel to the multiplier's input register: the wire round the end
of the inner bank lands in the stage after the read, as the plan expected.
Its routed picture is the README's (``doc/images/routed-banked.png``).

Run 4's sign-off summary (``--release``, run 4 itself; the release run of
release 1.5 read the same on the same DEF, with the faults check passing):

.. code-block:: text

   SIGNOFF FAIL koyukuk_tfp_130_banked (not signed off): 29 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels

Verification
============

The twelve locked bench runs pass on the grade's RTL in the sign-off's
bench check, and on its synthesized and final netlists in the gate-level
check, with the 130 MHz grade's cycle figures: 4.00 strips per cycle, 16
cycles between roads and a fit latency of 28 cycles. The placed netlist is
proved equal to the grade's RTL (``make banked-flow-equivalence``) and the
final one by the sign-off's ``equiv`` check.

The grade's own case, ``bank_reset`` (made by ``model/gen_cases.py``),
writes and reads entries 250 to 271 of the road and matrix tables and of
the coordinate table across the bank boundary with TBL_ADDR's
auto-increment, and eight entries from 508 that wrap to 0 in all three
tables. It resets the core (``rst_n`` alone) four times: once with the
pipeline reading road bank 1, coordinate bank 1 and matrix bank 1 in the
cycle that the reset cuts, after which the first road-table access is a
read of entry 256, and three times cutting a table write or read in the
second half, each repeated right after the reset. The first road word after
the reset is offered at the third edge after release, and the road table's
first read follows three edges later; a table access from the AXI script
follows 14 or 15 edges after release, so "the first cycle after the reset"
holds for the pipeline's access and not for a script access. The run passes
on the grade's RTL and on the 130 MHz grade's.

``make banked-bank-coverage`` runs the bench with a monitor bound into the
testbench and counts each bank's writes and reads over the thirteen runs;
it fails unless every bank is written and read, and its test fails it on
the ``workload`` run alone and on four broken inputs (5 of 5):

.. list-table:: Accesses of each bank over the thirteen runs
   :header-rows: 1

   * - Table
     - Bank
     - Writes
     - Reads
     - Runs that reach it
   * - road
     - 0
     - 141
     - 1,098
     - 13
   * - road
     - 1
     - 44
     - 164
     - 6
   * - coordinate
     - 0
     - 363
     - 4,821
     - 13
   * - coordinate
     - 1
     - 363
     - 4,778
     - 13
   * - matrix
     - 0
     - 500
     - 8,162
     - 13
   * - matrix
     - 1
     - 134
     - 335
     - 5

``make banked-table-test`` compares the banked table with the 512x64
wrapper cycle by cycle on random reads, writes, idle cycles and
``scan_mode`` spells (three seeds, about 20,900 compared cycles each). It
found that the first version's bank register took the bank of a read
offered in ``scan_mode``, where neither bank reads, so the table's output
switched banks; the register now loads on a read alone. The three faults of
the bank select are planted by the sign-off's ``faults`` check: the bank
bit inverted and both banks enabled fail the bench (``workload`` and
``bank_reset``), and a bank register loaded on every cycle fails the table
test. That third fault shows at no port of the block, because between a
read and the last use of its word a table's address moves only with
another read, table writes come only while the core is idle, and a core
reset clears every unit that holds a word.

The own scan check watches every SRAM enable of the final netlist, 24 pins
with both banks' ``A_MEN`` and ``A_BIST_MEN`` of each table, and sees them
low through the shift of all eight chains. The locked scan testbench reads
back table entries 0x011 and 0x0AB only, both in the first bank, so no
table word of a second bank is read back after a shift.

The mutant check counts ``bank_reset`` as an extra bench in every run but a
release, where it reads 25 of 30 in all: the one survivor that the run
catches is matrix bank 0's enable stuck at 1, which only a write to the
second bank shows, and no locked case writes there. The sign-off's design
description holds at most twelve runs, all of them the locked runs, so the
item stands on the pending list with a reason that starts with ``tool:``,
and ``make banked-mutants`` in CI, the table test and the three faults
stand in for it.

*Correction (release 1.6):* locked cases do write the matrix table's second
bank (``random``, ``random2`` and ``refit`` load sets 30 and 31, and
``registers`` makes lost writes at entries 300 and 509), and a lost write in
``scan_mode`` below entry 256 shows the mutant as well. The locked runs
lacked a second-half matrix write whose first-half partner is read back
later, and a lost write below entry 256; the cause was the bench, not the
sign-off. Release 1.6's ``registers`` adds both, and the locked runs alone
catch the mutant (release record "Release 1.6").
