Waitara-ISO implementation plan
===============================

Waitara-ISO is one isolation engine of the Level-1 correlator. For every detector
region it compares each of up to 16 candidates with each of up to 128 particles,
sums the pT of the particles inside each candidate's cone, and divides that cone
sum by the candidate's pT. It is built in ASAP7 at 891 ps (1.122 GHz, 28 times the
40.08 MHz bunch clock) and takes one region every 8 cycles. What you see at the
ports and registers is specified in the interface document (``interface.rst``).

The engine is hardened as two levels. The comparator tile (``iso_tile``) is placed
eight times inside the top (``iso_top``), which holds the particle buffer, the
feeders, the candidate buffer, the central reduction, the dividers, the result
output and the register port.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Registers
   * - ``clk``
     - 891 ps
     - 5 ns
     - Datapath, SRAMs, tiles, register file, ``clk`` side of the bridge
   * - ``reg_clk``
     - 10 ns
     - 5 ns
     - ``reg_clk`` side of the register bridge

``reg_clk`` is asynchronous to ``clk``. The bridge crosses with a four-phase level
handshake, one two-flop synchronizer (``iso_sync``) in each direction, and address,
data and read data held steady while the handshake is open. Those held buses are
bounded by a maximum delay in the constraints.

Each reset enters through a reset synchronizer (``iso_reset_sync``) in the domain it
resets. ASAP7 scan flops have no asynchronous reset, so every register behind a
synchronizer has a synchronous reset, and pipeline data registers have none. A
domain synchronizer passes both edges of its reset through two clocked flops, so
its output changes only on an edge that static timing checks, and every register
that it resets takes the reset on one edge. The copies that gate a port assert at
once and release on the second edge. They reach only their port and the transfer
logic behind it, which must see a ready fall as the source does. ``make
reset-paths`` traces both resets through the RTL and fails on any other endpoint.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Input
     - Clock
     - Resets
   * - ``u_reset_sync``
     - ``rst_n``
     - ``clk``
     - All compute logic and the tiles
   * - ``u_part_ready_reset_sync``, ``u_cand_ready_reset_sync`` (copies)
     - ``rst_n``
     - ``clk``
     - Gate ``part_ready`` and ``cand_ready`` at the port
   * - ``u_result_reset_sync`` (copy)
     - ``rst_n``
     - ``clk``
     - Gates ``res_valid`` and every result port
   * - ``u_reg_clk_reset_sync``, with ``u_reg_release_sync``
     - ``reg_rst_n``, and the output of ``u_reg_reset_sync``
     - ``clk``
     - Register file and the ``clk`` side of the bridge
   * - ``u_reg_reset_sync``
     - ``reg_rst_n``
     - ``reg_clk``
     - ``reg_clk`` side of the bridge
   * - ``u_ack_reset_sync`` (copy)
     - ``reg_rst_n``
     - ``reg_clk``
     - Gates ``reg_ack`` at the port

The ``clk`` side of the register reset is the AND of ``u_reg_clk_reset_sync`` and a
two-flop synchronizer (``u_reg_release_sync``) of the ``reg_clk`` side's reset.
It asserts as fast as the first alone, and it is released only once the
``reg_clk`` side has left reset. The ``reg_clk`` side clears its request two or
three ``reg_clk`` edges after the fall, and a ``clk`` side released first could
still take that request and apply an aborted write after the reset ended.

The result output register takes the timed reset two or three edges after
``rst_n`` falls, so the copy beside the result port clears every result bit at
once, and a beat is never cut part way. The bridge's start term, which enables
the held address and data, takes the timed reset alone, so an aborted access
never applies a partly taken address or data.

A ready register resets to 0 and rises only once the main synchronizer has
released. The local copy beside the port only forces the port low, and the ingest
takes a beat on the same gated ready that the source sees. So whichever copy
releases first, no beat is taken while the logic behind the port is in reset. A
single synchronizer could not serve both ports, because the wire from the east
edge to ``cand_ready`` on the west edge takes most of the 445 ps output budget.

