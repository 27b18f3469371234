Router test of the top's abstract
=================================

A chip router must be able to cross the engine on the reserved M7 tracks and
reach its pins from the edges that have them. ``make abstract-route``
(``scripts/abstract_route.py`` and ``.tcl``, OpenROAD's router) builds a
small design around the top's abstract and routes it on M2 to M7 only:

- the engine placed at the die's south edge, in a die 486 x 202 um that
  leaves room for the nets to its west and east pins;
- eight nets to pins on each edge that has pins (north, west and east; the
  top has no south pins);
- 294 nets that cross the engine from south to north, one on track 0 and one
  on track 15 of each of its 147 groups of 48 M7 tracks, the two reserved
  tracks next to the engine's own. Each must lie on its own track inside
  the outline, so a way round the engine fails the check.

The check fails on any DRC marker or short, any open or unrouted net, any
crossing net off its own reserved track or with a shape below M7 inside the
outline, and on a missing file, a crash or a time-out.

Release 1.3's abstract
----------------------

On the abstract of release 1.3's hand-off (``build/handoff/iso_top/iso_top.lef``
of the layout record's build, the same layout as the release's), the check
failed after 2,452 s::

    abstract route: drc: 333 markers in route.drc.rpt, 38 shorts, 2 Lef58CutSpacingTable, 293 Metal Spacing, 38 Short
    abstract route: nets: 330 in the routed DEF, 0 unrouted, 0 open
    abstract route: crossing: 294 nets, 6 off their own track, 0 not across, 180 shapes below M7 inside the outline, 0 M7 shapes off the reserved tracks
    ABSTRACT ROUTE FAIL: 197 problems after 2452 s

The abstract blocks M7 with one rectangle over each group's 32 engine
tracks, about 2 um wide. The router keeps the wide-shape spacing of such a
rectangle from a wire on the next track, so tracks 0 and 15 of each group
are not clean beside it. Where the router squeezed a crossing net past, it
dropped to M2 to M6 near the south edge and shorted into the engine's
obstruction there. A chip router that reads this abstract can therefore use
the reserved tracks away from the groups' edges only.

The same abstract with its M7 obstruction read at the wire's width
(``DESIGNRULEWIDTH 0.032`` on the obstruction's M7 layer) passed in 805 s::

    ABSTRACT ROUTE PASS: 330 nets routed on M2 to M7 with no DRC marker and no open, 294 crossing nets each on its own reserved M7 track, 805 s

That variant is not yet the cure. Under the obstruction the engine has M7
supply straps 0.544 um wide as well as signal wires, and a design rule width
of a wire's for the whole obstruction would let a chip wire sit closer to a
strap than the strap's own rules allow. The abstract should block the straps
at their own widths and the rest at the wire's. This is open for the next
release (``signoff/pending``, row ``abstract-route``).

Self-test
---------

``make abstract-route-selftest`` runs the check on the variant read at wire
width, which must pass, and on two copies of it that must fail: one with all
of M7 blocked, and one with its open strips shifted one track east. The
passing case ran as above. The two failing cases were still routing when
this record was written (about 13 minutes each on two threads), so the check
has been seen to fail on the delivered abstract but not yet on those two.
