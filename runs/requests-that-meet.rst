==================
Requests that meet
==================

The interface now gives, in its table "Requests that meet" (rows M1 to
M21), the outcome wherever two requests, or a request and a reset, meet on
one register, table, buffer or port, and names the bench step that checks
each. Before this job it gave none for a configuration reset that meets an
AXI4-Lite transfer, and the test plan listed that case as not tested.

The configuration reset
=======================

Read as the reset of the slave alone, the configuration reset cannot keep
the protocol's rule that every accepted request gets one response: it clears
the slave two ``cfg_clk`` edges after the pin falls, together with any
request accepted before and any response still waiting. So ``cfg_rst_n`` is
now specified as the reset of the whole AXI4-Lite interface (interface,
"Configuration reset and the AXI4-Lite master"): the master is reset with
the slave, drops its valids at the fall and abandons its outstanding
transfer, and the integration notes say how to wire the pin. The slave drops
``axi_bvalid`` and ``axi_rvalid`` when its synchronized reset acts, at the
second edge, not at the pin's fall as the protocol asks; the interface says
so, and asks for a pin low for at least two edges. No RTL change follows
from this choice.

Bench steps
===========

The bench's AXI4-Lite master follows those reset rules. New steps, in the
runs that the interface's table names:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Run
     - Rows
     - Step
   * - ``cfg_reset``
     - M12, M14
     - a register write, a table write, a register read and a table read,
       each held up behind a write response that waits on ``axi_bready``,
       first without a reset (accepted exactly at the edge that the
       specification gives), then with the pin falling 0, 1, 2 and 3 edges
       before that edge: never accepted, no response, no effect; the
       waiting response withdrawn by E2
   * - ``cfg_reset``
     - M13, M16
     - the pin falling right after the edge that accepts a register write;
       a write and a read of TBL_ADDR offered at R1, the write accepted
       exactly at R4, the read after the write's response
   * - ``core_reset``
     - M5, M17, M18, M19
     - a COMMAND write during a core reset; every stream transferring at E1
       and E2 of the fourth reset; both resets together, released once in
       each order
   * - ``counters``
     - M3, M4
     - COMMAND clears while the strip streams run, while road words stream,
       while a word that cuts an event waits in the loader, and while
       flagged events leave; STRIPS, ROADS and STICKY within the bounds of
       the rows
   * - ``registers``
     - M2
     - a read offered beside a write that offers only its address, and only
       its data
   * - ``stop``
     - M8, M9, M11
     - RUN cleared at eight offsets around an event's first road word; RUN
       set again while an accepted event's strips are held back; a table
       read and write while the core drains with RUNNING low

The twelve runs stay as they were and only gained steps; all of them took
about 1.1 s of simulation together in the bench check.

Each new check was seen to fail on a faulty copy of the RTL, one patch at a
time in a scratch copy of the repository; the patches are in
``tests/faults`` and say what they break:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Patch
     - Run
     - Failing line
   * - ``write_before_handshake``
     - ``cfg_reset``
     - a response (bvalid 1, rvalid 0) is offered at edge 10009, and the
       write to 060 is not accepted
   * - ``accept_beside_response``
     - ``cfg_reset``
     - the write to 060 is accepted at edge 11017, not at A = edge 11025
   * - ``response_kept_in_reset``
     - ``cfg_reset``
     - the response to 064 that waits when the configuration reset falls is
       valid at edge 10889, after E2 (edge 10887)
   * - ``slave_gate_off_after_reset``
     - ``cfg_reset``
     - the write offered after R1 (edge 10973) is accepted at edge 10981,
       not at R4 (edge 10979)
   * - ``read_beside_half_write``
     - ``registers``
     - the read of 060 is accepted at edge 6365 while the write offered
       with only its address is not yet answered
   * - ``clear_counters_when_idle``
     - ``counters``
     - STRIPS0 reads 154 after a clear accepted at edge 5841 and answered at
       edge 5847; 102 words were taken after the response, 108 after the
       acceptance
   * - ``roads_counted_late``
     - ``counters``
     - ROADS reads 34; 24 non-empty road words were taken after the
       response, 30 after the acceptance
   * - ``clear_sticky_when_idle``
     - ``counters``
     - STICKY reads 101011; the events whose trailers left after it set
       only 001010
   * - ``sticky_masked_by_request``
     - ``counters``
     - STICKY reads 000000, without the flags 000010 of the event after the
       clear
   * - ``command_refused_in_reset``
     - ``core_reset``
     - COMMAND written during the core reset ends with response 10, not
       OKAY
   * - ``road_ready_on_reset_pin``
     - ``core_reset``
     - E1 of the core reset (edge 22514) transfers strips 1111, road 0,
       result 1, not a word on every stream
   * - ``result_data_on_reset_pin``
     - ``core_reset``
     - event 8: result word 00000000 of type 00
   * - ``idle_in_core_reset``
     - ``core_reset``
     - STATUS reads 00000005 with only the core in reset, not CORE_RESET
       alone
   * - ``road_ready_high_after_reset``
     - ``core_reset``
     - road word 67 taken at edge 23260 while RUN is low after both resets
   * - ``loader_stops_mid_event``
     - ``stop``
     - RUNNING stays high after CTRL is cleared at edge 8205, with 3 of the
       event's 5 road words taken
   * - ``loader_arms_without_run``
     - ``stop``
     - RUN cleared at edge 8887 splits the event: 4 of its 5 road words
       taken before RUNNING falls
   * - ``loader_restarts_before_idle``
     - ``stop``
     - road word 95 taken at edge 9697 after RUN is set again, before layer
       0 has taken the last strip word of an accepted event
   * - ``running_before_start``
     - ``stop``
     - STATUS reads 00000002 with RUN set and strip words of an accepted
       event held back; expected IDLE 0 and RUNNING 0
   * - ``table_access_while_busy``
     - ``stop``
     - read of 088: response 00, expected 10
   * - ``table_write_while_busy``
     - ``stop``
     - write of abf2abf8 to 08c: response 00, expected 10

Checks that no realistic patch could make fail alone, each already caught
by an older check that fails first: that a register written just before a
configuration reset reads its reset value afterwards (the first reset's
register reads), that strip and road words taken at E1 and E2 of a core
reset give nothing afterwards (the result checker and the counter
checkpoints), and the table access refused with only the core in reset
(the third reset's table read). That a ready raised before the fall passes
no transfer holds by construction, since the master drops its valids; the
step prints it.

What failed
===========

Two steps of ``counters`` fail on release 1.1's RTL (run record "ECO of
release 1.2"): ROADS read 6 where 5 road words were taken after a clear's
acceptance, and STRIPS0 120 where 118 were. Both counted a word later than
the port took it. The fix is a functional ECO; every run passes on the
patched RTL, and the base variant of the sign-off configuration, which
keeps release 1.1's RTL, lists the failure as open.

Open
====

* The window rows (M3, M4, M7) give an outcome on either side of a window
  of a few cycles and leave the order free inside it. M7 is checked on
  both sides only: the unit's start edge is not visible at the ports, and
  the model gives one result per event.
* M21 is only lightly exercised: with ``SLOTS`` = 6 the ``stalls`` run
  fills the result buffer once, and the lane waits for one cycle.
* M9 is not checked by polling STATUS, which can miss IDLE for the three
  or so cycles between the core falling idle and the loader's first road
  word; the step holds back an accepted event's strips and watches the
  road port instead.