Data flow and pipeline
----------------------

Particles are written into the particle buffer, read 16 per cycle, split into four
quarters of four particles, and each quarter is sent to the two tiles of its
column, one per candidate half. Each tile compares its 8 candidates with its 4
particles and returns 8 row sums. The central reduction adds the four tiles of a
half for each candidate and accumulates the 21-bit cone sum over the region's 8
beats. Sixteen dividers then form the ratios.

Edge 0 is the SRAM clock edge of a region's first read.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
   * - 0
     - SRAM read of beat 0
     - ``iso_part_buffer``
   * - 1
     - Least pT test and read register after the bank mux (north strip)
     - ``iso_part_buffer``
   * - 2
     - Feeder register (spine)
     - ``iso_feeder``
   * - 3
     - Tile input register
     - ``iso_tile``
   * - 4
     - Eta and phi differences
     - ``iso_pair``
   * - 5
     - Clamp, squares and their sum
     - ``iso_pair``
   * - 6
     - Window test and masked pT
     - ``iso_pair``
   * - 7
     - Row sums (tile output register)
     - ``iso_tile``
   * - 8
     - Row sums captured in the spine
     - ``iso_reduce``
   * - 9
     - Pre-add of columns 0+1 and 2+3
     - ``iso_reduce``
   * - 10 to 17
     - Accumulation of beats 0 to 7
     - ``iso_reduce``
   * - 18
     - Cone sums and pT taken by the dividers
     - ``iso_divider``
   * - 19
     - Alignment and saturation
     - ``iso_divider``
   * - 20 to 24
     - Five radix-4 iterations
     - ``iso_divider``
   * - 25
     - Correction, ratio registered
     - ``iso_divider``
   * - 26 to 33
     - Output beats 0 to 7
     - ``iso_result_out``

The last result leaves at edge 33, against the bound of 40 cycles. Nothing after
the drain start can stall, so the latency is the same for every region.

Particle buffer
~~~~~~~~~~~~~~~

Eight ``fakeram7_64x256`` macros form two banks of four (``u_sram_a0`` to
``u_sram_a3`` and ``u_sram_b0`` to ``u_sram_b3``). A word holds four 38-bit
particles in bits [151:0], and the unused data inputs are tied low. Region n is
written to bank n mod 2 at addresses 0 to 7 while region n-1 is read from the
other bank, and macro q of the draining bank gives quarter q. A particle beat
passes one ingest register before its write, so the write follows the transfer by
one edge.

A bank is never written and read in the same cycle. It is marked full when its
region's last beat is taken, and released on the edge that issues the read of its
last address. The first write of the next region in that bank then lands on the
edge after that last read.

Candidate buffer and drain start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Candidates are stored in a queue of five region entries, each holding the 16
candidates' pT, eta and phi. An entry is taken by a region's first beat and freed
when the dividers take its pT at edge 18. Five entries are needed because, with
candidates two regions ahead at the full particle rate, five regions are live at
once: the three draining regions whose pT the dividers have not yet taken, one
complete region and one being received. ``cand_ready`` falls only when all five
are in use.

A candidate beat passes an input register at the port before the framing logic
and the queue see it, so that the queue's clock gates are enabled from a register
and not from the port's late inputs. A drain starts by the rule that the
interface document gives under the timing of a region, which waits 3 cycles
after the last candidate beat. Candidates go to the tiles over one load
bus per half, one pair per cycle, and pass the load register, the feeder register
and the tile input register before the shadow. A shadow can be loaded from the
cycle after the previous region's drain started (its first beat moves the shadow
at edge 4 of that region). The four pairs of each half are then on their bus by
the edge that starts the drain and in the shadow by edge 3 at the latest, which an
assertion in ``iso_cand_buffer`` checks.

