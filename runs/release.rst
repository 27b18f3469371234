Release runs from a clean checkout
==================================

Release 1.5
-----------

Run: ``make -j2 release THREADS=8`` in a fresh clone of commit ef9035e,
with ``build`` a link to an empty folder. It builds both levels, signs them
off under the release bars, reads the hand-off views back and runs the own
checks, the clock rule check and the crosstalk bound. Its output went
through a filter that stamps each line with the time, but that filter
buffered its input, so the stamps in the log tell only when the lines
arrived; the run started at 15:36 and ended at 18:17, 161 minutes. For most
of it CI ran in a second clone, and an early crosstalk bound, the Liberty
view check and the router test on the same build's layouts in a third.

The tag ``v1.5`` is on the commit that records the run. The commits from
ef9035e to the tag change the run records, the README, the release notes,
the plan, ``tools/README.rst``, a comment in ``flow/iso_top.mk`` and
``signoff/pending``, whose two rows of commit 39e359d's layout they take
out. No stage, own check or sign-off configuration reads any of those, and
every step of the run passed, so the rows judged nothing.

Result: SIGNOFF PASS at both levels under the release bars, and every own
check and check of the views passed::

    SIGNOFF PASS iso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS iso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    VIEW TIMING PASS: iso_tile, every slack within 5 ps of sign-off (largest 1.4 ps)
    VIEW TIMING PASS: iso_top, every slack within 5 ps of sign-off (largest 0.0 ps)
    VIEW ABSTRACT PASS: placed legally, every pin on its own GDS net, every GDS pin in the LEF, the reserved M7 tracks open and every other M7 shape blocked
    VIEW LIBERTY PASS: ss, tt, ff, every port group, scan chain, reset and clock insertion within 3 ps of flat timing (largest 2.4 ps)
    XCHECK PASS
    MEASURE PASS: iso_tile from final, SLVT 0.0%, utilization 62.5%
    MEASURE PASS: iso_top from final, SLVT 10.5%, utilization 70.5%
    FLAT TIMING PASS: tile from final, top from final, every loaded net with parasitics
    check_clock_rule: PASS iso_tile
    check_clock_rule: PASS iso_top
    SCAN FLUSH PASS: iso_tile, 4 chains, from final
    SCAN FLUSH PASS: iso_top, 9 chains, top from final, tile from final
    check_floorplan: build/iso_tile/spares.def: PASS
    check_top_floorplan: build/iso_top/spares.def: PASS
    m7 check: PASS, none of 35247 M7 shapes lies on a reserved track
    REGION LATENCY PASS: 24 regions, 33 cycles
    RESET PATHS PASS
    CROSSTALK PASS: no failing endpoint under the bound in 12 sessions of iso_tile, iso_top, flat
    iso_tile: exit status 0
    iso_top: exit status 0
    views: exit status 0
    checks: exit status 0
    crosstalk: exit status 0

``make release`` ended with exit status 0. The sign-off's lock check passed
in this clone at both levels. The tile's GDS is byte for byte release 1.4's
(``iso_tile.gds`` e98cac34e66d7404...); the top's is 0005889bb2366f71....
The top's netlists after placement, after the tree and after the last repair
round equal those of the build of commit 39e359d byte for byte, and the tune
stage made the five swaps of ``runs/crosstalk_tune.rst``.

The bound's table (``build/checks/crosstalk/crosstalk.txt``), top and flat
rows in func mode:

======  ======  ======  ======  =======  =======  =======
Level   Mode    Corner  Check   Nominal  Bound    Failing
======  ======  ======  ======  =======  =======  =======
top     func    SS      setup   62.5     5.7      0
top     func    FF      hold    13.4     7.5      0
flat    func    SS      setup   53.0     17.4     0
flat    func    FF      hold    10.4     1.1      0
flat    shift   FF      hold    10.8     2.3      0
======  ======  ======  ======  =======  =======  =======

The router test ran on the hand-off abstract of the same build, which is
byte for byte the abstract of commit 39e359d's layout
(``make abstract-route`` with ``ABSTRACT_ROUTE_LEF`` set to it, from the CI
clone)::

    ABSTRACT ROUTE PASS: 330 nets routed on M2 to M7 with no DRC marker and no open, 294 crossing nets each on its own reserved M7 track, 1412 s

CI in a clean clone of ef9035e with an empty HOME: 21 passed, 0 failed,
1,246 s of steps.

After the release run, a sign-off run of the top with ``--record`` on the
same build passed and rewrote the top's rows of ``runs/signoff.csv``, of
which only the power changed (115.355 to 115.354 mW, from the tune stage's
swaps)::

    SIGNOFF PASS iso_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's rows stand, since its layout is unchanged.

