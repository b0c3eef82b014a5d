===========
Release 1.8
===========

Release 1.8 of Koyukuk-TFP is commit dda5adb (tag ``release-1.8``). It is
revision 2 of the 117.5 MHz grade: STATUS[3] RESULTS and ID version 2
(interface, "Control and status"), made in the metal and via layers of
release 1.7's layout on its spare cells (run record "Revision 2 in metal";
specification, "Revision 2 in metal"). It signs off all four
configurations: the 117.5 MHz grade on the new layout
(``koyukuk_tfp-version2``, now the configuration's default), the 130 MHz
grade (``koyukuk_tfp_130``, release 1.3's layout), the compact derivative
(``koyukuk_tfp_compact``, release 1.4's) and the banked 130 MHz grade
(``koyukuk_tfp_130_banked``, release 1.5's). The three stay at version 1.
The releases before are 1.7 (commit dfe01b5), 1.6 (7dc3f83), 1.5
(a69b8ad), 1.4 (b089bbd), 1.3 (96ded05), 1.2 (4e93b50), 1.1 (a38fffd) and
1.0 (6505b68).

Runs
====

* Recording run. ``make signoff`` (the default ``--record``) from a clean
  checkout of commit ae63ec7, with the flow and configuration of the
  release commit and ``HOME`` unset: ``SIGNOFF PASS koyukuk_tfp-version2:
  31 passed``, its DRC with the kit's extra rules, in 3,849 s. It wrote the
  rows of ``koyukuk_tfp-version2`` in ``runs/signoff.csv``, which commit
  20a9135 holds. Its own checks passed but one: ``masks-check`` failed on a
  missing release 1.7 GDS, since ``make signoff`` built revision 2's layout
  from release 1.7's final DEF and never that GDS. Commit dda5adb has
  ``make flow-version2`` build it (after the release, commit 49775cc makes
  it a prerequisite of ``masks-check`` instead), and the same clone, with
  the GDS built, then passed ``make version2-checks``.
* Release runs. From four clean checkouts of commit dda5adb, each with an
  empty ``build/``, ``HOME`` unset and the locked files beside it, side by
  side with eight flow threads and four sign-off cores each: ``make
  signoff``, ``make signoff-130``, ``make signoff-compact`` and ``make
  signoff-banked``, each with ``SIGNOFF_CORES=4 FLOW_THREADS=8
  SIGNOFF_FLAGS=--release``. They took 2,669, 1,834, 1,587 and 1,872 s and
  all four ended with exit status 0: the sign-off, every own check, the
  views check, for the 117.5 MHz grade ``make version2-checks`` (masks
  against release 1.7's GDS and their test, the plan's test, the scan
  cases and the splice test), and for the 130 MHz and banked grades the
  drop-in check against revision 2's LEF view and its test. A release run
  leaves the kit's extra DRC rules out at this size.
* Final DEFs (md5): 0aa5fa38 (117.5 MHz grade, the recording run's and the
  first run's), d1719df4 (130 MHz grade), aeb34dcb (compact derivative)
  and 9db78a8e (banked grade), the last three byte for byte their release
  1.7 layouts; release 1.7's own b7f62546 was rebuilt on the way in every
  clean checkout.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS koyukuk_tfp-version2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS koyukuk_tfp_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koyukuk_tfp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koyukuk_tfp_130_banked: 31 passed; not applicable: frozen, rebuilt, levels

The 117.5 MHz grade's release run, beyond the sign-off:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 397 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  rtl          7 of 7 items passed, 1071 s
           note: not a full proof: 167 of 28306 compare points rest on 20000 random cycles
   PASS  faults       2 of 2 items passed, 457 s
   PASS  record       22 of 22 items passed, 0 s
   spare list .../build/flow/version2/spare_flops.txt: 135 flops listed, 135 accepted outside the chains with CLK on a tie cell
   PASS scan shift through every chain, every flop in place after each shift, table words kept over the shift
   PASS only allowed layers differ, new masks: Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   8 passed, 0 failed                  (the mask comparison's test)
   PASS nand3 in front of ID[9] made and3: FAIL 1 inputs differ from revision 2's synthesis: ['u_cfg_regs.axi_rdata[9]$_DFFE_PN0P_/D']
   PASS idle/load standard-cell power 5.8% (at most 15%), typical corner, parasitics SPEF
   PASS gated-flop share 94.1% (at least 90%)
   VIEWS CHECK PASS

Revision 2's figures
====================

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.7
     - Release 1.8
   * - setup, slow corner, ``func`` (``shift``)
     - +0.503 ns (+9.060 ns)
     - +0.499 ns (+9.060 ns)
   * - hold, fast corner, ``func`` / ``shift``
     - +0.065 / +0.088 ns
     - +0.065 / +0.088 ns
   * - the RESULTS path, ``clk`` to ``cfg_clk``, setup at the slow corner
     - (none)
     - +5.328 ns
   * - hold of the flops on the RESULTS register's leaf, fast corner
     - +0.177 to +0.193 ns (six flops)
     - +0.171 to +0.195 ns (seven, the spare flop +0.178 ns)
   * - static IR drop (limit 3%)
     - 0.13%
     - 0.13%
   * - gated-flop share (at least 90%)
     - 94.1% (8,500 of 9,035)
     - 94.1% (8,501 of 9,035)
   * - idle over full-load power (at most 15%)
     - 5.8%
     - 5.8%
   * - power at full load, typical corner
     - 63.58 mW
     - 63.58 mW
   * - utilization (placed cells and SRAMs over the core)
     - 46.50%
     - 46.50%
   * - cells: synthesized, placed without fill
     - 46,321; 53,721
     - 45,964 (revision 2's RTL); 53,721, none added or moved
   * - DRC, LVS, antenna
     - pass
     - pass
   * - nets rerouted
     - 528
     - 35, the changed nets, each named in "Revision 2 in metal"
   * - masks that differ from release 1.7's
     - (new layout)
     - Metal2 to Metal5, Via1 to Via4
   * - ``rtl`` points on random cycles
     - 339 of 28,303
     - 167 of 28,306, none in the changed logic

The worst setup path moved from a start in channel 0 to
``u_road_array.enable_q``, on the same enable of the status unit's clock
gate: that flop's Q net, whose wiring is unchanged, carries 2.8 fF more
(135.3 to 138.1 fF) from a new wire beside it, which costs its path 12 ps
(+0.511 to +0.499 ns) and the worst slack 4.5 ps.

The LEF view is release 1.7's byte for byte (md5 41001664), so the 130 MHz
and banked grades' drop-in checks ran against the same LEF as at release
1.7, and passed.

Spares used: 14 cells of islands 63, 34, 23, 10 and 9; the other 63
islands are whole, and 135 spare flops remain.

Pending list
============

``signoff/pending`` holds the same four rows as after release 1.7:
``added-cells`` (the project's own, of the 117.5 MHz grade's flow) and the
three rows of variant ``base``'s ``counters`` run. None names a released
configuration.

Not run, and open
=================

* The kit's extra DRC rules ran in the recording run only; a release run
  leaves them out at this size.
* The 130 MHz grade, the compact derivative and the banked grade stay at
  version 1 and take revision 2 at their next full mask set.
* Two faults of the RESULTS register cannot be seen at the ports (its reset
  pin tied high, a clear by the synchronized configuration reset), and the
  locked ``stop`` run's whole-word check ``restart_busy`` passes on
  revision 2 only because its reads fall just before a result pair is
  written ("Revision 2 in metal").
* Variants ``spares``, ``eco`` and ``base`` were not signed off at this
  release; ``spares``' final DEF was rebuilt byte for byte (b7f62546) on
  the way to revision 2.
* Earlier items stand: no minimum cycle time is stated by the kit for any
  SRAM; 24 islands serve combinational changes only; the locked scan
  testbench reads back first-bank entries only (banked grade); a script
  access after a core reset comes 14 or 15 edges after release; the kit's
  SRAM LEF views hide 0.26 um of pin metal (banked grade); the hold
  correlation was read on the banked grade's first layout only.
