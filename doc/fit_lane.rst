======================
Koyukuk-TFP: fit lane
======================

The fit lane takes the roads of each closed event from the road array, fits them as
:doc:`algorithm` describes and writes two result words per road and one trailer per event to the
result buffer. A road enters the lane at most every 16 cycles and its first result word leaves 27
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
* A multiplier use listed in cycle t picks its operands in t. The unit registers them at the end
  of t and holds its two partial products from t + 2. A sum that takes these partial products
  (a whole product, the high and low row sums, a residual or the chi-square sums) is formed in
  t + 2 and held from t + 3.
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
     - row 2
     -
     -
     -
     - dphi of L1
   * - 7
     -
     - row 1
     -
     -
     -
     - dphi of L2
   * - 8
     -
     - row 0
     - M[2][0] dphi_0
     - M[2][1] dphi_1
     - M[2][2] dphi_2
     - dphi of L3, straight into the operands
   * - 9
     -
     -
     - M[1][0] dphi_0
     - M[1][1] dphi_1
     - M[1][2] dphi_2
     -
   * - 10
     -
     -
     - M[0][0] dphi_0
     - M[0][1] dphi_1
     - M[0][2] dphi_2
     - high and low sums of row 2
   * - 11
     - L0
     -
     -
     -
     -
     - sum of row 2
   * - 12
     - L1
     -
     -
     -
     -
     - phirel
   * - 13
     - L2
     -
     - kappa rsq of L0
     - e r of L0
     -
     - kappa, straight into A; e of L0 in the pick; phi0 field, sine index
   * - 14
     - L3
     - weight of L0
     - kappa rsq of L1
     - e r of L1
     -
     - b, sine, kappa field
   * - 15
     -
     - weight of L1
     - kappa rsq of L2
     - e r of L2
     - r_B SIN
     - res of L0 summed
   * - 16
     -
     - weight of L2
     - kappa rsq of L3
     - e r of L3
     - c res of L0
     - res of L0 saturated, straight into C, res of L1 summed
   * - 17
     -
     - weight of L3
     -
     -
     - c res of L1
     - res of L1, res of L2 summed, beam spot product
   * - 18
     -
     -
     -
     -
     - c res of L2
     - res of L2, res of L3 summed, beam spot sum
   * - 19
     -
     -
     - t res of L0
     -
     - c res of L3
     - res of L3, t of L0 straight into A, b field
   * - 20
     -
     -
     - t res of L1
     -
     -
     - t of L1
   * - 21
     -
     -
     - t res of L2
     -
     -
     - t of L2, chi-square sums start with q of L0
   * - 22
     -
     -
     - t res of L3
     -
     -
     - t of L3, q of L1 added
   * - 23
     -
     -
     -
     -
     -
     - q of L2 added, q of L1 compared with q of L0
   * - 24
     -
     -
     -
     -
     -
     - q of L3 added, q of L2 compared with q of L0 and L1
   * - 25
     -
     -
     -
     -
     -
     - chi-square sum shifted, q of L3 compared with the others
   * - 26
     -
     -
     -
     -
     -
     - worst hit, refit decision, first word into the output register, or result into the store,
       or road into the refit register
   * - 27
     -
     -
     -
     -
     -
     - first word pushed (``w_valid`` and ``w_ready``)
   * - 28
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
in which C picks it.

Arithmetic
----------

Every step is the one of :doc:`algorithm`, with these shortcuts, each of which gives exactly the
same bits.

* phi and dphi come out of one addition: ``(slope o + 32 + 64 (phi_start - phi_ref)) >> 6``,
  modulo 2^16. Whole multiples of 64 pass through the rounding unchanged, so this equals
  ``(phi_start + rhu(slope o, 6) - phi_ref) mod 2^16``. For the reference layer phi_ref is taken
  as 0, which gives phi_ref itself.
* The rows of M are done one per cycle, row 2 first, so phirel is ready first and e of L0 can be
  picked in cycle 13. Each unit gives a product as two partial products, high and low, with
  ``p = 256 high + low`` (see Multipliers). A row is summed in two steps, the three high and the
  three low partial products apart and then ``256 high_sum + low_sum``, and the sum is registered
  before its shift by 10 and saturation.
