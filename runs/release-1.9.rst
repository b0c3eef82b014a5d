===========
Release 1.9
===========

Release 1.9 of Koyukuk-TFP is commit bb91214 (tag ``release-1.9``). It
repairs two faults of the control logic in all
four configurations (run record "Control repair") and lays each
configuration out anew. The 117.5 MHz grade's release layout is the respin
(``koyukuk_tfp-respin``, now the configuration's default variant): revision
2's RTL with the repair, laid out by the base flow with the base layout's
pins and with 68 spare-cell islands of its own. The 130 MHz grade
(``koyukuk_tfp_130``), the compact derivative (``koyukuk_tfp_compact``) and
the banked 130 MHz grade (``koyukuk_tfp_130_banked``) are version 1 with the
repair. The release before is 1.8 (commit dda5adb).

Recording runs
==============

Each from a clean checkout with an empty ``build/``, ``HOME`` unset and the
locked files beside it, with ``SIGNOFF_CORES=4 FLOW_THREADS=8`` and the
default ``--record``, side by side:

* ``make signoff-compact`` on commit 25e0353: ``SIGNOFF PASS
  koyukuk_tfp_compact: 29 passed``, every own check and the views check,
  exit 0, 1,843 s. Final DEF 2ebffa6c.
* ``make signoff-130`` on commit 25e0353: ``SIGNOFF PASS koyukuk_tfp_130:
  29 passed``, every own check, the views check and the drop-in check
  against release 1.8's LEF with its test, exit 0, 2,578 s. Final DEF
  26d55364.
* ``make signoff-banked`` on commit 25e0353 stopped at the global-route
  gate: 4 tracks over the adjusted capacity on 4 gcell edges of the die's
  10 um east margin beside matrix bank 1, all with free tracks (GRT-9010).
  The read registers in the matrix stack's channel send the table's data
  north past bank 1, and the bits at the stack's east end took that margin.
  A first try in a working build set a routing region adjustment of 0 over
  the margin through the router settings hook, which the clock tree and
  repair steps read too; that build overflowed by 203 tracks with six SRAM
  clock slews over the limit, and the try was dropped. Commit 996c7cc
  puts the stack one halo short of the east edge, as the coordinate stack
  is, and the global route then had no overflow. ``make signoff-banked`` on
  996c7cc: ``SIGNOFF PASS koyukuk_tfp_130_banked: 30 passed`` (faults 3 of
  3), every own check, the views check and the drop-in check with its
  test, exit 0, 2,304 s. Final DEF 5f3ed47f.
* ``make signoff`` (the respin) on commit 25e0353: ``SIGNOFF PASS
  koyukuk_tfp-respin: 29 passed``, but the drop-in check against release
  1.8's LEF failed on 227 moved pins: the base flow's pin script places
  pins by side next to the macros, and the respin's netlist moved them (the
  AXI pins by up to 72 um). Commit 6cd1780 gives the respin the base
  layout's pin table, as the 130 MHz grades have it. ``make signoff`` on
  6cd1780: ``SIGNOFF PASS koyukuk_tfp-respin: 29 passed``, the drop-in check
  and its test pass, final DEF 99b3d878; its island check failed against
  the committed island table, which had been written from the first
  respin's layout, and the table was written again from 99b3d878.

The recording runs ran the kit's extra DRC rules (862 rules) and wrote the
rows of the four configurations in ``runs/signoff.csv``.

Release runs
============

From four clean checkouts of commit bb91214, each with an empty ``build/``,
``HOME`` unset and the locked files beside it, side by side with eight flow
threads and four sign-off cores each: ``make signoff``, ``make
signoff-130``, ``make signoff-compact`` and ``make signoff-banked``, each
with ``SIGNOFF_CORES=4 FLOW_THREADS=8 SIGNOFF_FLAGS=--release``. They took
1,765, 1,720, 1,481 and 1,838 s, and all four ended with exit status 0: the
sign-off, every own check, the views check, for the respin its islands
check with its test, the scan cases and the splice test, and for the
respin, the 130 MHz and the banked grades the drop-in check against release
1.8's LEF view with its test. The final DEFs are the recording runs' byte
for byte: 99b3d878, 26d55364, 2ebffa6c and 5f3ed47f. A release run leaves
the kit's extra DRC rules out at this size.

.. code-block:: text

   SIGNOFF PASS koyukuk_tfp-respin: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koyukuk_tfp_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koyukuk_tfp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koyukuk_tfp_130_banked: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  record       22 of 22 items passed, 0 s        (each of the four)
   PASS  mutants      2 of 2 items passed               (26 of 30, 19 of 20 in control, each)
   PASS  faults       3 of 3 items passed, 45 s         (banked grade)
   PASS 68 islands complete, farthest standard cell 235.7 um and register 214.9 um from an island (limit 250 um), clock leaves agree on 68 islands
   PASS PIN geometry: 300 signal pins, every LAYER and RECT
   PASS supply pins: VDD, VSS: 56 straps on TopMetal1, equal to the reference's
   dropin: PASS                                        (respin, 130 MHz and banked grades)
   VIEWS CHECK PASS                                    (each of the four)

The ``rtl`` check's deepest proof step ran out of its time under the load of
four runs side by side in three of them, so more compare points rested on
random cycles than in the recording runs: 166 of 28,327 (respin), 322 of
28,339 (130 MHz grade), 324 of 28,324 (compact derivative) and 330 of
29,188 (banked grade); each passed.

