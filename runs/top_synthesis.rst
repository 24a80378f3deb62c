Top synthesis at full size
==========================

The top was synthesized flat at the 0.943 ns clock with the Liberty of the slow corner, the
adder map left empty and the flavours LVT, RVT and SLVT, LVT first. ``binning_tile`` is a
black box, read from its slow-corner Liberty. DFFHQx4 is left out on make's command line, so
every register maps to DFFHQNx1, which the floorplan step replaces by SDFHx1. The clock gates
are the RTL's ICGx1 instances.

.. code-block:: text

   abc -script abc_speed.script ... -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7_75t_* ... -D 943
       23989  3.3E+04 cells
           4    1.516   DFFASRHQNx1_ASAP7_75t_L
        6057 1.77E+03   DFFHQNx1_ASAP7_75t_L
          32    8.398   ICGx1_ASAP7_75t_L
           8  29443.4   binning_tile

The top's own logic is 23,981 cells and 3,567 um2. Of these, 2,174 are buffers from ABC,
which the floorplan step removes, so about 21,800 cells reach placement. 2,087 cells (8.7%)
are SLVT. Yosys took one minute. After the package moved to 9 entries a bank, the same run gave
24,016 own cells and the same 6,061 registers.

.. list-table:: Registers by unit
   :header-rows: 1

   * - unit
     - flip-flops
   * - ``d2d_receive``
     - 2,740
   * - ``local_queue``
     - 1,563
   * - ``broadcast_spine``
     - 706
   * - ``root_issue``
     - 275
   * - ``ordered_merge``
     - 205
   * - ``d2d_transmit``
     - 136
   * - ``frontend_input``
     - 131
   * - ``config_registers``
     - 115
   * - ``ahb_slave``
     - 91
   * - ``config_crossing``
     - 89
   * - ``reset_control``
     - 9

The plan estimated about 16,000 cells and 5,000 flip-flops. The count is 50% higher. The
receive buffer and the local queue hold 32 entries of 128 bits behind clock gates, and every
gated register also keeps its logic enable, so each of their 4,096 storage bits has a select
cell in front of it. This stays under the size check's ceiling (twice the requirements'
14,000). The root region was sized for it (see the first placement).
