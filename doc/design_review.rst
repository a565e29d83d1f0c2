Asity-PDEC design review
========================

The plan was reviewed against the requirements before design work began. Each reviewer had only
those two documents and worked concrete cases through them. The rows below are the faults that
were shown with a failing case, the fix taken into the specification (doc/plan.rst and
doc/interface.rst), and the testbench run or flow check that covers it. Runs are named by their
plusargs in design.json. A second set of cases came later from a reading of the plan alone
(S1 to S3).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A large candidate (N 512, K 164) ends with its traceback still to read the trace memory.
       A small candidate waiting in the other bank starts at once and overwrites trace words
       0 to 10 first, so the large one reports a CRC pass with a wrong payload.
     - high
     - A candidate holds the engine through its traceback. The next attempt starts K + 4 cycles
       after the traceback starts, after the last trace read.
     - run ``test=backtoback``: N 512 K 164 followed at once by N 32 K 25, both payloads
       checked
   * - R2
     - The latency difference between one retrial and none includes a scan of the gap memory
       (164 cycles or more), and the cycle estimate had no margin against the 3,000-cycle
       limit.
     - high
     - Flip positions cost no cycle (running minimum in attempt 0, background scan during each
       retrial). The specification gives an exact count per pass, 2,603 cycles at N 512,
       K 164, P 8.
     - run ``test=workload`` prints ``FIGURE attempt_cycles``, checked against the bench's own
       A(N, K) and the locked goal; the mixed run checks every latency
   * - R3
     - A ready that falls on the beat carrying ``llr_last`` is a port-to-port path with about
       76 ps for two buffers and a gate. With a registered ready, an early ``llr_last`` behind
       a long candidate gives an error status due in the cycle of that candidate's status.
     - high
     - ``llr_ready`` is computed a cycle ahead from state. An early or missing ``llr_last`` is
       a protocol error whose status takes the first free result cycle, with its latency not
       fixed.
     - run ``test=errors``: early and late ``llr_last`` behind a long candidate, no overlap;
       placed timing of ``llr_ready``
   * - R4
     - R 3 is configured and ``rst_dec_n`` is pulsed alone. The decoder's copy falls back to
       R 0 and nothing resends it, so the next result leaves 3A early while the register still
       reads 3.
     - high
     - The register side resends the whole bundle when it sees the decoder leave reset, and
       the decoder takes no candidate until the bundle has arrived.
     - run ``test=rst_dec``: non-default configuration, decoder reset alone, next candidate's
       latency checked, first beat offered in the first cycle after the reset
   * - R5
     - The reset falls 0.2 ns before an edge with ``llr_valid`` high. ``llr_ready`` comes from
       a flop that clears only at that edge, so the demapper counts a beat that the reset
       drops.
     - high
     - ``llr_ready``, ``res_valid`` and ``reg_ack`` are ANDed with their domain's reset after
       the flop.
     - run ``test=rst_both`` and the reset runs: reset edges in each phase of a beat and of a
       register access
   * - R6
     - At N 32, K 25 the single path forks at u_5. The LLR of u_6 comes from the 4-LLR vector
       in slot 0's flops, and slot 1 reads its own stale flops, so its metrics are wrong from
       u_6 on.
     - high
     - Lower-stage LLR flops are sources of the same crossbar and are read through the same
       pointers. Nothing is copied.
     - runs ``test=mixed`` and ``test=workload``: every status (metric) and payload equal to
       the model's, with adjacent information bits at N 32 and 512
   * - R7
     - At the first information bits fewer than nine extensions exist. Absent ones would carry
       metric 4,095, the margin would read 0, and retrials would flip where attempt 0 cut
       nothing.
     - high
     - The margin is 4,095 where fewer than nine extensions are valid or the ninth is
       saturated.
     - model test of the margin rule; run ``test=retry``: a flip at a later bit recovers a
       candidate that attempt 0 fails
   * - R8
     - Four path units of 31.7 um need 126.9 um, and a 195 um core with 35 um side bands
       leaves 125 um and no gap for the clock pins.
     - medium
     - The macro rows take 133 um with a 6 um clock gap. The side bands and the height follow
       from the first synthesis at 46% utilisation and about 1.6 to 1.
     - floorplan check in CI (macro overlap, orientation, pin sides, utilisation)
   * - S1
     - Candidate 1 (N 512, K 164) sends its beats in cycles X to X+5. Candidate 2 has K > E,
       needs no engine time, and its last beat is accepted in cycle X+2-Z. Its fixed-latency
       status then falls on a payload beat of candidate 1.
     - high
     - A beat of a rejected candidate is not accepted in a cycle c when the result port is
       reserved at c + 4 or a protocol-error status waits.
     - run ``test=errors``: rejected descriptor timed against a decoded candidate's beats
   * - S2
     - R is 0, software writes the threshold and then R 3. If ``reg_ack`` only means "register
       written", a candidate started at once may still capture R 0, and its result leaves
       3A early.
     - high
     - A configuration write is acknowledged after the decoder has taken a bundle containing
       it, or at once while the decoder is in reset.
     - run ``test=regs``: R written, candidate started in the cycle after ``reg_ack``, latency
       with the new R
   * - S3
     - ``rst_reg_n`` alone while R 3 is in force. The decoder keeps R 3 while the register reads
       0, and the synchroniser that watches the decoder's reset also restarts, so the two
       readings give latencies 3A apart.
     - high
     - After ``rst_reg_n`` the reset-value bundle is always sent, no access is acknowledged
       until the decoder has taken it, and candidates already begun keep their values.
     - run ``test=rst_reg``: register reset alone in mid-traffic, latencies before and after