==============================  ==============  ==============  ==========
Figure                          Tile            Top             Limit
==============================  ==============  ==============  ==========
Setup slack, func, SS           \+53.0 ps       \+61.7 ps       0
Setup slack, shift, SS          \+2,188.7 ps    \+542.5 ps      0
Hold slack, worst corner        \+10.5 ps (FF)  \+13.4 ps (FF)  0
Clock skew                      13.6 ps         43.0 ps
Port skew                       4.9 ps          27.2 ps         44.6 ps
Placed cells                    18,480          46,767
Power on the workload           5.2 mW          115.4 mW
Static IR drop                  0.20%           1.27%           1%, 2%
==============================  ==============  ==============  ==========


Release 1.4
-----------

Run: ``make -j2 release`` in a fresh clone of the release commit, with
``build`` a link to an empty folder, each line of its output stamped with
the time. It builds both levels, signs them off under the release bars,
reads the hand-off views back and runs the own checks, the clock rule check
and the crosstalk bound.

The release run is that of commit 60ff254 (tag ``v1.4``). It took 69
minutes (4,152 s), beside the router test's self-test on another build and, for its last
15 minutes, beside CI in a third clone.

Result: SIGNOFF PASS at both levels under the release bars, and every own
check and check of the views passed::

    SIGNOFF PASS iso_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS iso_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    VIEW TIMING PASS: iso_tile, every slack within 5 ps of sign-off (largest 1.4 ps)
    VIEW TIMING PASS: iso_top, every slack within 5 ps of sign-off (largest 0.0 ps)
    VIEW ABSTRACT PASS: placed legally, every pin on its own GDS net, every GDS pin in the LEF, the reserved M7 tracks open and every other M7 shape blocked
    VIEW LIBERTY PASS: ss, tt, ff, every port group, scan chain, reset and clock insertion within 3 ps of flat timing (largest 2.4 ps)
    XCHECK PASS
    MEASURE PASS: iso_tile from final, SLVT 0.0%, utilization 62.5%
    MEASURE PASS: iso_top from final, SLVT 15.0%, utilization 70.4%
    FLAT TIMING PASS: tile from final, top from final, every loaded net with parasitics
    check_clock_rule: PASS iso_tile
    check_clock_rule: PASS iso_top
    SCAN FLUSH PASS: iso_tile, 4 chains, from final
    SCAN FLUSH PASS: iso_top, 9 chains, top from final, tile from final
    check_floorplan: build/iso_tile/spares.def: PASS
    check_top_floorplan: build/iso_top/spares.def: PASS
    m7 check: PASS, none of 39474 M7 shapes lies on a reserved track
    REGION LATENCY PASS: 24 regions, 33 cycles
    CROSSTALK PASS: no failing endpoint under the bound in 12 sessions of iso_tile, iso_top, flat
    iso_tile: exit status 0
    iso_top: exit status 0
    views: exit status 0
    checks: exit status 0
    crosstalk: exit status 0

``signoff/pending`` has no row, so nothing is open, and ``make release``
ended with exit status 0. The sign-off's lock check had no locked copy to
compare with from the folder of that clone and reads not applicable there.
It passed in the sign-off run that wrote ``runs/signoff.csv`` and in CI on
the same files. The GDS files are byte for byte those of the
build that wrote ``runs/signoff.csv`` (tile ``iso_tile.gds`` e98cac34e66d7404...,
top ``iso_top.gds`` 5240d364eb03e505...). A clean checkout of ``v1.3``, built to GDS
on the same day (``make iso_tile-gds iso_tile-views``, then ``make
iso_top-gds``), gave both of its GDS files byte for byte (tile
ef1c482b6c3518dc..., top 76694646145d947a...).

The router test ran on the hand-off abstract of the same layout
(``runs/abstract_route.rst``)::

    ABSTRACT ROUTE PASS: 330 nets routed on M2 to M7 with no DRC marker and no open, 294 crossing nets each on its own reserved M7 track, 801 s

Budgets against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's figures unless a row names another source. The 1.3 column is
release 1.3's release run (``runs/crosstalk_layout.rst``, this record), its
clock depth from the rebuilt 1.3 netlist.

