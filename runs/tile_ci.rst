Tile CI target
==============

``make tile-ci`` runs synthesis through global placement in a flow variant of its own
(``ci``), with the slow corner alone and the stock metric reports off, and then
``signoff run --early`` on the globally placed database. The flow's own hooks stop it on
the four faults that CI must catch:

.. list-table::
   :header-rows: 1

   * - fault
     - where
     - command that fails
   * - a constraint that matches nothing
     - floorplan, before the scan swap
     - ``read_sdc`` with its messages captured, any ``not found``
   * - an unconstrained endpoint
     - floorplan, before the scan swap
     - ``check_setup -unconstrained_endpoints`` and the other checks, any output
   * - an unconnected supply
     - after the grid
     - every supply pin on a net, then ``check_power_grid`` on VDD and VSS
   * - an illegal macro
     - after global placement
     - each block instance placed, inside the core, on the grid, apart from the others

Run
---

On 6 threads, with other jobs of the session running beside it, the target took 655 s,
of which about 70 s were the early sign-off run:

.. code-block:: text

   constraints: every object matched, check_setup clean
   scan: 5408 flops of DFFHQN* replaced by SDFHx1_ASAP7_75t_L
   supplies: every supply pin connected, grid of VDD VSS checked
   macros: 0 placed legally
   PASS  constrained  19 of 19 items passed, 57 s
   PASS  sdc          22 of 22 items passed, 57 s
   SIGNOFF PARTIAL binning_tile (not signed off): 5 passed

Failing inputs
--------------

Each check was run once on a deliberately broken copy in the build folder, through the same
procedures that the hooks call:

.. list-table::
   :header-rows: 1

   * - broken input
     - result
   * - ``func.sdc`` without the output delays of ``eng_valid``, ``eng_data`` and ``eng_ready``
     - ``Warning: There are 130 unconstrained endpoints.``, then ``constraints: check_setup is not clean``, exit 2
   * - ``func.sdc`` naming ``engine_valid`` in place of ``eng_valid``
     - ``[WARNING STA-0366] port 'engine_valid' not found.``, then ``constraints: 1 objects ... match nothing``, exit 2
   * - the floorplan database with the VDD pin of one cell disconnected
     - ``supplies: unconnected _23170_/VDD``, then ``supplies: 1 supply pins are not connected``, exit 2
   * - the placed database with a fakeram7_128x64 placed west of the core
     - ``macros: broken_ram lies outside the core``, exit 2

A bus name that matches nothing inside braces (``engine_data[*]``) stops ``read_sdc`` itself
with an error, before the check. Not tried: a grid with a broken strap, which only
``check_power_grid`` would catch, and a macro off the manufacturing grid.
