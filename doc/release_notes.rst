Release notes
=============

After release 1.5
-----------------

No release has been cut since 1.5. The RTL, the constraints, the flow and
the layouts are release 1.5's. ``make ci`` has two more steps: the top bench
from 32 random start states of the engine, at two of its tests, and that
bench's failure on RTL whose particle ingest leaves its delayed framing
error flag out of reset (``runs/random_start.rst``).

Release 1.5
-----------

Release 1.5 of Waitara-ISO is tagged ``v1.5``. One ``make release`` run in a
clean clone of commit ef9035e, with an empty build folder, gave SIGNOFF PASS
at the tile and the top under the sign-off's release bars, and every check
of the views and own check passed, the crosstalk bound included
(``runs/release.rst``). The router test of the top's abstract passed on
1.5's abstract. ``signoff/pending`` has no row, so the release is signed off
in full. The tile's netlist and GDS are release 1.4's.

What changed
~~~~~~~~~~~~

- Every register with a synchronous reset takes it from a synchronizer whose
  output changes only on a timed edge of its own clock, at both resets and
  in both clocks. The copies that clear ``part_ready``, ``cand_ready``,
  ``reg_ack`` and now the result port still assert at once.
- The register file leaves a register reset only after the register port
  has, and the bridge's start term takes the timed reset alone.
- ``REGIONS`` counts a region at edge 0 of its drain.
- The interface specification gives the least hold of each reset (two
  cycles of its clock), the edge at which the engine acts on a reset, the
  register reset's late window of 44 cycles, and reads of 0 from the fourth
  ``clk`` edge after ``rst_n`` falls.
- New checks: ``make reset-paths`` on the RTL and its self-test, and the
  reset phase and ``REGIONS`` benches in ``tests/unit`` (``runs/reset_timing.rst``).
- The top's crosstalk repair extracts with the model chip wires that the
  bound's check adds, in three rounds, and a tune stage after them swaps
  threshold flavours on the routed wires, which changes no wire, so that
  each swap is judged on the wires it will have (``make iso_top-tune``). On
  this layout it made five swaps on three cells.
- The top's timing views time the inputs of a gate that carry one signal
  one at a time, as sign-off's timer does; the layout tool's default had put
  the particle port's input setup 4.9 ps off flat timing
  (``runs/crosstalk_tune.rst``).

What it measures
~~~~~~~~~~~~~~~~

- Top: setup +61.7 ps at SS, shift +542.5 ps, hold +13.4 ps at FF, 46,767
  cells (854 spares), 10.5% SLVT, 115.4 mW on the workload, IR drop 1.27%,
  port skew 27.2 ps.
- Crosstalk bound: top setup +5.7 ps at SS and hold +7.5 ps at FF; flat
  setup +17.4 ps and hold +1.1 ps at FF. Largest difference of the top's
  Liberty view from flat timing: 2.4 ps.

What stays open
~~~~~~~~~~~~~~~

- The open items of the README stand: among them the bound's thin flat hold
  on one candidate input path, one new top mutant that only the register
  port's unit bench catches, and the asynchronous cut of the result port.

Release 1.4
-----------

Release 1.4 of Waitara-ISO is commit 60ff254 (tag ``v1.4``), the base that
later metal-only changes keep. The function, the RTL, the bench and the
locked limits are those of release 1.3. One ``make release`` run from a
clean checkout of that commit gave SIGNOFF PASS at the tile and the top
under the sign-off's release bars, and every check of the views and own
check passed, the crosstalk bound included (``runs/release.rst``). The router
test of the top's abstract passed on 1.4's abstract. ``signoff/pending`` has
no row, so the release is signed off in full.

What changed
~~~~~~~~~~~~

- Spare cells. A stage between placement and the clock tree places clusters
  of spare cells in each level's free sites (``flow/common/spares.tcl``): four
  in the tile, each reaching every register within 40 um, and 59 at the top,
  within 30 um. Each holds scan flops, gates and tie cells, with every input
  tied and every output open. The scan flush and both floorplan checks
  exempt the ``spare_`` prefix from the chains and fail on an untied spare
  pin, a loaded spare output, a spare flop on a chain or a register out of
  reach (``make spares-selftest``). ``make handoff`` lists the spares of each
  level (``runs/spares.rst``, ``doc/integration.rst``).