==========================================  ==============  ==============
Figure                                      1.3             1.4
==========================================  ==============  ==============
Top: placed cells                           44,776          45,504
Top: placed cells without spares            44,776          44,678
Top: hold cells (``make iso_top-budget``)   5,269           4,692
Top: SLVT share (``make measure``)          11.2%           15.0%
Top: power on the workload                  115.5 mW        116.3 mW
Top: wire length                            563,813 um      570,723 um
Top: clock skew                             49.1 ps         57.2 ps
Top: port skew (bar 44.6 ps)                24.2 ps         28.4 ps
Top: insertion delay at SS                  445 ps          403.6 ps
Top: tree depth, cells port to register     10 to 12        9 to 11
Top: setup, func, SS                        \+61.9 ps       \+63.0 ps
Top: setup, shift, SS                       \+550.9 ps      \+536.8 ps
Top: hold, SS                               \+35.9 ps       \+39.0 ps
Top: hold, FF                               \+12.6 ps       \+13.6 ps
Tile: placed cells                          18,302          18,480
Tile: placed cells without spares           18,302          18,452
Tile: SLVT share                            0%              0%
Tile: power on the workload                 5.22 mW         5.22 mW
Tile: wire length                           84,963 um       84,905 um
Tile: clock skew                            14.0 ps         13.6 ps
Tile: port skew                             5.0 ps          4.9 ps
Tile: insertion delay at SS                 169.3 ps        169.4 ps
Tile: tree depth                            5 to 7          5 to 7
Tile: setup, func, SS                       \+42.5 ps       \+53.0 ps
Tile: hold, FF                              \+9.1 ps        \+10.5 ps
Flat: setup (``make flat-timing``)          \+35.9 ps       \+47.3 ps
Flat: hold                                  \+8.9 ps        \+10.5 ps
==========================================  ==============  ==============

No nominal setup or hold slack fell at any level; the top's shift setup
fell by 14.1 ps, where 537 ps remain. The top's clock skew rose by 8.1 ps
and its port skew by 4.2 ps, both within their bars, with a tree one level
shallower and 41 ps shorter. The tile carries no delay cells in either
release (its hold repair uses buffers), so it has no hold cell row. The
top's hold cells fell by 577 and its cells without spares by 98, and its
SLVT share rose from 11.2% to 15.0%; which stage added the SLVT cells
was not measured.


Release 1.3
-----------

Run: ``make -j2 release`` in a fresh clone of the release commit, with
``build`` a link to an empty folder, each line of its output stamped with
the time. It builds both levels, signs them off under the release bars,
reads the hand-off views back and runs the own checks, the clock rule check
and the crosstalk bound.

The release run is that of commit ee6f42f (tag ``v1.3``). It took 66
minutes (3,975 s).

Result: SIGNOFF PASS at both levels under the release bars::

    SIGNOFF PASS iso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS iso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The checks of the views and the own checks::

    VIEW TIMING PASS: iso_tile, every slack within 5 ps of sign-off (largest 2.5 ps)
    VIEW TIMING PASS: iso_top, every slack within 5 ps of sign-off (largest 0.0 ps)
    VIEW ABSTRACT PASS: placed legally, every pin on its own GDS net, every GDS pin in the LEF, the reserved M7 tracks open and every other M7 shape blocked
    VIEW LIBERTY PASS: ss, tt, ff, every port group, scan chain, reset and clock insertion within 3 ps of flat timing (largest 2.6 ps)
    XCHECK PASS
    MEASURE PASS: iso_tile from final, SLVT 0.0%, utilization 62.1%
    MEASURE PASS: iso_top from final, SLVT 11.2%, utilization 70.3%
    FLAT TIMING PASS: tile from final, top from final, every loaded net with parasitics
    check_clock_rule: PASS iso_tile
    check_clock_rule: PASS iso_top
    SCAN FLUSH PASS: iso_tile, 4 chains, from final
    SCAN FLUSH PASS: iso_top, 9 chains, top from final, tile from final
    check_floorplan: build/iso_tile/place.def: PASS
    check_top_floorplan: build/iso_top/place.def: PASS
    m7 check: PASS, none of 36378 M7 shapes lies on a reserved track
    REGION LATENCY PASS: 24 regions, 33 cycles
    CROSSTALK FAIL
    iso_tile: exit status 0
    iso_top: exit status 0
    views: exit status 0
    checks: exit status 0
    crosstalk: exit status 2, open: listed in signoff/pending

The crosstalk bound stood in ``signoff/pending`` at the release commit, so
the run reports it as open, and under the release bars ``make release``
ended with exit status 2. The release is therefore not signed off in full.
The bound's table (``build/checks/crosstalk/crosstalk.txt``), the tile, top
and flat rows of ``runs/crosstalk_layout.rst``, came out the same as on the
layout record's build. The tile meets it. The top fails it on 17 port
endpoints and the flat top on 38:

