Global routing after the clock tree
===================================

The database of the clock tree record (33,719 cells with taps, 5,156 hold buffers, both
scan chains stitched) was routed globally in the flow's own step, at the platform's
derating (a quarter on M2 to M7) and with signals on M2 to M7.

Pin access found an access point for every pin once the tiles stood on the track grid of
their pin layers. It took 553 s. Global routing then did not converge:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 30/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk_regs
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_67_core_clk
   [INFO GRT-0102] Start extra iteration 16/30

The run was stopped after 40 minutes in the second round of extra iterations, before the
router printed its overflow table, so no overflow figure exists for this database. The
earlier probe on the placed database, at half derating and before the tree and the chains,
had most of its overflow on M3 and M2. Since then the tree, 5,156 hold buffers and the
two chains of about 3,000 flops each have been added, and most of the top's registers sit in
the 90 um root region.

Open
----

- The root region's density after the tree and hold repair is the first suspect, not yet
  measured. The hold
  buffers come from the top's tree (250 ps of spread among the ungated registers and
  about 900 ps of insertion at SS). A trunk of the project's own up the spine column,
  which would take the tiles' pins earlier at less total delay, should cut both the spread
  and the hold buffers before routing is tried again.
- The congestion map of a converged run, the spine wires' layers in the M7 band, detailed
  routing and the GDS were not reached.
