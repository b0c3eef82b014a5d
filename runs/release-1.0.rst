===========
Release 1.0
===========

Release 1.0 of Koyukuk-TFP is commit 6505b68. Its release run was
``make signoff SIGNOFF_CORES=12 FLOW_THREADS=8 SIGNOFF_FLAGS=--release``
from a clean checkout of that commit with an empty ``build/``: the flow from
synthesis to GDS, the whole sign-off with the release bars (every check in
both modes at every corner, the figures compared with ``runs/signoff.csv``,
nothing open), the project's own checks, and the hand-off views with their
check. It took 28 minutes on the build machine.

Verdict
=======

The run printed ``SIGNOFF PASS koyukuk_tfp: 30 passed; not applicable: frozen, rebuilt, levels, faults`` and ended with exit status 0. Its check lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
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

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Limit
     - Release run
   * - strips per cycle, sustained
     - at least 3.99
     - 4.00
   * - cycles between roads
     - at most 16
     - 16
   * - fit latency (cycles)
     - at most 30
     - 28
   * - setup slack, every corner and mode
     - no violation
     - +0.991 ns (slow, func)
   * - hold slack, every corner and mode
     - no violation
     - +0.103 ns (fast, func); +0.109 ns (fast, shift)
   * - static IR drop
     - at most 3%
     - 0.18%
   * - power at the typical corner
     - reported
     - 66.8 mW, 9.4 mW of it in the SRAMs
   * - die area
     - at most 3,467,263 um2
     - 3,467,263 um2
   * - synthesized cells
     - plan 32,000, corrected in the specification
     - 46,207 (8,899 registers)
   * - router and DRC violations
     - 0
     - 0 and 0
   * - idle over full-load standard-cell power
     - at most 15%
     - 6.3% (own check)
   * - flops behind clock gates
     - at least 90%
     - 95.5% (own check)
   * - utilization at the floorplan
     - 46%, within 1 point
     - 46.23% (own check)

Own checks::

    PASS scan shift through every chain, table words kept over the shift
    PASS utilization 46.23% (floorplan 46%, within 1 points)
    PASS workload: outputs known (2 s)
    PASS core_reset: outputs known (2 s)
    PASS cfg_reset: outputs known (2 s)
    PASS idle/load standard-cell power 6.3% (at most 15%), typical corner, parasitics SPEF
    PASS gated-flop share 95.5% (at least 90%)
    VIEWS CHECK PASS

Worst paths
===========