- The tile's die is a setting at release 1.3's 97.74 x 48.87 um.
- The repair under the crosstalk bound reads tile views written under the
  bound, so that it sees the tiles' clock insertion as the flat bound does.
  The top and the flat top now meet the bound. A clock branch of their own
  for the candidate port's registers was tried in two layouts and left off
  (``runs/crosstalk_layout.rst``).
- The abstract's M7 obstruction carries ``DESIGNRULEWIDTH 0.032``, and the
  router test of the abstract passes on it.
- The top's power drop from 1.2 to 1.3 was the tiles' workload, not the
  layout (``runs/power.rst``). The 1.3 figure stands.

Budgets against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/release.rst`` holds the table of this release's budgets against
release 1.3. In short, the top places 45,504 cells (826 of them spares)
against 44,776, with 4,692 hold cells against 5,269, 15.0% SLVT against
11.2%, and 116.3 mW on the workload against 115.5 mW.

What stays open
~~~~~~~~~~~~~~~

- The bound is met at the top with 0.2 ps of setup at SS to spare, on an
  input path of the particle bus, by repair. The candidate port's registers still take their clock about 72 ps
  after the reference's nominal arrival at FF under the bound.
- The tile's sign-off bench lacks the ``+test=least_pt`` run of the top's
  bench.
- The open items of release 1.3 that concern the kit, the SRAM's views and
  the chip's supply stay as they were (README, section on open items).

Release 1.3
-----------

Release 1.3 of Waitara-ISO is commit ee6f42f (tag ``v1.3``). It has the least pT of
release 1.2 in its RTL and lays out both levels again against crosstalk.
The function is release 1.2's, ``ID`` 0x4953_4F02 included. One ``make release`` run from a clean checkout of
that commit gave SIGNOFF PASS at the tile and the top under the sign-off's
release bars, and every check of the views and own check passed but the
crosstalk bound, which fails on a few port paths (``runs/release.rst``). The
router test of the top's abstract, run beside the release, fails as well.
Both stand in ``signoff/pending``, so the release is not signed off in
full.

What changed
~~~~~~~~~~~~

- The least pT in the RTL. The four patches of release 1.2's ECO are now part
  of ``rtl/``, ``model/``, ``tb/``, ``tests/`` and ``design.json``, and the
  ECO's patches, stage, own checks, endpoint comparison and sign-off
  configuration are gone. The top's configuration lists the least pT
  registers and their clock gates' enables among the register port's
  crossings. The bench is the locked bench of this release.
- Clock trees. Every clock net above the leaves, at the tile and at the top,
  is routed on a rule of twice the layer's spacing, which the tree builder
  gives it. ``make clock-rule`` measures the share from each DEF.
- Long data nets of the top. The candidate paths, the threshold bus, the read
  data and the least pT values run on M4 to M7 at twice the spacing, and
  every long net of these and of the spine's buses has a driver of at least
  x4. The plan derives the sizes.
- Repair. The repairs time the coupling with the layout tool's crosstalk
  terms, and a stage on the routed top (``make iso_top-crosstalk``) repairs
  on the bound itself.
- The crosstalk bound counts each port budget from its reference register's
  nominal arrival, and the top's extraction has a model chip wire on every
  reserved M7 track (``runs/crosstalk.rst``).
- Views. The hand-off constraints are written for each mode at each corner,
  so that their reference registers are sign-off's. The tile's Liberty rests
  on OpenROAD's extraction, as the top's does. The Liberty check covers the
  scan, reset and clock ports.
- Checks. Flat timing reads the top's parasitics first and fails on a loaded
  net without parasitics. ``make abstract-route`` routes across the top's
  abstract with OpenROAD's router.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's from its release run and 1.3's from the release run of 1.3.
``runs/crosstalk_layout.rst`` has the budgets in full.