The specification (doc/plan.rst and doc/interface.rst) departs from the plan in its details,
so it was reviewed again by one reviewer who had only the requirements and the specification.
The review recomputed the attempt lengths and found them as stated. Its faults follow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A decoded candidate's status is due in cycle 1275. A one-beat candidate with an illegal
       descriptor is offered in cycle 1271. Ready for that beat was decided before its
       descriptor was seen, so it is taken and its status falls on 1275.
     - high
     - The descriptor is checked in the cycle before a first beat can be taken. A first beat,
       and any beat of a rejected candidate, waits while the result port is reserved at c + 4
       or an error status waits.
     - run ``test=errors``: one-beat rejected candidates offered in every cycle before a
       decoded status
   * - P2
     - A candidate rejected one cycle after a long candidate's last beat sends its status
       first, against "results leave in the order of the last beats".
     - medium
     - The interface states that error statuses can overtake decoded results, matched by the
       tag.
     - run ``test=errors`` checks the order that the interface states
   * - P3
     - Retrial 1 may flip at k = 3, a few dozen cycles into its slot, but the plan gave no way
       to find k_1 other than a scan of all K gap words.
     - medium
     - The specification states the running minimum of attempt 0 for k_1 and the background
       scan during retrial t for k_(t+1).
     - run ``test=retry``: recoveries at retrials 1, 2 and 3
   * - P4
     - At P = 4 the bank map put stage 4 at word -1.
     - low
     - Stage s starts at word 2^(s-4) - 1 at P = 4.
     - synthesis and the testbench at P = 4 (runs/ records the P = 4 run)
   * - P5
     - At N = 512 the stage-8 partial sums take two words per half, and the cost t - b + 4 left
       room for one write, so an engine and a model could differ by one cycle per attempt.
     - low
     - Both words are written in the last two cycles of the same count.
     - every latency in ``test=workload`` and ``test=mixed`` checked against the bench's own
       A(N, K)
   * - P6
     - The engine's clock is gated off at power-up, so its registers never see the reset and
       start unknown.
     - medium
     - The gate is forced on while the decoder reset is asserted.
     - four-state simulation after reset; gate-level runs from random start states