Thresholds
~~~~~~~~~~

Every eight cycles the threshold sender takes all eight class thresholds into a
snapshot on one edge and sends one class per cycle. A tile collects the classes
in a shadow and takes a complete set when class 7 arrives. The first beat of a
region moves the complete set into the active set at the window stage. A region
therefore always uses one set, taken at one instant, and a change applies within
the window that the interface document gives under threshold changes.

From release 1.2 the particle buffer also tests each particle against the least pT
of its class, between the bank mux and the read register, and clears the present
bit of a particle below it. The tiles are unchanged. The test sits in the north
strip, on the memories' read path, which had 530 ps of setup slack at SS in
release 1.1, so the region latency stays at 33 cycles.

The least pT values follow the thresholds' snapshot exactly:

* The sender takes all eight least pT values on the same edge as the thresholds
  (edge S), through clock gates of its own with the same enable.
* Five edges later (S+5) it copies them into the read copy. The snapshot still
  holds S's values then, since the next snapshot is at S+8.
* A region's first read request takes the read copy into the region copy at edge
  0, and every beat of the region is tested against the region copy.
* The thresholds of snapshot S reach a tile's complete set at S+11: eight cycles
  of sending, the feeder register and the tile's input register. The window test
  of a region's first beat uses the complete set as it stands after edge 5.

A region whose first read is at edge 0 therefore gets the thresholds and the least
pT values of the latest snapshot with S+11 <= 5, which is also the latest with
S+5 <= -1. Both come from one instant, and a change of either kind applies within
the same window. A compute reset holds the sender's slot at 7, so neither copy
nor the tiles' complete set is updated during it, and both start again from the
snapshot of the edge on which the reset ends.

Dividers
~~~~~~~~

Each ``iso_divider`` is an iterative radix-4 SRT divider with digit set {-2, ...,
2}, a carry-save residual, a selection table addressed by a few bits of the
residual estimate and of the normalized divisor, and on-the-fly conversion of the
quotient, after "divgen: a divider unit generator", section 3.3.3. The ratio needs
8 quotient bits. Five radix-4 iterations give 10, starting from w[0] = x/4 so
that the residual bound of 2/3 of the divisor holds for x < 2d. One correction
step uses the sign of the final residual. A divider is busy 8 cycles and takes one
candidate per region.

Size
----

The size is set by ``COLUMNS``, the particle columns per tile, in ``iso_pkg``. It
is planned at 4 and accepted at 3 or 4 (a region every 8 or 11 cycles). The first
synthesis counted the tile's cells at both values, and the value nearest 25,000
cells is kept:

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - Tile cells
     - Registers
     - Cell area
   * - 4 (kept)
     - 16,105
     - 3,153
     - 2,312 um2
   * - 3
     - 12,176
     - 2,671
     - 1,801 um2

The top's own logic synthesized to 29,804 cells, of which 10,137 are registers,
against an estimate of 20,000. The difference lies mostly in the five-entry
candidate queue and the register copies that keep each stage's timing.

The tile's outline follows from its placed cell area. With the scan flops, the
port buffers and what placement repair adds, 2,674 um2 of cells at 58%
utilization and an aspect of 2:1 give a die of 97.74 x 48.87 um. Taps, the clock
tree and hold buffers bring the routed tile to 61% of its core. From release 1.4
the die is a setting of the flow at that size (``DIE_SIZE``), no longer derived
on each build, because the top takes its rows and column pitch from the tile and
has only 18 um2 left under its outline goal of 83,400 um2. One more row of tile
would take the top to about 84,206 um2.

Floorplan
---------

The top is a rectangle of 451.5 x 184.7 um. From north to south it holds the
SRAM strip, the north tile row, the spine and the south tile row. Each of the four
columns is one tile wide and carries one quarter of the particles.

