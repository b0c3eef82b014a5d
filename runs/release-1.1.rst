===========
Release 1.1
===========

Release 1.1 of Koyukuk-TFP is commit a38fffd: release 1.0's RTL with the
flow's area and power recovery (run record "Area and power recovery").
The release before it is release 1.0, commit 6505b68. Commits after
a38fffd change documents and run records, the path-excerpt script (setup
and hold at every corner), the global-route gate's test, and (c3659c5) the
layout scripts' shared Hilbert ordering and an unused hold-margin switch;
with that commit the flow to GDS gave a final DEF byte for byte equal to
the release run's. The settings and constraints are those of the release.

Runs
====

* Recording runs: ``make signoff`` (the default ``--record``) from clean
  checkouts of commit f22c478, the same flow, settings and constraints as
  the release commit. The first (``SIGNOFF_CORES=12``, ``HOME`` unset)
  passed 27 checks, DRC with the extra rules among them, and its LVS ended
  in an error: Magic, which the LVS check runs, stops with a segmentation
  fault while it reads the GDS when ``HOME`` is unset (seen again by hand:
  exit 139 without ``HOME``; with ``HOME`` set to an empty folder the
  extraction finished). Its ``runs/signoff.csv`` is the one that commit
  a38fffd holds. The second (``SIGNOFF_CORES=4``, ``HOME`` an empty folder,
  beside the locked files) printed ``SIGNOFF PASS koyukuk_tfp: 29 passed;
  not applicable: frozen, rebuilt, levels, faults, record``, its DRC ran
  862 rules of the kit's deck, the extra rules included, on the final
  layout, and it wrote the same ``runs/signoff.csv``.
* Release run: ``make signoff SIGNOFF_CORES=8 FLOW_THREADS=8
  SIGNOFF_FLAGS=--release`` from a clean checkout of commit a38fffd with an
  empty ``build/`` and ``HOME`` set to an empty folder, beside the locked
  files: the flow from synthesis to GDS, the whole sign-off with the
  release bars (every check in both modes at every corner, the figures
  compared with ``runs/signoff.csv``, nothing open), the project's own
  checks, and the hand-off views with their check. It took 17 minutes. A
  release of over 10,000 cells leaves the kit's extra DRC rules out, so
  its DRC ran 590 rules, the main ones. Its final DEF is byte for byte the
  first recording run's. A first release run of the same commit with
  ``HOME`` unset was stopped after its LVS ended in the same error as the
  first recording run's; the run recorded here is the second.

Verdict
=======

The run printed ``SIGNOFF PASS koyukuk_tfp: 30 passed; not applicable: frozen, rebuilt, levels, faults`` and ended with exit status 0. Its check lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        39 of 39 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  macros       15 of 15 items passed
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
    SIGNOFF PASS koyukuk_tfp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Targets
=======

Of the specification, in the release run, beside release 1.0's release
run:

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Target
     - Limit
     - Release 1.1
     - Release 1.0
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
     - +0.961 ns (slow, func)
     - +0.991 ns
   * - hold slack, every corner and mode
     - no violation
     - +0.063 ns (fast, func); +0.089 ns (fast, shift)
     - +0.103 ns; +0.109 ns
   * - static IR drop
     - at most 3%
     - 0.13%, 213 feed points a rail
     - 0.18%, 171 feed points a rail
   * - power at the typical corner, full load
     - reported
     - 63.5 mW, 9.4 mW of it in the SRAMs
     - 66.8 mW
   * - die area
     - at most 3,467,263 um2
     - 3,467,263 um2
     - 3,467,263 um2
   * - synthesized cells
     - plan 32,000, corrected in the specification
     - 46,207 (8,899 registers)
     - 46,207
   * - router and DRC violations
     - 0
     - 0 and 0
     - 0 and 0
   * - clock slew at the registers, typical corner
     - at most 150 ps
     - 113 ps
     - not recorded
   * - idle over full-load standard-cell power
     - at most 15%
     - 5.8% (own check)
     - 6.3%
   * - flops behind clock gates
     - at least 90%
     - 95.5% (own check)
     - 95.5%
   * - utilization at the floorplan
     - 46%, within 1 point
     - 46.01% (own check)
     - 46.23%