==================================  ==============  ==============
Top                                 1.2             1.3
==================================  ==============  ==============
Setup slack, func, SS               \+59.1 ps       \+61.9 ps
Setup slack, shift, SS              \+348.9 ps      \+550.9 ps
Hold slack, FF                      \+11.0 ps       \+12.6 ps
Crosstalk bound, setup at SS        -323.5 ps       -6.0 ps
Crosstalk bound, hold at FF         -56.7 ps        -9.8 ps
Failing endpoints under the bound   5,683      17
Clock nets above the leaves ruled   0 of 398        425 of 425
Placed cells                        42,722          44,776
Hold cells                          2,088           5,269
SLVT share                          8.8%            11.2%
Power on the workload               137.6 mW        115.5 mW
==================================  ==============  ==============

The 1.2 power figure counted its tiles on the unpatched bench's shorter
workload. On 1.3's workload the 1.2 top reads 115.0 mW (``runs/power.rst``).

The bound's figures for 1.2 are those of the settled method with the model
chip wires, which times 1.2's layout as it times 1.3's.

What stays open
~~~~~~~~~~~~~~~

- The crosstalk bound at the top and flat, on a few port paths: hold at FF
  into ``u_cand_buffer.held_data[13]`` by up to 9.8 ps, setup at SS from
  ``cand_data[3]`` by 6.0 ps, and hold at FF out of ``res_index_*`` by up to
  1.1 ps. Three layouts missed it (``runs/crosstalk_layout.rst``), so it is
  listed in ``signoff/pending`` and the release goes out with the best.
- OpenROAD's router keeps wide-metal spacing from the abstract's M7 strips,
  so crossing nets on tracks 0 and 15 of each group get a spacing marker
  (``runs/abstract_route.rst``). ``DESIGNRULEWIDTH 0.032`` on the
  obstruction cures it, and the integration notes say how to route until
  the abstract carries it.
- Release 1.2's checkout still rebuilds its layouts byte for byte, but its
  sign-off can't be rerun, since the locked bench is now 1.3's.
- What the earlier releases left open and unchecked stays so, as the README
  lists it.

Release 1.2
-----------

Release 1.2 of Waitara-ISO is commit dff5f74 (tag ``v1.2``). It adds a least
pT for each particle class, made as an ECO on the routed top of release 1.1.
One ``make release`` run from a clean checkout of that commit gave SIGNOFF
PASS at all three levels under the sign-off's release bars: the tile and the
frozen top of 1.1, which the run rebuilds as the ECO's start, and the ECO's
top ``iso_top_pt_min``, which is the top of 1.2 (``runs/release.rst``). Three
of the project's own checks stay open and are listed in ``signoff/pending``:
the ECO's untouched paths keep their slack within 5 ps at most endpoints but
not at all, the crosstalk bound fails at both levels, and the top's timing
views read one port path at FF 6.8 ps away from sign-off, over the
tolerance of 5 ps. The release is therefore not signed off in full.

What changed
~~~~~~~~~~~~

- Function. ``PT_MIN_0`` to ``PT_MIN_7`` at 0x018 to 0x01F hold a least pT
  for each particle class, and a particle below the least pT of its class
  adds nothing to any cone. ``ID`` reads 0x4953_4F02. With every least pT at
  0, the reset value, every output is that of release 1.1. The interface
  specification gives the register map, the test and the windows in which a
  change applies.
- Where the test sits. The particle buffer tests each particle between the
  bank mux and the read register, in the north strip, on the memories' read
  path, which had 530 ps of setup slack. The least pT values are taken into
  the threshold sender's snapshot at the same edge as the thresholds, so a
  region sees both as they stood at one instant. The region latency stays
  at 33 cycles. The plan explains the timing.
- How it was made. The frozen sources of 1.1 stay as they are, and ``make``
  rebuilds the 1.1 top from them. The change is a set of patches in
  ``eco/pt_min/`` (RTL, model, bench, case inputs and unit bench), applied to
  a copy. The patched RTL is synthesized, its changed cones are copied into
  the routed netlist, and the layout tool's netlist update takes that
  netlist into the routed database, where a script places, stitches, repairs
  and routes the new cells alone (``runs/iso_top_pt_min_eco.rst``). The ECO
  has its own sign-off configuration, ``signoff/iso_top_pt_min.toml``, with
  the same limits and a ``[frozen]`` table whose start is the 1.1 top.
