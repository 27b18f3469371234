Spare cells, release 1.4
========================

Both levels carry clusters of spare cells from release 1.4, placed by the
spares stage between placement and the clock tree (``flow/common/spares.tcl``,
the plan's section on spare cells). The figures come from the build of
commit 2546231 and later, which the release run repeats.

.. image:: iso_top_spares.png

The top, north up: spare cells in red, function registers in blue, tiles
and memories in grey (``make spares-pictures``). The tile's picture is
``iso_tile_spares.png``.

Result
------

==============================  ===================  ===================
Figure                          Tile                 Top
==============================  ===================  ===================
Clusters                        4 (2 x 2 grid)       59 (15 x 6 grid)
Spare cells                     28                   826
Scan flops among them           4                    118
Tie cells and tie nets          4                    118
Largest tie fanout              15 (limit 16)        16 (limit 16)
Spare cell area                 3.32 um2             108.39 um2
Share of placed cell area       0.12%                1.63%
Reach, farthest register        37.94 um (40 um)     26.54 um (30 um)
Utilization of the placed tile  58.57%, 58.50%       --
                                without spares
==============================  ===================  ===================

The grid alone covered every register at both levels, so the stage added no
cluster. Every tile carries its four clusters, so the chip's eight tiles
hold 224 tile spares. The floorplan checks on the spares stage's DEF::

    ok   utilization: 2659.9 um2 of cells in 4541.1 um2 of rows, 58.57% against 58 +- 1, with 28 spare cells of 3.3 um2, 58.50% without them
    ok   spare reach: 3153 function registers (0 unplaced), the farthest 37.94 um from the cells of its nearest cluster (... cluster 3) against 40
    ok   spare reach: 10656 function registers (0 unplaced), the farthest 26.54 um from the cells of its nearest cluster (... cluster 41) against 30
    ok   spare inputs: 1770 input pins, 0 off a tie net of their cluster []
    ok   spare flops: 118 spare scan flops, 0 on a chain (scan input off the tie net or output loaded) []

Sign-off's equivalence of each level's netlist with the RTL passed with
the spares in place (``PASS equiv``, 5 of 5 items at the tile and 6 of 6 at
the top, in the release run), as did its placement, DRC and LVS checks.

Power and IR drop
-----------------

The spares' inputs are tied and their outputs open, so they draw leakage
alone: 0.81 uW for the top's 826 and 3.3 nW for each tile's 28, in
sign-off's power of each instance on the workload. The levels' figures
against release 1.3 (sign-off of the 1.4 layouts):

==================  ============  ============  ============  ============
Figure              Tile 1.3      Tile 1.4      Top 1.3       Top 1.4
==================  ============  ============  ============  ============
Power, workload     5.224 mW      5.221 mW      115.5 mW      116.3 mW
Static IR drop      0.19%         0.20%         1.39%         1.22%
==================  ============  ============  ============  ============

These changes come from the rest of each layout, which was placed,
repaired and routed again around the spares, not from the spares
themselves. The top's 0.8 mW rise goes with its SLVT share, 15.0% of the
cells against 11.2%. The IR drop was not broken down further.

Checks that must fail
---------------------

``make spares-selftest`` builds each bad input from the spares stage's
files and requires the named failure. On this build::

    tile_open failed as it must: FAIL spare inputs: 60 input pins, 1 off a tie net of their cluster ['spare_0_flop/D']
    tile_open_flush failed as it must: scan_flush: error: spare_0_flop.D of iso_tile is off the tie nets of its cluster
    tile_cluster failed as it must: FAIL spare reach: ... the farthest 58.29 um ... (cluster 1) against 40
    tile_chain failed as it must: FAIL spare flops: 4 spare scan flops, 1 on a chain (...) ['spare_0_flop']
    tile_chain_flush failed as it must: scan_flush: error: chain 0 of iso_tile passes spare flop spare_0_flop
    top_cluster failed as it must: FAIL spare reach: ... the farthest 46.36 um ... (cluster 7) against 30

The removed cluster is the one whose loss the check reports as felt most.

What went wrong on the way
--------------------------

- The first top build stopped at the clock tree: the removal of dead
  buffers there tried to delete a spare inverter, which drives nothing, and
  the database refused to destroy a don't-touch cell. The removal now
  leaves don't-touch cells alone.
- The first sign-off of the tile stopped in every check that reads the
  netlist, since each tie net had its tie cell's name, and the crosstalk
  bound found no parasitics for those nets. Tie nets are now named
  ``spare_<n>_tie_net``.
