======================
Koyukuk-TFP: fit lane
======================

The fit lane takes the roads of each closed event from the road array, fits them as
:doc:`algorithm` describes and writes two result words per road and one trailer per event to the
result buffer. A road enters the lane at most every 16 cycles and its first result word leaves 26
cycles after it entered, so two roads are in the lane at once. We keep this safe by giving every
step of a road a fixed cycle, chosen so that each table and each multiplier is used by one road
within a window of fewer than 16 cycles. Two roads that enter 16 or more cycles apart then never
need the same table or multiplier in the same cycle, and the lane needs no arbitration.

The lane holds two 512x64 tables (``u_coord_ram`` and ``u_matrix_ram``), three two-stage 16x16
multipliers named A, B and C, a small one-stage 16x6 multiplier for phi, and a 256-entry sine
table built from a quarter wave.

Road pass
=========

We call one trip of a road through the schedule a pass. A road with three or four hits takes one
pass, a four-hit road over the chi-square threshold takes a second pass for its refit, and a road
with fewer hits takes one pass in which nothing is read or multiplied and which ends in a failed
result. Cycles are counted from the cycle in which ``rd_valid`` is high (cycle 0). A refit pass has
no ``rd_valid``, but counts from its entry in the same way.

The conventions of the table below are these.

* A table read listed in cycle t has its address in the address register during t. The word is
  in the read-data register in cycle t + 2, because the SRAM's read data goes straight into a
  register.
* A multiplier use listed in cycle t takes its operands in t, and its product is in the product
  register in cycle t + 2.
* Any other step listed in cycle t is computed in t, and its register holds the result from
  t + 1.
* L0 to L3 are the layers. Only the layers that the pass uses are read and multiplied, and a
  multiplier that has nothing to do gets zero operands.

.. list-table:: Schedule of one pass
   :header-rows: 1
   :widths: 6 14 16 14 14 14 22

   * - Cycle
     - Coordinate table
     - Matrix table
     - A
     - B
     - C
     - Other steps
   * - 0
     -
     -
     -
     -
     -
     - ``rd_valid``, ``rd_slot``
   * - 2
     -
     -
     -
     -
     -
     - hit set at the inputs (or the refit register), pass registers loaded
   * - 3
     - L0
     -
     -
     -
     -
     -
   * - 4
     - L1
     -
     -
     -
     -
     -
   * - 5
     - L2
     -
     -
     -
     -
     - phi of the reference layer
   * - 6
     - L3
     -
     -
     -
     -
     - dphi of L1
   * - 7
     -
     - row 2
     -
     -
     -
     - dphi of L2
   * - 8
     -
     - row 1
     -
     -
     -
     - dphi of L3
   * - 9
     -
     - row 0
     - M[2][0] dphi_0
     - M[2][1] dphi_1
     - M[2][2] dphi_2
     -
   * - 10
     -
     -
     - M[1][0] dphi_0
     - M[1][1] dphi_1
     - M[1][2] dphi_2
     -
   * - 11
     - L0
     -
     - M[0][0] dphi_0
     - M[0][1] dphi_1
     - M[0][2] dphi_2
     - phirel
   * - 12
     - L1
     -
     -
     -
     -
     - kappa, e of L0, phi0 field, sine index
   * - 13
     - L2
     -
     - kappa rsq of L0
     - e r of L0
     -
     - b, e of L1, sine, kappa field
   * - 14
     - L3
     - weight of L0
     - kappa rsq of L1
     - e r of L1
     - r_B SIN
     - e of L2
   * - 15
     -
     - weight of L1
     - kappa rsq of L2
     - e r of L2
     -
     - res of L0, e of L3
   * - 16
     -
     - weight of L2
     - kappa rsq of L3
     - e r of L3
     - c res of L0
     - res of L1, b field
   * - 17
     -
     - weight of L3
     -
     -
     - c res of L1
     - res of L2
   * - 18
     -
     -
     -
     -
     - c res of L2
     - res of L3, t of L0
   * - 19
     -
     -
     - t res of L0
     -
     - c res of L3
     - t of L1
   * - 20
     -
     -
     - t res of L1
     -
     -
     - t of L2
   * - 21
     -
     -
     - t res of L2
     -
     -
     - t of L3, chi-square sum starts with q of L0
   * - 22
     -
     -
     - t res of L3
     -
     -
     - q of L1 added
   * - 23
     -
     -
     -
     -
     -
     - q of L2 added
   * - 24
     -
     -
     -
     -
     -
     - q of L3 added, chi2 and worst hit
   * - 25
     -
     -
     -
     -
     -
     - refit decision, first word into the output register, or result into the store, or road
       into the refit register
   * - 26
     -
     -
     -
     -
     -
     - first word pushed (``w_valid`` and ``w_ready``)
   * - 27
     -
     -
     -
     -
     -
     - second word pushed

