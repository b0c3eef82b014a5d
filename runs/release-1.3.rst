===========
Release 1.3
===========

Release 1.3 of Koyukuk-TFP is commit 96ded05 (tag ``release-1.3``). It
adds the 130 MHz grade, the sign-off configuration ``koyukuk_tfp_130``,
beside the 117.5 MHz grade, ``koyukuk_tfp-eco``, which keeps release 1.2's
RTL and layout. The grade's job is recorded in "The 130 MHz grade"; the
releases before are release 1.2 (commit 4e93b50), release 1.1 (a38fffd)
and release 1.0 (6505b68).

Runs
====

* Recording runs. ``make signoff`` (the default ``--record``) on the
  checkout of commit 10aadb4 (the commits up to 932fd06 that followed
  while it ran change only tool notes, CI and the review table) printed
  ``SIGNOFF PASS koyukuk_tfp-eco: 30 passed``, and its figures left the
  ``koyukuk_tfp-eco`` rows of ``runs/signoff.csv`` as release 1.2 wrote
  them. ``make signoff-130`` on commit 4a013e9 printed ``SIGNOFF PASS
  koyukuk_tfp_130: 29 passed`` and wrote the ``koyukuk_tfp_130`` rows. Both
  ran the kit's extra DRC rules (40 and 43 minutes), and every own check,
  the views checks and the drop-in check passed. Commit 96ded05 holds
  those rows; after 4a013e9 only documents and the help text of the
  Makefile changed.
* A first release candidate, commit 7083401, went through the same release
  runs with ``SIGNOFF PASS`` for both grades (its figures are in the run
  table). Its grade clocked the ``cfg_clk`` registers 0.45 ns after the
  ``clk`` registers (run record "The 130 MHz grade", run 7), which the
  release mends; the 117.5 MHz grade is the same in both.
* Release runs. From two clean checkouts of commit 96ded05, each with an
  empty ``build/``, ``HOME`` unset and the locked files beside it, side by
  side with six threads each: ``make signoff SIGNOFF_CORES=6
  FLOW_THREADS=6 SIGNOFF_FLAGS=--release`` and ``make signoff-130
  SIGNOFF_CORES=6 FLOW_THREADS=6 SIGNOFF_FLAGS=--release``. They took 21
  and 22 minutes and ended with exit status 0. A release run leaves the
  kit's extra DRC rules out at this size, so each DRC ran the main rules.
* The 117.5 MHz grade's final DEF is byte for byte release 1.2's (and its
  base flow's release 1.1's). The 130 MHz grade's final DEF is byte for
  byte its recording run's.

Verdicts
========

117.5 MHz grade, ``make signoff SIGNOFF_FLAGS=--release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        39 of 39 items passed
    PASS  antenna      1 of 1 items passed
    PASS  coverage     3 of 3 items passed
    PASS  frozen       9 of 9 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed
    SIGNOFF PASS koyukuk_tfp-eco: 31 passed; not applicable: rebuilt, levels, faults

130 MHz grade, ``make signoff-130 SIGNOFF_FLAGS=--release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        39 of 39 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed
    SIGNOFF PASS koyukuk_tfp_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

The grade has no ``frozen`` check, since it is a layout of its own, and
nothing of either grade stands on the pending list.

Own checks, views and drop-in
=============================

.. list-table::
   :header-rows: 1

   * - Check
     - 117.5 MHz grade
     - 130 MHz grade
   * - feed points of the configuration against the routed DEF
     - pass, 213 on each rail
     - pass, 213 on each rail
   * - scan shift through all eight chains, tables kept
     - pass
     - pass, 8,904 flops
   * - known outputs after reset (``workload``, ``core_reset``,
       ``cfg_reset``)
     - pass
     - pass
   * - idle over full-load standard-cell power
     - 5.8% (2.325 over 39.761 mW)
     - 6.5% (2.612 over 39.889 mW)
   * - gated-flop share
     - 95.5%
     - 95.5%
   * - utilization at the floorplan
     - 46.01%
     - 46.04%
   * - views check (wrapper against flat, largest difference)
     - pass, 24 items
     - pass, 24 items, 66 ps (tolerance 154 ps)
   * - drop-in check of the LEF against the 117.5 MHz grade's
     - reference
     - pass: size, 302 pins, 300 signal pins' layers and rectangles, 56
       TopMetal1 straps; its test on eight faulty copies passes

