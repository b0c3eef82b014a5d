=================================
First synthesis and placement
=================================

The whole RTL (all units at full size, ``SLOTS`` = 8) was synthesized with the
flow's synthesis script and placed on the planned floorplan, with the outline
computed from 46% utilization at 1.4 to 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 54,002, of which 9,844 registers
   * - standard-cell area after scan replacement
     - 1,024,550 um2 (planned 650,000)
   * - core from the 46% rule
     - 2,263.68 x 1,617.84 um
   * - placed utilization
     - 47.8%
   * - setup WNS / TNS, slow corner
     - -1.58 ns / -87.2 ns
   * - hold WNS, slow corner
     - -0.58 ns

The design is 69% above the planned 32,000 cells. The units that grew most
against the plan's estimates are the road slots (about 2,000 cells each
against 1,200, mostly their 433 registers with enable multiplexers), the fit
lane (10,600 against 7,000) and the status and configuration units (2,200
each against 800 and 1,500, mostly the nineteen 16-bit counters and 325 bits
of settings). ``SLOTS`` is the only sizing knob, and at its lowest legal
value the design is still far above the plan, so ``SLOTS`` is set to 6 and
the planned size in the specification is corrected (:doc:`slots-six`).

The worst path ran from ``u_fit_lane.u_multiplier_b`` into ``chi2_q``.
Equivalence of the placed netlist with the RTL gave no verdict (exit 2 after
14 minutes without a reset, none after 30 minutes with one); it stays open.