In the table, dphi_0 to dphi_2 are the dphi of the first, second and third used layer above the
reference, and M is the pass's matrix. The weight words are words 0 to 3 of the matrix set,
which hold c0 to c3. The names e, res, t and q are those of :doc:`algorithm` (e is
``phirel - dphi``, t the weighted residual and q the chi-square term).

Table reads
-----------

The coordinate table is read twice for every used layer. The first read (cycles 3 to 6) gives
phi_start and the slope for phi. The second read (cycles 11 to 14) gives r and rsq just as the
residual products of that layer need them, so we keep no radius registers. A four-hit pass reads
the coordinate table 8 times, a three-hit pass 6 times.

The matrix table is read for the rows of M and for the weights. A four-hit pass reads words 2, 1
and 0 of its matrix set (rows 2, 1 and 0 of M4) and then words 0 to 3 for c0 to c3, 7 reads in
all. A three-hit pass without layer x reads word 5 + 2x (row 2 of M3x) and then word 4 + 2x twice
(row 1 from its upper half, row 0 from its lower half), followed by the weight words of its three
layers, 6 reads in all. The weight words are read in cycles 14 to 17, even where a four-hit pass
read the same word for a row, so that c of each layer is in the read-data register in the cycle
in which C multiplies it.

Arithmetic
----------

Every step is the one of :doc:`algorithm`, with these shortcuts, each of which gives exactly the
same bits.

* phi and dphi come out of one addition: ``(slope o + 32 + 64 (phi_start - phi_ref)) >> 6``,
  modulo 2^16. Whole multiples of 64 pass through the rounding unchanged, so this equals
  ``(phi_start + rhu(slope o, 6) - phi_ref) mod 2^16``. For the reference layer phi_ref is taken
  as 0, which gives phi_ref itself.
* The rows of M are done one per cycle, row 2 first, and the three products of a row are summed
  at once. phirel is therefore ready first, which lets e of L0 start in cycle 12.
* Each multiplier adds a rounding constant to its low partial product: 512 on A for the rows,
  1024 for kappa rsq and e r, 8192 for the beam spot and 32 for c res. The following arithmetic
  shift by 10, 11, 14 or 6 is then ``rhu`` itself.
* The chi-square sum starts at 512, and chi2 is the clamped shift by 10 of the sum of the q terms.
  The largest term is kept while the terms are added, and a later layer replaces it only if its
  term is strictly larger, so that a tie drops the lowest layer.
* ``idx`` of the beam spot is bits [15:8] of ``phi_B - phi_ref - phirel + 128`` and the phi0
  field is bits [15:4] of ``phi_ref + phirel + 8``, both modulo 2^16.
* The sine table stores entries 0 to 63 of the first quarter. The second and fourth quarters read
  it backwards (entry 64, the peak, is a constant), and the third and fourth negate the value.
  All 256 entries equal ``floor(16384 sin(2 pi idx / 256) + 0.5)``.

A failed pass reads and multiplies nothing, and its result has all fit fields zero. A road whose
``rd_road`` is low is taken as a road without hits and also gives a failed result.

