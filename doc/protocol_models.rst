Protocol models
===============

The credit links, the ordered merge and the root's issue pipeline are checked
in two Murphi models before their RTL is written. The message model covers
both dies, their die-to-die links, the merge, the root's credits, a tile and
its engine link, and a core reset of one die. The pipeline model covers one
die's root, cycle by cycle. Both are in ``model/murphi`` and are checked with
Rumur, whose generated C is compiled with ``gcc -O2 -mcx16``. A reference
model in Python (``model/gudja_model.py``) gives the expected results of the
record format, the filter, the merge, the registers and the latencies.

Running the models
------------------

``make model`` runs ``model/murphi/run_models.sh``, outside CI. The script
writes one copy of a model for each configuration with its constants set,
generates and compiles the verifier in ``build/model``, runs it with two
threads and a limit of 300 s, and compares the outcome with the expected one.
A configuration that is expected to pass fails on any error, time-out or
crash. A configuration that demonstrates a hazard passes only when the
verifier reports the named error. One configuration can be run by name or
glob (``run_models.sh 'pipeline_*'``). The environment variables
``MODEL_BUILD_DIR``, ``MODEL_THREADS`` and ``MODEL_TIME_LIMIT`` override the
defaults. Fields that hold no data (empty queue slots, the sequence number of
a credit message) are undefined so that they do not multiply the states.

Message model
-------------

Each step of the message model is one atomic action of one unit, and every
interleaving of the actions is explored, so every latency of the flit layer,
the spine, the return path and the engines is covered.

.. list-table:: Message model contents
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Modelled as
   * - front end
     - each die accepts its own records in ascending order when its local
       queue has room and its transmitter holds a peer credit, and sends
       each one to its local queue and its flit-layer transmitter at once
   * - flit layer
     - one in-order channel per direction carrying flits, credit pulses and
       changes of the ready level (``d2d_tx_ready``)
   * - ``d2d_receive``
     - receive buffer, grants one credit per free entry while it sees the
       peer's ready high, empties itself and clears the transmit counter
       when the peer's ready falls
   * - ``ordered_merge``
     - issue of the matching head (local first), discard of a behind head
       whatever the other head, move of ``next_seq`` to the nearer head when
       both are ahead
   * - ``root_issue``
     - one credit counter per leaf, preset at reset, issue only when every
       counter is nonzero
   * - leaf
     - spine channel carrying records and the tile's delayed reset, filter
       that keeps or drops each record, FIFO, return path carrying
       ``credit_free`` and ``credit_drop``
   * - engine link
     - ``eng_ready`` and records in order towards the engine, credit pulses
       back, an engine that grants every free entry after it sees ready rise
   * - core reset of one die
     - the fall of the pin, the root synchronizer's edge and each spine
       stage's edge are separate steps, and each part of the die runs on
       until its own step; the die then empties its datapath, presets its
       counters, drops ``d2d_tx_ready`` and the gated ``eng_ready``, and sends the tile reset
       down the spine; the release waits until every flit and credit sent
       before the peer saw the fall has arrived, every leaf has received its
       reset and the return path and engine credits have drained, which is
       what the stretch of 32 cycles provides
   * - software after a reset
     - the reset die's merge is restarted at the other die's ``next_seq``
   * - faults of the front end
     - at most one of: a repeated number, a lost number, the peer's next
       number also sent by this die

The sizes are the smallest at which requests collide: sequence numbers modulo
8 with the start at 6, so the stream wraps, receive buffer and local queue of
2 entries, a leaf depth of 2 credits, an engine with 1 entry, and 2 to 4
records split in every way between the two dies.

The message model leaves out the following. Leaves are modelled on one die
only, and the other die's root issues without credits. Only one leaf is
modelled except in ``message_two_leaves``, which has two leaves and two
records, because two leaves with four records ran past five minutes. The
long-reset configuration carries two records, because three ran past five
minutes. Only one reset of one die is made in a run. The AHB side and the
clock-domain crossing are not modelled.

Pipeline model
--------------

Each step of the pipeline model is one ``core_clk`` edge of one die's root,
with the inputs of that cycle chosen freely: an arrival on each stream (or a
fault), the filter result at each leaf and whether each engine drains. The
issue decision reads the registered heads, ``next_seq`` and counters. The
discard of a behind head and the move of ``next_seq`` are registered and
take effect at the next edge. Each leaf has a forward pipeline from the issue
register to its FIFO write, the FIFO, and a return pipeline that carries
``credit_free`` and ``credit_drop`` as two bits to its counter. The near leaf
has 2 forward and 2 return stages, the far leaf 3 and 4. These are shorter
than the specification's depths to keep the run under five minutes. The
hazards found depend on the order of events within a cycle, not on the
depth. The model holds no stall or bypass other than those that the
specification states. The die-to-die link and the front end's credit check
are outside this model, so a record arrives only when its queue has room.

