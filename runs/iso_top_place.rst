Top placement, first pass
=========================

The top was placed from its synthesized netlist at the real clock of
891 ps (``make iso_top-place``): floorplan with the tiles and memories,
scan swap, taps, power grid, pins, the reserved M7 tracks and the port
regions, then timing-driven global placement, stitching of nine scan
chains, port buffers, repair of slew, load and setup, and detailed
placement. Timing is at SS with 5% derates on cells and nets, 10% on the
memories' typical view, 27 ps of setup uncertainty, estimated wires and
ideal clocks. The tiles are timed by their own views, written from the
routed tile, and the memories by their typical view, so every figure here
is an estimate until the tree is built and the top is extracted.

Floorplan
---------

Every size follows from the tile's outline (97.74 x 48.87 um, 181 rows)
and the memory's (33.25 x 46.8 um). Macro edges lie on a 0.432 um grid,
which is whole sites and whole M5 tracks, so the tile pins fall on the
top's tracks in both orientations.

===========================  ===================================================
Figure                       Value
===========================  ===================================================
Die                          451.494 x 184.680 um, core 0.54 um inside
Rows, south to north         181 south tiles, 111 spine (29.97 um),
                             181 north tiles, 207 strip (55.89 um)
Column pitch                 105.84 um, so 8.10 um channels between tiles
Ends of the tile rows        17.6 um west, 17.5 um east
Memory pair                  30.25 um channel, both macros flush with the top
                             of the core, bank a mirrored (pins east), bank b
                             upright (pins west)
Rows under the memories      9.08 um between the north tiles and the strip
===========================  ===================================================

The tiles of half 0 stand upright in the north row with their pins facing
the spine, and those of half 1 are mirrored about the x axis in the south
row. The particle lanes of each column enter on M5 along the north edge
over their memory channel, four tracks apart, with the handshake beside
lane 0's first flag. The candidate port is on M4 on the west edge at the
spine, and the east edge holds the results, then clocks, resets and scan
about the spine's middle, then the register port.

Supply straps are M5 (0.12 um, pairs every 5.4 um) wherever there is no
tile, M6 (0.288 um, pairs every 5.4 um) over the whole die, and M7
(0.288 um) on tracks 20 and 28 of every fourth group of 48 tracks. Each
strap takes about six M7 tracks, so 12 of every 128 free tracks go to the
supply, and over each column about 1,000 free M7 tracks remain for the
signals that cross the north tile row. The M5 straps land on the memories'
M4 stripes and the M6 straps on the tiles' M5 pins, and the M6 to M7 cuts
are spread to the deck's spacing. Both nets pass check_power_grid. Tracks
0 to 15 of every group of 48 carry a routing blockage on M7 over the whole
height (147 groups), and no supply shape or pin touches them.

Timing
------

Each row is one pass, in order. The first four ran on provisional tile
views with half the period on each side of the tile's edge.

==  ==========================================  ========  ========  ============================================
#   Change                                      WNS ps    TNS ps    Worst end
==  ==========================================  ========  ========  ============================================
1   first pass                                  -62.6     -2,154    candidate frame counter, from cand_data[63]
2   candidate buffer in a region at the west    -419.5    -6,742    its load bus and queue control
3   its ingest control alone in the region      -337.0    -3,240    ingest control, from cand_data[63]
4   its frame counter alone in the region       -81.4     -1,216    reduction pre-add, ingest control
5   tile views written from the routed tile     -124.8    -5,397    cand_ready
6   port regions kept through repair            -894.2    -4,132    register file read
7   port regions released after placement       -16.8     -16.8     candidate ready_q, from cand_data[63]
8   crossing bound of two compute cycles,       \+12.2    0         reduction accumulate (cone_sums[41])
    scan ports bounded in func
==  ==========================================  ========  ========  ============================================

In pass 1 the candidate frame error counter sat 370 um east of its port.
It counts from the port in the same cycle, and the register file's read of
the count pulled it to the east end. The tile's scan pins also missed by
50 ps there, since the provisional view gave them half the period on each
side; they now take a register's figures. Holding the whole candidate
buffer in a region at the west end (pass 2), or only its ingest control
(pass 3), placed the region apart from the rest, and repair left long wires
unbuffered. The frame counter alone (pass 4) met, and the worst ends moved
to the reduction and the ingest control.

In pass 5 the copy of the reset synchronizer that gates cand_ready sat
200 um from its port, drawn towards rst_n on the east edge. Regions beside
each ready and acknowledge port now hold its register and synchronizer
copy, and regions beside each ingest's first-flag port hold its frame
error counter. Kept through repair (pass 6), they pulled the buffers that
repair put on their nets into the region, up to 418 um from where they were
placed, and overlapping regions at first stopped detailed placement. The
regions now guide global placement only and are removed before the port
buffers and repair (pass 7).

Pass 8 gave the register port crossings two compute cycles, which is when
the far side samples the held fields, and bounded the scan ports in the
functional mode. It also changed the netlist, so the gain from -16.8 to
\+12.2 ps is partly the new netlist and is not a gain of the floorplan.
The worst paths now are the reduction's accumulate stage (+12.2 ps), the
particle ready register (+21.2 ps) and the divider iteration (+21.5 ps). No
setup end fails. Hold at FF misses by 6.8 ps at the memories' write data
inputs (50 ps of hold against the ideal clock), which the hold repair after
the tree is to close.

Congestion and size
-------------------

Global routing on M2 to M7 ends without overflow. The tightest spot is the
top edge of the spine under tile 0_2, where detailed routing would have to
fill 115% of the room, and 0.4% of the die is above 100%. M4 is the busiest
layer at 22%, and M7 carries 6.7%.

The placed top holds 44,900 cells (7,061 um2) and 8,736 taps and end caps,
from 29,804 cells in synthesis (runs/iso_top_count.rst). Timing-driven
placement kept about 11,000 repeaters on the wide buses, and repair added
about 3,000 more cells. The spine holds 5,172 um2 of cells in 13,499 um2, and
the strip 1,579 um2.

=================  ==========
Step               Wall time
=================  ==========
Synthesis          12 s
Floorplan          5 s
Placement          39 s
Early sign-off     3.5 min
=================  ==========

Not yet checked
---------------

The shift mode was not timed in the flow, only by the early sign-off run,
which passes lock, placement, exceptions and constrained and fails sdc in
shift alone: the limits give port budgets for the functional mode only, so
the shift mode's scan and functional port delays have no entry. The tile's
views come from a tile that is not signed off, and the memories' hold and
the clock tree are still ahead.

.. image:: iso_top_place.png
