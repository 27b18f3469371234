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
`iso_tile_route`_          clock tree  \+35.2  0.0      \+8.0   --     --        0    17,700      2,733
`iso_tile_route`_          global      \+32.4  0.0      \+8.7   0      --        0    17,858      2,751
                           route
`iso_tile_route`_          final       \+40.7  0.0      \+7.5   0      0         0    17,858      2,751
`iso_tile_signoff`_        sign-off    \+44.7  0.0      \+7.0   --     0         0    17,858      2,733
`iso_top_count`_           synthesis   -3      --       --      --     --        0    29,804      4,958
`iso_top_place`_           placement   \+12.2  0.0      -6.8    0      --        0    44,900      7,061
`iso_top_route`_           clock tree  \+32.3  0.0      \+10.0  --     --        4.2  52,699      7,761
`iso_top_route`_           global      \+24.6  0.0      \+9.5   0      --        6.3  59,289      8,303
                           route
`iso_top_route`_           final       \+45.1  0.0      \+14.0  0      0         6.2  60,231      8,379
`iso_top_signoff`_         sign-off    \+60.0  0.0      \+13.8  0      0         6.2  60,231      8,379
`iso_top_route`_           final,      \+60.9  0.0      \+12.0  0      0         6.2  58,830      --
                           rebuilt
`iso_top_signoff`_         sign-off,   \+67.3  0.0      \+11.9  0      0         6.2  58,830      8,290
                           passing
`iso_top_route`_           final, M6   \+44.4  0.0      \+9.6   --     132       --   --          --
                           at a ninth
`iso_top_route`_           final, new  \+34.9  0.0      \+12.8  0      0         6.2  58,729      8,346
                           grid
`iso_top_signoff`_         sign-off,   \+44.5  0.0      \+12.6  0      0         6.1  59,597      8,346
                           new grid
`iso_tile_eco`_            ECO trial   \+44.7  0.0      \+9.6   --     0         0    18,069      --
`release`_                 release,    \+44.7  0.0      \+7.0   0      0         0    17,858      2,733
                           tile
`release`_                 release,    \+67.3  0.0      \+11.9  0      0         6.2  58,830      8,290
                           top
`release`_                 release     \+44.7  0.0      \+7.0   0      0         0    17,858      2,733
                           1.0, tile
`release`_                 release     \+44.5  0.0      \+12.6  0      0         6.1  59,597      8,346
                           1.0, top
`iso_top_budget`_          placement   \+28.9  0.0      -4.6    --     --        2.9  34,849      --
                           1.1
`iso_top_budget`_          clock tree  \+21.3  0.0      \+10.0  --     --        3.3  37,566      --
                           1.1
`iso_top_budget`_          global      \+47.0  0.0      \+9.8   0      --        3.9  37,745      --
                           route 1.1
`iso_top_budget`_          final 1.1   \+70.3  0.0      \+12.3  0      0         3.9  37,769      --
`iso_top_budget`_          sign-off,   \+78.1  0.0      \+10.5  0      0         3.8  38,637      6,464
                           1.1 layout
`release`_                 release     \+44.7  0.0      \+7.0   0      0         0    17,858      2,733
                           1.1, tile
`release`_                 release     \+78.1  0.0      \+10.5  0      0         3.8  38,637      6,464
                           1.1, top
`iso_top_pt_min_eco`_      ECO 1.2     \+55.1  0.0      \+12.2  0      0         8.8  42,722      --
`iso_top_pt_min_eco`_      sign-off,   \+59.1  0.0      \+11.0  0      0         8.8  42,722      6,991
                           ECO 1.2
`crosstalk`_               bound, top  -336.5  --       -92.9   --     --        3.8  38,637      --
                           1.1
`crosstalk`_               bound, top  -337.9  --       -95.6   --     --        8.8  42,722      --
                           1.2
`crosstalk`_               bound,      -114.7  --       -68.3   --     --        --   --          --
                           trial C
`release`_                 release     \+44.7  0.0      \+7.0   0      0         0    17,858      2,733
                           1.2, tile
`release`_                 release     \+78.1  0.0      \+10.5  0      0         3.8  38,637      6,464
                           1.2, start
`release`_                 release     \+59.1  0.0      \+11.0  0      0         8.8  42,722      6,991
                           1.2, top
`crosstalk_layout`_        top bound   -323.5  --       -56.7   --     --        8.8  42,722      --
                           1.2,
                           settled
