=======================
Koyukuk-TFP: interface
=======================

This document gives what is seen at the ports and registers of ``koyukuk_tfp``.
It is written so that the block can be verified from it alone. The plan of the
design is in the specification, and the arithmetic of the fit is in
:doc:`algorithm`.

Conventions
===========

* ``clk`` is the core clock (8.51 ns). ``cfg_clk`` is the configuration clock,
  made outside the block by dividing ``clk`` by two. Every rising edge of
  ``cfg_clk`` coincides with a rising edge of ``clk``.
* Streams use valid/ready. A word is transferred on a rising edge of its clock
  when valid and ready are both high. Valid never waits for ready, and a
  stream's data must hold while valid is high and ready is low.
* Bit fields are written ``[msb:lsb]``. Signed fields are two's complement.
* ``rhu(x, s)`` is rounding half up by ``s`` bits: ``floor((x + 2**(s-1)) / 2**s)``.
  ``sat_n(x)`` clamps ``x`` to ``[-2**(n-1), 2**(n-1)-1]``.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock
   * - ``cfg_clk``
     - in
     -
     - configuration clock, ``clk`` divided by two
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - async
     - configuration reset, active low
   * - ``strip<L>_valid``, ``strip<L>_ready``, ``strip<L>_data[23:0]``
     - in, out, in
     - ``clk``
     - strip stream of layer L (0 to 3), west edge
   * - ``road_valid``, ``road_ready``, ``road_data[31:0]``
     - in, out, in
     - ``clk``
     - road stream, north edge
   * - ``result_valid``, ``result_ready``, ``result_data[31:0]``
     - out, in, out
     - ``clk``
     - result stream, east edge
   * - ``axi_*``
     - 
     - ``cfg_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, south edge
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - ``clk``, ``cfg_clk``
     - scan; ``scan_mode`` low and ``scan_en`` low in functional use

In ``scan_mode`` the reset synchronizers pass the reset pins straight through,
every SRAM's enable is held low, so no table and no result-buffer word is
written or read, and ``scan_en`` opens every clock gate. A table write made
through AXI4-Lite while ``scan_mode`` is high is lost, although it ends with
``OKAY``. Stream results are not defined in ``scan_mode``.

The AXI4-Lite ports are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. There is no ``AxPROT``.
``scan_out`` is low whenever ``scan_mode`` is low.

Stream words
============

Strip word
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - strip
     - strip address in the layer's sector, 0 to 2047; group = strip[10:3]
   * - [18:11]
     - ph
     - pulse height, 0 to 255
   * - [21:19]
     - tag
     - event tag, modulo 8
   * - [22]
     - last
     - last word of the event on this stream
   * - [23]
     - empty
     - the word carries no strip (strip and ph are ignored) and counts as
       last. Alone it is an event with no strips on this stream. After
       strips of its own event it ends that event and keeps them.

Road word
---------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [8:0]
     - index
     - road table address
   * - [14:9]
     - id
     - road identifier, returned in the result
   * - [19:15]
     - mset
     - matrix set, 0 to 31
   * - [26:20]
     -
     - reserved, ignored
   * - [29:27]
     - tag
     - event tag
   * - [30]
     - last
     - last road of the event
   * - [31]
     - empty
     - the word carries no road (the fields other than tag are ignored) and
       counts as last. Alone it is an event with no roads. After roads of its
       own event it ends that event and keeps its roads.

Result words
------------

Each fitted road gives two words, first word then second word, back to back.
Each event ends with one trailer word. The two top bits of every word give its
type, so a reader that lost alignment can find the next trailer.

First word (type ``01``):

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [31:30]
     - type
     - ``01``
   * - [29:27]
     - tag
     - event tag
   * - [26:21]
     - id
     - road identifier from the road word
   * - [20:17]
     - hits
     - bit L set when layer L had an in-window hit
   * - [16]
     - failed
     - fewer than three layers had a hit; all fit fields are zero
   * - [15]
     - refit
     - the four-hit chi-square was above threshold and the road was refitted
   * - [14:13]
     - excluded
     - the layer left out of a three-hit fit (missing or dropped); 0 for a
       four-hit fit and for a failed fit
   * - [12]
     -
     - 0
   * - [11:0]
     - phi0
     - track direction, units of 2 pi / 4096

