Placement at nine entries a bank
================================

The package was moved to ``ENTRIES_PER_BANK = 9`` and the tile was placed again from
synthesis (``make tile-place``, 8 threads, 20 minutes). The scan chains were stitched in the
same run, after the placement without pins, so that the pin placer saw them (see
``tile_scan_chains.rst``).

.. code-block:: text

   25910 3.68E+03 cells
   Chip area for module '\binning_tile': 3678.621480
   scan: 5929 flops of DFFHQN* replaced by SDFHx1_ASAP7_75t_L
   [INFO IFP-0104] Effective utilization:                0.581
   core: 66.528 um wide, 106.38 um tall
   straps: 40 segments of M6 added over 21.703..61.62 um
   scan: chain 0, 2964 flops in 26 stripes, scan_in[0] to scan_out[0]
   scan: chain 1, 2965 flops in 26 stripes, scan_in[1] to scan_out[1]
   [INFO GPL-0041] Total routing overflow: 0.0251
   wns max 0.0
   worst slack min 9.0
   Design area 4072 um^2 58% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - 8 entries
     - 9 entries
   * - synthesized cells, cell area
     - 23,762, 3,365 um2
     - 25,910, 3,679 um2
   * - flip-flops
     - 5,408
     - 5,929
   * - die
     - 65.81 x 104.00 um
     - 68.72 x 108.65 um
   * - placed cell area, utilization
     - 3,713 um2, 57%
     - 4,072 um2, 57.5%
   * - placed cells (taps aside), of them SLVT
     - 22,327, 3.7%
     - 24,484, 3.4%
   * - worst setup slack at SS (``eng_ready`` register to port)
     - +175.8 ps
     - +130.1 ps
   * - worst hold slack at SS / FF, ideal clock
     - +8.6 / +0.6 ps
     - +9.0 / -0.5 ps
   * - routing overflow in global placement
     - 0.18
     - 0.03

The worst setup path is now the engine port budget of 550 ps, where the ``eng_ready``
register sits 130 ps short of it. Hold is repaired after the tree. The views for the top
were written from this placement with an ideal clock, one corner a session.

``scripts/check_floorplan.py`` passed on the placed DEF (aspect 1.58, 57.5% of the rows,
every flop a scan flop), and ``scripts/check_vt_share.py`` counted 3.4% SLVT. The
floorplan script counts chains from the DEF's scan chain section, which the flow does not
write, so it printed that the chains are not judged.
