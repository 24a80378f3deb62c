Gudja-PD specification
======================

Design
------

Gudja-PD is the primitive distributor of one die of a two-die GPU. It takes
the die's own stream of primitive records from the geometry front end and the
peer die's stream from the die-to-die flit layer, merges the two into one
stream in global sequence order, and broadcasts every record to eight binning
tiles. Each tile keeps the records whose bounding box overlaps one of its
enabled screen rectangles and passes them to its raster engine over a credit
port. The root issues a record only when all eight tiles hold a credit, so the
slowest engine backpressures both dies.

The block sits in a strip between the L2 column (west) and the raster-engine
column (east). It is built in ASAP7 as two levels. The hardened tile
``binning_tile`` is placed eight times, as ``tile_0`` (south, next to the
root) to ``tile_7`` (north), and the top ``gudja_pd`` holds the root, the
broadcast spine and the configuration slave. There are no macros other than
the tile, and all storage is flip-flops. Ports, link protocols and registers
are specified in *Gudja-PD interface*.

.. list-table:: Targets
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - ``core_clk``
     - 0.943 ns (1.06 GHz) at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
   * - ``hclk``
     - 2.0 ns (500 MHz), asynchronous to ``core_clk``
   * - Modes
     - ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
       (``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns)
   * - Uncertainty
     - 28 ps setup, 8 ps hold
   * - Throughput
     - one record per ``core_clk`` cycle to all eight tiles, from both die
       streams together (``delivery_rate_pct`` at least 99.5)
   * - Forward latency
     - at most 11 cycles from the ``fe_`` handshake to the FIFO write in the
       farthest tile, 12 to ``eng_valid`` (``fe_to_engine_cycles``)
   * - Credit return
     - at most 7 cycles from a freed FIFO entry to the root's counter
   * - Skew of ``core_clk``
     - 80 ps within a tile, 100 ps across the hierarchy
   * - SLVT share
     - at most 28% of cells at each level
   * - Static IR drop
     - 3% per rail at 1.25 times the power-virus power, in every tile
       instance and at the top

Record
------

A record is 128 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Format
   * - 15:0
     - ``x_min``
     - unsigned fixed point, 12 integer and 4 fraction bits
   * - 31:16
     - ``y_min``
     - as ``x_min``
   * - 47:32
     - ``x_max``
     - as ``x_min``
   * - 63:48
     - ``y_max``
     - as ``x_min``
   * - 95:64
     - ``sequence``
     - global sequence number, wraps at 2^32
   * - 127:96
     - ``attribute``
     - attribute handle, carried unchanged

A box overlaps a rectangle when box.x_min <= rect.x_max, box.x_max >=
rect.x_min, box.y_min <= rect.y_max and box.y_max >= rect.y_min. All four
edges are inclusive and the comparisons are unsigned. A tile keeps a record
when the record overlaps at least one enabled rectangle of that tile, and
drops it otherwise. A record with x_min > x_max or y_min > y_max is tested by
the same four comparisons and has no special treatment.

Units
-----

The top's units sit in the root region at the south end of the strip, except
the spine stages, which sit in the spine column beside the tiles.

.. list-table:: Top units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``frontend_input``
     - input register for ``fe_``, forks each accepted record to the local
       queue and to the transmitter
   * - ``d2d_transmit``
     - output register for ``d2d_tx_``, credit counter for the peer's receive
       buffer
   * - ``d2d_receive``
     - input register for ``d2d_rx_``, 20-entry receive buffer, one credit per
       freed entry
   * - ``local_queue``
     - 12-entry queue of local records waiting for their turn
   * - ``ordered_merge``
     - holds ``next_seq``, compares both heads with it, selects the record to
       issue
   * - ``root_issue``
     - one credit counter per tile, issue gate, issue register
   * - ``broadcast_spine``
     - forward stages A, B and C (record, configuration, reset), a reset
       synchronizer and engine port enable register in each stage, and return
       stages (credits, read data)
   * - ``ahb_slave``
     - AHB-Lite protocol on ``hclk``
   * - ``config_crossing``
     - request and acknowledge handshake between ``hclk`` and ``core_clk``
   * - ``config_registers``
     - control, status and counters on ``core_clk``, and the configuration bus
       to the tiles
   * - ``reset_control``
     - core reset synchronizer, reset stretch and the root's port enable
       register

.. list-table:: Tile units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``tile_input``
     - spine input register at the west edge
   * - ``binning_filter``
     - eight rectangles and their enables in registers, overlap test, drop of
       misses
   * - ``record_fifo``
     - four flop banks of ``ENTRIES_PER_BANK`` x 128 bits, written round-robin
       by bank
   * - ``engine_port``
     - engine output register and engine credit counter
   * - ``tile_config``
     - configuration bus slave, region writes and read-back, tile counters

Three wrappers hold the special cells. ``clock_gate`` wraps ICGx1 with its
test enable on ``scan_en``. ``synchronizer`` is two flip-flops.
``reset_synchronizer`` is two flip-flops and is bypassed by ``test_mode``.
On ``core_clk`` the first flip-flop samples the reset pin on its D input and
neither has an asynchronous clear. On ``hclk`` (parameter
``ASYNCHRONOUS_ASSERT``) the pin clears both at once and the release is
synchronous.

``ENTRIES_PER_BANK`` is a parameter of the package ``gudja_pkg`` and is set
to 9. The plan's value was 8, and the allowed range is 6 to 9, across which
throughput holds. Trial synthesis gave 25,904 tile cells at 9 against 23,762
at 8, and 9 is the value nearest the planned 26,000 (run record *Tile
synthesis at full size*, section FIFO depth).

Pipeline
--------

Edges are counted on ``core_clk`` from the edge at which ``fe_valid`` and
``fe_ready`` are both high (edge 0). The root's issue decision (credit check
across the eight tiles, sequence compare and merge select) is made in one
cycle.

.. list-table:: Forward path
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Register loaded
   * - 0
     - ``frontend_input`` register
   * - 1
     - ``local_queue`` entry, and the ``d2d_tx_`` output register
   * - 2
     - ``root_issue`` register
   * - 3
     - spine stage A, which feeds ``tile_0``, ``tile_1`` and stage B
   * - 4
     - spine stage B, which feeds ``tile_2`` to ``tile_5`` and stage C
   * - 5
     - spine stage C, which feeds ``tile_6`` and ``tile_7``
   * - d + 1
     - ``tile_input`` register, where d is the edge of the last spine stage
       before the tile
   * - d + 2
     - filter compare register
   * - d + 3
     - hit and entry select register
   * - d + 4
     - FIFO entry written
   * - d + 5
     - engine output register, when the FIFO was empty and the engine port
       held a credit

A peer record taken from ``d2d_rx_`` into the input register of ``d2d_receive``
at edge 0 follows the same edges, with the receive buffer in place of the local
queue at edge 1.

