Chip routes over the top's abstract
===================================

``make abstract-route`` places the top's abstract in a small chip of its own
and routes that chip with OpenROAD's router, as the chip's router would read
the block (``flow/abstract_route.mk``, ``scripts/abstract_route.py``,
``scripts/abstract_route.tcl``). The abstract is the hand-off's
``iso_top.lef`` unless ``ABSTRACT_ROUTE_LEF`` names another. This record
has the run on release 1.2's abstract, which fails, and the self-test.

The chip
--------

The engine sits on the die's south edge with 17.28 um of die west, north and
east of it, so the die is 486.054 x 201.96 um. The margin is a multiple of
the site width and of the M5 and M7 pitches, so the engine's tracks are the
chip's own. The router uses M2 to M7 alone (``global_route``, then
``detailed_route`` with at most two passes, two threads).

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Ends
   * - Crossing
     - 294
     - Tracks 0 and 15 of each of the 147 groups of 48. Each has an M7 pin
       0.032 x 0.256 um on its track at the engine's south edge, inside
       the outline, and another at the die's north edge.
   * - To engine pins, direct
     - 12
     - A chip pin on the die's edge in line with the engine pin, on the
       engine pin's layer
   * - To engine pins, buffered
     - 24
     - The engine pin to a ``BUFx2_ASAP7_75t_R`` placed near it, and the
       buffer to a chip pin

The engine has 1,026 signal pins on its north edge, 130 on its west edge,
169 on its east edge and none on its south edge. Eight are taken on each
edge that has pins, spread evenly along it, every other one through a
buffer.

The south pin of a crossing net stands for the route of an engine that
abuts from the south. From it the only way north is up its track through
the engine, since the abstract blocks M1 to M6 over the whole outline. The
die's north corners are blocked on every routing layer, so no route passes
around the engine through the side margins either. On M7 the corner
blockages stop 0.096 um short of the engine so that track 0 keeps its
spacing to wide metal, and that gap is too narrow for another wire.

The global router merges a block's obstructions on a layer into one box,
so it sees M7 closed over the whole engine and reports an overflow of
92,357. It runs without its overflow passes, and each crossing net is then
guided along its own track, on the gcell column of the track and one column
either side. The detailed router reads the abstract's strips as they are.
A first version read the engine as a plain cell in the global router, which
then takes the strips one by one. It still gave 6 of the 294 nets guides
that jog sideways at the engine's south edge, where the 0.57 um gcells
straddle the 1.024 um strips, and the detailed router followed them into
38 shorts on M2 to M6.

The check fails on any of these:

- a marker in the detailed router's DRC report, shorts included, or a
  report that holds fewer markers than the router's last pass counted;
- a net of the chip that is missing from the routed DEF, unrouted, or open,
  which the check traces from the routed wires, vias and patches to the
  shapes of the chip pins, engine pins and buffer pins;
- an M7 shape of any net inside the outline on a track other than 0 to 15
  of its group, counting from the engine's west edge (first track 0.016 um
  in, pitch 0.064 um);
- a crossing net that leaves its own track inside the outline, has a shape
  below M7 there, or does not run on M7 from the south edge to the north
  edge;
- a missing file, an error in the router's log, a line of its reports that
  the check cannot read, a crash, or a time-out after 3 hours.

Release 1.2
-----------

The abstract of release 1.2 as handed off fails, in 27 minutes::

   abstract route: detailed route: 59680 um of wire, 98 vias, violations after each pass 293, 293
   abstract route: drc: 293 markers in route.drc.rpt, 0 shorts, 293 Metal Spacing
   abstract route: nets: 330 in the routed DEF, 0 unrouted, 0 open
   abstract route: crossing: 294 nets, 0 off their own track, 0 not across, 0 shapes below M7 inside the outline, 0 M7 shapes off the reserved tracks
   abstract route: error: Metal Spacing of inst:u_engine net:cross_96 at (23.3920, 0.1960) - (23.4240, 184.6800) on Layer M7
   ABSTRACT ROUTE FAIL: 11 problems after 1622 s

Every crossing net but ``cross_0`` has a spacing marker against the
engine's M7 obstruction along the whole height of the engine, and
``cross_0`` has no strip west of it. Every net is routed, joined and on its
own track. The abstract's strips are 2.016 um wide and end 0.032 um from
the wires on tracks 0 and 15. The kit's technology LEF sets
``USEMINSPACING OBS OFF``, so a router measures an obstruction at its drawn
width, and its M7 spacing table asks 0.072 um from metal wider than
0.033 um. Tracks 1 to 14 lie 0.096 um or more from the strips, and the
same run with the crossing nets on tracks 1 and 14 passes
(``--group-tracks 1 14``, 12 minutes).

The engine's own M7 keeps further away than that. In the 1.2 top's final
DEF no M7 shape lies on tracks 16 or 47: its nearest signal wires are on
tracks 17 and 46, 0.096 um from the reserved wires (2,564 shapes), and its
0.544 um supply straps are 0.16 um from them. The strips, drawn up to the
edges of tracks 16 and 47, overstate the engine's metal.
``DESIGNRULEWIDTH 0.032`` on the abstract's M7 obstruction lets a router
measure the strips as wire of minimum width, which the layout meets with
room to spare. ``scripts/abstract_m7.py`` writes that obstruction and does
not add it yet. With it the same chip routes clean, as the self-test's
first case shows.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Crossing tracks
     - DRC markers
     - Opens
     - Crossing nets off their track
     - Verdict
     - Time
   * - 1.2 as handed off
     - 0 and 15
     - 293
     - 0
     - 0
     - FAIL
     - 27 min
   * - 1.2 as handed off
     - 1 and 14
     - 0
     - 0
     - 0
     - PASS
     - 12 min
   * - 1.2, M7 obstruction at ``DESIGNRULEWIDTH 0.032``
     - 0 and 15
     - 0
     - 0
     - 0
     - PASS
     - 13 min

