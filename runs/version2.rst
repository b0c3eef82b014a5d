===================
Revision 2 in metal
===================

Revision 2 of the 117.5 MHz grade adds STATUS[3] RESULTS and reads version
2 in ID. It is made on release 1.7's routed layout (final DEF b7f62546) in
the metal and via layers alone, on 14 of its spare cells, and is signed
off as variant ``version2``, the configuration's default at release 1.8. The function
is in the interface, "Control and status", and the method in the
specification, "Revision 2 in metal".

.. image:: images/version2-routed.png
   :width: 560
   :alt: routed layout with the islands, the spare cells in use and the RESULTS wire marked

*Release 1.8's layout without its wires, with the 68 islands, the 14 spare
cells in use and the 14 new nets marked (``make flow-version2-picture`` on
the final DEF 0aa5fa38, which the first run, the recording run and the
release run all gave): the RESULTS
register sits in island 63 in the north-east, beside the result buffer,
and its wire runs through the buffers of islands 34, 23 and 10 to the
configuration registers' read path at island 9 in the south.*

.. image:: images/version2-island-9.png
   :width: 360
   :alt: close-up of island 9 with the cells in use and their nets

*Island 9, with the six gates of the read path and the free tie-high in
use, and the changed nets.*

The stage
=========

``make flow-version2`` (``flow/version2.mk``) runs on variant ``spares``'
final database:

#. Revision 2's RTL copy (``eco/*.patch``, then ``eco/version2/*.patch``)
   is synthesized as variant ``eco``'s is.