A record that finds its FIFO empty and an engine credit is loaded into the
engine output register exactly one cycle after its FIFO write. Each tile's
latency is therefore fixed.

.. list-table:: Latency by tile (edges after the ``fe_`` handshake)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Tiles
     - ``tile_input``
     - FIFO write
     - ``eng_valid`` high
   * - ``tile_0``, ``tile_1``
     - 4
     - 7
     - 8
   * - ``tile_2`` to ``tile_5``
     - 5
     - 8
     - 9
   * - ``tile_6``, ``tile_7``
     - 6
     - 9
     - 10

``eng_valid[k]`` is high in the cycle after the edge given, so
``fe_to_engine_cycles`` is 10 for ``tile_7`` against its limit of 12. Inside
the tile the latency is 4 edges from ``record_valid`` at the tile pin to
``eng_valid``. The testbench's latency run (``test=latency``) measures 8, 8, 9,
9, 9, 9, 10 and 10 cycles for ``tile_0`` to ``tile_7``, as the table gives.

Credit return
~~~~~~~~~~~~~

A tile returns one credit when it frees a FIFO entry (``credit_free``) and one
when its filter drops a record (``credit_drop``), so it can return two credits
in one cycle. Both are registered in the tile and travel the return stages of
the spine, which carry one pair of wires per tile. Edges below are counted
from the edge at which a FIFO entry is read into the engine output register.

.. list-table:: Credit return path
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - ``tile_6``, ``tile_7``
     - ``tile_2`` to ``tile_5``
     - ``tile_0``, ``tile_1``
   * - tile credit register
     - 1
     - 1
     - 1
   * - return stage C
     - 2
     -
     -
   * - return stage B
     - 3
     - 2
     -
   * - return stage A
     - 4
     - 3
     - 2
   * - root return register
     - 5
     - 4
     - 3
   * - counter updated
     - 6
     - 5
     - 4

The limit is 7 cycles, and the latency run measures 6 for ``tile_7``. A
dropped record loads ``credit_drop`` at the edge
after its select register, which is the edge at which a kept record would be
written, and then follows the same path. Assertions in the RTL hold both
segments of the return (tile free to credit pin, credit pin to counter).

Flow control
------------

