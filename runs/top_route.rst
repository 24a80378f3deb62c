Top routed to GDS
=================

The strip of ``top_spine_column.rst`` (16 um spine column, 140 um root region) was routed
from its global route with ``make top-route`` at 6 threads and finished with
``make top-final``. Detailed routing stopped at its pass limit of 20 with 126 markers
after 52 minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - time (min)
     - violations after it
   * - 0
     - 14
     - 9,013
   * - 1
     - 18
     - 1,189
   * - 2
     - 8
     - 725
   * - 3
     - 5
     - 200
   * - 4 to 19
     - under 1 each
     - 175 falling to 126

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 126.
   [INFO ANT-0002] Found 0 net violations.
   Total number of vias = 359153.

Every marker lies between x = 80 and 85 um, at the east edge of a tile (84.716 um) and in
the 5 um port column beside it, on M4, M5 and M6. Each names a tile and a net there:

.. code-block:: text

   Metal Spacing M6 41, M4 25, M5 25; EndOfLine M6 16, M4 9; EolKeepOut M6 7; Short M6 3
   Metal Spacing, inst:tile_4 net:net1046, (84.754, 687.216) - (84.805, 687.240) on M4

These are the engine pins. Each tile has 130 of them on its east edge on M4 and M6, at the
pitch of the tile's tracks, and their wires leave them east through the port column to the
die edge. From pass 4 on, the router moved only a few of them a pass. A wider port column,
or pins on alternate tracks, are the candidates for the next run; neither was tried here.