`crosstalk_layout`_        tile final  \+35.9  0.0      \+8.9   0      0         0    18,302      2,819
                           att. 1
`crosstalk_layout`_        top final   \+98.0  0.0      \+14.6  9      0         14   41,429      --
                           att. 1
`crosstalk_layout`_        top bound   \+42.1  --       -18.3   --     --        14   41,429      --
                           att. 1
`crosstalk_layout`_        top bound   \+1.4   --       \+0.6   --     --        14   42,081      --
                           att. 2
`crosstalk_layout`_        top final   \+65.4  0.0      \+12.5  144    0         11   43,907      --
                           att. 3
`crosstalk_layout`_        top bound   -6.0    --       -9.8    --     --        11   43,907      --
                           att. 3
`crosstalk_layout`_        flat bound  -2.3    --       -11.4   --     --        --   --          --
                           att. 3
`release`_                 release     \+42.5  0.0      \+9.1   0      0         0    18,302      2,801
                           1.3, tile
`release`_                 release     \+61.9  0.0      \+12.6  0      0         11   44,776      7,200
                           1.3, top
`spares`_                  spares      --      --       --      --     --        0    28          3.3
                           1.4, tile
`spares`_                  spares      --      --       --      --     --        --   826         108.4
                           1.4, top
`crosstalk_layout`_        top repair  \+0.4   --       -58.5   --     --        --   --          --
                           1.4 att. 1
`crosstalk_layout`_        top repair  \+0.1   --       -18.4   --     --        --   --          --
                           1.4 att. 2
`crosstalk_layout`_        top bound   \+0.2   --       \+4.4   --     --        15   45,504      --
                           1.4
`crosstalk_layout`_        flat bound  \+2.9   --       \+2.8   --     --        --   --          --
                           1.4
`release`_                 release     \+53.0  0.0      \+10.5  0      0         0    18,480      2,819
                           1.4, tile
`release`_                 release     \+63.0  0.0      \+13.6  0      0         15   45,504      7,332
                           1.4, top
`reset_timing`_            top bound,  -5.2    --       -6.4    --     --        --   --          --
                           2 rounds
`reset_timing`_            top bound,  -3.5    --       \+5.6   --     --        --   --          --
                           3 rounds
`reset_timing`_            sign-off,   \+61.7  0.0      \+13.4  0      0         10   46,767      7,371
                           timed
                           resets
`crosstalk_tune`_          top bound,  \+5.5   --       \+7.6   --     --        --   46,767      --
                           tune trial
`crosstalk_tune`_          top bound   \+5.7   --       \+7.5   --     --        10   46,767      --
                           1.5
`crosstalk_tune`_          flat bound  \+17.4  --       \+1.1   --     --        --   --          --
                           1.5
`release`_                 release     \+53.0  0.0      \+10.5  0      0         0    18,480      2,819
                           1.5, tile
`release`_                 release     \+61.7  0.0      \+13.4  0      0         10   46,767      7,371
                           1.5, top
=========================  ==========  ======  =======  ======  =====  ========  ===  ==========  ============

.. _iso_tile_count: iso_tile_count.rst
.. _crosstalk_layout: crosstalk_layout.rst
.. _iso_tile_place: iso_tile_place.rst
.. _iso_tile_route: iso_tile_route.rst
.. _iso_tile_signoff: iso_tile_signoff.rst
.. _iso_top_count: iso_top_count.rst
.. _iso_top_place: iso_top_place.rst
.. _iso_top_route: iso_top_route.rst
.. _iso_top_signoff: iso_top_signoff.rst
.. _iso_tile_eco: iso_tile_eco.rst
.. _release: release.rst
.. _iso_top_budget: iso_top_budget.rst
.. _iso_top_pt_min_eco: iso_top_pt_min_eco.rst
.. _crosstalk: crosstalk.rst
.. _spares: spares.rst
.. _reset_timing: reset_timing.rst
.. _crosstalk_tune: crosstalk_tune.rst

The RTL last changed at commit 6d32ce9, after the timed resets of ac1400b:
the assertions there wait for a port copy of the reset. Coverage on this RTL
is 100% of lines and branches in the tile, and 100% of lines and 99.0% of
branches in the top, by the sign-off's coverage check.

Each run was made with the files of the commit below.