======  ======  ======  ======  =======  =======  =======  ========
Level   Mode    Corner  Check   Nominal  Bound    Failing  At ports
======  ======  ======  ======  =======  =======  =======  ========
top     func    SS      setup   60.3     -6.0     4        4
top     func    FF      hold    12.7     -9.8     6        6
top     shift   FF      hold    12.7     -9.7     7        7
flat    func    SS      setup   42.5     -2.3     1        1
flat    func    FF      hold    9.1      -11.4    19       6
flat    shift   FF      hold    11.6     -11.3    18       5
======  ======  ======  ======  =======  =======  =======  ========

The GDS files are byte for byte those of the first run and of the layout
record's build (tile ``iso_tile.gds`` ef1c482b6c3518dc..., top
``iso_top.gds`` 76694646145d947a...). A clean checkout of ``v1.2``, built to
GDS on the same day (``make iso_tile-gds iso_tile-views``, then ``make
iso_top-gds iso_top_pt_min-gds``, 193 s), gave its three GDS files byte for
byte: the tile fb1f9c147cc75f45..., the start ed60e6d7892befdd... and the
ECO's top 269e81ab067277eb.... Its sign-off was not rerun, since the locked
bench is now 1.3's.

==============================  ==============  ==============  ==========
Figure                          Tile            Top             Limit
==============================  ==============  ==============  ==========
Setup slack, func, SS           \+42.5 ps       \+61.9 ps       0
Setup slack, shift, SS          \+2,164.2 ps    \+550.9 ps      0
Hold slack, worst corner        \+9.1 ps (FF)   \+12.6 ps (FF)  0
Clock skew                      14.0 ps         49.1 ps
Port skew                       5.0 ps          24.2 ps         44.6 ps
Placed cells                    18,302          44,776
Power on the workload           5.2 mW          115.5 mW
Static IR drop                  0.19%           1.39%           1%, 2%
==============================  ==============  ==============  ==========


A first run, on commit 90aba96, was stopped after its views failed. It had
given SIGNOFF PASS at both levels and passed every own check that it reached,
with layouts byte for byte those of the second run::

    SIGNOFF PASS iso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS iso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    VIEW LIBERTY FAIL: 6 problems
    view_liberty: error: ss scan1 in setup: a path on one side only

The Liberty check found no flat path from ``scan_in[1]``, whose chain now
starts at a flop behind a clock gate. Its shift budgets held the scan enable
at 1, and OpenSTA passes no clock through a clock gate whose scan enable is
held at 1, while the view, written by the layout tool, kept the arc. Commit
ee6f42f leaves the scan enable free in the check's budgets. On the first
run's views the check then passed, every chain within 2.6 ps. The first run
was stopped during its crosstalk bound, and the second started from a clean
clone of ee6f42f.

Release 1.2
-----------

Run: ``make -j2 release`` in a fresh clone of commit dff5f74, with ``build``
a link to an empty folder, each line of its output stamped with the time. It
builds the tile, the frozen 1.1 top as the ECO's start, and the ECO, then
signs off the tile, the start and the ECO's top under the release bars,
reads the hand-off views back, and runs the own checks of both tops, the
endpoint comparison and the crosstalk bound at 1.1 and at 1.2. It took
149 minutes, the first 21 of them beside a CI run in another clone (20 passed,
0 failed, in 1,267 s).

Result: SIGNOFF PASS at all three levels under the release bars::

    SIGNOFF PASS iso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS iso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS iso_top_pt_min: 31 passed; not applicable: antenna, rebuilt, faults