Of this job, measured with the project's scripts on the release run's
routed database (``make flow-added-cells``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Release 1.0
     - Release 1.1
     - Met
   * - cells added over synthesis
     - 9,427
     - 6,039
     - no: at most 4,713; pending as ``added-cells``
   * - placed standard cells without fill, tap and decap
     - 55,634
     - 52,246
     -
   * - sign-off ``cell_area_um2``
     - 988,494
     - 955,746
     - yes
   * - sign-off ``power_mw``
     - 66.8
     - 63.5
     - yes
   * - global-route overflow
     - 0
     - 0
     - yes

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

``make flow-added-cells`` on the release run's database::

    synthesized_cells 46207
    placed_cells 52246
    added_cells 6039
    flow_cells 9483
    removed_synthesized_cells 3444
    flow_cells[hold] 583
    flow_cells[clock trees] 1495
    flow_cells[scan_en and reset trees] 1605
    flow_cells[tie cells] 1034
    flow_cells[port buffers] 285
    flow_cells[design-rule repair] 3320
    flow_cells[timing repair] 1158
    flow_cells[antenna diodes] 3
    flow_cells[other] 0
    removed_synthesized_buffers_and_inverters 3198

Worst paths
===========

From the release run's path reports (``scripts/path_excerpts.py`` on its
sign-off folder; five paths per group are reported, these are the worst
over all groups)::

    func slow_1p08V_125C setup: worst 5 of 19 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.9609    8.8548  clk           u_fit_lane.u_coord_ram.u_macro -> u_fit_lane.coord_tbl_rdata[37]$_DFF_P_
        1.0247    8.8006  clk           u_fit_lane.u_coord_ram.u_macro -> u_fit_lane.coord_tbl_rdata[45]$_DFF_P_
        1.0373    8.9010  clk           u_road_loader.u_table_ram.u_macro -> u_road_loader.st_win[17]$_DFFE_PP_
        1.0447    8.8983  clk           u_road_loader.u_table_ram.u_macro -> u_road_loader.st_win[36]$_DFFE_PP_
        1.0585    8.8105  clk           u_fit_lane.u_coord_ram.u_macro -> u_fit_lane.coord_tbl_rdata[14]$_DFF_P_
    
    func slow_1p08V_125C hold: worst 5 of 15 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.2568    2.8713  clk           u_fit_lane.table_wdata_q[23]$_DFFE_PP_ -> u_fit_lane.u_coord_ram.u_macro
        0.2788    2.7841  clk           u_fit_lane.table_wdata_q[28]$_DFFE_PP_ -> u_fit_lane.u_coord_ram.u_macro
        0.2842    2.7105  clk           u_fit_lane.table_wdata_q[49]$_DFFE_PP_ -> u_fit_lane.u_matrix_ram.u_macro
        0.2855    2.7959  clk           u_fit_lane.w_data[6]$_DFFE_PN0P_ -> u_result_out.u_buffer_ram.u_macro
        0.2899    2.6946  clk           u_fit_lane.table_wdata_q[23]$_DFFE_PP_ -> u_fit_lane.u_matrix_ram.u_macro
    
    func typ_1p20V_25C setup: worst 5 of 19 reported paths
         slack   arrival  group         startpoint -> endpoint
        2.3503    6.8949  clk           road_data[29] -> u_road_loader.accepting_q$_DFF_PN0_
        2.4286    6.7812  clk           road_data[29] -> u_road_loader.in_first_q$_DFFE_PP_
        2.4469    2.8074  clk           u_road_loader.accepting_q$_DFF_PN0_ -> road_ready
        2.4901    6.7247  clk           road_data[29] -> u_road_loader.in_cut_q$_DFFE_PP_
        2.6481    6.5658  clk           road_data[31] -> u_road_loader.running$_DFF_PN0_
    
    func typ_1p20V_25C hold: worst 5 of 15 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.1407    1.7821  clk           u_fit_lane.table_wdata_q[23]$_DFFE_PP_ -> u_fit_lane.u_coord_ram.u_macro
        0.1580    1.7293  clk           u_fit_lane.table_wdata_q[28]$_DFFE_PP_ -> u_fit_lane.u_coord_ram.u_macro
        0.1632    1.6751  clk           u_fit_lane.table_wdata_q[23]$_DFFE_PP_ -> u_fit_lane.u_matrix_ram.u_macro
        0.1700    1.6877  clk           u_fit_lane.table_wdata_q[49]$_DFFE_PP_ -> u_fit_lane.u_matrix_ram.u_macro
        0.1777    1.7494  clk           u_road_loader.ram_wdata_q[37]$_DFFE_PP_ -> u_road_loader.u_table_ram.u_macro
    
    func fast_1p32V_m40C setup: worst 5 of 19 reported paths
         slack   arrival  group         startpoint -> endpoint
        2.9406    5.9762  clk           road_data[29] -> u_road_loader.accepting_q$_DFF_PN0_
        3.0012    5.9010  clk           road_data[29] -> u_road_loader.in_first_q$_DFFE_PP_
        3.0351    1.7909  clk           u_road_loader.accepting_q$_DFF_PN0_ -> road_ready
        3.0434    5.8612  clk           road_data[29] -> u_road_loader.in_cut_q$_DFFE_PP_
        3.1345    5.7707  clk           road_valid -> u_road_loader.running$_DFF_PN0_
    
    func fast_1p32V_m40C hold: worst 5 of 15 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.0630    1.1599  clk           u_fit_lane.table_wdata_q[23]$_DFFE_PP_ -> u_fit_lane.u_coord_ram.u_macro
        0.0743    1.1257  clk           u_fit_lane.table_wdata_q[28]$_DFFE_PP_ -> u_fit_lane.u_coord_ram.u_macro
        0.0803    1.0940  clk           u_fit_lane.table_wdata_q[23]$_DFFE_PP_ -> u_fit_lane.u_matrix_ram.u_macro
        0.0869    1.1430  clk           u_fit_lane.table_wdata_q[31]$_DFFE_PP_ -> u_fit_lane.u_coord_ram.u_macro
        0.0891    0.9128  clk           u_road_array.g_slot[0].g_road.u_road_slot.best_pos_q[2][2]$_DFFE_PP_ -> u_road_array.rd_pos[35]$_DFFE_PN0P_
    
    shift slow_1p08V_125C setup: worst 5 of 15 reported paths
         slack   arrival  group         startpoint -> endpoint
        9.1462    3.0538  path          rst_n -> strip3_ready
        9.4445    2.7555  path          rst_n -> strip0_ready
        9.4770    3.1230  path          rst_n -> result_valid
        9.7000    2.5000  path          rst_n -> strip2_ready
        9.7355    2.4645  path          rst_n -> strip1_ready
    
    shift slow_1p08V_125C hold: worst 5 of 10 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.3549    2.1988  clk           u_road_array.g_slot[2].g_road.u_road_slot.best_pos_q[0][2]$_DFFE_PP_ -> u_road_array.g_slot[3].g_road.u_road_slot.set_pos_q[0][51]$_DFFE_PP_
        0.3555    2.1894  clk           u_road_array.g_slot[4].g_road.u_road_slot.candidate_distance_q[3][1]$_DFF_P_ -> u_fit_lane.matrix_tbl_rdata[59]$_DFF_P_
        0.3573    2.1464  clk           u_road_loader.stage1_id_q[3]$_DFF_P_ -> u_road_loader.ram_wdata_q[14]$_DFFE_PP_
        0.3590    2.1782  clk           u_road_array.closed_q[3]$_DFFE_PN0P_ -> u_fit_lane.slots_left_q[2]$_DFFE_PN0P_
        0.3606    2.1762  clk           u_road_array.stage_window_q[62]$_DFFE_PP_ -> u_fit_lane.coord_tbl_rdata[44]$_DFF_P_
    
    shift typ_1p20V_25C setup: worst 5 of 15 reported paths
         slack   arrival  group         startpoint -> endpoint
       10.3093    1.8907  path          rst_n -> strip3_ready
       10.5349    1.1651  path          rst_n -> road_ready
       10.5727    1.6273  path          rst_n -> strip0_ready
       10.6613    1.9387  path          rst_n -> result_valid
       10.6956    1.5044  path          rst_n -> strip2_ready
    
    shift typ_1p20V_25C hold: worst 5 of 10 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.1982    1.3874  clk           u_road_array.g_slot[5].g_road.u_road_slot.best_distance_q[3][0]$_DFFE_PP_ -> u_road_array.held_pos_q[0][98]$_DFF_P_
        0.2003    1.3693  clk           u_road_array.stage_window_q[62]$_DFFE_PP_ -> u_fit_lane.coord_tbl_rdata[44]$_DFF_P_
        0.2013    1.3899  clk           u_road_array.g_slot[0].g_road.u_road_slot.best_pos_q[2][2]$_DFFE_PP_ -> u_road_array.rd_pos[35]$_DFFE_PN0P_
        0.2023    1.3878  clk           u_road_array.g_slot[1].g_road.u_road_slot.best_distance_q[2][0]$_DFFE_PP_ -> u_road_array.group_read_q[0][37]$_DFFE_PP_
        0.2063    1.3785  clk           u_road_array.g_slot[0].g_road.u_road_slot.set_pos_q[1][40]$_DFFE_PP_ -> u_road_array.g_slot[3].g_road.u_road_slot.set_pos_q[0][48]$_DFFE_PP_
    
    shift fast_1p32V_m40C setup: worst 5 of 15 reported paths
         slack   arrival  group         startpoint -> endpoint
       10.9522    0.7478  path          rst_n -> road_ready
       10.9664    1.2336  path          rst_n -> strip3_ready
       11.1925    1.0075  path          rst_n -> strip0_ready
       11.2491    0.9509  path          rst_n -> strip2_ready
       11.2637    0.9363  path          rst_n -> strip1_ready
    
    shift fast_1p32V_m40C hold: worst 5 of 10 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.0891    0.9128  clk           u_road_array.g_slot[0].g_road.u_road_slot.best_pos_q[2][2]$_DFFE_PP_ -> u_road_array.rd_pos[35]$_DFFE_PN0P_
        0.0923    0.8972  clk           u_road_loader.ram_wdata_q[30]$_DFFE_PP_ -> u_road_array.spare_eoe_q[1]$_DFFE_PP_
        0.0931    0.9169  clk           u_road_array.g_slot[5].g_road.u_road_slot.best_distance_q[3][0]$_DFFE_PP_ -> u_road_array.held_pos_q[0][98]$_DFF_P_
        0.0936    0.9180  clk           u_road_array.g_slot[2].g_road.u_road_slot.enable_q$_DFF_PN1_ -> u_fit_lane.late_q[7]$_DFFE_PP_
        0.0937    0.9198  clk           u_road_array.g_slot[0].g_road.u_road_slot.window_q[1][10]$_DFFE_PP_ -> u_road_array.staged_taken_q[1]$_DFF_PN0_

