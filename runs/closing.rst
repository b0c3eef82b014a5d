=================
Closing the block
=================

The first full pass left the block routed with positive slack but not signed
off: sign-off's comparison with the RTL failed, no whole run had been
recorded, and detailed routing started from a global route with 27 to 65
tracks of overflow. This record follows the whole runs that closed it. Each
was ``make signoff`` from a clean checkout with an empty ``build/``, at 8
flow threads and 10 to 12 sign-off cores.

What changed since the first full pass
======================================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change, and the run record that gives its cause
   * - 6e59a63
     - synthesis names the bits of unpacked arrays as the sign-off's reader
       does ("Sign-off's comparison with the RTL")
   * - b469816
     - scan chains follow the placement; the global-route gate is back at 0
       ("Global route overflow and the scan chains")
   * - 965089c, 0a719de
     - bench: each reset alone, in mid-traffic and with a first access, and
       the workload's throughput and latency bounds
   * - 2480e5d
     - RTL: ``core_status`` holds a table access (the bench's ``cfg_reset``
       showed a write lost to a configuration reset)
   * - f20d323
     - hand-off views and their check
   * - 79344d5, 89f12f4
     - estimates from the kit's extraction rules, hold repaired to 0.13 ns
       ("Added cells and the hold margin")
   * - eebee30
     - the nets behind ``scan_mode`` repaired after global routing with the
       case analysis lifted (below)

First closing run, commit 89f12f4
=================================

