Gudja-PD interface
==================

Ports
-----

Every input goes straight into a register and every output comes straight
from a register, with three exceptions. The ``ahb_readyout`` and
``ahb_resp`` registers are loaded from a decode of the live address-phase
inputs, so that the first wait state or ERROR cycle is on time. The handshake
outputs ``fe_ready``, ``d2d_tx_valid``, ``d2d_rx_credit``, ``d2d_tx_ready``,
``eng_valid`` and ``eng_ready`` are ANDed after their registers with a port
enable register, which is cleared at the third ``core_clk`` edge after
``core_rst_n`` falls, so every handshake output changes just after a
``core_clk`` edge. The engine ports of
``tile_k`` take theirs from the spine stage that feeds the tile (see
*Gudja-PD specification*, section Resets). The ``ahb_`` ports belong to
``hclk``, and the record, credit and ready ports to ``core_clk``.
Each ``scan_out`` port is the end of its chain ANDed with ``scan_en``.

Top level (``gudja_pd``)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - functional clock, 0.943 ns
   * - ``hclk``
     - in
     - 1
     - configuration clock, 2.0 ns, asynchronous to ``core_clk``, may stop
       between transfers
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, sampled by ``core_clk`` at assertion and
       release, held low for at least 8 ``core_clk`` periods
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, asserted asynchronously with no least pulse
       width, released synchronously to ``hclk``
   * - ``test_mode``
     - in
     - 1
     - bypasses all five reset synchronizers, 0 in ``func``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 18
     - chain inputs, bits 1:0 for the top's chains, bits 2k+3:2k+2 for
       ``tile_k``
   * - ``scan_out``
     - out
     - 18
     - chain outputs in the same order, each the chain end ANDed with
       ``scan_en``
   * - ``fe_valid``
     - in
     - 1
     - the front end offers a record
   * - ``fe_data``
     - in
     - 128
     - local record
   * - ``fe_ready``
     - out
     - 1
     - the block can accept a record, registered and gated
   * - ``d2d_rx_valid``
     - in
     - 1
     - one peer record (flit) in this cycle
   * - ``d2d_rx_data``
     - in
     - 128
     - peer record
   * - ``d2d_rx_ready``
     - in
     - 1
     - the peer die's ready level, carried by the flit layer
   * - ``d2d_rx_credit``
     - out
     - 1
     - one pulse per credit granted for this die's receive buffer, gated
   * - ``d2d_tx_valid``
     - out
     - 1
     - one local record (flit) to the peer in this cycle, gated
   * - ``d2d_tx_data``
     - out
     - 128
     - local record to the peer
   * - ``d2d_tx_ready``
     - out
     - 1
     - this die's ready level, gated
   * - ``d2d_tx_credit``
     - in
     - 1
     - one pulse per credit from the peer's receive buffer
   * - ``eng_valid``
     - out
     - 8
     - bit k, one record to engine k in this cycle, gated
   * - ``eng_data``
     - out
     - 1024
     - record to engine k on bits 128k+127:128k
   * - ``eng_ready``
     - out
     - 8
     - bit k, ``tile_k``'s ready level, gated
   * - ``eng_credit``
     - in
     - 8
     - bit k, one pulse per credit from engine k
   * - ``ahb_sel``
     - in
     - 1
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - HADDR, byte address within the block's 4 KB window
   * - ``ahb_trans``
     - in
     - 2
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - HSIZE, only 3'b010 (word) is accepted
   * - ``ahb_burst``
     - in
     - 3
     - HBURST, ignored
   * - ``ahb_prot``
     - in
     - 4
     - HPROT, ignored
   * - ``ahb_wdata``
     - in
     - 32
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - HREADY of the bus
   * - ``ahb_readyout``
     - out
     - 1
     - HREADYOUT
   * - ``ahb_rdata``
     - out
     - 32
     - HRDATA, defined only in the last cycle of an OKAY read
   * - ``ahb_resp``
     - out
     - 1
     - HRESP, 0 OKAY, 1 ERROR

