===========
Release 1.4
===========

Release 1.4 of Koyukuk-TFP is commit b089bbd (tag ``release-1.4``). It
adds the compact derivative, the sign-off configuration
``koyukuk_tfp_compact``: release 1.2's RTL and the 117.5 MHz grade's
constraints on a die of 1,926.72 x 1,380.96 um. The two grades keep their
layouts, ``koyukuk_tfp-eco`` (117.5 MHz, release 1.2's) and
``koyukuk_tfp_130`` (130 MHz, release 1.3's). The derivative's job is
recorded in "The compact derivative"; the releases before are release 1.3
(commit 96ded05), release 1.2 (4e93b50), release 1.1 (a38fffd) and release
1.0 (6505b68).

Runs
====

* Recording run. ``make compact-signoff`` (the default ``--record``) on
  commit b273502 printed ``SIGNOFF PASS koyukuk_tfp_compact: 29 passed``,
  with the kit's extra DRC rules, and wrote the derivative's rows of
  ``runs/signoff.csv``; every own check and the views check passed. Commit
  b089bbd adds those rows and nothing else. The grades' rows are release
  1.3's.
* Release runs. From three clean checkouts of commit b089bbd, each with an
  empty ``build/``, ``HOME`` unset and the locked files beside it, side by
  side with eight flow threads and four sign-off cores each: ``make
  signoff``, ``make signoff-130`` and ``make signoff-compact``, each with
  ``SIGNOFF_CORES=4 FLOW_THREADS=8 SIGNOFF_FLAGS=--release``. They took
  about 25 minutes and ended with exit status 0. A release run leaves the
  kit's extra DRC rules out at this size, so each DRC ran the main rules.
* Final DEFs (md5): the 117.5 MHz grade's 026cd566, byte for byte release
  1.2's and 1.3's; the 130 MHz grade's d1719df4, byte for byte release
  1.3's; the derivative's aeb34dcb, byte for byte its recording run's.

Verdicts
========

The three verdict lines:

.. code-block:: text

   SIGNOFF PASS koyukuk_tfp-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS koyukuk_tfp_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koyukuk_tfp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The grades' checks are those of release 1.3's release runs, item for item.
The derivative, ``make signoff-compact SIGNOFF_FLAGS=--release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      12 of 12 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          12 of 12 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed
    SIGNOFF PASS koyukuk_tfp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The derivative has no ``frozen`` check, since it is a layout of its own,
and no row of the pending list names it. The list held two rows, both of
the 117.5 MHz grade: ``added-cells`` and
``koyukuk_tfp-base:bench:run/test=counters`` (this sentence first said that
nothing stood on the list; corrected in release 1.5's record).

Own checks and views
====================

.. list-table::
   :header-rows: 1

   * - Check
     - 117.5 MHz grade
     - 130 MHz grade
     - Compact derivative
   * - feed points of the configuration against the routed DEF
     - pass, 213 on each rail
     - pass, 213 on each rail
     - pass, 161 on each rail, 22 straps each
   * - scan shift through all eight chains, tables kept
     - pass
     - pass
     - pass, 8,899 flops
   * - known outputs after reset (``workload``, ``core_reset``,
       ``cfg_reset``)
     - pass
     - pass
     - pass
   * - idle over full-load standard-cell power
     - 5.8%
     - 6.5%
     - 5.7% (2.212 over 38.801 mW)
   * - gated-flop share
     - 95.5%
     - 95.5%
     - 95.5%
   * - utilization at the floorplan
     - 46.01%
     - 46.04%
     - 60.16% (at least 59.8%)
   * - views check (wrapper against flat, largest difference)
     - pass
     - pass
     - pass, 31 items with the cell name, 69 ps (tolerance 170 ps)
   * - drop-in check of the LEF against the 117.5 MHz grade's
     - reference
     - pass, and its test on faulty copies
     - not a drop-in (not run)

Targets of the three configurations
===================================

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 117.5 MHz
     - 130 MHz
     - Compact
   * - strips per cycle
     - at least 3.99
     - 4.00
     - 4.00
     - 4.00
   * - cycles between roads
     - at most 16
     - 16
     - 16
     - 16
   * - fit latency
     - at most 30 cycles
     - 28
     - 28
     - 28
   * - setup, worst
     - at least 0
     - +0.515 ns
     - +0.409 ns
     - +0.884 ns
   * - hold, worst
     - at least 0
     - +0.063 ns
     - +0.133 ns
     - +0.115 ns
   * - die area
     - at most 3,467,263 / 3,467,000 to 3,467,263 / at most 2,670,000 um2
     - 3,467,263 um2
     - 3,467,263 um2
     - 2,660,723 um2
   * - static IR drop
     - 3%
     - 0.13%
     - 0.14%
     - 0.15%
   * - power at full load, typical corner
     - reported
     - 63.6 mW
     - 70.2 mW
     - 62.6 mW
   * - clock slew at the registers, typical corner
     - at most 150 ps
     - 113 ps
     - 107 ps
     - 111 ps
   * - idle over load
     - at most 15%
     - 5.8%
     - 6.5%
     - 5.7%
   * - gated flops
     - at least 90%
     - 95.5%
     - 95.5%
     - 95.5%
   * - utilization, own check
     - 46% (grades); 60%, at least 59.8% (compact)
     - 46.01%
     - 46.04%
     - 60.16%
   * - DRC, LVS, antenna, global-route overflow
     - clean, 0
     - clean, 0
     - clean, 0
     - clean, 0
   * - cells placed without fill
     - at most 64,000
     - 52,293
     - 53,806
     - 52,893
   * - mutants
     - 26 of 30, 14 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - views check
     - passes
     - pass
     - pass
     - pass

Worst paths of the compact derivative
=====================================

By mode and corner, from the release run's endpoint slacks
(``scripts/path_classes.py``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Worst setup endpoint
     - Hold (ns)
     - Worst hold endpoint
   * - func, slow
     - +0.884
     - ``u_fit_lane.u_multiplier_c.high_digit_q[9]`` from
       ``u_fit_lane.coord_tbl_rdata[0]``
     - +0.325
     - coordinate table ``A_DIN[35]`` from ``u_fit_lane.table_wdata_q[35]``
   * - func, typical
     - +2.081
     - ``road_ready`` from ``u_rst_sync_core.stage2_q``
     - +0.207
     - road table ``A_DIN[15]`` from ``u_road_loader.ram_wdata_q[15]``
   * - func, fast
     - +2.669
     - ``road_ready`` from ``u_rst_sync_core.stage2_q``
     - +0.115
     - road table ``A_DIN[43]`` from ``u_road_loader.ram_wdata_q[43]``
   * - shift, slow
     - +8.919
     - ``strip3_ready`` from ``rst_n``
     - +0.397
     - ``u_channel1.read_over1_q[6]/SCD``
   * - shift, typical
     - +9.935
     - ``road_ready`` from ``rst_n``
     - +0.238
     - ``u_channel1.read_over1_q[6]/SCD``
   * - shift, fast
     - +10.480
     - ``road_ready`` from ``rst_n``
     - +0.131
     - ``u_fit_lane.event_threshold_q[19]/SCD``

Density and routing beside the 117.5 MHz grade
==============================================

Placement density from the placed designs (``make flow-maps`` and ``make
compact-flow-maps``; the derivative's placement is run 4's, which the
release layout shares) and the router's usage of each layer at the release
layouts' global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - 117.5 MHz grade
     - Compact derivative
   * - cells over the rows outside the SRAM halos (placer)
     - 38.9%
     - 57.7%
   * - density in 28.8 um bins: median, maximum
     - 0.426, 0.706
     - 0.588, 0.930
   * - Metal2, Metal3, Metal4, Metal5 usage
     - 19.4%, 16.0%, 19.3%, 13.3%
     - 22.7%, 19.6%, 24.0%, 15.1%
   * - all layers
     - 16.5%
     - 19.6%
   * - tightest area (router)
     - (1123.2, 504.0), 83%
     - (1252.8, 374.4), 86%
   * - overflow
     - 0
     - 0

.. figure:: ../doc/images/routed-compact.png
   :width: 600

   The compact derivative's routed layout, drawn from the release run's
   final DEF (``make compact-flow-route-picture``).

Not run, and open
=================

* The kit's extra DRC rules ran in the recording run, not in the release
  runs. Metal and active fill density is checked by neither, as before.
* The derivative is not a drop-in for the grades, so no drop-in check
  applies to it; its views carry their own cell name instead.
* No ECO stage was run on the derivative: no class had a violation for it.
* The hold correlation is read at the fast corner only.
* Known weakness of the derivative: its ``cfg_clk`` registers are clocked
  about 0.2 ns after the ``clk`` registers, where the shorter delay cell
  would leave them 0.15 ns before; the sign-off's hold check passes on the
  crossings between the two clocks with the longer cell. The sign-off's RTL comparison rests 166 of 28,303 points on
  random cycles where the proof is incomplete. Those of the grades are
  release 1.3's, with the 130 MHz grade's open item G3.