From the release run's path reports (``scripts/path_excerpts.py`` on its
sign-off folder; five paths per group are reported, these are the worst
over all groups). They equal the second closing run's, whose record
"Closing the block" also shows the worst setup path in full::

    func slow_1p08V_125C setup: worst 5 of 19 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.9913    8.6402  clk           u_fit_lane.u_multiplier_c.multiplicand_q[5]$_DFF_P_ -> u_fit_lane.u_multiplier_c.low_partial[23]$_DFF_P_
        0.9988    8.6337  clk           u_fit_lane.u_multiplier_a.high_partial[3]$_DFF_P_ -> u_fit_lane.residual_sum_q[22]$_DFF_P_
        0.9988    8.6337  clk           u_fit_lane.u_multiplier_a.high_partial[3]$_DFF_P_ -> u_fit_lane.residual_sum_q[23]$_DFF_P_
        1.0011    8.6673  clk           u_fit_lane.u_multiplier_a.high_partial[3]$_DFF_P_ -> u_fit_lane.residual_sum_q[21]$_DFF_P_
        1.0432    8.4672  clk           u_fit_lane.u_multiplier_b.high_digit_q[0]$_DFF_P_ -> u_fit_lane.u_multiplier_b.high_partial[22]$_DFF_P_
    
    func slow_1p08V_125C hold: worst 5 of 15 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.2875    2.6302  clk           u_road_loader.ram_wdata_q[22]$_DFFE_PP_ -> u_road_loader.u_table_ram.u_macro
        0.2899    2.6348  clk           u_road_loader.ram_wdata_q[15]$_DFFE_PP_ -> u_road_loader.u_table_ram.u_macro
        0.2944    2.6376  clk           u_road_loader.ram_wdata_q[13]$_DFFE_PP_ -> u_road_loader.u_table_ram.u_macro
        0.3025    2.6460  clk           u_road_loader.ram_wdata_q[14]$_DFFE_PP_ -> u_road_loader.u_table_ram.u_macro
        0.3424    2.6083  clk           u_fit_lane.table_wdata_q[15]$_DFFE_PP_ -> u_fit_lane.u_matrix_ram.u_macro
    
    func fast_1p32V_m40C hold: worst 5 of 15 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.1028    1.0749  clk           u_road_loader.ram_wdata_q[17]$_DFFE_PP_ -> u_road_loader.u_table_ram.u_macro
        0.1060    1.0919  clk           u_fit_lane.w_data[28]$_DFFE_PN0P_ -> u_result_out.u_buffer_ram.u_macro
        0.1085    1.1469  clk           u_fit_lane.w_data[1]$_DFFE_PN0P_ -> u_result_out.u_buffer_ram.u_macro
        0.1087    0.8062  clk           u_road_array.g_slot[2].g_road.u_road_slot.candidate_distance_q[3][1]$_DFF_P_ -> u_road_array.held_pos_q[0][47]$_DF
        0.1088    1.0462  clk           u_fit_lane.table_wdata_q[28]$_DFFE_PP_ -> u_fit_lane.u_matrix_ram.u_macro
    
    shift slow_1p08V_125C setup: worst 5 of 15 reported paths
         slack   arrival  group         startpoint -> endpoint
        9.2238    2.9762  path          rst_n -> strip1_ready
        9.2351    2.9649  path          rst_n -> strip0_ready
        9.2704    2.9296  path          rst_n -> strip2_ready
        9.4967    2.2033  path          rst_n -> road_ready
       10.0221    2.5779  path          rst_n -> result_valid
    
    shift slow_1p08V_125C hold: worst 5 of 10 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.3647    1.9012  clk           u_core_status.unit_busy_q[10]$_DFF_PN1_ -> u_road_loader.queue_count_q[0]$_DFF_PN0_
        0.3762    1.8917  clk           u_road_array.g_slot[1].g_road.u_road_slot.best_pos_q[3][5]$_DFFE_PP_ -> u_road_array.g_slot[0].g_road.u_road_slot.
        0.3764    1.8634  clk           u_road_array.g_slot[3].g_road.u_road_slot.set_pos_q[1][31]$_DFFE_PP_ -> u_road_array.g_slot[0].g_road.u_road_slot.
        0.3772    1.8919  clk           u_core_status.trailer_flags_q[0]$_DFF_PN0_ -> u_core_status.sticky_q[1]$_DFF_PN0_
        0.3776    1.8998  clk           u_core_status.pulse_q[15]$_DFF_PN0_ -> u_core_status.counter_q[68]$_DFF_PN0_
    
    shift fast_1p32V_m40C hold: worst 5 of 10 reported paths
         slack   arrival  group         startpoint -> endpoint
        0.1087    0.8062  clk           u_road_array.g_slot[2].g_road.u_road_slot.candidate_distance_q[3][1]$_DFF_P_ -> u_road_array.held_pos_q[0][47]$_DF
        0.1103    0.8262  clk           u_road_loader.event_after_reset_q$_DFFE_PN0P_ -> u_road_array.spare_pos_q[2][1]$_DFFE_PP_
        0.1106    0.8171  clk           u_fit_lane.table_wdata_q[56]$_DFFE_PP_ -> u_road_array.group_pos_q[0][44]$_DFF_P_
        0.1128    0.8064  clk           u_road_array.g_slot[0].g_road.u_road_slot.staged_window_q[5]$_DFFE_PP_ -> u_road_array.main_pos_q[0][10]$_DFFE_PP_
        0.1130    0.8126  clk           u_road_array.g_slot[2].g_road.u_road_slot.set_pos_q[1][27]$_DFFE_PP_ -> u_road_array.held_pos_q[0][8]$_DFF_P_

.. figure:: ../doc/images/routed.png
   :width: 480

   Routed layout of the release run (commit 6505b68).

Views
=====

``make views`` wrote into ``build/views/``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Size
   * - ``koyukuk_tfp.gds``
     - 70.0 MB
   * - ``koyukuk_tfp.lef``
     - 167 kB
   * - ``koyukuk_tfp.v``
     - 8.2 MB
   * - ``koyukuk_tfp_fast.lib``
     - 1.0 MB
   * - ``koyukuk_tfp_fast.spef``
     - 77.5 MB
   * - ``koyukuk_tfp_func.sdc``
     - 5 kB
   * - ``koyukuk_tfp_power.v``
     - 17.5 MB
   * - ``koyukuk_tfp_shift.sdc``
     - 5 kB
   * - ``koyukuk_tfp_slow.lib``
     - 995 kB
   * - ``koyukuk_tfp_slow.spef``
     - 77.5 MB

The views' check passed (the largest difference between the wrapper and flat timing was 66 ps, at the road stream's hold check at the slow corner, against 170 ps allowed). The integration notes give what
each view holds and how the chip uses it.

Not run, or open
================

* ``frozen``, ``rebuilt``, ``levels`` and ``faults`` are not applicable:
  nothing is frozen against an earlier layout, no view is committed, the
  block holds no hardened netlist, and no project fault is listed.
* Fill density was not checked (the sign-off's DRC leaves it out, and the
  flow places no metal fill); the chip checks it after its own fill.
* The SRAMs are black boxes in DRC and LVS.
* ``rtl`` rests 337 of 28,303 compare points on 20,000 random cycles (the
  centroid dividers' sums and the fit lane's products), as its note says.
* Known weaknesses, listed in their run records: about 2,000 cells that the
  flow adds without a timing or electrical reason ("Added cells and the hold
  margin") and the surviving mutants ("Mutant check").