Second word (type ``10``):

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [31:30]
     - type
     - ``10``
   * - [29:17]
     - b
     - impact parameter after the beam-spot correction, signed
   * - [16:8]
     - kappa
     - curvature, signed
   * - [7:2]
     - chi2
     - chi-square of the reported fit, saturated at 63
   * - [1:0]
     - dedx
     - largest dE/dx code among the hits of the reported fit

Trailer (type ``11``):

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [31:30]
     - type
     - ``11``
   * - [29:27]
     - tag
     - event tag (from the road stream)
   * - [26:23]
     - fitted
     - number of result pairs of this event
   * - [22:19]
     - dropped
     - roads beyond ``SLOTS`` that were accepted and dropped, saturated at 15
   * - [18:15]
     - layer flags
     - bit L set when the strip stream of layer L was out of step in this
       event (stale words discarded, or the event closed by a newer tag)
   * - [14]
     - road flag
     - the road stream was out of step: the event's tag is not the previous
       event's tag plus one, or the event was cut by a tag change
   * - [13]
     - after reset
     - first event accepted after a core reset; its roads or strips may be
       incomplete
   * - [12:0]
     -
     - 0

Events and streams
==================

Normal operation
----------------

The road stream delivers an event's roads before its strips. The road loader
accepts the roads of one event, reads each road's windows from the road table
and stages them for the road array. Road k of an event (counted from 0) goes to
slot k. Roads beyond ``SLOTS`` are accepted, dropped and counted. Once an event
is staged, ``road_ready`` stays low until every layer has taken the staged
windows, so at most one event is staged at a time.

Each strip stream carries the strips of one event after another. A layer
starts an event once that event's roads are staged, and closes it at its last
word. A layer may run one event ahead of the others. The fit lane fits an
event once all four layers have closed it, in slot order. Results within one
event may leave in any order (a refitted road leaves later), but every word of
an event leaves before any word of the next event, and the trailer is the
event's last word.

Tags
----

Each layer compares the tag of every strip word with the tag of the event that
it expects, which is the tag of the next event from the road stream. The
difference ``d = (word tag - expected tag) mod 8`` decides:

* ``d = 0``: the word belongs to the event and is processed.
* ``d = 4 to 7`` (an older event): the word is discarded and counted, and the
  layer flag of the expected event is set. The layer stays open.
* ``d = 1 to 3`` (a newer event): the word is held. The layer closes the
  expected event at once, as if its last word had arrived, with the layer flag
  set. The word is then compared with the next expected event.

A lost last word thus closes the event at the first word of the next one, a
repeated or stale event is discarded, and an event missing on one strip stream
costs only that event on that layer. After a core reset the same rule brings
the strip streams into step with the road stream.

On the road stream, an event runs from its first word to the word with last
or empty set. A word whose tag differs from the current event's tag ends that
event before it and starts a new one, and both events get the road flag. An
event whose tag is not the previous event's tag plus one gets the road flag
(not checked for the first event after a core reset). Roads are never
discarded for their tag.

Strips
------

Strips of one event must arrive in ascending address order. A strip whose
address is not above the last strip kept in the same event on that layer is
dropped and counted. A dropped strip takes no part in clusters, but its last
bit still ends the event. An event with no roads is still read from every strip
stream, and its clusters are found and counted, but no result is made.

Clusters, centroids and hits
============================

Each layer has a 256x16 table, one word per group of eight strips:
bits [7:0] mark bad strips (bit i for strip 8 g + i) and bits [15:8] hold the
group's pedestal. A bad strip has value 0, and a good one has
``v = max(0, ph - pedestal)``. Strips that are not in the stream have no value
and are not part of any cluster.

