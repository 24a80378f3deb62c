Tile synthesis at full size
===========================

The tile was synthesized at the 0.943 ns clock from its first run, with the Liberty of the
slow corner, the adder map left empty, Yosys's own ABC pass off (``-noabc``) and the flavours
LVT, RVT and SLVT, LVT first, so that flip-flops and the clock gates are LVT. DFFHQx4 is
left out, so that every register maps to DFFHQNx1, which has a scan twin (SDFHx1). The
clock gates are the RTL's ICGx1 instances.

.. code-block:: text

   abc -script abc_speed.script ... -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7* ... -D 943
      23762 3.37E+03 cells
       5408 1.58E+03   DFFHQNx1_ASAP7_75t_L
         49    12.86   ICGx1_ASAP7_75t_L
   Chip area for module '\binning_tile': 3365.180640

Of the 23,762 cells, 2,270 are SLVT (9.6%), 5,815 LVT and 15,677 RVT. Yosys took about three
minutes on one thread.

FIFO depth
----------

The depth of each bank moves the size most. Two more runs read a copy of the package with
``ENTRIES_PER_BANK`` changed (the committed package holds 8). They were made on the RTL of the
same hour, one commit before the final read-back change in ``tile_config``, which moved the
count at 8 by 35 cells.

.. list-table::
   :header-rows: 1

   * - ENTRIES_PER_BANK
     - cells
     - cell area (um2)
     - flip-flops
   * - 6
     - 19,505
     - 2,736
     - 4,365
   * - 8
     - 23,762
     - 3,365
     - 5,408
   * - 9
     - 25,904
     - 3,678
     - 5,929

Each entry per bank adds about 2,100 cells (512 flip-flops of storage, its read select and
four clock gates). The plan's 26,000 cells are nearest at 9 (25,904). The scan flops, taps and repair
come on top of these counts.