.. list-table::
   :header-rows: 1

   * - Region
     - Height
     - Contents
   * - SRAM strip
     - 55.89 um
     - Per column, macros aq and bq with their pins facing a 30 um logic channel
       that holds the ingest register, tie-offs, bank mux and read register.
       ``part_*`` pins on the north edge.
   * - North tile row
     - 48.87 um
     - ``u_tile_0_0`` to ``u_tile_0_3`` (candidates 0 to 7), pins facing south
   * - Spine
     - 29.97 um
     - Feeders under each column, pre-adders between columns, reduction and
       dividers at the centre, candidate buffer at the west end, result output and
       register file at the east end
   * - South tile row
     - 48.87 um
     - ``u_tile_1_0`` to ``u_tile_1_3`` (candidates 8 to 15), mirrored, pins facing
       north

A macro is 33.25 x 46.8 um with every pin on its west edge on M4. A pair of
macros with their pins facing a 30.25 um channel takes 96.75 um, which fits the
column pitch of 105.84 um that the tiles set: 97.74 um of tile and an 8.10 um
channel. Four columns take 423.4 um, and the ends of the tile rows keep about
17.5 um on each side for the candidate buffer in the west and the result output
and register file in the east. Rows are 0.27 um high, so the heights are whole
rows (181 for a tile row, 111 for the spine, 207 for the strip), and the strip
leaves 9.08 um of rows between the north tiles and the macros.

