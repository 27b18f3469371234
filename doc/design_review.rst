Design review
=============

The plan was reviewed before the RTL was written, by reviewers who had only the
requirements and the plan, and again later from the plan and the requirements
alone. Each row gives the failing case, its severity, the fix now in the design
(or the reason for none), and the bench run or sign-off run that covers it.
Bench runs are named by their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A drain that waits for the tile shadows, when a shadow can load only after
       the previous swap, gives intervals of 8 and 10 cycles.
     - serious
     - A drain starts once the particles are written and the last candidate beat
       is taken. Candidates load over one bus per half, and the queue holds two
       regions ahead of the draining one.
     - ``test=workload``: interval 8 in lock step and with candidates ahead
       (figure ``bench_region_interval_cycles``).
   * - 2
     - With every tile input registered, beat 0 met the previous region's
       candidates, so a beat-0 particle inside a new cone was lost.
     - serious
     - A beat flagged first is compared with the shadow, which moves to the
       active copy on the same edge. Thresholds move in the same way at the
       window stage.
     - ``test=idle``: candidates that change between regions with particles on
       beat 0 inside the new cones.
   * - 3
     - A divisor normalized during the drain was overwritten by the next regions
       before the dividers used it (192 expected, 48 seen).
     - serious
     - The candidate queue keeps each region's pT until its dividers start, and
       the divisor is normalized in the divider's alignment step.
     - ``test=ahead``: a different candidate pT in every region.
   * - 4
     - Without a region start flag, a compute reset misaligned both streams for
       good.
     - serious
     - Bit 63 flags a region's first beat on both ports. After a compute reset
       each ingest discards beats until a first beat, and a contradicting flag is
       a counted framing error.
     - ``test=compute_reset`` and ``test=framing``.
   * - 5
     - A compute reset cleared the thresholds and stalled the register port.
     - serious
     - The register file and the ``clk`` side of the bridge belong to the register
       reset, synchronized into ``clk``.
     - ``test=compute_reset``: thresholds kept, and writes while ``rst_n`` is held.
   * - 6
     - The register port's 5 ns budgets cannot be met at a 5 ns shift clock.
     - serious
     - Port budgets apply in ``func`` only. In ``shift`` only scan ports have
       budgets, and outputs are constrained at half the period.
     - Sign-off timing of the routed top in ``shift``: setup +363.0 ps at SS,
       hold +10.5 ps at FF (release run of 1.1, ``runs/release.rst``).
   * - 7
     - One reset synchronizer gating both ready outputs misses the 445 ps budget
       across the die.
     - serious
     - A copy of the reset synchronizer stands beside each ready and acknowledge
       register.
     - Sign-off slack, sdc and clocks of the routed top (port skew 11.9 ps in
       the release run of 1.1), and the reset runs.
   * - 8
     - The top's grid could not reach the SRAMs' M4 stripes or its own rows.
     - serious
     - Top M5 straps wherever there is no tile, M6 over the die, M7 in the free
       tracks only. The M7 straps are 0.544 um wide, and the M6 pairs put a
       via of each supply under every feed row of the chip.
     - Sign-off grid, macros and ir of the routed top: 1.18% static drop
       (an estimate on the SRAM's typical view)
       against the top's 2%, fed only where four rows of chip straps cross
       the M7 straps (release run of 1.1, ``runs/release.rst``). Release 1.0
       gave 1.43% and the first grid 1.91% (``runs/iso_top_ir.rst``).
   * - 9
     - The clamp note gave the wrong largest distance (32,258, not 16,129).
     - minor
     - The rule is stated once, as the sum of two clamped squares.
     - ``tests/test_model.py`` and ``test=extremes``.
   * - 10
     - A compute reset cuts a region's results short.
     - minor
     - The specification says so, and receivers frame on ``res_index_0`` = 0.
     - ``test=compute_reset`` checks the output after the cut.
   * - 11
     - The SRAM inputs' 50 ps hold needs 1,300 to 6,400 buffers that were not
       budgeted.
     - minor
     - The estimate shows them, the channels keep room, and the SRAM clocks hang
       on the register tree. Since 1.1 they hang from a branch about 60 ps
       ahead of the registers around them, so the inputs meet hold by
       arrival.
     - Hold at FF of the routed top, +10.5 ps, with 11 hold cells at the
       SRAM inputs (release run of 1.1, ``runs/iso_top_budget.rst``). In 1.0
       they took 1,390 hold cells, and repair about 10,600 in all.
   * - 12
     - M6 cannot cross the tile rows, so every north-south net uses M7.
     - minor
     - The crossing budget is on M7 alone, and the M7 strap density over the
       north row is capped.
     - Global route of the top with no gcell edge short of tracks (one edge
       over the router's adjusted capacity, with free tracks), detailed
       routing without violations, and the reserved-track check
       (``make iso_top-m7-check``). The supply straps take 22 of every 96 free
       M7 tracks (``runs/iso_top_ir.rst``).
   * - 13
     - Sign-off adds the macro power to the SRAM's Liberty power.
     - minor
     - Kept at 3.5 mW added, so no macro is modelled below 3.5 mW. Reported power
       includes both parts.
     - Power and ir of the routed top in the release run of 1.1: 141.2 mW, of
       which 117.5 mW is in the tiles and memories (estimates on the SRAM's
       typical view).
   * - 14
     - Candidates two regions ahead at full particle rate keep five regions live,
       so a four-entry pT queue lets the fifth overwrite the first before its
       dividers read it.
     - serious
     - The queue has five entries, and ``cand_ready`` falls when all five are in
       use.
     - ``test=ahead``: candidates two regions ahead at the full particle rate.
   * - 15
     - After one framing error, regions pair by order with the wrong partner for
       good, and the results look well formed.
     - serious
     - A framing error sets a sticky status bit and stops all later results until
       a compute reset.
     - ``test=framing``, and the stream rules of ``model/iso_model.py`` in
       ``tests/test_model.py``.
   * - 16
     - With the engine idle and candidates arriving last, a drain could start
       before the last pairs reached the tile shadows.
     - serious
     - A drain starts at least 3 cycles after the edge that took the last
       candidate beat, and the loader fills a shadow only once the previous
       region has moved it. Every
       pair is then on its bus by the drain's first edge, which an assertion in
       the candidate buffer checks.
     - ``test=idle``: a complete particle region with its candidates last.
   * - 17
     - Reset synchronizer copies that release on different edges could open a
       ready before its ingest leaves reset.
     - serious
     - Ready registers reset to 0 and rise only after the main reset; the local
       copy only forces the port low, and the ingest takes a beat on the same
       gated ready that the source sees.
     - ``tests/unit/run_ready_reset.sh``: the main reset and each local copy
       released up to 3 edges apart in either order, for both ingests and
       the register acknowledge. Static timing does not cover the release
       order.
   * - 18
     - A register reset in the middle of a threshold round gave one region old
       values for some classes and reset values for others.
     - serious
     - All eight thresholds are taken into a snapshot at one edge, and a tile
       switches only to a complete set. The specification gives the window in
       which a change applies.
     - ``test=register_reset``, and the threshold windows of
       ``model/iso_model.py`` in ``tests/test_model.py``.
   * - 19
     - The least pT change made by editing ``rtl/`` and committing release 1.1's
       netlist as the ECO's start.
     - serious
     - The frozen sources stay as released and ``make`` rebuilds the 1.1 top from
       them. The change is a set of patches in ``eco/pt_min/``, applied to a copy
       in the build folder, and the ECO is a script on the rebuilt database.
       Nothing generated is committed.
     - The release run of 1.2: the start's GDS equals release 1.1's, and the
       sign-off's lock check passes with ``tb/`` unchanged
       (``runs/release.rst``).
   * - 20
     - New tile Liberty views, or crosstalk cures in the tile, in the same
       release as the ECO.
     - serious
     - Either changes the tile and with it the top's start. The tile is frozen
       in release 1.2: its views stay, and a tile path that fails the crosstalk
       bound is listed for a later release.
     - The release run of 1.2: the tile's GDS, LEF and Liberty are byte for byte
       those of release 1.1 (``runs/release.rst``).
   * - 21
     - A crosstalk bound that doubles the coupling on every net, clock nets
       included, in one corner.
     - moderate
     - At SS the capture clock is then late too, which adds setup slack, and at
       FF with the coupling removed it is early, which adds hold slack. Late
       paths read the coupling doubled and early paths read it removed, in one
       on-chip-variation session per corner.
     - ``make crosstalk`` and its self-test ``make crosstalk-selftest``, and the
       path with a long coupled net in its capture clock in
       ``runs/crosstalk.rst``.
   * - 22
     - The ECO judged against bars set at release 1.0's figures, so that a top
       at +46 ps of setup would pass where 1.1 has +78.1 ps.
     - serious
     - Paths through no new or changed cell keep their 1.1 slack within 5 ps per
       endpoint, and new paths have their own bars of +44.5 ps of setup at SS
       and +10 ps of hold at SS and FF.
     - ``make endpoint-compare`` against the rebuilt start, and its self-test
       ``make endpoint-compare-selftest`` (``runs/iso_top_pt_min_eco.rst``), in
       release 1.2. The comparison left with the ECO in release 1.3.
   * - 23
     - ``ID`` reads 0x4953_4F02 in release 1.2, which breaks the rule that every
       output equals release 1.1's with every least pT at 0, and the 1.1 bench's
       check of ``ID``.
     - minor
     - ``ID`` is the one stated exception. The 1.1 bench stays in ``tb/`` for the
       frozen design, and the patch changes its ``ID`` check and adds checks.
       Its reads of 0x018 and 0x01F, which were unmapped in 1.1 and read 0
       there, now read ``PT_MIN_0`` and ``PT_MIN_7``, so those two checks
       change too.
     - The frozen bench on the frozen RTL (sign-off of ``iso_top``) and the
       patched bench on the patched RTL (sign-off of ``iso_top_pt_min``).
   * - 24
     - A register stage on the candidate path to the feeders, the worst path
       under the bound in release 1.1 (-336.5 ps).
     - serious
     - The shadow is then written at edge 4, where beat 0 already reads it, and
       the locked bench expects the drain at the candidate edge plus 3 and the
       results at edges 26 and 33. The schedule stays. Cures are wiring, drive,
       placement and logic moved between the existing registers, and release
       1.3 changes no RTL beyond the least pT.
     - The locked bench on the RTL of release 1.3 (sign-off's ``bench`` in CI).
   * - 25
     - The least pT change folded into the RTL with the ECO's CI steps still in
       place, and without the ECO's configuration.
     - serious
     - ``patch --forward`` exits 1 on the patched tree, and the crossings into
       the least pT registers and their clock gates' enables go unlisted. One
       first commit folds the patches, takes out the ECO's stage, CI steps and
       configuration, and moves the crossing entries into the top's.
     - ``make ci`` and the top's ``crossings`` check on that commit
       (``runs/crosstalk_layout.rst``).
   * - 26
     - A router test of the top's abstract that can't fail: with the reserved
       M7 tracks blocked a router takes M8 over the block or goes round it,
       and the top has no south pins.
     - moderate
     - The test routes M2 to M7 only, gives the crossing nets no way round the
       block, requires each of them on a reserved track inside the outline, and
       routes to the edges that have pins.
     - ``make abstract-route`` and its self-test ``make
       abstract-route-selftest``, which fails on an abstract with all of M7
       blocked and on one with its open strips shifted by one track
       (``runs/abstract_route.rst``).
   * - 27
     - The tile kept from release 1.2 once the settled port reference clears its
       19 failing ports.
     - moderate
     - Its tree then keeps no rule on its lower levels. The clock rule applies
       at both levels, so the tile is laid out again.
     - ``make clock-rule``: 100% of the clock nets above the leaves on the rule
       at each level, measured from each DEF.
   * - 28
     - A read data bit routed on M7 beside a reserved group, next to a chip
       route for about 85 um, which the top's own DEF does not show.
     - moderate
     - The top and the flat top are extracted with a model chip wire of the
       least width on every reserved track, coupled like any other neighbour,
       and the integration notes state the spacing that the block assumes.
     - ``make crosstalk`` with the model wires in place (``runs/crosstalk.rst``).
   * - 29
     - Six clusters of the smallest useful spare mix (0.90 um2 each) in the
       tile's free sites, with the die derived from the cell area as before.
     - serious
     - The placed tile at 58.9% would pass its check's 58 +- 1% band by
       5.4 um2, and a die one row taller would take the top, which takes its
       rows and column pitch from the tile, to about 84,206 um2 against its
       83,400 um2 goal. The tile's die is now a setting at release 1.3's
       97.74 x 48.87 um, spares count toward utilization, the tile carries four
       small clusters with a reach of 40 um, and the top takes most of the
       spare capacity.
     - The tile's floorplan check on the spares stage (utilization with and
       without spares) and the top's outline in its floorplan check, on the
       1.4 layouts (``runs/spares.rst``).
   * - 30
     - A branch of its own for the candidate port's registers, tuned until
       their clock under the bound at FF comes near the reference's nominal
       arrival.
     - serious
     - At least 49 ps of their 73.5 ps are the bound's coupling, and closing
       them by an earlier arrival puts the registers about 110 ps early at SS,
       past the port skew bar of 44.6 ps. The branch instead cuts coupled
       wire (a trunk on twice the width and four times the spacing, the
       balancing delay in buffers beside the registers) and keeps the nominal
       arrival within the port skew bar at SS and FF.
     - The crosstalk bound at the top and flat, and sign-off's clocks check
       (``runs/crosstalk_layout.rst``, section on release 1.4).
   * - 31
     - Spare flops left off the chains with their pins tied.
     - serious
     - The scan flush stops on a scan flop on no chain, both floorplan checks
       require every scan flop on a chain, and a don't-touch on a flop stops
       the tree builder. Spare flops are scan flops named ``spare_*``, the
       checks exempt exactly that prefix and fail on a spare pin off its tie
       net, and the spares are FIRM with no don't-touch on the flops.
     - The scan flush and floorplan checks on the 1.4 layouts, and ``make
       spares-selftest``, which fails each check on a spare flop spliced into
       a chain, on an open spare input and on a missing cluster.
   * - 32
     - A compute reset falling within the time its fall takes to reach the
       result register's flops, or within a flop's setup and hold window,
       leaves a beat with ``res_valid`` high and some bits cleared, or a
       count in ``STATUS``, ``FRAME_ERRORS`` or ``REGIONS`` that never stood.
     - serious
     - The domain reset synchronizer passes both edges through two clocked
       flops, so every synchronous reset changes on a timed edge. A copy
       beside the result port clears it as ``rst_n`` falls, as the ready
       copies do. The interface specification gives the least hold of each
       reset and the edge at which the engine acts on it.
     - ``tests/unit/run_reset_phase.sh`` (``rst_n`` at 51 phases of
       ``clk``), ``make reset-paths`` and its self-test, and sign-off timing
       of the synchronizers' outputs.
   * - 33
     - A register reset falling within one edge of the threshold sender's
       snapshot gives a region a mixture of old and reset thresholds, and its
       fall reaches the least pT clock gates' enables untimed.
     - serious
     - The register file's reset asserts through a clocked synchronizer into
       ``clk`` and is held until the ``reg_clk`` side has left reset, so an
       aborted request is never applied after the reset. The bridge's start
       term takes the timed reset alone.
     - ``tests/unit/run_reset_phase.sh`` (``reg_rst_n`` at 32 phases of
       ``reg_clk``), ``tests/unit/run_regport.sh`` and ``make reset-paths``.
   * - 34
     - ``REGIONS`` counts a region one edge before its drain starts, so a
       read racing a compute reset can count a region that never read the
       buffer.
     - moderate
     - The count rises at edge 0 of the drain, with the first read.
     - ``tests/unit/run_regions_count.sh``, which checks every read against
       the memories' first reads and races 28 compute resets with reads.
