===============================
Added cells and the hold margin
===============================

Synthesis gives 45,959 standard cells (45,967 instances with the eight
SRAMs), and the routed layout of commit 1c6c866's flow (RTL 7d759f2) has
56,828. We compared the netlists of consecutive stages of that layout, cell by
cell, and followed every buffer and inverter back through the tree it sits in
to the net it serves. Where a cell looked unneeded we took it out of a scratch
copy of the global-routed database (``remove_buffers`` on a named list,
incremental global routing, ``estimate_parasitics -global_routing``) and
checked slew, capacitance, fanout and slack at both corners. Some of the
experiments below were repeated with the chain order of commit b469816 (same
synthesized netlist), since that fix changes the layout a lot.

Cells by stage
==============

Counts are standard cells without macros and fill. The last column counts
buffers, inverters and delay cells.

.. list-table::
   :header-rows: 1
   :widths: 40 14 18 14 14

   * - Step
     - Added
     - Removed
     - Cells after
     - Buffers and inverters
   * - synthesis
     - 45,959
     -
     - 45,959
     - 11,039
   * - floorplan, one tie cell for each tied pin
     - 7,767
     - 10 ties of synthesis
     -
     -
   * - floorplan, setup repair on wire-load estimates
     - 1,231
     - 1,125 buffers of synthesis
     -
     -
   * - scan replacement (8,825 flops swapped)
     - 0
     - 10 ties at clock-gate test enables
     - 53,812
     - 11,145
   * - port buffers
     - 270
     -
     -
     -
   * - scan stitching
     - 16 port buffers
     - 8 ties at scan-out gates
     - 54,090
     - 11,431
   * - placement, ``repair_design``
     - 4,967
     - 5,617 ties merged
     - 53,440
     - 16,398
   * - clock tree
     - 1,459
     -
     -
     -
   * - repair after the tree (setup by sizing only)
     - 795 hold
     -
     - 55,694
     - 18,652
   * - global route, ``repair_design``
     - 883
     -
     -
     -
   * - global route, hold repair and diodes
     - 247 hold, 2 diodes
     -
     - 56,826
     - 19,782
   * - detailed route, diodes
     - 2
     -
     - 56,828
     - 19,782

No step added a buffer for setup after placement. The setup repair after the
tree (-0.342 ns at the slow corner) resized 5,368 cells, and the one at global
route resized 340. The only setup repair that buffered ran at the floorplan,
before any cell had a place: under wire-load estimates the core reset net
(1,819 loads) read -40 ns of recovery slack, and the repair replaced 1,125 of
synthesis's buffers by 1,231 cells of its own, 962 of them inverters. The run
table's 15,950 of 52,457 cells at placement belong to the earlier run
"Six road slots"; this layout had 16,398 of 53,440.

Cells by cause
==============