A cluster is a run of strips with consecutive addresses, each present in the
stream with ``v >= T1``. A gap in the addresses or a strip below T1 ends it.
Its center ``c`` is the strip with the highest value, the lowest address on a
tie. A cluster is kept only if ``v(c) >= T2``. The window is ``c-1 .. c+1``, or
``c-2 .. c+2`` when the layer's five-strip bit is set. Window strips that are
not members of the cluster count as zero, so sector edges, cluster edges and
long clusters need no other rule. With ``num = sum(k * v(c+k))`` and
``den = sum(v(c+k))`` over the window, the centroid in quarter strips is

``pos = 4 c + floor((8 num + den) / (2 den))``, or ``4 c`` when ``den = 0``.

``pos`` is 13 bits (0 to 8191). The dE/dx code compares ``den`` with the
layer's three thresholds: 3 if ``den >= D3``, else 2 if ``den >= D2``, else 1
if ``den >= D1``, else 0. Centroids leave each layer in ascending order.

The road table entry (64 bits) holds one window per layer in bits
[16 L + 15 : 16 L]: the center strip ``C`` in [10:0] and the half-width ``H``
in strips in [15:11]. A centroid is in the window when
``|pos - 4 C| <= 4 H``, and its distance is ``|pos - 4 C|``. For each road and
layer, the in-window centroid of the event with the smallest distance is the
layer's hit. On equal distance the earlier centroid is kept.

Fit
===

The fit of each road, its rounding and saturation, and the table formats are
given in :doc:`algorithm`. A road with hits on four layers is fitted with the
four-hit matrix. If its chi-square is above ``CHI2_THR`` the hit with the
largest chi-square term is dropped (the lowest layer on a tie) and the road is
fitted again with the three-hit matrix of the other three layers; the result
reports the refit. A road with hits on exactly three layers is fitted once with
the three-hit matrix of those layers. A road with fewer hits gives a failed
result.

Registers
=========

Registers are 32 bits wide at word addresses. Reserved bits read 0 and ignore
writes. Writes honour ``axi_wstrb``. A read or write to an address not listed
returns 0 and ``OKAY``. Register values are held in the ``cfg_clk`` domain and
read by the core as levels.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - [31:16] 0x4B54, [15:8] version (1, or 2 in revision 2 of the
       117.5 MHz grade), [7:0] ``SLOTS``
   * - 0x004
     - CTRL
     - RW
     - [0] RUN (0)
   * - 0x008
     - STATUS
     - RO
     - [0] IDLE, [1] RUNNING, [2] CORE_RESET, [3] RESULTS (version 2;
       reserved and read 0 in version 1)
   * - 0x00C
     - COMMAND
     - WO
     - write 1: [0] clear counters, [1] clear sticky flags; reads 0
   * - 0x010
     - STICKY
     - RO
     - [3:0] layer flags, [4] road flag, [5] roads dropped; set by any event
       that sets them, cleared by COMMAND[1] or a core reset
   * - 0x020 + 0x10 L
     - CH_THR
     - RW
     - [7:0] T1 (8), [15:8] T2 (16), [16] five-strip window (0)
   * - 0x024 + 0x10 L
     - CH_DEDX_A
     - RW
     - [10:0] D1 (64), [26:16] D2 (160)
   * - 0x028 + 0x10 L
     - CH_DEDX_B
     - RW
     - [10:0] D3 (320)
   * - 0x060
     - CHI2_THR
     - RW
     - [15:0] refit threshold (0xFFFF)
   * - 0x064
     - BEAM
     - RW
     - [15:0] beam-spot radius r_B, signed (0); [31:16] beam-spot angle
       phi_B in units of 2 pi / 65536 (0)
   * - 0x080
     - TBL_SEL
     - RW
     - [2:0] table (0): 0 to 3 layer table L, 4 road table, 5 coordinate
       table, 6 matrix table
   * - 0x084
     - TBL_ADDR
     - RW
     - [8:0] table address (0)
   * - 0x088
     - TBL_DATA_LO
     - RW
     - data bits [31:0] (0); a read performs a table read
   * - 0x08C
     - TBL_DATA_HI
     - RW
     - data bits [63:32] (0); a write performs a table write
   * - 0x100 + 4 L
     - STRIPS
     - RO
     - [15:0] strip words taken from layer L's stream, empty words
       excluded and discarded words included
   * - 0x110 + 4 L
     - DROPPED
     - RO
     - [15:0] strip words discarded on layer L (out of order or stale tag,
       stale empty words included)
   * - 0x120 + 4 L
     - CLUSTERS
     - RO
     - [15:0] centroids sent by layer L
   * - 0x130
     - EVENTS
     - RO
     - [15:0] trailers written
   * - 0x134
     - ROADS
     - RO
     - [15:0] road words accepted, empty words excluded
   * - 0x138
     - ROADS_DROPPED
     - RO
     - [15:0] roads beyond ``SLOTS``
   * - 0x13C
     - FITS
     - RO
     - [15:0] result pairs written, failed fits included
   * - 0x140
     - REFITS
     - RO
     - [15:0] refits
   * - 0x144
     - FAILED
     - RO
     - [15:0] failed fits
   * - 0x148
     - MISMATCHES
     - RO
     - [15:0] out-of-step streams: one for each layer flag and each road
       flag that an event gets. A layer flag counts at the layer's first
       stale or newer word of the event, and the road flag when the loader
       finishes staging the event, so both count before the trailer that
       sets STICKY.

