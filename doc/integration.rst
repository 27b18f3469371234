Integration notes
=================

Waitara-ISO is delivered to the correlator chip as one hardened block,
``iso_top``, which contains eight copies of the hardened comparator tile
``iso_tile`` and eight ``fakeram7_64x256`` macros. Releases 1.0 to 1.3 are
described in the release notes (``release_notes.rst``). Release 1.3 has the
least pT of release 1.2 in its RTL and lays both levels out again against
crosstalk. ``make handoff`` writes the views of both levels to
``build/handoff/``. The figures below come from the release run of release
1.3 (``runs/release.rst``) unless a section says otherwise.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - ``iso_top``
     - ``iso_tile``
   * - Layout
     - ``iso_top.gds``, with the tiles' layouts included
     - ``iso_tile.gds``
   * - Abstract
     - ``iso_top.lef``
     - ``iso_tile.lef``
   * - Timing
     - ``iso_top_ss.lib``, ``iso_top_tt.lib``, ``iso_top_ff.lib``, or the
       netlist with ``iso_top.spef``
     - ``iso_tile_ss.lib``, ``iso_tile_tt.lib``, ``iso_tile_ff.lib``, or the
       netlist with ``iso_tile.spef``
   * - Netlist
     - ``iso_top.v`` (tiles and macros as instances, no filler cells)
     - ``iso_tile.v``
   * - Constraints
     - ``iso_top_MODE_CORNER.sdc`` for ``func`` and ``shift`` at ``ss``,
       ``tt`` and ``ff``
     - ``iso_tile_MODE_CORNER.sdc``, the same six

