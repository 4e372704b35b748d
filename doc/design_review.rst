Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and got only the requirements and the plan. Each finding below shows a failing
case, and the plan was changed as stated. A second review of the plan added
the cases S1 to S5. The cases C1 and C2 come from the RTL changes of the
closure (the data reset of the gated banks and the mirrored clock switch),
worked through in the same way but not by a separate review. A review of the
plan for release 1.1 (the overrun clear and the port buffers beside their
pins) added the cases E1 to E4, and a review of the plan for the derivative
``im2c_compact`` (release 2.0, the same function in 80% of the die area)
added D1 to D5. A review of the plan for release 2.1 (the SRAM clocks gated
by their own enables, more register gating and the shift trees balanced, on
release 2.0's outline) added P1 to P3, and a review of the plan for
release 3.0 (``im2c_fast``, release 2.1 at 1474.56 MHz) added F1 to F5, and
the grade's first placement F6 to F8. The cases R1 and R2 come from
release 3.1: a defect of the handshakes' reset found after release 3.0 was
released, and the last repair on release 3.1's first layout. The
last column names the testbench
run (``+test=NAME``)
or the layout run that covers the case. A run that is not yet in place says
so.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Clock insertion in RVT cells is about 435 ps with the 5% late derate,
       against 380 ps.
     - high
     - The whole clock path (switch gates, OR, test multiplexers, tree
       buffers, leaf gates) is SLVT, 350 ps with the derate.
     - ``make clock_report`` on the routed database: 317.8 ps in func_A and
       316.7 ps in func_B at SS (run ``final-07``), with 541 clock gates in
       the tree
   * - R2
     - A multiplier load of undefined depth moved the weight writes and let
       the estimate read the real and imaginary weights from two updates.
     - high
     - A load registers stage 1 and the product follows one or two edges
       later. Each tap keeps a weight copy loaded at E7 for the estimate. The
       canceller is a delayed LMS with two samples of delay.
     - ``workload`` (bit-exact against the model); assertion
       ``copy_consistent`` in ``im2c_nlms_tap`` that no copy is taken while
       a weight write is pending
   * - R3
     - After the taps converge, the slope correlation averages to zero and
       the timing loop random-walks.
     - medium
     - Detector through the main tap, loop bandwidth well below the NLMS, a
       hold bit, and the acquire and track sequence of S1.
     - ``timing_step``; the hold bit's delay load, where mutant 98
       (``cfg_load`` stuck at 1) survives the bench, is proved equal to the
       design by ``make tll-load-proof``, with its negative
       ``make tll-load-proof-negative`` (checks document, timing loop delay
       load)
   * - R4
     - Half of 813.8 ps is 406.9 ps, so ``clk_a`` itself has a phase under
       407 ps.
     - medium
     - The floor is read at the netlist simulation's 1 ps resolution, at the
       switch output and at a flop clock pin.
     - ``clock_switch`` at RTL; ``make switch_sim`` on the routed netlist
       of ``final-07``, which still misses the floor by the clock path's own
       duty-cycle distortion, 405 ps at worst (listed as open after the
       three attempts ``clock-01`` to ``clock-03``)
   * - R5
     - ``core_rst_n`` alone in func_B reset the switch to ``clk_a`` and could
       give a 10 ps phase. ``presetn`` alone cleared ``CLK_SEL``.
     - high
     - The switch and ``CLK_SEL`` are reset only while both resets are
       asserted.
     - ``resets``
   * - R6
     - ``presetn`` alone reset the configuration toggle, and a tap write in
       the core's synchronizer at a core reset was written after release.
     - high
     - Each reset reaches the other domain through its own synchronizer and
       clears the handshake state at both ends, never a shadow or APB
       register. An access in flight ends with PSLVERR.
     - ``resets``, ``reset_sweep``
   * - R7
     - With ``scan_en`` held at 1 in the flow, no gated register is timed in
       shift, and pclk-to-clk_core paths become same-clock hold paths.
     - high
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and
       the sign-off modes hold them by case analysis.
     - sign-off slack in shift at FF (hold +4.4 ps, run ``signoff-06``);
       ``make scan_shift`` through all 16 chains (``signoff-06``)
   * - R8
     - With TX stopped, the held sample shifted in every frame, and an early
       ``tx_valid`` had no stated outcome.
     - medium
     - Early strobes on either stream are overruns, dropped and counted. A
       frame with no new reference shifts in zero and pauses adaptation and
       capture. The Farrow steps only on input.
     - ``overrun_gap``
   * - R9
     - ``CLK_SEL`` = 1 with ``clk_b`` stopped, then a capture read, held
       PREADY low for ever.
     - medium
     - A core access ends with PSLVERR while no switch branch is active,
       when a reset meets it, or after 64 pclk cycles.
     - ``clock_switch``, ``apb_errors``
   * - R10
     - An 80 ps skew budget lets the west and east port registers sit 80 ps
       apart, against 5% of the period at sign-off.
     - medium
     - Port registers within 30 ps of their own mean, on leaves of equal
       depth.
     - ``make clock_report`` (8.2 ps at SS, run ``final-07``) and
       sign-off's clocks check (run ``signoff-06``)
   * - R11
     - A grid fed along every M7 strap passes easily while the chip's feed is
       not modelled.
     - medium
     - Feed points only where an assumed chip M8 pattern crosses the M7
       pins.
     - sign-off ``ir`` with those sources: 1.26% VDD and 1.79% VSS (run
       ``signoff-06``)
   * - R12
     - With the delayed update, a step that is legal for plain NLMS diverges.
       The bound with two samples of delay is 2 sin(pi/10), about 0.62.
     - medium
     - ``MU`` is limited to 0.5 in the register and the specification.
     - the model's self-test at MU = 0.5; ``max_step``; the assertions
       ``real_update_in_time`` and ``imag_update_in_time`` in ``im2c_nlms``
       hold every bench run to 16 edges from error to weight write, and
       ``make nlms-latency`` measured at most 9 over all runs
   * - R13
     - The frame ran to E9, so the overrun rule dropped every second RX
       sample.
     - medium
     - The frame is exactly 8 cycles; an overrun is a strobe less than 8 (RX)
       or 4 (TX) cycles after the previous accepted one.
     - ``workload`` (no overrun counted at full rate), ``overrun_gap``
   * - S1
     - Converged taps make the slope detector's mean zero at any fractional
       delay, so the loop stops short of alignment and then drifts.
     - medium
     - ``SIDE_HOLD`` holds the side taps while the loop acquires; the loop is
       then held while all taps adapt. Firmware alternates the two phases
       (specification, timing loop sequence).
     - ``timing_step``
   * - S2
     - An asynchronously asserted reset reached the synchronous resets of a
       running domain without meeting setup, so a toggle and its previous
       value cleared on different edges and the shadows loaded values never
       committed.
     - high
     - Each synchronous reset is taken from its synchronizer through two more
       plain flops of the receiving domain, so it asserts on an edge. They
       count in the minimum reset length.
     - ``reset_sweep``; the zero-delay simulation cannot show the original
       fault, so the structure is also held by the crossings check
   * - S3
     - A timed-out access left its request open, and the next access
       completed at once with old data.
     - high
     - After an abandoned request every core access ends with PSLVERR until
       the late acknowledge has arrived and been dropped, or a reset clears
       both ends. An abandoned write may still take effect.
     - ``apb_errors``
   * - S4
     - ``CONFIG_UPDATE`` and ``CAPTURE_START`` written just after a core reset
       returned OKAY and were lost.
     - high
     - Both end with PSLVERR while the core or the pclk end of its handshake
       is in reset, or while no switch branch is active.
     - ``resets``
   * - S5
     - With both resets asserted the switch stops ``clk_core``, so
       ``rx_out_valid``, reset only synchronously, stayed at 1 for the whole
       reset.
     - medium
     - Both gates are off in the switch's reset. ``rx_out_valid`` is also
       cleared by the asynchronous core reset, and the core's synchronous
       reset is held for at least four edges after the switch starts.
     - ``resets``
   * - C1
     - The data reset is a plain flop's copy of the core reset, so at the
       first edge after the switch starts it is not yet asserted, and a
       gated bank that loads at that edge takes an unknown value while the
       valids are already cleared.
     - medium
     - Only banks that a valid qualifies or that the data reset clears take
       it. The core reset is held for at least four edges after the switch
       starts (S5), so every such bank is reset before the release, and its
       value at the first edge is never read.
     - ``make xcheck`` (no control output unknown after reset), the
       sign-off's gate-level runs from random starts and from all ones,
       ``resets`` and ``reset_sweep`` (run ``signoff-06``)
   * - C2
     - The mirrored switch and the trim stage are plain cells on the clock
       path, and repair after the tree may resize them, which undoes the
       matching of rising and falling edges (the OR2 was grown to OR2x6).
     - medium
     - The switch's cells are marked do-not-touch in the flow, and their
       drive is chosen in the RTL wrappers.
     - ``make clock_stages`` (every stage's rise and fall from the SDF) and
       ``make switch_sim`` on ``final-07``; ``clock_switch`` at RTL
   * - E1
     - The clear's answer and the status snapshot cross on separate
       synchronizers. A snapshot taken in the edge where the clear lands
       carries the old count (5), its toggle can arrive one ``pclk`` cycle
       after the answer, and it overwrites the renewed copy after
       ``PREADY``, so a read issued at once returns 5.
     - medium
     - A clear sequence bit toggles in the core when the clear lands and
       travels in the snapshot. The write's answer waits for the first
       snapshot with the expected bit, and because snapshots arrive in the
       order taken no older one follows it. Both handshake resets clear the
       bit at both ends.
     - ``overrun_clear`` (a read in the first ``pclk`` cycle after the
       clear's ``PREADY`` at random phase over many trials, and the clear
       with each reset alone). The zero-delay simulation cannot show the
       original fault, because both toggles of one core edge pass equal
       synchronizers and reach ``pclk`` in the same cycle
   * - E2
     - The clear changes the load enable of the pclk request bank, so its
       cones come from a synthesis without the hold buffers that repair
       added, and the moved APB port buffers drive longer wires. Copying,
       legalizing and routing repairs none of this, and a frozen table that
       accepts only moved buffers, removed cells and added flops rejects any
       repair.
     - high
     - The ECO stage repairs setup, hold, slew and capacitance at SS and FF
       with the released margins, again after routing. The frozen table
       lists the cells that repair adds or resizes as a group with its
       reason, against a target set first.
     - sign-off slack and electrical checks of the ECO database in every
       mode at SS, TT and FF, and ``frozen`` with the generated table (runs
       ``eco-03`` and ``release-02``: pass)
   * - E3
     - The released synthesis maps to plain flops and ties the gates' test
       enables low, and the scan swap and stitching run in stages that the
       ECO does not repeat. New flops would sit on no chain, and a new gate
       would stop its chain in shift.
     - high
     - The ECO stage applies the released swap to new flops and gates,
       stitches each new flop into a chain of its own clock next to its
       nearest neighbour, and writes a stitch record of the new lengths.
     - the floorplan and scan check and ``make scan_shift`` through every
       chain at its new length on the ECO database, and a stitch record
       with a wrong length that must fail (``make eco-checks``, runs
       ``eco-02`` and ``eco-03``: pass)
   * - E4
     - The released synthesis gates only banks of four bits or more, so
       gating the new one-bit registers cannot come from it. A hand-placed
       RVT gate on a frozen leaf would be rejected by the frozen table,
       arrive a gate delay late (shift hold margin 4.4 ps at FF) and add an
       RVT cell to a clock path that misses its phase floor.
     - medium
     - Banks of four bits or more are gated as released, and a smaller one
       joins a gate with the same enable or stays ungated with its reason.
       The clear adds no gate: its one snapshot bit joins the snapshot
       bank's gate, and the other four new bits are ungated (ECO 1.1, RTL).
       An added gate would be SLVT and listed in the frozen table.
     - the synthesis of the patched copy in the ECO stage (539 gates for
       6,110 bits, against 539 for 6,109 in release 1.0); the clock gate
       report, the clock report and ``make switch_sim`` on the ECO database
       (``make eco-checks``, runs ``eco-02`` and ``eco-03``: the reports
       pass with 541 gates; the switch simulation stays at the pending
       405 ps)
   * - D1
     - North edge. A draft without the 14.04 um north strip put the capture
       row against the north edge. The narrower core (185.4 um) leaves
       4.2 um of cells beside the 174.8 um capture row, so most of the 128
       north pins would have no cell row within about 44 um, and a delay
       row right below would seal capture channels of 282 pins each.
     - high
     - The north strip stays, and the capture row sits under it, 1.08 um
       from the east core edge, with 9.5 um of rows west of it and a
       routing gap of at least 8.64 um above the delay row. Placement
       density and routing capacity are flow settings.
     - the floorplan check with the derivative's regions
       (``make compact-check-floorplan``) and global routing with no
       overflow, its congestion figures and the placed picture (runs
       ``compact-01`` and ``compact-03``: no overflow, tightest gcell 97%)
   * - D2
     - Drop feed. On a 135.81 um die the assumed VDD straps give rows at
       16, 56 and 96 um only, so the feed points fall from 152 to about 102
       (VDD) and from 117 to about 105 (VSS), for the same current. Scaled
       by feed count alone the drop nears the 2% limit.
     - high
     - The drop is estimated on the placed database before the outline is
       fixed, and the grid is strengthened where the analysis asks, with a
       die at least 138.5 um high as the fallback.
     - ``make compact-drop`` (run ``compact-01``: 5.59% and 6.18% against
       release 1.0's 3.11% and 4.26% with the same estimate, so M5 and M7
       straps every 2.7 um); the sign-off's ``ir`` on the routed derivative
       (runs ``signoff-10`` and ``signoff-12``: 0.97% and 0.73%)
   * - D3
     - Abutment. Spreading the same pin order over the shorter west and east
       edges would move every DFE-facing pin, while the neighbours abut bit
       for bit at 1.44 um, and a check of edge and order alone would pass.
     - medium
     - The west and east pins keep release 1.0's coordinates; only the north
       and clock pins move.
     - the pin coordinate check against release 1.0's pin table and its
       negative, which moves one west pin (``make compact-pin-coordinates``
       and ``compact-pin-coordinates-negative``, run ``signoff-12``)
   * - D4
     - Port buffers. Release 1.0's flow leaves each port buffer where the
       placer puts it, which left 17 ps of wire on ``rx_in_i[1]`` and the
       models' RX in hold 5.3 ps optimistic; release 1.1 places them only in
       its ECO stage.
     - medium
     - The derivative's placement stage places each signal port's buffer
       beside its pin, fixes it and reports the distances.
     - ``place/port_buffers.rpt`` (run ``compact-03``: 213 buffers, at most
       4.70 um); the timing models against flat timing on the derivative
       (``make compact-views-checks``, run ``signoff-12``: every judged
       group within 2.6 ps)
   * - D5
     - Phase floor. A draft listed the floor as holding, but both releases
       miss it (405 ps), and the trim was sized for release 1.0's tree.
     - medium
     - The floor is pending from the derivative's first run, the trim is
       sized on the first compact tree before routing, and the derivative
       is not signed off while the floor is missed.
     - ``make clock_stages`` on the first compact tree (run ``compact-02``:
       INVx8 in place of INVx4, worst pin 3.7 ps in place of 4.5 ps) and
       the switch simulation on the routed derivative
       (``make compact-switch-sim``, run ``signoff-12``: 405 ps, pending)
   * - P1
     - Tree stage. The released stage takes each macro's clock pin off
       ``clk_core`` and hangs it on a copy of the nearest register leaf,
       found among the flops on that net. Behind a gate in the wrapper the
       macro's net is the gate's output, with no flop on it, so the stage
       would stop, and hanging the pin on a leaf would bypass the gate.
     - high
     - A flow setting, off by default (``sram_clock_gates``): the stage
       takes each SRAM gate's clock input off ``clk_core``, drives it after
       the tree from the parent net of the nearest register leaf, and places
       the gate beside the macro's clock pin.
     - Clock report with the SRAM gate item (``make compact-lp-clock-report``:
       16 of 16 pins behind their own gates, at most 12.0 ps from their
       sibling registers at SS, run ``compact-lp-01``); equivalence of the
       routed netlist with the twice-patched RTL (``make compact-lp-equiv``);
       the released DEFs rebuilt byte for byte from a clean checkout (run
       ``release-05``)
   * - P2
     - Gate size. An ICGx2 at the macro's 30 fF rises about 18 ps later than
       the released leaf, which would move the macros, already the latest
       sinks, later still, cost the SRAM inputs hold and shorten the phase at
       the macro pins.
     - medium
     - The gate is sized on the first tree (``sram_gate_cell``), and the
       phase floor is measured again on release 2.1's tree.
     - Gate sizes swapped on the first tree (run ``compact-lp-01``: ICGx8DC,
       7 ps behind the registers' mean at SS against 28 ps for an ICGx4);
       clock report; sign-off hold at FF; switch simulation
       (``make compact-lp-switch-sim``)
   * - P3
     - Shift target. Release 2.0's 127 and 166 ps are the FF hold check's
       derated launch and capture; nominal they are 133.7 and 158.1 ps. The
       trees share only the way from the ``scan_clk`` pin to the test
       multiplexers, so even balanced trees differ by the derate.
     - low
     - The target is the nominal arrival at FF (within about 2 ps), at least
       12 ps of shift hold on those endpoints at FF before the repair after
       routing, and at most 100 hold buffers added by that repair.
     - ``make compact-lp-shift-balance`` and the flow's hold report before
       and after the last repair (run ``compact-lp-01``: on release 2.1's
       layout the trees' means 5.6 ps apart at FF, -0.5 ps before the repair
       and 634 buffers added, all three pending)
   * - F1
     - Testbench at the new clock. The bench fails any ``rx_out_valid``
       pulse shorter than two 407 ps phases (813.5 ps), so at the grade's period every
       one-cycle output would fail the workload. The switch netlist bench
       drives ``clk_a`` at 407/407 ps with no override, so a switch
       simulation of the grade would prove nothing about 1474.56 MHz.
     - high
     - A testbench patch of the grade derives the valid width, the switch
       bench's source halves and its floor from ``clk_a``'s period and
       changes nothing else; at 813.8 ps it gives exactly release 1.1's
       bench. It lands before any RTL or layout of the grade.
     - ``make fast-bench`` (every sign-off run passes at 0.6781 ns on release
       2.1's sources), ``make fast-bench-compare`` and ``make
       fast-switch-compare`` (the logs equal the unpatched bench's at
       813.8 ps), ``make fast-valid-negative``; the sign-off's bench check
       on ``signoff/im2c_fast.toml`` failed the unpatched bench at the
       grade's period and passes the patched one (run ``fast-bench-01``)
   * - F2
     - Phase floor. A first draft closed the 407 ps rows of releases 1.0 to
       2.1 against a 48% duty-cycle floor (390.6 ps), which relaxed a
       requirement, and its runt check compared each phase with the pin's
       own steady phase only, which an overlap of the two branches can pass
       (a cut-interlock run at 813.8 ps gave 368 ps), and left out both
       resets together.
     - high
     - Withdrawn: releases 1.0 to 2.1 keep the 407 ps row pending with
       their figures. The grade's floor is ``clk_a``'s own phase at its rate
       by the same rule (339 ps), with the existing sequence checks.
     - The patched switch bench's floor of 339 ps (F1); the switch
       simulation of the grade's routed layout at SS and FF with its
       cut-interlock negative (``make fast-checks``, run ``fast-checks-02``),
       which misses the floor by a few ps as in releases 1.0 to 2.1 and is
       listed as pending
   * - F3
     - NLMS retiming. The tap multipliers are loaded in all eight slots (E0
       to E3 estimate, E4 to E7 update) and the first update load is at E4,
       so one more stage moves the update into the next frame's estimate
       slots, which the bit-exact rule forbids, and a further sample of
       update delay would lower the stable step.
     - medium
     - The NLMS's error, step and accumulate paths close by cell choice and
       placement; retiming only where a unit's schedule has a free cycle.
     - First placement's endpoints by unit (run ``fast-01``: the taps
       +7.4 ps, the NLMS step +8.3 ps and the NLMS +12.9 ps at placement, no
       RTL change); the routed layout meets setup with no RTL change (run
       ``fast-02``, sign-off ``signoff-14``); the NLMS latency check on the
       grade's sources at 0.6781 ns, tied to the routed netlist by the
       equivalence proofs (run ``fast-checks-02``)
   * - F4
     - Gate enables at placement. With ideal clocks a gate's enable reads
       its slack plus the gate-to-register offset, so a unit can pass
       placement and miss by about 9 ps after the tree.
     - medium
     - At placement the gates' clock pins carry release 2.1's measured lead
       as clock latency (32 ps, ``gate_clock_lead``), with the registers'
       clock pins held at the ideal arrival.
     - ``scripts/gate_lead.tcl`` on release 2.1's routed tree (20.6 to
       67.1 ps, nine in ten within 32 ps); run ``fast-01``: gate enables
       +70.5 ps at placement and +59.9 ps on the first tree; the clock gate
       report on the grade's routed tree in func_A and func_B at SS and FF
       (run ``fast-checks-02``)
   * - F5
     - Crossing bounds and synchronizers. The crossings' and resets'
       bounds are one ``clk_a`` period of 813.8 ps, whose reason (within one
       cycle of the receiving clock) is false at the grade's period. The
       plan's MTBF
       had no method and no data.
     - medium
     - The grade's constraints set the bounds to 678.1 ps, from the period,
       with the reason restated. Each synchronizer's resolution time is
       reported at both grades, and an MTBF only with its constant, window
       and their source.
     - ``make fast-sdc-unchanged`` and its negative (releases 1.0 to 2.1
       read exactly their constraints); resolution time at both grades
       (``make compact-lp-sync-resolution``, run ``sync-01``; ``make
       fast-sync-resolution`` on the first placements, run ``fast-01``:
       516.2 ps at worst, and 395.6 ps from a pair split on the 678.2 ps
       placement), with no MTBF for want of a documented constant; on the
       routed layout 526.3 ps at worst (run ``fast-02``); sign-off
       ``timing`` and ``crossings`` on the grade (``signoff-14``)
   * - F6
     - Tree insertion of the grade. The first tree read 390.6 ps at the
       SRAM clock pin of ``u_capture.banks[2]``, over the 380 ps limit.
     - high
     - Read stage by stage: the SRAM gates hung on a BUFx4 that the tree
       builder had sized for one leaf (47.6 ps), and the tree builder's root
       buffer on ``clk_a`` at the switch (26.4 ps, with its input on the
       pin's long wire). The flow sizes such a parent up and drops the root
       buffers of ``clk_a`` and ``clk_b``; the limit is unchanged.
     - Routed insertion 323.1 ps at SS in func_A, 56.9 ps inside the limit
       (run ``fast-02``); the clock report in both modes at SS and FF (run
       ``fast-checks-02``)
   * - F7
     - Split synchronizer. On the 678.2 ps placement the placer put the
       flops of ``u_config_cdc.u_update_sync`` 51 um apart (395.6 ps of
       resolution time against 516.2 ps for the others), and in a later
       trial the tree hung the flops of ``u_apb_reset_sync_core`` on two
       leaves, whose skew the repair padded with two hold buffers inside the
       pair.
     - medium
     - The placement stage moves each pair to its midpoint after global
       placement, and the tree stage puts its second flop on the first
       flop's leaf.
     - Every pair at most 0.3 ps of wire and 0.5 ps of skew on the routed
       layout, no buffer inside a pair (run ``fast-02``); the table's
       failure branches each seen to fail (run ``sync-02``)
   * - F8
     - Flow-only bound. The flow's constraints bounded ``scan_en`` into the
       APB-side registers by the 678.1 ps crossing bound (-124.9 ps after
       the global-route repair of ``fast-01``), a path that no sign-off mode
       times.
     - low
     - The grade's flow drops that bound (``scan_en_core_only``), with its
       reason in the flow's constraints.
     - Run ``fast-02``: the route stage holds 55,615 cells against 54,903
       with the bound kept, so dropping it did not lower the repair's
       cells; the remaining bound into the core's scan enables is listed as
       noticed
   * - R1
     - Handshake reset order. After a TAP read, ``CONFIG_UPDATE`` or
       ``CAPTURE_START`` had ended OKAY, ``core_rst_n`` made ``STATUS`` read
       ``ABANDONED`` for about one ``pclk`` cycle, and a shadowed write in
       that cycle ended with PSLVERR: the core end of each handshake was
       cleared within three ``clk_core`` edges, the pclk end at the third
       ``pclk`` edge. Releases 1.0 to 3.0.
     - high
     - Release 3.1 masks the three pending signals with the pclk end's
       handshake reset (release 3.1 patch notes).
     - ``+test=reset_handshake``, which fails on release 3.0 and on each of
       four mutants of the mend (``make fast31-reset-test``); sign-off of
       release 3.1 (``signoff-16``, ``release-07``)
   * - R2
     - Scan inputs after the last repair. On release 3.1's first layout the
       shift hold repair on the routed database added hold buffers behind
       the scan inputs, which func_A times at 678.1 ps and the repair's
       session at 10 ns, and func_A fell from +13.5 to -15.0 ps at SS.
     - high
     - The grade's flow leaves the core's port paths, whose hold was
       repaired before routing with func_A in view, out of that repair
       (``shift_hold_ports``).
     - +12.4 ps after the last repair (run ``fast31-03``); sign-off of
       release 3.1 (``signoff-16``, ``release-07``)