The compact derivative changes the outline, the macro places, the channels, the pin spread,
the power grid and the clock plan, so its floorplan plan (the specification's Compact
derivative section) was reviewed in the same way, by one reviewer who had only the
requirements and the specification, with the kit's views and the base's layout files as
data. Its faults follow, with the fix taken into the specification and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The crossbar budget counted 1,208 M4 tracks in the middle band and only the broadcast.
       The rails' via stacks under the M5 straps take one M4 track in three, and the base's
       routed band is crossed by 916 M4 and 569 M6 wires at x = 86 um, so the same crossings
       would take 71% of the derivative's M4 tracks and 69% of its M6 tracks.
     - high
     - The band is judged by global routes of the real outline, not by a track budget.
     - global route of the kept layout: overflow 7 on the last pass and 0 in the final
       congestion report, router violations 0 (runs/compact_p4.rst, O5)
   * - C2
     - The base's cells with taps (9,178 um2) fill 60% of the derivative's rows. Placed as in the
       base, the side bands would reach about 80%, so a low density cap in the middle band
       cannot hold with side bands this narrow.
     - high
     - Placement density 0.65 with the base's 60% cap on the middle band, and the band
       densities recorded at every outline.
     - band densities at global route in runs/compact_p4.rst; routed utilisation check
   * - C3
     - The bump table put VSS at x 8 and 50 um (42 um apart) and VDD at 25 um, 17 um from VSS,
       off the 50 um grid and the 25 um rail offset, and a bump at the M9 strap nearest its
       place can leave the grid. The base's own table has pads at x 6.16 and 200.56 um whose
       16 um pads overhang its 207.846 um die by 1.84 and 0.71 um.
     - medium
     - The derivative's grid is centred on the die, four bumps a rail a row, with M8 and M9
       straps every 10 um so that a strap of either rail lies under every grid point. The
       power grid step stops if a pad leaves the die or misses its rail's strap. The released
       revisions keep their bumps, and the integration notes state the overhang.
     - power grid step of the derivative (BUMP lines); its sign-off drop at those bumps
   * - C4
     - Stitching the chains again by leaf leaves most scan hold buffers in place, because a
       link inside one leaf keeps about 18 ps of hold at FF and the global route's 20 ps margin
       pads it anyway (1,568 of the base's 3,338 cells on scan inputs sit on such links).
     - medium
     - The derivative's global route keeps 10 ps of hold in hand, since the SRAMs, for which the
       20 ps was set, are now led.
     - hold buffers of the kept layout, 533 against the base's 9,525 (runs/compact_p4.rst,
       runs/hold_p4.rst)
   * - C5
     - The requirements' starting utilisation of 46% cannot hold at 85% of the area: 11,910 um2
       of cells and macros at 46% need a core of 25,891 um2, more than the whole die.
     - medium
     - The derivative starts at 53.0% and its floorplan stops above 55%. The miss of the
       requirement's 46% stands in signoff/pending with this reason.
     - utilisation check of the derivative (start 53.0%)
   * - C6
     - The SRAM lead was given without a corner. The macros' views have one typical corner, so
       the hold check binds at FF. The rclk and wclk pins of a bank share one net, so the read
       address and enable pay the lead as well.
     - low
     - The lead is set at FF (40 ps) and the setup of every SRAM input is read at SS.
     - clock stage report of the SRAM lead; sign-off slack of the kept layout
   * - C7
     - 85% of 27,330 um2 is 23,230.5 um2, not 23,250, and the plan's die (192.5 x 120.2 um)
       is 23,138.5 um2, not 23,124.
     - low
     - The floorplan takes 23,230 um2 and rounds down to whole rows and sites, and its check
       holds the die to it.
     - compact floorplan check: die at most 23,230 um2
   * - C8
     - The plan said that the supply straps run over the margin to the die edge. They stop at
       the core edge.
     - low
     - Text corrected.
     - none needed