* The rounding constants go in where the partial products are summed: 512 into the low sum of a
  row, 8192 into the beam spot product and 32 into the c res product. The arithmetic shift by 10,
  14 or 6 that follows is then ``rhu`` itself.
* A residual is summed straight from the partial products of A and B. For a product given as
  high and low, ``rhu(p, 11) = (high >> 3) + (low >> 11) + ((high[2:0] + low[10:8] + 4) >> 3)``
  with arithmetic shifts, because the bits of low below bit 8 cannot carry into bit 11. For
  example, high = 5 and low = 1000 give p = 2280 and ``rhu(p, 11) = 1``, and the right side is
  0 + 0 + ((5 + 3 + 4) >> 3) = 1.
* The chi-square terms are summed from the partial products of A, the high and the low ones apart,
  with the low sum starting at 512, and the two sums are added and shifted by 10 in cycle 25. The
  decision saturates the shifted sum x: chi2 exceeds the threshold when x is not negative and
  either x exceeds the threshold or x exceeds 65535 and the threshold is below 65535. The chi2
  field is 0 for a negative x and 63 for any x above 63.
* The largest term is found from pairwise comparisons. Each term is compared with every earlier
  one as it arrives, and a later layer wins only if its term is strictly larger than every earlier
  one, so that a tie drops the lowest layer.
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
     - 8 to 22
     - 11
   * - B
     - row products (column 1), e r
     - 8 to 16
     - 7
   * - C
     - row products (column 2), beam spot, c res
     - 8 to 19
     - 8
   * - phi
     - slope times offset, one stage
     - 5 to 8
     - 4

The fit of a four-hit road takes 30 products (:doc:`algorithm`, "Arithmetic width"), 26 of them
on the 16x16 units. The rows of M can only start once the last dphi is known. It comes from the
phi step in cycle 8 and goes straight into the operand registers, so with three units, one per
column, the three rows are picked in cycles 8 to 10, and phirel, kappa and b are ready in cycles
13, 13 and 15 (kappa goes into A straight from its row sum). Two units would also keep their uses
within 16 cycles, but the rows would take five cycles and the first word would leave a cycle
later. That schedule also needs partial row sums, two held matrix and weight values and more
operand sources on each unit, which cost about as many cells as the third unit, so we keep three
and the shorter latency.

The four phi products come in cycles 5 to 8, before any dphi exists. On a shared unit they would
stretch its window to cycles 5 to 22, 18 cycles, so they get a small 16x6 unit of their own.

Each 16x16 unit is a radix-4 Booth multiplier in two register stages. The first holds the
multiplicand and the recoded digits of the multiplier, so that the recoding is done in the cycle
that picks the operands. The second holds two partial products, ``low`` = multiplicand x
multiplier[7:0] (unsigned) and ``high`` = multiplicand x multiplier[15:8] (signed), so that the
product is ``256 high + low``. No unit adds its own partial products. The lane adds them where it
needs them, in the cycle in which a whole product would otherwise be formed: the row sums, the
residuals and the chi-square sums take the partial products directly, and A and C form whole
products only for the largest-term comparisons, t and the beam spot. A sum of several products
therefore takes one adder, and each register stage holds about one 16x8 product or one
multi-operand sum.

The sources of each operand are picked by one-hot flags that are registered a cycle before the
pick, and each source is gated by its flag and the gated sources ORed, so that no stage bit or
layer mask with a large fanout sits in front of the operand registers.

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
     - 6 to 17
   * - phi multiplier
     - 5 to 8
   * - multiplier A (picks)
     - 8 to 22
   * - multiplier B (picks)
     - 8 to 16
   * - multiplier C (picks)
     - 8 to 19
   * - early pass registers (road data of cycles 3 to 16)
     - 2 to 16
   * - late pass registers (road data of cycles 13 to 26)
     - 12 to 26