Properties
----------

.. list-table:: Checked properties
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - ownership
     - for each receive buffer, leaf and engine: free ungranted entries,
       credits in flight, the sender's counter, records in flight and
       occupied entries add up to the depth whenever no reset is in progress
       on that link; no counter or buffer ever overflows
   * - unexpected message
     - a flit or credit while the peer's ready is seen low, a ready level
       that changes twice the same way, a record at a leaf in reset or at an
       engine that sees ready low is an error
   * - data and order
     - without faults and resets, each die issues exactly the numbers in
       dense order, both dies issue the same record under each number, and
       each leaf receives every issued record in order; with a fault, every
       number issues at most once and in ascending order
   * - errors
     - no sequence error is raised without a fault or a reset
   * - progress
     - from every reachable state a state can be reached in which every
       record has left the queues, leaves and engines, or one head waits for
       the other stream after that stream has ended (Rumur ``liveness``)

Results
-------

.. list-table:: Model runs, two threads
   :header-rows: 1
   :widths: 28 34 14 10 14

   * - Configuration
     - Settings
     - States
     - Time (s)
     - Outcome
   * - ``message_base``
     - 4 records, 1 leaf
     - 715,662
     - 34
     - pass
   * - ``message_two_leaves``
     - 2 records, 2 leaves
     - 988,992
     - 64
     - pass
   * - ``message_faults``
     - 3 records, 1 fault
     - 3,479,227
     - 176
     - pass
   * - ``message_reset``
     - 2 records, 1 core reset
     - 1,427,375
     - 63 (one thread)
     - pass
   * - ``message_tie_agreement``
     - 4 records, 1 fault
     - 14,100
     - 0.2
     - counterexample, expected
   * - ``message_short_reset_link``
     - release without the link drain
     - 3,100
     - 0.1
     - counterexample, expected
   * - ``message_short_reset_tiles``
     - release without the leaf drain
     - 6,000
     - 0.1
     - counterexample, expected
   * - ``message_short_reset_root``
     - as above, engine checks off
     - 60,000
     - 0.6
     - counterexample, expected
   * - ``pipeline_base``
     - 4 records
     - 64,606
     - 67
     - pass
   * - ``pipeline_faults``
     - 3 records, 1 fault
     - 189,105
     - 214
     - pass
   * - ``pipeline_double_discard``
     - discard detected again
     - 2,000
     - 0.3
     - counterexample, expected
   * - ``pipeline_double_move``
     - move detected again
     - 800
     - 0.2
     - counterexample, expected

A configuration that ends in a counterexample stops at the first error, and
with two threads the number of states explored before it varies slightly from
run to run, so those counts are rounded. ``message_faults`` and
``pipeline_faults`` use between half and three quarters of the time limit.

Findings and decisions
----------------------

Each counterexample is kept as a test case in ``tests/cases`` (input sequence
and expected outcome), and the merge cases are checked against the reference
model by ``tests/test_model.py``.

Discard detected twice
~~~~~~~~~~~~~~~~~~~~~~

A behind head is seen at edge t and discarded at edge t+1. During the cycle
before t+1 the same head is still the head, so without a guard it is seen
behind again and a second discard is registered for t+2. That discard
removes the record behind it, which is valid, or acts on an empty queue. The
trace is a peer stream that sends 0xfffffffe twice with the local stream
idle. The merge must not test a queue's head for behind in the cycle in which
that queue's registered discard takes effect, and tests the new head one
cycle later. Case: ``murphi_double_discard.txt``.

Move of next_seq detected twice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When both heads are ahead, ``next_seq`` moves at the next edge. The heads are
unchanged in the cycle of the move and ``next_seq`` still holds its old value,
so without a guard the condition is seen again. The second move is then
registered for the edge at which the head that now matches issues, both write
``next_seq`` in the same cycle, and ``SEQUENCE_ERRORS`` counts one event
twice. The merge must not test for two heads ahead in the cycle in which a
move takes effect. Case: ``murphi_double_move.txt``.

