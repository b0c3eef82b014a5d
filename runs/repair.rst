==============
Control repair
==============

Two faults of the control logic sat in the RTL that all four configurations
share. Both were seen in simulation of the 117.5 MHz grade, the 130 MHz grade
and the banked grade, and the repair (``repair/control.patch``) goes last onto
every configuration's RTL copy, so each configuration was laid out once more
(run record "Release 1.9").

A stop took the next road event
===============================

The rule is in the interface, "Control and status" and "Requests that meet"
M8: with RUN low the loader finishes the road event in progress and takes no
word of another event, and an event is never split. We stopped the core 40
cycles after an event A had sent its road words without the last one, then
offered event B (the next tag) ten cycles after the stop's response. B's
first word was taken, and so was the rest of B, with RUN low. A ended at the
cut and completed, B was staged and waited for strips that the upstream,
stopped too, never sent, so IDLE stayed 0: software that stops the core with
its upstream and waits for IDLE waited forever.

The road loader's ready is a register, and it was rearmed while an event was
open whatever RUN was (``accepting_q <= ~hold_next & (open_next | ...)``), so
the word that cut the open event was taken, and the event start had no RUN
term. A registered ready cannot refuse a word by its tag in the cycle that
offers it, so with RUN low the loader now raises ready only after it has
seen that the waiting word has the open event's tag (words of that event
then come at most every second cycle). A waiting word with another tag ends
the open event where it stands (``stop_cut``), the staged event closes with
the road flag once its taken words have entered it (``stop_close``), and
the word stays at the port. The event that the loader starts next gets the
road flag for the cut (``cut_next_q``). With RUN high none of these terms
acts.

The first event after a core reset lost its settings
====================================================

The rule: a core reset keeps the configuration registers, and an accepted
event is processed with the settings, which a stop never changes. We
programmed every setting away from its reset value, reset the core with RUN
kept at 1, let an event's road words in and cleared RUN before its strips
came. The event was fitted with CHI2_THR 0xFFFF and BEAM 0, so no road was
refitted and no beam-spot term was used, and where RUN fell before the
channels started it, they clustered it with T1 8, T2 16, the three-strip
window and the default dE/dx bounds.

A core reset loaded every settings copy (the four channels' shadows and the
fit lane's two event copies) with the register defaults, and a unit copies
the registers at an event start only while RUN and RUNNING are high. Each
channel and the fit lane now take the registers' values on their first clock
edge after the reset (R3), through a register that the reset sets and that
edge clears. The clock gates are open then, and no stream word can be taken
before R5.

Tests
=====

The bench is locked, so the two runs come as a patch of a copy
(``repair/bench.patch``), with cases written by ``model/gen_cases.py
--repair``, as revision 2's checks do. ``stop_cut`` repeats the stop above
four times with random lengths, and then clears and sets RUN twelve times at
random moments in 20 events, about two in five without their last road word.
``reset_settings`` runs six rounds of the core reset above, with the fit
lane or every unit starting the event with RUN low. ``make repair-tests``
runs both on the four repaired copies, and ``make repair-tests-fail`` on
copies made with every patch but ``repair/control.patch``, where the bench
must fail each.

.. list-table::
   :header-rows: 1

   * - Run
     - Without the repair (four configurations)
     - With the repair
   * - ``stop_cut``
     - fails: ``road_ready high at edge 4974 with RUN low``
     - passes, 8,487 cycles; RUNNING read 0 at the first read after B's
       word appeared, IDLE 1 within 72 to 132 edges of A's last strip word
       (bound 128 to 192)
   * - ``reset_settings``
     - fails: ``event 1: unexpected pair ... refit=0``
     - passes, 7,815 cycles
   * - the twelve locked runs, patched bench
     - (not run)
     - pass, logs identical to the runs without the bench patch

Each half of the repair was also taken out by hand: with the loader's part
alone ``reset_settings`` fails, with the settings part alone ``stop_cut``
fails, and with the fit lane repaired but not the channels case (b) fails on
dE/dx. Without ``stop_close`` A's strips are never taken, without the cut
flag B's trailer lacks the road flag, and without ``stop_cut`` RUNNING stays
high; the bench catches each. Taking the tag compare out of ``peek_same``
changes nothing, because ``stop_cut`` closes the open event in the same
cycle, so that compare is redundant and a mutant of it is equivalent.

The locked bench's twelve runs pass on the four repaired copies with the
figures of release 1.8 (fit latency 28 cycles, 4.00 strips per cycle, 16
cycles between roads), and the two new runs are extra benches of each
configuration for the mutant and coverage checks. The documents state the
rules as the repaired design keeps them: interface, "Control and status"
(stop and settings copy), "Resets" (core reset row) and "Requests that
meet" M7 and M8.
