=================
The 130 MHz grade
=================

The 130 MHz grade runs the block at 7.69 ns. Before any change we timed
release 1.2's routed layout at the grade's periods, and then built the
grade's own layout seven times, each run with the fixes that the one before
called for. All figures here are the sign-off's own timing
(``signoff run signoff/koyukuk_tfp_130.toml --only slack,electrical``), read
per path class by ``scripts/path_classes.py`` from the endpoint slacks that
it leaves. The classes are the status unit (G1), the SRAM reads and the
SRAM inputs (G2), the fit lane's multipliers and accumulators, the paths to
and from ports, the rest of the fit lane, and the rest of the block.

Where the grade stood
=====================

Release 1.2's final DEF and netlist (commit 4e93b50, rebuilt byte for byte
by the flow of this job) were timed under ``koyukuk_tfp_130.toml`` with
``-D layout=`` pointing at release 1.2's layout. One endpoint fails:

.. code-block:: text

   FAIL  slack  38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.30471 ns (at least 0),
       u_channel0.u_centroid_queue.count_q[2]$_DFF_PN0_/Q to
       u_core_status.enable_q$_DFF_PN1_/D; 1 of 18213 endpoints miss
   figures: period_ns=7.69 setup_slack_ns=-0.30471 hold_slack_ns=0.063118

Worst slack per class, ``func`` mode, and the endpoints within 0.3 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow (ns)
     - Near
     - Hold, fast (ns)
     - Worst setup endpoint
   * - status unit
     - -0.305
     - 2
     - +0.105
     - ``u_core_status.enable_q`` from a channel queue count
   * - SRAM read
     - +0.141
     - 24
     - +1.996
     - ``u_fit_lane.coord_tbl_rdata[37]`` from the coordinate table
   * - SRAM inputs
     - +3.309
     - 0
     - +0.063
     - result buffer enable
   * - fit multipliers, accumulators
     - +0.279
     - 2
     - +0.123
     - ``u_fit_lane.chi_low_q[26]``
   * - ports
     - +0.402
     - 0
     - +0.109
     - ``u_road_loader.accepting_q`` from ``road_data[29]``
   * - fit lane, other
     - +0.418
     - 0
     - +0.094
     - ``u_fit_lane.row_high_q[24]``
   * - rest
     - +0.420
     - 0
     - +0.089
     - ``u_road_array.rd_pos[45]``

The next status path is ``road_valid`` into ``u_core_status.pulse_q[13]``
at +0.123 ns. Per SRAM, the read slack was +0.141 ns (coordinate table),
+0.218 (road table), +0.250 (matrix table) and +1.46 to +1.97 for the
others; the SRAM inputs had at least +4.03 ns of setup and the registers
after the SRAMs +2.0 ns of hold at the fast corner. The ``shift`` mode has
over 9 ns of setup slack everywhere and the same hold figures, which come
from the scan paths. Hold near 0.3 ns is common (about 15,000 endpoints at
the fast corner, nearly all scan inputs): that is the flow's hold margin at
work, not a class that binds.

Runs of the grade
=================

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route, slow setup
     - Sign-off setup
     - Sign-off hold
     - Worst class
   * - 1
     - the take-pulse register (G1), 117.5 MHz settings
     - +0.217
     - -0.043
     - +0.093
     - fit multiplier
   * - 2
     - SRAM clock lead 0.6 ns asked, repair margins 0.3 (setup) and 0.17
       (hold)
     - +0.240
     - +0.303
     - +0.139
     - SRAM read, fit multiplier
   * - 3
     - lead back to 0.3 ns; registers fed straight from SRAM outputs
       placed at the pins (128)
     - +0.243
     - +0.267
     - +0.123
     - road table read
   * - 4
     - also the registers behind one load-enable gate, with the gate (192)
     - +0.364
     - +0.389
     - +0.108
     - road table read
   * - 5
     - signal pins from the 117.5 MHz grade's table
     - +0.230
     - +0.242
     - +0.112
     - road table read
   * - 6
     - registers behind up to three single-load gates, with the gates (352)
     - +0.280
     - +0.428
     - +0.119
     - road table read, fit multiplier
   * - 7
     - a shorter delay cell at the ``cfg_clk`` root
     - +0.292
     - +0.409
     - +0.133
     - fit multiplier, road table read

Run 1 fixed the status class: its worst path went from -0.305 to
+0.816 ns (``take_q[4]`` from ``road_valid``). The one miss was a fit lane
multiplier, ``u_multiplier_b.multiplicand_q[1]`` to ``high_partial[22]``,
where an ``sg13g2_xor2_1`` drove 77 fF of wire to a register placed far
from its logic (1.01 ns slew, 0.87 ns of delay). Global route had read
+0.217 ns for the same layout, so repair had stopped 0.26 ns short of what
the extraction needed. Run 2 gave repair 0.3 ns of setup in hand, and that
class went to +0.30 ns.

