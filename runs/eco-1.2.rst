==================
ECO of release 1.2
==================

The bench's ``counters`` run, extended for the interface's table "Requests
that meet", failed on release 1.1's RTL: after a COMMAND clear in traffic,
ROADS read 6 where 5 road words were taken after the clear's acceptance,
and STRIPS0 read 120 where 118 were (row M3). The road loader counted a
word one register after the port, and each channel counted a word when it
left its two-word input stage, so words that waited there counted after a
clear that came later. ``eco/counts_at_port.patch`` makes both count on the
edge that takes the word at the port. Release 1.1 was signed off, so the
change went in as a functional ECO on its routed database.

How the ECO is made
===================

``make flow-eco`` (``flow/eco.mk``) rebuilds release 1.1's routed layout
from the frozen RTL with the base flow, patches a copy of the RTL, and
synthesizes the copy with the flow's script and settings. Synthesis maps
the whole block anew (its 16 inferred clock gates became 13, and about
7,000 register inputs differ in structure), so ``scripts/eco_cones.py``
compares the routed layout's netlist with the new netlist by function: both
are simulated on 3,072 random patterns from the same values at every
register, macro and port, with ``scan_en`` and ``scan_mode`` low. Six
register inputs compute something else: the count registers of the four
strip streams and of the road stream (``u_core_status.pulse_q[0..3]``,
``pulse_q[13]``) and the status unit's clock-gate enable (``enable_q``),
which ORs every count pulse. Their new cones are copied into the database,
and every net that the layout already carries with the same values is
reused instead of rebuilt. ``flow/eco.tcl`` then deletes the old gates that
nothing reads, places the new ones at the middle of their neighbours and
legalizes them with every other cell locked, checks hold at the moved
inputs against the flow's margin of 0.12 ns, routes the touched nets again
incrementally, repairs antennas, refills the rows, and writes the database
that the flow's final stage and GDS step finish as the variant ``eco``.

Runs
====

First run (commit a26e564)
    The ECO reused nets by the names of the gates that drive them in the
    base synthesis. The stage ran in under two minutes, but the sign-off of
    the result failed: ``equiv`` and ``rtl`` found that
    ``u_core_status.enable_q``'s next state differs from the new synthesis
    and the new RTL, gate-level simulation of the final netlist failed in
    ten runs (``checkpoint 0: CLUSTERS3 reads 58 (response 00), expected
    60``), and ``electrical`` found ``strip2_data[23]`` meeting logic
    without a buffer. The layout's repair had rebuilt an inverter of the
    enable's cone (``_041750_``): it kept its name, but its input became the
    inverse of synthesis's, so the reused net carried the inverse too. And
    the port's only load was a hold delay cell, which the ECO did not
    follow to the net that the logic reads. ``crossings`` also failed,
    on a configuration fault of the same commits (``related_clocks`` had
    slipped under ``[vars]``).

Second run (commits e3011b8, 250f695)
    The edits are now worked out against the routed layout's own netlist,
    and a port is followed through its buffer and hold cells. The final
    netlist then matched the new synthesis at all 8,899 register inputs on
    the random patterns, and the whole sign-off of the variant passed but
    for ``record``, which had no figures of the variant yet (build of
    commit 2d6de2e's flow; the figures below are from it).

What the ECO changed
====================

From the ECO stage's log and the sign-off's ``frozen`` check::

    ECO: 61 gates added, 14 removed, 6 inputs moved
    ECO: hold slack at u_core_status.enable_q$_DFF_PN1_/D: 0.415516
    ECO: hold slack at u_core_status.pulse_q\[0\]$_DFF_PN0_/D: 0.561514
    PASS  frozen       9 of 9 items passed

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - ``frozen`` figure
     - ECO
   * - cells added (61 logic gates, no hold or buffer cell)
     - 61
   * - cells removed (old count and enable gates)
     - 14
   * - cells resized
     - 0
   * - start cells moved
     - 0
   * - nets routed again
     - 189
   * - placed cells without fill, tap and decap (release 1.1: 52,246)
     - 52,293

Every item of ``frozen`` passed: ports, pins, pin order, outline, clock
tree (cells, places, sinks), placement of every start cell but the 14
listed, and the wires and vias on TopMetal1 and TopVia1.

No hold cell was needed: every moved input had more than the margin
(0.39 to 0.56 ns at the global-route estimate). The legalizer moved two new
gates more than 12 rows from their starting place (``eco_6`` by 59 um),
since the rows near the status unit are full. The detailed router started
from 49 violations on the touched nets and ended with none after two
passes; the antenna repair found 4 violations on new nets, mended with 5
jumpers, and the final check found none.

Slack before and after
======================

Worst slack in each mode and corner, from the sign-off's path reports
(``scripts/path_excerpts.py``), release 1.1's release run against the ECO's
sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 14 24 20 20 22

   * - Mode
     - Corner
     - Check
     - Release 1.1 (ns)
     - ECO (ns)
   * - func
     - slow_1p08V_125C
     - setup / hold
     - +0.961 / +0.257
     - +0.515 / +0.257
   * - func
     - typ_1p20V_25C
     - setup / hold
     - +2.350 / +0.141
     - +2.161 / +0.141
   * - func
     - fast_1p32V_m40C
     - setup / hold
     - +2.941 / +0.063
     - +2.862 / +0.063
   * - shift
     - slow_1p08V_125C
     - setup / hold
     - +9.146 / +0.355
     - +9.141 / +0.355
   * - shift
     - typ_1p20V_25C
     - setup / hold
     - +10.309 / +0.198
     - +10.306 / +0.198
   * - shift
     - fast_1p32V_m40C
     - setup / hold
     - +10.952 / +0.089
     - +10.951 / +0.089

The new worst setup path is the ECO's own: the clock-gate enable of the
status unit, now an OR tree of 46 new gates spread over the channels'
area, from ``u_channel0.u_centroid_queue.count_q[2]`` to
``u_core_status.enable_q`` (+0.515 ns, arrival 9.13 ns), and at the other
corners from ``road_valid`` to that enable and to the road count register.
Hold is unchanged at every corner.

.. figure:: images/eco-1.2-cells.png
   :width: 480

   The ECO's gates (highlighted) among the cells of the channels and the
   status unit, west half of the core (``make flow-eco-picture``).

Weaknesses and what was not run
===============================

* The enable's cone was taken over whole from the new synthesis (46 of the
  61 gates), where a hand patch would have replaced the four strip and one
  road pulse terms of the old OR tree. That cost about 0.45 ns of setup on
  that path, which still meets timing.
* Random simulation chose what to patch and what to reuse; the proof is the
  sign-off's ``equiv`` and ``rtl`` checks of the patched netlist against
  the new synthesis and the new RTL, which passed.
* The detailed router was free to touch other nets' wires while it routed
  the changed ones; the frozen check holds the ports, pins, outline,
  clock tree, placement and the TopMetal1 grid, not every signal wire.
* The stage's hold mending (delay cells before a moved input below the
  margin) did not run here, since every moved input had slack to spare; it
  is untried.
* ``flow/eco.tcl`` has its own net-driver lookup beside the one in
  ``flow/cts_post.tcl``; they stay apart because the base flow's scripts
  stay as release 1.1 froze them.
* The status unit's count registers now read the strip and road streams'
  valid and empty bits through a few gates, against the design's rule of a
  register next to each pin; the port budgets are met on those paths.
