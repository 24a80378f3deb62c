Top scan repair after stitching
===============================

The top's two chains and their ``scan_out`` gates are stitched after the clock tree, in the
tree step's hook, and the routed top showed that nothing repaired the new nets: slew of
3.235 ns at ``scan_out_gate_1/B`` with 111 pins over at SS, 119.7 fF at
``scan_out_gate_1/Y`` against 92.16 fF, 11 scan ports meeting logic without a buffer and a
hold miss of -12.5 ps at FF on ``crossing.core_reset_copy`` to
``spine.b_config_valid[2]/SI`` (``top_route.rst``).

Cause
-----

``scan_out_gate_1`` stands at the end of chain 1, 825 um up the spine column, and its
``B`` input hung on the ``scan_en`` port net at the south edge, as did ``scan_out_gate_0``
at 73 um. Its output ran the same length back to ``scan_out[1]``. Both nets are constant
under the functional case analysis, and ``repair_design`` passes over constant nets, so
neither the tree step's repair nor global routing's touched them. In shift the gates'
outputs switch, and sign-off sees the load. The scan ports were left without a buffer
because ``buffer_ports`` ran at placement, before the chain ends and the gates existed, and
skips inputs under case analysis.

Fix
---

``flow/gudja_pd/scan_repair.tcl`` runs in the tree step right after
``scan_chains.tcl`` and the second reading of the constraints:

- ``scan_en`` is released from its case analysis. Each ``scan_in`` and ``scan_out`` port
  whose net meets logic gets a ``BUFx4_ASAP7_75t_L`` at its pin (``insert_buffer``), and
  ``repair_design`` runs on the whole design before the case analysis is set again. It
  builds the ``scan_en`` branches to both gates and repeats the gates' long outputs.
- ``repair_timing_helper`` follows as before, and hold endpoints that it leaves with less
  than the flow's 10 ps margin get a delay cell in front of the endpoint pin alone
  (``insert_buffer -load_pins``, ``HB1xp67_ASAP7_75t_R``), when the pin keeps at least
  50 ps of setup slack.

Two traps showed on the way. A buffer inserted on ``scan_en``'s own net was passed over by
``repair_design`` in the same session, which left 4.6 ns of slew at ``scan_out_gate_1/B``,
so ``scan_en`` keeps no port buffer and its net is repaired from the port. The timing paths
that ``find_timing_paths`` returns are stale once ``insert_buffer`` changes the netlist,
and reading the next one crashed openroad (signal 11 in ``sta::Path::vertex``), so the
endpoint pins are collected first.

The shift mode itself is not read in this session. ``read_sdc`` of ``shift.sdc`` over the
functional constraints stops on signoff's guard for input delays with a reference pin, and
OpenROAD has no ``reset_path`` to lift the functional exceptions. The SI pins' hold checks
are the same in both modes, and ``scan_in`` and the lockup latches' paths are left to the
ECO stage (``eco_stage.rst``).

Results
-------

Both runs start from the previous placement (``prev/3_place.odb``) with the previous tile
views and the committed ``clock.tcl``, ``clock_trunk.tcl`` and ``scan_chains.tcl`` (copies
of the committed files, because the trunk script was being rewritten in the work tree), at
4 threads. The reference runs the committed ``clock_repair.tcl``. Figures are the tree
step's own report at the end of its hook, on placement parasitics with both corners loaded.

.. list-table::
   :header-rows: 1

   * - figure
     - committed tree step
     - with scan repair
   * - worst setup / hold
     - +1.84 / +1.01 ps
     - +1.84 / +1.01 ps
   * - pins over the slew limit
     - 53, worst 4,600 ps at ``scan_out_gate_1/B``
     - none
   * - pins over capacitance
     - none in func (the scan_out nets are constant there)
     - none
   * - scan ports that meet logic
     - 11
     - none (11 port buffers)
   * - hold buffers, delay cells at endpoints
     - 2,500, none
     - 2,500, 2
   * - repair_design after stitching
     - not run
     - 62 buffers on 17 nets

Global routing was then run on both trees (``make do-4_cts do-5_1_grt`` in the two
variants, 4 threads, about 10 minutes each). The global router needed 29 extra passes and
took the non-default rule off ``receive.storage[0].entry_clock`` in both, against 4 passes
on the routed top, so that change comes from the committed trunk script and not from the
scan repair. Its repair on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - figure at 5_1_grt
     - committed tree step
     - with scan repair
   * - slew violations found by repair_design
     - 22 nets, 31 buffers
     - 20 nets, 25 buffers
   * - setup after repair
     - -1.2 ps at ``tile_7/eng_credit`` (RSZ-0062)
     - +0.1 ps
   * - hold endpoints, hold buffers, worst hold after repair
     - 394, 605, +10.0 ps
     - 372, 558, +10.0 ps

The chain map traced in the scan variant's ``5_1_grt.odb`` (``flow/gudja_pd/scan_map.tcl``)
still runs ``scan_in[0]`` and ``scan_in[1]`` through 3,028 and 3,029 flops of the top to
their ports, through the new port buffers and repeaters.

Not checked
-----------

Neither variant was routed in detail, and no sign-off run or shift-mode session was made
on them, so the slew, capacitance and port-buffer figures rest on the flow's own reports
with placement and global-route parasitics. The top's chain hold in shift after routing is
covered by the ECO stage, which was run on the previous routed top only.
