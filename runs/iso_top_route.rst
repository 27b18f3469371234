Top clock tree and routing
==========================

The placed top was taken through the clock trees, global and detailed
routing, fill and the final database, then merged with the tiles' GDS and
written as views (``make iso_top-final iso_top-gds iso_top-views``). Each
stage starts from the saved database of the one before. Timing is at SS
with 5% derates and 27 ps of setup uncertainty, and hold at SS and FF with
8 ps, both corners loaded for repair. From the clock tree on, the
constraints are read with the trees built, so the port budgets count from
the registers' mean clock arrival. The tiles are timed by their own views
and the memories by their typical view, so these figures are estimates
until sign-off extracts the top.

Flow
----

=============  =====================================================  ========
Stage          What it does                                           Run time
=============  =====================================================  ========
cts            memories' clock pins taken off the net; trees on M5    35 s
               wire values, skew bounded at 30 ps, sink slew aim
               60 ps at SS, no non-default rules; each memory clock
               pin given a leaf buffer of its own, fed beside the
               nearest register leaf; constraints read again; repair
               of setup (10 ps margin) and hold (10 ps margin)
global_route   signals on M2 to M7 and tree trunks on M5 to M7, 20%   45 s
               of each layer kept back; repair of setup and hold on
               the routes, then of hold in the shift mode as well
               (5 ps margin); incremental reroute; antenna check
route          detailed route; repair of setup and hold on extracted  30 s
               wires, rerouting what changes; antenna check
fill           decap and filler cells of each flavour in every gap    5 s
final          router check with the fill, extracted timing           15 s
GDS            final DEF with the cells' and the tiles' layouts       25 s
views          abstract and netlist                                   10 s
=============  =====================================================  ========

The whole top, synthesis to GDS, takes about four minutes on 8 threads.
The tiles' views and GDS enter the stamps by content, so a new tile redoes
the top from synthesis without starting the tile's own flow.

Clock trees
-----------

The tree builder would put the memories on a macro tree with the tiles, so
their clock pins are taken off the net before the tree is built. Each then
gets a leaf buffer of its own, fed from the same net as the nearest leaf
buffer of the registers (8 to 26 um away), and takes its clock with the
registers around it. The memory's clock pin loads 25 fF, as much as 40
flops, so it does not go onto a register leaf itself (see below). The tiles
are sinks with the insertion delay of their Liberty view (150 to 175 ps at
SS), and the registers are balanced against it: the tile clock pins see the
clock about 150 ps before the top's registers.

========================  =============  =============
Routed top, no derates    SS             FF
========================  =============  =============
Register insertion, ps    409 to 457     232 to 257
Mean register arrival     421            245
Memory clock pins         424 to 437     242 to 249
Tile clock pins           257 to 268     147 to 154
reg_clk registers         78 to 81       42 to 43
========================  =============  =============

The clk tree has 1,289 LVT buffers over 10,133 registers, 41 clock gates
and 8 tiles, and 8 more for the memories. reg_clk got a tree of its own of
8 buffers over its 83 registers, so the step that buffers it at its port
when the tree builder leaves it bare had nothing to do. At the tree the
slowest edge at a register clock pin is 36.7 ps at SS; on extracted wires
it is 43.5 ps, at a memory, under the kit's 60 ps at TT::

    [INFO CTS-0901]  Latency 296.1 - 481.7 ps, skew 185.6 ps, largest slew at a register 36.7 ps, wire 40275 um
    [INFO CTS-0901]  Latency 86.5 - 87.8 ps, skew 1.3 ps, largest slew at a register 24.2 ps, wire 225 um
    [WARNING CTS-0928] By the timer the registers of clk lie 81.3 ps apart, over all ways and edges, derates included.

The latency span of the first line includes the clock gates, which the
tree clocks about 230 ps ahead of their registers. The skew that the
timer reports between registers (251 ps) pairs the setup of a clock gate's
enable with its early clock. The register arrivals themselves lie within
48 ps at SS.

Timing by stage
---------------

=============  ======  ======  =======  ======  ========  =======  =====
Stage          WNS ps  TNS ps  Hold ps  Cells   Area um2  Utiliz.  SLVT
=============  ======  ======  =======  ======  ========  =======  =====
cts            \+32.3  0       \+10.0   52,699  7,761     71%      4.2%
global_route   \+24.6  0       \+9.5    59,289  8,303     72%      6.3%
route          \+45.2  0       \+13.9   60,231  8,379     72%      6.2%
final          \+45.1  0       \+13.9   60,231  8,379     72%      6.2%
=============  ======  ======  =======  ======  ========  =======  =====

