Clock tree of the tile
======================

The tree was built on the placed tile at nine entries a bank (``make tile-cts``), with the
clock wires estimated at M5's resistance, and the port budgets read again in the hook after
the tree so that they count from the registers' mean clock arrival. Both corners were loaded
for repair, with a hold margin of 10 ps.

First run
---------

With the stock clustering the hook stopped in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 4646 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -50.895 | -10101.031 | engine.credits[2]$_SDFF_PP0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 5416 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Two causes showed in the paths. The registers that no gate serves (the west input register,
the filter's compare register, the engine port) hang on a branch of their own, which the
builder delayed with three BUFx24 to match the gated FIFO entries, and one of its leaves
took 82 ps at SS. Their arrivals spread from 172 to 252 ps at TT. The scan inputs were the
other cause. A chain stitched by location alone passes between gated entries and the free
branch every few flops, so each such step is a short path across the full skew.

Fixes
-----

Leaves of at most 12 sinks within 20 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``)
narrowed the spread. A lower derate of the latency buffers (``-delay_buffer_derate 0.5``)
changed nothing. The hook then orders each chain again before repair: flops on one leaf net
follow each other, and the leaves follow a serpentine of their centres, so a shift path
crosses the skew only where the chain moves to the next leaf. The chains keep their members
and ends.

.. list-table::
   :header-rows: 1

   * - tree, order
     - register arrivals at TT (ps)
     - scan inputs below 0 / 0 to 10 ps of hold slack at FF
     - hold repair
   * - stock leaves, by location
     - 172.5 to 251.5
     - not counted
     - 5,416 buffers, stopped by RSZ-0060
   * - 12 sinks in 20 um, by location
     - 174.9 to 218.9
     - 2,588 / 1,772
     - not run
   * - 12 sinks in 20 um, by leaf
     - 174.9 to 218.9
     - 206 / 367
     - 989 buffers, WNS +10.0 ps within the margin

The skew and hold counts were read with placement parasitics, one corner a session. The
leaf order adds 430 and 416 leaf changes to the two chains.

Tree after repair
-----------------

Read on the saved tree with the sign-off ``func`` constraints (``scan_en`` and ``test_mode``
held low), placement parasitics with the clock wires on M5 as in the flow, one corner a
session (``flow/binning_tile/report.tcl``):

.. list-table::
   :header-rows: 1

   * - corner
     - register arrivals (ps)
     - skew (ps)
     - mean insertion delay (ps)
     - worst clock pin slew (ps)
     - setup WNS (ps)
     - hold WNS (ps)
   * - SS
     - 227.4 to 255.9
     - 28.5
     - 246.5
     - 24.3
     - +113.7 (``eng_data`` port)
     - +32.0
   * - TT
     - 171.3 to 195.1
     - 23.8
     - 187.1
     - 20.9
     -
     -
   * - FF
     - 139.6 to 161.3
     - 21.7
     - 153.7
     - 19.9
     - +240.0
     - +10.0

The stage reports written by ``make tile-cts`` before ``report.tcl`` applied the flow's clock
wire estimate read 47.6, 44.1 and 42.7 ps of skew and -10.8 ps of hold at FF. These figures
rest on estimated parasitics, since routing was not finished (see the routing record).
