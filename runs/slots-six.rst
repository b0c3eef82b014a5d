=====================
SLOTS = 6, placement
=====================

With ``SLOTS`` = 6 (commit 5cd22c7) the flow gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - SLOTS = 8
     - SLOTS = 6
   * - synthesized cells (registers)
     - 54,002 (9,844)
     - 45,317 (8,522)
   * - cell area after scan
     - 1,024,550 um2
     - 873,967 um2
   * - core at 46%
     - 2,263.68 x 1,617.84 um
     - 2,160.00 x 1,542.24 um
   * - placed cells (without fill and tap)
     -
     - 52,457, of which 15,950 buffers and inverters
   * - setup WNS / TNS, slow
     - -1.58 / -87.2 ns
     - -1.33 / -36.2 ns
   * - hold WNS, slow / fast
     - -0.58 ns / not read
     - -0.58 / -0.24 ns

Cells per unit, each synthesized alone with the same settings
(``tools/unit_cells.sh``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Plan
   * - ``strip_channel``, each of 4
     - 3,376
     - 570
     - 2,500
   * - ``road_array`` with 6 slots
     - 13,779
     - 3,242
     - 7,200
   * - of it, ``road_slot``, each
     - 1,981
     - 433
     - 1,200
   * - ``road_loader``
     - 1,221
     - 330
     - 500
   * - ``fit_lane``
     - 10,583
     - 1,428
     - 7,000
   * - ``result_out``
     - 667
     - 173
     - 500
   * - ``cfg_regs``
     - 2,168
     - 419
     - 1,500
   * - ``core_status``
     - 2,191
     - 418
     - 800

The 96 failing endpoints at placement are all in the fit lane (the
multipliers' first stage behind a flat operand select, worst -1.33 ns, and
the sums after the second stage into ``residual_q``, ``b_q``, ``kappa_q`` and
``phirel_q``) and in ``core_status`` (the idle and clock-enable logic, -1.13
ns). The fix goes into the RTL: operands one stage earlier, replicated select
registers, and registered busy terms.