.. figure:: ../doc/images/routed.png
   :width: 480

   Routed layout of the release run (commit a38fffd).

Views
=====

``make views`` wrote into ``build/views/``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Size
   * - ``koyukuk_tfp.gds``
     - 70.3 MB
   * - ``koyukuk_tfp.lef``
     - 170 kB
   * - ``koyukuk_tfp.v``
     - 8.4 MB
   * - ``koyukuk_tfp_fast.lib``
     - 991 kB
   * - ``koyukuk_tfp_fast.spef``
     - 77.0 MB
   * - ``koyukuk_tfp_func.sdc``
     - 5 kB
   * - ``koyukuk_tfp_power.v``
     - 17.7 MB
   * - ``koyukuk_tfp_shift.sdc``
     - 5 kB
   * - ``koyukuk_tfp_slow.lib``
     - 979 kB
   * - ``koyukuk_tfp_slow.spef``
     - 77.0 MB

The views' check passed (the largest difference between the wrapper and
flat timing was 77 ps, at the result stream's setup check at the slow
corner, against 170 ps allowed). The integration notes give what each view
holds and how the chip uses it; the ``cfg_clk`` insertion delay moved with
the delay cell at its root (1.82 to 1.86 ns at the slow corner, against
0.85 to 0.91 ns in release 1.0).

Not run, or open
================

* ``signoff/pending`` holds the project's own row ``added-cells``: 6,039
  cells added against this job's 4,713, with what limits the count (run
  record "Area and power recovery").
* ``frozen``, ``rebuilt``, ``levels`` and ``faults`` are not applicable:
  nothing is frozen against an earlier layout, no view is committed, the
  block holds no hardened netlist, and no project fault is listed.
* The release run's DRC left the kit's extra rules out, as every release of
  over 10,000 cells does; they ran in the recording run, on the same
  layout.
* Fill density was not checked (the sign-off's DRC leaves it out, and the
  flow places no metal fill); the chip checks it after its own fill.
* The SRAMs are black boxes in DRC and LVS.
* ``rtl`` rests 167 of 28,303 compare points on 20,000 random cycles, as
  its note says.
* Known weaknesses, listed in their run records: the hold margin does not
  cover the flow estimate's largest optimism at the coordinate table's
  data inputs, about 100 hold cells, 590 fanout-tree buffers and 280 clock
  buffers over what their nets need ("Area and power recovery"), and the
  surviving mutants ("Mutant check").
