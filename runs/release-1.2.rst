===========
Release 1.2
===========

Release 1.2 of Koyukuk-TFP is commit 4e93b50: release 1.1's routed
layout with a functional ECO that counts STRIPS and ROADS at the port (run
record "ECO of release 1.2"), the interface's table of requests that meet,
and the bench steps that check it (run record "Requests that meet"). The
releases before it are release 1.1, commit a38fffd, and release 1.0,
commit 6505b68. ``rtl/`` is release 1.1's; the sign-off configuration's
default variant ``eco`` reads the patched copy that the flow makes from
``eco/``.

Runs
====

* Recording run: ``make signoff`` (the default ``--record``) with
  ``SIGNOFF_CORES=8 FLOW_THREADS=8`` and ``HOME`` unset, from a clean
  checkout of commit 2d6de2e beside the locked files; its base flow had
  been built from the same files at commit 4eb171f. It printed ``SIGNOFF
  PASS koyukuk_tfp-eco: 30 passed; not applicable: rebuilt, levels,
  faults, record``, with DRC running the kit's extra rules too (36
  minutes), and every own check passed. The views check then failed on a
  fault of its own script, which took every DEF that the sign-off's report
  names, the frozen start among them; with the script mended (commit
  61bd1e8) it passed on the same views. Its ``runs/signoff.csv`` is the one
  that the release commit holds (rows ``koyukuk_tfp-eco``).
* Release run: ``make signoff SIGNOFF_CORES=8 FLOW_THREADS=8
  SIGNOFF_FLAGS=--release`` from a clean checkout of commit 4e93b50
  with an empty ``build/`` and ``HOME`` unset, beside the locked files: the
  base flow from synthesis to GDS, the ECO and its GDS, the whole sign-off
  with the release bars, the project's own checks, and the hand-off views
  with their check. It took 14 minutes. A release
  of over 10,000 cells leaves the kit's extra DRC rules out, so its DRC ran
  590 rules, the main ones. Its ECO's final DEF is byte for byte the
  recording run's and the second ECO run's, and its base flow's final DEF
  is release 1.1's.

Verdict
=======

The run printed ``SIGNOFF PASS koyukuk_tfp-eco: 31 passed; not applicable: rebuilt, levels, faults`` and make reported no error. Its check lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        39 of 39 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  frozen       9 of 9 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed
    SIGNOFF PASS koyukuk_tfp-eco: 31 passed; not applicable: rebuilt, levels, faults

Targets
=======