=======================  ========  =============================================
Run                      Commit    Files
=======================  ========  =============================================
``iso_tile_count``       2aff6bb   tile RTL and flow through placement
``iso_tile_place``       2aff6bb
``iso_tile_route``       6d92c69   tile flow through GDS and views
``iso_tile_signoff``     6d92c69   layout; the passing run's bench from b2a0246
``iso_top_count``        af9110a   top flow through placement
``iso_top_place``        af9110a
``iso_top_route``        115a1a0   the rows up to the previous sign-off were
                                   made on the same flow with the RTL before
                                   7ff2805; the rebuilt row on 115a1a0
``iso_top_signoff``      115a1a0   the passing fourth whole run; the second,
                                   on the layout before 7ff2805, is the
                                   first sign-off row
``iso_tile_eco``         46c1856   ECO stage on the signed-off tile; not used
                                   by the signed-off layouts
``release``              7110cf3   ``make release`` from a clean checkout; the
                                   layouts equal those of 6d92c69 and 115a1a0;
                                   repeated on 2cfc03e with the stricter own
                                   checks and the top's new views, and on
                                   bfeb2ed with the floorplan checks, with the
                                   same GDS and figures
``iso_top_route``,       fe48fde   the top with the new supply grid; the grid
``iso_top_signoff``                run used the working tree before the
(new grid)                         figures were recorded, and its GDS equals
                                   that of fe48fde byte for byte
``release`` 1.0          4ffec86   ``make release`` from a clean checkout, GDS
                                   equal to the grid run's
``iso_handoff_views``    8e0c183   the checks of the hand-off views from the
                                   working tree, on the views of release 1.0;
                                   again on 702796f, on the 1.1 layout
``iso_top_budget``       aa43e3b   the 1.1 layout; the candidates before it
                                   from the working tree, as the record says
``release`` 1.1          ccc01ac   ``make release`` from a clean checkout, top's
                                   GDS equal to the working tree's build of the
                                   same commit, tile's to release 1.0's
``iso_top_pt_min_eco``   cfd1f59   the ECO on the rebuilt 1.1 top; the
                                   earlier forms of the ECO from the working
                                   tree, as the record says
``crosstalk``            dff5f74   the bound of the 1.1 levels and of the
                                   ECO's top; the trials from the working tree
                                   of 872c0db
``release`` 1.2          dff5f74   ``make release`` from a clean checkout, the
                                   tile's and the start's GDS equal to release
                                   1.1's, the ECO's DEF to the working tree's
``crosstalk_layout``     4455d84   the layouts of the three attempts from the
                                   working tree, as the record says, and the
                                   bound of release 1.0's top
``abstract_route``       b7042f2   the router test on release 1.2's abstract
                                   and its self-test; an earlier version on
                                   the abstract of the layout record's build
``release`` 1.3          ee6f42f   ``make release`` from a clean checkout, both
                                   GDS equal to the layout record's build; a
                                   first run on 90aba96 stopped after its
                                   views failed
``spares``, 1.4 rows of  2546231   the spares stage and the layouts of the
``crosstalk_layout``               release; the two attempts with the port
                                   clock branch from the working tree of
                                   8215781 and 2546231, as the record says
``release`` 1.4          60ff254   ``make release`` from a clean checkout, both
                                   GDS equal to the build that wrote
                                   ``runs/signoff.csv``
``reset_timing``         39e359d   the timed reset RTL and the top's layout;
                                   the first layout from the build of
                                   7cd678e, the second from the working tree
                                   of f07be4a with the change of 93a6bec
``crosstalk_tune``       ef9035e   the tune trial by hand on a copy of the
                                   routed database of 39e359d, with the
                                   stage's script of ef9035e and a hold
                                   target of 14 ps at SS (12 in the flow);
                                   the 1.5 rows from the release run
``release`` 1.5          ef9035e   ``make release`` from a clean checkout; the
                                   tile's GDS equal to release 1.4's
``random_start``         0a28e10   the random start bench and its self-test,
                                   on the RTL and on a faulty copy, from the
                                   working tree; no layout
=======================  ========  =============================================

The synthesis slack is the synthesis tool's own estimate of the layout.
The top's rows rest on the tile's abstract and timing views and on the
SRAM's typical-only view, so they are estimates.
From the clock tree on, clocks are propagated and the port budgets count
from the registers' mean clock arrival; the final row is timed on
extracted wires, and the sign-off row by the sign-off command's own
extraction. Sign-off's cell area leaves out the taps.
Placed cells leave out the 612 taps and end caps. They include the port
buffers and the buffers that timing-driven placement and repair added.