Layout flow changes
===================

* Reset trees. The respin's global route found the core-reset tree's root,
  an inverter of drive 1 from synthesis, over its capacitance limit (0.33
  against 0.30 pF into the tree's four top buffers). The fanout-tree script
  now upsizes a reset tree's root driver within its kind to drive the top
  level's load as a tree buffer would, and never downsizes; a port's input
  buffer is left alone, because upsizing the ``scan_en`` port buffer
  changed the base layout.
* Spare islands. The plan found no room within 50 um of one grid point of
  the respin, (1299.0, 1288.1); an island may now lie within 100 um of its
  point, and a failed try gives its sites back.
* Pins. A layout given ``GRADE_PIN_TABLE`` places every pin from it
  (``pins_130.tcl``), as the respin now does.
* Banked grade. The matrix stack ends one halo short of the east edge; the
  floorplan check and its test follow.

The layouts of releases 1.1, 1.2, 1.7 and 1.8 rebuild byte for byte after
these changes (final DEFs c88a03f6, 026cd566, b7f62546 and 0aa5fa38, at
eight flow threads).

Figures
=======

.. list-table:: Release 1.8 against release 1.9 (recording runs)
   :header-rows: 1

   * - Configuration
     - Setup, slow, ``func``
     - Hold, fast, ``func``
     - Power
     - Cells synthesized
   * - 117.5 MHz grade
     - +0.499 ns (version2) / +0.961 ns (respin)
     - +0.065 / +0.087 ns
     - 63.6 / 63.4 mW
     - 45,964 / 46,267
   * - 130 MHz grade
     - +0.409 / +0.343 ns
     - +0.133 / +0.124 ns
     - 70.2 / 70.4 mW
     - 46,154 / 46,217
   * - compact derivative
     - +0.884 / +0.918 ns
     - +0.115 / +0.105 ns
     - 62.6 / 63.1 mW
     - 46,321 / 46,112
   * - banked 130 MHz grade
     - +0.819 / +0.627 ns
     - +0.069 / +0.069 ns
     - 69.8 / 70.7 mW
     - 46,465 / 46,572

The README gives every target of the four configurations.

Worst paths of the release runs (sign-off ``slack``, items of each
configuration's report):

.. code-block:: text

   respin   setup func slow  +0.961 ns  u_fit_lane.chi_high_q[1] to u_fit_lane.chi_shifted_q[25]
   respin   hold  func fast  +0.087 ns  u_fit_lane.table_wdata_q[50] to u_fit_lane.u_coord_ram.u_macro/A_DIN[50]
   respin   hold  shift fast +0.092 ns  u_road_array.stage_window_q[20] to u_road_array.group_read_q[0][136]/SCD
   130      setup func slow  +0.343 ns  road_data[29] to u_road_loader.accepting_q
   130      hold  func fast  +0.124 ns  u_fit_lane.w_data[16] to u_result_out.u_buffer_ram.u_macro/A_DIN[16]
   130      hold  shift fast +0.135 ns  u_road_array.group_read_q[0][54] to ...candidate_distance_q[3][3]/SCD
   compact  setup func slow  +0.918 ns  u_fit_lane.table_stage_q[2] to u_core_status.ack_rdata[48]
   compact  hold  func fast  +0.105 ns  u_cfg_regs.req_write to u_core_status.tbl_write
   banked   setup func slow  +0.627 ns  u_fit_lane.coord_tbl_rdata[27] to u_fit_lane.u_multiplier_c.high_digit_q[9]
   banked   hold  func fast  +0.069 ns  u_road_loader.ram_wdata_q[63] to u_road_loader.u_table_ram.u_bank1/A_DIN[63]
   banked   hold  shift fast +0.078 ns  u_cfg_regs.wdata_q[11] to u_core_status.tbl_wdata[43]

The 130 MHz grade's worst setup path is new with the repair: a tag bit of
the road port runs through the loader's tag compare (``peek_same``) into
its registered ready, inside the road stream's input budget, with 0.343 ns
to spare at 7.69 ns. The same path is the respin's worst at the typical and
fast corners (+2.162 and +2.794 ns).

Pictures
========

The respin's routed layout is the README's
(``runs/images/respin-routed.png``, islands marked). The other three, drawn
by ``make grade130-flow-route-picture``, ``compact-flow-route-picture`` and
``banked-flow-route-picture`` in the release runs' checkouts:

.. image:: images/release-1.9-130.png
   :width: 480
   :alt: routed layout of the 130 MHz grade, release 1.9

*130 MHz grade, final DEF 26d55364.*

.. image:: images/release-1.9-compact.png
   :width: 420
   :alt: routed layout of the compact derivative, release 1.9

*Compact derivative, final DEF 2ebffa6c.*

.. image:: images/release-1.9-banked.png
   :width: 480
   :alt: routed layout of the banked 130 MHz grade, release 1.9

*Banked 130 MHz grade, final DEF 5f3ed47f: the matrix stack in the
south-east corner ends one halo short of the east edge.*

Not run, and open
=================

* ID reads release 1.8's versions, so a repaired part cannot be told by ID.
* The respin's islands have had no metal change yet; 10 of them have no
  gated clock leaf within reach and serve combinational changes only.
* The kit's extra DRC rules ran in the recording runs only.
* Earlier items stand (README).
