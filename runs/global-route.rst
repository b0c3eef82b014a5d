=====================================
Global route: overflow and its causes
=====================================

The first clock tree and global route (RTL of commit b9643fe's era,
placement density 0.55, TopMetal1 straps 4 um wide every 60 um) gave:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Run
     - Overflow (tracks)
     - Slow setup (ns)
     - Slow hold (ns)
     - Hot die area
   * - first, stock reserves 0.65 / 0.5 / 0.15
     - 35,077
     - -0.264
     - 0.202
     - 2.6%
   * - reserves 0.45 / 0.35 / 0.1
     - 3,808
     - -0.264
     - 0.202
     - 7.7%
   * - channel bands fenced, density 0.45
     - 36,932
     - not read
     - not read
     - 13.0%
   * - no fences, density 0.45
     - 4,417
     - +0.610
     - 0.196
     - 6.8%
   * - TopMetal1 straps 2.2 um every 90 um
     - 243
     - +1.158
     - 0.159
     - 5.1%

Usage per layer showed the cause: Metal2 and Metal4, the vertical layers,
were at 60% and 58% while Metal3 and Metal5 were at 32% and 19%. Every
TopMetal1 strap drops a via stack onto every rail, and under a 4 um strap the
stacks close Metal2 and Metal4 to vertical wires; at a 60 um pitch for each
net that took 13% of the vertical tracks. Narrower straps at a wider pitch
take about 5%, and the overflow fell from 4,417 to 243 tracks. The remaining
overflow lies where the four channels' wires cross the west column at
mid-height, next to the road array's bus entry.

Fencing each channel's cells into its band made it worse: synthesis is flat,
so only the named registers joined the fences, and their logic stayed
outside, with 6,113 nets crossing the column's east edge. The fences were
taken out again.

The slack improvement between the fourth and fifth rows is the fit lane's
new operand registers (run "Fit lane operands registered").
