First placement of the tile
===========================

The tile was placed from the committed RTL at ``ENTRIES_PER_BANK = 8`` through detailed
placement (``make tile-place``), with scan flops swapped in before the core was sized, the
clock gates of the RTL, both corners loaded for repair, and no fences.

Floorplan
---------

The core follows from the cell area after the scan swap (3,760 um2) at 58% utilization and
an aspect ratio of 1.6:

.. code-block:: text

   scan: 5408 flops of DFFHQN* replaced by SDFHx1_ASAP7_75t_L
   [INFO IFP-0104] Effective utilization:                0.581
   core: 63.612 um wide, 101.79 um tall
   straps: 38 segments of M6 added over 20.799..58.966 um
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The die is 65.81 um by 104.00 um (aspect 1.58). The 212 west pins and 131 east pins went on
M4 (241) and M6 (102), none on an M6 strap. The core clock pin is on M4 at the middle of
the west edge.

Timing
------

Timing was read at the slow corner with estimated parasitics, ideal clock, 5% derates and
28 ps of setup uncertainty, first with the flow's constraints (``scan_en`` and
``test_mode`` free) and then with the sign-off ``func`` constraints (both held low).

.. code-block:: text

   wns max 0.0
   tns max 0.0
   worst slack min 8.6
   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: fifo.bank[1].entry[6].word[59]$_DFFE_PP_
                                175.8   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS at SS, flow constraints
     - +175.8 ps / 0
   * - worst path, ``func`` (``eng_valid`` register to port)
     - +178.8 ps
   * - worst register to register, ``func`` (configuration address to rectangle register)
     - +220.5 ps
   * - hold at SS / FF, ideal clock
     - +8.6 ps / +0.6 ps
   * - global routing overflow in placement
     - 0.18, 4 tiles (0.02%)
   * - cell area, utilization
     - 3,713 um2, 57%
   * - placed cells (taps aside)
     - 22,327, of them 5,408 SDFHx1, 49 ICGx1 and 826 SLVT (3.7%)
   * - taps
     - 1,133
   * - detailed placement violations
     - none

The placed count is below the synthesized 23,762 because timing-driven placement removed
the buffers that ABC had inserted and repair added back fewer. The target of -47 ps is met
with margin, so no path was handed back to the RTL.

Not run: the clock tree, routing and hold repair. The clock, ``eco.tcl`` and sign-off
``[files]`` entries for them are written but untried.