Hold is the worst of SS and FF. At the final stage it is +38.0 ps at SS and
+14.0 ps at FF. Cells and their area leave out the 8,736 taps and end caps
(255 um2) and the 116,819 fill cells. Utilization counts cells, taps, tiles
and memories (50,661 um2) over the core of 82,696 um2, and SLVT is the
share of the cells of the three flavours.

The trees added 1,305 buffers and hold repair about 10,600. After the
tree, 3,416 ends missed hold by up to 87 ps, the worst at the particle
input registers: a port's minimum delay counts from the registers' mean
arrival, and each register clocked later than the mean, with 5% of early
and late derate on 420 ps of tree, needs that much delay on its input. The
memories' inputs need 50 ps of hold besides.

Global routing ends with no overflow of the tracks: 6 gcell edges (0.0% of
the die) exceed the 80% kept for it, and all have free tracks. The detailed
route and the final check find no violation. The kit's LEF has no antenna
rules, so check_antennas finds nothing and there is nothing to repair.

Scan
----

The nine chains are stitched in placement. The scan enable has a buffer
tree from the placement's slew repair, which takes in the nets of ports
under case analysis. The functional mode holds the scan enable low and
gives the scan ports no budget, so global routing also reads the shift
mode's constraints and repairs hold there. That added 1,070 hold buffers.

What changed on the way
-----------------------

The first passes ran on the netlist before the candidate port was
registered ahead of its framing logic. The candidate buffer then fed its 40
clock gates straight from ``cand_valid`` and ``cand_data[63]``, within the
445 ps input budget, and each gate's 68 registers spread 300 um along the
spine. The tree builder clocks such a gate 200 to 260 ps ahead of its
registers, so the enables missed setup::

    Startpoint: cand_data[63] (input port clocked by clk)
    Endpoint: u_cand_buffer.g_entry[3].g_beat[0].u_gate.u_gate
    ...
        -100.2   slack (VIOLATED)

==  ==========================================  ======  ========  =======  =======
#   Change                                      Stage   WNS ps    TNS ps   Ends
                                                                           failing
==  ==========================================  ======  ========  =======  =======
1   first tree                                  cts     -106.4    -3,638   85
2   scan output bound without clock latency     groute  -148.1    -11,615  202
3   SLVT allowed in repair                      groute  -116.5    -1,830   54
                                                final   -73.6     -604     29
4   clock gates moved past the buffer chains    final   -41.7     -644     51
    behind them
5   repair on extracted wires after routing     final   -28.0     -314     33
6   moved gates given ICGx5's drive             final   -29.5     -253     20
7   tree trunks routed from M5 up               final   -28.2     -188     17
8   candidate port registered (RTL), gates      final   \+39.0    0        0
    still moved
9   gates left where the tree puts them         final   \+36.1    0        0
10  memory clock pins on leaf buffers of their  final   \+45.1    0        0
    own
==  ==========================================  ======  ========  =======  =======

In pass 1 the worst end was ``scan_out[0]``: the functional mode bounds the
scan outputs to one cycle, and the chains that end in a tile start behind
both trees, half a period after the clock port. That bound now leaves out
the clock latency (pass 2). At global routing 202 ends missed, most of them
the clock gates' enables and the candidate entry registers, which take
``cand_data`` across the spine. SLVT in repair (pass 3) closed all but the
gates and a few entry registers.

Pass 4 moved each clock gate past the single buffers behind it, so that it
takes its clock later by their delay while its registers keep theirs, and
pass 5 repaired on extracted wires. The enables still missed by up to
28 ps. Several other tries on these gates did not serve: the tree builder's
useful skew and its tree repair did not move them, marking them as leaves
of the tree left 1.6 ns edges on their 68 registers, copies of each gate
for every 80 um of its registers gained nothing on the worst enable, and
copies at each fork of a branch moved the registers' mean arrival so far
that hold repair left the particle inputs 73 ps short.

The candidate port is now registered ahead of its framing logic (a change
of the RTL), and the enables start at a register. With it, moving the
gates still gained 3 ps (pass 8) but spread the registers' arrival from 49
to 68 ps at SS, against a port window of 30 ps about the mean, so the flow
leaves the gates where the tree builder puts them (pass 9).

