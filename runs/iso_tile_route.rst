Tile clock tree and routing
===========================

The placed tile was taken through the clock tree, global and detailed
routing, fill and the final database, then streamed to GDS and written as
views for the top (``make iso_tile-final iso_tile-gds iso_tile-views``).
Each stage starts from the saved database of the one before. Timing is at SS
with 5% derates and 27 ps of setup uncertainty, and hold at SS and FF with
8 ps, both corners loaded for repair. From the clock tree on, the
constraints are read with the tree built, so the port budgets count from
the registers' mean clock arrival.

Flow
----

=============  =====================================================  ========
Stage          What it does                                           Run time
=============  =====================================================  ========
cts            tree on M5 wire values, skew bounded at 30 ps, sink    14 s
               slew aim 60 ps at SS; constraints read again; repair
               of setup (10 ps margin) and hold (8 ps margin)
global_route   M2 to M5, 25% of each layer kept back; repair of       8 s
               setup and hold on the routes, incremental reroute
route          detailed route, wiring and antenna check               8 s
fill           filler and decap cells of each flavour in every gap    3 s
final          router check with the fill, extracted timing           3 s
GDS            final DEF streamed with the RVT and LVT cell layouts   7 s
views          abstract, then one Liberty file per corner, each in    4 s
               a session with that corner's cells alone               each
=============  =====================================================  ========

The whole tile, synthesis to final database, takes about one minute on
8 threads.

Clock tree
----------

The tree has 192 LVT buffers over 3,153 registers and the 14 clock gates,
in five to seven levels. The gated branches are balanced against the free
registers. The clock gates themselves sit about 90 ps ahead of the
registers, which the gating checks absorb.

========================  ========  ========  ========
Routed tile               SS        TT        FF
========================  ========  ========  ========
Insertion delay, ps       150-175   110-129   87-102
Register skew, ps         25        19        15
Slowest clock-pin edge    38.7 ps   28.8 ps   24.3 ps
========================  ========  ========  ========

Insertion delays and skews are without derates. The slowest edge at a
register clock pin is 28.8 ps at TT, against the kit's limit of 60 ps::

    [INFO CTS-0901]  Latency 184.4 - 194.4 ps, skew 10.1 ps, largest slew at a register 37.7 ps, wire 4833 um
    Buffers used:  BUFx12_ASAP7_75t_L: 6  BUFx4_ASAP7_75t_L: 4  BUFx6f_ASAP7_75t_L: 123  BUFx8_ASAP7_75t_L: 59
    slowest register clock pin edge at tt: 28.8 ps

Timing by stage
---------------

=============  ======  ======  ==========  ======  ========  =======  ====
Stage          WNS ps  TNS ps  Hold ps     Cells   Area um2  Utiliz.  SLVT
=============  ======  ======  ==========  ======  ========  =======  ====
place          \+35.6  0       \+1.1 (i)   17,181  2,674     59%      0
cts            \+35.2  0       \+8.0       17,700  2,733     60%      0
global_route   \+32.4  0       \+8.7       17,858  2,751     61%      0
route          \+41.0  0       \+7.5       17,858  2,751     61%      0
final          \+40.7  0       \+7.5       17,858  2,751     61%      0
=============  ======  ======  ==========  ======  ========  =======  ====

(i) on ideal clocks. Hold is the worst of SS and FF, always at FF. Cells
leave out the 612 taps and the fill. The tree added 192 buffers and hold
repair 617, most of them on the scan paths between neighbouring flops and
at the input registers, whose inputs may change at the mean clock arrival.
No SLVT cell was needed, so SLVT stays at 0% of the cells.

The worst setup path is still the dR2 stage of a pair::

    Startpoint: g_row[2].g_column[3].u_pair.delta_eta[7]$_DFF_P_
    Endpoint: g_row[2].g_column[3].u_pair.distance[14]$_DFF_P_
                              40.7   slack (MET)

and the worst hold path is a particle input::

    Startpoint: part_data[92] (input port clocked by clk)
    Endpoint: input_particle[2][16]$_DFF_P_
              7.5   slack (MET)

Routing
-------

Global routing on M2 to M5 ended with no overflow. The first routes
overflowed 382 tracks, and the router's extra rounds cleared them::

    [INFO GRT-9038] Overflow of the first routes: 382 tracks on 303 gcell edges, 1 edges short of tracks.
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (80.9, 17.1) (83.2, 19.4) um: 91% of what detailed routing can fill; 0.0% of the die is above 100%.

=====  =======  ======
Layer  Demand   Usage
=====  =======  ======
M2     22,909   23.3%
M3     45,065   27.5%
M4     56,357   45.5%
M5     22,575   19.5%
=====  =======  ======

.. image:: iso_tile_route.png

Detailed routing went from 1,345 violations after the first pass to none
after the fifth, and the router's check on the final database, with the
fill, finds none. The kit has no antenna rules, so ``check_antennas``
finds nothing and no diode is needed. Fill placed 18,919 filler and decap
cells, each of the flavour of its row's neighbours, since an LVT cell
beside an RVT filler leaves a gap in its implant.

====================  ===============================  ====================
Try                   Fill cells                       Result
====================  ===============================  ====================
first                 RVT fillers and decaps           stops: ``DPL-0050
                                                       No fillers found for
                                                       LVTN``
kept                  RVT and LVT, one set per         18,919 cells, every
                      flavour of the repair            gap filled
====================  ===============================  ====================

GDS
---

The GDS merge streams the final DEF with the RVT and LVT cell layouts and
finds a layout for every cell, with no orphan. The merged file is then
written once more without its write times
(``scripts/gds_without_time.py``), so that a layout rebuilt unchanged
streams to the same bytes and its sign-off run stays valid for the top. A
rebuild from synthesis in a second build folder gave the same DEF, views
and GDS, byte for byte.

Views
-----

The views are written from ``constraints/iso_tile_views.sdc``, the
functional constraints without the port drivers, each Liberty file in a
session that has read one corner's cells alone.

=========================================  ==============================
File                                       Contents
=========================================  ==============================
``build/iso_tile/views/iso_tile.lef``      abstract, signal pins on the
                                           south edge (M5), VDD and VSS
                                           as the M5 straps
``build/iso_tile/views/iso_tile_ss.lib``   SS, clock tree 175 ps
``build/iso_tile/views/iso_tile_tt.lib``   TT, clock tree 129 ps
``build/iso_tile/views/iso_tile_ff.lib``   FF, clock tree 102 ps
=========================================  ==============================

The clock tree figure is the view's longest clock path at the smallest
input slew. A view written from the functional constraints with the
drivers came out the same as the one without, so the driver does not reach
the arcs in this version of the layout tool.
