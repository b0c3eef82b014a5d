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
