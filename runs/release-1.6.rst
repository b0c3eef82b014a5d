===========
Release 1.6
===========

Release 1.6 of Koyukuk-TFP is commit 7dc3f83 (tag ``release-1.6``). It
extends the bench's ``registers`` run so that it reaches both halves of the
road, coordinate and matrix tables, and signs off all four configurations:
the 117.5 MHz grade (``koyukuk_tfp-eco``, release 1.2's layout), the 130 MHz
grade (``koyukuk_tfp_130``, release 1.3's), the compact derivative
(``koyukuk_tfp_compact``, release 1.4's) and the banked 130 MHz grade
(``koyukuk_tfp_130_banked``, release 1.5's). No layout changes. The
releases before are release 1.5 (commit a69b8ad), 1.4 (b089bbd), 1.3
(96ded05), 1.2 (4e93b50), 1.1 (a38fffd) and 1.0 (6505b68).

Runs
====

* Release runs. From four clean checkouts of commit 7dc3f83, each with an
  empty ``build/``, ``HOME`` unset and the locked files beside it, side by
  side with eight flow threads and four sign-off cores each: ``make
  signoff``, ``make signoff-130``, ``make signoff-compact`` and ``make
  signoff-banked``, each with ``SIGNOFF_CORES=4 FLOW_THREADS=8
  SIGNOFF_FLAGS=--release``. They took 1,675, 1,872, 1,587 and 1,862 s and
  all four ended with exit status 0: the sign-off, every own check, the
  views check, and for the 130 MHz and banked grades the drop-in check and
  its test. A release run leaves the kit's extra DRC rules out at this
  size, so each DRC ran the main rules.
* Final DEFs (md5): 026cd566 (117.5 MHz grade), d1719df4 (130 MHz grade),
  aeb34dcb (compact derivative) and 9db78a8e (banked grade), each byte for
  byte its release 1.5 layout.
* No recording run. The figures that ``runs/signoff.csv`` records come from
  the ``workload`` run, timing, area and power, none of which the extended
  ``registers`` run touches, and each release run's ``record`` check passed
  22 of 22 items against the rows of release 1.5.
* Variant ``base`` of the 117.5 MHz grade (release 1.1's layout on the
  frozen RTL): ``signoff run signoff/koyukuk_tfp.toml -D variant=base --only
  lock,design,bench,gatesim`` in the 117.5 MHz grade's release checkout,
  after its release run (below).

Verdicts
========

.. code-block:: text

   SIGNOFF PASS koyukuk_tfp-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS koyukuk_tfp_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koyukuk_tfp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koyukuk_tfp_130_banked: 31 passed; not applicable: frozen, rebuilt, levels

The banked grade's checks in its release run:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  lvs          12 of 12 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS koyukuk_tfp_130_banked: 31 passed; not applicable: frozen, rebuilt, levels

The other three configurations passed the same checks as at release 1.5,
item for item; their timing, power, area and cell figures are release
1.5's to the digit (setup +0.515, +0.409, +0.884 and +0.819 ns; hold
+0.063, +0.133, +0.115 and +0.069 ns; 63.6, 70.2, 62.6 and 69.8 mW), as
the layouts are.

The extended case
=================

``model/gen_cases.py`` appends the steps after the last step of release
1.5's ``registers`` (the counter checkpoint after the beam-angle sweep);
``END`` stays the last step. Every earlier step, table entry, register
group, stream word, expected word and counter value stands as before, in
order: ``tests/model/test_registers_case.py`` holds them by their digests,
and ``tests/model/test_cases.py`` shows that every other case regenerates
byte for byte. The added words come from a generator of their own (seed
1114).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Extended ``registers``
   * - script steps
     - 874, of which 147 added (release 1.5: 727; the locked testbench
       reads at most 1,023)
   * - table entries
     - 196, of which 50 added (release 1.5: 146)
   * - idle before any table access
     - CTRL written 0, then STATUS polled for IDLE high and RUNNING low
       (E2)
   * - pairs at one offset of both halves
     - four per table and order: k, then 256 + k; 256 + m, then m; random
       words that differ between the halves; road, coordinate and matrix
       tables; all 48 entries written as one table group (one load step)
       and read back by one read-back step after the last write (E1, E3)
   * - lost writes in ``scan_mode``
     - matrix entry 33 written, then written again with another word in
       ``scan_mode``, then read back with the first word (E4); release 1.5's
       at road 130, 300, 511, coordinate 5, 500 and matrix 300, 509 stay
   * - auto-increment
     - in each of the three tables, four entries from 254 (across 255 to
       256) and four from 510 (wrapping from 511 to 0, TBL_ADDR read 0
       after 511), written as script steps and read back after both runs,
       which also pairs offsets 254, 255, 0 and 1 of the two banks in both
       orders
   * - cycles of the run (117.5 MHz grade)
     - 24,723 (release 1.5: 19,967)

Shown on the locked runs alone
==============================

Each bank's enable stuck at 1, per table and bank, as a patch on the
banked grade's RTL copy (``make banked-enable-faults``, a CI step): the
sign-off's bench check, which runs the twelve runs of the design
description and no extra bench, passed on the grade's RTL and failed on all
six faulty copies.

.. list-table::
   :header-rows: 1

   * - Bank enabled in every cycle
     - Runs that fail
     - First wrong read
   * - road bank 0
     - ``registers``
     - road entry 130 (lost write in ``scan_mode``)
   * - road bank 1
     - ``registers``
     - road entry 300 (lost write in ``scan_mode``)
   * - coordinate bank 0
     - all twelve
     - result words of the first event
   * - coordinate bank 1
     - ``registers``
     - coordinate entry 500 (lost write in ``scan_mode``)
   * - matrix bank 0
     - ``registers``
     - matrix entry 161 (pair, written before entry 417)
   * - matrix bank 1
     - ``registers``
     - matrix entry 300 (lost write in ``scan_mode``)

Mutants and coverage at the release, beside release 1.5's:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, release 1.6
     - Mutants, release 1.5
     - Coverage (lines; branches), release 1.6
     - Coverage, release 1.5
   * - 117.5 MHz grade
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 99.688% (1,598 of 1,603); 98.372% (725 of 737)
     - the same
   * - 130 MHz grade
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 99.689% (1,603 of 1,608); 98.381% (729 of 741)
     - the same
   * - compact derivative
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 99.688% (1,598 of 1,603); 98.372% (725 of 737)
     - the same
   * - banked 130 MHz grade
     - 26 of 30, 19 of 20
     - 25 of 30, 19 of 20
     - 99.690% (1,607 of 1,612); 98.389% (733 of 745)
     - the same

The banked grade's count at the release run is on the locked runs alone,
and matrix bank 0's enable stuck at 1 is caught by ``registers``. ``make
banked-mutants-locked`` (a CI step; the mutant check on the configuration
without its extra bench) read the same 26 of 30 and 19 of 20 on commit
373f61d. Release 1.5's coverage figures are those of CI on commit 0942078
(the same RTL and cases as release 1.5); for the banked grade the coverage
check was also run there without its extra bench, with the same figures.
The four survivors of the banked grade are a scan output gate's
``scan_mode`` pin, the result buffer's ``scan_mode`` read gate, a slot's
clock-gate test enable and a store-valid bit of the fit lane's activity
term; the control survivor is a channel's ``table_go`` term. None is in the
bank logic.

The twelve runs' time
=====================

Verilator's own wall time of the twelve runs, summed, in the release runs
(four sign-offs side by side): 1.28 s (117.5 MHz grade), 1.55 s (130 MHz),
1.21 s (compact) and 2.12 s (banked); ``registers`` is the longest at 0.21
to 0.46 s. The whole bench check, its build included, took 12 to 13 s in a
run of its own (``make bench`` and ``make banked-bench`` on commit d445e71's
case), within the sign-off's 40 s.

Variant ``base``
================

Release 1.1's layout on the frozen RTL, run with the extended case in the
117.5 MHz grade's release checkout of 7dc3f83 after its release run:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   OPEN  bench        15 of 16 items passed
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=counters: fails from seed1, seed2, seed3, ones: BENCH FAIL ROADS reads 6 (response 00) after a clear accepted at edge 7161 and answered at edge 7167; 5 non-empty road words were taken after the response, 5 after the acceptance ...
           fail final/test=counters: (the same)
   SIGNOFF FAIL koyukuk_tfp-base (not signed off): 2 passed; failed: gatesim; open: bench

Eleven of the twelve runs, the extended ``registers`` among them, pass on
the frozen RTL and on both of the variant's netlists. ``counters`` fails on
all three with the one fault that the pending row of the bench names, which
release 1.2's ECO mends; no run had judged the variant's netlists since
release 1.1. Two pending rows were added for the netlists
(``koyukuk_tfp-base:gatesim:synth/test=counters`` and
``final/test=counters``, the same cause), and the same run then read
``OPEN  gatesim 22 of 24 items passed`` and ``SIGNOFF PARTIAL``. The rows
do not touch the four released configurations.

Pending list
============

At the release commit ``signoff/pending`` held two rows: ``added-cells``
(the project's own, from release 1.1, of the 117.5 MHz grade's flow) and
``koyukuk_tfp-base:bench:run/test=counters`` (release 1.1's failing bench
run on the frozen RTL, mended in release 1.2). The two rows of the same run
on the base variant's netlists (above) follow the release commit, so the
list now holds four rows; none names a released configuration. The
banked grade's row ``koyukuk_tfp_130_banked:mutants:all`` was removed before
the release runs (commit 7dc3f83), once the mutant check on the locked runs
passed and the sign-off noted that nothing failed under it.

Also in this release
====================

The floorplan check reads the soft blockage over a narrow channel on every
side of each macro, towards another macro or a core edge, by the
facing-edge rule of ``flow/macro_channels.tcl``; it had read the north and
east sides only. On the placed designs of the 130 MHz grade, the compact
derivative and the banked grade it reads 4, 7 and 18 channels (all
covered), and its test fails it on a channel SRAM moved 120 um off the
core's west edge with no blockage in the gap, which the check before missed.
The layouts do not change.

Not run, and open
=================

* The kit's extra DRC rules did not run in these release runs; the
  recording runs of earlier releases ran them on the same layouts.
* No minimum cycle time is stated by the kit for any SRAM (all
  configurations).
* The locked scan testbench reads back first-bank entries only; the second
  banks' enables are covered by the own scan check's probes.
* ``bank_reset`` reaches the second banks in the cycle after a core reset
  through the pipeline; a script access comes 14 or 15 edges after release.
* The kit's SRAM LEF views hide 0.26 um of each pin's metal (banked grade,
  avoided at the turned result buffer by its tie nets alone).
* The hold correlation was read on the banked grade's first layout only,
  at the fast corner.
* The pairs of the extended case are read back over AXI only; the fit
  lane's reads of matrix words 12 to 15 of a set, which hold 0 in every
  generated set, are not what shows a spilled write (E3).

After the release
=================

The commits after 7dc3f83 add this record, the README, the run table and
the interface rows, add the two pending rows of variant ``base`` (which
name no released configuration), and let the case generator's two
known-then-lost loads in ``scan_mode`` share one function; every case file
regenerates byte for byte (``tests/model``). None changes a layout, the
RTL or a sign-off input of the four configurations.
