==================
Mutant check
==================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. The first draw, at commit 377cd68 with ``SLOTS`` = 8, caught
23 of 30 and 16 of 20, against the bars of 26 and 14.

.. list-table::
   :header-rows: 1

   * - Draw
     - General
     - Control
   * - 377cd68, SLOTS = 8
     - 23 of 30
     - 16 of 20
   * - better tests, SLOTS = 8
     - 27 of 30
     - 18 of 20
   * - 7353fd1, SLOTS = 6
     - 26 of 30
     - 17 of 20
   * - 89f12f4, closing run
     - 26 of 30
     - 18 of 20

The survivors of the first draw got these tests: a table write with
``scan_mode`` high that must not reach the table (run ``registers``),
five-strip clusters with outer members on both sides (``cfg_reset``), road
indexes above 255 (``random``), a register read twice after a write to
another register (``registers``), and a D2-only change between events
(``cfg_reset``).

The survivors of the last draw, and why no port-level test shows them:

* The ``scan_out`` gate's input A inverted. Its other input is tied low in
  the RTL until the flow stitches the chains, so the output is 0 either way.
* The result buffer's read enable not held in ``scan_mode``. It acts only
  while words move in ``scan_mode``, where stream results are not defined.
* A road slot's clock-gate test pin stuck at 1. Every slot register has an
  enable or reloads 0 while idle, so an open gate only costs power.
* A redundant term of the fit lane's activity flag (``store_valid_q[0]``): a
  stored result always has its event marked valid until its trailer leaves.
* The channel's D2 compare stuck at 0 in the settings-unchanged test. The
  layer then drains its pipeline at every event boundary, which costs
  throughput (3.8985 strips per cycle in the workload) and changes no
  result. The bench does not check the rate itself; the sign-off goal on
  ``bench_strips_per_cycle`` does, but not inside the mutant runs.
* The channel's table-access stall stuck off. It matters only while a channel
  has an event open, and a table access is refused unless the core is idle.
* A slot window not cleared at a close. The next take reloads it, so only
  the slot's clock stays on.

The draw of the closing run (commit 89f12f4) left six survivors. The D2
compare of the settings test is caught now: the workload run fails below
the specification's 3.99 strips per cycle, and the mutant gives 3.8985. Four
survivors are the ones above (the ``scan_out`` gate's input, the result
buffer's read enable in ``scan_mode``, a slot's clock-gate test pin, the
fit lane's redundant activity term), and the channel's table-access stall is
the one above as well. One is new:

* The fit lane's output bypass (``load_bypass``) stuck at 0. A result of the
  oldest event then waits one cycle in the store before it leaves, so the
  workload's fit latency is 29 cycles instead of 28, within the bound of 30.
  The workload run now also checks the figure against the interface's fixed
  latencies: the lane takes 27 cycles and the channel 7 to 9 where the
  figure counts 8, so the figure must lie between 26 and 28. With the mutant
  put in by hand the run fails at 29 (commit after 89f12f4); the release
  run's draw is the first to include this check.