Counters are 16 bits, live in the ``clk`` domain and saturate at 0xFFFF. A
command acts on exactly one ``clk`` edge. On that edge a counter becomes 0 and
an event in the same cycle is not counted.

A read returns a counter, STICKY or STATUS as it stands after the ``clk``
edge that follows the edge that accepts the read. A word taken at a port on
the accepting edge is therefore in STRIPS or ROADS in the 117.5 MHz grade but
not yet in the 130 MHz grade (see "Grades"), and a read of STATUS accepted on
the edge where the last result word leaves already returns RESULTS 0.

Control and status
------------------

RUN starts and stops the core. Only the road loader obeys it, at its event
boundary: with RUN low it finishes the road event in progress and then takes no
word of another event. Every event whose roads were accepted is still
completed, strips included. While the event in progress is open (its last word
not yet taken) and RUN is low, ``road_ready`` rises only after the loader has
seen that the waiting word has that event's tag, so such words are taken at
most every second cycle. A waiting word with another tag is not taken. It ends
the event in progress where it stands, and that event gets the road flag, as
for a cut by a tag change while running.

RUNNING is high while the loader accepts events. With RUN low it stays high
while the event in progress is open (its last word not taken and no word of
another event waiting), and it falls once the words taken of that event have
entered the loader. IDLE rises once that event has left the core. When RUN is
set again after RUNNING has fallen, the loader starts only once the core is
idle. RUN set again while RUNNING is still high lets the loader go on as if RUN
had stayed high, without waiting for the core to be idle. A word left waiting
by a stop is taken once the loader accepts events again, and the event that it
starts also gets the road flag for the cut. IDLE is high when no road event is
in progress and no accepted event is still in a channel, the road array or the
fit lane (its trailer has been written to the result buffer). Words may remain
in the result buffer. IDLE is registered, so it follows the units by one cycle,
and reads 0 while CORE_RESET is 1.
CORE_RESET stays set for one ``clk`` edge after the reset ends, so that a
short core reset is always seen on ``cfg_clk``. Sticky flags are set when the
event's trailer is written.

RESULTS (version 2) is high while the result unit holds a word that has not
left the result stream: a word in the result buffer, a word being read from
it, or a word offered on ``result_*``. It is registered in the ``clk``
domain as IDLE is, so it follows the result unit by one cycle. A word that
the fit lane writes at ``clk`` edge W sets RESULTS from edge W+1, and when
the last word leaves the stream on edge E (``result_valid`` and
``result_ready`` both high) with nothing else in the unit, RESULTS is 0 from
edge E+1. Software that polls STATUS sees the fall at most one read late. While
``result_ready`` is held low, RESULTS stays 1 for as long as a word waits.

A core reset clears RESULTS with the result buffer: it reads 0 from just
after E2 of ``clk``, while CORE_RESET is 1, and after the reset until the
fit lane writes a word again. A configuration reset alone does not change
it; the first read after that reset returns the result unit's state as
before. With both resets, RESULTS behaves as for the core reset. Software
that stops the core and resets it without losing results clears RUN, waits
for IDLE 1 and RESULTS 0, and only then resets the core.