Of the 12,004 cells added, by the net each one serves:

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Cause
     - Cells
     - Where they came from
   * - tie cells
     - 2,132
     - 1,007 tie-high cells for the reset pins of 6,623 flops that have no
       reset in the RTL (the kit's flops all have one); 1,125 on tied SRAM
       pins, one cell per pin
   * - ``scan_en`` tree
     - 2,003
     - placement 1,790, global route 213; 8,851 loads (every SCE pin)
   * - clock trees
     - 1,459
     - 1,325 below the 26 clock gates (9 of them SRAM clock buffers), 128
       on ``clk`` above the gates, 6 on ``cfg_clk``
   * - data nets of 9 to 64 loads (878 nets)
     - 1,862
     - floorplan 620, placement 974, global route 268
   * - data nets of more than 64 loads (81 nets)
     - 1,171
     - floorplan 238, placement 645, global route 288
   * - data nets of 8 loads or fewer: slew, capacitance, long wires
     - 1,133
     - placement 1,066, global route 67
   * - hold repair
     - 1,042
     - after the tree 795, global route 247
   * - core reset tree
     - 745
     - floorplan 296, placement 417, global route 32; 1,819 loads
   * - ``cfg_clk`` reset tree
     - 167
     - floorplan 77, placement 75, global route 15; 389 loads
   * - port buffers
     - 286
     - 191 inputs, 79 outputs, 16 scan ports
   * - antenna diodes
     - 4
     - global route 2, detailed route 2

Three causes cut across these rows:

* The chain order of this layout (fixed in commit b469816) made scan hops of
  326 um at the median. 813 of the added buffers lie on the way to a scan
  input, 308 of them drive nothing else. With the fixed order and the same
  netlist the flow ends global routing with 56,139 cells, 687 fewer.
* The router's crosstalk cures still run at placement. Without them,
  placement adds 4,576 buffers instead of 4,967: 250 fewer on the two reset
  trees and about 140 fewer on SRAM data nets.
* At global route, ``repair_design`` found one slew and four capacitance
  violations, yet inserted 883 buffers: 835 of them split nets of 7 or 8
  loads, which were within the fanout limit.

Placement's ``repair_design`` reported 267 slew, 116 fanout and 228
capacitance violations and buffered 2,523 nets. The 2,573 cells it named for
load slew went mostly to ``scan_en`` (1,747), and 1,961 nets got a single
buffer, typically a net of 7 or 8 loads driven by a small cell over 110 to
1,100 um (median 290 um), far from the 2.5 ns slew and 0.3 pF limits.

Nets that carry most added cells
================================

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Net (driver)
     - Loads
     - Added
     - Why
   * - ``scan_en`` (port)
     - 8,851
     - 2,004
     - every scan flop and clock gate; built for the functional period
       (input delay 3.4 ns at 8.51 ns) and for fanout 8; a fanout tree needs
       1,268
   * - core reset (``u_rst_sync_core.u_bypass``)
     - 1,819
     - 745
     - 1,813 reset pins; built in three rounds (floorplan, placement,
       global route) plus crosstalk cures; a fanout tree needs 262
   * - ``u_fit_lane.u_clock_gate``
     - 1,650
     - 246
     - clock subtree, 2 SRAM clocks
   * - ``cfg_clk`` reset (``u_rst_sync_cfg.u_bypass``)
     - 389
     - 167
     - as the core reset; a fanout tree needs 57
   * - ``clk`` (port)
     - 411
     - 128
     - ungated registers and the path to the 26 gates
   * - ``u_road_array.u_clock_gate``
     - 707
     - 105
     - clock subtree
   * - ``u_channel3.u_clock_gate``
     - 541
     - 92
     - clock subtree, SRAM clock
   * - ``u_channel0`` and ``u_channel1`` clock gates
     - 562 each
     - 86 each
     - clock subtrees, SRAM clocks
   * - ``u_cfg_regs.u_clock_gate``
     - 420
     - 83
     - clock subtree (``cfg_clk``)
   * - ``u_channel2.u_clock_gate``
     - 541
     - 82
     - clock subtree, SRAM clock
   * - six road-slot clock gates
     - 432 each
     - 65 each
     - clock subtrees
   * - ``u_core_status.u_clock_gate``
     - 386
     - 65
     - clock subtree
   * - ``u_fit_lane.rd_valid_q``
     - 311
     - 51
     - select of wide AND-OR muxes; synthesis had put 37 buffers on it
   * - ``u_road_loader.u_clock_gate``
     - 231
     - 49
     - clock subtree, SRAM clock
   * - ``u_fit_lane.refit_stage_q[2]``, ``stage_q[12]``,
       ``u_core_status.table_req_q[4]``, ``u_road_array.group_take_q[0][*]``
     - 134 to 211
     - 17 to 23 each
     - pipeline-stage and one-hot select registers over wide muxes

What synthesis left
===================

``1_2_yosys.v`` holds 3,110 buffers (2,401 ``buf_2``, 474 ``buf_1``, 235
``buf_4``) and 7,929 inverters. The buffers form fanout trees on 578 nets,
most of them at 6 to 8 loads; 1,481 sit in trees of ten or more. Of the
inverters, 1,770 follow a flop's Q (the flops that synthesis uses have no
QN), 6,016 follow logic and 130 follow another inverter; 30 of these are pure
pairs, where the first inverter drives only inverters. 9,914 of the 11,039
reach the routed layout.