Of the specification, in the release run, beside release 1.1's release
run:

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Target
     - Limit
     - Release 1.2
     - Release 1.1
   * - strips per cycle, sustained
     - at least 3.99
     - 4.00
     - 4.00
   * - cycles between roads
     - at most 16
     - 16
     - 16
   * - fit latency (cycles)
     - at most 30
     - 28
     - 28
   * - setup slack, every corner and mode
     - no violation
     - +0.515 ns (slow, func)
     - +0.961 ns
   * - hold slack, every corner and mode
     - no violation
     - +0.063 ns (fast, func); +0.089 ns (fast, shift)
     - +0.063 ns; +0.089 ns
   * - static IR drop
     - at most 3%
     - 0.13%, 213 feed points a rail
     - 0.13%
   * - power at the typical corner, full load
     - reported
     - 63.6 mW, 9.4 mW of it in the SRAMs
     - 63.5 mW
   * - die area
     - at most 3,467,263 um2
     - 3,467,263 um2
     - 3,467,263 um2
   * - synthesized cells
     - plan 32,000, corrected in the specification
     - 46,321 from the patched RTL (the layout keeps release 1.1's 46,207 but for the ECO)
     - 46,207
   * - router and DRC violations
     - 0
     - 0 and 0
     - 0 and 0
   * - clock slew at the registers, typical corner
     - at most 150 ps
     - 113 ps
     - 113 ps
   * - idle over full-load standard-cell power
     - at most 15%
     - 5.8% (2.33 over 39.76 mW, own check)
     - 5.8%
   * - flops behind clock gates
     - at least 90%
     - 95.5% (own check)
     - 95.5%
   * - utilization at the floorplan
     - 46%, within 1 point
     - 46.01% (own check)
     - 46.01%
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Of this job:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Release 1.2
   * - rows of the meeting table specified and checked, or with a reason
     - 21 of 21 (run record "Requests that meet")
   * - bench runs
     - all twelve pass; ``counters`` fails on release 1.1's RTL and is open
       for the variant ``base`` only
   * - ECO on release 1.1's routed database
     - 61 cells added, 14 removed, 0 moved or resized, 189 nets routed
       again; ``frozen``, ``equiv`` and ``rtl`` pass
   * - ``make signoff`` without ``HOME``
     - both runs above ran with ``HOME`` unset

Own checks of the release run::

    PASS feed points in signoff/koyukuk_tfp.toml match the routed DEF (VDD 213 points on 25 straps, VSS 213 points on 25 straps)
    PASS scan shift through every chain, table words kept over the shift
    PASS utilization 46.01% (floorplan 46%, within 1 points)
    PASS workload: outputs known (1 s)
    PASS core_reset: outputs known (1 s)
    PASS cfg_reset: outputs known (1 s)
    PASS idle/load standard-cell power 5.8% (at most 15%), typical corner, parasitics SPEF
    PASS gated-flop share 95.5% (at least 90%)
    VIEWS CHECK PASS

The views' check passed with the wrapper's slack within 77 ps of flat
timing at every port (the result stream's setup check at the slow
corner), as in release 1.1. The scan shift ran on the ECO's final netlist,
through all 8,899 scan flops in eight chains.

Worst paths
===========

From the release run's path reports (``scripts/path_excerpts.py`` on its
sign-off folder; the worst path of each mode, corner and check)::

    func slow_1p08V_125C setup: worst 1 of 19 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.5153    9.1349  clk           u_channel0.u_centroid_queue.count_q[2]$_DFF_PN0_ -> u_core_status.enable_q$_DFF_PN1_

    func slow_1p08V_125C hold: worst 1 of 15 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.2570    2.8709  clk           u_fit_lane.table_wdata_q[23]$_DFFE_PP_ -> u_fit_lane.u_coord_ram.u_macro

    func typ_1p20V_25C setup: worst 1 of 19 reported paths
         slack   arrival  group         startpoint -> endpoint
        2.1612    7.0292  clk           road_valid -> u_core_status.enable_q$_DFF_PN1_

    func typ_1p20V_25C hold: worst 1 of 15 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.1409    1.7819  clk           u_fit_lane.table_wdata_q[23]$_DFFE_PP_ -> u_fit_lane.u_coord_ram.u_macro

    func fast_1p32V_m40C setup: worst 1 of 19 reported paths
         slack   arrival  group         startpoint -> endpoint
        2.8615    6.0369  clk           road_valid -> u_core_status.pulse_q[13]$_DFF_PN0_

    func fast_1p32V_m40C hold: worst 1 of 15 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.0631    1.1597  clk           u_fit_lane.table_wdata_q[23]$_DFFE_PP_ -> u_fit_lane.u_coord_ram.u_macro

    shift slow_1p08V_125C setup: worst 1 of 15 reported paths
         slack   arrival  group         startpoint -> endpoint
        9.1405    3.0595  path          rst_n -> strip3_ready

    shift slow_1p08V_125C hold: worst 1 of 10 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.3549    2.1982  clk           u_road_array.g_slot[2].g_road.u_road_slot.best_pos_q[0][2]$_DFFE_PP_ -> u_road_array.g_slot[3].g_road.u_road_slot.set_pos_q[0][51]$_DFFE_PP_

    shift typ_1p20V_25C setup: worst 1 of 15 reported paths
         slack   arrival  group         startpoint -> endpoint
       10.3060    1.8940  path          rst_n -> strip3_ready

    shift typ_1p20V_25C hold: worst 1 of 10 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.1982    1.3870  clk           u_road_array.g_slot[5].g_road.u_road_slot.best_distance_q[3][0]$_DFFE_PP_ -> u_road_array.held_pos_q[0][98]$_DFF_P_

    shift fast_1p32V_m40C setup: worst 1 of 15 reported paths
         slack   arrival  group         startpoint -> endpoint
       10.9506    0.7494  path          rst_n -> road_ready

    shift fast_1p32V_m40C hold: worst 1 of 10 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.0891    0.9125  clk           u_road_array.g_slot[0].g_road.u_road_slot.best_pos_q[2][2]$_DFFE_PP_ -> u_road_array.rd_pos[35]$_DFFE_PN0P_

.. figure:: ../doc/images/routed.png
   :width: 480

   Routed layout of release 1.2 (the ECO's final DEF, the same as the
   release run's).

.. figure:: images/eco-1.2-cells.png
   :width: 360

   The ECO's gates, highlighted, in the west half of the core.

Not run, or open
================

* ``signoff/pending`` holds two rows: the project's own ``added-cells``
  (release 1.1's flow adds 6,039 cells over synthesis against that job's
  4,713), and ``koyukuk_tfp-base:bench:run/test=counters``, release 1.1's
  failing bench run, which the variant ``base`` keeps and release 1.2
  mends. Neither is an item of the release's variant.
* ``rebuilt``, ``levels`` and ``faults`` are not applicable: no view is
  committed, the block holds no hardened netlist, and no project fault is
  listed for the sign-off (the bench's faulty copies were run by hand,
  run record "Requests that meet").
* The release run's DRC left the kit's extra rules out, as every release of
  over 10,000 cells does; they ran in the recording run, on the same
  layout.
* Fill density was not checked (the sign-off's DRC leaves it out, and the
  flow places no metal fill); the chip checks it after its own fill.
* The SRAMs are black boxes in DRC and LVS.
* The frozen check holds the ports, pins, outline, clock tree, placement
  and the TopMetal1 grid; the router was free to touch other signal wires
  (189 nets were routed again).