Each unit keeps the settings that it uses in shadow registers: a channel its
layer's T1, T2, five-strip bit and D1 to D3, the fit lane CHI2_THR and BEAM. A
unit copies the registers into its shadows when it starts an event while RUN
and RUNNING are both high, a channel at the start of each event on its strip
stream and the fit lane when it starts fitting an event. An event that a unit
starts otherwise gets the shadows as they stand, which hold the settings of
the last event that the unit started with RUN and RUNNING high, or the
registers' values at the last core reset (see "Resets") if that is later. A
stop or a configuration reset therefore never changes the settings that a unit
holds, and an event whose roads were accepted after a settings write, but whose
fit starts after RUN falls, may be fitted with the settings from before the
write. A write while running takes effect in each unit from the next event
that the unit starts while RUN and RUNNING are high.

Table access
------------

The seven single-port tables are reached through TBL_SEL, TBL_ADDR and the two
data registers. A 16-bit table uses data bits [15:0]. A write to TBL_DATA_HI
writes ``{TBL_DATA_HI, TBL_DATA_LO}`` at TBL_ADDR, so software writes
TBL_DATA_LO first. A read of TBL_DATA_LO reads the table at TBL_ADDR, returns
bits [31:0] and loads bits [63:32] into TBL_DATA_HI. TBL_ADDR increments by
one after each table write and after each read of TBL_DATA_HI.

A table access is performed only while IDLE is high, RUNNING is low and the
core is out of reset. Otherwise, or with TBL_SEL 7, or with TBL_ADDR beyond
the table's depth (256 for layer tables), or when a core reset begins before
the access completes, it ends with ``SLVERR``, changes nothing, returns 0 and
does not increment TBL_ADDR. A table write that a core reset interrupts may
already have reached the SRAM, so software writes the word again. Reading a
16-bit table loads 0 into TBL_DATA_HI. A read of TBL_DATA_LO does not change
TBL_DATA_LO. TBL_ADDR is 9 bits and wraps. The result buffer is not reachable
from AXI.

AXI4-Lite ordering
------------------

The slave serves one transaction at a time. It chooses a transaction on the
``cfg_clk`` edge before the one that accepts it. After an edge on which the
slave was idle and nothing was offered, its clock is stopped, so it chooses
the next request on the second edge at which that request is offered. A write
needs both its address and its data, and is accepted on the edge where
``axi_awready`` and ``axi_wready`` are high together. A read is not chosen on
an edge where either half of a write is offered, so when a write and a read
are both pending the write is served first, and a read issued with a write to
the same register returns the new value. A read that has been chosen is
accepted on the next edge even if a write half is first offered there, and
the write then waits for the read's response. ``axi_bresp`` and ``axi_rresp``
are ``OKAY`` (00) or ``SLVERR`` (10).

Resets
======

Both resets are asynchronous at the pins. Each is synchronized to its clock in
assertion and in release, so all state changes on a clock edge. Below, E1 and
E2 are the first and second edges of the domain's clock after its reset pin
falls, and R1, R2, R3 and so on the edges after it rises. The reset acts at
E2: every register of the domain takes its reset value just after E2,
whatever that edge loaded, and holds it until R2. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the core: channel pipelines, event queues, staged windows,
       slots, hit sets, the fit lane, result buffer pointers (buffered words
       are lost, and STATUS.RESULTS falls in version 2), counters and sticky
       flags. Keeps the configuration registers and all table contents. Every
       unit's shadows take the registers' settings at R3, before any stream
       word can be taken. A table access in progress ends with ``SLVERR``.
       ``strip<L>_ready``, ``road_ready`` and ``result_valid`` are low from
       just after E2, so the last transfers before the reset can happen at E1
       and E2. The first strip or road transfer after the reset is at R5 at
       the earliest, because the readies rise only after R4.
       ``result_valid`` stays low until the fit lane writes a word of an event
       accepted after the reset. The first event accepted afterwards has the
       after-reset flag in its trailer.
   * - ``cfg_rst_n`` alone
     - Resets the AXI4-Lite interface, master included (see below), and
       returns every RW register to its reset value, so RUN falls. The loader
       stops at its event boundary, and accepted events finish with their
       shadowed settings. Every AXI ready and valid output of the slave is low
       from just after E2 until R3, so the first transfer after the reset is
       accepted at R4 at the earliest.