The first whole sign-off run found the clock edges at 81 registers over the
limit at TT, up to 68.7 ps, on the eight leaf nets that also carried a
memory's clock pin::

    fail slew/func/TT: 68.668 ps (at most 60), u_part_ingest.write_data[11]$_DFF_P_/CLK; 81 of 10208 pins over

Each memory now has a leaf buffer of its own beside the nearest register
leaf (pass 10). The slowest register clock edge on extracted wires fell to
43.5 ps at SS, and setup slack rose to +45.1 ps.

Reserved M7 tracks
------------------

``make iso_top-m7-check`` reads the final DEF and checks every M7 shape of
the pins, of the signal and clock wires and vias, and of the supply against
tracks 0 to 15 of every group of 48, counted from the die's west edge at a
pitch of 64 nm::

    m7 check: 1327 pins read, 74 pin shapes on M7, 0 on reserved tracks
    m7 check: 65606 nets read, 14627 signal shapes on M7, 0 on reserved tracks
    m7 check: 2 specialnets read, 2590 supply shapes on M7, 0 on reserved tracks
    m7 check: PASS, none of 17291 M7 shapes lies on a reserved track

A copy of the DEF in the build folder with one M7 wire moved by 30 tracks,
onto track 5 of its group, fails as it should, with exit code 1::

    m7 check: signal _05189_ from x 110.912 to 110.944 um covers reserved track 1733
    m7 check: FAIL, 1 of 17291 M7 shapes lie on reserved tracks

GDS
---

``scripts/merge_gds.py`` reads the final DEF with the cells' and tiles'
LEFs, fills the cells from the RVT, LVT and SLVT layouts and then from the
tile's GDS. The tile's GDS carries its own copy of every cell that it uses,
and a plain read would add each shape of those cells a second time, so the
cells that it brings replace those of the same name. The kit has no layout
of the memory, which stays an empty cell, as the sign-off's black box.

.. image:: iso_top_route.png

New supply grid
---------------

The top was rebuilt from its floorplan with the supply grid of
``runs/iso_top_ir.rst``: 0.544 um M7 straps in every third group and M6
pairs aligned to the chip's feed rows. The first try placed the M6 pairs at
a ninth of the row pitch. One ``VSS`` strap then lay at y = 79.18 to 79.46 um,
across the pin edge of the north tiles at 79.38 um, and detailed routing
ended with 132 violations there, all but two at y = 79.2 to 79.4 um::

    Violations left: 33 Metal Spacing on M5, 32 Short on M5, 25 Short on M6, 12 Lef58EolKeepOut on M5, 12 Metal Spacing on M3, 12 Metal Spacing on M4, 2 Corner Spacing on M6, 2 Cut Spacing on V6.

At an eighth of the row pitch the nearest pair lies 1.07 um inside the
tiles, and the rebuilt top routed clean. Its stages took 2.5 minutes.

=============  ======  ======  =======  ======  ========  =======  =====
Stage          WNS ps  TNS ps  Hold ps  Cells   Area um2  Utiliz.  SLVT
=============  ======  ======  =======  ======  ========  =======  =====
place          \+39.4  0       -7.0     43,334  --        70%      3.2%
cts            \+47.0  0       \+10.0   50,486  7,678     71%      4.2%
global_route   \+12.7  0       \+10.3   57,938  8,280     72%      6.3%
route          \+35.0  0       \+12.8   58,729  8,346     72%      6.2%
final          \+34.9  0       \+12.8   58,729  8,346     72%      6.2%
=============  ======  ======  =======  ======  ========  =======  =====

Cells are counted as each stage's summary counts them, and the area leaves
out the tiles, memories, taps and end caps, as above. Global routing ends
with one gcell edge over the 80% kept for it, and the detailed route and
the final check find no violation. The setup slack is 26 ps lower than on
the first grid. The sign-off record (``runs/iso_top_signoff.rst``, grid run)
traces its worst path, whose data path is within 8 ps of before while the
rebuilt clock tree launches it later. The reserved-track check on the new
layout::

    m7 check: PASS, none of 16025 M7 shapes lies on a reserved track

The picture above, in the GDS section, shows the new layout.

Not yet checked
---------------

The whole sign-off run is recorded in iso_top_signoff.rst. Flat timing
across both levels, and the tile's own sign-off, are outside this record.