- Checks. ``make endpoint-compare`` compares every endpoint's slack with the
  start's, and ``make crosstalk`` bounds the effect of coupling at each
  level (``runs/crosstalk.rst``). The own checks run on the ECO's top as
  well (``make checks-pt_min``).

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is from the release runs of 1.1 and 1.2. The tile is that of
1.1, byte for byte, and the start's GDS equals 1.1's.

==================================  ==============  ==============
Top                                 1.1             1.2
==================================  ==============  ==============
Setup slack, func, SS               \+78.1 ps       \+59.1 ps
Setup slack, shift, SS              \+363.0 ps      \+348.9 ps
Hold slack, SS                      \+33.2 ps       \+34.8 ps
Hold slack, FF                      \+10.5 ps       \+11.0 ps
Placed cells                        38,637          42,722
Cell area                           6,464 um2       6,991 um2
Power on the workload (estimate)    141.2 mW        137.6 mW
Clock latency                       431 ps          443 ps
Clock skew                          22.6 ps         119.9 ps
Port skew                           11.9 ps         15.1 ps
Static IR drop, four rows           1.18%           1.21%
==================================  ==============  ==============

The worst setup path of 1.2 is a new one, through the least pT test, with a
bar of +44.5 ps. The clock skew counts the new registers behind their clock
gates, which take their clock 60 to 100 ps after the leaves' own registers.
The power is measured on the patched bench's workload, which runs with
nonzero least values in some regions, so it is not the same activity as
1.1's.

ECO figures: 4,151 cells added, 66 removed, 35 resized, 16 moved and 5,693
nets routed again, so 99.70% of the start's placed cells keep their master
and place.

What stays open
~~~~~~~~~~~~~~~

The known limitations of 1.1 hold for 1.2 as well. In addition:

- Untouched paths. The ECO's new paths meet their bars, but 2,839 untouched
  endpoints lose more than 5 ps of setup at SS (worst 69 ps) and 1,023 more
  than 5 ps of hold at SS (worst 84 ps), because start gates and clock
  leaves take new loads and start nets lose swept gates. All of them still
  meet sign-off. Three attempts cut the count and none met the bar.
- Crosstalk. Under the bound, the top fails setup at SS by up to 337 ps and
  hold by up to 124 ps, as 1.1's did, through long repeater chains beside
  each other and clock trunks on M6 without a spacing rule. No cure went
  into the ECO, since spacing several hundred start nets would move the
  start's own timing, which the ECO must keep. The tile fails hold at FF by
  6.5 ps on 19 input ports and is frozen in this release.
- Views. The top's timing views agree with sign-off within 2.3 ps but for
  func setup at FF, 6.8 ps apart on the port path from ``cand_data[73]``.
  The written constraints fix the input budget's reference register, while
  sign-off takes the one nearest the mean clock arrival at each corner, and
  the ECO's gated registers moved that mean.
- Glitch noise and timing windows are not analysed, and the coupling
  between the top's wires over a tile and the tile's own wires is only in
  the merged layout's extraction (``runs/crosstalk.rst``).

Rebuilding 1.2
~~~~~~~~~~~~~~

Check out ``v1.2`` and make ``build`` a link to an empty folder, then run
``make -j2 release``. It builds the tile and the 1.1 top, makes the ECO,
and signs off all three levels. A clean checkout of ``v1.1`` rebuilt both
levels' GDS byte for byte on the day of the 1.2 release, and the 1.2
release run signed off that same 1.1 top as the ECO's start.

Release 1.1
-----------

Release 1.1 of Waitara-ISO is commit ccc01ac (tag ``v1.1``). It is signed
off: one ``make release`` run from a clean checkout of that commit gave
SIGNOFF PASS at both levels under the sign-off's release bars, the checks of
the hand-off views passed, and every own check passed (``runs/release.rst``).

What changed
~~~~~~~~~~~~

The function, the RTL (frozen at commit 7ff2805), the tile's layout, the
constraints, the top's outline, pins and supply grid are those of 1.0. The
top's layout was rebuilt to remove cells that served no function, and the
hand-off views are now read back by checks.