Configuration reset and the AXI4-Lite master
--------------------------------------------

``cfg_rst_n`` is the reset of the whole AXI4-Lite interface, not of the slave
alone. The configuration master that drives the ``axi_*`` ports must be reset
with it, and follows the protocol's reset rules:

* while ``cfg_rst_n`` is low, the master drives ``axi_awvalid``,
  ``axi_wvalid`` and ``axi_arvalid`` low, and ignores ``axi_bvalid`` and
  ``axi_rvalid``;
* the master raises a valid again at the earliest just after a rising edge of
  ``cfg_clk`` at which ``cfg_rst_n`` is high (R1). The slave takes it once its
  own reset has ended;
* a transfer that is outstanding when ``cfg_rst_n`` falls is abandoned by both
  sides. The master does not wait for its response.

The protocol also asks the slave to hold ``axi_bvalid`` and ``axi_rvalid`` low
during reset. Because the slave samples its reset, it drops them at E2 and
not at the pin's fall, so a response that waits when the pin falls stays
valid for up to two edges into the reset. A master in reset ignores it. The
pin must be low for at least two ``cfg_clk`` edges, so that both sides see
the same reset.

A slave reset alone, with the master running, is not supported: the slave
would drop the responses of the transfers that it has accepted, and their
master would wait for them forever.

Requests that meet
==================

This table lists every place where two requests, or a request and a reset,
can meet on one register, table, buffer or port, with the outcome. "Order
free" means that either outcome can occur and software must not depend on
it. The last column names the bench run and the step that checks the row.