The own checks and the checks of the views::

    abstract m7: PASS, 147 M7 obstruction strips over the engine's tracks, none of 98 M7 pin shapes on a reserved track
    VIEW TIMING PASS: iso_tile, every slack within 5 ps of sign-off (largest 3.9 ps)
    VIEW TIMING FAIL: iso_top, 1 problems
    VIEW ABSTRACT PASS: placed legally, every pin on its own GDS net, every GDS pin in the LEF, the reserved M7 tracks open and every other M7 shape blocked
    VIEW LIBERTY PASS: ss, tt, ff, every port group within 3 ps of flat timing (largest 0.7 ps)
    XCHECK PASS
    MEASURE PASS: iso_tile from final, SLVT 0.0%, utilization 60.6%
    MEASURE PASS: iso_top from final, SLVT 3.8%, utilization 69.4%
    FLAT TIMING PASS: tile from final, top from final
    SCAN FLUSH PASS: iso_tile, 4 chains, from final
    SCAN FLUSH PASS: iso_top, 9 chains, top from final, tile from final
    check_floorplan: build/iso_tile/place.def: PASS
    check_top_floorplan: build/iso_top/place.def: PASS
    m7 check: PASS, none of 17520 M7 shapes lies on a reserved track
    REGION LATENCY PASS: 24 regions, 33 cycles
    ENDPOINT COMPARE FAIL
    CROSSTALK FAIL
    CROSSTALK FAIL
    XCHECK PASS
    SCAN FLUSH PASS: iso_top, 9 chains, top from final, tile from final
    MEASURE PASS: iso_top from final, SLVT 8.8%, utilization 70.0%
    FLAT TIMING PASS: tile from final, top from final
    check_top_floorplan: build/eco/pt_min/iso_top/final.def: PASS
    m7 check: PASS, none of 25151 M7 shapes lies on a reserved track
    REGION LATENCY PASS: 24 regions, 33 cycles
    iso_tile: exit status 0
    iso_top: exit status 0
    iso_top_pt_min: exit status 0
    views: exit status 2
    checks: exit status 0
    endpoint-compare: exit status 2, open: listed in signoff/pending
    crosstalk: exit status 2, open: listed in signoff/pending
    crosstalk-pt_min: exit status 2, open: listed in signoff/pending
    checks-pt_min: exit status 0

Three of them fail, so the release is not signed off in full, and ``make
release`` ended with exit status 2. The endpoint comparison
(``iso_top_pt_min_eco.rst``) and the crosstalk bound at both releases
(``crosstalk.rst``) stood in ``signoff/pending`` at the release commit, so
the run reports them as open. The view timing check of the top failed on
func setup at FF, 6.8 ps from sign-off on one port path against a tolerance
of 5 ps. Its pending row, which gives the cause, was written after the run.

The tile's GDS is byte for byte that of release 1.1 (``iso_tile.gds``
fb1f9c147cc75f45...), and so is the start's (``iso_top.gds``
ed60e6d7892befdd...). The ECO's DEF equals the working tree's build of
commit cfd1f59, on which the ECO's record ran. A clean checkout of ``v1.1``,
built to GDS on the same day (``make iso_tile-gds iso_tile-views`` and then
``make iso_top-gds``, 218 s), gave both GDS files byte for byte as well.

==============================  ==============  ==============  ==============  ==========
Figure                          Tile            Start (1.1)     Top (1.2)       Limit
==============================  ==============  ==============  ==============  ==========
Setup slack, func, SS           \+44.7 ps       \+78.1 ps       \+59.1 ps       0
Setup slack, shift, SS          \+2,229.8 ps    \+363.0 ps      \+348.9 ps      0
Hold slack, worst corner        \+7.0 ps (FF)   \+10.5 ps (FF)  \+11.0 ps (FF)  0
Clock skew                      13.6 ps         22.6 ps         119.9 ps
Port skew                       4.9 ps          11.9 ps         15.1 ps         44.6 ps
Clock latency                   169 ps          431 ps          443 ps
Static IR drop                  0.21%           1.18%           1.21%           1%, 2%
Power on the workload           8.0 mW          141.2 mW        137.6 mW
Placed cells                    17,858          38,637          42,722
Cell area                       2,733 um2       6,464 um2       6,991 um2
DRC markers in judged rules     0               0               0               0
Lines, branches covered         100%, 100%      100%, 98.9%     100%, 99.0%     90%
Mutants caught, all, control    100%, 80%       96.7%, 95.0%    96.7%, 95.0%    85%, 70%
Start cells kept (ECO)                                          99.70%          95%
==============================  ==============  ==============  ==============  ==========

The top's power and IR drop are estimates. The top of 1.2 is timed and
powered on the patched bench's workload, with nonzero least values in some
regions. The ECO's frozen check found 4,151 cells added, 66 removed, 35
resized, 16 moved and 5,693 nets routed again, all of them within the
``except`` list of its configuration.

Release 1.1
-----------

Run: ``make -j2 release`` in a fresh clone of commit ccc01ac, with ``build``
a link to an empty folder, as for release 1.0 below. It now also runs the
checks of the hand-off views after both sign-offs, on the sign-off's own
figures. It took 51 minutes, the first 12 of them beside a CI run in another
clone.