#. ``scripts/version2_plan.py`` finds every object by query, checks the
   plan against that synthesis on random register values, and writes the
   edits, the new chain file and the spare list. Its report on this
   layout:

   .. code-block:: text

      register u_result_out.results$_DFF_PN0_ on spare_63_sdf0 (island 63, 264.9 um from the first term's driver), D = _005961_ | ~_026820_ | _036128_, CLK on clknet_leaf_15__000471_ of u_result_out.u_clock_gate.u_cell
      select read_execute (complement): _000776_, of 1
      select status_word: _000938_, of 1
      select id_read (complement): _001635_, of 1
      read path gates on island 9, 99.0 um from the read registers' centre
      RESULTS from 1886.4, 1283.2 to 894.2, 289.4 um (1986.0 um) through the buffers of islands 63, 34, 23, 10
      scan: spare_63_sdf0 goes into chain 6 ahead of position 765 (u_result_out.queue_q[0][54]$_DFFE_PP_), 10.8 um away
      simulation against revision 2's synthesis: 19439 inputs agree on 3072 random patterns

#. ``flow/version2.tcl`` makes 27 pin moves and creates 14 nets; the number
   of cells stays 53,721 with the fill (the stage stops if it changes).
#. ``flow/spares_route.tcl`` routes the 35 changed nets with the other
   53,166 held as special wires, ``scripts/splice_routes.py`` splices them
   back (no router violation on a routed net), and
   ``flow/version2_finish.tcl`` writes the route result without placing
   anything. The flow's final stage and GDS step finish it.

The stage takes 45 s on 8 threads, synthesis included.

Spares used
===========

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Island
     - Cells
     - Function
   * - 63
     - ``sdf0``
     - RESULTS register: D from the NAND below, CLK on
       ``clknet_leaf_15__000471_`` (result unit's gate), SCD from
       ``u_result_out.queue_q[0][84]``, Q to
       ``u_result_out.queue_q[0][54]``'s SCD and the buffer
   * - 63
     - ``nor0``, ``nand0``
     - ``busy = _005961_ | ~_026820_ | _036128_``
   * - 63, 34, 23, 10
     - ``buf`` (``sg13g2_buf_4``)
     - the long connection, 1,986 um
   * - 9
     - ``nand0``, ``inv0``, ``oai``
     - ``D3 = D3_old | (status_word & RESULTS & read_execute)``
   * - 9
     - ``nand1``, ``inv1``
     - ``D8 = D8_old & ~id_read``
   * - 9
     - ``mux``, ``tiehi1``
     - ``D9 = id_read ? 1 : D9_old``

The other 63 islands are whole, and 135 spare flops stay on the spare list.
The spare flop sits on a leaf of seven loads, the seventh its own.

Rerouted nets
=============

The frozen check counts 35 rerouted nets, the changed nets exactly:

* 14 new nets: ``version2_busy``, ``version2_busy_nor_n``,
  ``version2_results``, ``version2_results_1`` to ``version2_results_4``,
  ``version2_status_results_n``, ``version2_status_hold_n``,
  ``version2_status_d``, ``version2_id8_n``, ``version2_id8_d``,
  ``version2_id9_d`` and ``version2_tiehi``.
* 11 start nets with a pin added or taken: the three selects ``_000776_``,
  ``_000938_`` and ``_001635_``; the three old read-path inputs
  ``_001147_``, ``_001318_`` and ``_001351_``; the three terms of ``busy``,
  ``_005961_``, ``_026820_`` and ``_036128_``; the clock leaf
  ``clknet_leaf_15__000471_``; and the scan link
  ``u_result_out.queue_q[0][84]``.
* 10 tie nets that lost loads: ``spare_63_tielo0_net``,
  ``spare_63_tielo1_net``, ``spare_63_tielo2_net``,
  ``spare_63_tiehi0_net``, ``spare_34_tielo1_net``,
  ``spare_23_tielo1_net``, ``spare_10_tielo1_net``,
  ``spare_9_tielo0_net``, ``spare_9_tielo1_net`` and ``spare_9_tielo2_net``
  (the last keeps its driver alone and no wire).

``[frozen]`` against release 1.7's final layout: ports, pins, pin order,
outline, clock tree (the one listed flop), placement, ``base_layers``,
TopMetal1 and TopVia1 pass with 0 changes; ``cells_added`` reads 1, the
spare flop that the clock tree gains, and ``cells_moved``,
``cells_removed`` and ``cells_resized`` read 0.

Sign-off
========

Release run of dda5adb (``make signoff SIGNOFF_FLAGS=--release``), the
verdict and the worst paths of the sign-off's ``slack`` check:

.. code-block:: text

   SIGNOFF PASS koyukuk_tfp-version2: 32 passed; not applicable: rebuilt, levels
   setup/func/slow_1p08V_125C 0.49855 ns, u_road_array.enable_q$_DFF_PN1_/Q to u_core_status.enable_q$_DFF_PN1_/D
   hold/func/fast_1p32V_m40C 0.065144 ns, u_fit_lane.table_wdata_q[23]$_DFFE_PP_/Q to u_fit_lane.u_coord_ram.u_macro/A_DIN[23]
   output_setup/shift/slow_1p08V_125C 9.0604 ns, rst_n to strip3_ready
   hold/shift/fast_1p32V_m40C 0.088002 ns, u_road_array.g_slot[0].g_road.u_road_slot.best_pos_q[2][2]$_DFFE_PP_/Q to u_road_array.rd_pos[35]$_DFFE_PN0P_/SCD

The worst setup path ends, as at release 1.7, on the enable of the status
unit's clock gate, now from ``u_road_array.enable_q``: that flop's Q net,
whose wiring is unchanged, carries 2.8 fF more (135.3 to 138.1 fF) from a
new wire beside it, which costs the path 12 ps (+0.511 to +0.499 ns,
measured in a session of its own on each release's final database with its
sign-off extraction). The worst hold paths are release 1.7's.

Masks
=====

``make masks-check`` (``scripts/gds_masks.py``) compares the final GDS with
release 1.7's, flattened, layer and datatype by layer and datatype, labels
included (release run of dda5adb; the first run gave the same lines):

.. code-block:: text

   Metal2.drawing (10/0)        106 polygons (95.5895 um2), 0 texts
   Via1.drawing (19/0)          34 polygons (1.0761 um2), 0 texts
   Via2.drawing (29/0)          127 polygons (4.4593 um2), 0 texts
   Metal3.drawing (30/0)        67 polygons (340.4899 um2), 0 texts
   Via3.drawing (49/0)          25 polygons (0.9025 um2), 0 texts
   Metal4.drawing (50/0)        24 polygons (368.0638 um2), 0 texts
   Via4.drawing (66/0)          22 polygons (0.7942 um2), 0 texts
   Metal5.drawing (67/0)        11 polygons (249.8140 um2), 0 texts
   34 layer/datatype pairs, 8 differ
   PASS only allowed layers differ, new masks: Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5

The change makes eight masks new: Metal2, Metal3, Metal4 and Metal5 and
Via1 to Via4. Metal1 is unchanged, since the spare pins are reached from
Metal2, and so are every base layer, TopVia1, TopMetal1 and TopMetal2.
The comparison's test (``make masks-test``) fails it on a copy of release
1.7's GDS with one inverter moved by six sites (Activ, GatPoly, Cont, pSD
and NWell differ), passes it naming Metal2 on a copy with one Metal2 shape
moved, and fails it on a missing file, other database units, two top
cells, an unnamed layer and a moved label.

Paths of the change
===================

``make version2-paths`` (in the release run's checkout of dda5adb, after
its sign-off; the first run's read the same) reads the final database with
the sign-off's extraction of each corner, one session a corner and mode, and reports the
paths into the spare flop and into the three read-path bits, the paths out
of the spare flop, and the hold of every flop on its leaf. Slack in ns,
``func`` mode:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - setup, slow
     - hold, slow
     - hold, fast
   * - result unit into the RESULTS register (``spare_63_sdf0/D``)
     - +5.949
     - +1.096
     - +0.395
   * - RESULTS across the core into STATUS[3] (``spare_63_sdf0`` to
       ``axi_rdata[3]``), ``clk`` to ``cfg_clk``
     - +5.328
     - +1.787
     - +0.648
   * - scan link of the RESULTS register (to
       ``u_result_out.queue_q[0][54]``)
     - +7.529
     - +0.535
     - +0.187
   * - worst into ``axi_rdata[3]`` (from ``u_core_status.unit_busy_q[2]``,
       the IDLE path, through the new OAI21)
     - +3.425
     - +1.287
     - +0.452
   * - worst into ``axi_rdata[8]`` (same start, through the new NAND2 and
       inverter)
     - +2.409
     - +1.221
     - +0.453
   * - worst into ``axi_rdata[9]`` (same start, through the new mux)
     - +2.271
     - +1.385
     - +0.482

The RESULTS path leaves on ``clk`` and is captured on ``cfg_clk`` within
one ``clk`` period, as every crossing between the two related clocks is,
and has 5.3 ns to spare at the slow corner over its 1,986 um and four
buffers. The read data register's other inputs now pass one or two spare
gates on the way, which leaves the IDLE path into bit 9 with 2.27 ns.
The fast corner's worst hold out of the register is its scan link to
``u_result_out.queue_q[0][54]``. Hold of the seven flops on
``clknet_leaf_15__000471_`` at the fast corner, ``func`` (``shift`` reads
the same):

.. code-block:: text

   u_result_out.queue_q[0][53]   +0.172     u_result_out.queue_q[0][55]   +0.183
   u_result_out.queue_q[0][28]   +0.171     u_result_out.queue_q[0][54]   +0.187
   u_result_out.queue_q[0][22]   +0.195     u_result_out.queue_q[0][23]   +0.171
   spare_63_sdf0                 +0.178

On release 1.7's layout the six flops read +0.177 to +0.193 ns, measured
the same way in a session of its own on that release's final database
with its release run's fast extraction. The leaf now carries the spare flop's
clock pin and its short wire, so its clock comes a few picoseconds later
and four of the six lose 5 to 7 ps of hold; ``queue_q[0][54]``, whose scan
input now comes from the spare flop, gains 3 ps.

Proof and faults
================

The sign-off's ``rtl`` check compares the final netlist with revision 2's
RTL and passes; 167 of its 28,306 compare points rest on 20,000 random
cycles. None lies in the changed logic: 164 are fit-lane registers
(``dphi_q`` 45, ``phi_reference_q`` 15, the multipliers' partial products,
digits and completions, ``residual_sum_q`` 14) and three are bits of the
centroid dividers' ``sum_denominator_q``. ``equiv`` against revision 2's
synthesis passes too, and the plan's own simulation against that synthesis
agreed on all 19,439 inputs before anything was written. That simulation
is seen to fail (``make version2-plan-test``) on a copy of the synthesis
whose gate in front of ID[9]'s register is inverted: ``FAIL 1 inputs differ
from revision 2's synthesis: ['u_cfg_regs.axi_rdata[9]$_DFFE_PN0P_/D']``.

Release 1.7's release run rested 339 points on random cycles, and 169 had
been read once before. The islands are not the cause: the check's last
proof problem is the same with and without them, and replaying it gives
169 open points in 124 to 161 s. The check allows its deepest step two
minutes, and when a run under load passes that limit, the 170 points that
the step would prove stay on random cycles (every run at about 339 lacks
that step's result, every run at about 170 has it). The configuration now
sets ``patience = 2``, which doubles every time-out of the sign-off, so
that the step ends within its limit on this machine.

Two faults, each planted in a copy of the project and rebuilt from the
plan by ``make flow-version2-again``, fail the ``rtl`` check (``signoff run
--only faults`` on the first run's build, 510 s; the release run's
``faults`` passed 2 of 2 the same way):

.. code-block:: text

   version2_results_from_valid  (RESULTS register on u_result_out.result_valid instead of busy)
   FAIL  rtl          5 of 6 items passed, 312 s
           fail registers: 1 of 8906 registers' next states differ from the RTL: u_cfg_regs.axi_rdata[3]
           note: 1 registers of the RTL have no partner: core_results
           note: 1 registers of the final netlist have no partner: spare_63_sdf0
   version2_results_clock_tied  (the register's CLK left on its tie cell)
   FAIL  rtl          5 of 6 items passed, 178 s
           fail registers: 1 of 8907 registers' next states differ from the RTL: u_cfg_regs.axi_rdata[3]
           note: 1 registers of the RTL have no partner: core_results

Tests
=====

Revision 2's bench (``eco/version2/bench.patch`` on a copy of the locked
bench) passes its twelve runs on revision 2's RTL, on its synthesized
netlist and on the final netlist (sign-off ``bench`` and ``gatesim``, 24
gate-level runs); its runs on the RTL pass in the four-state simulator of ``tools/`` too.
It checks ID version 2 and
RESULTS on every STATUS read against ``result_valid`` around the read; it
holds ``result_ready`` low before the resets in traffic of ``core_reset``
and ``cfg_reset`` so that RESULTS must read 1, requires 0 during a core
reset and at the first read after it and 1 after a configuration reset
with the same word held, and requires a read of 0 after each drain in
``stop``. Only ``cfg_reset`` holds a STATUS value that revision 2 changes
(0xA for 0x2, a read cut by the configuration reset while stalled words
wait), and ``model/gen_cases.py --revision 2`` writes that case into
``eco/version2/cases``. On scratch copies, outside the project:

* the patched bench fails every run on version 1's RTL, at the ID check,
  and with version 2 in ID alone fails ``core_reset`` and ``cfg_reset``
  at the RESULTS check before the reset in traffic; the locked bench still
  passes its twelve runs on version 1's RTL;
* RESULTS loaded from 0 fails ``core_reset`` and ``cfg_reset``; a reset
  value of 1 fails ``core_reset`` (RESULTS 1 with CORE_RESET 1); a clear
  by the ``cfg_rst_n`` pin fails ``cfg_reset``; a RESULTS that never falls
  fails ``stop`` (in the four-state simulator, and in Verilator without assertions, since
  with them the result unit's assertion stops the run first);
* a result unit whose gate enable leaves out the output register's valid
  fires the assertion ``results_gate_open`` in all twelve runs.

Two faults cannot be seen at the ports and no run catches them: the
register's reset pin tied high (the reset keeps the gate on, so the
register reloads 0 one edge later), and a clear by the synchronized
configuration reset, which ends before the slave can answer a read again.
The locked ``stop`` run's whole-word check ``restart_busy`` reads STATUS 0
while the previous event's pairs leave every 16 cycles; it passes on
revision 2 because each of its reads falls just before a pair is written,
and a RESULTS one edge earlier would fail it. The bench may not change
that check.

Mutants on revision 2's RTL: 26 of 30 and 19 of 20 in control; coverage
99.69% of lines and 98.38% of branches. The own scan check passes with
the revision's chain file (8,900 flops in 8 chains, chain 6 now 1,212
long, 135 spares accepted outside the chains), and ``make
version2-scan-test`` catches ``swapped_flops``, ``spare_on_clock`` and
``unlisted_spare`` on the revision's netlist.

Runs
====

First run (commit 0b9d39a, in the working build)
    The plan, stage and sign-off as above. Every sign-off check passed but
    ``record``, which had no row for the new configuration yet: setup
    +0.499 ns, hold +0.065 ns, ``frozen`` 35 nets rerouted, DRC 0 with the
    kit's main rules. The stage rebuilt from a new plan gave the same final
    DEF, 0aa5fa38.

Recording run (ae63ec7, clean checkout, ``HOME`` unset)
    ``SIGNOFF PASS koyukuk_tfp-version2: 31 passed`` with the kit's extra
    DRC rules, in 3,849 s, and the rows of ``runs/signoff.csv``; release
    1.7's DEF came out b7f62546 and revision 2's 0aa5fa38 again. Its
    ``masks-check`` failed on a missing release 1.7 GDS, which ``make
    signoff`` had not built; ``make flow-version2`` built it in dda5adb, and
    since 49775cc ``masks-check`` asks for it itself.

Release run (dda5adb)
    ``SIGNOFF PASS koyukuk_tfp-version2: 32 passed`` and every own check
    (release record "Release 1.8").
