===========
Spare cells
===========

The 117.5 MHz grade had no spare cells, so once its base layers were made no
fix could go into metal alone. Release 1.7 adds 68 spare-cell islands to
release 1.2's routed layout (final DEF 026cd566) as a scripted stage, keeps
every start cell and wire of the start in place, and signs the new layout
off as variant ``spares``, now the configuration's default. The plan and its
figures are in the specification, "Spare cells".

.. image:: ../doc/images/routed-spares.png
   :width: 560
   :alt: routed layout with the spare-cell islands marked

*Routed layout of the 117.5 MHz grade with its 68 islands marked
(``make flow-spares-picture`` on the final DEF of commit d3e9338,
1ca7ab7e, which has the same cells and wires as the released b7f62546).*

The stage
=========

``make flow-spares`` (``flow/spares.mk``) runs four steps on the ECO's
final database:

#. ``scripts/spare_plan.py`` reads the final DEF and plans the islands:
   the grid points, the fill sites of each cell, the ties and the reset and
   ``scan_en`` loads that move behind each island's buffers. It writes the
   edits, the islands file and the spare list, and stops on any island
   that cannot be placed within 50 um of its point.
#. ``flow/spares.tcl`` takes out the fill under the island cells, creates
   and places the cells, ties their inputs and splits the leaf nets, and
   writes the patched DEF with the nets to route unwired.
#. ``flow/spares_route.tcl`` reads the patched DEF in a session of its own,
   makes every other net special, its wires special wires, and routes the
   528 nets alone. ``scripts/splice_routes.py`` puts their wiring into the
   patched DEF.
#. ``flow/spares_finish.tcl`` reads the spliced DEF, fills the gaps and
   writes the route result, which the flow's final stage and GDS step
   finish as for variant ``eco``.

The whole stage takes under a minute on 8 threads.

Runs
====

First run (incremental routing)
    The stage routed the new and split nets with the router's incremental
    mode on the database, as release 1.2's ECO did. The layout was clean,
    but the frozen check counted 738 rerouted nets: the 408 new nets, the
    120 split ones, and 208 start nets that the router had ripped up beside
    the new pins and wires, among them 17 clock leaves
    (``clknet_leaf_*``). Setup read +0.510 ns and hold +0.064 ns, but a
    route that moves clock leaves is not what a metal-only change can rely
    on.

Second run (held nets)
    The held-net route stopped with ``DRT-0073``: 239 island pins had no
    access point, because held Metal2 wires lay over them. The plan had only
    kept the cells clear of Metal1.

Third run (commit d3e9338)
    Cells now also keep every signal pin 0.35 um clear of Metal2. All 68
    islands still fit, the farthest cell 40.6 um from its point. The router
    left 27 violations after its first pass and none from its third on. Its report lists 5,543 more on held nets alone (5,534 off
    grid, 5 spacing and 4 width), which belong to the special wires of the
    scratch session: the held nets keep their start wiring in the final
    layout, where the sign-off's ``routing`` check and the kit's DRC deck
    read it. ``splice_routes.py`` fails on any violation that names a
    routed net, and ``make spares-splice-test`` shows it doing so. The
    frozen check counts 528 rerouted nets, the routed ones exactly, and
    ``placement`` 0 start cells moved or removed (fill left out).

Recording run of the third run's layout (commit d3e9338)
    The sign-off's ``grid`` check failed: 3,276 supply pins on no net, the
    VDD and VSS pins of the 1,638 fill cells put back. The last session
    reads the spliced DEF, which carries no global connection rules, so
    ``global_connect`` had nothing to apply. The run was stopped.

Fourth run (commit b0a8c27)
    The last session sets the rules of ``flow/pdn.tcl`` before the fill
    goes back. Cells and wires are the third run's; the final DEF is
    b7f62546. Its recording run (``make signoff``, the default
    ``--record``, from a clean checkout with ``HOME`` unset, 3,149 s)
    printed ``SIGNOFF PASS koyukuk_tfp-spares: 30 passed``, with the kit's
    extra DRC rules (862 rules, no marker), and every own check, the
    islands checks and the views check passed. Its figures are the rows of
    ``koyukuk_tfp-spares`` in ``runs/signoff.csv``.

.. list-table:: Release 1.2's layout against the spare stage's
   :header-rows: 1

   * - Figure
     - Release 1.2 (026cd566)
     - Spares (1ca7ab7e)
   * - start nets rerouted beyond the new and split nets
     - (start)
     - 0 (incremental routing: 208)
   * - setup, slow corner, func
     - +0.515 ns
     - +0.503 ns
   * - setup, slow corner, shift (``rst_n`` to ``strip3_ready``)
     - +9.140 ns
     - +9.060 ns
   * - hold, fast corner, func
     - +0.063 ns
     - +0.065 ns
   * - hold, fast corner, shift
     - +0.089 ns
     - +0.088 ns
   * - recovery, slow corner, func
     - +5.182 ns
     - +4.659 ns
   * - removal, fast corner, func
     - +0.663 ns
     - +0.663 ns
   * - power at full load, typical corner
     - 63.56 mW
     - 63.58 mW
   * - idle over full-load standard-cell power
     - 5.8%
     - 5.8%
   * - static IR drop
     - 0.13%
     - 0.13%
   * - placed standard cells
     - 52,293
     - 53,721
   * - utilization
     - 45.91%
     - 46.50%
   * - gated-flop share
     - 95.5%
     - 94.1%