A later finding concerned the hand-off views rather than the design. It is kept here with its
fix and the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Each revision's Liberty views modelled the functional mode at SS and FF only. A chip
       that times its scan shift, or reports typical figures, had no view of the block for
       either, and would have to time the block flat.
     - medium
     - Every revision's hand-off also holds timing models of the shift mode at SS and FF and
       of the functional mode at TT, each written from its mode's constraints at its corner
       alone (doc/integration.rst, Hand-off views).
     - ``make check-handoff`` reads each view back against the flat block in its own mode and
       corner; ``make check-handoff-fails`` includes lowered hold arcs in the shift SS and TT
       views

The two test modes, stuck-at capture (``capture``) and launch-off-capture (``atspeed``), change
the constraints and limits of every level, so the change was reviewed in the same way, by one
reviewer who had the requirements, the change and the block's specification, constraints and
RTL as built. Its faults follow, with the fix taken into the specification (Test protocol) and
the run that covers it. The capture figures are in runs/test_modes.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A stuck-at pattern makes the configuration request flop on ``clk_reg`` change on the
       capture edge, while the first synchroniser flop on ``clk_dec`` must still take the old
       value. With both clocks pulsing, the pattern holds only while the chip's ``clk_dec``
       pin lags ``clk_reg`` by less than these paths' hold slack, and the port-arc views hide
       the paths from the chip.
     - high
     - One domain pulses in each capture, never both. The crossings between the domains'
       registers keep their bound of one decoder period without clock latency and lose only
       their hold check in ``capture`` and ``atspeed``. The crossings' hold slack with both
       domains pulsing is reported as the skew a chip would need otherwise.
     - sign-off of ``capture`` at SS, TT and FF on all four designs; ``make
       test-mode-timing`` and its revision targets report the both-pulsing hold slack, worst
       58.1 ps (ECO revision and speed grade at FF), 63.1 ps (base) and 86.8 ps (compact); in
       the base these equal the shift mode's hold on the same paths, where both clocks pulse
       together and hold is checked at every corner; the protocol in the specification and the
       integration notes
   * - T2
     - ``scan_en`` falls and the clock controller gives two ``clk_dec`` pulses 1.111 ns apart.
       A free-running ``clk_reg`` edge at any phase of them changes the register domain and the
       decoder-side synchroniser that samples it, so the expected values are unknown.
     - high
     - ``clk_reg`` is held from the last shift edge to the first unload edge in at-speed
       test. The register domain is tested at its functional 10 ns by the stuck-at capture. The
       at-speed constraints define ``clk_reg`` at 10 ns, so the register domain, its port and
       the crossings are timed as in ``func``, and say so.
     - sign-off of ``atspeed`` at SS, TT and FF on all four designs; the protocol in the
       integration notes
   * - T3
     - The 1 GHz grade's limits gave 1.0 ns for ``func`` only, so its at-speed ``clk_dec``
       would be judged at 1.111 ns and its at-speed views would screen 1 GHz parts at
       900 MHz. A capture mode at 10 ns on a level without a capture entry fails against
       1.111 ns.
     - high
     - Every level's limits name both modes, with ``clk_dec`` at its functional period in
       ``atspeed`` (1.0 ns for the grade), both clocks at 10 ns in ``capture``, and the LLR and
       result port budgets in ``atspeed``. The grade's at-speed constraints carry 1.0 ns and
       bounds of 1,000 ps, as do its capture crossings.
     - sign-off of every level in both modes against its own locked limits; the grade's
       at-speed views (``make check-handoff REVISION=1g``)
   * - T4
     - ``scan_en`` is held by case analysis in every mode, so its change between shift and
       capture, and the clock gate's test-enable check, are timed only by the project's own
       run.
     - medium
     - The stuck-at capture constraints release ``scan_en`` with the tester's window of 0 to
       2 ns against the mean arrival of ``clk_dec``, so its changes are timed at 10 ns at every
       corner. The at-speed constraints hold it at 0, since it falls in slow cycles before the
       launch.
     - sign-off of ``capture`` at every corner; ``make test-mode-timing`` reports the worst
       scan-enable setup and hold over all 7,385 scan flops and the gating check at the clock
       gate's test enable, worst hold 74.8 ps (compact at FF) and 268.0 ps (ECO revision at FF)
       in release 1.8
