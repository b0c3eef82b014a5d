===========
Release 1.7
===========

Release 1.7 of Koyukuk-TFP is commit dfe01b5 (tag ``release-1.7``). It adds
68 spare-cell islands to the 117.5 MHz grade's layout (run record "Spare
cells"; specification, "Spare cells"), so that a later functional fix can
be made in the metal and via layers alone, and signs off all four
configurations: the 117.5 MHz grade on the new layout
(``koyukuk_tfp-spares``, now the configuration's default), the 130 MHz grade
(``koyukuk_tfp_130``, release 1.3's layout), the compact derivative
(``koyukuk_tfp_compact``, release 1.4's) and the banked 130 MHz grade
(``koyukuk_tfp_130_banked``, release 1.5's). The releases before are 1.6
(commit 7dc3f83), 1.5 (a69b8ad), 1.4 (b089bbd), 1.3 (96ded05), 1.2
(4e93b50), 1.1 (a38fffd) and 1.0 (6505b68).

Runs
====

* Recording run. ``make signoff`` (the default ``--record``) from a clean
  checkout of commit b0a8c27, the flow and configuration of the release
  commit, with ``HOME`` unset: ``SIGNOFF PASS koyukuk_tfp-spares: 30
  passed``, its DRC with the kit's extra rules (862 rules, no marker),
  every own check and the views check passing, in 3,149 s. It wrote the
  rows of ``koyukuk_tfp-spares`` in ``runs/signoff.csv``, which commit
  9fb4b52 holds.
* Release runs. From four clean checkouts of commit dfe01b5, each with an
  empty ``build/``, ``HOME`` unset and the locked files beside it, side by
  side with eight flow threads and four sign-off cores each: ``make
  signoff``, ``make signoff-130``, ``make signoff-compact`` and ``make
  signoff-banked``, each with ``SIGNOFF_CORES=4 FLOW_THREADS=8
  SIGNOFF_FLAGS=--release``. They took 1,797, 1,855, 1,618 and 1,960 s and
  all four ended with exit status 0: the sign-off, every own check, the
  views check, for the 117.5 MHz grade the islands checks and the spare
  tests, and for the 130 MHz and banked grades the drop-in check against
  the 117.5 MHz grade's new LEF view and its test. A release run leaves the
  kit's extra DRC rules out at this size, so each DRC ran the main rules.
* Final DEFs (md5): b7f62546 (117.5 MHz grade, the recording run's), and
  d1719df4 (130 MHz grade), aeb34dcb (compact derivative) and 9db78a8e
  (banked grade), each byte for byte its release 1.6 layout.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS koyukuk_tfp-spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS koyukuk_tfp_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koyukuk_tfp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koyukuk_tfp_130_banked: 31 passed; not applicable: frozen, rebuilt, levels

The 117.5 MHz grade's release run, beyond the sign-off:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 331 s
           note: clock_tree: frozen.except allows 136 changes
   PASS  record       22 of 22 items passed, 0 s
   spare list .../build/flow/spares/spare_flops.txt: 136 flops listed, 136 accepted outside the chains with CLK on a tie cell
   PASS scan shift through every chain, table words kept over the shift
   PASS 68 islands complete, farthest standard cell 235.7 um and register 220.5 um from an island (limit 250 um), clock leaves agree on 68 islands
   PASS idle/load standard-cell power 5.8% (at most 15%), typical corner, parasitics SPEF
   PASS gated-flop share 94.1% (at least 90%)
   VIEWS CHECK PASS

The frozen check held ports, pins, pin order, outline, clock tree,
placement and the TopMetal1 and TopVia1 layers to release 1.2's final
layout. Its figures: 1,292 cells added, 0 removed, resized or moved, and
528 nets rerouted, which are the 272 tie nets, the 136 outputs of the
islands' buffers and the 120 split leaf nets, and no other. The 136 spare
flops are listed under ``except`` because the check counts every added flop
as a clock-tree change, though each one's CLK is on a tie cell, which the
own scan check holds. The fill taken out under the islands (2,016 cells)
is not counted by the placement item.

The spare figures
=================

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2's layout
     - Release 1.7
   * - setup, slow corner, ``func``
     - +0.515 ns
     - +0.503 ns
   * - hold, fast corner, ``func`` / ``shift``
     - +0.063 / +0.089 ns
     - +0.065 / +0.088 ns
   * - static IR drop (limit 3%)
     - 0.13%
     - 0.13%
   * - gated-flop share (at least 90%)
     - 95.5%
     - 94.1% (136 spare flops counted as ungated)
   * - idle over full-load power (at most 15%)
     - 5.8%
     - 5.8%
   * - power at full load, typical corner
     - 63.56 mW
     - 63.58 mW
   * - utilization (placed cells and SRAMs over the core)
     - 45.91%
     - 46.50%
   * - cells: synthesized, placed without fill
     - 46,321; 52,293
     - 46,321; 53,721 (1,428 island cells); plan 32,000, ceiling 64,000
   * - DRC, LVS, antenna
     - pass
     - pass
   * - start nets rerouted beyond the new and split nets
     - (start)
     - 0

The LEF view of the new layout was compared with release 1.2's (the one
written by release 1.6's release run of the 117.5 MHz grade), pin by pin
and in the rest of the file: every one of the 302 pins, the size, the
site and the obstructions are the same. Only the place of the VDD and VSS
pins in the file differs, since the layout now comes from a DEF in which
they stand first. The drop-in checks of the 130 MHz and banked grades
passed against it in their release runs.

The setup change of 12 ps comes from 2 fF of coupling of new island wires
on one net of the worst path, whose wiring is unchanged, and the ``shift``
setup change of 80 ps from a split core-reset leaf that now reaches an
island buffer; both are worked through in "Spare cells". Mutants (26 of
30, 19 of 20 in control; survivors 13, 16, 17 and 25 as at release 1.6)
and coverage (99.688% of lines, 98.372% of branches) are release 1.6's, as
the RTL is.

Pending list
============

``signoff/pending`` holds the same four rows as after release 1.6:
``added-cells`` (the project's own, of the 117.5 MHz grade's flow, which
counts the flow's additions over synthesis; the island cells come on top
and are not counted there) and the three rows of variant ``base``'s
``counters`` run. None names a released configuration.

Not run, and open
=================

* The kit's extra DRC rules did not run in the release runs; the recording
  run ran them on the 117.5 MHz grade's new layout, and earlier recording
  runs on the other three layouts.
* No metal-only change has been made on the islands; the method of the
  integration notes rests on this stage's own routing. 24 of the 68 islands
  have no gated clock leaf with a free load within 100 um and serve
  combinational changes only.
* The other three configurations carry no spares.
* No minimum cycle time is stated by the kit for any SRAM (all
  configurations).
* The locked scan testbench reads back first-bank entries only (banked
  grade); a script access after a core reset comes 14 or 15 edges after
  release; the kit's SRAM LEF views hide 0.26 um of pin metal (banked grade,
  avoided by its tie nets); the hold correlation was read on the banked
  grade's first layout only, at the fast corner.
* Two cases of the own checks' test (``make own-tests``), run by hand on
  the spare layout's netlist, miss: ``swapped_flops`` passes the scan check
  with its default seed (seeds 2 and 3 catch it), and ``bypassed_gates``
  has no effect on a routed netlist. They are listed in the README.
