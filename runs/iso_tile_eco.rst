Timing ECO on the routed levels
===============================

Run: ``make iso_tile-eco THREADS=4`` and ``make iso_top-eco THREADS=4`` on
commit 46c1856, on the final databases of the signed-off layouts, timed on
the parasitics of their passing sign-off runs. Then ``signoff run`` of a copy
of the tile's configuration that reads ``eco.def``, with ``--only
slack,electrical``.

The ECO stage is the place for the last timing repairs on a routed
database. Both levels pass sign-off without it, so the signed-off layouts do
not use it. These runs show what it does on each level with the flow's
margins (setup 10 ps at both levels, hold 8 ps in the tile and 10 ps in
the top).

Tile
----

The tile's hold slack at FF is 7.6 ps in the stage's timing of the
sign-off's parasitics (the sign-off's own figure is 7.0 ps), under the
tile's hold margin of 8 ps, so the stage repaired hold. It added 211 hold buffers (``BUFx2``) and sized 38 earlier hold
buffers from ``BUFx2`` to ``BUFx4``. Every other cell was locked. The wires of
the 498 nets on those cells were removed and routed again, with no router
violation after the first repair iteration, and the fill was placed again.

::

   eco: before  setup SS 44.7 ps, hold SS 30.8 ps, hold FF 7.6 ps
   eco: 249 cells added or resized
   eco: 498 nets routed again
   eco: after  setup SS 40.7 ps, hold SS 38.0 ps, hold FF 9.4 ps

The "after" line is timed on the flow's own extraction. The sign-off's
timing of the result:

::

   PASS  electrical   13 of 13 items passed, 280 s
   PASS  slack        30 of 30 items passed, 281 s
   figures: period_ns=0.891 setup_slack_ns=0.044713 hold_slack_ns=0.009621

==============================  =============  ===========
Sign-off figure                 final.def      eco.def
==============================  =============  ===========
Setup slack, SS                 +44.7 ps       +44.7 ps
Hold slack, worst corner        +7.0 ps        +9.6 ps
Cells added or resized          --             249
==============================  =============  ===========

Top
---

The top meets both margins on its sign-off's parasitics, so the stage saved
its database unchanged.

::

   eco: before  setup SS 65.7 ps, hold SS 34.7 ps, hold FF 11.7 ps
   eco: every path meets its margin, so the database is saved unchanged

Not run
-------

The ECO'd tile was not taken to GDS, views or a whole sign-off run, and the
top was not rebuilt on it. The stage repairs the functional mode only; the
sign-off times the shift mode afterwards. ``runs/iso_tile_eco.png`` shows
the routed tile after the ECO.