Multipliers
===========

.. list-table:: Multiplier uses of one four-hit pass
   :header-rows: 1
   :widths: 12 40 16 16

   * - Unit
     - Uses
     - Cycles
     - Products
   * - A
     - row products (column 0), kappa rsq, t res
     - 9 to 22
     - 11
   * - B
     - row products (column 1), e r
     - 9 to 16
     - 7
   * - C
     - row products (column 2), beam spot, c res
     - 9 to 19
     - 8
   * - phi
     - slope times offset, one stage
     - 5 to 8
     - 4

The fit of a four-hit road takes 30 products (:doc:`algorithm`, "Arithmetic width"), 26 of them
on the 16x16 units. The rows of M can only start once the last dphi is known in cycle 9, so with
three units, one per column, the three rows take cycles 9 to 11 and all three parameters are
ready in cycle 14. Two units would also keep their uses within 16 cycles, but the rows would
take five cycles and the first word would leave a cycle later. That schedule also needs partial
row sums, two held matrix and weight values and more operand sources on each unit, which cost
about as many cells as the third unit, so we keep three and the shorter latency.

The four phi products come in cycles 5 to 8, before any dphi exists. On a shared unit they would
stretch its window to cycles 5 to 22, 18 cycles, so they get a small 16x6 unit of their own.

The 16x16 units split each product into two 16x8 partial products in the first stage and add
them in the second, so that neither stage holds much more than a 16x8 product and its operand
select.

Overlapping roads
=================

Each shared resource is used by a pass within the windows below, all shorter than 16 cycles.

.. list-table:: Windows of one pass
   :header-rows: 1
   :widths: 40 20

   * - Resource
     - Cycles
   * - coordinate table
     - 3 to 14
   * - matrix table
     - 7 to 17
   * - phi multiplier
     - 5 to 8
   * - multiplier A
     - 9 to 22
   * - multiplier B
     - 9 to 16
   * - multiplier C
     - 9 to 19
   * - early pass registers (road data of cycles 3 to 16)
     - 2 to 16
   * - late pass registers (road data of cycles 13 to 25)
     - 12 to 25

The registers between the steps are each written and read within such a window too. A new road
or refit may enter only when no pass has entered in the last 15 cycles. So when road k enters in
cycle 0 and road k + 1 in cycle 16, road k + 1 receives its hit set in its cycle 2 (our 18) while
road k works on its chi-square terms, and road k + 1 starts its row products on A in its cycle 9
(our 25), three cycles after road k made its last use of A.

The lane therefore reaches one road every 16 cycles without refits, also across event
boundaries, as long as the result buffer takes the words.

Refit
=====

In cycle 25 a four-hit pass compares chi2 with its event's threshold. If chi2 is larger, the pass
gives no result. Instead its road (hits, positions, dE/dx codes, identifier and matrix set) goes
into the refit register, with the layer of the largest term marked as excluded. The refit enters
at the first cycle in which an entry is allowed, ahead of any new road, and then runs the
schedule of a three-hit pass with the refit bit set. It reads the coordinates and weights again,
so the lane keeps nothing else of the first pass. A refit decided in the cycle in which a road
would enter keeps that road out. The refit of a refit is never needed, because a refit pass uses
three hits.

For example, with roads entering every 16 cycles, road k enters in cycle 0 and road k + 1 in
cycle 16. Road k's refit is decided in cycle 25 and enters in cycle 32, so road k + 2 waits until
cycle 48. The refit's first word is pushed in cycle 58, after road k + 1's words, which is why
results within an event may leave out of slot order.

Events and result order
=======================

The lane starts an event when ``hdr_valid`` and ``ev_ready`` are both high, no earlier event is
still reading slots, and fewer than two events are in the lane. It pops the header, keeps the
header fields and ``ev_flags`` for the trailer, and copies ``cfg_chi2_thr``, ``cfg_beam_r`` and
``cfg_beam_phi`` if ``shadow_en`` is high. Otherwise the event keeps the values of the event
before it (after a core reset, the register reset values). Each event in the lane has its own
copy, so an event still in the lane keeps its settings while the next one starts.