Cells with no electrical or timing reason
=========================================

We tried every buffer with one or two loads (1,631, none of the clock, port or
hold cells) and every buffer that global route added (883), one at a time and
then all together, on the global-routed database of this layout. A buffer
stayed out if no slew, capacitance or fanout limit broke on its net, and the
setup slack through its driver stayed above 1 ns and the hold slack above
0.1 ns (or did not fall). Hold cells whose endpoints met hold by 0.1 ns or
more at both corners with every hold cell removed were tried the same way.
2,088 cells pass together:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Cells
     - Count
     - Area (um2)
     - Note
   * - global route ``repair_design``
     - 819
     - 6,047
     - 774 split nets of 7 or 8 loads; 212 on ``scan_en``, 47 on the
       reset trees
   * - placement ``repair_design``
     - 931
     - 7,359
     - 76 on ``scan_en``, 217 on the reset trees
   * - synthesis and floorplan buffers
     - 248
     - 1,834
     - one or two loads each
   * - hold cells
     - 90
     - 734
     - endpoints meet by 0.1 ns at both corners without them
   * - total
     - 2,088
     - 15,976
     - 1.6% of the standard-cell area

With all 2,088 removed, the global-route estimate gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - As built
     - Without the 2,088
   * - slow setup WNS
     - +0.651 ns
     - +0.651 ns
   * - slow hold WNS
     - +0.251 ns
     - +0.278 ns
   * - fast hold WNS
     - +0.101 ns
     - +0.100 ns
   * - slew, capacitance, fanout violators
     - 0
     - 0

The candidates do not simply add up: taking a two-load buffer together with
the global-route split above it broke a limit in 78 places. So the joint list
was built one cell at a time, each kept out only while its net stayed within
the limits, and then checked with fresh routes until nothing broke. Four
rounds put back 22 cells, mostly on SRAM data and ``A_MEN`` nets, whose
slew limits (0.6 ns, 0.38 ns on ``A_MEN``) are the tight ones.

Hold cells, sorted by the endpoint they serve, with every hold cell removed
from the global-routed layout:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Endpoints
     - Miss at slow
     - Miss at fast only
     - Meet, under 0.1 ns
     - Meet by 0.1 ns
     - Total
   * - SRAM inputs
     - 257
     - 48
     - 74
     - 20
     - 399
   * - ``cfg_clk`` to ``clk`` flops
     - 18
     - 273
     - 164
     - 64
     - 519
   * - input ports to flops
     -
     -
     - 107
     - 8
     - 115
   * - scan inputs
     -
     -
     - 2
     - 7
     - 9

No hold cell serves a path within one clock. Half of them pad the crossing
from ``cfg_clk`` registers into ``clk`` registers, because the ``cfg_clk``
tree ends at 0.98 to 1.00 ns and the ``clk`` tree at 1.63 to 1.70 ns. The tree
builder would delay a tree to spare hold cells, but declines here because
the hold false path from ``cfg_rst_n`` leaves a path from outside unchecked.
Neither its option to wait for late inputs (three settings) nor a scratch SDC
without that false path changed this. With a source latency of 0.6 ns on
``cfg_clk`` as a stand-in for a later tree, 474 of the 519 crossing cells
lose their reason, the other 45 now sit on paths from ``clk`` into
``cfg_clk`` (21 of them needed), and slow setup WNS stays at +0.651 ns.
Sign-off checks hold at both corners, so every cell that serves a miss at
either corner serves a real one there.

What the frozen RTL causes
--------------------------

These stay until the RTL changes, and set the floor for area recovery:

* 6,623 flops without a reset: 1,007 tie cells.
* One ``scan_en`` for 8,851 pins and one reset net for 1,813 (core) and 389
  (``cfg_clk``) pins: at least 1,268, 262 and 57 buffers at fanout 8.
