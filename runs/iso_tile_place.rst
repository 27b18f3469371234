Tile placement, first pass
==========================

The tile was placed from its synthesized netlist at the real clock of
891 ps: floorplan at 58% with the scan swap, taps, power grid and pins, then
timing-driven global placement, stitching of four scan chains by location,
port buffers, repair of slew, load and setup, and detailed placement
(``make iso_tile-place``). Timing is at SS with 5% derates on cells and
nets, 27 ps of setup uncertainty, the clock gates, estimated wires and ideal
clocks.

Outline
-------

The first pass sized the core from the netlist's cell area with scan flops
and port buffers. Placement repair then added 2.4% of area and the placed
tile stood at 59.3%. The floorplan now adds that growth before it sizes the
core, and the placed tile lands at 58.5%.

=================  ===================  ===================
Figure             Without growth       With 2.4% growth
=================  ===================  ===================
Die                96.66 x 48.33 um     97.74 x 48.87 um
Rows               172                  174
Placed cell area   2,630.9 um2          2,656.5 um2
Utilization        59.3%                58.5%
=================  ===================  ===================

The die is exactly 2:1. All 372 signal pins lie on M5 along the south edge,
and the M5 straps are the supply pins.

Timing
------

Worst setup slack at SS is +35.6 ps with no failing endpoint, and the
worst hold slack at FF on ideal clocks is +1.1 ps. No SLVT cell is used.
Repair moved 3,658 cells to LVT, so RVT and LVT now share the 17,181 cells
about equally.

==================================  ========  ============
Stage (endpoint)                    Ends      Worst slack
==================================  ========  ============
eta and phi differences             704       \+61.7 ps
dR2 (clamp, square, sum)            480       \+35.6 ps
window test, masked pT              448       \+57.6 ps
row sums (tile output register)     128       \+36.3 ps
input registers                     231       \+248.9 ps
output ports                        128       \+203.9 ps
==================================  ========  ============

The two tight stages are the dR2 stage of each pair and the row sum. Both
are carry chains of full adders. The worst path from the report::

    Startpoint: g_row[0].g_column[2].u_pair.delta_eta[1]$_DFF_P_
    Endpoint: g_row[0].g_column[2].u_pair.distance[14]$_DFF_P_
       121.2 ^ .../delta_eta[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   fanout 10
       438.4 v _21931_/SN (FAx1_ASAP7_75t_L)
       785.9 ^ .../distance[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       821.5   data required time
        35.6   slack (MET)

The clamp and the magnitude take the first 370 ps and the square-and-sum
adder tree the rest. Neither stage needs an RTL change at this point. They
leave about 35 ps for clock skew once the tree is built.

Early sign-off
--------------

``signoff run signoff/iso_tile.toml --early build/iso_tile/place.def`` passed
lock, placement (taps), exceptions and constrained, in both modes. The sdc
check failed in both modes only because the sign-off configuration has no
``[[timing.port]]`` entry yet for the port delays, driver and load that the
constraints set::

    fail input_delay/func: ... no [[timing.port]] gives input_ns (the SDC has [0, 0.4455] ns as written at SS)
    fail driver/func: ... driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail load/func: ... no [[timing.port]] gives load_ff (the SDC has 10)

Not checked yet
---------------

Hold in the shift mode, clock skew, the routed wires and the power grid's
drop are left to the clock tree and routing stages.