The registers between the steps are each written and read within such a window too, and the
registers behind a multiplier are written one pick after another, so they follow its window. A
new road or refit may enter only when no pass has entered in the last 15 cycles. So when road k
enters in cycle 0 and road k + 1 in cycle 16, road k + 1 receives its hit set in its cycle 2
(our 18) while road k works on its t res products, and road k + 1 picks its row products for A
in its cycle 8 (our 24), two cycles after road k made its last pick for A.

The lane therefore reaches one road every 16 cycles without refits, also across event
boundaries, as long as the result buffer takes the words.

Refit
=====

In cycle 26 a four-hit pass compares chi2 with its event's threshold. If chi2 is larger, the pass
gives no result. Instead its road (hits, positions, dE/dx codes, identifier and matrix set) goes
into the refit register, with the layer of the largest term marked as excluded. The refit enters
at the first cycle in which an entry is allowed, ahead of any new road, and then runs the
schedule of a three-hit pass with the refit bit set. It reads the coordinates and weights again,
so the lane keeps nothing else of the first pass. No road enters in the cycle in which a four-hit
pass decides, so that a refit goes ahead of the next road. The decision is known too late in that
cycle to gate an entry, and a road that would have entered then waits one cycle. The refit of a
refit is never needed, because a refit pass uses three hits.

For example, with roads entering every 16 cycles, road k enters in cycle 0 and road k + 1 in
cycle 16. Road k's refit is decided in cycle 26 and enters in cycle 32, so road k + 2 waits until
cycle 48. The refit's first word is pushed in cycle 59, after road k + 1's words, which is why
results within an event may leave out of slot order.

Events and result order
=======================

The lane starts an event when ``hdr_valid`` and ``ev_ready`` are both high, no earlier event is
still reading slots, and fewer than two events are in the lane. It pops the header, keeps the
header fields and ``ev_flags`` for the trailer, and copies ``cfg_chi2_thr``, ``cfg_beam_r`` and
``cfg_beam_phi`` if ``shadow_en`` is high. Otherwise the event keeps the values of the event
before it. On the lane's first clock edge after a core reset (R3) both copies take the
registers' values, so the first event after the reset has them too. Each event in the lane has its own
copy, so an event still in the lane keeps its settings while the next one starts.

The slots are read in order 0 to ``hdr_roads`` - 1, one per entry. ``ev_release`` is pulsed in
cycle 2 of the last slot's pass, when its hit set has arrived, or in the cycle after the start
for an event without roads. The next event may start two cycles after ``ev_release``, because
``ev_ready`` may still show the released hit set in the cycle after the release.

A pass that ends with a result writes it into one of two store entries. The output register takes
the first word and then the second word of a stored result of the oldest event in the lane, and
once all of that event's results have left it takes the event's trailer. When the output register
is free, no older result waits and the result belongs to the oldest event, its first word goes
into the output register in cycle 26 itself and only the second word waits in the store. The
result of a later event waits in the store until the trailer of the event before it has been
taken. A road enters only when fewer than two results are outstanding (entered and not yet out of
the store), so a result always finds a free entry and the schedule never stops. Backpressure on
``w_ready`` only delays the next entry. The store entry, the refit register and the output
register are written in every decision cycle, and only their valid bits wait for the decision. The
entry written is always free, because the deciding pass holds one of the two outstanding entries,
and a refit reads the refit register before any later pass decides.

For example, let the last road of event N enter in cycle 0 and the first road of event N + 1 in
cycle 16. The road of event N is refitted: its refit enters in cycle 32 and its words are pushed
in cycles 59 and 60, with N's trailer in 61. The road of event N + 1 reaches its result in cycle
42, waits in the store and is pushed in cycles 62 and 63.

The trailer's ``fitted`` field is ``hdr_roads``, because every road read gives one result pair,
failed ones included.

Latency
=======

Without refit and without a stall, the first word of every road is pushed in cycle 27 of its
pass and the second in cycle 28. This holds for four-hit, three-hit and failed roads alike, and
is within the bound of 30 cycles from the first hit-set read to the first result word
(:doc:`interface`, "Fixed latencies"). A refit pushes its first word 27 cycles after its own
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