Each Liberty view is written at its own corner (SS at 0.63 V and 100 C, TT,
FF) in a session of its own, from the functional constraints without port
drivers, so that your own drivers take their place. The timer leaves out of
the model the exceptions that name ``-through`` or ``-to`` points (the scan
outputs' bound and the bounds between ``clk`` and ``reg_clk``), so the top's
model can be tighter than the block itself. The SPEF is OpenROAD's
extraction of the routed layout with the platform's rules and via
resistances, as the sign-off extracts it, at one corner, and the top's
Liberty views are timed on the same extraction. The written constraints are
the timer's own expansion of the project's constraints, with the clocks
propagated.

Every view has been read by a check. The table says by which. For the
GDS, LEF and Liberty files, the layout flow and sign-off read the files in
the build folders, of which ``make handoff`` puts copies in
``build/handoff/``. The checks of the views read those copies, and
``make handoff`` and ``make signoff`` run them (``runs/iso_handoff_views.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - Read by
   * - ``iso_tile.gds``
     - The tile's sign-off (drc, lvs), and the top's sign-off, which merges it
       into the top's layout
   * - ``iso_tile.lef``
     - The top's layout flow and the top's sign-off, and the placer in
       ``make view-abstract``
   * - ``iso_tile_ss.lib``, ``iso_tile_ff.lib``
     - The top's layout flow, the top's sign-off and ``make measure``
   * - ``iso_tile_*.lib``
     - The top's sign-off, and ``make view-timing-iso_top``, which times the
       top with the tiles by these views
   * - ``iso_top.gds``
     - The top's sign-off (drc, lvs), and ``make view-abstract``, which
       compares its outline, pin labels and M7 shapes with the abstract
   * - ``iso_top.lef``
     - ``scripts/abstract_m7.py``, which writes its M7 obstruction and checks
       its pins, and ``make view-abstract``, which places the engine by it in OpenROAD's
       placer and checks it against the GDS and the reserved tracks
   * - ``iso_top_*.lib``
     - ``make view-liberty``, which compares each corner with flat timing
       at the ports
   * - ``iso_top.v``, ``iso_tile.v``, both SPEF files, the written SDC files
     - ``make view-timing-iso_tile`` and ``make view-timing-iso_top``, which
       time each level from these files in OpenSTA and compare the worst
       slack with the sign-off's in every mode at every corner

The Liberty views hold the engine's 5% derates in their setup and hold
constraints but not in their clock-to-output arcs. Apply your own
cell-delay derate to the views as to any cell, and no derate on checks.
The written constraints belong to one corner each, as the views do.

Every timing view of the engine belongs to one corner, and you read the
views of a corner together, in a session that holds that corner's cells
alone. The constraints are written once for each mode and corner, so
that each port budget counts from the register that the sign-off of the
engine takes at that corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
     - Constraints, functional mode
     - Constraints, scan shift
   * - SS (0.63 V, 100 C)
     - ``iso_top_ss.lib``, ``iso_tile_ss.lib``
     - ``iso_top_func_ss.sdc``, ``iso_tile_func_ss.sdc``
     - ``iso_top_shift_ss.sdc``, ``iso_tile_shift_ss.sdc``
   * - TT
     - ``iso_top_tt.lib``, ``iso_tile_tt.lib``
     - ``iso_top_func_tt.sdc``, ``iso_tile_func_tt.sdc``
     - ``iso_top_shift_tt.sdc``, ``iso_tile_shift_tt.sdc``
   * - FF
     - ``iso_top_ff.lib``, ``iso_tile_ff.lib``
     - ``iso_top_func_ff.sdc``, ``iso_tile_func_ff.sdc``
     - ``iso_top_shift_ff.sdc``, ``iso_tile_shift_ff.sdc``

The netlist (``iso_top.v``, ``iso_tile.v``) and the SPEF (``iso_top.spef``,
``iso_tile.spef``) are the same at every corner. The SPEF is OpenROAD's
extraction of the routed layout with the platform's rules and via
resistances, and every Liberty view of both levels is timed on it, as the
engine's sign-off is.

To time the engine from its netlist at a corner, you read that corner's
cell Liberty (and the SRAM's and the tile's views at the top), the
netlist, the SPEF and the matching constraints. Do not read one corner's
constraints at another corner. The port budgets of each file count from
the register nearest the mean clock arrival at its own corner, and another
corner's register can be clocked several ps away (release 1.2 had one file
for all corners, whose register at FF was clocked 7.5 ps early and read
the top's setup slack 6.8 ps high). The driving cells in the constraints
name the cell without a library, so each file reads with the cells of its
own corner.

In the scan shift files the port budgets count from a register that is
clocked when the scan enable is high. OpenSTA with the kit's Liberty
passes no clock through a clock gate whose scan enable is held at 1, so
these files name a register outside the gates. The engine's sign-off
times the gated registers too and counts from another register, and the
worst shift slack agrees with it within 1.7 ps.

The Liberty views model every port. The reset inputs ``rst_n`` and
``reg_rst_n`` carry the setup check of their synchronizers' first flops and
the recovery check of the port copies as a setup arc at the port, and no
hold arc, since each synchronizer times both edges of the reset in its own
domain. ``reg_rst_n`` has an
arc to ``clk`` and one to ``reg_clk``. The scan ports carry setup and hold
at the first scan flop of each chain and clock to output from the last,
which you time in shift mode. The clock pins carry the insertion delay
from the pin to the earliest and the latest register or SRAM clock pin,
without derates.

Outline and pins
----------------

The top is 451.494 x 184.680 um. The ``part_*`` pins are on the north edge,
the ``cand_*`` pins on the west edge, and the ``res_*``, ``reg_*``, clock,
reset and scan pins on the east edge. Signal pins lie on M4 and M5.

The engine routes on M1 to M7. M8 and above are free over the whole
outline.

Reserved M7 tracks
------------------

Counting M7 tracks (pitch 64 nm) from the die's west edge, tracks 0 to 15
of every group of 48 are left free for your routes between neighbouring
engines, which is 1.024 um of every 3.072 um. No shape of the engine, signal
or supply, lies on them. ``make iso_top-m7-check`` shows it on the routed
top for the signal wires, the supply straps and the pins on M7.

The top's abstract blocks M1 to M6 whole. On M7 it blocks only the engine's
own tracks, 16 to 47 of every group of 48, so that the reserved tracks stay
open to your router. The M7 obstruction carries ``DESIGNRULEWIDTH 0.032``,
the width of an M7 wire. Your router then keeps only the spacing of a plain
M7 wire from the blocked strips, as the engine's own M7 does from the
reserved tracks, and not the spacing of wide metal that the 2.016 um strips
would ask for under the kit's ``USEMINSPACING OBS OFF``.

Power
-----

The supplies are ``VDD`` and ``VSS``. The engine's grid ends in M7 straps,
which are its supply pins. There are 49 straps of each supply, 0.544 um wide,
one pair in every third group of 48 tracks (a pitch of 9.216 um): ``VSS`` on
track 22 and ``VDD`` on track 38 of the group.

Feed the straps from your M8 straps at four rows across the die height,
centred at 23.085, 69.255, 115.425 and 161.595 um from the south edge
(46.17 um apart, the outer rows 23.085 um from the north and south edges),
and connect every M7 strap at every row. The engine's M6 straps are placed
so that both supplies have M6 to M7 vias within 0.25 um of each of those
rows, so the current from your straps enters the engine's grid without
running along the M7 straps first.

The specification's static IR drop limit of 3% per rail covers the engine
from its M7 straps down: 2% in the top down to the tile pins and 1% inside
each tile. The drop in your own grid above the M7 straps comes on top of it.

.. list-table::
   :header-rows: 1

   * - Feed
     - ``VDD``
     - ``VSS``
     - Source
   * - Four rows, as above
     - 1.18%
     - 1.15%
     - Release run
   * - Three rows, centred at 30.78, 92.34 and 153.90 um
     - 1.55%
     - 1.50%
     - The same layout, ``--only power,ir`` (``runs/release.rst``)

Both figures are estimates, since the SRAM has a typical view only
(see Estimates below). Three rows meet the top's 2% with 0.45% in hand,
but four leave more, so plan for four. No other feed has been analysed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock port
     - Period
     - Insertion delay at the registers (earliest to latest)
   * - ``clk``
     - 891 ps in ``func``, 5 ns in ``shift``
     - 396 to 437 ps at SS, 230 to 259 ps at FF
   * - ``reg_clk``
     - 10 ns in ``func``, 5 ns in ``shift``, asynchronous to ``clk``
     - 116 to 122 ps at SS, 63 to 68 ps at FF

The insertion delays come from ``make measure`` on the final top, with
extracted wires and no derates. Balance your own tree to ``clk`` against
them. The port budgets count from the clock arrival at the port registers,
so your launch and capture registers can be timed against these figures.

The resets ``rst_n`` and ``reg_rst_n`` are low active and asynchronous.
Each passes a synchronizer in every domain it resets, on both edges, so
both clocks must run while a reset is asserted, and each must be held low
for at least two cycles of its clock (``reg_clk`` for the register reset).
A compute reset (``rst_n``) drops ``part_ready``, ``cand_ready`` and the
result port at once, clears the datapath, the queues, the result output
and the status registers some edges later, and leaves the thresholds and
the register port alone. A register reset
(``reg_rst_n``) drops ``reg_ack`` at once, returns the thresholds to their
reset values and aborts the access in flight. After either reset, the
sources restart on a region boundary, and the register access is made again.
The interface specification gives the full rules (sections "Resets" and
"Register port").

Register port
-------------

The register port is a request/acknowledge port on ``reg_clk``. Raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and hold them
steady until ``reg_ack`` rises. ``reg_ack`` is high for one ``reg_clk`` cycle,
with ``reg_rdata`` valid in that cycle. An access takes 3 to 6 ``reg_clk``
cycles. The register map is in the interface specification.

Release 1.2 adds eight registers and changes ``ID``:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset value
     - Use
   * - 0x000
     - ``ID``
     - 0x4953_4F02
     - 0x4953_4F01 in releases 1.0 and 1.1. Read it first if your software
       must run on both.
   * - 0x018 + c
     - ``PT_MIN_c``
     - 0
     - Least pT of particle class ``c`` in bits [13:0], in the particle word's
       units of 0.25 GeV. A particle below it adds nothing to any cone.

With every ``PT_MIN_c`` at 0, which the register reset restores, every output
is that of release 1.1. A write of ``PT_MIN_c`` applies to regions by the same
windows as a threshold write.

Port budgets
------------

In the functional mode the engine meets these budgets. Every input is taken
to be driven by a ``BUFx2_ASAP7_75t_R`` and every output to load 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``part_valid``, ``part_data``
     - input delay up to 360 ps
   * - ``cand_valid``, ``cand_data``
     - input delay up to 445 ps
   * - ``part_ready``, ``cand_ready``, ``res_*``
     - output delay up to 445 ps
   * - ``reg_*``
     - input and output delay up to 5 ns, against ``reg_clk``

In the shift mode every port is constrained at half the 5 ns shift period.

Scan
----

Scan has nine chains, with ports ``scan_in[8:0]``, ``scan_out[8:0]`` and the
common enable ``scan_en``, all on the east edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Contents
   * - 0 to 7
     - ``clk``
     - 4,417 or 4,418
     - One tile's four chains of 788 or 789 flops each, and part of the
       top's own ``clk`` flops
   * - 8
     - ``reg_clk``
     - 77
     - The ``reg_clk`` side of the register bridge

The reset synchronizers and the clock-crossing synchronizers are not
scanned. ASAP7's scan flop has only an inverted output, so a chain inverts
the data once for every inverting stage it passes. ``make scan-flush`` traces
each chain in the final netlist and shifts a pattern through it with the
right polarity. Hold ``scan_en`` at 0 in normal operation. It also holds the
clock gates' test enables.

Spare cells
-----------

Both levels carry spare cells for a metal-only fix. They sit in clusters,
each placed in the free sites near the function registers that it serves.
Every function register of the top lies within 30 um (Manhattan) of a whole
top cluster, and every register of a tile within 40 um of a whole tile
cluster, so each of the eight tiles carries its own four clusters.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells of one cluster
   * - Tile
     - SDFHx1, INVx2, NAND2x1, NOR2x1, AO21x1, OA21x2 and one TIELOx1, all RVT
   * - Top
     - Two SDFHx1 and two TIELOx1 (RVT), INVx2, BUFx4f, NAND2x1, NOR2x1,
       AO21x1, OA21x2, AO22x1, XNOR2x1, AND2x2 and OR2x2 (LVT)

Every spare instance is named ``spare_<cluster>_<kind>`` (for example
``spare_12_nand2``, ``spare_12_flop2``, ``spare_12_tie``), and each tie net
after its tie cell (``spare_12_tie_net``). Each input
of a spare is tied low by a tie cell of its own cluster, and each output is
open. The spare flops are scan flops whose clock, data, scan enable and scan
input are tied, and they are on no chain. ``make handoff`` writes the list of
spares of each level (``spares_iso_tile.txt`` and ``spares_iso_top.txt`` in the
hand-off folder) with each instance, its cell, its place in um and its
cluster.

To use a spare, take its input pins off the tie net and connect them to the
fix's nets, and connect its output. Leave the tie cell and the pins that the
fix does not use on the tie net. A spare flop that the fix uses should join
the clock tree at a nearby leaf and a scan chain at a nearby flop, and its
scan enable should go to the level's scan enable. The placement of every
spare is FIRM, so route the change in metal only and leave the base layers
as they stand.

Crosstalk
---------

The sign-off times the block without crosstalk. ``make crosstalk`` bounds
what coupling can do: each level is extracted by OpenROAD with its coupling
capacitance, and late paths read the coupling doubled while early paths read
it removed, in one on-chip-variation session per mode and corner, with
common path pessimism removal (``runs/crosstalk.rst``). The tile, the top
and the flat top are timed so, in both modes at SS and FF. The bound ignores
timing windows, so it overstates the effect, and glitch noise is not
analysed.

Every port budget of ``iso_top`` and ``iso_tile`` counts from a reference
register, the block's register nearest the mean clock arrival of ``clk`` or
``reg_clk``. The crosstalk bound holds that register at its nominal arrival
in each mode and corner, so your launch and capture times at the ports are
those of sign-off, with or without the bound. The bound still doubles or
removes the coupling on the block's own wires between the ports and its
registers, and on the clock path to each register behind a port, so those
delays are bounded on the block's side.

This matches a chip whose clock tree is balanced to the block's nominal
insertion delay, the figures under Clocks and resets. Your registers on
the other side of a port do not see this block's wires, so the block's
coupling cannot move them. The wires on your side of the port are yours to
bound: leave margin for their coupling in your own flow, since the block's
bound does not cover them.

The top's bound also places a signal wire of the least M7 width (0.032 um)
on every reserved track, tracks 0 to 15 of every group of 48 from the
block's west edge, over the block's full height, and doubles their coupling
on late paths like that of any other neighbour. Route your nets on those
tracks as ordinary signal wires of that width. Wider wires, clocks or long
buses that switch together on the reserved tracks, and your wires on M8 and
above, are not covered by the bound.

Your routes on the reserved tracks should therefore be of the least M7
width. The engine's own M7 wires nearest a reserved group run on tracks 17
and 46 of each group of 48, and tracks 16 and 47 stay empty, so one free
track lies between your wire on track 15 (or on track 0 of the next group)
and the engine's. The bound assumes exactly that spacing.

Every clock net of both levels above the leaves is routed on a rule of
twice the layer's spacing at the default width, which the tree builder
gives it. ``make clock-rule`` measures the share from each level's DEF: every
such net carries the rule at both levels, and the rest of that wire is the
tapers at pins. The long data nets of the top that run along the spine or
cross a tile row (candidate paths, threshold bus, read data, least pT
values) run on M4 to M7 at twice the spacing, from drivers of at least x4
(the plan, section on crosstalk).

Release 1.4 meets the bound at the tile, the top and flat
(``runs/crosstalk_layout.rst``). At the top, setup at SS under the bound
keeps only 0.2 ps, on the input paths of the particle bus (``part_data``
into ``u_part_ingest.write_data``). Where your flow analyses crosstalk,
time the block flat with the netlists and SPEF of ``make handoff``, whose
SPEF keeps the coupling capacitors, and leave margin on the paths into
``part_data`` and ``cand_data``.

A router has read the top's abstract (``make abstract-route``,
``runs/abstract_route.rst``). OpenROAD's router, on M2 to M7 only, routes
nets to the north, west and east pins and 294 nets across the engine on
tracks 0 and 15 of every group, with no way round it. Every net routes with
no marker, and every crossing net keeps its own reserved track.

Estimates
---------

The particle buffer's ``fakeram7_64x256`` has a typical view only. These
figures rest on it and are estimates:

- timing through the SRAMs, at every corner, with a 10% derate on the SRAM's
  delays and 50 ps of hold at its inputs;
- the top's power on the workload, 141.2 mW in the release run, with 3.5 mW
  added to each SRAM's own power;
- the top's static IR drop, at that power;
- the top's Liberty views wherever a path passes an SRAM.

The tile contains no SRAM, so none of its figures rests on the SRAM's view.