Read data crosses the north tile row on M7 without buffers, about 85 um. M6 runs
horizontally, so every net that crosses a tile row (152 read bits and about 16
controls per column, the strip's clock, reset and scan) uses the free M7 tracks.

The tile is a 2:1 rectangle at 58% utilization with every signal pin on its south
edge, routed on M1 to M5. Its outline follows from the cell area of the first full
pass.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

One third of the M7 tracks over the whole outline belong to the chip, for routes
between neighbouring engines. Counting M7 tracks (pitch 64 nm) from the die's west
edge, tracks 0 to 15 of every group of 48 are reserved, so 1.024 um of every
3.072 um. No shape of the engine lies on them, and a check on the routed top
proves it for signal shapes.

Power
-----

Supplies are ``VDD`` and ``VSS``. Each tile has M5 supply straps as block pins. The
top has M5 straps wherever there is no tile, joined to the cell rails and to the
SRAMs' horizontal M4 supply stripes, M6 straps over the whole die, which feed each
tile's M5 pins, and M7 straps in the free tracks only. The static IR drop limit of
3% per rail is shared between the levels: 1% inside the tile and 2% in the top
down to the tile pins. Each SRAM is modelled with 3.5 mW added to its Liberty
power, so the analysis never takes a macro below 3.5 mW.

The chip's M8 straps feed the top's M7 straps. The top's drop is analysed with
feed points only where four rows of such straps, 46.17 um apart, cross the M7
straps, which is the sparsest feed that the integration notes allow. The SRAM
strip's current has to run along the M7 straps to the northern row, so the M7
straps are 0.544 um wide, a pair in every third group of 48 tracks. That
takes 22 of every 96 free M7 tracks and leaves about 850 of them in each
column for the nets that cross the tile rows. The M6 straps come in pairs
0.384 um apart at an eighth of the row pitch, placed so that each feed row
passes between a ``VSS`` and a ``VDD`` strap, and both supplies have via stacks
under every row.

Timing
------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 27 ps of setup
and 8 ps of hold uncertainty, 5% derates on cells and nets, and 10% on the SRAM,
whose view is typical only. The tile is timed alone with its inputs and outputs
registered, and the top owns the wire between the feeder register and the tile
edge. The top's clock tree is balanced against the tile's clock insertion delay,
and a flat timing run across both levels checks hold on those paths. Cells are
RVT and LVT first. SLVT is used for repair only, and at most 28% of the cells of
each level may be SLVT.

The SRAMs take their clock from the top's register tree, from a branch about
60 ps (at SS) ahead of the registers around them. Their inputs need 50 ps of
hold, which the earlier clock gives by arrival, and the read data leave as
much earlier. Hold is padded with delay cells, and only at ends that miss the
margin. The inputs of the particle and candidate ports keep some padding:
their budgets count from the registers' mean clock arrival, and at SS the 5%
derates on the two clock paths, which share only the root, open about 45 ps
between the reference and the capturing register.

Timing misses that remain after routing are repaired by an ECO stage on the
routed database (``make iso_tile-eco``, ``make iso_top-eco``). It times the
database on the parasitics of the level's last sign-off run, repairs setup
and then hold to the flow's margins with every wired cell locked, and routes
again only the nets of the cells that were added, resized or moved. Neither
signed-off layout needed it.

Crosstalk
---------

The design must meet the project's crosstalk bound at both levels and flat:
every late path is timed with its coupling capacitance doubled and every early
path without it, in one on-chip-variation session per mode and corner, with the
port budgets counted from their reference register's nominal arrival
(``doc/integration.rst`` gives the model). Three things carry the bound: a
rule on the clock trees, a plan for the top's long data nets, and repair that
sees the coupling.

Clock trees
~~~~~~~~~~~

Every clock net above the leaves, at both levels, is routed on the tree
builder's rule of twice the layer's spacing at the default width
(``clock_tree_synthesis -apply_ndr full``). At the top the register port's
clock, which is buffered after the tree is built, takes the rule of the
compute clock's root. The leaves keep the default rule. They are short, the
nets into the tiles end on single M5 tracks, and giving every leaf of the top
the rule as well made hold under the bound worse, not better (attempt 2 in
``runs/crosstalk_layout.rst``). Clock nets keep off the reserved M7 tracks like
every other net. ``scripts/check_clock_rule.py`` measures the share from each
level's DEF and fails below 100% of the nets above the leaves.

Long nets of the top
~~~~~~~~~~~~~~~~~~~~

The layout's script finds each group of long nets by the registers that launch
and capture it, after the clock tree and again after repair at global route,
and plans every net of the group whose pins span more than 30 um.

.. list-table::
   :header-rows: 1

   * - Group
     - From
     - To
     - Rule
     - Layers
     - Least drive
   * - Candidate paths
     - ``u_cand_buffer``
     - feeders
     - twice the spacing
     - M4 to M7
     - x4
   * - Threshold bus
     - ``u_threshold_sender``
     - feeders
     - twice the spacing
     - M4 to M7
     - x4
   * - Read data
     - ``u_part_buffer``
     - feeders
     - twice the spacing
     - M4 to M7
     - x4
   * - Least pT values
     - ``u_threshold_sender``
     - ``u_part_buffer``
     - twice the spacing
     - M4 to M7
     - x4
   * - Spine buses into the tiles
     - feeders
     - tiles
     - default
     - M2 to M7
     - x4
   * - Spine buses out of the tiles
     - tiles
     - ``u_reduce``
     - default
     - M2 to M7
     - x4

The sizes follow from what the bound adds to a stage. Doubled coupling adds
the coupled share s of the wire's capacitance C to the load of a late edge, so
a driver of resistance R slows by about R x s x C. At SS an INVx1 drives with
about 6.4 kOhm, an INVx2 with 3.2 kOhm and an INVx4 or BUFx4 with 1.6 kOhm. A
75 um run on M4 holds about 14 fF. With an INVx1 and the 65% coupled share of
release 1.2's long nets the stage loses about 58 ps, which is what the 1.2
crosstalk record found (65 to 93 ps a net). With a driver of x4 and the rule,
which takes the share to 30% (median of the ruled nets in attempt 1, against
62% for the other nets over 10 fF), the same stage loses about 7 ps.

The layers follow from resistance. M2 and M3 have 46 and 36 Ohm/um and carry
the pins, while M4 has 20, M6 12 and M7 13 Ohm/um. Repeaters are placed by
repair, which sees the coupling (below). For a BUFx4 on M6 the spacing that
gives the least delay per length is about sqrt(2 R C_in / (r c)), some 50 um at
nominal coupling and 40 um under the bound, and the delay changes little
within a third of that. The candidate paths run about 350 um from the west end
to the fourth column, so they take six to eight repeaters.

The spine's own buses keep the default rule. About 1,460 of them run over
30 um inside the 30 um spine, and with the rule on them the first global
route overflowed on 253,674 tracks against 114,621 without it (attempt 1),
so the rule would cost the spine its routability. They get the least drive
only.

Repair under the bound
~~~~~~~~~~~~~~~~~~~~~~

Setup and hold repair after the clock tree, at global route and on the routed
wires time the coupling with the layout tool's own crosstalk terms (see
``tools/README.rst``). A last stage on the routed top, ``make
iso_top-crosstalk``, then repairs on the bound itself. It extracts the routed
top with its coupling and writes each mode's port budgets at each corner from
the reference's nominal arrival, in an OpenROAD session of that corner, so
that the reference registers are those of the bound and of sign-off. It then
repairs setup and hold in one session that times both modes at both corners,
each in a scene of its own with coupling doubled on late paths and removed
on early paths. One session keeps the setup slack of every scene, so hold
padding at FF never takes the slack of SS. Setup is repaired to 5 ps and hold
to 8 ps in the layout tool's reading, which is a few ps more pessimistic than
the bound's own. Only the nets of the cells that it adds or resizes are
routed again, and two more rounds repeat the repair on the routed result,
whose new nets the round before could only estimate.

