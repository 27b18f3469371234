Runs
====

Each row is a run that decided something. Timing is setup at the SS corner
(0.63 V, 100 C) with 5% derates and 27 ps of uncertainty, on estimated
wires and ideal clocks until the clock tree is built. Overflow and DRC
counts come with routing.

=========================  ==========  ======  =======  ======  =====  ========  ===  ==========  ============
Run                        Stage       WNS ps  TNS ps   Hold    Over-  DRC       SL-  Cells       Area um2
                                                        ps, FF  flow             VT
=========================  ==========  ======  =======  ======  =====  ========  ===  ==========  ============
`iso_tile_count`_          synthesis   \+ 3    --       --      --     --        0    16,105      2,312
`iso_tile_place`_          placement   \+35.6  0.0      \+1.1   --     --        0    17,181      2,674
`iso_top_count`_           synthesis   -3      --       --      --     --        0    29,804      4,958
`iso_top_place`_           placement   \+12.2  0.0      -6.8    0      --        0    44,900      7,061
=========================  ==========  ======  =======  ======  =====  ========  ===  ==========  ============

.. _iso_tile_count: iso_tile_count.rst
.. _iso_tile_place: iso_tile_place.rst
.. _iso_top_count: iso_top_count.rst
.. _iso_top_place: iso_top_place.rst

The synthesis slack is the synthesis tool's own estimate of the layout.
Placed cells leave out the 612 taps and end caps. They include the port
buffers and the buffers that timing-driven placement and repair added.
