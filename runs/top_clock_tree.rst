Top scan chains and clock tree
==============================

The placed top of the port gate record was taken through the clock tree, with the top's
two scan chains stitched after the tree and timing repaired against port budgets that
count from the propagated clock.

Tile views for the tree
-----------------------

The placement-based tile views have an ideal clock. Their ``core_clk`` pin has 748 fF, the
whole unbuffered clock net of the tile, and a ``max_clock_tree_path`` of 1.34 ns at SS. A
first tree on them reached the tiles' pins at 3.3 ns with a slew of 8 ns, and every engine
port missed by 2.4 ns. The tile's views were therefore written again from the tile's clock
tree database (``4_cts``) with the tile's own view script, into the top's build folder:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` pin
     - tile insertion delay, min to max
   * - SS
     - 11.1 fF
     - 198 to 256 ps
   * - TT
     - 11.4 fF
     - 152 to 193 ps
   * - FF
     - 12.0 fF
     - 126 to 160 ps

The tree builder reads these insertion delays, so each tile's pin is driven earlier than the
top's registers. These views are estimates until the tile's routed views replace them.

Tile pins off the top's tracks
------------------------------

Global routing of the first tree stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for tile_0/config_addr[0] (binning_tile).

The tile's pins are 24 nm tall and lie on the tile's own M4 and M6 tracks, but the tiles
stood at heights that were not multiples of the track pitches (48 nm on M4, 64 nm on M6), so
seven of the eight copies of this pin lay between the top's tracks. Each tile now starts on
a multiple of the least common multiple of the pitches of its pin layers (0.192 um), taken
from the top's track grids, and the flow was run again from macro placement. The channels
now measure 5.13 um plus or minus 0.1 um.

Scan chains
-----------

The chains are stitched after the tree by location and by clock leaf, so that a shift path
inside a leaf sees no skew. Each chain starts with half of the 95 ``hclk`` flops, passes a
lockup latch (``DLLx1``) on the clock net of its last ``hclk`` flop, and then runs through
half of the 5,962 ``core_clk`` flops from south to north. The first order ran north to south
and left the long wire from the root to stage C behind the latch, where it missed the
crossing bound by 790 ps. The long wire is now behind the output gate (``scan_out[k]`` is
the chain's end ANDed with ``scan_en``), which is constant in functional mode. No chain or
segment ends on a synchronizer's first stage. The map traced from the database gives
3,028 and 3,029 flops, and each tile's chains run from ``scan_in[2k+2]`` and
``scan_in[2k+3]`` through ``tile_k`` to the same bits of ``scan_out``.

Results at the clock tree
-------------------------

Placement parasitics, clock wires at M5's resistance, func mode:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS, TNS
     - -116 ps, -6.99 ns
     - +204 ps, 0
   * - hold WNS
     - +10.5 ps
     - +5.8 ps
   * - tile pins before the top's register mean
     - 207 to 275 ps
     - 112 to 156 ps
   * - tiles' register means against the top's (pin plus the tile's own mean)
     - -29 to +40 ps
     - -2 to +41 ps

The setup misses are on input ports (``d2d_rx_data`` into ``receive.data_sampled``,
``fe_data`` into ``front_end.record_data``). The tree builder left the top's ungated
``core_clk`` registers spread over 250 ps at SS (857 to 1,107 ps), while each of the 32
gated groups is within 12 ps and the groups lie between 878 and 969 ps. Input registers that sit early in that spread need hold buffers at FF against
the budget's zero minimum delay, and those buffers cost the setup margin. The hold repair
put in 5,156 buffers. The tile's own register means (246.5 ps at SS, 153.7 ps at FF, from
the tile's clock tree) put every tile within 41 ps of the top's mean, at the edge of the
40 ps alignment budget. The top's own spread of 250 ps is far above the 100 ps limit
across the hierarchy, so the flat skew fails until the top's tree is rebuilt.

Not done here: useful skew on the input registers, a trunk of the project's own, routing.
