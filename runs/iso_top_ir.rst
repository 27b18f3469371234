Top IR drop with the chip's feed points
=======================================

Until commit 624c16c the sign-off fed the top's grid over the whole length
of every M7 strap, its block pins. That gave 0.67% of static drop against
the top's 2%, and shows little: no current has to run along the straps. The
engine is fed by the chip's M8 straps where they cross its M7 straps, so the
configuration gives the sign-off those crossings as ``power.sources``.

The crossings are taken at four rows, 46.17 um apart, with the outer rows
23.085 um from the north and south edges, on every M7 strap of each supply.
``scripts/power_sources.py`` writes them from the routed top's DEF into
``signoff/iso_top.toml``. The integration notes ask the chip for that feed.

First grid
----------

The first grid had a pair of 0.288 um M7 straps in every fourth group of 48
tracks (37 of each supply, 148 feed points a supply) and M6 pairs 0.64 um
apart at a pitch of 5.4 um.

==================================  ==============  ===========  ===========
Feed                                Run             VDD drop     VSS drop
==================================  ==============  ===========  ===========
Every M7 strap, whole length        passing         0.67%        0.59%
                                    sign-off of
                                    115a1a0
Four rows                           release runs    1.91%        1.84%
                                    on 7110cf3,
                                    2cfc03e,
                                    bfeb2ed
==================================  ==============  ===========  ===========

From the release run on bfeb2ed::

    drop/VDD  1.9109 % (at most 2), 13.4 mV at u_part_buffer.u_sram_a1.u_macro_clock_buffer (159.192, 183.87)
    drop/VSS  1.8444 % (at most 2), 12.9 mV at u_part_buffer.u_sram_a1.u_macro_clock_buffer (159.192, 184.14)

That left 0.09% in hand. The drop map, in 15 x 8 um cells, put the worst
points along the north edge of the SRAM strip (10 to 13.4 mV), 22 um beyond
the northern feed row, and in the north tile row's pins between the rows
at 69.3 and 115.4 um (up to 11.9 mV). Near the feed rows the drop was 2 to
6 mV. So most of the drop was the current running along the M7 straps,
which at 0.288 um and 0.40 ohm a square have 1.4 ohm per um.

The map showed a second cause. A feed point reaches the grid only where the
M7 strap has an M6 via close to it. With M6 pairs every 5.4 um and rows
46.17 um apart, the rows fall at a different place in the M6 pattern each
time, and at many crossings neither supply had a via within reach. The
sign-off then fed those straps at fewer rows than the chip would.

Candidate grids
---------------

Each candidate was drawn by the grid script on a copy of the released
routed top, with its signal wiring removed, and analysed with OpenROAD's
``analyze_power_grid`` at the release run's instance power, the sign-off's
layer resistances and the same four rows. These are exploration figures on
the old placement, not sign-off results. The first row reproduces the
sign-off's figures exactly, which shows that the set-up matches it.

============================================  =========  =========
Grid                                          VDD        VSS
============================================  =========  =========
First grid                                    1.91%      1.84%
First grid, each feed point taken to the      1.66%      1.48%
nearest via
M6 straps 0.544 um wide                       1.92%      4.18%
M7 pair of 0.288 um in every second group     1.34%      1.28%
M7 pair of 0.544 um in every fourth group     1.46%      1.42%
M7 pair of 0.544 um in every second group     1.05%      1.00%
M7 pair of 0.288 um in every group            1.00%      0.95%
M7 pair of 0.544 um in every third group,     1.16%      1.11%
M6 pairs aligned to the rows at a ninth
of the row pitch
M7 pair of 0.544 um in every third group,     1.26%      1.22%
M6 pairs aligned at an eighth of the row
pitch (chosen)
============================================  =========  =========

Wider M6 straps moved the vias away from the rows and made VSS worse, so
the M6 width is not what limits the drop. Denser or wider M7 straps lower
it in proportion to the M7 conductance, at a cost in M7 tracks. Aligning the
M6 pairs with the feed rows gives every feed point a via of its own supply
within 0.25 um, so the figure no longer depends on where the rows fall.

The chosen grid keeps the M7 straps at 22 of every 96 free tracks, against
12 of 128 before, which leaves about 850 free tracks in each column for the
nets that cross the tile rows. The ninth of the row pitch was tried first
in the full flow, and its VSS strap at y = 79.18 to 79.46 um lay on the pin
edge of the north tiles: detailed routing ended with 132 violations there
(shorts on M5 and M6, spacing on M3 to M5). At an eighth, the nearest pair
lies 1.07 um inside the tiles and routing ended clean.

Result
------

The top was rebuilt from its floorplan with the chosen grid and signed off
at the release bars. The feed points are the same four rows on the new
straps (49 of each supply, 196 points a supply).

The sign-off run on the new layout (``runs/iso_top_signoff.rst``, the grid
run) gave::

    drop/VDD  1.4269 % (at most 2), 9.99 mV at input13314 (159.003, 183.87)
    drop/VSS  1.3527 % (at most 2), 9.47 mV at u_part_buffer.u_sram_a1.u_macro_clock_buffer (159.138, 184.14)

The worst points are still on the north edge of the SRAM strip, beside SRAM
``u_sram_a1``, 22 um beyond the northern feed row, where no row can reach.
The largest ``VDD`` drop in each band of the die, in mV:

==============================  ===========  ===========
Band                            First grid   New grid
==============================  ===========  ===========
SRAM strip, north edge          13.4         10.0
SRAM strip, 137 to 176 um       11.1         6.8
North tile row, 79 to 128 um    11.9         7.3
Spine, 49 to 79 um              5.9          3.9
South tile row, 0 to 49 um      6.3          4.6
==============================  ===========  ===========

==========================  ===========  ===========  ==============
Figure                      First grid   New grid     Aim
==========================  ===========  ===========  ==============
``VDD`` drop, four rows     1.91%        1.43%        1.6%, limit 2%
``VSS`` drop, four rows     1.84%        1.35%        1.6%, limit 2%
M7 straps of each supply    37           49
M7 width                    0.288 um     0.544 um
Free M7 tracks taken        12 of 128    22 of 96
Power on the workload       145.5 mW     145.3 mW
==========================  ===========  ===========  ==============

The new grid meets the aim of 1.6% with 0.17% in hand, and the limit of 2%
with 0.57%. What limits it now is the north edge of the SRAM strip, which
only the M7 straps can feed from the northern row. A fifth feed row there,
or M8 straps of the chip over the strip, would lower it further.

Three rows
----------

To tell the chip what a coarser feed costs, a copy of the configuration
with three rows (30.78, 92.34 and 153.90 um, written by
``scripts/power_sources.py --rows 3``) was run with ``--only power,ir`` on
the same layout. The M6 pairs are not aligned with those rows.

It gave::

    drop/VDD  1.856 % (at most 2), 13 mV at input13314 (159.003, 183.87)
    drop/VSS  1.7703 % (at most 2), 12.4 mV at u_part_buffer.u_sram_a1.u_macro_clock_buffer (159.138, 184.14)

So three rows still meet the 2%, with 0.14% in hand, but miss the aim of
1.6%. The integration notes give both figures and ask for four rows.

Not run
-------

No feed with more rows, or with M8 straps over the SRAM strip, was analysed.
The candidate grids were judged on the old placement and its power, and
only the chosen one was routed and signed off.