Every credit link has a sender, which counts credits, and a buffer owner,
which grants them. Three kinds of link exist.

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 20 22

   * - Link
     - Sender
     - Owner
     - Credits after reset
     - Ready level
   * - root to ``tile_k``
     - ``root_issue`` counter k
     - ``tile_k`` FIFO
     - preset to 4 x ``ENTRIES_PER_BANK`` (36)
     - none, the tile's reset travels the spine ahead of any record
   * - ``tile_k`` to engine k
     - ``engine_port`` of ``tile_k``
     - raster engine k
     - 0
     - ``eng_ready[k]``, driven by ``tile_k``
   * - this die to the peer
     - ``d2d_transmit``
     - peer's ``d2d_receive``
     - 0
     - ``d2d_tx_ready`` (the peer's ``d2d_rx_ready``)
   * - the peer to this die
     - peer's ``d2d_transmit``
     - ``d2d_receive``
     - 0
     - ``d2d_rx_ready`` (the peer's ``d2d_tx_ready``)

On the engine and die-to-die links the sender starts at zero and raises its
ready level when its logic is out of reset. The owner grants nothing while the
sender's ready is low, and grants every free entry, one per cycle, once it has
seen ready high. It does so again after every rise of ready, because the
sender's counter is then zero. While its own logic is in reset, a port ignores
valid and credit inputs.

On the tile link the root's counters are preset and the tile never grants
initial credits. A record issues only when every counter is nonzero, and the
issue takes one credit from each of the eight counters. A counter adds
``credit_free`` and ``credit_drop`` of its tile, so it can change by -1, 0, +1
or +2 in one cycle. It never exceeds 4 x ``ENTRIES_PER_BANK``.

On the die-to-die link the ready level travels through the flit layer in
order with the flits. While ``d2d_rx_ready`` is low, ``d2d_receive`` is held
empty, grants nothing and ignores ``d2d_rx_valid``, and ``d2d_transmit``
holds its credit counter at zero. A fall of ``d2d_rx_ready`` therefore clears
both directions of the link state that belongs to the peer. The transmit
counter also ignores ``d2d_tx_credit`` while this die is in reset.

``fe_ready`` is registered. It is high only when the local queue has room and
the transmitter holds a peer credit, counting a record accepted at the same
edge, because each local record goes into the local queue and out on
``d2d_tx_`` in the same cycle.

Ordered merge
-------------

``ordered_merge`` looks at two heads, the head of the local queue and the
head of the receive buffer, and at ``next_seq``. Each cycle in which the merge
enable (``CONTROL.merge_enable``) is set, the head whose sequence equals
``next_seq`` issues when every tile counter is nonzero, and ``next_seq``
increments. Local and peer records are otherwise equal. While the merge enable
is clear, ``next_seq`` follows ``START_SEQUENCE``, nothing issues, no head is
discarded and no stall or error is counted. Software writes the same start
value on both dies and then sets the merge enable.

A head is behind when bit 31 of (head sequence - ``next_seq``) is set, and
ahead when that difference is nonzero with bit 31 clear. Because each stream
arrives in ascending order, a single valid head that is ahead can still be
waiting for a lower number on the other stream, while a behind head can never
issue.

.. list-table:: Merge decisions, one cycle, merge enable set
   :header-rows: 1
   :widths: 35 40 25

   * - Heads
     - Action
     - Counted in
   * - one head equals ``next_seq``, every counter nonzero
     - issue it, increment ``next_seq``
     - ``RECORDS_ISSUED``, and ``RECORDS_LOCAL`` or ``RECORDS_PEER``
   * - both heads equal ``next_seq``, every counter nonzero
     - issue the local record, increment ``next_seq``
     - as above
   * - a head equals ``next_seq``, some counter zero
     - wait
     - ``STALL_CREDIT``
   * - one valid head, ahead, the other stream empty
     - wait
     - ``STALL_ORDER``
   * - a valid head behind, whatever the other head
     - discard it at the second edge
     - ``SEQUENCE_ERRORS``, ``HEADS_DISCARDED``, ``STATUS.sequence_error``
   * - both heads valid and ahead
     - at the second edge, move ``next_seq`` to the nearer head
     - ``SEQUENCE_ERRORS``, ``STATUS.sequence_error``

The nearer head is the one with the smaller difference (head sequence -
``next_seq``). When both heads are ahead by the same amount, ``next_seq`` moves
to their common number. Discards and moves of ``next_seq`` are registered at
the edge after the condition is seen and take effect one edge later, outside
the one-cycle issue path. A head that is being discarded never issues, is
discarded once and is counted once. The other head may issue in the same
cycle when it matches.

Because a discard or a move is registered, the condition that caused it is
still visible in the cycle before it takes effect. The merge therefore does
not test a queue's head for behind in the cycle in which that queue's
registered discard takes effect, and tests the new head one cycle later. In
the same way it does not test for two heads ahead in the cycle in which a
move takes effect. Without these rules a second discard removes the valid
record behind the first, or a second move counts one event twice. No record
issues in the cycle after a move, while the match flags are computed against
the new ``next_seq``.

When both heads carry ``next_seq``, the local record issues. The peer's head
is then behind and is discarded as an error, because a number repeated across
the streams means that one stream is wrong. Each die issues its own local
record under that number, so after a tie the two dies issue different
records under the same number. A rule that picked the same record on both
dies would need to know which die it is on, and the block has no such input.
A tie is therefore a fault of the front end that is counted and flagged, and
the local-first rule stands.

A valid head behind ``next_seq`` is discarded even when the other head is
idle. Without that rule a stale number with the other stream idle would wait
forever and stop both dies. Two heads ahead always resolve, so a lost number
never stops the merge while both streams deliver. A number lost at the end of
the traffic leaves the other stream's head waiting, counted in
``STALL_ORDER``, until a later record arrives on the empty stream. This is
the specified wait and not a deadlock.

The checks of the merge, credits and resets in Murphi, and what they found,
are described in *Protocol models*.

Configuration
-------------

All registers that the datapath reads are on ``core_clk``. The AHB slave
holds the address, write data and direction in registers without reset,
raises a level request that is synchronized into ``core_clk``, and inserts
wait states until the synchronized acknowledge returns. ``config_registers``
decides the outcome of each access and holds one access at a time. Tile
registers are reached over the configuration bus, which travels through spine
stages A, B and C with the same depth per tile as the records. A tile
registers an access in ``tile_input`` at edge T, makes a write at T + 1 and
answers a read at T + 2. The return stages OR the answers of the tiles, and a
tile drives zero read data when it is not answering. The register map and the
AHB-Lite behaviour are given in *Gudja-PD interface*.

A rectangle is changed only while its bit in the tile's region enable mask is
clear. The mask is one register, so each record sees a region either enabled
with both of its words or disabled. To move a region between tiles, software
enables it in the new owner before it disables it in the old one. Because the
accesses are made one at a time and travel the spine like records, every
record that sees the old owner disabled also sees the new owner enabled.

Clock gating
------------

The ``clock_gate`` wrapper opens its ICGx1 when its logic enable, its local
reset or the override is high, and the cell's test enable is ``scan_en``.
Gates are used for each FIFO entry, for the rectangle and enable registers of
each tile, and for each entry of the receive buffer and the local queue. Every
gated register also keeps its logic enable, so an open gate never changes
state.

The gate opens while its local reset is asserted because a synchronous reset
acts only on a clock edge, and a closed gate would leave its registers at
their power-up values. ``CONTROL.clock_gate_override`` opens every gate and
reaches each tile on ``config_override``. The power-virus run sets it.

Resets
------

Structure
~~~~~~~~~

``core_rst_n`` enters ``reset_control``, where the core synchronizer, a
``reset_synchronizer`` of two flip-flops, samples the pin on its D input at
every ``core_clk`` edge. It has no asynchronous clear, so the assertion and
the release both act at edges: its output falls at the second edge after
the pin falls and rises at the second edge after the pin rises, one edge
later in each case after a metastable first sample. ``test_mode`` bypasses
it. The synchronizer output drives a stretch counter, and the internal core
reset rises at the next edge and falls at the 33rd ``core_clk`` edge after
the synchronizer output rises, so every register sees it for at least 32
edges after the synchronized release. Every other ``core_clk`` register has a
synchronous reset taken from the internal core reset, except the port
enables, which are cleared by a synchronizer output. The internal core reset
travels the spine to the tiles with one register per stage, so a tile's
``reset`` is the root's internal reset delayed by 2 edges for ``tile_0`` and
``tile_1``, 3 for ``tile_2`` to ``tile_5`` and 4 for ``tile_6`` and
``tile_7``. The tile's reset thus runs ahead of any record and any
configuration access.

Each spine stage (A, B and C) holds a ``reset_synchronizer`` of its own on
``core_clk``, of the same kind, also taken from ``core_rst_n`` and bypassed by
``test_mode``. Its output serves only the engine port enables of the stage's
tiles (see Port enables below).

``hresetn`` enters a fifth ``reset_synchronizer`` on ``hclk``, which is the
only one with an asynchronous clear. Its output falls with the pin and rises
at the second ``hclk`` edge after the pin rises, and until then the slave
raises no request. The pin itself clears the slave's data-phase registers
(the pending flag of a captured transfer, the first ERROR cycle,
``ahb_readyout`` and ``ahb_resp``) and its request asynchronously, so every
pulse that reaches the synchronizer reaches them too. A request raised before
the fall is withdrawn at the fall, and the ``core_clk`` side takes it only if
it has already seen it high at two successive edges. A fall inside the setup
window of an edge keeps the request low at that edge. The access fields that go with
the request have no reset, and are loaded whenever it is raised. The five
registers leave reset at the first ``hclk`` edge with the pin high, where a
transfer can be captured. AMBA releases ``hresetn`` synchronously to
``hclk``, and the pin has the AHB inputs' 900 ps budget in ``func``, so the
release is timed at every clear: recovery at the edge after the release and
removal at the edge that launches it, while the bus is still idle.

The block thus has five reset synchronizers (core, ``hclk`` and one in each
of the three spine stages), and ``test_mode`` bypasses all of them. A sixth
two-flop ``synchronizer`` on ``hclk`` samples the ``core_rst_n`` pin for the
core reset status (see A ``core_clk`` reset alone below). It has no clear and
no bypass.

.. list-table:: Reset registers on ``core_clk``
   :header-rows: 1
   :widths: 45 55

   * - Register
     - Function
   * - ``resets.core_synchronizer.first_stage``, ``second_stage``
     - root synchronizer, D input from the pin
   * - ``spine.a_synchronizer``, ``b_synchronizer``, ``c_synchronizer``
       (``first_stage``, ``second_stage``)
     - stage synchronizers, D input from the pin
   * - ``resets.core_reset``, ``resets.stretch_count``
     - internal core reset and its stretch
   * - ``resets.ports_open``
     - root port enable
   * - ``spine.a_open``, ``spine.b_open``, ``spine.c_open``
     - engine port enables of stages A, B and C
   * - ``spine.a_reset``, ``spine.b_reset``, ``spine.c_reset``
     - internal core reset in the spine stages

System rule
~~~~~~~~~~~

The system must keep ``core_clk`` running while ``core_rst_n`` is low and
must hold ``core_rst_n`` low for at least 8 ``core_clk`` periods. At power-up,
and on leaving ``shift`` mode, the receivers of the handshake outputs (the
front end, the flit layer and the engines) must stay in reset until
``core_clk`` has run 8 edges with ``core_rst_n`` low. Before those edges the
handshake outputs come from registers that hold power-up or chain values.
With the rule, every synchronizer sees each assertion, every enable is low
before any receiver leaves reset, and a receiver never samples an unknown
output.

Assertion
~~~~~~~~~

Edges are counted on ``core_clk`` after the fall of ``core_rst_n``. Every
handshake output changes only just after a ``core_clk`` edge, at the
assertion too, so a receiver that keeps running (the flit layer, the peer
die and the engines) samples a settled level.

.. list-table:: Assertion of ``core_rst_n``
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - 1
     - each synchronizer's first stage samples the pin low or goes
       metastable
   * - 2
     - synchronizer outputs low (edge 3 after a metastable first sample)
   * - 3
     - internal core reset high, root port enable and the stage's engine
       port enables low, so ``fe_ready``, ``d2d_tx_valid``, ``d2d_rx_credit``,
       ``d2d_tx_ready``, ``eng_valid[7:0]`` and ``eng_ready[7:0]`` are low
       from here (edge 4 after a metastable first sample)
   * - 4
     - root registers at their reset values
   * - 5 to 7
     - ``tile_0`` and ``tile_1`` receive their reset at edge 5,
       ``tile_2`` to ``tile_5`` at edge 6 and ``tile_6`` and ``tile_7`` at
       edge 7 (one edge later after a metastable sample at the root)

Each synchronizer resolves on its own, so two of them can show the fall one
edge apart. The root's enable and its internal reset come from the same
synchronizer and change at the same edge. A stage's engine port enables close
by edge 4 in every case, while that stage's tiles receive their reset at edge
5 at the earliest, so every engine port is closed before the tile behind it
is reset. Until then a tile keeps running, and a record that it moves into
its engine output register behind a closed enable is lost with the rest of
the datapath. The handshake outputs between the fall and edge 3 behave as in
normal operation, and a transfer at edge 3 on ``fe_`` or ``d2d_rx_`` is taken
into an input register that is reset at edge 4.

Port enables
~~~~~~~~~~~~

The handshake outputs ``fe_ready``, ``d2d_tx_valid``, ``d2d_rx_credit``,
``d2d_tx_ready``, ``eng_valid[7:0]`` and ``eng_ready[7:0]`` are ANDed after
their registers with a port enable. Each port enable is a register with no
asynchronous half. It is cleared from its own stage's synchronizer, no later
than the edge at which the logic behind its port enters reset, and rises only
after that logic has left reset. While a port enable is low, valid and credit
inputs have no effect.

.. list-table:: Port enables
   :header-rows: 1
   :widths: 30 35 35

   * - Outputs
     - Cleared
     - Set
   * - ``fe_ready``, ``d2d_tx_valid``, ``d2d_rx_credit``, ``d2d_tx_ready``
     - ``resets.ports_open``, at the first edge with the root's
       synchronizer output low, the edge at which the internal core reset
       rises
     - one edge after the internal core reset ends
   * - ``eng_valid[k]``, ``eng_ready[k]``
     - ``spine.a_open``, ``b_open`` or ``c_open`` of the stage that feeds
       ``tile_k``, at the first edge with that stage's synchronizer output
       low
     - a copy of the root's enable delayed by one edge per stage (A, B, C),
       at the edge at which the stage's tiles leave reset

The gates for ``eng_valid[k]`` and ``eng_ready[k]`` are placed in the port
column beside ``tile_k``, and the enable of every gate comes from a register
of the tile's own spine stage. The farthest gates are those of ``tile_5``, about
230 um north of stage B. The root's port enable reached ``tile_7``'s engine
ports over about 900 um and missed setup by 359 ps in the first top
placement. With a synchronizer in each stage every path met at the slow
corner at placement (run record *Engine port gates beside their stages*),
before the enables were registers. The registered enables add no wire longer
than that of stage B to ``tile_5``. In release 1.1 (the top's sign-off run in
the 91f0dea build, run record *make signoff from a clean checkout, and a build
that can stop and go on*) every engine port meets setup at SS with at
least +11.4 ps and hold at FF with at least +100.5 ps. The worst setup path
(``eng_ready[2]``) starts at ``tile_2``'s own register and passes only its
port gate, and the worst from an open register is ``eng_valid[1]`` from
``spine.a_open`` (+59.8 ps).

Every port enable stays low through the stretch, not only while a
synchronizer output is low. After a short pulse a synchronizer releases in 2
edges, while ``tile_7`` receives its reset 4 edges after the root. An enable
that followed a synchronizer alone would reopen while ``tile_7`` still held a
record in its engine output register and credits in its counter. Each stage's
enable rises at the edge at which its tiles leave reset, so their engine port
registers are clear, every engine output is low at that edge and rises later
only from its register.

A ``core_clk`` reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of ``core_rst_n`` without ``hresetn`` empties the datapath. From edge
3 after the assertion (edge 4 after a metastable sample) no port offers or
accepts a transfer. The local queue, the receive buffer, the root issue
register, the spine and every tile's FIFO and engine port are emptied, the
root's counters are preset to 4 x ``ENTRIES_PER_BANK``, and the engine and
transmit counters are cleared. Every ``core_clk`` register in the map returns
to its reset value, so the merge enable is clear and the regions are
disabled. ``d2d_tx_ready`` falls, so the peer empties its receive buffer and
clears its transmit counter, and each ``eng_ready[k]`` falls, so each engine
stops granting.

The records that the reset die held are lost, including its records in the
peer's receive buffer, which the peer empties at the fall of
``d2d_tx_ready``. The peer may already have issued some of them, so the two
dies' issued streams can differ after such a reset. The peer's merge treats
the missing numbers like any lost number. Software restarts the merge of the
reset die by writing ``START_SEQUENCE`` and setting the merge enable, and the
two dies issue the same stream again only once both merges are restarted from
the same start value.

The AHB slave sees the core reset through a status bit, the OR of two
``hclk`` synchronizers: one of ``crossing.core_reset_copy``, a ``core_clk``
copy of the internal core reset, and one of the ``core_rst_n`` pin itself
(``crossing.core_pin_synchronizer``). The pin's synchronizer shows the
reset whether or not ``core_clk`` runs, and the copy holds the status through
the stretch. An access whose address phase is sampled while the status shows
the core in reset ends with ERROR from its first data-phase cycle, also before
``core_clk`` has ever run. After a fall of the pin, an access whose address
phase is sampled at the third ``hclk`` edge after the fall or later (the
fourth after a metastable first sample) therefore ends with ERROR from its
first data-phase cycle, until the status clears after the release. An access
that is waiting when the core enters reset also ends with ERROR once the
status is seen, unless its acknowledge is seen at the same ``hclk`` edge. A
write in flight is made entirely or not at all, and the reset clears the
register in either case.

After release the internal core reset ends 33 edges after the core
synchronizer's output rises. The ready levels rise from their registers,
``tile_k``'s ``eng_ready`` after the tile's own delayed reset, and the engines
and the peer grant their free entries again. Software then programs the
regions, the start sequence and the merge enable. The two dies are reset
together by the system, and the ready levels absorb any skew between the two
releases.

The stretch covers every credit and flit still travelling when the root
leaves reset.

.. list-table:: Drains covered by the reset stretch
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Edges after the internal reset asserts
   * - ``tile_7`` receives its reset
     - 4
   * - last credit of ``tile_7`` reaches the root's counter (4 + 6)
     - 10
   * - peer sees ``d2d_tx_ready`` fall (output register, flit layer 4,
       peer input register) and stops granting
     - about 6
   * - last peer flit or credit arrives here (6 + peer output register,
       flit layer 4, input register)
     - about 12
   * - ``hclk`` side sees the core reset status (3 ``hclk`` cycles)
     - about 7

Without the stretch a one-cycle pulse released the root 2 edges after
assertion, while credits of ``tile_7`` were still on the way, and the root
then held more credits than the FIFO has entries. The stretch of at least
32 edges, added to the 2 of the synchronizer, gives more than twice the
longest drain.

An ``hclk`` reset alone
~~~~~~~~~~~~~~~~~~~~~~~

A reset of ``hresetn`` without ``core_rst_n`` resets only the AHB slave and
the ``hclk`` half of the crossing. Traffic keeps running and every
configuration register keeps its value. An access that the ``core_clk`` side
has taken is completed there (a write is made entirely) and is not
acknowledged. An access it has not taken is never made.

From the fall of the pin until it rises, ``ahb_readyout`` is high and
``ahb_resp`` is OKAY, and no transfer is captured. A transfer whose address phase is sampled at the
first ``hclk`` edge with the pin high is captured at once, although the
slave's internal reset is still asserted. ``ahb_readyout`` is held low for
it until the internal reset has ended and the synchronized busy and
acknowledge bits of the ``core_clk`` side are both low, and it is then served
like any other transfer.

Model of the assertion
~~~~~~~~~~~~~~~~~~~~~~

The message model of *Protocol models* splits the assertion into the fall of
the pin, the root synchronizer's edge (root reset, root port enable and
``d2d_tx_ready`` low, tile reset sent down the spine) and each stage
synchronizer's edge (engine port enable and ``eng_ready`` low), in any order.
The die and its tiles run on until their own step, a tile may move a record
behind its closed enable, which is lost, and a tile takes its reset only
after its enable has closed, because the enable closes by edge 4 and the tile
is reset at edge 5 at the earliest. In ``make model`` on one thread,
``message_reset`` passes every property with 1,427,375 states in 63.3 s
(705,602 before the split), and the three short-reset configurations still
give their counterexamples. The model starts from a clean state, so
power-up and the exit from ``shift`` are covered by the system rule and the
four-state reset simulation, not by the model.

Scan
----

Every flip-flop that ``hresetn`` does not clear is a mux-D scan flop
(SDFHx1), which has no asynchronous reset, so all of these registers have a
synchronous reset. The seven that the pin clears, the ``hclk`` reset
synchronizer's two flip-flops and the AHB slave's data-phase registers and
request, are not on a chain. The four
``core_clk`` reset synchronizers have none, so they are scan flops like any
other register. ``test_mode`` bypasses every reset synchronizer, so the reset
pins act directly in test. In ``shift``, ``core_rst_n`` is a timed input of
``core_clk`` with the 4 ns budget of every port, and it reaches only
synchronous resets. The flow swaps the flip-flops to scan flops and stitches
the chains.

.. list-table:: Chains
   :header-rows: 1
   :widths: 30 20 50

   * - Chain
     - Ports
     - Contents
   * - top chain 0 and 1
     - ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``hclk`` flops first, then a lockup latch (DLLx1 on ``hclk``), then
       ``core_clk`` flops, about 3,000 flops each (estimate from the 6,061
       registers of *Top synthesis at full size*)
   * - ``tile_k`` chains 0 and 1
     - ``scan_in[2k+3:2k+2]``, ``scan_out[2k+3:2k+2]``
     - two balanced chains stitched by location in the tile flow and ordered
       again by clock tree leaf, 2,964 and 2,965 flops (*Scan chains of the
       tile*)

The lockup latch is transparent while ``hclk`` is low, so the first
``core_clk`` flop still captures the previous bit when ``core_clk`` arrives
later than ``hclk``. The tiles' chains are connected to the top ports without
flattening. Each ``scan_out`` port is driven through an AND with ``scan_en``,
so it is constant in ``func``. A chain from ``tile_7`` runs about 900 um,
which one ``core_clk`` cycle cannot carry with a port budget, and scan outputs
are not observed in ``func``. In ``shift`` every gate is open through its
test enable. The scan chain map, which lists each chain's ports, length and
flops in shift order with the lockup latch, is a hand-off view.

Sizes and margins
-----------------

Buffers
~~~~~~~

Each tile's FIFO has 4 x ``ENTRIES_PER_BANK`` = 36 entries, and the root's
counter for the tile starts at 36. The tile credit loop runs from the issue at
edge 2 to the counter update for ``tile_7`` at edge 16 (FIFO write at 9,
engine register at 10, credit returned 6 edges later), about 14 cycles. At one
record per cycle the root needs 14 credits per tile, so 36 credits hold full
rate and leave 22 entries to absorb engine stalls. Across the allowed range of
6 to 9 entries per bank the FIFO has 24 to 36 entries, all above 14.

The flit layer adds at most 4 cycles each way between the boundary registers
of the two dies. The die-to-die credit loop is the block's own 8 cycles
(registers on both dies) plus 4 + 4 in the flit layer, 16 cycles. When one die
supplies every record, its peer needs 16 credits in flight for one record per
cycle. The receive buffer has 20 entries, which holds full rate up to a flit
latency of (20 - 8) / 2 = 6 cycles each way.

The local queue holds local records while the merge waits for the peer's
lower-numbered records. Those take the flit latency plus 4 cycles of boundary
and buffer registers to arrive, 4 + 4 = 8 cycles. The queue has 12 entries,
which keeps the hand-over between batches free of idle cycles up to a flit
latency of 12 - 4 = 8 cycles, so the receive buffer sets the tolerance of the
link. The testbench's peer model uses 4 cycles each way.

Tile outline
~~~~~~~~~~~~

The tile at 9 entries a bank was synthesized and placed as given below (run
records *Tile synthesis at full size* and *Placement at nine entries a
bank*). The plan's estimate at 8 entries a bank is shown beside it.

.. list-table:: Tile size
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Plan (estimate)
     - Placed
   * - synthesized cells
     - 26,000
     - 25,910 (25,904 in the trial synthesis, one commit earlier)
   * - flip-flops
     - about 5,300
     - 5,929
   * - FIFO storage
     - 32 x 128 = 4,096 flip-flops
     - 36 x 128 = 4,608 flip-flops
   * - placed cells (taps aside)
     -
     - 24,484, 3.4% SLVT
   * - cell area after repair
     - about 4,100 um2
     - 4,072 um2
   * - utilization
     - 58%
     - 57.5%
   * - die
     - about 67 x 107 um at 1:1.6
     - 68.72 x 108.65 um, aspect 1.58

Strip
~~~~~

The top's own logic is planned at 24,000 cells and 6,061 flip-flops, as
measured by its synthesis at full size (24,016 cells, run record *Top
synthesis at full size*). The first plan gave about 16,000 cells and 5,000
flip-flops. It left out the select cells in front of the gated storage. The
receive buffer and the local queue hold 32 entries of 128 bits behind clock
gates, and every gated register also keeps its logic enable, so each of
their 4,096 storage bits has a select cell in front of it. The design was
neither padded nor cut to meet either figure. With the planned root region
of 70 um, global placement diverged, so the root region was raised to
90.18 um (run record *Top floorplan and placement at full size*). After the
clock tree and hold repair, that region was 55 to 88%
full in 10 um bins and global routing did not converge, so it was raised to
140.13 um. The spine signals around stage B, about 600 of them, overflowed the
8 um spine column, because the tiles block M1 to M6 and leave no horizontal
layer over them to reach the M7 band. The spine column is therefore 16 um wide
(run record *Top strip for routing*).

.. list-table:: Strip size
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Plan (estimate)
     - Release 1.1, routed
   * - top's own cells
     - 24,000, 6,061 flip-flops (first plan about 16,000 and 5,000)
     - 24,032 synthesized, 30,210 placed after the ECO stage, 5,036.1 um2,
       3.7% SLVT
   * - width
     - spine column 8 um + tile 67 um + port column 5 um = 80 um
     - 89.776 um (spine column 16 um, tile 68.716 um, port column 5 um)
   * - root region
     - 70 um
     - 140.13 um
   * - channels
     - 5 um
     - 5.01 to 5.21 um between the tiles' outlines
   * - length
     - about 970 um
     - 1,046.32 um
   * - aspect
     - about 12:1
     - 11.7:1
   * - utilization
     -
     - 17.4% of all rows, 35.9% in the root region
   * - spine tracks on M7
     - 177 forward and 49 return signals, 226 x 0.064 um = about 14.5 um at
       full use of the M7 pitch
     - 19,222 um of M7 wire in the top, 3,442 um of it on the clock trunk
       and chains

The length is the root region, eight tiles of 108.65 um, seven channels and
a margin of about 1 um at the north edge. The routed figures are those of the
final top of release 1.1, after its ECO stage (the 91f0dea build, run record
*make signoff from a clean checkout, and a build that can stop and go on*).
Cells, area and M7 wire come from the top's sign-off run, the SLVT share from
the project's SLVT check, and the channels and utilization from the final
database, with taps counted and fill left out. The clock tree, hold repair and
the ECO stage add about 4,000 cells to the 26,232 of the last placement before
routing (run record *Engine port gates beside their stages*). The first top
placement, with a root region of 90.18 um, filled 25.1% of all rows and 50.4%
of the root region (run record *Top floorplan and placement at full size*).

Floorplan
---------

The tile has its spine, configuration, credit, reset, clock and scan pins on
the west edge and its engine pins on the east edge, on M4 and M6. The record
moves from west to east. The input register and the filter fill the west
third, the FIFO banks the middle, and the read multiplexer and engine register
the east. Signals use M1 to M6.

The plan put the four FIFO banks in four north-south bands. Fencing each bank
into its band made global placement diverge, and with the routability mode
off 183 cells were left outside their bands at 2.4 times the wire length
(run record *FIFO banks fenced into bands*). The tile flow therefore places no
fences. The placer mixes the four banks over one span, from about 31% to 91%
of the core width, and keeps the read select beside them. The M5 and M6 straps
are made denser over that span instead of over four bands.

The top runs from south to north. The root region (140.13 um) holds the root
units, with every die port, the AHB slave and the scan ports on the south
edge. ``tile_0`` to ``tile_7`` follow in one column with channels of 5.13 um
between them. A spine column of 16 um on the west side holds the spine stages
with their reset synchronizers and open registers, each stage in a fence of
its own, and the repeaters and the clock trunk. A port column of 5 um
on the east side holds the buffers and the port gates for the engine ports.
The two gates of ``tile_k`` are fenced in two rows of the port column level
with the tile's engine pins, which sit on the east edge. Channels hold no
rows and no cells, because the tile's height is not a whole number of rows.
Rows in the narrow columns get taps placed by the project's script. The
spine's long wires run in the spine column on M3, M5 and M7, and a band of
14 um over the west side of the tiles is kept free of M7 straps for them.
Signals use M1 to M7.

Clocking
--------

``core_clk`` and ``hclk`` enter at the south edge. ``hclk`` drives only the
AHB slave and the ``hclk`` half of the crossing in the root region. Each tile
has its own ``core_clk`` tree behind its clock pin, so the top balances the
tiles' registers rather than their pins. The top's trunk is built to reach all
eight tile pins together, and the top's own registers hang behind longer chains,
so that each tile's pin runs ahead of the top's registers by the tile's mean
register arrival. The trunk step reads that arrival from the tile's timing
views at SS and FF.

The skew limits are 80 ps inside a tile and 100 ps across the hierarchy. The
design budget is 60 ps inside the tile and 40 ps for aligning the tiles' mean
arrivals with the top's registers. The two budgets add up to the hierarchy
limit, so the project's flat timing, which measures both, decides.

Tile tree
~~~~~~~~~

The flow's tree builder builds the tile's tree from the clock pin through the
clock gates to the registers, with BUFx4f, BUFx8 and BUFx12f buffers (LVT),
941 in all. The clock nets are routed on M3 to M6. The FIFO entries' trees run
over the whole span of the banks, through the tile's busiest routing, and with
the clock nets free to use M2 they were routed on M2 and M3 and ran late. With
the builder's own BUFx24 on M4 to M6, global routing did not converge (run
record *Tile clock tree on M3 to M6*).

