=====================================
Sign-off's comparison with the RTL
=====================================

The first full pass left sign-off's ``rtl`` check failing: 528 of 8,794
registers' next states differed and 299 RTL registers were unmatched, while
the flow's own equivalence step and sign-off's ``equiv`` (final netlist
against the synthesized one) passed. The failing names were the check's
``points.txt``: ``u_cfg_regs.five_q[0]`` to ``[3]`` differed, the channels'
settings shadows (``u_channel0.dedx1_q`` and so on) and most of the road
loader were unmatched, and the road slots' registers differed.

Cause
=====

We read the candidates one at a time.

* Register names that synthesis drops or merges: ruled out. Synthesis keeps
  every register by name (register policy ``keep``), and every unmatched
  name, such as ``u_channel0.dedx1_q[0]``, is in the final DEF as a flop.
* Undriven signals and a different start state: not examined further,
  because the fix below made the check pass without them.
* Unpacked arrays: the cause. ``u_cfg_regs.five_q`` is declared
  ``logic five_q [4]``. A small module with such arrays, read the way the
  check reads the RTL and simulated from reset, shows that the reader
  flattens an unpacked array with element 0 at the top of the vector:
  ``b[2]`` is element 1 of ``logic b [4]``, and ``logic [1:0] q [4]``
  becomes ``q[7:0]`` with element 0 in ``q[7:6]``. Synthesis named the bits
  by element (``five_q[0]`` is element 0, ``queue_count_q[1][0]`` bit 0 of
  element 1). The check paired ``five_q[0]`` of the netlist with element 3
  of the RTL, so those registers differed, and every register that loads
  from them (the channels' shadows, the road loader, the slots) could no
  longer be matched or differed in turn. The road loader's two-dimensional
  arrays had no partner by name at all (``only in the final netlist:
  u_road_loader.queue_count_q[0][0]``, ``only in the RTL:
  u_road_loader.queue_count_q[0]``).

Fix
===

Synthesis now names the bits of unpacked arrays the way the check's reader
does (the option is in the synthesis script, see ``tools/``). The same small
module synthesized that way puts element 0 in ``q[7:6]`` and ``b[3]``, as
the reader does. No RTL changed. Synthesis warns that seven arrays with
constant indexes (the road array's main positions and dE/dx codes, the
centroid queues' entries, the road loader's tag queue) could be joined or
split by another tool; the check paired them without trouble.

Result
======

.. list-table::
   :header-rows: 1

   * - Layout
     - rtl
     - equiv
   * - first full pass (names by element)
     - 528 differ, 299 unmatched, 335 undecided
     - pass
   * - placed layout of commit 6e59a63's synthesis
     - pass, 392 s; 329 of 28,081 compare points rest on 20,000 random
       cycles (the centroid dividers' sums and the fit lane's products)
     - pass, 25 s

Both rows come from ``signoff run --only rtl,equiv`` on the layout named.
The whole run on the routed layout is in the run table.
