Gudja-PD design review
======================

The plan was reviewed before any design work, against the requirements and
the plan alone. Every finding was shown with a concrete failing case, and the
plan was fixed as stated below. DR-16 to DR-19 come from a second reading of
the fixed plan. DR-20 was found in the first placement of the top and fixed
in the RTL. DR-21 and DR-22 come from the review of the change that closed
DR-19, which was read once against the requirements and the specification.
PR-1 to PR-5 come from the review of the plan to bring down the virus
workload's power after release 1.1, chiefly in the tile's clock network,
which was read once against the requirements, the project's documents and its
flow. The last column names the testbench run (``+test=``) or check that
covers each fix. The rows PR-1 to PR-5 stay open until the power recovery
is built, and the runs made so far are named in them. The flat timing script,
the IR report and the sign-off layout checks run on routed databases, so they
cover their rows once both levels are routed.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The flit-layer latency was not stated. At 6 cycles each way a 16-entry
       receive buffer ran at 80% when one die supplied every record, and an
       8-entry local queue idled 2(L - 4) cycles at each batch hand-over (94%
       at L = 6).
     - The flit layer adds at most 4 cycles each way. The receive buffer has
       20 entries and the local queue 12. The peer model uses 4 cycles with
       batched and alternating streams.
     - ``random_traffic`` (seed 1 batch splits, seed 2 alternating),
       ``power_virus_workload``
   * - DR-2
     - serious
     - ``next_seq`` took the start value only at reset, before software had
       written it. Both heads then carried the written start value, nothing
       matched and both dies stopped.
     - ``START_SEQUENCE`` is a register of its own, and ``next_seq`` follows
       it while the merge enable is clear.
     - ``registers``, ``random_traffic`` (nonzero start value)
   * - DR-3
     - serious
     - ``tile_7`` leaves reset 3 to 4 cycles after the root, so an engine
       granting from its first cycle after reset lost those credits. An
       engine of depth 4 or less never credited ``tile_7`` and both dies
       stopped. The same held across the flit layer.
     - Every credit link has a ready level, and the owner grants only after
       it has seen ready high.
     - ``core_reset``, ``short_core_reset``, Murphi models (``make model``)
   * - DR-4
     - minor
     - With preset root counters and a tile that also granted its depth, the
       root held twice the credits and overwrote unread FIFO entries.
     - The root is preset and the tile never grants initial credits.
     - ``random_traffic``, counter assertion in the RTL, Murphi models
   * - DR-5
     - minor
     - A rectangle spans two words. Between the two writes a moved region
       covered only part of the boxes, and records were dropped by both
       tiles.
     - A rectangle changes only while its enable bit is clear, and a region
       moves by enabling the new owner before disabling the old one.
     - ``region_move``
   * - DR-6
     - serious
     - A lost, repeated or stale number left both heads valid with neither
       equal to ``next_seq``. The merge waited forever and both dies stopped.
       Two heads carrying ``next_seq`` had no winner.
     - Both heads valid with no match is an error, counted, latched and
       resolved at the next edge. A behind head is discarded, else
       ``next_seq`` moves to the nearer head. A tie issues the local record.
     - ``sequence_errors``, Murphi models
   * - DR-7
     - serious
     - After ``hresetn`` alone during a read of ``tile_7``, the next write
       was acknowledged by the old access and ended OKAY without being made.
       A short core reset while the request was high made the access and
       still answered ERROR.
     - The core side takes a request only on a rising edge seen after its
       reset, copies the access when it takes it and abandons one whose
       request falls. After ``hresetn`` the slave waits for busy and
       acknowledge to be low.
     - ``ahb_reset``, ``short_core_reset``
   * - DR-8
     - serious
     - Registered handshake outputs stayed high after reset was asserted.
       ``fe_ready`` completed a transfer at the edge that reset the input
       register, ``tile_7`` traded on its engine port for 4 cycles, and
       outputs were unknown at power-up.
     - Handshake outputs are gated after their registers by port enables,
       and handshake inputs are ignored behind them. The enables were first
       cleared asynchronously by ``core_rst_n``. Since DR-19 they are
       registers cleared at an edge, no later than the edge at which the
       logic behind each port enters reset.
     - ``core_reset``, ``reset_mid_cycle``, four-state reset simulation
   * - DR-9
     - serious
     - After a core reset alone the engine port counters restarted at zero
       while the engines never granted again, and both dies stopped. A flit
       or credit in the flit layer across a two-die reset was taken after
       reset.
     - The ready levels of DR-3. The owner grants every free entry at each
       rise of ready, and a falling peer ready clears the link state.
     - ``core_reset``, Murphi models
   * - DR-10
     - serious
     - A gated register whose enable was low in reset never saw an edge. The
       region enable mask came up random and a tile kept records for regions
       that were never enabled.
     - ``clock_gate`` opens while its local reset is asserted.
     - four-state reset simulation, ``registers`` (reset values)
   * - DR-11
     - serious
     - The trunk was balanced at the tiles' pins with about 200 ps of tile
       tree behind them, giving about 200 ps of flat skew against 100 ps and
       hold padding on every spine pin at FF. ``tile_7``'s scan output had a
       900 um path in ``func``.
     - Each tile pin is driven earlier by its insertion delay. Budgets are
       60 ps in the tile and 40 ps alignment. ``scan_out`` is ANDed with
       ``scan_en`` and has no ``func`` budget.
     - flat timing script, sign-off timing, scan shift simulation
   * - DR-12
     - serious
     - Bump pads were drawn as 16 um squares on M9, where the kit allows at
       most 2 um, and every pad broke DRC.
     - Bumps are not drawn. Feed points are the M9 strap segments of each
       rail under a 16 um footprint, and M8 and M9 stay at 2 um or less.
     - sign-off DRC of the top, IR report
   * - DR-13
     - serious
     - The spine band keeps the top's M7 straps off the west of the tiles.
       The drop along about 14 um of M6 there (about 0.26%) was counted by
       neither level, and the worst cell reached 3.3% at 1.25 times the
       virus power.
     - The tile's IR analysis is fed only where the top's M7 straps land, so
       its share (0.5% then, 0.7% since release 1.1) includes this run.
     - IR report of each tile placement
   * - DR-14
     - serious
     - The latency and credit goals counted FIFO writes and the root's
       counter, which a testbench at the ports cannot see. The cell limit let
       the size check pass at three times the estimate.
     - Figures are measured at the ports (``delivery_rate_pct``,
       ``fe_to_engine_cycles`` at most 12). The credit return is held by RTL
       assertions and reported by the latency run. The cell figure is four
       thirds of the estimate.
     - ``power_virus_workload``, ``latency``
   * - DR-15
     - serious
     - With every input registered first, ``ahb_readyout`` fell one cycle
       after the address phase, when the master had already taken
       ``ahb_rdata``.
     - The ``ahb_readyout`` and ``ahb_resp`` registers are loaded from a
       decode of the live address-phase inputs.
     - ``registers``, ``ahb_reset``
   * - DR-16
     - serious
     - A transfer in the first cycles after ``hresetn`` rose was accepted and
       lost, because the slave's internal reset comes through a synchronizer
       and was still asserted.
     - The address-phase capture and its pending flag are cleared only while
       the ``hresetn`` pin is low. ``ahb_readyout`` stays low for a captured
       transfer until the internal reset ends, and the transfer is then
       served.
     - ``ahb_reset`` (access in the first cycle after ``hresetn`` rises),
       sign-off timing (recovery and removal of ``hresetn`` against ``hclk``)
   * - DR-17
     - serious
     - A one-cycle core reset released the root while ``tile_7`` was still
       returning credits, so the root held more credits than the FIFO has
       entries. Die-to-die credits in flight did the same.
     - The internal core reset is held for at least 32 edges after the
       synchronized release, more than twice the longest drain.
     - ``short_core_reset``, Murphi models
   * - DR-18
     - serious
     - A repeated number with the other stream idle left a single stale head
       that never matched, and both dies stopped.
     - Every valid head behind ``next_seq`` is discarded and counted, whether
       or not the other head is valid.
     - ``sequence_errors``, Murphi models
   * - DR-19
     - serious
     - The asynchronous port gate of DR-8 changes handshake outputs at any
       time relative to the clock of receivers that keep running (flit layer,
       engines), which can then sample them in their setup and hold window.
     - The ``core_clk`` reset synchronizers sample ``core_rst_n`` on their D
       inputs and have no asynchronous clear. Each port enable is a register
       cleared from its own stage's synchronizer by edge 3 after the fall
       (edge 4 after a metastable sample), so every handshake output changes
       just after a ``core_clk`` edge. The requirement that outputs be low
       before ``core_clk`` has run is replaced by a system rule: ``core_clk``
       runs during reset, and ``core_rst_n`` stays low for at least 8
       periods.
     - ``reset_mid_cycle`` (pin falling at several phases of the cycle,
       outputs changing only just after edges), ``core_reset``, RTL
       assertions in ``reset_control`` and ``broadcast_spine``, Murphi
       ``message_reset``
   * - DR-20
     - serious
     - The gates of every ``eng_valid[k]`` and ``eng_ready[k]`` took the
       root's port enable, whose asynchronous half is the ``core_rst_n`` pin
       ANDed with the root's synchronizer. Its wire ran from the root region
       to each tile's engine ports, about 900 um for ``tile_7``, and the
       first top placement missed setup on ``eng_ready[7]`` by 359 ps at SS.
     - Each spine stage (A, B, C) holds its own reset synchronizer and open
       register, and ``tile_k``'s engine port gates take those of its stage.
       Five reset synchronizers exist, all bypassed by ``test_mode``.
     - ``core_reset``, ``short_core_reset``, top placement (run record
       *Engine port gates beside their stages*, every path met at SS with
       +4.3 ps)
   * - DR-21
     - serious
     - Power-up with ``core_clk`` running and ``core_rst_n`` low. The root's
       enables clear at edge 3, but engine enables cleared with each tile's
       delayed reset, or copied stage by stage from the root's, clear only at
       edges 5 to 7. An engine released from reset after edge 4 could take up
       to three random records from ``tile_7``'s power-up output register
       without having granted a credit. Leaving ``shift`` is the same case,
       since every flip-flop holds chain data.
     - Each stage's engine port enable is cleared from that stage's own
       synchronizer, no later than the edge at which its logic enters reset
       (by edge 3, edge 4 after a metastable sample). The system rule keeps
       the receivers in reset until ``core_clk`` has run 8 edges with
       ``core_rst_n`` low, at power-up and on leaving ``shift``.
     - ``reset_power_up`` (engines leave reset 8 edges after ``core_rst_n``
       falls at power-up and take nothing from an unknown output),
       four-state reset simulation, RTL assertions ``a_closed_before_tiles``
       to ``c_closed_before_tiles``
   * - DR-22
     - minor
     - Power-up with ``hclk`` running and ``core_clk`` stopped. The core reset
       status was an ``hclk`` copy of a ``core_clk`` register that had never
       been clocked, so it could read out of reset. An AHB read then went to
       the core side and ``ahb_readyout`` stayed low until ``core_clk``
       started, which stalled the bus for good if the ``core_clk`` PLL was to
       be programmed over it.
     - An ``hclk`` synchronizer without asynchronous clear samples the
       ``core_rst_n`` pin, and its output is ORed into the core reset
       status, so such an access ends with ERROR.
     - ``reset_clock_stopped_ahb`` (AHB accesses with ``core_rst_n`` low and
       ``core_clk`` stopped end with ERROR)
   * - PR-1
     - serious
     - A clock change judged at global route. On the deca078 build the
       global route gave a largest tile offset of 2.8 ps and an
       ``eng_credit`` hold of +12.4 ps at FF, and the routed, extracted top
       before its ECO stage gave 35.7 ps and +0.5 ps (release 1.1: 35.4 ps
       against a budget of 40 ps), because the trunk's coupling shows only
       in extraction. A rebalanced tree can pass at global route and miss in
       the release build.
     - Power may be judged at global route. A change to the clock of either
       level is judged on routed, extracted layouts of both levels with flat
       timing at SS and FF.
     - flat timing at SS and FF on routed, extracted layouts of both levels
       (run for all three attempts in runs/power_recovery.rst; attempt 3
       missed setup by 0.6 ps; open until the power recovery is built)
   * - PR-2
     - serious
     - A tree with fewer buffers lowers the tile's mean register arrival
       (225.5 ps at SS and 134.8 ps at FF in release 1.1). The top's trunk
       and chains were solved against it, the ``eng_credit`` flow budget was
       measured on it, and the integration notes give the chip the latency
       built on it, so all three go stale. The root region's chain cannot
       shrink below one buffer on its 165.9 um of wire.
     - The tile's mean register arrival is held within 5 ps of release 1.1's,
       with a delay on its root net if needed. Otherwise the chains, the flow
       budget and the stated latency are solved and measured again.
     - the tile's mean register arrival from the tile's sign-off clock
       arrival figures, and flat timing (attempts 1 and 2 missed the 5 ps by
       up to 7 ps; attempt 3's tile is 1.5 ps early at SS and 1.7 ps at FF,
       and its top's own registers 4.5 and 15.7 ps early, so its chains were
       solved again and the ``eng_credit`` margin measured again,
       runs/power_recovery.rst; open until the power recovery is built)
   * - PR-3
     - serious
     - Down-sizing after the ECO stage loses the limits that only the ECO
       session sets: the 320 ps slew limit at the tiles' input pins, the
       released ``scan_en`` tree and ``scan_out`` gates, and the flow budgets.
       Sizing the spine drivers back down brings back the 735 ps reset pin
       and the flat setup miss of -10.5 ps of the 1853bf3 build.
     - Down-sizing runs inside the ECO stage, before its slew and repair
       steps, and leaves the tile-pin drivers, the ``scan_en`` tree and the
       ``scan_out`` gates alone. Flavour changes are dropped, since leakage
       is 0.04 mW a tile.
     - the ECO stage's down-sizing step, and the tile-pin slew, ``scan_en``
       and ``scan_out`` checks in sign-off (no down-sizing is in the attempts:
       the top's buffer census found 0.20 mW to gain, runs/power_recovery.rst;
       open until the power recovery is built)
   * - PR-4
     - serious
     - The tile's scan reorder orders the flops of each clock leaf by x
       alone, which was written for leaves of 12 registers within 20 um. A
       leaf of 128 bit-sliced registers puts scan links across the FIFO's
       height, through the tile's most congested routing, and changes shift
       hold at FF, where flat timing's worst hold (+8.2 ps) lies.
     - The flops are ordered by x and y, or gated groups are cut into local
       leaves. Each attempt is judged on shift hold at FF and on the tile's
       scan flush.
     - shift hold at FF and the tile's scan flush (all three attempts: flush
       of both chains passes, flat shift hold at FF +10.0, +9.7 and +3.3 ps,
       runs/power_recovery.rst; open until the power recovery is built)
   * - PR-5
     - serious
     - Typical power cannot be measured through the sign-off
       configurations. The top counts each tile copy at the power of the
       tile's own run, simulated on ``tile_7``, and a change of workload
       moves the ``ir`` check. The only testbench run whose clock gates open
       and close with the traffic is ``random_traffic`` at an odd seed.
     - Typical power is measured by one gate-level run of the whole strip
       that gives each tile apart, on ``random_traffic`` seed 1. The release
       configurations stay on the virus workload.
     - ``make typical-power``, a gate-level run of the whole strip on
       ``random_traffic`` seed 1 (39.705 mW on release 1.1, 47.585 mW on
       attempt 3, a rise, runs/power_recovery.rst; open until the power
       recovery is built)

The review of the DR-19 change also worked through these cases and found
them held: a core reset alone in mid-traffic with the pin falling at any
phase, synchronizers resolving one edge apart, reassertion during the
stretch, AHB accesses taken between the fall and edge 3, the timing of the
registered enables (no wire longer than that of stage B to ``tile_5``), and
scan shift. The rules and the edge counts are in *Gudja-PD specification*,
section Resets.