The slots are read in order 0 to ``hdr_roads`` - 1, one per entry. ``ev_release`` is pulsed in
cycle 2 of the last slot's pass, when its hit set has arrived, or in the cycle after the start
for an event without roads. The next event may start two cycles after ``ev_release``, because
``ev_ready`` may still show the released hit set in the cycle after the release.

A pass that ends with a result writes it into one of two store entries. The output register
takes the first word and then the second word of a stored result of the oldest event in the
lane, and once all of that event's results have left it takes the event's trailer. When the
output register is free, no older result waits and the result belongs to the oldest event, its
first word goes into the output register in cycle 25 itself and only the second word waits in
the store. The result of a later event waits in the store until the trailer of the event before
it has been taken. A road enters only when fewer than two results are outstanding (entered and
not yet out of the store), so a result always finds a free entry and the schedule never stops.
Backpressure on ``w_ready`` only delays the next entry.

For example, let the last road of event N enter in cycle 0 and the first road of event N + 1 in
cycle 16. The road of event N is refitted: its refit enters in cycle 32 and its words are pushed
in cycles 58 and 59, with N's trailer in 60. The road of event N + 1 reaches its result in cycle
41, waits in the store and is pushed in cycles 61 and 62.

The trailer's ``fitted`` field is ``hdr_roads``, because every road read gives one result pair,
failed ones included.

Latency
=======

Without refit and without a stall, the first word of every road is pushed in cycle 26 of its
pass and the second in cycle 27. This holds for four-hit, three-hit and failed roads alike, and
is within the bound of 30 cycles from the first hit-set read to the first result word
(:doc:`interface`, "Fixed latencies"). A refit pushes its first word 26 cycles after its own
entry.

When the lane is idle, its clock gate is closed. From the first cycle in which ``hdr_valid`` and
``ev_ready`` are both high, the lane takes two cycles to its first ``rd_valid``: one to open the
gate and one to start the event. When the lane is still busy with the previous event, the start
takes one cycle, and the first road then enters once the 16-cycle spacing allows it.

An assertion in the lane checks the bound on every pass. Thirty cycles after a pass entered
(``rd_valid`` or a refit entry), its first word must have been pushed in one of the last five
cycles, unless a stall (``w_valid`` high and ``w_ready`` low) or a refit decision came since the
entry. A pass that ends in a refit is covered by its own refit decision, and its refit is
checked as a pass of its own. The assertion reads a record of the last 30 entries and a count of
the cycles since the last stall or refit, which only it uses, so synthesis removes them. It uses
constant delays alone, so that both simulators accept it.

Table access
============

A table request (``coord_tbl_req`` or ``matrix_tbl_req``) is a single pulse that may come while
the lane's clock gate is closed. It is therefore caught, with its address, data and write bit, by
registers on the free-running clock, which also wake the gate. The lane performs the access in
the following cycles and pulses the ack four cycles after the request, with the read word in the
read-data register. Table requests come only while the core is idle, so they never meet a pass.

Clock gating and activity
=========================

The lane's registers and both SRAMs run on the clock of ``u_clock_gate``. Its enable register
stays high while any event, pass, refit, stored result, output word, release or table access is
in the lane, and opens the gate when an event is offered (``hdr_valid`` and ``ev_ready``) or a
table request comes. ``busy`` is high in the same cases.

.. list-table:: Counter pulses
   :header-rows: 1
   :widths: 20 80

   * - Pulse
     - High in the cycle in which
   * - ``cnt_fit``
     - a first word is pushed
   * - ``cnt_refit``
     - a first word with the refit bit is pushed
   * - ``cnt_fail``
     - a first word with the failed bit is pushed
   * - ``cnt_event``
     - a trailer is pushed