Targets of both grades
======================

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 117.5 MHz, equal to release 1.2's release run
     - 130 MHz
   * - strips per cycle
     - at least 3.99
     - 4.00
     - 4.00
   * - cycles between roads
     - at most 16
     - 16
     - 16
   * - fit latency
     - at most 30 cycles
     - 28
     - 28
   * - setup, worst
     - at least 0
     - +0.515 ns
     - +0.409 ns
   * - hold, worst
     - at least 0
     - +0.063 ns
     - +0.133 ns
   * - static IR drop
     - 3%
     - 0.13%
     - 0.14%
   * - power at full load, typical corner
     - reported
     - 63.6 mW
     - 70.2 mW
   * - clock slew at the registers, typical corner
     - at most 150 ps
     - 113 ps
     - 107 ps
   * - idle over load
     - at most 15%
     - 5.8%
     - 6.5%
   * - gated flops
     - at least 90%
     - 95.5%
     - 95.5%
   * - DRC, LVS, antenna, global-route overflow
     - clean, 0
     - clean, 0
     - clean, 0
   * - cells placed without fill
     - at most 64,000 synthesized
     - 52,293 (46,321 synthesized)
     - 53,806 (46,154 synthesized)
   * - mutants
     - 26 of 30, 14 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Worst paths of the 130 MHz grade
================================

By mode and corner, from the release run's endpoint slacks:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Worst setup endpoint
     - Hold (ns)
     - Worst hold endpoint
   * - func, slow
     - +0.409
     - ``u_fit_lane.chi_high_q[25]`` from ``u_fit_lane.stage_q[21]``
     - +0.412
     - ``u_channel0.table_wdata_q[15]/SCD``
   * - func, typical
     - +1.680
     - ``u_road_loader.accepting_q`` from ``road_data[31]``
     - +0.243
     - ``u_core_status.pulse_q[2]/SCD``
   * - func, fast
     - +2.244
     - ``u_road_loader.in_first_q`` from ``road_data[28]``
     - +0.133
     - result buffer ``A_DIN[8]`` from ``u_fit_lane.w_data[8]``
   * - shift, slow
     - +9.748
     - ``road_ready`` from ``rst_n``
     - +0.412
     - ``u_channel0.table_wdata_q[15]/SCD``
   * - shift, typical
     - +10.528
     - ``road_ready`` from ``rst_n``
     - +0.243
     - ``u_core_status.pulse_q[2]/SCD``
   * - shift, fast
     - +10.963
     - ``road_ready`` from ``rst_n``
     - +0.135
     - ``u_road_array.stage_window_q[4]/SCD``

.. figure:: ../doc/images/routed-130.png
   :width: 600

   The 130 MHz grade's routed layout, drawn from the release run's final
   DEF (``make grade130-flow-route-picture``).

Not run, and open
=================

* The SRAMs' minimum cycle time: the kit gives none, so no check shows
  that the tables cycle at 130 MHz (integration notes, "The 130 MHz
  grade"; review finding G3). It stays open for the grade.
* The kit's extra DRC rules ran in the recording runs, not in the release
  runs. Metal and active fill density is checked by neither, as before.
* The two-cycle SRAM read and a larger SRAM clock lead were not built; the
  reads meet the period with the registers at the SRAM pins.
* Known weakness of the grade: the SRAM clock lead stays at what the
  clock-gate outputs allow. The sign-off's RTL comparison rests 340 of
  28,318 points on random cycles where the proof is incomplete (167 on the
  first candidate's layout). Those of the 117.5 MHz grade are release
  1.2's.