- Hold cells. The memories take their clock about 60 ps ahead of the
  registers around them, so their inputs meet hold by arrival. The scan
  chains are ordered by clock net once the tree is built, so that a link
  seldom joins two leaves of the tree. Hold repair pads only the ends that
  miss the margin, and with delay cells. The top went from 10,781 hold
  cells to 1,958.
- Buffers. Timing-driven placement no longer keeps the buffers that it adds
  on the way (11,800 in 1.0), and the layout tool's cures for noise on nets
  over the tiles are off, since no limit asks for them. Repair keeps 10% of
  each slew limit in hand and repairs the scan enable's tree with its case
  analysis taken off.
- Placement density 0.65 instead of 0.5, and setup repair on the routed
  wires aims at 55 ps.
- Hand-off. ``make handoff`` reads each view back: the netlist, SPEF and
  written constraints of each level against the sign-off's slack, the top's
  Liberty against flat timing at its ports, and the top's abstract in a
  placer and against its GDS. Both levels' SPEF and the top's Liberty now
  rest on OpenROAD's extraction, as the sign-off's does, and the top's
  written constraints carry the SRAM's derate.

``runs/iso_top_budget.rst`` gives the cause and fix of each group of hold
cells, and ``runs/iso_handoff_views.rst`` what each view check compared.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is from the two release runs. The tile's are unchanged, since
its GDS is the same byte for byte.

==================================  ==============  ==============
Top                                 1.0             1.1
==================================  ==============  ==============
Setup slack, func, SS               \+44.5 ps       \+78.1 ps
Setup slack, shift, SS              \+302.2 ps      \+363.0 ps
Hold slack, worst corner            \+12.6 ps (FF)  \+10.5 ps (FF)
Flat timing, setup and hold         \+34.9, +10.5   \+40.7, +10.5
Hold cells                          10,781          1,958
Placed cells                        59,597          38,637
Cell area                           8,346 um2       6,464 um2
Power on the workload (estimate)    145.3 mW        141.2 mW
The top's own power (estimate)      27.8 mW         23.7 mW
Clock latency                       437 ps          431 ps
Clock skew                          46.0 ps         22.6 ps
Port skew                           16.3 ps         11.9 ps
Static IR drop, four rows           1.43%           1.18%
Static IR drop, three rows          1.86%           1.55%
SLVT share                          6.1%            3.8%
==================================  ==============  ==============

The top's hold slack at FF is 0.5 ps above the 10 ps that release 1.1 had to
keep. The flat timing's worst hold path lies inside a tile in both releases.

What stays open
~~~~~~~~~~~~~~~

The known limitations of 1.0 below hold for 1.1 as well, but for the views,
which are now read back. In addition:

- Sign-off has no crosstalk analysis, and the top's nets over the tiles are
  no longer buffered against noise. The crosstalk bound, run on the 1.1
  layouts for release 1.2 (``runs/crosstalk.rst``), fails at both levels.
  With the coupling doubled on late paths and removed on early ones, the
  tile's hold at FF falls from +7.0 to -6.5 ps on 19 input ports, while its
  register paths meet. The top's setup at SS falls from +78.1 to -336.5 ps
  and its hold from +10.5 to -92.9 ps at FF, through long repeater chains
  beside each other and clock trunks on M6 without a spacing rule. The bound
  ignores timing windows, so it overstates what coupling does.
- The particle ingest and candidate port registers keep 1,331 hold cells.
  Their budgets count from the registers' mean clock arrival, and at SS the
  derates of the two clock paths open about 45 ps that their arrival cannot
  absorb without delaying the rest of the tree.
- No router has read the top's abstract, the Liberty check leaves out the
  scan, reset and clock ports, and the tile's Liberty views still rest on
  the layout tool's extraction.

Rebuilding 1.1
~~~~~~~~~~~~~~

Check out ``v1.1`` and make ``build`` a link to an empty folder, then run
``make -j2 release`` and ``make handoff`` as for 1.0 below. The release run
took 51 minutes. A checkout of ``v1.0`` still builds and signs off
release 1.0.

Release 1.0
-----------

Release 1.0 of Waitara-ISO is commit 4ffec86 (tag ``v1.0``). It is signed
off: one ``make release`` run from a clean checkout of that commit gave
SIGNOFF PASS at both levels under the sign-off's release bars, and every own
check passed (``runs/release.rst``).