Its summary line and the failing check::

    SIGNOFF FAIL koyukuk_tfp (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_channel3.u_table_ram.u_macro/A_MEN 1.643 ns (at most 0.5952
            fail slew/func/typ_1p20V_25C: 1 pins over; worst u_channel3.u_table_ram.u_macro/A_MEN 0.9791 ns (at most 0.476)
            fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_channel3.u_table_ram.u_macro/A_MEN 0.5857 ns (at most 0.38)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_channel3.u_table_ram.u_macro/A_MEN 1.643 ns (at most 0.595
            fail slew/shift/typ_1p20V_25C: 1 pins over; worst u_channel3.u_table_ram.u_macro/A_MEN 0.9791 ns (at most 0.476)
            fail slew/shift/fast_1p32V_m40C: 1 pins over; worst u_channel3.u_table_ram.u_macro/A_MEN 0.5857 ns (at most 0.38

The failing pin was ``u_channel3.u_table_ram.u_macro/A_MEN``, the SRAM's
enable, at 1.643 ns against 0.595 at the slow corner (0.586 against 0.38 at
the fast). An inverter of ``scan_mode`` drives the enables of every SRAM,
and on this layout one ``sg13g2_inv_2`` drove 0.39 pF over about 2.5 mm of
wire to that enable and to the enable gates of the road table and the
matrix table. The flow holds ``scan_mode`` at 0 by case analysis, so neither
its repairs nor its own limit reports looked at that net: with the case
analysis lifted, the flow's final timing showed 1.33 ns there. Two repairs
before the clock tree, one with the router's own option for nets of ports
under case analysis and one with the case analysis lifted, each added about
25 buffers but left the same inverter driving the enable and the two far
gates; sign-off read 1.68 ns after the first, and the second was not run
through sign-off. A repair after global routing, with the case analysis
lifted and a fifth of each limit kept in hand, cured it (commit eebee30): on
the rebuilt layout sign-off's ``electrical`` passed at every corner in both
modes.

The run wrote ``runs/signoff.csv`` with its figures; the second run below
replaced it.

Second closing run, commit eebee30
==================================

The run printed ``SIGNOFF PASS koyukuk_tfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Its check lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  equiv        6 of 6 items passed
    PASS  corners      12 of 12 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       15 of 15 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS koyukuk_tfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run on commit 6505b68, which adds only this record's figures
to ``runs/signoff.csv``, built the same layout (the final DEF is byte for
byte the same) and passed with the release bars ("Release 1.0").

Own checks and views of the same run::

    PASS scan shift through every chain, table words kept over the shift
    PASS utilization 46.23% (floorplan 46%, within 1 points)
    PASS workload: outputs known (2 s)
    PASS core_reset: outputs known (2 s)
    PASS cfg_reset: outputs known (2 s)
      idle: standard cells 2.672 mW (sequential 1.031, combinational 0.005, clock 1.635), macros 0.002 mW, 199571 pins annotated
      load: standard cells 42.637 mW (sequential 22.351, combinational 2.625, clock 17.661), macros 9.405 mW, 199571 pins annotated
    PASS idle/load standard-cell power 6.3% (at most 15%), typical corner, parasitics SPEF
    PASS gated-flop share 95.5% (at least 90%)
    PASS views and inputs present
    PASS LEF SIZE equals the DEF's die
    PASS LEF pins equal the DEF's 302 ports (300 signals) in name, edge and layer
    PASS LEF supply pin VDD is POWER on TopMetal1
    PASS LEF supply pin VSS is GROUND on TopMetal1
    PASS LEF obstructions on Metal1 to Metal5 and TopMetal1
    PASS GDS top cell koyukuk_tfp
    PASS GDS holds a layout for each of the 60 masters in the DEF
    PASS slow Liberty supplies VDD and VSS
    PASS slow Liberty holds the 300 ports
    PASS fast Liberty supplies VDD and VSS
    PASS fast Liberty holds the 300 ports
    PASS timing run flat_slow
    PASS timing run flat_fast
    PASS timing run wrapper_slow
    PASS timing run wrapper_fast
    PASS slow Liberty arcs as the flat timing of the SDC has them: 198 inputs with setup, 196 with hold, 79 outputs with clock to outp
    PASS fast Liberty arcs as the flat timing of the SDC has them: 198 inputs with setup, 196 with hold, 79 outputs with clock to outp
    PASS fast clock to output below slow at all 79 timed outputs (0.1 ns clock edge, 20 fF)
    PASS sign-off's report is of this DEF and this functional SDC
    PASS sign-off's slow_1p08V_125C output slacks read
    PASS sign-off's fast_1p32V_m40C output slacks read
    PASS slow wrapper slack within 170 ps of flat at 550 port checks
    PASS fast wrapper slack within 170 ps of flat at 550 port checks
    VIEWS CHECK PASS

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First full pass (whole run)
     - Second closing run (eebee30)
   * - sign-off verdict
     - FAIL (``rtl``), record not written
     - SIGNOFF PASS, 29 checks, record written
   * - comparison with the RTL
     - 528 registers differ, 299 unmatched
     - pass; 337 of 28,303 points rest on random cycles
   * - global-route overflow
     - 27 tracks (53 on the 1c6c866 layout)
     - 0
   * - global-route wire length
     - 7.97 m
     - 4.42 m
   * - routed wire length (sign-off)
     - 6.55 m
     - 3.38 m
   * - vias
     - 474,766
     - 414,653
   * - scan wire (sum of hops)
     - 3,326 mm
     - 242 mm (the run "Global route overflow and the scan chains")
   * - synthesized cells / registers
     - 45,959 / 8,825
     - 46,207 / 8,899
   * - placed cells without fill (sign-off)
     - 55,985
     - 55,634
   * - standard-cell area
     - 996,802 um2
     - 988,494 um2
   * - setup WNS, slow corner
     - +0.765 ns
     - +0.991 ns
   * - hold WNS, fast corner
     - +0.037 ns
     - +0.103 ns
   * - hold WNS, slow corner
     - +0.096 ns
     - +0.288 ns
   * - slew, capacitance, fanout
     - pass
     - pass (failed at 89f12f4, see above)
   * - power, sign-off
     - 71.4 mW
     - 66.8 mW
   * - IR drop
     - 0.18%
     - 0.18%
   * - DRC, LVS, antenna
     - pass
     - pass
   * - mutants caught
     - 26 of 30, 17 of 20
     - 26 of 30, 19 of 20

Worst paths
===========

From sign-off's path reports of the second closing run (five paths per
group are reported; these are the worst over all groups). The arrival is the
data arrival time at the endpoint, clock latency included::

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

The hold margin is set at the fast corner in mode ``func`` by the write data
of the road table and the result buffer (``u_road_loader.ram_wdata_q``,
``u_fit_lane.w_data`` into the SRAMs' data pins), whose library hold time is
about 0.28 ns; the flow repairs hold to 0.13 ns and routing and extraction
take a few hundredths off that. In mode ``shift`` at the fast corner the
worst hold paths run between road-array registers, at about +0.11 ns.

The worst setup path of mode ``func`` at the slow corner, in full::

    Startpoint: u_fit_lane.u_multiplier_c.multiplicand_q[5]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_fit_lane.u_multiplier_c.low_partial[23]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                        0.0834    0.0032    1.8144 ^ u_fit_lane.u_multiplier_c.multiplicand_q[5]$_DFF_P_/CLK (sg13
         5   38.3858    0.2560    0.5166    2.3310 ^ u_fit_lane.u_multiplier_c.multiplicand_q[5]$_DFF_P_/Q (sg13g2
         4   15.0961    0.1116    0.2493    2.5803 ^ fanout9092/X (sg13g2_buf_1)
       ... 27 more cells ...
         1    5.5862    0.0892    0.1480    8.3258 v _055885_/Y (sg13g2_o21ai_1)
         1   21.0011    0.3083    0.3114    8.6371 ^ _055886_/Y (sg13g2_xnor2_1)
                        0.3084    0.0030    8.6402 ^ u_fit_lane.u_multiplier_c.low_partial[23]$_DFF_P_/D (sg13g2_s
                                            8.6402   data arrival time
       ... capture clock path ...
                        0.0784    0.0015   10.1510 ^ u_fit_lane.u_multiplier_c.low_partial[23]$_DFF_P_/CLK (sg13g2
                                 -0.2500    9.9010   clock uncertainty
                                  0.1363   10.0373   clock reconvergence pessimism
                                 -0.4059    9.6314   library setup time
                                            9.6314   data required time
    -------------------------------------------------------------------------------------
                                            9.6314   data required time
                                           -8.6402   data arrival time
    -------------------------------------------------------------------------------------
                                            0.9913   slack (MET)

.. figure:: ../doc/images/routed.png
   :width: 480

   Routed layout of the second closing run (commit eebee30).