Result: SIGNOFF PASS at both levels under the release bars, the checks of
the views passed, and every own check passed::

    SIGNOFF PASS iso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS iso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    VIEW TIMING PASS: iso_tile, every slack within 5 ps of sign-off (largest 3.9 ps)
    VIEW TIMING PASS: iso_top, every slack within 5 ps of sign-off (largest 4.6 ps)
    VIEW ABSTRACT PASS: placed legally, every pin on its own GDS net, every GDS pin in the LEF, the reserved M7 tracks open and every other M7 shape blocked
    VIEW LIBERTY PASS: ss, tt, ff, every port group within 3 ps of flat timing (largest 0.8 ps)
    abstract m7: PASS, 147 M7 obstruction strips over the engine's tracks, none of 98 M7 pin shapes on a reserved track
    XCHECK PASS
    MEASURE PASS: iso_tile from final, SLVT 0.0%, utilization 60.6%
    MEASURE PASS: iso_top from final, SLVT 3.8%, utilization 69.4%
    FLAT TIMING PASS: tile from final, top from final
    SCAN FLUSH PASS: iso_tile, 4 chains, from final
    SCAN FLUSH PASS: iso_top, 9 chains, top from final, tile from final
    check_floorplan: build/iso_tile/place.def: PASS
    check_top_floorplan: build/iso_top/place.def: PASS
    m7 check: PASS, none of 17520 M7 shapes lies on a reserved track
    REGION LATENCY PASS: 24 regions, 33 cycles
    iso_tile: exit status 0
    iso_top: exit status 0
    views: exit status 0
    checks: exit status 0

The tile's GDS is byte for byte that of release 1.0 (``iso_tile.gds``
fb1f9c147cc75f45...). The top's (``iso_top.gds`` ed60e6d7892befdd...) equals
the build of the same commit in the working tree, on which the candidate
runs of ``runs/iso_top_budget.rst`` and the checks of the views in
``runs/iso_handoff_views.rst`` ran. The picture of this layout is
``iso_top_budget.png``.

==============================  ==============  ==============  ==========
Figure                          Tile            Top             Limit
==============================  ==============  ==============  ==========
Setup slack, func, SS           \+44.7 ps       \+78.1 ps       0
Setup slack, shift, SS          \+2,229.8 ps    \+363.0 ps      0
Hold slack, worst corner        \+7.0 ps (FF)   \+10.5 ps (FF)  0
Clock skew                      13.6 ps         22.6 ps
Port skew                       4.9 ps          11.9 ps         44.6 ps
Clock latency                   169 ps          431 ps
Static IR drop                  0.21%           1.18%           1%, 2%
Die area                        4,776.6 um2     83,381.9 um2    goals
Power on the workload           8.0 mW          141.2 mW
Placed cells                    17,858          38,637
Cell area                       2,733 um2       6,464 um2
Utilization                     60.6%           69.4%
Router violations               0               0               0
DRC markers in judged rules     0               0               0
Lines, branches covered         100%, 100%      100%, 98.9%     90%
Mutants caught, all, control    100%, 80%       96.7%, 95.0%    85%, 70%
==============================  ==============  ==============  ==========

The top's power and IR drop are estimates, as in 1.0. Of the top's
141.2 mW, the tiles and memories take 117.5 mW and the top's own logic
23.7 mW. The DRC deck ran on 175 of the top's 874 windows, and 76,520
markers in rules that the kit's stock blocks break too are not judged. The
own checks measured a flat timing of setup +40.7 ps at SS and hold +10.5 ps
at FF, and clock insertion at the top's registers of 396 to 437 ps at SS
and 230 to 259 ps at FF.

A copy of the configuration with the chip's feed at three rows (written by
``scripts/power_sources.py --rows 3``), run with ``--only power,ir`` on the
same layout in the working tree, gave::

    drop/VDD 1.5543 % (at most 2), 10.9 mV at input20527 (370.683, 183.87)
    drop/VSS 1.4973 % (at most 2), 10.5 mV at u_part_buffer.u_sram_a1.u_macro_clock_buffer (159.192, 184.14)

The checkout of ``v1.0`` was rebuilt the same day from a fresh clone with
``make -j2 release``: SIGNOFF PASS at both levels and every own check
passed in 51 minutes, with both GDS files byte for byte those of release
1.0.

Not run: the DRC deck ran only on the windows that the sign-off draws, and
the flow's ``make lvs`` was not used.

Release 1.0
-----------

Run: ``make -j2 release`` in a fresh clone of commit 4ffec86, with ``build``
a link to an empty folder. ``make release`` is ``make signoff`` with the
sign-off's release bars, under which any open item fails: both levels from
synthesis to GDS and views, the tile's sign-off (``-j 4``) while the top is
built, the top's sign-off (``-j 8``), then the own checks. It took 55
minutes, the first 12 of them beside a CI run in another clone.

