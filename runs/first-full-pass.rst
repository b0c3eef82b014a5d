==========================
First full pass to GDS
==========================

The RTL of commit 7d759f2 went through the whole flow (commit 928bafd's
settings): synthesis, floorplan, power grid, scan, placement, clock tree,
timing repair at both corners, global route with 27 tracks of overflow,
detailed route, fill and GDS. The whole sign-off then ran on that layout
(``signoff run signoff/koyukuk_tfp.toml``, commit a22a06f's configuration).

Flow figures
============

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS
     - Slow hold WNS
     - Fast hold WNS
     - Other
   * - global route
     - +1.156 ns
     - +0.183 ns
     - +0.100 ns
     - 27 tracks of overflow, 5.2% of the die above the router's estimate
   * - detailed route
     - 
     - 
     - 
     - 0 violations after 10 passes, 474,766 vias
   * - final report
     - +1.050 ns
     - +0.034 ns
     - +0.021 ns
     - design area 1,655,885 um2, 49% utilization

Detailed routing took seconds, not minutes, and the overflow of global route
left no violation, so the gate between the two now allows 30 tracks.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - lock, design, bench, coverage, mutants, sdc, constrained, exceptions
     - pass
     -
   * - size, equiv, placement, macros, grid, antenna, routing, parasitics,
       corners, slack, clocks, power, ir, crossings, lvs
     - pass
     - IR drop 0.18% on VDD and 0.17% on VSS, against 3%
   * - structure
     - 11 unread inputs
     - the word-address byte offsets and the reserved road-word bits; listed
       under ``[[allow]]`` with the specification's reason
   * - electrical
     - 10 scan ports with no buffer
     - the ports were buffered before the chains were stitched; the stitching
       step now buffers them
   * - gatesim
     - every run failed from an all-ones start
     - the bench took a result word in the cycle before the reset acted; it
       now holds ``result_ready`` low until the resets have been applied
   * - rtl
     - 528 of 8,794 registers differ from the RTL, 299 unmatched
     - open. The flow's own equivalence proves the placed netlist equal to
       the RTL (clock gates as enables, no reset named); the cause of the
       difference in this check has not been found yet
   * - drc
     - pass
     - the kit's deck with the main and extra rules, 74 minutes on the
       3.4 mm2 die; density not checked

Own checks on the same layout
=============================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through all eight chains, tables kept over the shift
     - pass
   * - no control output unknown after reset, final netlist, from X
     - pass (runs workload, core_reset, cfg_reset)
   * - idle over load standard-cell power, typical corner, extracted SPEF
     - 6.4% (3.05 mW idle, 47.41 mW load), against at most 15%
   * - flops behind clock gates
     - 95.5%, against at least 90%
   * - utilization at the floorplan
     - 45.72%

After the fixes (commit 1c6c866's flow, the scan ports buffered), a partial
run on the new layout (``--only structure,electrical,gatesim,equiv,slack,
routing``) passed every item of structure, electrical, gatesim (all twelve
runs on both netlists, from three random starts and from all ones), equiv
and slack.

Excerpt of the whole run on the first layout::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  structure    5 of 6 items passed
            fail unread_input: 11 unread inputs not listed under [[allow]]
    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 10 ports meet logic with no buffer or pad between
    OPEN  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from ones: BENCH FAIL result word ffffffff
    OPEN  rtl          5 of 6 items passed
            fail registers: 528 of 8794 registers' next states differ from the RTL
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed

The whole run's figures include setup slack 0.765 ns, hold slack 0.037 ns
and 71.4 mW of power in the workload's load window.

The other checks (size, equiv, placement, macros, grid, antenna, routing,
parasitics, corners, slack, clocks, power, ir, crossings, lvs, drc, goals)
passed every
item; they printed FAIL only because the pending list still held rows for
them from before the layout existed.