Each round still judges its own padding before routing it, and on the input
ports routing moved a path by several ps after the round had judged it met.
A last stage, ``make iso_top-tune``, therefore settles the ends on the routed
wires without routing anything. It extracts the routed top as the bound's
check does, model chip wires included, times the same four scenes, and swaps
cells of each short end's worst path between threshold flavours, whose
layouts differ in their implant layers only: to a faster flavour where setup
is short, to a slower one where hold is short. A swap stays only if the end
gains and no path through the cell falls below the other check's target. The
targets are set at the top so that the flat check, whose port budgets count
from a register of the tiles nearer the mean arrival of all registers, meets
them too: hold 8 ps at FF and 12 ps at SS, setup 3 ps
(``runs/crosstalk_tune.rst``).

The repair under the bound reads the tile's timing views written under the
bound too (``iso_tile_bound_ss.lib`` and ``iso_tile_bound_ff.lib``): the
tile's extraction with its coupling doubled on late paths and removed on
early paths, so that the hold constraints of the tile's inputs carry the
tile's clock insertion as the flat bound reads it. Repairing flat would also
see it, but would have to keep every cell of the tiles fixed while timing
190,000 cells. The flat bound remains the judge.

The input ports of the candidate bus bind. Their registers sit at the west
end, about 430 um from the clock port on the east edge, behind ten
buffers of the tree, and their clock arrives some 70 ps after the reference
register's at FF under the bound. Hold at FF then asks for padding that
costs about two and a half times as much setup at SS, where the 445 ps input
budget leaves 20 to 30 ps.

A branch of their own was tried in release 1.4 (``flow/top/port_clock.tcl``):
x12 buffers every 100 um from the clock port on a rule of twice the width
and four times the spacing, and the balancing delay in BUFx4 chains beside
each group of registers. It missed by more than the tree's own path. The
trunk's 95 um segments are slow wire, 45 to 53 ps a stage at FF under the
bound, with 39 to 71% of their capacitance coupled, much of it to crossing
wires that spacing does not keep away. The chains also track the corners
less well than the tree, so no chain length puts the registers at the mean
at both SS and FF. The branch is off, and a later attempt would need
repeaters every 30 to 40 um, where a stage's delay is mostly the cell's
(``runs/crosstalk_layout.rst``).