.. list-table:: Routed tile clock, flow's final report (run record *Tile clock tree on M3 to M6*)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - register skew
     - 43.5 ps
     - 36.6 ps
     - 33.2 ps
   * - register clock arrivals
     - 220.3 to 263.8 ps
     - 161.7 to 198.2 ps
     - 128.2 to 161.5 ps
   * - mean register arrival in the views
     - 225.6 ps
     - 167.4 ps
     - 134.8 ps
   * - worst clock pin slew
     - 45.2 ps
     - 39.1 ps
     - 36.6 ps

Skew is within the design budget of 60 ps at every corner. The mean register
arrival is the figure that the top's trunk step reads.

Top tree
~~~~~~~~

Before the tree builder runs, the tiles' clock pins and the registers more than
60 um north of the root region (spine stages B and C) are taken off the port
net. Those registers are gathered into groups along the strip, and a new group
starts wherever the next register lies more than 40 um further north. The tree builder then balances the root region's
registers alone, and the trunk step drives the root region's tree, the groups
and the tiles from the leaves of a balanced trunk.

From the ``core_clk`` port a BUFx12f and four repeaters carry the clock 592 um
north in the spine column, at x = 1.5 um, to the middle of the tile column.
There a binary tree of three levels (227.3, 113.7 and 56.8 um, the first level
with one repeater) ends in eight leaves level with the tiles' clock pins. Each
node has one BUFx12f for each child, and each level has its own lane in the
spine column, so that node buffers do not stand together. Every path from the
port has the same wire and the same nine BUFx12f (LVT) in the same order.