A tie gives different records on the two dies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When one number arrives on both streams, each die issues its own local
record and discards the peer's copy. Both dies issue the same numbers in the
same order and count the same events, but the record issued under that number
differs between the dies. A rule that picks the same record on both dies
would need to know which die it is on, and the block has no such input. The
local-first rule is kept, and a tie is treated as a fault of the front end
that is counted and flagged. Case: ``murphi_tie_agreement.txt``.

A short core reset breaks credit ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the internal core reset ends before the links have drained, entries are
owned twice. Three traces show it.

* Die-to-die link: a credit granted by the peer before it saw
  ``d2d_tx_ready`` fall arrives after the release and adds to the credits that
  the peer grants again after the rise, so the transmitter holds one more
  credit than the peer's receive buffer has entries.
* Engine link: the root leaves reset before ``tile_7``'s delayed reset has
  arrived, so the gated ``eng_ready`` rises while the tile's ready register is
  still high. The engine sees ready fall and rise and grants again while a
  credit that it granted earlier is still on its way.
* Root counters: a ``credit_drop`` of a record issued before the reset reaches
  a counter that has already been preset, so the counter exceeds its preset.

The internal reset must therefore last until the peer has seen the fall of
``d2d_tx_ready`` and every flit and credit that it sent before then has
arrived, every tile has received its reset, and the return path and the
engines' credit wires are empty. The longest of these is about 12 cycles, and
the stretch of at least 32 cycles covers it. The gate on ``eng_ready`` and
``eng_valid`` is held by the stretched reset, so ``eng_ready[k]`` has no high
cycle between the assertion and the end of ``tile_k``'s own reset. Cases:
``murphi_short_reset_link.txt`` and ``murphi_short_reset_tiles.txt``. With the
stretch, ``message_reset`` passes every property.

Results that needed no change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A behind head is discarded whatever the other head. A repeated number with
  the other stream idle is discarded and the merge goes on (case
  ``murphi_repeat_idle.txt``). The reference model's tests fail when its
  discard waits for two valid heads.
* Two heads ahead always resolve, so a lost number never stops the merge
  while both streams deliver. A lost number at the end of the traffic leaves
  the other stream's head waiting until a later record arrives, which is
  the specified wait and not a deadlock.
* ``credit_free`` and ``credit_drop`` from one leaf in the same cycle, with an
  issue in that cycle, never take a counter past its preset. No bypass of a
  returned credit into the same cycle's issue check is needed.
* A flit or credit never arrives while the peer's ready is seen low, because
  the ready change travels behind them in order.
* After a core reset of one die alone, the records that the die held are
  lost, including its records in the peer's receive buffer, which is emptied
  at the fall of ready. The peer may already have issued some of them, so the
  two dies' streams can differ after such a reset until software restarts
  both merges.

Reference model
---------------

``model/gudja_model.py`` is a transaction-level model for tests. It packs and
unpacks records, tests a box against a rectangle, filters a record with eight
rectangles and an enable mask, merges two streams into the issued order with
the counters of the merge, splits the issued stream into each tile's kept
records, answers AHB reads and writes with the register map and its ERROR
rules, and gives each tile's fixed latencies. ``ENTRIES_PER_BANK`` is read
from the package ``gudja_pkg``. The merge returns the records that wait at the
end of the streams instead of blocking, and it does not model stall cycles,
which depend on timing. A small cycle model of one die-to-die credit link
across a core reset finds the shortest reset that keeps the link's credits
owned once. For a one-way latency of 6 cycles (flit layer 4 and two
registers) it is 12 cycles, and a one-cycle reset leaves the transmitter with
29 credits for 20 entries.

.. list-table:: Reference model interface
   :header-rows: 1
   :widths: 40 60

   * - Call
     - Result
   * - ``merge_streams(local, peer, start)``
     - issued records and their origins, ``next_seq``, issued, local, peer,
       error and discard counts, status bit, waiting heads
   * - ``TileFilter(rectangles, enable_mask).keeps(record)``
     - whether the tile keeps the record
   * - ``distribute(issued, filters)``
     - each tile's kept records and its written and dropped counts
   * - ``GudjaModel().ahb_read(address)``, ``ahb_write(address, data)``
     - response and read data after the register map
   * - ``fe_to_engine_cycles(tile)``, ``credit_free_return_cycles(tile)``
     - fixed latencies in ``core_clk`` edges
   * - ``simulate_link_reset(reset_cycles)``, ``minimum_reset_cycles()``
     - credits counted across a core reset, and the shortest safe reset
