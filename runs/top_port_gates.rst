Engine port gates beside their stages
======================================

The top was synthesized and placed again on the RTL in which each spine stage holds its
own reset synchronizer, and each tile's ``eng_valid`` and ``eng_ready`` are gated by the
stage's synchronizer and open register. The tile views are the placement-based ones of the
first top placement (9 entries a bank, ideal clock).

Synthesis merged the stage synchronizers
----------------------------------------

The first synthesis of the new RTL gave 4 registers with an asynchronous clear, where the
RTL has 10. Flat synthesis merges registers with equal inputs, so the three stage
synchronizers and the root's core synchronizer became one pair, named after stage A's first
and stage C's second stage, and every engine port gate was again driven from one place:

.. code-block:: text

   DFFASRHQNx1_ASAP7_75t_L \spine.a_synchronizer.first_stage$_DFF_PN0_  (
   DFFASRHQNx1_ASAP7_75t_L \spine.c_synchronizer.second_stage$_DFF_PN0_  (

A ``keep`` attribute on the cells did not stop the merge. Each ``reset_synchronizer``
instance now keeps its own level (``keep_hierarchy`` set in the canonicalize step), which
gives all 10 registers and instance names such as
``spine.b_synchronizer/second_stage$_DFF_PN0_``. The spine fences take them by name with
the stage's registers (234, 229 and 217 cells, was 226, 221 and 209).

Each tile's two port gates are found from the drivers of its ``eng_valid`` and
``eng_ready`` pins and fenced in two rows of the port column, level with the tile's engine
pins.

Unbuffered scan controls
------------------------

The first placement of the new netlist missed by 79 ps on ``eng_valid[5]``. Half of it was
the stage B synchronizer's ``test_mode`` bypass: ``test_mode`` runs the whole strip to
every synchronizer and tile without a buffer (177 fF of wire), and its slew of over 1 ns
slowed the bypass gates on the path (155 ps in one AO21). ``scan_en`` and ``test_mode``
are constant under the functional constraints, so placement never repaired them. Placement
now lifts the case analysis for one ``repair_design`` after detailed placement, which put
255 buffers on 14 nets.

Results
-------

Slow corner, func mode, placement parasitics, ideal clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - before (first top placement)
     - after
   * - worst setup slack
     - -359 ps (``eng_ready[7]``)
     - +4.3 ps (``eng_ready[5]``)
   * - TNS
     - -2.99 ns
     - 0
   * - engine ports, worst of ``eng_valid[7:0]`` and ``eng_ready[7:0]``
     - -359 ps
     - +4.3 ps, tile_7 +69 ps
   * - hold
     - +8.5 ps
     - +8.3 ps
   * - placed cells, area
     - 26,080, 4,261 um2
     - 26,232, 4,359 um2, 862 SLVT (3.3%)

Every engine port path now starts at its stage's synchronizer or open register. The worst
are the ports farthest from their stage (``tile_5`` from stage B, 230 um north and 72 um
east). Not checked here: the clock tree, the fast corner and routing.