The worst paths of the recording run, each the same as on release 1.2's
layout: setup in ``func`` at the slow corner from
``u_channel0.u_centroid_queue.count_q[2]`` to ``u_core_status.enable_q``
(+0.503 ns); hold in ``func`` at the fast corner from
``u_fit_lane.table_wdata_q[23]`` to the coordinate table's ``A_DIN[23]``
(+0.065 ns); hold in ``shift`` at the fast corner from
``u_road_array.g_slot[0].g_road.u_road_slot.best_pos_q[2][2]`` to the SCD
pin of ``u_road_array.rd_pos[35]`` (+0.088 ns).

Setup moved by 12 ps on the same path (``u_channel0.u_centroid_queue.count_q[2]``
to ``u_core_status.enable_q``). The slow corner's setup reports of both
layouts differ only at one net: the output of ``_041729_``, whose wiring
is unchanged, reads 159.6 fF where it read 157.6 fF, which adds 9 ps at the
gate and 3 ps at the next. The extra 2 fF is the coupling of new island
wires beside it. Hold moved by 2 ps. In ``shift`` the worst setup path, ``rst_n`` through the core-reset tree
to ``strip3_ready``, lost 80 ps: its leaf net
``tree_u_rst_sync_core_u_bypass_l1_2_net`` is one of the split nets and
now reaches island 16's ``rst_buf``, so the leaf's buffer drives 149.3 fF
where it drove 128.3 fF (517 ps against 464 ps, and the slower slew costs
the next gates 27 ps). Recovery fell by 0.52 ns because
``u_road_array.main_valid_q[3]`` takes its reset through island 67's
``rst_buf`` now, with 4.7 ns still to spare.

Islands
=======

From the islands check on the final layout (``make spares-islands``):

.. code-block:: text

   Islands: 68 in the layout, 68 in the islands file (65 grid, 3 reach)
     spare cells 15792.5 um2, support cells (ties and buffers) 3948.1 um2, 290.3 um2 per island
     netlist cells and SRAMs                                   45.91%        46.50%
     standard cells: 52293 without islands, 53721 with them
     largest offset of a grid island from its point 18.8 um (island 44)
     52293 standard cells: farthest hold15058 (sg13g2_buf_1) at (12.5, 236.2), 235.7 um from island 0; 0 over the limit
     8899 registers: farthest u_road_array.g_slot\[2\].g_road.u_road_slot.set_dedx_q\[0\]\[0\]$_DFFE_PP_ (sg13g2_sdfrbpq_1) at (2163.1, 444.1), 220.5 um from island 15; 0 over the limit
     44 of 68 islands have such a leaf within 100 um (Manhattan, island centre to any pin of the net), the islands file agrees on 68 of 68
   PASS 68 islands complete, farthest standard cell 235.7 um and register 220.5 um from an island (limit 250 um), clock leaves agree on 68 islands

.. image:: ../doc/images/spare-islands-map.png
   :width: 560
   :alt: island map

*Island map from the islands check (commit d3e9338's layout): grid points
as black crosses joined to their islands, islands green with a gated clock
leaf in reach and orange without, the three reach islands ringed, SRAMs in
their halos and the channel blockages in light orange.*

.. image:: ../doc/images/spare-island.png
   :width: 400
   :alt: island 40 close-up

*Island 40 near (1100, 888) um, its cells highlighted, from the same
layout: the two flops side by side in the middle rows, the other spares,
ties and buffers around them on former fill sites.*

The scan check accepted the 136 listed spare flops outside the eight
chains in the recording run (``136 flops listed, 136 accepted outside the
chains with CLK on a tie cell``) and shifted every chain. Its two spare
cases fail as they must (``make spares-scan-test``):

.. code-block:: text

   PASS spare_on_clock is caught by own-scan: FAIL 1 listed spares have CLK off a tie cell, first spare_34_sdf0 with CLK on clknet_leaf_47__000456_, a net that no tie cell drives
   PASS unlisted_spare is caught by own-scan: FAIL 1 scan flops of the netlist are in no chain and not on the spare list, first spare_34_sdf0

The reach check fails on a copy of the layout with the nine islands
around (1099, 888) um removed (``FAIL reach: standard cell _046953_ is
402.2 um from the nearest island (38), over 250 um``), and the
completeness check on a copy without island 0's ``sdf1``
(``make spares-islands-test``).

Not checked
===========

* No metal-only change has been made on the islands yet, so the method of
  the integration notes is shown by this stage's own routing alone.
* The held nets' special wires in the scratch session are not checked for
  rules; the router's report of them is read only to find violations on
  routed nets. The final layout's wiring is checked by the sign-off.
* A clock tap of up to 100 um on a leaf is a rule of thumb from the tree's
  spans; no spare flop has been clocked and timed.
* The other three configurations carry no spares.
* The island's list holds thirteen spares; the plan's text counted
  fourteen, and 19 cells an island. The figures here are counted on the
  layout.
* ``rtl`` rests 339 of 28,303 compare points on random cycles, where
  release 1.6's run of release 1.2's layout rested 169. The check passes,
  and the cause of the difference was not looked into.

  Correction (release 1.8): the 169 came from a run of release 1.2's
  layout recorded at release 1.2, not from release 1.6, whose eco runs
  rested 339 too. The islands are not the cause: the check's final proof
  problem is the same with and without them. Its deepest step has two
  minutes and needs 100 to 160 s on this netlist, so under load it runs
  out and leaves 170 more points on random cycles (run record "Revision 2
  in metal").
