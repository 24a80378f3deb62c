Tile port budgets
=================

The tile's port delays are what the top spends outside the tile, counted from the mean
clock arrival at the tile's registers. They were derived from a timing run of the top's
paths in OpenSTA with the slow and fast LVT Liberty of the kit, 5% derates and the
platform's M7 wire figures.

Model of the top's paths
------------------------

A spine stage register (DFFHQNx2) drives five BUFx8 repeaters, one every 60 um of M7, so
300 um in all, with 8.8 fF of wire on each segment. Wire resistance on M7 is 12.5 ohm/um,
which adds about 4 ps a segment (Elmore) to the cell delays below.

.. code-block:: text

   slow corner, late
      70.6   70.6 v r/QN (DFFHQNx2_ASAP7_75t_L)
      43.8  114.4 v b1/Y (BUFx8_ASAP7_75t_L)
      37.8  266.3 v b5/Y (BUFx8_ASAP7_75t_L)
      -7.2        library setup time
   fast corner, early
      32.0   32.0 v r/QN (DFFHQNx2_ASAP7_75t_L)
       7.5        library hold time

Derivation
----------

.. list-table::
   :header-rows: 1

   * - item
     - spine input (ps)
     - return output (ps)
     - engine port (ps)
   * - top register clock to output
     - 71
     -
     -
   * - 300 um of buffered M7
     - 190 + 21
     - 190 + 21
     -
   * - port column buffer
     -
     -
     - 38
   * - top's own port budget
     -
     -
     - 470
   * - return register setup
     -
     - 7
     -
   * - alignment of tile and top registers
     - 40
     - 40
     - 40
   * - sum
     - 322
     - 258
     - 548
   * - budget in the SDC (max)
     - 330
     - 260
     - 550

The minimum input delay is 0 ps, below the top register's clock to output at the fast
corner (32 ps), and the minimum output delay is -10 ps, the return register's hold time
at the fast corner (7.5 ps) rounded up. Hold margin for the alignment is left to the top,
which pads its own spine. Scan ports take the spine budgets in ``func``. In ``shift`` every
port has 4 ns of the 10 ns cycle.

What the tile keeps of the 943 ps cycle, after 28 ps of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - ports
     - tile's share (ps)
     - tile's path
   * - spine and configuration inputs
     - 585
     - input buffer to the ``tile_input`` register
   * - credit and read data outputs
     - 655
     - register to pin
   * - ``eng_credit``, ``eng_valid``, ``eng_data``, ``eng_ready``
     - 365
     - register to pin, pin to the credit counter

The budgets stand in ``signoff/binning_tile.toml``. ``signoff run --early`` on the placed
tile passed the ``sdc``, ``constrained`` and ``exceptions`` checks in both modes (22 and
19 items, 22,060 timed endpoints).

Not checked: the 300 um spine length and the repeater spacing are the plan's figures, not
a routed top.
