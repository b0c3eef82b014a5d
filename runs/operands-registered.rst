=========================================
Fit lane operands registered (placement)
=========================================

The placement of run "SLOTS = 6, placement" failed setup on 96 endpoints,
all in the fit lane and the status unit::

    -1.331 u_fit_lane.u_multiplier_a.low_partial_q[23]/D
    -1.125 u_core_status.enable_q/D
    -0.641 u_fit_lane.u_multiplier_b.low_partial_q[23]/D
       (60 endpoints of u_fit_lane.residual_q between -0.3 and -0.5)

The multiplier path started at a stage register with a load of 0.17 pF and
went through the flat AND-OR operand select and the 16x8 partial products in
one cycle (9.2 ns of arrival). The status path combined twelve busy signals
and a queue count into the clock-gate enable.

Fix, in the RTL only: operands are registered at each multiplier, chosen by
one-hot flags registered a cycle earlier; the multiplier is radix-4 Booth
with its two partial products summed only where the sum is used; row,
residual and chi-square sums are registered before rounding and saturation;
the busy signals are registered before they are combined. The lane takes
one more cycle (27 from entry to the first result word) and 280 more
registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS / TNS at placement, slow
     - -1.374 / -36.65 ns
     - -0.324 / -1.09 ns
   * - synthesized cells (registers)
     - 45,317 (8,522)
     - 45,967 (8,825)
   * - fit lane alone
     - 10,583 cells
     - 11,387 cells
   * - fit latency figure (bench)
     - 27
     - 28

Both columns were placed with the same flow settings (commit 8ba3fc2's
flow). The bench passes all twelve runs, and a private comparison of the old
and new lane over 4,800 random events matched result for result.