.. list-table::
   :header-rows: 1
   :widths: 6 24 40 30

   * - Row
     - Meeting
     - Outcome
     - Checked by
   * - M1
     - AXI write and read offered on the same edge, to any addresses
     - The write is accepted first and the read after the write's response
       has been taken. A read of the register written returns the new value.
       A read that the slave chose before the write was offered goes first
       (M2).
     - ``registers``: a write and a read of CHI2_THR together;
       ``cfg_reset``: a write and a read of TBL_ADDR together after the first
       reset. Both check that the read returns the new value.
   * - M2
     - A read offered while only the address or only the data of a write is
       offered
     - The read waits. It is accepted only after the write, once both its
       halves have come, has been answered. A read that the slave chose on
       the edge before the write's first half came is accepted first, and the
       write waits for the read's response.
     - ``registers``: a read offered beside a write whose address or data
       comes late
   * - M3
     - COMMAND[0] (clear counters) against counted events
     - The clear acts on one ``clk`` edge between the write's acceptance and
       its response. Each counter then counts exactly the events after that
       edge. Events of the cycles around the edge are counted or not (order
       free), so a counter read afterwards lies between the events after the
       response and the events after the acceptance.
     - ``counters``: a clear while all four strip streams run, STRIPS of each
       layer held between those bounds; the same for ROADS, once while road
       words stream and once while a word that cuts an event waits in the
       loader
   * - M4
     - COMMAND[1] (clear sticky flags) against a trailer that sets flags
     - As M3: flags of an event whose trailer was written before the write's
       acceptance are cleared, and those of an event written after its
       response are kept. For a trailer written between the two the order is
       free.
     - ``counters``: a clear while flagged events leave, no flag of an event
       whose trailer left the port before the acceptance
   * - M5
     - COMMAND written while the core is in reset
     - ``OKAY``. No request reaches the core, because the core reset clears
       the counters and sticky flags itself.
     - ``core_reset``: a COMMAND write during the third reset
   * - M6
     - TBL_ADDR written against its increment by a table access
     - The two never fall on one edge, because the slave serves one
       transaction at a time. The transaction accepted later decides the
       value.
     - ``registers``: table window steps, runs of table writes and reads
       across entry 255 to 256 and from 511 to 0 by the increment; every
       table load writes TBL_ADDR after a table write
   * - M7
     - A setting written while a unit copies it into its shadows at the start
       of an event
     - An event that the unit starts before the write is accepted uses the
       old value, one started after the write's response with RUN and RUNNING
       high the new value. For an event started between the two the order is
       free. An event that the unit starts with RUN or RUNNING low keeps the
       unit's shadows (see "Control and status"), so it may use the old value
       although its roads were accepted after the response.
     - ``cfg_reset``: a threshold written inside an event counts from the
       next event. The window itself is not checked, because the unit's start
       edge is not visible at the ports and the model gives one result per
       event. ``reset_settings``: the first event after a core reset,
       started with RUN low, gets the programmed settings.
   * - M8
     - RUN cleared against a road word
     - The loader decides at an event's first road word. An event whose first
       word was taken before RUN low reached the loader is completed, strips
       included. Its words are taken up to its last word, or up to a waiting
       word of another event, which ends it with the road flag. No word of
       another event is taken while RUN is low, and after RUN is set again
       only as M9 gives. An event is never split.
     - ``stop``: CTRL cleared at eight offsets around the first road word of
       an event; the event is taken whole or not at all. ``stop_cut``: CTRL
       cleared while an event lacks its last word and the next event's first
       word waits
   * - M9
     - RUN set while the core is not idle
     - If RUNNING has fallen, the loader starts only once IDLE is high. If
       RUNNING is still high, the loader goes on as if RUN had stayed high.
     - ``stop``: RUN set again while an accepted event's strips are still held
       back; no road word is taken before its last strip word, and STATUS
       reads IDLE 0 and RUNNING 0 meanwhile. No bench run checks that the
       loader goes on when RUN is set again while RUNNING is still high.
   * - M10
     - A table access against a core reset
     - As "Table access": ``SLVERR`` if the reset begins before the access
       completes. A write may already have reached the SRAM.
     - ``core_reset``: a table load with a reset on the way, and a table
       read during a reset
   * - M11
     - A table access while RUNNING, IDLE low or in ``scan_mode``
     - ``SLVERR`` unless IDLE is high and RUNNING low. In ``scan_mode`` a
       table write ends with ``OKAY`` and is lost.
     - ``registers``: refused table accesses, table writes in ``scan_mode``
       to both halves of the road, coordinate and matrix tables, read back
       after RUN is cleared and IDLE is high; ``stop``: a table read and
       write with RUNNING low and IDLE low
   * - M12
     - A configuration reset against a request that is offered and not yet
       accepted: register write, table write, register read or table read,
       with the pin falling 0, 1, 2 or 3 ``cfg_clk`` edges before the edge
       that would accept it
     - The master, reset with the slave, withdraws the request at the fall.
       It is not accepted, has no effect and gets no response, in all sixteen
       cases. A ready that the slave raised before the fall passes no
       transfer. After the reset the master issues the request again.
     - ``cfg_reset``: the sixteen cases, the request held up behind a
       response that waits on its ready
   * - M13
     - A configuration reset against a transfer accepted before the pin fell
     - The transfer takes effect as without the reset: a table write reaches
       the table if the core is idle and stopped. A register write is undone
       by the register reset at E2. Its response reaches the master only if
       taken before the pin fell: the slave still answers at E1 and E2, but
       a master in reset ignores what it takes there.
     - ``cfg_reset``: the pin falls right after the edge that accepts a
       table read, a table write and a register write
   * - M14
     - A configuration reset against a response that waits on its ready
     - The response stays valid until E2 and is then withdrawn. It is never
       offered again.
     - ``cfg_reset``: a write response and a read response held with their
       ready low across a reset
   * - M15
     - A configuration reset against core traffic
     - See "Resets": RUN falls, accepted events finish with their settings.
     - ``cfg_reset``: the first reset, in mid-traffic
   * - M16
     - A write and a read offered at R1, right after a configuration reset
     - Both wait until the slave's reset ends. The write is accepted at R4,
       then the read, as in M1.
     - ``cfg_reset``: a write and a read of TBL_ADDR offered at R1 of the
       sixth reset; the write must be accepted exactly at R4
   * - M17
     - A core reset against stream words and result words at E1 and E2
     - Strip and road words taken at E1 or E2 are cleared with the core, and
       their events are cut. Result words taken at E1 or E2 are valid words
       of their events. After E2 no strip or road word is taken before R5,
       and no result word leaves until the fit lane writes one of an event
       accepted after the reset.
     - ``core_reset``: the fourth reset, with every stream transferring at E1
       and E2
   * - M18
     - Both resets at once, the configuration reset released first
     - Until ``rst_n`` is released STATUS reads CORE_RESET 1, a table
       access ends with ``SLVERR`` and a COMMAND with ``OKAY``. Afterwards
       RUN is low, so the core waits for RUN.
     - ``core_reset``: overlapping resets, each released first once
   * - M19
     - Both resets at once, the core reset released first
     - The core leaves reset with RUN low and takes no road word. The
       registers leave reset with their reset values. Events run once RUN is
       set.
     - ``core_reset``: overlapping resets, each released first once
   * - M20
     - Strip words offered before their event's roads are staged
     - The words wait in the channel's input stage or at the port until the
       roads are staged. None is lost.
     - ``tags``, ``random`` and ``random2``: strips and roads offered
       together
   * - M21
     - The fit lane's results against a full result buffer
     - The lane stops until the buffer has room, and the channels stop
       behind it. No word is lost.
     - ``stalls``: a long result stall. With ``SLOTS`` = 6 the run makes
       260 words, so the buffer fills and the lane waits for only one cycle,
       and the channels hardly stop behind it.