Every leaf ends in a chain of BUFx4f buffers spread over the same length of
wire, which is the run from ``tile_0``'s leaf to the root of the root region's
tree (165.9 um in release 1.1). A tile's chain runs out toward the middle of
the strip and back to its pin, and a group's runs away from the group and back
to it. The first buffer of each chain stands at its leaf, so the tree sees the
same load at every leaf. Only the number and flavour of a chain's buffers
differ.

.. list-table:: Leaf chains of release 1.1 (the 91f0dea build's clock step)
   :header-rows: 1
   :widths: 40 25 35

   * - Leaf
     - Chain
     - Drives
   * - each tile
     - 4, LVT and SLVT alternating
     - the tile's clock pin
   * - root region, from ``tile_0``'s leaf
     - 5 SLVT
     - the tree builder's two roots
   * - ``core_clk_group_0`` (1 register), from ``tile_1``'s leaf
     - 20 SLVT
     - a BUFx12f driver and one leaf buffer
   * - ``core_clk_group_1`` (223 registers, spine stage B), from
       ``tile_2``'s leaf
     - 17 SLVT
     - a BUFx12f driver and 6 BUFx6f leaf buffers
   * - ``core_clk_group_2`` (211 registers, spine stage C), from
       ``tile_5``'s leaf
     - 17 SLVT
     - a BUFx12f driver and 5 BUFx6f leaf buffers

The tiles' chains are fixed. A chain of 4 LVT put the tiles' registers about
12 ps after the root region's at both corners, and one of 4 SLVT about 14 ps
before them at SS, so the tile chain alternates the two. The trunk step sets
the counts of the root region's chain against the tiles, and those of the
groups against the root region, at SS and FF together, from a measure of every
chain and its load on placement parasitics. A group's leaf buffers take at most
44 registers each, and its driver stands on the group's west edge, away from
the trunk's nodes.

The trunk and chain nets carry the non-default rule ``clock_trunk``, double
width and spacing on M7 only, and the clock nets that drive no register are
routed on M6 and M7. The rule first covered M6 as well, and a trial detailed
routing of that trunk left 51 ``Rect Only`` markers on its M6 wires (run
record *Top clock balance*), so it was limited to M7. In the final top of
release 1.1 the 100 nets with the rule hold 3,442 um of M7, all of it inside
the spine column (x = 1.5 to 15.4 um) and none in the spine band, and 57 um of
M6, and the top routed with no marker.

.. list-table:: Top clock of release 1.1, routed and extracted
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - SS / FF
   * - mean register arrival of the top (latency)
     - 722.9 / 478.9 ps
   * - spread of the top's own registers
     - 40.2 / 24.9 ps
   * - tiles' mean register arrival against the top's
     - +12.4 to +35.4 / -1.9 to +15.4 ps
   * - spread across the hierarchy
     - 80.4 / 50.4 ps
   * - trunk and chain buffers (tree builder's buffers on ``core_clk``)
     - 127 (836)
   * - most trunk and chain buffers in a 5 x 5 um window
     - 4

The arrivals are those of ``make flat-timing`` on the final netlists and
extraction of both levels in the 91f0dea build (run record *make signoff from
a clean checkout, and a build that can stop and go on*), taken midway between
early and late arrival. The buffer counts are from the final netlist. That
build's clock step read the routed tile's mean register arrival (225.5 ps at
SS, 134.8 ps at FF) and, on placement parasitics, put the tiles' registers
2.5 to 4.8 ps before the root region's at SS and 9.3 to 11.2 ps before them
at FF. Routed and extracted, the tiles come 12.4 to 35.4 ps after the top's
registers at SS, because the coupling on the trunk shows only in extraction.
The largest offset (``tile_2``) is within its budget of 40 ps and the spread
within the limit of 100 ps. Flat timing runs at SS and FF only. ``make
handoff`` gives the top's mean arrival at TT (562.0 ps) in the ``.clock``
views. The top's sign-off ``ir`` check and the IR report were run on this
trunk (see Power), and neither finds the top's worst drop in the spine column,
where the trunk's buffers stand. The top's clock network draws 16.96 mW at TT
under the virus workload (see Virus power).

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Level
     - Grid
     - Pins or sources
   * - tile
     - M1 and M2 rails, M5 straps, M6 straps across the full width, M5 and
       M6 denser over the span of the FIFO banks
     - the M6 straps are the tile's power pins
   * - top
     - M8 horizontal and M9 vertical mesh over the strip, at most 2 um wide,
       and M7 straps over the tiles onto their M6 pins, kept out of the spine
       band; in the spine column two M7 pairs and M5 pairs every 2.7 um, for
       stage B's fan-out drivers to the tiles
     - VDD and VSS bumps at 50 um pitch in two columns

The bumps alternate rail in each row, so each rail has one bump every 50 um
along the strip, 21 per rail on the placed strip of 1,046.32 um. The bumps are not drawn in the
block, because the kit allows M9 only up to 2 um wide. Each bump lands on the
M9 straps of its rail under a 16 um footprint, and those strap segments are the
feed points in the top's power configuration. The tile's own IR analysis is fed
where the top's M7 straps land on its M6 pins, not along the whole of each pin,
so that the run of M6 under the spine band counts in the tile's share.

Static drop is linear in current, so the limit of 3% per rail at 1.25 times
the virus power is 3% / 1.25 = 2.4% at the virus power. The tile's share is
0.7%, with the tile fed at the top's landings, and the share from the bumps to
the tile pins is 1.7%. These two figures are the locked limits of the two
levels. The drops add, so the worst cell in any tile placement is within 2.4%
at the virus power when both levels meet their shares. The per-placement IR
report gives the worst drop per rail scaled to 1.25 times the virus power.

The first split was 0.5% for the tile and 1.9% for the top. Release 1.1's IR
report (the 91f0dea build, run record *make signoff from a clean checkout, and
a build that can stop and go on*) measured the tile's own drop at the landings
at 0.665% on VDD and 0.631% on VSS, above 0.5%, because the west 14 um of the
tile's M6 pins run under the spine band, where no M7 strap lands. The top read
1.256% at the landings in that report and 1.595% at its worst cell in its
sign-off ``ir`` check, both within 1.7%, so 0.2% of the share was moved from
the top to the tile. The tile's sign-off ``ir`` check is now fed at the same
landings as the IR report, which are written into the tile's sign-off
configuration. In release 1.1 that check was fed along the whole of the
tile's M6 pins and read 0.304%. Fed at the landings, on release 1.1's tile
database, it reads 0.594% (``signoff run --only ir``, written into
runs/tile_ir_landings.rst).
The split does not change the per-placement sum, which meets 3% at 1.25 times
the virus power in release 1.1, worst 2.359% (VSS of ``tile_1``).

Virus power
~~~~~~~~~~~

The first estimate of the virus power was 130 mW at TT for the whole strip,
about 13 mW a tile, which leaves about 26 mW for the top's own cells. It gave
1.7 W/mm2 over the planned strip of 80 x 970 um and about 10 mA a bump
at 0.7 V. The sign-off power checks of release 1.1 (the tile and top sign-off runs of
the 91f0dea build, run record *make signoff from a clean checkout, and a build
that can stop and go on*) measure 227.15 mW at TT on the virus workload with
the clock-gate override set: eight tiles of 23.89 mW and 36.01 mW in the top's
own cells. That is 2.42 W/mm2 over the strip of 93,934 um2, and at 0.7 V about
324 mA, 15 mA a bump. A recovery of this power is planned for a later release. The
figures below are those of release 1.1.

.. list-table:: Virus power at TT by group, release 1.1 (mW)
   :header-rows: 1
   :widths: 28 36 36

   * - Group
     - One tile
     - Top's own cells
   * - clock buffers
     - 11.67 (596 BUFx12f, 346 BUFx8, 10 delay buffers)
     - 16.42 (972 buffers)
   * - clock dummy loads
     - 0.43 (444 cells, no switching)
     - 0.46 (376 cells)
   * - clock gates
     - 0.09 (53)
     - 0.08 (32)
   * - registers
     - 8.58 (5,929 scan flops)
     - 9.29 (6,067 scan flops, 2 reset flops, 2 lockup latches)
   * - logic
     - 3.12
     - 9.76
   * - total
     - 23.89
     - 36.01
   * - first estimate of the total
     - about 13
     - about 26
   * - leakage, within the groups above
     - 0.04
     - 0.05

The top's clock buffers are 428 BUFx24 under the receive buffer's gates
(7.96 mW), 300 BUFx24 under the local queue's (5.07 mW), 107 BUFx24 in the
root region's own tree (2.33 mW), the trunk with its leaf chains and the
groups' buffers (about 1.0 mW), and the ``hclk`` tree (0.08 mW).

The estimate gave no split by group, so no group can be set against it. A tile
draws 10.9 mW more than its estimate, about as much as its clock network
(12.19 mW), and the top's own cells about 10 mW more. The clock network is
half of each level's own power (16.96 mW in the top). Every per-entry clock
gate (36 in the tile, 20 and 12 in the top's receive buffer and local queue)
drives 128 storage registers, which lie bit-sliced across the whole span of
the storage. The tree builder keeps its leaves small (at most 15 sinks, and in
the tile clusters of 12 registers within 20 um), so it puts in a large buffer
for about every 6 registers under each gate. The tile's 6.5 mW of clock
switching stands for about 12.5 pF of clock net at 0.7 V and 1.06 GHz, against
2.8 pF of register clock pins (5,929 at 0.48 fF), so buffer inputs and wire
carry more than three quarters of the clock load. The registers draw about
1.5 uW each, since the override keeps every gate open. Logic is small in the tile
(3.12 mW). In the top, 6.9 mW of its 9.76 mW is drawn by 4,705 BUFx2, 1,169
BUFx3 and 348 BUFx16f, which are the hold buffers, the port buffers, and the
repair buffers and repeaters of the strip's long wires.

Timing budgets
--------------

The top's port budgets are taken relative to the mean clock arrival of the
top's registers.

.. list-table:: Top port budgets in ``func``
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay
     - Output delay
   * - ``fe_*``
     - 425 ps
     - 425 ps
   * - ``d2d_*``
     - 380 ps
     - 380 ps
   * - ``eng_*``
     - 470 ps
     - 470 ps
   * - ``ahb_*``
     - 900 ps
     - 1.0 ns

Every port has 4 ns in ``shift``. Scan ports have no budget in ``func``, where
their inputs reach nothing and their outputs are constant. Drivers are
BUFx4_ASAP7_75t_L and loads are 10 fF. Crossings and asynchronous inputs are
bounded by 0.943 ns.

The tile's port budgets are derived from the top's paths beyond each tile pin
and are kept in the tile's own configuration, which is not locked. The tile's
clock pin is driven earlier than the top's registers by the tile's insertion
delay t_ins. t_top is the top's part of the path at the same corner (maximum
at SS, minimum at FF), measured in the top's placement.

.. list-table:: Tile port budgets, relative to the tile's clock pin
   :header-rows: 1
   :widths: 30 35 35

   * - Tile ports
     - t_top
     - Budget
   * - spine inputs (``record_*``, ``config_*``, ``reset``)
     - clock to output of the last spine stage and the wire to the pin
     - input delay t_ins + t_top
   * - return outputs (``credit_*``, ``config_rvalid``, ``config_rdata``)
     - wire from the pin and setup of the first return stage
     - output delay t_top - t_ins
   * - ``eng_valid``, ``eng_data``, ``eng_ready``
     - port column buffers and port gate to the top port
     - output delay 470 ps + t_top - t_ins
   * - ``eng_credit``
     - top port through the port column to the pin
     - input delay t_ins + 470 ps + t_top

Every tile port has 4 ns in ``shift``, as at the top. LVT is the base flavour
for flip-flops and clock buffers, and SLVT stays at or below 28% of cells at
each level.

Verification
------------

The specification and a reference model come before the RTL, and the
self-checking testbench of the top is written from this specification. The
testbench sees only the ports.

.. list-table:: Figures printed by the testbench
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Definition
     - Limit
   * - ``delivery_rate_pct``
     - records leaving the least-served engine port per cycle, times 100,
       over the window after fill, with engines that never stall
       (``test=power_virus_workload`` only)
     - at least 99.5
   * - ``fe_to_engine_cycles``
     - an uncontended local record from its ``fe_`` handshake to
       ``eng_valid[7]`` (``test=latency`` only)
     - at most 12

In the power-virus run both die streams together fill every ``core_clk``
cycle, every record lands in every region, the payload toggles as much as it
can, the engines drain without stalls and the clock-gate override is set. It
runs for at most 50,000 cycles and its activity drives the IR analysis. The
latency run also measures the credit loop at the ports and reports the credit
return against its limit of 7 from the per-tile latencies above.
