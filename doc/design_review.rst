=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who saw only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second reading of the
plan against the requirements later added the cases S1 to S5, and the work
on requests that meet (release 1.2) the cases S6 to S8. The plan of the
130 MHz grade (specification, "The 130 MHz grade") was reviewed the same
way and gave G1 to G5, and the plan of the compact derivative
(specification, "The compact derivative") D1 to D5, and the plan of the
banked 130 MHz grade (specification, "The banked 130 MHz grade") B1 to B5,
and the plan to extend the bench's ``registers`` run to both halves of every
table (release 1.6; specification, "Bench runs") E1 to E5. The plan of the
spare cells (release 1.7; specification, "Spare cells") gave four findings,
S1 to S4 of the spare-cell plan, which stand in a table of their own at the
end so that they are not taken for the earlier S1 to S8.
This table keeps
the result. The test or run named in the last column is the one that must
show the fault fixed. At the first full pass (RTL frozen at commit 7d759f2)
every bench run named here passes, the fit lane's latency assertion holds
in every run and the latency figure is 28 cycles; the floorplan check, the
macro and grid checks and the hold slack at the SRAM pins pass on the routed
layout; and the scan shift simulation reads the tables back unchanged. No
finding is listed as a miss.

At the closing run (commit eebee30, run record "Closing the block") every
bench run named here passes again in sign-off's bench check, on the final
netlist in its gate-level simulation, and in the four-state known-output
runs of ``workload``, ``core_reset`` and ``cfg_reset``. The runs
``core_reset`` and ``cfg_reset`` now also assert each reset in mid-traffic
and make an access at the first edge after it (R3, S3). ``cfg_reset`` found
that a table write on its way when the configuration reset falls was lost,
against R4's fix; the RTL change of commit 2480e5d mended it. The
floorplan, macro, grid, clock and timing checks that cover R9 to R11
pass on the routed layout, with hold at the SRAM pins at +0.103 ns at the
fast corner. The fit-latency goal (R6) reads 28 cycles, the size check
(R8, R11) 46,207 synthesized cells, and the own scan check (R12) shifts
all eight chains and reads the tables back unchanged. The release run of
release 1.1 (commit a38fffd, run record "Release 1.1"), on the same RTL
with the flow's area and power recovery, passed the same checks, with hold
at the SRAM pins at +0.063 ns at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With many roads per event the fit lane falls behind the channels. A
       layer that runs one event ahead closes into slots whose hits are not yet
       read, so roads are fitted with the next event's hits, and under result
       backpressure the channels keep taking events without bound.
     - serious
     - Two hit sets per slot. A layer's close waits while its target hit set
       is unread, so a full result buffer stops the fit lane, the close, the
       channel and ``stripN_ready`` in turn.
     - bench run ``test=stalls``
   * - R2
     - After a core reset or a lost delimiter the streams stay out of step for
       good, and an event without roads leaves no trace in the output.
     - serious
     - Every stream word has a 3-bit tag and last and empty flags. Streams are
       matched by tag, out-of-step words are discarded or the event is closed
       early, and every event ends with a trailer.
     - bench runs ``test=tags``, ``test=core_reset``
   * - R3
     - Table accesses complete with OKAY while the core is held in reset and
       never reach the SRAM, and a reset can cut an SRAM write short.
     - serious
     - A synchronized core-in-reset flag turns table accesses into SLVERR, and
       the core reset is synchronized in assertion and release, so SRAM
       controls change only on clock edges.
     - bench run ``test=core_reset`` (reset during table loading, read-back)
   * - R4
     - A configuration reset or a register write in mid-event changes an
       event that is already running, possibly between clock edges.
     - serious
     - Units copy their settings into shadows at their own event start, and
       only while the core runs. Configuration registers reset on
       ``cfg_clk``.
     - bench run ``test=cfg_reset``
   * - R5
     - Counters on ``cfg_clk`` miss or merge one-cycle core events, and a
       ``cfg_clk`` command pulse lasts two core cycles.
     - serious
     - Counters and sticky flags live in the ``clk`` domain and are read as
       levels. A command is a toggle that acts on one ``clk`` edge.
     - bench run ``test=counters``
   * - R6
     - The fit, written with weighted sums before the matrix product, needs
       about 54 products a road and misses the 30-cycle bound.
     - serious
     - The fit uses ``p = M . dphi`` with 30 products a road, and the lane's
       schedule sizes the multipliers.
     - goal ``bench_fit_latency_cycles``; the fit lane's latency assertion in
       every run
   * - R7
     - With a new road every 16 cycles and up to 30 cycles of latency, a refit
       either stalls the lane or reorders results.
     - minor
     - A refit takes the next free entry. Results may leave out of road order
       within an event, each carries its road identifier, and the trailer
       comes last.
     - bench run ``test=refit``
   * - R8
     - The locked cell ceiling lets the design grow to three times the plan.
     - not adopted
     - The ceiling is twice the plan because synthesis settings alone move the
       count by half. ``SLOTS`` holds the size, and the placed count is
       reported with every run.
     - cell counts per unit at the first synthesis; placed count in the run
       table
   * - R9
     - Two 512x64 tables and the channel column do not fit on the north edge.
     - serious
     - One 512x64 table per long edge. The result buffer lies in the north-east
       corner, the coordinate table stands on the east edge, the matrix table
       lies on the south edge.
     - floorplan picture and the CI floorplan check
   * - R10
     - A turned SRAM has its Metal4 supply bars parallel to the Metal5 straps,
       so its supply pins may miss the grid.
     - serious
     - The channel tables stay unturned. The standing coordinate table gets a
       macro grid whose TopMetal1 straps cross every bar group.
     - ``signoff run --only macros,grid`` on the first grid
   * - R11
     - The cell estimates and the sizing rule disagree, and the SRAM input
       hold is not budgeted.
     - minor
     - The sum is corrected, ``SLOTS`` is set on the placed count, and the
       SRAM clocks are planned early with the remaining hold cells budgeted.
     - first synthesis and placement counts; hold slack at the SRAM pins in the
       first full pass
   * - R12
     - In scan shift the SRAM enables come from scan flops and can write the
       tables.
     - minor
     - ``scan_mode`` holds every SRAM enable low in the SRAM wrappers.
     - scan shift simulation followed by a table read-back
   * - S1
     - A stop or configuration reset in traffic: events already started are
       fitted with the default settings, and an event whose roads are staged
       is stranded, so either the core never becomes idle or it runs later
       with stale windows.
     - serious
     - Only the road loader obeys a stop, at its event boundary. Every event
       whose roads were accepted completes, strips included. Shadows are held
       while the core is stopped, and a restart after RUNNING has fallen waits
       until the core is idle.
     - bench run ``test=stop``
   * - S2
     - One event missing on a strip stream puts that stream out of step for
       good, or hangs the block, or pairs event 12's hits with event 4's roads
       through the 3-bit tag.
     - serious
     - Tags are compared modulo 8. A word of an older event is discarded
       without closing the layer. A word of a newer event is held, and the
       missing event is closed as empty with its layer flag set.
     - bench run ``test=tags``
   * - S3
     - An asynchronous reset assertion just before a clock edge loads part of
       an SRAM address and write enable, so a table that must survive a core
       reset is corrupted.
     - serious
     - Both reset synchronizers assert and release on their clock edge, so
       every path from the reset is timed. A table access that a core reset
       interrupts ends with SLVERR.
     - bench run ``test=core_reset``; recovery and removal in sign-off timing
   * - S4
     - A refit of an event's last road finishes after the next event's first
       result, which is then read as part of the earlier event.
     - serious
     - Refits have priority at lane entry, and a result of a later event is
       held until the earlier event's results and trailer are written.
     - bench run ``test=order``
   * - S5
     - After a core reset the result reader can lose word alignment, and an
       event cut by the reset looks complete.
     - serious
     - Every result word carries a two-bit type (first, second, trailer), and
       the first event accepted after a core reset has the after-reset flag
       in its trailer.
     - bench run ``test=core_reset``
   * - S6
     - A configuration reset meets an AXI4-Lite transfer on its way. The
       slave clears a request that it has just accepted, or a response that
       waits on its ready, and the master that issued it waits forever.
     - serious
     - ``cfg_rst_n`` is the reset of the whole AXI4-Lite interface, so the
       master is reset with the slave and abandons its outstanding transfer.
       The interface gives the protocol's reset rules that follow, and the
       integration notes say how to wire the pin. Rows M12 to M16 of the
       table "Requests that meet" give every case.
     - bench run ``test=cfg_reset`` (rows M12 to M16)
   * - S7
     - Where two requests, or a request and a reset, meet on one register,
       table or port, the interface gives no outcome, so neither software nor
       the bench knows what to expect.
     - minor
     - The interface's table "Requests that meet" (M1 to M21) gives each
       outcome, or that the order is free, and names the step that checks it.
     - the bench runs named in that table
   * - S8
     - A COMMAND clear written while streams run counts words that the
       ports took before it, because ROADS counts a word one register after
       the port and STRIPS when it leaves the channel's input stage.
     - minor
     - Both count on the edge that takes the word at the port, as a
       functional ECO of release 1.2 (specification, "ECO of release 1.2").
     - bench run ``test=counters`` (row M3); the sign-off's ``frozen``,
       ``equiv`` and ``rtl`` checks of the ECO
   * - G1
     - At 7.69 ns the worst path of release 1.2's layout is not an SRAM
       read but a channel's queue count into the status unit's clock-gate
       enable (7.995 ns, -0.305 ns), and ``road_valid`` reaches the same
       enable through logic with only the 3.39 ns that its port budget
       leaves.
     - serious
     - The status unit registers the strip and road take pulses, and a
       clear empties that register on its own edge, so every word taken
       after a clear's acceptance is still counted; STRIPS and ROADS count
       one edge later in this grade (interface, "Grades").
     - the grade's sign-off timing (run record "The 130 MHz grade", status
       class) and bench run ``test=counters`` on the grade's RTL
   * - G2
     - The SRAM read floor is about 7.36 ns (6.48 ns access, 5% derate,
       setup and uncertainty), not 7.1, and the SRAM clocks already lead
       their registers by 0.30 to 0.45 ns, leaving +0.14 ns (coordinate
       table) and +0.22 ns (road table) at 7.69 ns.
     - serious
     - A larger lead was asked for and not reached: each SRAM clock already
       hangs on its unit's clock-gate output, the earliest net of the
       unit's tree. The registers after the SRAMs are placed at the SRAM
       pins instead, which removes the long read-data wires. No two-cycle
       read is used.
     - the grade's sign-off slack at every SRAM output register and input
       pin (run record "The 130 MHz grade", SRAM classes)
   * - G3
     - The SRAM datasheets and Liberty files give a minimum pulse width and
       no minimum cycle time, and a 512x64 table's access is 84% of 7.69 ns,
       so nothing shows that the tables cycle at 130 MHz.
     - serious
     - Stated as an open item of the grade; no figure is made up for it.
     - integration notes, "The 130 MHz grade"; release record of release 1.3
   * - G4
     - A maximum on die area alone passes a die of another shape, with
       moved pins or straps, and the TopMetal1 straps' gap fixes the
       coordinate table's place.
     - serious
     - The locked die-area goal has a minimum too; the grade keeps the
       outline, macro places, pins and grid scripts of the 117.5 MHz grade,
       and a check of the project's own compares the two LEF views.
     - the drop-in check (``make dropin-check-130``), seen to fail on a LEF
       with one pin moved (``make dropin-check-130-test``)
   * - G5
     - The IR-drop limit gives the block all 3% of the supply.
     - minor
     - Not adopted: the requirements set 3% on each rail for this macro as
       for the 117.5 MHz grade, and the integration notes already tell the
       chip that its own drop comes on top.
     - the grade's sign-off ``ir`` check
   * - D1
     - The outline script rounds the core to sites and rows from each
       build's cell area. Release 1.2's netlist is larger than the frozen
       one, and one more site column gives 361 rows and a die of
       2,670,000.3 um2, over the derivative's limit.
     - serious
     - The specification fixes the core at 1,906.56 x 1,360.80 um, and the
       flow reads those figures; the outline script only reports its own
       figure (1,911.36 x 1,364.58 um for release 1.2's netlist).
     - the sign-off's die-area goal and the utilization check on the
       derivative's layout; the floorplan check's die item
   * - D2
     - Placement binds, not routing: the 40 um halos leave the cells about
       58% of the rows, against 39% in the grades, and Metal2 and Metal4
       carry about a fifth of their tracks since the scan chains follow the
       placement.
     - serious
     - Halos, density and padding are chosen from the derivative's own
       placement and global route; the straps keep 2.2 um every 90 um.
     - the derivative's placement and global-route record (run record
       "The compact derivative", runs 1 and 4: density, per-layer usage,
       overflow 0)
   * - D3
     - The hold margin and the ``cfg_clk`` root delay cell of the grades do
       not carry over, since the estimate's optimism and the tree depend on
       the layout.
     - serious
     - The derivative measures the estimate-to-extraction hold gap and its
       clock tree on its first routed layout and sets the margin and the
       delay cell from them.
     - the hold correlation of run 1 (run record "The compact
       derivative") and the derivative's sign-off hold slack in both modes
       at every corner
   * - D4
     - The macro script puts the road table a fifth of the core from the
       west edge, 37.9 um from the result buffer, less than one halo, and
       the floorplan check requires that fifth.
     - minor
     - The road table ends one halo west of the result buffer; the macro
       script and the floorplan check take that place from the same
       settings.
     - the derivative's floorplan check, seen to fail on a road table moved
       by 20 um (``make compact-floorplan-check-test``), and its first
       floorplan picture
   * - D5
     - With the RTL unchanged, the derivative's views would carry the
       grades' cell name ``koyukuk_tfp``, so a chip could take its smaller
       layout for the grades' macro.
     - minor
     - The derivative's hand-off views carry the cell name
       ``koyukuk_tfp_compact`` and file names of their own, and the
       integration notes give its size.
     - the derivative's views check, which reads that name and fails on a
       LEF with the other one (``make compact-flow-views-check-test``)
   * - B1
     - The channel between two stacked banks was sized from the 140 nets
       that leave it. The flow keeps cells 40 um from an SRAM and places
       the read registers just outside the halo, so a channel under 91.34
       um holds no register and no tie, and the registers land past the
       channel's end, far from some data pins.
     - serious
     - The channel is at least two halos and three rows, and is sized from
       the cells that it holds (five rows, 102.66 um); the banks face the
       channel, chosen from the read paths of both facings at placement.
     - the grade's floorplan check (no cell in a halo, five rows in each
       channel) and the read slack of every bank at the slow corner (run
       record "The banked 130 MHz grade", ``make banked-flow-sram-reads``)
   * - B2
     - A second standing coordinate bank cuts more straps and fails the
       drop-in, no edge has room for two banks side by side, and the south
       edge east of the AXI pins is shorter than two matrix banks.
     - serious
     - The coordinate stack moves to the north edge beside the road stack,
       the result buffer stands in the straps' gap on the east edge, and
       the matrix stack lies in the south-east corner; the specification
       gives the arithmetic of every edge.
     - the drop-in check on the grade's LEF (``make dropin-check-banked``),
       the floorplan check with its test on a moved and an unmirrored bank
       (``make banked-floorplan-check-test``), and the IR check read at the
       cut straps
   * - B3
     - About 49% utilization fails both utilization checks, which expect
       46%.
     - minor
     - The specification derives 49.3% (49.32%) and the configuration's
       checks hold it to that figure as target and minimum.
     - the own utilization check and the CI floorplan check of the grade
   * - B4
     - No test reaches the second bank under a reset or a scan shift: the
       locked scan bench reads back addresses 0x011 and 0x0AB, and the
       locked core-reset case writes neither the road nor the matrix table
       above 255.
     - minor
     - The scan check's enable probes watch every SRAM enable of the
       netlist, the second banks' among them; a bench run of the
       configuration's own resets the core in mid-access on the second
       bank of the road and matrix tables and accesses it in the first
       cycle after; faults of the bank select are planted. The locked
       files stay as they are.
     - the own scan check on the grade's final netlist, the grade's own
       bench run, and the configuration's ``[[fault]]`` entries
   * - B5
     - Three statements were wrong: 5.39 ns is 70.2% of 7.69 ns, not within
       70%; the straps' gap runs from y = 461.83 to 1,329.59 um and x from
       1,998.98 um; and cells under cut straps are fed through the Metal1
       rails from the next strap pair.
     - minor
     - The specification states the figures as measured (5.39 ns from the
       Liberty table is 70.2%) and the IR check is read at the cut straps.
     - the specification, "The banked 130 MHz grade", and the sign-off's
       IR results read at the two places (run record "The banked 130 MHz
       grade")
   * - E1
     - Written as one-entry runs, the pairs, crossings, wraps and their
       read-backs would take about 354 script steps, and ``registers``
       already holds 727 of the 1,023 that the locked testbench reads.
     - serious
     - The pairs are one table group, written with one load step and read
       with one read-back step; only the crossings and wraps are script
       steps.
     - the extended ``registers`` run, passing on the RTL and the netlists
       of every configuration at 874 steps (release record "Release 1.6";
       ``tests/model/test_registers_case.py`` holds the step count under
       1,024)
   * - E2
     - ``registers`` ends with RUN set, and a table access is refused unless
       IDLE is high and RUNNING low, so an appended load would end with
       ``SLVERR``.
     - serious
     - The added part first clears RUN and polls STATUS for IDLE high and
       RUNNING low.
     - the extended ``registers`` run
   * - E3
     - The fit lane reads words 0 to 11 of a matrix set only, and words 12
       to 15 hold 0 in every generated set, so a write that spills between
       those entries shows neither in the lane nor at an AXI read of zeros.
     - minor
     - The pairs carry random words that differ between the halves and are
       read back over AXI; no claim rests on the lane's reads.
     - the extended ``registers`` run, and the six bank-enable faults caught
       by the locked runs (``make banked-enable-faults``)
   * - E4
     - The cause of the survivor was misstated: the lost writes in
       ``scan_mode`` already catch a bank enable stuck at 1 in both road
       banks, both coordinate banks and the second matrix bank, and every
       case writes the coordinate table through address bit 8; only the
       matrix table's first bank was uncovered.
     - serious
     - The cause is stated so, and a lost write below matrix entry 256
       (entry 33) stands beside the pairs.
     - the banked grade's mutant count at a release from the locked runs
       alone (``make banked-mutants-locked`` and release 1.6's release run),
       and ``make banked-enable-faults``
   * - E5
     - Release 1.5's record says that no locked case writes the matrix
       table's second bank, the README that only ``bank_reset`` catches the
       survivor, and the pending row would stay with nothing failing under
       it.
     - minor
     - Release 1.5's record carries a marked correction, the README is
       rewritten, and the pending row goes with the passing release run.
     - release record "Release 1.6" and the pending list of the sign-off

Review of the spare-cell plan
=============================

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The own scan check fails when the netlist's scan flops differ from
       the chain file, and the islands add 136 ``sg13g2_sdfrbpq_1`` outside
       every chain, so ``make signoff`` would fail on a layout that the
       sign-off passes.
     - serious
     - The spare stage writes its list of spare flops, and the scan check
       accepts exactly those outside the chains, each only while its CLK is
       on a tie cell.
     - the own scan check in release 1.7's release run (136 listed flops
       accepted), and its cases ``spare_on_clock`` and ``unlisted_spare``
       (``make spares-scan-test``), which fail as they must
   * - S2
     - The core reset and ``scan_en`` trees are built at the fanout limit of
       8, with almost no free load on their leaf nets, so a spare flop could
       not be reset or scanned by metal alone.
     - serious
     - Each island has one buffer in front of one load of the nearest
       core-reset leaf net and one of the nearest ``scan_en`` leaf net, both
       nets staying at 8 loads, and its flops take RESET_B and SCE from them.
       The nearest gated clock leaf with a free load within 100 um is listed;
       24 islands without one serve combinational changes only.
     - the islands check (``make spares-islands``: every island complete,
       its loads and clock leaf read from the final DEF) and the sign-off's
       ``equiv``, ``rtl``, ``gatesim`` and ``slack`` on the final netlist
       of release 1.7
   * - S3
     - The frozen check kept less than variant ``eco`` does (no TopMetal1
       and TopVia1), and an incremental route of the tie nets can move
       neighbouring wires and clock trunks against a hold margin of
       +0.063 ns with no repair step.
     - serious
     - ``[frozen]`` keeps TopMetal1 and TopVia1. Only the new and split
       nets are routed, every other net held as special wires, on island
       sites that no start Metal1 wire crosses. The incremental route, tried
       first, had rerouted 208 start nets (17 clock leaves); the held-net
       route reroutes none.
     - the frozen check's 528 rerouted nets, the routed ones exactly, and
       setup and hold beside release 1.2's (run record "Spare cells")
   * - S4
     - A 200 um grid leaves up to 250 um to the nearest island with the
       50 um allowance, and more beside dropped points; the island size was
       undercounted.
     - serious
     - The reach is stated as 250 um, and the stage adds an island where
       cells are still beyond it (three were needed). An island is 21 cells
       and 290.3 um2 with its six ties and two buffers.
     - the reach check (``make spares-islands``: farthest cell 235.7 um)
       and its test on a layout with nine islands removed
       (``make spares-islands-test``)

Review of the revision 2 plan
=============================

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - A revision 2 patch in ``eco/`` would reach variants ``eco`` and
       ``spares``, the 130 MHz grade, the compact derivative and the banked
       grade: each would read version 2 and fail the locked bench's ID
       check, and variant ``eco``'s synthesis would change, so release
       1.7's layout could no longer be rebuilt. A bench patch there would
       stop every build, whose copies hold ``rtl/`` only.
     - serious
     - Revision 2's RTL and bench patches stand in ``eco/version2/`` and
       are applied after ``eco/*.patch`` to a copy of ``rtl/`` and ``tb/``
       for variant ``version2`` alone.
     - the release runs of the other three configurations with their DEFs
       unchanged, and variant ``spares``' final DEF rebuilt as b7f62546 on
       the way to revision 2 (release record "Release 1.8")
   * - V2
     - The rule that a register behind a clock gate loads in every cycle in
       which its input changes needs the gate's enable, which the bench may
       not reach.
     - minor
     - The assertion ``results_gate_open`` stands in ``result_out``, the
       unit that owns the gate: on every edge on which ``busy`` differs
       from the register, the gate is on.
     - the bench's twelve runs on revision 2's RTL, and a copy whose gate
       enable leaves out the output register's valid, on which the
       assertion fires in all twelve runs
   * - V3
     - The metal stage synthesizes nothing, and variant ``spares`` names
       release 1.2's synthesis, so equivalence and the gate-level runs
       would compare the changed layout with a version 1 netlist.
     - minor
     - Revision 2's RTL copy is synthesized as variant ``eco``'s is, and
       that netlist is the variant's ``files.synth``.
     - the sign-off's ``equiv`` and ``gatesim`` of
       ``koyukuk_tfp-version2``
   * - V4
     - The plan said that synthesis had swept the result unit's ``busy``;
       it feeds the unit's own clock-gate enable, so the gate stays on for
       one edge after ``busy`` falls, which loads the 0.
     - fact
     - The plan takes ``busy`` as it stands. In the routed netlist it is
       not a net of its own (synthesis merged it with ``w_valid`` into the
       enable), so the stage builds it from three layout nets with two
       spare gates, proved equal over its 13 registers.
     - the assertion of V2, and the sign-off's ``rtl`` check of the final
       netlist against revision 2's RTL