Tile level (``binning_tile``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every tile port is on the west edge except the four engine ports, which are
on the east edge. The tile's ``reset`` is synchronous and the tile has no
asynchronous input.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - functional clock
   * - ``reset``
     - in
     - 1
     - active high, synchronous, delivered by the spine
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs (not gated in the tile)
   * - ``record_valid``
     - in
     - 1
     - one record from the spine in this cycle
   * - ``record_data``
     - in
     - 128
     - record
   * - ``config_valid``
     - in
     - 1
     - one configuration access for this tile in this cycle
   * - ``config_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``config_addr``
     - in
     - 5
     - word address in the tile's 128-byte window (AHB address bits 6:2)
   * - ``config_wdata``
     - in
     - 32
     - write data
   * - ``config_override``
     - in
     - 1
     - clock-gate override from ``CONTROL``, static
   * - ``config_rvalid``
     - out
     - 1
     - one cycle, the answer to a read
   * - ``config_rdata``
     - out
     - 32
     - read data, zero unless ``config_rvalid`` is high
   * - ``credit_free``
     - out
     - 1
     - one pulse per FIFO entry freed
   * - ``credit_drop``
     - out
     - 1
     - one pulse per record dropped by the filter
   * - ``eng_valid``
     - out
     - 1
     - east edge, one record to the engine in this cycle
   * - ``eng_data``
     - out
     - 128
     - east edge, record to the engine
   * - ``eng_ready``
     - out
     - 1
     - east edge, low while the tile is in reset and for one edge after
   * - ``eng_credit``
     - in
     - 1
     - east edge, one pulse per credit from the engine

Links
-----

Front end
~~~~~~~~~

``fe_`` is a valid/ready link. A record is transferred at every ``core_clk``
edge at which ``fe_valid`` and ``fe_ready`` are both high. ``fe_ready`` is
registered and does not depend on ``fe_valid`` in the same cycle. Once the
front end raises ``fe_valid``, it holds ``fe_valid`` and ``fe_data`` until the
transfer. The front end delivers this die's records in ascending sequence
order, and the records of the two dies together are dense from the start value.

``fe_ready`` is high only when the local queue has room and the transmitter
holds a peer credit, counting a record accepted at the same edge. It is low
until the peer has granted its first credits after a reset, and it stays low
while the merge enable is clear once the local queue is full.

Credit links
~~~~~~~~~~~~

The engine ports and the two directions of the die-to-die link are credit
links with a ready level. The sender sends one record per cycle at most, and
only while it holds a credit. The owner returns one credit pulse per cycle at
most.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Detail
   * - sender after reset
     - counter at zero, ready level low until its logic is out of reset
   * - owner before ready
     - grants nothing while the sender's ready level is low
   * - owner after ready
     - grants every free entry, one per cycle, from the cycle after it samples
       ready high, and again after every later rise of ready
   * - credits and valids in reset
     - ignored by a port whose logic is in reset
   * - same cycle
     - a credit and a send in the same cycle leave the counter unchanged

Engine port
~~~~~~~~~~~

``eng_valid[k]`` is high for one cycle per record, and ``eng_data[k]`` holds
the record in that cycle. Records to one engine leave in global sequence
order. ``eng_ready[k]`` is ``tile_k``'s ready level. The engine grants on
``eng_credit[k]`` once it has seen ``eng_ready[k]`` high, and each grant is
one pulse. A credit sampled on ``eng_credit[k]`` at edge t lets a record
waiting in the FIFO load the engine output register at edge t + 2.
``tile_k``'s counter starts at zero after its reset and ignores
``eng_credit[k]`` while the tile is in reset. It holds at most 255 credits,
and a grant that finds it full while the tile sends nothing leaves one engine
entry unused. The engine's buffer depth is its own choice. Any depth of at
least one works, and one record per cycle needs enough credits to cover the
engine's own credit loop. The timing of the eight engine ports relative to one
another is free.

Die-to-die link
~~~~~~~~~~~~~~~

``d2d_tx_valid`` and ``d2d_tx_data`` carry one local record per cycle while
``d2d_transmit`` holds a credit. ``d2d_tx_credit`` returns credits from the
peer's 20-entry receive buffer. ``d2d_rx_valid`` and ``d2d_rx_data`` deliver
peer records into this die's receive buffer, and ``d2d_rx_credit`` grants one
credit per free entry. ``d2d_tx_ready`` is this die's ready level and
``d2d_rx_ready`` is the peer's, carried by the flit layer in order with the
flits.

While ``d2d_rx_ready`` is low, this die's receive buffer is held empty,
grants nothing and ignores ``d2d_rx_valid``, and the transmit counter is held
at zero. A local record accepted at the edge at which ``d2d_rx_ready`` is first
sampled low is still sent. ``fe_ready`` can be high at the next edge as well,
and a record accepted there is not sent on ``d2d_tx_``, but it still enters the
local queue. ``fe_ready`` then stays low until the peer grants credits again.
A flit arriving with the receive buffer full breaks the credit rules and is
caught by an assertion in the RTL. The flit layer adds at most 4 cycles each
way between the boundary registers of the two dies.

Tile link
~~~~~~~~~

The spine delivers at most one record per cycle to each tile on
``record_valid`` and ``record_data``, and every tile receives every issued
record. The root's counter for each tile starts at 4 x ``ENTRIES_PER_BANK``
(36) and the tile never grants initial credits. The tile returns one
``credit_free`` pulse per freed FIFO entry and one ``credit_drop`` pulse per
dropped record, both in the same cycle when they coincide. The latencies are
given in *Gudja-PD specification*, section Pipeline.

The configuration bus carries one access at a time. The tile registers an
access at edge T, makes a write at T + 1 and drives ``config_rvalid`` and
``config_rdata`` for one cycle after edge T + 2 for a read. A write gives no
answer.

Release after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from e1, the first ``core_clk`` edge at which the first
flop of the core synchronizer samples ``core_rst_n`` high. When the rise is
close to e1, every edge below can be one later. The three stage synchronizers
sample the pin on their own and can release one edge apart from the core
synchronizer, which has no effect on the ports, because each stage's gate
also waits for its open register.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - After edge
   * - synchronizer output high
     - e2
   * - internal core reset ends
     - e35
   * - root port enable high, ``d2d_tx_ready`` high
     - e36
   * - open registers of stages A, B and C high
     - e37, e38 and e39
   * - ``eng_ready[0]``, ``eng_ready[1]`` high
     - e38
   * - ``eng_ready[2]`` to ``eng_ready[5]`` high
     - e39
   * - ``eng_ready[6]``, ``eng_ready[7]`` high
     - e40
   * - ``fe_ready`` high
     - after the peer's first credit arrives

AHB-Lite slave
--------------

Transfers
~~~~~~~~~

The slave takes a transfer at an ``hclk`` edge at which ``ahb_sel``,
``ahb_trans[1]`` (NONSEQ or SEQ) and ``ahb_ready`` are high. IDLE and BUSY
transfers get a zero-wait OKAY. SEQ transfers are handled like NONSEQ ones,
and ``ahb_burst`` and ``ahb_prot`` are ignored. Every register is on
``core_clk``, so every accepted transfer crosses to ``core_clk`` and inserts
wait states.

At the address-phase edge the ``ahb_readyout`` register is loaded low, so the
first data-phase cycle is already a wait state. The slave raises its request,
which is synchronized into ``core_clk``. The ``core_clk`` side takes the
request on a rising edge of the synchronized request, copies address, data
and direction, makes the access and raises its acknowledge. The slave ends the
transfer in the cycle after it sees the synchronized acknowledge, with
``ahb_readyout`` high and, for a read, the data on ``ahb_rdata``. It then
lowers the request and raises the next one only when the synchronized
acknowledge and busy bits of the ``core_clk`` side are both low. The number
of wait states is not fixed, and transfers complete correctly at any ratio of
the two clocks. With both clocks running and the core out of reset, every
transfer ends within 32 ``hclk`` cycles of its address phase, including the
tail of a previous transfer, at the rated periods or with an ``hclk`` that is
no faster relative to ``core_clk`` (a period of at least 2.12 ``core_clk``
periods).

.. list-table:: A read with wait states
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``hclk`` cycle
     - ``ahb_trans``
     - ``ahb_readyout``
     - ``ahb_resp``
     - ``ahb_rdata``
   * - address phase
     - NONSEQ
     - 1
     - 0
     -
   * - data phase 1 to n - 1
     - next transfer or IDLE
     - 0
     - 0
     -
   * - data phase n
     - next transfer or IDLE
     - 1
     - 0
     - read data

ERROR response
~~~~~~~~~~~~~~

An ERROR response takes two cycles. In the first ``ahb_readyout`` is low and
``ahb_resp`` is high, and in the second both are high. The slave answers
ERROR in these cases.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - First ERROR cycle
   * - address not in the register map
     - first data-phase cycle
   * - ``ahb_size`` other than 3'b010
     - first data-phase cycle
   * - ``ahb_addr[1:0]`` not zero
     - first data-phase cycle
   * - the synchronized core reset status is set at the address phase
     - first data-phase cycle
   * - the core enters reset while the transfer waits
     - the cycle after the slave sees the synchronized status

A write to a read-only register is ignored and ends OKAY. When the
acknowledge and the core reset status are seen in the same cycle, the
response is OKAY, because the access was made before the reset.

Accesses around resets
~~~~~~~~~~~~~~~~~~~~~~

The slave sees the core reset through a copy of the internal core reset,
registered on ``core_clk`` (low after e36 of the release table above) and
synchronized into ``hclk`` by two flip-flops. An access whose address phase is
sampled before e36 ends with ERROR. An access sampled at the third ``hclk``
edge after e36 or later is served. Between the two, either outcome can occur.
At the assertion of ``core_rst_n``, an access whose acknowledge has already
been seen ends OKAY, and every other access ends with ERROR. The slave also
samples the ``core_rst_n`` pin through its own two ``hclk`` flip-flops, so an
access made while the pin is low ends with ERROR even when ``core_clk`` is not
running.

From the fall of the ``hresetn`` pin until it rises, ``ahb_readyout`` is
high, ``ahb_resp`` is OKAY and no transfer is captured, also for a pulse
that no ``hclk`` edge samples. A transfer whose address
phase is sampled at the first ``hclk`` edge with the pin high, or later, is
captured at once. ``ahb_readyout`` is held low for it until the slave's
internal reset has ended (two ``hclk`` edges after the pin rises) and the
synchronized busy and acknowledge bits are both low. The transfer is then
served like any other.

A request in flight at either reset is made entirely or not at all. The
``core_clk`` side takes a request only on a rising edge seen after its own
reset has ended, so a request that is high while the core leaves reset is not
taken. An access that the ``core_clk`` side has taken is completed there when
the request falls, and it is not acknowledged.

Registers
---------

Map
~~~

All accesses are 32 bits wide at word-aligned byte addresses. Fields not
listed read as zero and ignore writes. Every register resets to zero with the
core reset except ``PARAMETERS``. Counters are 32 bits wide, wrap, count on
``core_clk`` and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 48

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``CONTROL``
     - rw
     - bit 0 ``merge_enable``, bit 1 ``clock_gate_override``
   * - 0x004
     - ``START_SEQUENCE``
     - rw
     - start value of ``next_seq``, bits 31:0
   * - 0x008
     - ``STATUS``
     - rw1c
     - bit 0 ``sequence_error``, sticky, cleared by writing 1
   * - 0x00C
     - ``NEXT_SEQUENCE``
     - ro
     - ``next_seq``
   * - 0x010
     - ``RECORDS_ISSUED``
     - ro
     - records issued to the tiles
   * - 0x014
     - ``RECORDS_LOCAL``
     - ro
     - local records issued
   * - 0x018
     - ``RECORDS_PEER``
     - ro
     - peer records issued
   * - 0x01C
     - ``STALL_ORDER``
     - ro
     - cycles in which one head waited for the other stream
   * - 0x020
     - ``STALL_CREDIT``
     - ro
     - cycles in which a matching head waited for credits
   * - 0x024
     - ``SEQUENCE_ERRORS``
     - ro
     - error events, each behind head discarded and each move of
       ``next_seq`` with both heads ahead
   * - 0x028
     - ``HEADS_DISCARDED``
     - ro
     - heads discarded as behind, tie losers included
   * - 0x02C
     - ``PARAMETERS``
     - ro
     - bits 7:0 ``ENTRIES_PER_BANK``, bits 15:8 tile count (8), bits 23:16
       receive depth (20), bits 31:24 local queue depth (12), so 0x0C140809
       with 9 entries a bank
   * - 0x400 + 0x80 k + 8 r
     - ``RECT_MIN(k, r)``
     - rw
     - bits 15:0 ``x_min``, bits 31:16 ``y_min`` of rectangle r of ``tile_k``
   * - 0x404 + 0x80 k + 8 r
     - ``RECT_MAX(k, r)``
     - rw
     - bits 15:0 ``x_max``, bits 31:16 ``y_max``
   * - 0x440 + 0x80 k
     - ``REGION_ENABLE(k)``
     - rw
     - bits 7:0, one enable per rectangle
   * - 0x444 + 0x80 k
     - ``RECORDS_WRITTEN(k)``
     - ro
     - records written to ``tile_k``'s FIFO
   * - 0x448 + 0x80 k
     - ``RECORDS_DROPPED(k)``
     - ro
     - records dropped by ``tile_k``'s filter

k runs from 0 to 7 and r from 0 to 7. Every other address, including 0x030 to
0x3FC, 0x44C to 0x47C within each tile window and 0x800 to 0xFFC, is not in the
map. Within a tile window the word address (bits 6:2) selects rectangle words
0 to 15 (``RECT_MIN`` at 2r, ``RECT_MAX`` at 2r + 1), ``REGION_ENABLE`` at
16, ``RECORDS_WRITTEN`` at 17 and ``RECORDS_DROPPED`` at 18.

``RECORDS_ISSUED`` equals ``RECORDS_LOCAL`` plus ``RECORDS_PEER``, and for
every tile ``RECORDS_WRITTEN(k)`` plus ``RECORDS_DROPPED(k)`` equals
``RECORDS_ISSUED`` once the spine is empty (all modulo 2^32). Stall and error
counters count only while the merge enable is set. Every event counted in
``SEQUENCE_ERRORS`` also sets ``STATUS.sequence_error``.

Effect of writes
~~~~~~~~~~~~~~~~

A write to a top register is made at the ``core_clk`` edge after the
``core_clk`` side takes the request. ``merge_enable`` acts on the merge from
the following edge, and while it is clear ``next_seq`` takes the value of
``START_SEQUENCE`` at every edge. A write to ``START_SEQUENCE`` while the
merge enable is set is stored and has no effect on ``next_seq``.

A tile write is loaded into the configuration bus register of
``config_registers``, which feeds spine stage A as the root issue register
does, and is acknowledged from there. It acts on every record loaded into the
root issue register at a later edge, and on no record loaded at the same or
an earlier edge. At the ports this means that every record accepted on
``fe_`` or ``d2d_rx_`` after the write's OKAY sees the new value, and every
record that left on ``eng_valid`` before the write's address phase saw the
old value. Records in between can see either.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - a write to ``RECT_MIN`` or ``RECT_MAX`` of a rectangle and a record
       tested against it
     - Software writes a rectangle only while its enable bit is clear, so no
       record tests it. Each word acts from the edge given under Effect of
       writes, so a write to an enabled rectangle can let a record see one
       old and one new word. That use is not supported.
   * - a write to ``REGION_ENABLE(k)`` and records in flight
     - The write acts on every record loaded into the root issue register at
       a later edge than the write enters the configuration bus register.
       Both words of each rectangle are seen together with its enable bit.
   * - a region moved from ``tile_a`` to ``tile_b`` under traffic
     - Software writes the rectangle in ``tile_b`` with its bit clear, sets
       the bit in ``tile_b``, then clears it in ``tile_a``. The accesses are
       made in order and travel the spine like records, so every record sees
       the region enabled in at least one of the two tiles. A record issued
       between the two enable writes that overlaps the region goes to both
       engines.
   * - two heads with the same sequence number
     - The local record issues. The peer's head is behind at the next edge
       and is discarded one edge later, counted in ``SEQUENCE_ERRORS`` and
       ``HEADS_DISCARDED``, and sets ``STATUS.sequence_error``.
   * - a behind head with the other stream idle
     - The head is discarded and counted as above. The merge does not wait.
   * - ``credit_free`` and ``credit_drop`` from one tile in one cycle
     - The tile's counter at the root adds 2, or 1 when a record issues in
       the same cycle. It never exceeds 4 x ``ENTRIES_PER_BANK``.
   * - credits from several tiles in one cycle
     - Each tile has its own counter and return wires, so all are counted in
       that cycle.
   * - a credit and a send on one engine or die-to-die link in one cycle
     - The sender's counter is unchanged.
   * - a credit or valid at a port while its logic is in reset or its
       partner's ready is low
     - Ignored.
   * - an AHB access while the core is in reset
     - ERROR. A write is not made.
   * - an AHB access waiting when ``core_rst_n`` is asserted
     - OKAY if its acknowledge was already seen, else ERROR. A write is made
       entirely or not at all, and the reset clears the register either way.
   * - an AHB access while ``hresetn`` is low
     - Not captured. ``ahb_readyout`` is high and ``ahb_resp`` is OKAY.
   * - an AHB access in the first cycle after ``hresetn`` rises
     - Captured, held with ``ahb_readyout`` low until the slave's internal
       reset ends and the crossing is idle, then served.
   * - ``hresetn`` asserted while an access waits
     - The master is reset with the slave. An access already taken by the
       ``core_clk`` side is completed there without acknowledge, any other is
       never made.
   * - a write of 1 to ``STATUS.sequence_error`` at the edge of a new error
     - The new error wins and the bit stays set. ``SEQUENCE_ERRORS`` counts
       the event.
   * - a counter read while the counter increments
     - The read returns the counter as it stood before that edge, including
       every earlier increment and not the one made at that edge. The value
       is never torn. Two counters read in two accesses are not a consistent
       pair.
   * - a write followed by a read of the same register
     - Accesses are made one at a time in order, so the read returns the
       written value.
   * - delivery order across engine ports
     - Free. Each engine port delivers its kept records in global sequence
       order.
