Scan chains of the tile
=======================

The flow swaps every flop for SDFHx1 before the floorplan is sized and stitches two chains
after the placement without pins, so that the pin placer puts ``scan_in[k]`` and
``scan_out[k]`` beside the ends of chain k on the west edge. The flops are split by height
into two bands of equal count, chain 0 to the south. Each band is cut into 26 stripes of
about 2 um, which the chain crosses west to east and back, so that both of its ends lie at
the west edge. Each QN drives the next SI, so the data inverts at every flop. The last QN
drives the output port through a buffer of its own, in place of the tie cell that synthesis
left on ``scan_out``. The tile has no synchronizer, so no chain can end on one.

.. code-block:: text

   scan: chain 0, 2964 flops in 26 stripes, scan_in[0] to scan_out[0]
   scan: chain 1, 2965 flops in 26 stripes, scan_in[1] to scan_out[1]

After the clock tree the chains are ordered again by tree leaf (see the clock tree record),
with the same members and ends:

.. code-block:: text

   scan: chain 0 ordered again over 430 clock nets in 10 stripes, 2964 flops
   scan: chain 1 ordered again over 416 clock nets in 14 stripes, 2965 flops

Chain map and shift simulation
------------------------------

``scripts/scan_chains.py map`` traces each chain in a netlist from ``scan_in[k]`` through
buffers and inverters to ``scan_out[k]`` and writes the chain, position, flop and the
inversion from the scan input as CSV (``make tile-scan-map``). It fails when a step reaches
no scan input or more than one, or when a scan flop is on no chain.

``scripts/scan_chains.py flush`` (``make tile-scan-sim``) builds the netlist in Verilator with
cell models that Yosys derives from the kit's Liberty, and a latch model of ICGx1, which the
Liberty reader leaves out. With ``scan_en`` and ``test_mode`` high it shifts a random pattern
for the longer chain's length twice over at 100 MHz, and checks that every bit leaves chain k
exactly its length later, inverted when the length is odd. The expected lengths follow from
the number of scan flops in the netlist, split as the stitch splits them.

.. list-table::
   :header-rows: 1

   * - netlist
     - map
     - flush
   * - placed tile
     - 2,964 and 2,965 flops
     - SCAN PASS, 2,982 and 2,981 bits
   * - tile after the tree, ordered by leaf, 989 hold buffers in
     - 2,964 and 2,965 flops
     - SCAN PASS
   * - copy of the placed tile with the SI of chain 0's 1,001st flop tied low
     - ``after fifo.bank[2].entry[1].word[88]$_DFFE_PP_, the scan path reaches nothing``
     - SCAN FAIL, 1,498 mismatches

The routed netlist was not flushed, because routing did not finish.
