Gudja-PD integration notes
==========================

Placement
---------

Each die carries one Gudja-PD in a strip of 89.776 um by 1,046.32 um between
the L2 column (west) and the raster-engine column (east). The strip is taken
from the top's floorplan for routing (run record *Top strip for routing*). The south
edge faces the die edge and carries the front-end, die-to-die, AHB, scan,
clock and reset pins. The engine pins are on the east edge, each group level
with its tile.

.. list-table:: Engine pin groups, distance from the south edge
   :header-rows: 1
   :widths: 40 60

   * - Group
     - Span
   * - ``eng_*`` bit k (``tile_k``)
     - 140.16 + 113.664 k um to 248.81 + 113.664 k um

Each span is the height of ``tile_k`` (108.65 um) above the root region of
140.13 um, with a pitch of one tile and one channel of about 5.01 um, since
each tile starts on the 0.192 um grid of its pin tracks. The span of
``tile_7`` ends at 1,045.23 um.

Clocks
------

``core_clk`` (0.943 ns) and ``hclk`` (2.0 ns, asynchronous to ``core_clk``)
enter at the south edge. The front end, the flit layer's boundary registers
and the raster engines' port registers are on this die's ``core_clk``. Port
budgets are relative to the mean clock arrival at the block's registers, so
the chip's clock tree balances its own registers against that arrival, using
the insertion delay found by timing the top's netlist and SPEF. No port is on
a divided clock.
In ``shift`` both clocks run at 10 ns in phase, with ``scan_en`` and
``test_mode`` high.

Resets
------

At power-up both dies hold ``core_rst_n`` and ``hresetn`` low while their
clocks start. The handshake outputs are low from the moment ``core_rst_n`` is
low, before any clock edge. Each low pulse of ``core_rst_n`` must be at least
the minimum pulse width of the clear pins of the four synchronizers on
``core_clk`` (one in the root and one in each spine stage) in the Liberty
views.
``hresetn`` is released synchronously to ``hclk``, as AMBA requires.
``core_rst_n`` may be released at any time, and the two dies may release it
in either order with any skew, because the ready levels absorb it. The
internal core reset ends 33 ``core_clk`` edges after the synchronizer
releases.

After the release, software on each die writes the rectangles and region
enables of every tile, writes the same ``START_SEQUENCE`` on both dies and
then sets ``CONTROL.merge_enable``. The two front ends number their records
from that start value, each in ascending order, and together without gaps.

The system resets both dies' ``core_clk`` domains together with their front
ends and engines. A core reset of one die alone under traffic loses the
records that the die held, including its records in the peer's receive
buffer, and the peer may already have issued some of them. The peer's merge
waits (``STALL_ORDER``) for a missing number until a later record arrives.
Software restarts the merge of the reset die with ``START_SEQUENCE``, and the
two dies issue the same stream again only once both merges and both front
ends restart from the same new start value.
An ``hresetn`` reset alone is safe under traffic and leaves the
configuration in place.

The port gate falls asynchronously with ``core_rst_n``. A receiver that is
not reset together with the block must follow the assumptions in
*Gudja-PD specification*, section Resets (open case).

Link rules
----------

Front end
~~~~~~~~~

The front end offers records on ``fe_valid`` and ``fe_data``, holds both until
``fe_ready`` is high at an edge, and does not wait for ``fe_ready`` before
raising ``fe_valid``.

Flit layer
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Rule
   * - latency
     - at most 4 ``core_clk`` cycles in each direction between the boundary
       registers of the two dies
   * - order
     - flits, credit pulses and changes of the ready level arrive in the
       order in which they were presented
   * - rate
     - at most one flit and one credit pulse per cycle in each direction
   * - credits
     - a flit is delivered only against a credit that its sender held
   * - ready level
     - ``d2d_tx_ready`` of one die becomes ``d2d_rx_ready`` of the other,
       held low while the link is not up
   * - reset
     - a fall of the ready level can be sampled through a synchronizer,
       because it stays low for at least 32 cycles

Raster engines
~~~~~~~~~~~~~~

Engine k takes a record at every edge at which ``eng_valid[k]`` is high. It
grants credits on ``eng_credit[k]``, one pulse per free entry and at most one
per cycle, only after it has seen ``eng_ready[k]`` high, and it grants every
free entry again after each rise of ``eng_ready[k]``. It samples
``eng_ready[k]`` through a synchronizer unless it is reset together with the
block. For one record per cycle the engine holds enough entries to cover its
own credit loop and drains without stalls.

AHB window
----------

The block decodes ``ahb_addr[11:0]``, a 4 KB window for which the bus decoder
drives ``ahb_sel``. Only 32-bit accesses at word-aligned addresses are
accepted. Each access inserts wait states and ends within 32 ``hclk`` cycles
while the core is out of reset. The register map and the ERROR cases are in
*Gudja-PD interface*.

Power
-----

The block has one supply, VDD and VSS, with no power gating. The chip places
VDD and VSS bumps at 50 um pitch in two columns over the strip, alternating
rail in each row, at the feed points of the top's power configuration, and
connects them to the top's M9 straps, which are at most 2 um wide. The
estimated virus current is about 186 mA at 0.7 V, about 10 mA per bump and 12
mA at 1.25 times the virus power. The block's IR limit counts from the bumps,
so the drop above them belongs to the chip.

Scan
----

The block has 18 chains on ``scan_in[17:0]`` and ``scan_out[17:0]``. Bits 1
and 0 are the top's own chains, which hold a lockup latch between their
``hclk`` and ``core_clk`` flops, and bits 2k+3 and 2k+2 are ``tile_k``'s
chains. Each tile chain holds 2,964 or 2,965 flip-flops (run record *Scan
chains of the tile*), and each top chain about 3,000 (estimate). The scan
chain map gives the exact lengths and order.
During shift ``scan_en`` and ``test_mode`` are high and both reset pins are
held high, since ``test_mode`` bypasses all five reset synchronizers and the
pins then act directly.
Every port has 4 ns in ``shift``. ``scan_out`` is low in ``func``.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - View
     - Level
     - Built by
   * - abstract LEF
     - ``binning_tile``
     - ``make views``
   * - Liberty at SS, TT and FF
     - ``binning_tile``
     - ``make views``
   * - netlist
     - both levels
     - ``make views``
   * - SPEF
     - both levels
     - ``make views``
   * - SDC for ``func`` and ``shift``
     - both levels
     - ``make views``
   * - GDS
     - ``gudja_pd`` with the tiles
     - ``make views``
   * - IR report per tile placement, worst drop per rail at 1.25 times the
       virus power
     - ``gudja_pd``
     - ``make signoff``
   * - scan chain map
     - both levels
     - ``make views``

``make signoff`` rebuilds every level from a clean checkout to GDS and runs
the sign-off of both levels.