Fixed latencies
===============

The fit-latency figure subtracts these latencies, each counted without
backpressure:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Name
     - Cycles
     - From and to
   * - L_CH
     - 8
     - handshake of an event's last strip word to the handshake of the end of
       that event on the layer's centroid bus, when the last word ends one
       cluster that contains it (7 when it ends none, 9 when it also ends the
       run before it)
   * - L_CLOSE
     - 5
     - the last layer's end of event accepted by the road array to the fit
       lane's first hit-set read of the event, with the fit lane idle
   * - L_OUT
     - 4
     - the result unit's taking of the fit lane's first result word
       (``w_valid`` and ``w_ready``) to ``result_valid`` at the port, with the
       result buffer empty

The fit lane adds at most 30 cycles from its first hit-set read of a road
until the result unit takes its first result word, table reads and chi-square
included, when no refit decision and no stall of the result unit fall in
between. The design takes 28 when the result unit is idle, one of them to open
the result unit's clock. The workload's fit-latency figure is the cycles
from the last strip handshake of an event with one road to its first result
word at the port, less L_CH + L_CLOSE + L_OUT. For example, an event whose
last strip word ends one cluster shows 45 cycles at the ports, which is
8 + 5 + 28 + 4.

Grades
======

The block comes in two grades with the same ports, registers, word formats,
stream behaviour and latencies: the 117.5 MHz grade (``clk`` of 8.51 ns)
and the 130 MHz grade (``clk`` of 7.69 ns, ``cfg_clk`` of 15.38 ns). They
differ at the ports and registers in one place, the delay of two counters.

In the 130 MHz grade the status unit registers the strip and road take
pulses before it counts them. A word taken at a port on ``clk`` edge E is
therefore in STRIPS or ROADS from edge E+2 on, where the 117.5 MHz grade has
it from edge E+1. The other counters count as in the 117.5 MHz grade. A
COMMAND clear still acts on one ``clk`` edge, the same edge in both grades,
and drops the words taken before that edge and on it in both, so each
counter then counts exactly the words taken after it and the outcome of M3
is unchanged. Every other register and every port behaves identically, cycle
for cycle.

Revisions
=========

Revision 2 of the 117.5 MHz grade (release 1.8) reads version 2 in ID and
adds STATUS[3] RESULTS. It is made in the metal and via layers of the
grade's layout, so ports, pins, timing at the ports and every other
register are those of version 1. The 130 MHz grade, the compact derivative
and the banked grade are at version 1 and read STATUS[3] as 0. Software
tells the two apart by the version field.