* 81 data nets with more than 64 loads, mostly pipeline-stage and one-hot
  select registers driving wide AND-OR muxes (``u_fit_lane.rd_valid_q``,
  ``stage_q``, ``refit_stage_q``, ``u_road_loader.stage3_write_q``,
  ``u_core_status.table_req_q``, ``u_road_array.group_take_q``): 1,281
  buffers from synthesis and 1,171 added. 878 nets of 9 to 64 loads carry
  1,790 and 1,838 more.
* 26 clock gates: 1,325 clock buffers below them.
* 1,770 inverters behind flop outputs.

Hold margin
===========

The +0.037 ns of the run "First full pass to GDS" is the whole sign-off on
the first layout (commit 928bafd's flow). On this layout the partial sign-off
gave +0.043 ns. Both are set at the fast corner, by a register feeding an
SRAM input. The five worst hold paths of mode ``func``:

.. list-table:: First layout, whole sign-off
   :header-rows: 1
   :widths: 10 45 45

   * - Slack (ns)
     - From
     - To
   * - fast +0.037
     - ``u_channel2.table_wdata_q[0]``
     - ``u_channel2`` SRAM ``A_DIN[0]``
   * - fast +0.038
     - ``u_channel1.table_wdata_q[0]``
     - ``u_channel1`` SRAM ``A_DIN[0]``
   * - fast +0.042
     - ``u_channel2.table_wdata_q[11]``
     - ``u_channel2`` SRAM ``A_DIN[11]``
   * - fast +0.048
     - ``scan_in[3]``
     - ``u_channel3.u_cluster_finder.recent2_q[7]`` SCD
   * - fast +0.048
     - ``scan_in[1]``
     - ``u_core_status.counter_q[1][10]`` SCD
   * - slow +0.096
     - ``u_channel1.table_wdata_q[0]``
     - ``u_channel1`` SRAM ``A_DIN[0]``
   * - slow +0.106
     - ``u_channel2.table_wdata_q[0]``
     - ``u_channel2`` SRAM ``A_DIN[0]``
   * - slow +0.128
     - ``u_channel2.table_wdata_q[11]``
     - ``u_channel2`` SRAM ``A_DIN[11]``
   * - slow +0.141
     - ``u_channel2.table_wdata_q[9]``
     - ``u_channel2`` SRAM ``A_DIN[9]``
   * - slow +0.143
     - ``u_channel2.table_wdata_q[1]``
     - ``u_channel2`` SRAM ``A_DIN[1]``

.. list-table:: This layout (1c6c866), partial sign-off
   :header-rows: 1
   :widths: 10 45 45

   * - Slack (ns)
     - From
     - To
   * - fast +0.043
     - ``u_channel1.table_addr_q[5]``
     - ``u_channel1`` SRAM ``A_ADDR[5]``
   * - fast +0.060
     - ``u_fit_lane.table_wdata_q[35]``
     - matrix table ``A_DIN[35]``
   * - fast +0.071
     - ``u_result_out.read_addr_q[0]``
     - result buffer ``B_ADDR[0]``
   * - fast +0.076
     - ``scan_in[4]``
     - ``u_road_array.group_pos_q[1][47]`` SCD
   * - fast +0.081
     - ``scan_in[7]``
     - ``u_cfg_regs.beam_phi_q[14]`` SCD
   * - slow +0.214
     - ``u_channel1.table_addr_q[5]``
     - ``u_channel1`` SRAM ``A_ADDR[5]``
   * - slow +0.250
     - ``u_result_out.read_addr_q[0]``
     - result buffer ``B_ADDR[0]``
   * - slow +0.289
     - ``u_channel2.table_wdata_q[1]``
     - ``u_channel2`` SRAM ``A_DIN[1]``
   * - slow +0.300
     - ``u_channel1.read_addr_q[9]``
     - ``u_channel1`` SRAM ``A_ADDR[6]``
   * - slow +0.302
     - ``scan_in[7]``
     - ``u_cfg_regs.beam_phi_q[14]`` SCD

The worst path of the first layout, fast corner::

    0.6983 ^ u_channel2.table_wdata_q[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
    0.8468 ^ u_channel2.table_wdata_q[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
    0.8958 ^ hold16737/X (sg13g2_buf_1)
    0.9409 ^ hold16776/X (sg13g2_buf_1)
    0.9413 ^ u_channel2.u_table_ram.u_macro/A_DIN[0]
    0.4990 ^ u_channel2.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
    0.6044 ^ u_channel2.u_table_ram.u_macro/A_CLK
    0.0500   clock uncertainty
   -0.0314   clock reconvergence pessimism
    0.2810   library hold time
    0.0372   slack (MET)

The flow repairs hold to ``HOLD_SLACK_MARGIN`` = 0.1 ns (``flow/cts.mk``)
after the tree and again at global route, at both corners, and both repairs
stop at exactly +0.100 ns at the fast corner. Nothing repairs hold after
detailed routing, and the margin is lost between the global-route estimate
and extraction. For the worst path of this layout:

.. list-table::
   :header-rows: 1

   * - Fast corner
     - Global-route estimate
     - Extracted
     - Estimate from the extraction rules
   * - launch clock at the register
     - 0.770 ns
     - 0.654 ns
     - 0.661 ns
   * - SRAM clock pin
     - 0.631 ns
     - 0.545 ns
     - 0.544 ns
   * - slack
     - +0.101 ns
     - +0.043 ns
     - +0.056 ns

The estimate prices clock wires too high, so the SRAM clock's lead on the
launching register shrinks from 0.139 to 0.109 ns once extracted, and the
slack falls by 0.058 ns. The SRAM clock cannot be hung earlier: it already
sits on the gate output of its unit, the earliest net below the gate, and with
``SRAM_CLOCK_LEAD`` = 0.45 every SRAM fell back to the same net. A larger
lead would cost no setup (paths into the SRAMs have 4.29 ns to spare), but it
needs a clock gate of the SRAM's own on an earlier net of the tree.

What raises the margin, tried from this layout's placement and, in the last
three rows, from the placement with the fixed chain order:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Flow change
     - Fast hold
     - Slow hold
     - Slow setup
     - Cells
     - Hold cells
   * - none, this layout
     - +0.043
     - +0.160
     - +0.754
     - 56,828
     - 1,042
   * - estimates from the extraction rules, this placement
     - +0.081
     - +0.228
     - +1.141
     - 55,923
     - 982
   * - none, fixed chains
     - +0.053
     - +0.134
     - +1.052
     - 56,139
     - 1,242
   * - estimates from the extraction rules, fixed chains
     - +0.083
     - +0.191
     - +1.043
     - 56,267
     - 867
   * - the same and ``HOLD_SLACK_MARGIN`` = 0.13
     - +0.105
     - +0.278
     - +1.005
     - 56,457
     - 1,062

These are the flow's final reports on the extracted SPEF, which matched the
sign-off's fast-corner hold on this layout to 0.1 ps. Sign-off was not run on
the scratch layouts.

Flow changes
============

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Expected effect
     - Evidence
   * - Estimates from the kit's extraction rules at the clock tree and global
       route (a router setting in ``tools/``, beside the crosstalk cures, and
       again before global routing)
     - fast hold +0.08 ns at the end instead of +0.04 to +0.05; setup at
       global route reads what extraction gives; 60 to 375 fewer hold cells
     - the table above: two placements, same result
   * - ``HOLD_SLACK_MARGIN`` = 0.13 together with the first change
     - fast hold above +0.1 ns in the flow's final report; about 190 cells
       and 2,230 um2 more
     - scratch run, fixed chains: +0.105 ns fast, +0.278 ns slow
   * - Delay the ``cfg_clk`` tree by about 0.6 ns at its root after the tree
       is built, so that it ends with ``clk``
     - about 470 of the 519 hold cells on ``cfg_clk`` to ``clk`` paths go;
       setup unchanged
     - source-latency stand-in on the global-routed layout; not built
   * - Time ``scan_en`` at the shift mode's period in the flow SDC (it is
       under case analysis in both sign-off modes)
     - ``scan_en`` tree at placement 1,636 cells instead of 1,791, all of
       the smallest buffer: 4,880 um2 less
     - placement ``repair_design`` rerun with the path from ``scan_en`` cut
   * - Area recovery after global route: remove the 2,088 cells listed above
     - 15,976 um2 (1.6%), no limit broken, slack unchanged
     - trial removal with fresh routes; the list fits this layout only and
       has to be rebuilt on the next one
   * - ``REMOVE_ABC_BUFFERS`` = 1 (take synthesis's buffers out at the
       floorplan instead of the wire-load repair)
     - placement 892 cells fewer and setup +0.229 instead of +0.053 ns; at
       global route 286 cells fewer, area unchanged, wire 4.6% shorter,
       setup +0.999 instead of +1.085 ns
     - two scratch runs to global route, fixed chains; optional

Turning the crosstalk cures off at placement too was tried and is not
recommended. On this layout it saves 391 buffers at placement. In the run
with ``REMOVE_ABC_BUFFERS`` = 1 it saved 91, but the hold repair after the
tree then needed 264 more cells, because the cures' buffers on SRAM data nets
had served as hold delay, and global route ended 102 cells higher.

Not checked
===========

* Sign-off was not run on any scratch layout; the slack figures there are the
  flow's, on its own extraction.
* The removal tests use global-route estimates. The removed cells were not
  routed out in detail, so detailed-route wire and the antenna check are
  untried.
* The later ``cfg_clk`` tree is a timing stand-in only: a real delay at its
  root shifts the ``cfg_clk`` port budgets with it and has to pass the
  clocks check's port-register spread.
* The README paired a sign-off setup slack of +0.765 ns with this layout;
  that figure is the first layout's. The partial sign-off on this layout gave
  +0.349 ns (``u_channel3.dedx1_q[4]`` to ``u_channel3.dedx2_q[10]``), against
  the flow's +0.754 ns.

Taken into the flow
===================

* The scan chain order (commit b469816, run "Global route overflow and the
  scan chains"): the 813 buffers on the way to scan inputs lost their
  reason, and global routing ends with 687 fewer cells on the same netlist.
* Estimates from the kit's extraction rules from the clock tree on, and
  ``HOLD_SLACK_MARGIN`` = 0.13 (commits 79344d5 and 89f12f4). On the layout
  of commit 2480e5d the flow's final report went from +0.038 to +0.107 ns of
  hold at the fast corner and from +1.019 to +1.090 ns of setup at the slow
  corner.

Still added for no reason, listed for a later area recovery
=============================================================

* Global route's ``repair_design`` splits nets that break no limit. On the
  layout of commit 2480e5d it found one slew violation (an SRAM ``A_MEN``
  pin) and inserted 1,464 buffers in 1,463 nets. A scratch session from that
  layout's tree gave the same count with the fanout limit lifted to 100 and
  with ``-spare_tight_limits``, so neither the fanout limit nor the SRAM
  pins' tight slew limits cause it. The cause is not found. The trial
  removal above shows that such cells can go without breaking a limit.
* Placement's ``repair_design`` puts a single buffer on 1,961 nets of 7 or 8
  loads that are far from the slew and capacitance limits.
* The ``scan_en`` tree is 2,003 cells where a tree of fanout 8 needs about
  1,268, and the reset trees 745 and 167 where 262 and 57 would do.
* Half the hold cells pad ``cfg_clk`` to ``clk`` paths, because the
  ``cfg_clk`` tree ends about 0.6 ns before the ``clk`` tree.

The scripted area recovery (the 2,088-cell trial above, redone on the final
layout and carried through detailed routing) and the later ``cfg_clk`` tree
were not built in this closing, so these cells stay in the layout.