Contents
~~~~~~~~

The release holds one isolation engine, hardened as two levels in ASAP7:

- the comparator tile ``iso_tile``, 97.74 x 48.87 um, routed on M1 to M5;
- the top ``iso_top``, 451.494 x 184.680 um, routed on M1 to M7, with eight
  tiles, eight ``fakeram7_64x256`` particle buffer macros and the engine's own
  logic, and with tracks 0 to 15 of every 48 on M7 left to the chip.

``make handoff`` writes for each level the GDS (the top's with the tiles'), a
LEF abstract, Liberty at SS, TT and FF, the final netlist, SPEF, and the
constraints of the functional and scan shift modes. The integration notes
(``integration.rst``) say how to connect the block, what the chip must feed
and which views a check has read.

The RTL is frozen at commit 7ff2805. Compared with the earlier signed-off
layouts, 1.0 has a new supply grid in the top: wider M7 straps in more of the
free groups, and M6 straps placed so that the chip's feed rows land on
via stacks (``runs/iso_top_ir.rst``). The tile's layout is unchanged.

Measured figures
~~~~~~~~~~~~~~~~

Every figure is from the release run unless the source column says
otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Tile
     - Top
     - Source
   * - Region interval
     - 8 cycles
     -
     - 8 cycles
     - bench ``test=workload``
   * - Latency, first buffer read to last result
     - at most 40 cycles, the same for every region
     -
     - 33 cycles for every region
     - ``make region-latency``
   * - Setup slack at SS, 891 ps
     - no violation
     - +44.7 ps
     - +44.5 ps
     - sign-off
   * - Hold slack at SS and FF, both modes
     - no violation
     - +7.0 ps
     - +12.6 ps
     - sign-off
   * - Flat timing across both levels
     - no violation
     -
     - setup +34.9 ps, hold +10.5 ps
     - ``make flat-timing``
   * - Static IR drop
     - 3% per rail, shared 1% and 2%
     - 0.21% of 1%
     - 1.43% of 2% (estimate)
     - sign-off
   * - SLVT share of cells
     - at most 28%
     - 0%
     - 6.1%
     - ``make measure``
   * - Die area
     - tile 4,690 to 4,850 um2, top at most 83,400 um2
     - 4,776.6 um2
     - 83,381.9 um2
     - sign-off goals
   * - Reserved M7 tracks
     - no signal shape
     -
     - none of 16,025 M7 shapes
     - ``make iso_top-m7-check``
   * - Power on the workload
     -
     - 8.0 mW
     - 145.3 mW (estimate)
     - sign-off
   * - Placed cells
     - tile about 25,000, top about 20,000 of its own
     - 17,858
     - 59,597
     - ``make measure``

Known limitations
~~~~~~~~~~~~~~~~~

- The particle buffer macro has a typical view only. Timing through the
  SRAMs, the top's power and its IR drop are estimates.
- The top's IR drop assumes that the chip feeds every M7 strap at the four
  rows that the integration notes give.
- Sign-off's DRC ran on the windows that it draws, not on the whole layout,
  and rules that the kit's stock blocks break too are not judged.
- LVS traced the GDS to the cells' pins. The kit has no LVS deck, so no
  device was extracted.
- The top's Liberty views, both SPEF files, the written constraints and the
  handed-off netlist files have not been read by any check, and no placer or
  router has read the top's abstract.
- Four tile mutants in load enables survive the top's bench, and two top
  mutants survive too. The tile's own bench catches the tile's four.
- Static timing does not cover the release order of the reset synchronizer
  copies. A unit bench releases them on different edges instead.

Rebuilding
~~~~~~~~~~

Clone the repository, check out ``v1.0`` and make ``build`` a link to an empty
folder on a scratch disk. Then run::

    make -j2 release
    make handoff

``make release`` builds both levels from the RTL to GDS, runs the sign-off at
each level under the release bars, and runs the own checks. It took
55 minutes in the release run. ``make handoff`` then collects the views
in ``build/handoff/``. The tools are listed in the README and in
``tools/README.rst``.

Commits after 1.0 change only records and documents unless they carry a new
version, so ``make signoff`` on a later commit rebuilds the same layouts.
