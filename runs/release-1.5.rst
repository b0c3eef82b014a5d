===========
Release 1.5
===========

Release 1.5 of Koyukuk-TFP is commit a69b8ad (tag ``release-1.5``). It
adds the banked 130 MHz grade, the sign-off configuration
``koyukuk_tfp_130_banked``: the 130 MHz grade's RTL with its road,
coordinate and matrix tables each built from two 256x64 SRAM banks, laid
out as a drop-in for the two grades. The 117.5 MHz grade
(``koyukuk_tfp-eco``, release 1.2's layout), the 130 MHz grade
(``koyukuk_tfp_130``, release 1.3's) and the compact derivative
(``koyukuk_tfp_compact``, release 1.4's) keep their layouts. The banked
grade's job is recorded in "The banked 130 MHz grade"; the releases before
are release 1.4 (commit b089bbd), release 1.3 (96ded05), release 1.2
(4e93b50), release 1.1 (a38fffd) and release 1.0 (6505b68).

Runs
====

* Recording run. ``signoff run signoff/koyukuk_tfp_130_banked.toml
  --record`` on commit f935aea, whose layout is the banked grade's run 4
  (commit 5865143; the commits after it change documents, views and
  checks, not the layout), printed ``SIGNOFF PASS koyukuk_tfp_130_banked:
  30 passed``, with the kit's extra DRC rules (41 minutes of DRC), and
  wrote the grade's 20 rows of ``runs/signoff.csv``. In that run the mutant
  check counts the extra bench ``bank_reset``. Commit 2ab82a8 adds those
  rows and nothing else. The other configurations' rows are their earlier
  releases'.
* First release runs, of commit 2ab82a8. The three released layouts were
  rebuilt byte for byte and signed off as below, and the banked grade's
  final DEF was run 4's (9db78a8e), but its sign-off failed the ``faults``
  check besides the mutant count: ``make signoff-banked`` runs the sign-off
  inside the grade's make, and each fault's ``make banked-rtl``, in the
  sign-off's copy of the project, got ``GRADE=banked`` from the environment
  and ``MAKEFLAGS`` and found no such rule (``No rule to make target
  'banked-rtl'``). The recording run had called the sign-off directly and
  passed the check (3 of 3). Commit ddce083 took ``GRADE`` and ``MAKEFLAGS``
  away from the sign-off.
* Second release runs, of commit ddce083. Again the three released layouts
  passed and the banked grade failed ``faults``: ``BUILD=build/banked``
  still reached the faults' builds through the environment, so each fault
  was built in ``build/banked/banked`` and the bench saw none of them
  (``no item of bench went from pass to fail``). Commit a69b8ad runs the
  sign-off without every variable that a configuration's rules give the
  makefile (``CONFIGURATION_VARIABLES``); through ``make banked-signoff``
  the check then passed 3 of 3. Neither commit touches a layout or a
  sign-off input.
* Release runs. From four clean checkouts of commit a69b8ad, each with an
  empty ``build/``, ``HOME`` unset and the locked files beside it, side by
  side with eight flow threads and four sign-off cores each: ``make
  signoff``, ``make signoff-130``, ``make signoff-compact`` and ``make
  signoff-banked``, each with ``SIGNOFF_CORES=4 FLOW_THREADS=8
  SIGNOFF_FLAGS=--release``. They took 1,474 to 1,843 s. The three
  grades' runs ended with exit status 0 and the banked grade's with 2, from
  its sign-off verdict alone: its own checks, views check, drop-in check
  and that check's test passed. A release run leaves the kit's extra DRC
  rules out at this size, so each DRC ran the main rules.
* Final DEFs (md5): the 117.5 MHz grade's 026cd566, byte for byte release
  1.2's to 1.4's; the 130 MHz grade's d1719df4, byte for byte release 1.3's
  and 1.4's; the derivative's aeb34dcb, byte for byte release 1.4's; the
  banked grade's 9db78a8e, byte for byte its run 4 and recording run.

Verdicts
========

The four verdict lines:

.. code-block:: text

   SIGNOFF PASS koyukuk_tfp-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS koyukuk_tfp_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koyukuk_tfp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL koyukuk_tfp_130_banked (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The banked grade's release run failed on one item, the mutant count, which
stands on the pending list with a reason that starts with ``tool:``:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1396 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see build/banked/signoff/koyukuk_tfp_130_banked/mutants/mutants.csv [open: tool: ...]

At a release the sign-off counts only the design description's bench for
mutants, and that bench holds the twelve locked runs, the most that the
sign-off takes there. The grade's own run ``bank_reset`` stands as an extra
bench: with it the recording run caught 26 of 30 (19 of 20 in control),
without it the release run 25 of 30. The one mutant between the two is
matrix bank 0's enable stuck at 1, which only a write to the second bank
shows, and no locked case writes there. Three ways were tried (run record
"The banked 130 MHz grade", "Verification"):

1. the locked runs alone, 25 of 30, since no locked case reaches the second
   bank of the matrix table;
2. ``bank_reset`` as a thirteenth run of the design description, which the
   sign-off's design check refuses (``fail bench/runs: 13 runs (at most
   12)``);
3. ``bank_reset`` as an extra bench, 26 of 30 in every run but a release.

The pending row keeps the item open. ``make banked-mutants`` in CI (26 of
30, 19 of 20), the banked table's test against the 512x64 wrapper and the
grade's three bank-select faults stand in for it.

**Correction (release 1.6).** The account above of why the locked runs
miss the mutant is wrong in three places. Locked cases do write the matrix
table's second bank: ``random``, ``random2`` and ``refit`` load matrix sets
30 and 31 (entries 480 to 511), and ``registers`` makes lost writes in
``scan_mode`` at matrix entries 300 and 509. The mutant does not show only
on a write to the second bank: a lost write in ``scan_mode`` below matrix
entry 256 shows it too. And the cause lay in the bench, not in the
sign-off, so the pending row's reason should not have started with
``tool:``. What the locked runs lacked was a write to a second-half matrix
entry whose first-half partner is read back later (the partners of sets 30
and 31, sets 14 and 15, are loaded by no locked case) and a lost write below
matrix entry 256. Release 1.6 extends ``registers`` with both, and the
locked runs alone then catch the mutant (release record "Release 1.6").

The grades' and the derivative's checks are those of their earlier release
runs, item for item. The banked grade's:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  lvs          12 of 12 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF FAIL koyukuk_tfp_130_banked (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The pending list, as it stands at this release, holds three rows:
``added-cells`` (the project's own, from release 1.1, of the 117.5 MHz
grade's flow), ``koyukuk_tfp-base:bench:run/test=counters`` (release 1.1's
failing bench run, variant ``base`` of the 117.5 MHz grade, mended in
release 1.2) and ``koyukuk_tfp_130_banked:mutants:all`` (above). Release
1.4's record said that nothing stood on the list while the first two did;
that sentence is corrected there.

Own checks and views
====================

.. list-table::
   :header-rows: 1

   * - Check
     - 117.5 MHz grade
     - 130 MHz grade
     - Compact derivative
     - Banked 130 MHz grade
   * - feed points of the configuration against the routed DEF
     - pass, 213 on each rail
     - pass, 213 on each rail
     - pass, 161 on each rail
     - pass, 213 on each rail (the grades' straps)
   * - scan shift through all eight chains, tables kept
     - pass
     - pass
     - pass
     - pass, 8,907 flops, 24 SRAM enable pins watched
   * - known outputs after reset (``workload``, ``core_reset``,
       ``cfg_reset``)
     - pass
     - pass
     - pass
     - pass
   * - idle over full-load standard-cell power
     - 5.8%
     - 6.5%
     - 5.7%
     - 6.4% (2.555 over 40.187 mW)
   * - gated-flop share
     - 95.5%
     - 95.5%
     - 95.5%
     - 95.5%
   * - utilization at the floorplan
     - 46.01%
     - 46.04%
     - 60.16% (at least 59.8%)
     - 49.32% (at least 49.3%)
   * - views check (wrapper against flat, largest difference)
     - pass
     - pass
     - pass
     - pass, cell ``koyukuk_tfp`` in files ``koyukuk_tfp_130_banked``,
       82 ps (tolerance 154 ps)
   * - drop-in check of the LEF against the 117.5 MHz grade's
     - reference
     - pass, and its test on faulty copies
     - not a drop-in (not run)
     - pass (size, 300 signal pins, 56 straps), and its test

Targets of the banked grade
===========================

The grades' and the derivative's targets are met as in release 1.4; the
README's table gives all four configurations side by side.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Banked 130 MHz grade
   * - SIGNOFF PASS with ``--release``
     - required
     - not met: ``SIGNOFF FAIL``, failed: mutants (pending, ``tool:``)
   * - setup, every corner, both modes
     - non-negative
     - +0.819 ns (slow, func); shift +15.535 ns
   * - hold, every corner, both modes
     - non-negative
     - +0.069 ns (fast, func and shift)
   * - every bank's read to its first register, slow corner, ``func``
     - at least +1.0 ns
     - +1.468 ns (road bank 0) to +1.768 ns (matrix bank 1)
   * - die area and drop-in
     - 3,467,000 to 3,467,263 um2, drop-in check
     - 3,467,263 um2, drop-in check passes
   * - utilization (own check)
     - 49.3%
     - 49.32%
   * - global-route overflow
     - 0
     - 0
   * - DRC, LVS, antenna
     - clean
     - clean (the kit's extra DRC rules clean in the recording run)
   * - IR drop
     - within 3%
     - 0.087% (VDD), 0.117% (VSS)
   * - idle over load, gated share
     - at most 15%, at least 90%
     - 6.4%, 95.5%
   * - strips per cycle, road interval, fit latency
     - at least 3.99, at most 16, at most 30 cycles
     - 4.00, 16, 28
   * - cells
     - at most 64,000
     - 52,985 placed without fill (46,465 synthesized)
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 25 of 30 and 19 of 20 at a release; 26 of 30 with ``bank_reset``
   * - own checks and views check
     - pass
     - pass
   * - ``signoff lock``
     - pass
     - pass

Worst paths of the banked grade
===============================

By mode and corner, from the release run's sign-off (``slack`` check):

.. code-block:: text

   setup func  slow_1p08V_125C   0.81898 ns (at least 0), u_fit_lane.coord_tbl_rdata[19]$_DFF_P_/Q to u_fit_lane.u_multiplier_b.high_digit_q[9]$_DFF_P_/D
   hold  func  slow_1p08V_125C   0.30605 ns (at least 0), u_road_loader.ram_wdata_q[5]$_DFFE_PP_/Q to u_road_loader.u_table_ram.u_bank0/A_DIN[5]
   setup func  typ_1p20V_25C     1.7767 ns (at least 0), road_data[28] to u_road_loader.accepting_q$_DFF_PN0_/D
   hold  func  typ_1p20V_25C     0.17826 ns (at least 0), u_road_loader.ram_wdata_q[5]$_DFFE_PP_/Q to u_road_loader.u_table_ram.u_bank0/A_DIN[5]
   setup func  fast_1p32V_m40C   2.2784 ns (at least 0), road_data[28] to u_road_loader.accepting_q$_DFF_PN0_/D
   hold  func  fast_1p32V_m40C   0.069284 ns (at least 0), u_road_array.rd_hit[3]$_DFFE_PN0P_/Q to u_fit_lane.early_q[39]$_DFFE_PP_/SCD
   setup shift slow_1p08V_125C   15.535 ns (at least 0), cfg_rst_n to u_rst_sync_cfg.stage1_q$_DFF_P_/D
   hold  shift slow_1p08V_125C   0.35202 ns (at least 0), u_core_status.ack_rdata[41]$_DFFE_PP_/Q to u_cfg_regs.table_high_q[9]$_DFFE_PN0P_/D
   setup shift typ_1p20V_25C     15.711 ns (at least 0), cfg_rst_n to u_rst_sync_cfg.stage1_q$_DFF_P_/D
   hold  shift typ_1p20V_25C     0.19852 ns (at least 0), u_road_array.g_slot[0].g_road.u_road_slot.set_pos_q[1][27]$_DFFE_PP_/Q to u_fit_lane.late_q[35]$_DFFE_PP_/SCD
   setup shift fast_1p32V_m40C   15.817 ns (at least 0), cfg_rst_n to u_rst_sync_cfg.stage1_q$_DFF_P_/D
   hold  shift fast_1p32V_m40C   0.069282 ns (at least 0), u_road_array.rd_hit[3]$_DFFE_PN0P_/Q to u_fit_lane.early_q[39]$_DFFE_PP_/SCD

The setup path at the slow corner runs from a coordinate table's read
register in the coordinate stack's channel to the multiplier's input
register, the stage after the read that the plan named: it carries the
wire from the channel round the end of the inner bank. Every hold path is
at the fast corner, at +0.069 ns in both modes.

SRAMs: access share and read slack
==================================

Clock to data of each SRAM at the slow corner from the kit's Liberty views
(sharpest clock edge, over the tables' loads) and the read slack to the
first register, timed on the final netlists with the sign-off's parasitics
(``scripts/sram_reads.tcl``):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Access, share of 7.69 ns
     - Banked grade
     - 130 MHz grade
   * - road table
     - banks 5.15 to 5.29 ns, 67.0% to 68.8%; 512x64 6.42 to 6.56 ns,
       83.4% to 85.3%
     - +1.468 ns (bank 0), +1.523 ns (bank 1)
     - +0.428 ns
   * - coordinate table
     - as the road table
     - +1.745 ns (bank 0), +1.754 ns (bank 1)
     - +0.662 ns
   * - matrix table
     - as the road table
     - +1.709 ns (bank 0), +1.768 ns (bank 1)
     - +0.761 ns
   * - result buffer
     - 5.25 to 5.39 ns, 68.3% to 70.2%
     - +1.486 ns
     - +1.537 ns
   * - channel tables
     - 4.99 to 5.13 ns, 64.9% to 66.7%
     - +1.934 to +1.975 ns
     - +1.930 to +2.007 ns

Density and layer usage
=======================

From the banked grade's release layout (run 4 of its run record; ``make
banked-flow-maps`` and the router's global-route report): cells on 44.6% of
the free rows, median bin 0.464, 99th percentile 0.783; the stack channels
at 41.7% (road), 41.2% (coordinate) and 42.9% (matrix), the road array's
bus entry at 40.0% and the west column at 45.0%. The global route used
23.16% of Metal2, 17.26% of Metal3, 22.66% of Metal4 and 14.03% of Metal5,
with no overflow.

.. image:: ../doc/images/routed-banked.png
   :width: 480
   :alt: routed layout of the banked grade

*The banked grade's routed layout (run 4, final DEF 9db78a8e).*

Not run, and open
=================

* The kit's extra DRC rules ran in the recording run only; the release runs
  leave them out at this size.
* The banked grade's mutant count at a release (above).
* No minimum cycle time is stated by the kit for any SRAM, so no check
  shows the SRAMs cycling at 130 MHz; the banked grade leaves every access
  at most 70.2% of the cycle.
* The locked scan testbench reads back first-bank entries only; the second
  banks' enables are covered by the own scan check's probes.
* ``bank_reset`` reaches the second banks in the cycle after a reset
  through the pipeline; a script access comes 14 or 15 edges after release.
* The kit's SRAM LEF views hide 0.26 um of each pin's metal. The banked
  grade keeps the router off that metal at its turned result buffer by its
  tie nets alone; any other same-net pair that the router joins inside a
  turned macro would meet it again.
* The hold correlation was read on the banked grade's first layout only, at
  the fast corner.

After the release
=================

The commits after a69b8ad add this record, the README and the run table,
and mend code without changing what it does: the macro scripts share their
placement procedures (the four final DEFs rebuilt from clean clones byte
for byte: 026cd566, d1719df4, aeb34dcb, 9db78a8e), ``make signoff`` takes
the names of the variables to keep from the sign-off out of make's own
command line (the banked faults check through ``make banked-signoff``
passes 3 of 3), and the stage reports share their loading (reports byte for
byte as before).