Run 2 also asked for an SRAM clock lead of 0.6 ns. It changed nothing:
the flow hangs each SRAM on a net of its unit's clock tree, and every SRAM
was already on its clock-gate output, the earliest net of the tree, as in
release 1.2. The coordinate table's clock arrived at 1.26 ns against 1.56
for its registers (0.30 ns of lead), and its read met the period by
+0.318 ns, the road table's by +0.326. The read data also crossed long
wires: the coordinate table's ``A_DOUT[52]`` went through a 0.27 ns buffer
to its register. Run 3 therefore returned the lead to 0.3 ns and placed the
registers behind the SRAM outputs at the pins after global placement
(``flow/sram_registers.tcl``). The coordinate table's read went to
+0.720 ns and the matrix table's to +0.794, but the road table's registers
(``st_win``) have a load-enable gate in front and had not moved (+0.267 ns,
an inverter pair over 83 fF before the gate). Run 4 moves a register
together with a single gate that drives only it, which took the road table
to +0.389 ns.

Run 4 went through the whole sign-off with ``SIGNOFF PASS`` (29 checks),
but the drop-in check that ``make signoff-130`` runs after it failed: the
pin placer had put 244 of the 300 signal pins on other tracks of their
edges, up to 43 um away, because it places pins by the netlist's
connections and the grade's netlist differs.

.. code-block:: text

   FAIL PIN geometry: 244 differences
       axi_araddr[10]: moved by (19.200, 0.000) um: Metal2 RECT (813.020 0.000 813.220 0.720)
         (reference: Metal2 RECT (793.820 0.000 794.020 0.720))
       axi_araddr[2]: moved by (43.200, 0.000) um: ...
   dropin: FAIL (1 item)

Run 5 places every signal pin by name where the 117.5 MHz grade's placed
design has it (``scripts/pin_table.py`` writes the table, ``flow/pins_130.tcl``
reads it), and the check passes. The road table's read came out at
+0.242 ns on this layout, 0.15 ns below run 4's. Its path showed why the
registers had not moved: ``A_DOUT[53]`` went through an inverter pair over
78 fF of wire into the load-enable gate of ``u_road_loader.st_win[53]``,
which sat 600 um from the SRAM. That enable is two gates deep in the
synthesized netlist (``nand2`` then ``o21ai``), where run 4 followed one.
Run 6 follows up to three gates that each drive only the next, which moves
352 registers with their gates (every SRAM's read registers) and takes the
road table's read to +0.428 ns. Every class now has at least 0.42 ns of
setup slack at the slow corner, and hold is at least +0.119 ns at the fast
corner.

Run 6 went through a recording run (commit a4693d5) and a release run
(commit 7083401), both ``SIGNOFF PASS``, but its Liberty views showed the
``cfg_clk`` registers clocked about 0.45 ns after the ``clk`` registers.
The grade's ``clk`` tree is shallower than the 117.5 MHz grade's (registers
at 1.43 ns against 1.81 at the tree's estimate), so the gap to the
``cfg_clk`` registers was 0.42 ns, and the one delay cell that the flow puts
at the ``cfg_clk`` root, ``sg13g2_dlygate4sd3_1``, added 0.91 ns. Run 7
takes ``sg13g2_dlygate4sd1_1`` for the grade, which adds 0.53 ns and leaves
the ``cfg_clk`` registers 0.11 ns after the ``clk`` registers:

.. code-block:: text

   clock trees: clk registers at 1.432 ns, cfg_clk registers at 1.010 ns (slow corner)
   clock trees: delay cell 1, cfg_clk registers at 1.538 ns (+0.528)

Run 7's layout is the grade's release layout: its recording run (commit
4a013e9) and the release run of release 1.3 (commit 96ded05) built the same
final DEF byte for byte and printed ``SIGNOFF PASS koyukuk_tfp_130`` (run
record "Release 1.3").
No violation was left for an ECO stage on the routed database, so the grade
has none.

Estimate against extraction for hold
====================================

``make grade130-flow-hold-correlation`` compares the global route's hold
estimate with the sign-off's extraction at every endpoint under 0.3 ns.
On run 1's layout the estimate read hold up to 0.169 ns better than the
extraction, at the coordinate table's data inputs; the margin of 0.17 ns
from run 2 on covers that. On run 4's layout the largest gap was 0.125 ns
(``u_fit_lane.u_coord_ram.u_macro/A_DIN[18]``), on run 6's 0.096 ns
(``u_fit_lane.u_matrix_ram.u_macro/A_DIN[8]``) and on run 7's 0.120 ns
(``u_fit_lane.u_matrix_ram.u_macro/A_DIN[34]``). Run 4's figures:

.. code-block:: text

   fast: 15255 endpoints under 0.3 ns at global route (of 20254 and 22910 reported)
     estimate - extracted (ns): mean +0.0056, median +0.0053, 95% +0.0205, 99% +0.0396, max +0.1249, min -0.0871
     worst extracted slack among them: +0.1075 ns

Not done
========

The two-cycle SRAM read was not built, because the reads met the period
with the registers at the pins. The SRAM clock lead was not raised: that
would take a clock branch of its own for each SRAM ahead of its unit's
clock gate, a netlist change.