Spare cells
-----------

Both levels carry clusters of spare cells for later metal-only fixes. They
are placed after global placement, serve no function until a fix connects
them, and are not counted in the size estimate.

The kinds of fix that a metal-only change makes set the mix: an inverted or
added term in a compare or a control path, a register, and a buffer on a long
net. The synthesized netlists point the same way. In the tile, inverters are
24% of the cells, flops 20%, full adders 10%, and the AO and OA families with
NOR2 and OR2 most of the rest. At the top, flops are 33%, inverters 22%, and
the AO32 and OA332 multiplexer terms 17%. A tile cluster therefore holds one
scan flop, one inverter, a NAND2 and a NOR2 for inverted or gated terms, and an
AO21 and an OA21 for an added term. A top cluster holds two scan flops, the
same gates, an AO22 for a multiplexer term, an XNOR2 for a compare bit, an AND2,
an OR2 and a BUFx4f for a long net.

.. list-table::
   :header-rows: 1

   * - Level
     - Cluster
     - Area
     - Tie cells
     - Reach
   * - Tile
     - SDFHx1, INVx2, NAND2x1, NOR2x1, AO21x1, OA21x2 (RVT)
     - 0.83 um2
     - one TIELOx1, 15 pins
     - 40 um
   * - Top
     - 2 SDFHx1 (RVT), INVx2, BUFx4f, NAND2x1, NOR2x1, AO21x1, OA21x2, AO22x1,
       XNOR2x1, AND2x2, OR2x2 (LVT)
     - 1.84 um2
     - two TIELOx1, 15 pins each
     - 30 um

Drive strengths follow from the slack and from the wire that a fix adds. A fix
runs at most twice the reach of new wire, 80 um in the tile and 60 um at the
top, about 15 fF and 11 fF on M2 to M4. An x1 or x2 gate drives that in 15 to
25 ps at SS, which the tile's 42 ps of setup slack covers. The top's paths
across the spine keep less slack and longer nets, so its gates are LVT and a
cluster carries a BUFx4f.

The tile has little room. Its check holds the placed cells to 58 +- 1% of the
core, and the placed tile stands at 58.5%, so its spares must stay well under
the 22 um2 left. Four clusters on a 2 x 2 grid reach 36 um from their squares'
centres, which gives a reach of 40 um with 4 um for the free site. The tile's
spares serve each of the eight tiles. The top has room (70% of its core after
routing), so it takes most of the spare capacity. Squares of about 30 um
(a 15 x 6 grid) put a cluster near every group of registers, and the stage adds
clusters where a register is still out of reach.

The stage (``flow/common/spares.tcl``) reads the placed database, lists the
rows' free sites around every placed cell, macro halo and placement blockage,
and puts each cell of a cluster in the free site nearest the cluster's point.
The cluster's point is the centroid of the function registers in its square.
Every input is tied to a tie cell of the same cluster, at most 16 pins per tie
cell, and every output is left open. Spare flops are scan flops with their
clock, data, scan enable and scan input tied, and they are on no chain. Every
spare and tie net is named with the prefix ``spare_``, which the scan flush and
the floorplan checks exempt from the rule that every scan flop is on a chain.
Spares are FIRM, so later placement never moves them. The gates, ties and tie
nets carry a don't-touch so that repair never sizes or buffers them. The flops
do not, because the tree builder stops on a don't-touch flop.

Scan
----

Each tile has four chains stitched by location, and the top joins them into nine
chains, one of them for the ``reg_clk`` domain. Once the top's clock tree is
built, the top's part of each chain is ordered by the clock net at its flops, so
that a link seldom runs between two leaves of the tree and needs no hold delay. Reset synchronizer flops are not
scanned. Scan ports are declared in the RTL with tied outputs, and the chains are
flushed by a scan shift simulation.
