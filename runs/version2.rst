===================
Revision 2 in metal
===================

Revision 2 of the 117.5 MHz grade adds STATUS[3] RESULTS and reads version
2 in ID. It is made on release 1.7's routed layout (final DEF b7f62546) in
the metal and via layers alone, on 14 of its spare cells, and is signed
off as variant ``version2``, now the configuration's default. The function
is in the interface, "Control and status", and the method in the
specification, "Revision 2 in metal".

.. image:: images/version2-routed.png
   :width: 560
   :alt: routed layout with the islands, the spare cells in use and the RESULTS wire marked

*Release 1.8's layout without its wires, with the 68 islands, the 14 spare
cells in use and the 14 new nets marked (``make flow-version2-picture`` on
the final DEF 0aa5fa38 of this build, the recording run's): the RESULTS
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

Masks
=====

``make masks-check`` (``scripts/gds_masks.py``) compares the final GDS with
release 1.7's, flattened, layer and datatype by layer and datatype, labels
included (this build, 285 s):

.. code-block:: text

   Metal2.drawing (10/0)        106 polygons (95.5895 um2), 0 texts
   Via1.drawing (19/0)          34 polygons (1.0761 um2), 0 texts
   Via2.drawing (29/0)          127 polygons (4.4593 um2), 0 texts
   Metal3.drawing (30/0)        67 polygons (340.4899 um2), 0 texts
   Via3.drawing (49/0)          25 polygons (0.9025 um2), 0 texts
   Metal4.drawing (50/0)        24 polygons (368.0638 um2), 0 texts
   Via4.drawing (66/0)          22 polygons (0.7942 um2), 0 texts
   Metal5.drawing (67/0)        11 polygons (249.8140 um2), 0 texts
   34 layer/datatype pairs, 8 differ, 285 s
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

``make version2-paths`` reads the final database with the sign-off's
extraction of each corner, one session a corner and mode, and reports the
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