Each passing chip has 59,680 um of wire and 98 vias, and the detailed router
found no violation after its first pass.

Release 1.3
-----------

Release 1.3's abstract has the same strips, drawn the same way by
``scripts/abstract_m7.py``. An earlier version of the check ran on it (the
hand-off abstract of the layout record's build, equal to the release's),
while the check was written. That version read the engine as a plain cell
in the global router, and failed in 2,452 s with 333 markers: 293 of M7
spacing against the strips, as on 1.2, and 38 shorts on M2 to M6 where 6
crossing nets followed guides that jogged at the engine's south edge. The
shorts came from that version's guides, which the check no longer gives.
The final check was not run on 1.3's abstract before the release landed.
The same earlier version passed on 1.3's abstract with the M7 obstruction
at ``DESIGNRULEWIDTH 0.032`` (805 s).

Self-test
---------

``make abstract-route-selftest`` writes three abstracts from the one it is
given and runs the check on each. The first is the abstract with its M7
obstruction at ``DESIGNRULEWIDTH 0.032``, which must pass. The other two
are written from that one: M7 blocked over the whole outline, and the open
strips moved one track east. Both must fail with a routed result.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - What the check found
     - Router time
   * - M7 at ``DESIGNRULEWIDTH 0.032``
     - pass, as it must
     - 330 nets, no marker, 294 crossing nets on their own tracks
     - 13 min
   * - M7 blocked whole
     - fail, as it must
     - 93,630 violations after the second pass, 294 crossing nets not
       across on M7
     - 62 min
   * - Strips one track east
     - fail, as it must
     - 2,292 violations after the second pass, 934 shorts, 146 crossing
       nets off their own track, 136 M7 shapes off the reserved tracks
     - 27 min

The whole self-test took 104 minutes. The detailed router's report lists at
most 10,000 markers of one type, so in the blocked case it held 39,247 of
the 93,630, which the check also reports.

Left out
--------

- Every reserved track of a group at once. The check routes two of the 16
  in each group, the two at the strips' edges, which is where a shift of
  the strips shows.
- Timing and crosstalk of chip wires over the engine.
- M8 and M9, which the engine leaves free.
- The supply connection to the engine's M7 straps.
- Other routers than OpenROAD's, and the engine's layout itself, which
  ``make view-abstract`` compares with the abstract.

After release 1.3: the obstruction read at wire width
=====================================================

scripts/abstract_m7.py now writes ``LAYER M7 DESIGNRULEWIDTH 0.032 ;`` on the
abstract's M7 obstruction, so a router keeps from the strips the spacing of
a 0.032 um wire, the same spacing that the engine's own M7 keeps from the
reserved tracks, and not the wide-metal spacing of a 2.016 um strip. The
strips themselves are unchanged: 147 strips over tracks 16 to 47 of each
group, and none of the 98 M7 pin shapes on a reserved track (the script's
own check, on the layout rebuilt from tag v1.3 on a new machine, whose
GDS files equal release 1.3's: tile ef1c482b…, top 76694646…).

Run on that rebuilt layout's hand-off abstract, written by this version
(make handoff, make view-abstract, make abstract-route, 8 threads for the
layout, 2 for the router):

- view-abstract: VIEW ABSTRACT PASS, the reserved M7 tracks open and every
  other M7 shape blocked;
- abstract-route: ABSTRACT ROUTE PASS, 330 nets routed on M2 to M7 with no
  DRC marker and no open, 294 crossing nets each on its own reserved M7
  track, 852 s.

The abstract-route row is taken out of signoff/pending. Not rerun: the
self-test (about 104 minutes), whose failing cases, M7 closed and strips
a track east, were last seen failing on release 1.2's abstract; and the
test on a release 1.4 abstract, since no 1.4 layout exists yet.

Release 1.4
===========

The test ran on the hand-off abstract of the 1.4 layout (the build that
wrote ``runs/signoff.csv``, whose GDS files equal the release run's), with
the obstruction at wire width, 2 router threads::

    abstract m7: PASS, 147 M7 obstruction strips over the engine's tracks, read at DESIGNRULEWIDTH 0.032 um, none of 98 M7 pin shapes on a reserved track
    VIEW ABSTRACT PASS: placed legally, every pin on its own GDS net, every GDS pin in the LEF, the reserved M7 tracks open and every other M7 shape blocked
    ABSTRACT ROUTE PASS: 330 nets routed on M2 to M7 with no DRC marker and no open, 294 crossing nets each on its own reserved M7 track, 801 s

``make abstract-route-selftest`` on the same abstract::

    ABSTRACT ROUTE PASS: 330 nets routed on M2 to M7 with no DRC marker and no open, 294 crossing nets each on its own reserved M7 track, 778 s
    abstract route: selftest rule_width: passed, as it must
    ABSTRACT ROUTE FAIL: 10771 problems after 3854 s
    abstract route: selftest blocked: failed, as it must
    ABSTRACT ROUTE FAIL: 443 problems after 1759 s
    abstract route: selftest shifted: failed, as it must
    ABSTRACT ROUTE SELFTEST PASS: the check passed on the abstract read at wire width and failed on blocked, shifted

The self-test took 107 minutes, most of them in the blocked case, beside
the release run.