Result: SIGNOFF PASS at both levels under the release bars, and every own
check passed::

    abstract m7: PASS, 147 M7 obstruction strips over the engine's tracks, none of 98 M7 pin shapes on a reserved track
    SIGNOFF PASS iso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS iso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    XCHECK PASS
    MEASURE PASS: iso_tile from final, SLVT 0.0%, utilization 60.6%
    MEASURE PASS: iso_top from final, SLVT 6.1%, utilization 71.7%
    FLAT TIMING PASS: tile from final, top from final
    SCAN FLUSH PASS: iso_tile, 4 chains, from final
    SCAN FLUSH PASS: iso_top, 9 chains, top from final, tile from final
    check_floorplan: build/iso_tile/place.def: PASS
    check_top_floorplan: build/iso_top/place.def: PASS
    m7 check: PASS, none of 16025 M7 shapes lies on a reserved track
    REGION LATENCY PASS: 24 regions, 33 cycles
    iso_tile: exit status 0
    iso_top: exit status 0
    checks: exit status 0

The GDS of both levels is byte for byte that of the grid run in the working
tree (``iso_tile.gds`` fb1f9c147cc75f45..., as in every earlier release run,
and ``iso_top.gds`` 90e039310504ba09...), so the sign-off figures equal the
grid run's (``runs/iso_top_signoff.rst``), and the pictures in this folder
show these layouts.

==============================  ==============  ==============  ==========
Figure                          Tile            Top             Limit
==============================  ==============  ==============  ==========
Setup slack, func, SS           \+44.7 ps       \+44.5 ps       0
Setup slack, shift, SS          \+2,229.8 ps    \+302.2 ps      0
Hold slack, worst corner        \+7.0 ps (FF)   \+12.6 ps (FF)  0
Clock skew                      13.6 ps         46.0 ps
Port skew                       4.9 ps          16.3 ps         44.6 ps
Clock latency                   169 ps          437 ps
Static IR drop                  0.21%           1.43%           1%, 2%
Die area                        4,776.6 um2     83,381.9 um2    goals
Power on the workload           8.0 mW          145.3 mW
Placed cells                    17,858          59,597
Cell area                       2,733 um2       8,346 um2
Utilization                     60.6%           71.7%
Router violations               0               0               0
DRC markers in judged rules     0               0               0
Lines, branches covered         100%, 100%      100%, 98.9%     90%
Mutants caught, all, control    100%, 80%       96.7%, 95.0%    85%, 70%
==============================  ==============  ==============  ==========

The top's power and IR drop are estimates, since the SRAM has a typical
view only and each SRAM counts 3.5 mW on top of it. The IR drop is fed at
four rows of the chip's assumed strap crossings (``runs/iso_top_ir.rst``).
The tile's mutant figures count the top's bench alone, as a release does.

Not run: the DRC deck ran only on the windows that the sign-off draws, and
the flow's ``make lvs`` was not used. The sign-off's lvs traced the GDS to
the cells' pins, since the kit has no LVS deck.

``make release`` builds the hand-off views on its way, since each level's
sign-off follows its ``make handoff`` step. After the run,
``build/handoff/`` held for each level::

    iso_tile: iso_tile.gds, iso_tile.lef, iso_tile_ss.lib, iso_tile_tt.lib, iso_tile_ff.lib,
              iso_tile.v, iso_tile.spef, iso_tile_func.sdc, iso_tile_shift.sdc
    iso_top:  iso_top.gds (99.3 MB, with the tiles), iso_top.lef, iso_top_ss.lib, iso_top_tt.lib,
              iso_top_ff.lib, iso_top.v, iso_top.spef, iso_top_func.sdc, iso_top_shift.sdc

Runs on the first grid
----------------------

Run: ``make -j2 release`` in a fresh clone of commit 7110cf3, with ``build``
a link to an empty folder. ``make release`` is ``make signoff`` with the
sign-off's release bars, under which any open item fails. It took 80
minutes on this machine: both levels from synthesis to GDS and views, the
tile's sign-off (with ``-j 4``) while the top was built, the top's sign-off
(``-j 8``), then the own checks.

Result: SIGNOFF PASS at both levels under the release bars, and every own
check passed::

    SIGNOFF PASS iso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS iso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    XCHECK PASS
    MEASURE PASS: iso_tile from final, SLVT 0.0%, utilization 60.6%
    MEASURE PASS: iso_top from final, SLVT 6.2%, utilization 71.6%
    FLAT TIMING PASS: tile from final, top from final
    SCAN FLUSH PASS: iso_tile, 4 chains
    SCAN FLUSH PASS: iso_top, 9 chains
    m7 check: PASS, none of 17311 M7 shapes lies on a reserved track
    REGION LATENCY PASS: 24 regions, 33 cycles
    iso_tile: exit status 0
    iso_top: exit status 0
    checks: exit status 0

The GDS of each level is byte for byte the one built earlier in the working
tree (``iso_tile.gds`` fb1f9c147cc75f45..., ``iso_top.gds``
004a23fd18effe01...), so the layouts are those of commits 6d92c69 (tile) and
115a1a0 (top). Commits after
115a1a0 changed the tile's bench and sign-off configuration, the top's IR
feed points (``runs/iso_top_ir.rst``), the make rules around sign-off and
the ECO stage, none of which is an input of a layout stage.

Second run
~~~~~~~~~~

The run was repeated in a fresh clone of commit 2cfc03e, after ``make
signoff`` was changed to keep going past a failing step, the own checks were
made stricter (``runs/checks.rst``), and the top gained Liberty views and an
abstract with the reserved M7 tracks open. It took 72 minutes, most of it
the two sign-off runs, since the layout stages repeat exactly. It gave the
same result, GDS and figures::

    SIGNOFF PASS iso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS iso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    abstract m7: PASS, 147 M7 obstruction strips over the engine's tracks, none of 74 M7 pin shapes on a reserved track
    XCHECK PASS
    MEASURE PASS: iso_tile from final, SLVT 0.0%, utilization 60.6%
    MEASURE PASS: iso_top from final, SLVT 6.2%, utilization 71.6%
    FLAT TIMING PASS: tile from final, top from final
    SCAN FLUSH PASS: iso_tile, 4 chains, from final
    SCAN FLUSH PASS: iso_top, 9 chains, top from final, tile from final
    m7 check: PASS, none of 17311 M7 shapes lies on a reserved track
    REGION LATENCY PASS: 24 regions, 33 cycles
    iso_tile: exit status 0
    iso_top: exit status 0
    checks: exit status 0

A third run, in a fresh clone of commit bfeb2ed, came after CI began to
place the top and ``make checks`` took in the floorplan checks of both
placed levels. It took 72 minutes beside a CI run and gave the same
verdicts, GDS and figures, and the floorplan checks passed too::

    check_floorplan: build/iso_tile/place.def: PASS
    check_top_floorplan: build/iso_top/place.def: PASS

The top's Liberty views, written from the final database at each corner,
report a worst slack inside the top of +60.8 ps setup and +33.2 ps hold at
SS, and +10.7 ps hold at FF, on the layout tool's own extraction.

Figures of the first grid
~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ==============  ==============  ==========
Figure                          Tile            Top             Limit
==============================  ==============  ==============  ==========
Setup slack, func, SS           \+44.7 ps       \+67.3 ps       0
Setup slack, shift, SS          \+2,229.8 ps    \+262.6 ps      0
Hold slack, worst corner        \+7.0 ps (FF)   \+11.9 ps (FF)  0
Clock skew                      13.6 ps         30.5 ps
Port skew                       4.9 ps          18.0 ps         44.6 ps
Clock latency                   169 ps          409 ps
Static IR drop                  0.21%           1.91%           1%, 2%
Power on the workload           8.0 mW          145.5 mW
Placed cells                    17,858          58,830
Cell area                       2,733 um2       8,290 um2
Utilization                     60.6%           71.6%
Router violations               0               0               0
DRC markers in judged rules     0               0               0
Lines, branches covered         100%, 100%      100%, 98.9%     90%
Mutants caught, all, control    100%, 80%       96.7%, 95.0%    85%, 70%
==============================  ==============  ==============  ==========

The top's power and IR drop are estimates, since the SRAM has a typical
view only and each SRAM counts 3.5 mW on top of it. The top's IR drop is
fed at the chip's assumed strap crossings, not over
the whole M7 straps (``runs/iso_top_ir.rst``). The tile's mutant figures
count the top's bench alone, as a release does; with the tile's own bench
beside it, all 30 and 20 of 20 are caught (``runs/iso_tile_signoff.rst``).
The DRC deck ran on 36 of the tile's 50 windows and 175 of the top's 874;
12,280 and 68,159 markers in rules that the kit's stock blocks break too
are not judged.

The own checks measured a flat timing across both levels of setup +40.7
ps at SS and hold +10.5 ps at FF in both modes, and a region latency of 33
cycles for each of the 24 regions of the sustained run on the RTL and on
the routed netlist (``runs/region_latency.rst``).

Not run on the first grid
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC windows are drawn: the deck did not run on the other windows
of either level. The flow's ``make lvs`` was not used; the sign-off's own
lvs traced the GDS to the cells' pins, since the kit has no LVS deck.
