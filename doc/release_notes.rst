Release notes
=============

Release 1.1
-----------

Release 1.1 of Waitara-ISO is commit ccc01ac (tag ``v1.1``). It is signed
off: one ``make release`` run from a clean checkout of that commit gave
SIGNOFF PASS at both levels under the sign-off's release bars, the checks of
the hand-off views passed, and every own check passed (``runs/release.rst``).

What changed
~~~~~~~~~~~~

The function, the RTL (frozen at commit 7ff2805), the tile's layout, the
constraints, the top's outline, pins and supply grid are those of 1.0. The
top's layout was rebuilt to remove cells that served no function, and the
hand-off views are now read back by checks.

- Hold cells. The memories take their clock about 60 ps ahead of the
  registers around them, so their inputs meet hold by arrival. The scan
  chains are ordered by clock net once the tree is built, so that a link
  seldom joins two leaves of the tree. Hold repair pads only the ends that
  miss the margin, and with delay cells. The top went from 10,781 hold
  cells to 1,958.
- Buffers. Timing-driven placement no longer keeps the buffers that it adds
  on the way (11,800 in 1.0), and the layout tool's cures for noise on nets
  over the tiles are off, since no limit asks for them. Repair keeps 10% of
  each slew limit in hand and repairs the scan enable's tree with its case
  analysis taken off.
- Placement density 0.65 instead of 0.5, and setup repair on the routed
  wires aims at 55 ps.
- Hand-off. ``make handoff`` reads each view back: the netlist, SPEF and
  written constraints of each level against the sign-off's slack, the top's
  Liberty against flat timing at its ports, and the top's abstract in a
  placer and against its GDS. Both levels' SPEF and the top's Liberty now
  rest on OpenROAD's extraction, as the sign-off's does, and the top's
  written constraints carry the SRAM's derate.

``runs/iso_top_budget.rst`` gives the cause and fix of each group of hold
cells, and ``runs/iso_handoff_views.rst`` what each view check compared.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is from the two release runs. The tile's are unchanged, since
its GDS is the same byte for byte.

==================================  ==============  ==============
Top                                 1.0             1.1
==================================  ==============  ==============
Setup slack, func, SS               \+44.5 ps       \+78.1 ps
Setup slack, shift, SS              \+302.2 ps      \+363.0 ps
Hold slack, worst corner            \+12.6 ps (FF)  \+10.5 ps (FF)
Flat timing, setup and hold         \+34.9, +10.5   \+40.7, +10.5
Hold cells                          10,781          1,958
Placed cells                        59,597          38,637
Cell area                           8,346 um2       6,464 um2
Power on the workload (estimate)    145.3 mW        141.2 mW
The top's own power (estimate)      27.8 mW         23.7 mW
Clock latency                       437 ps          431 ps
Clock skew                          46.0 ps         22.6 ps
Port skew                           16.3 ps         11.9 ps
Static IR drop, four rows           1.43%           1.18%
Static IR drop, three rows          1.86%           1.55%
SLVT share                          6.1%            3.8%
==================================  ==============  ==============

The top's hold slack at FF is 0.5 ps above the 10 ps that release 1.1 had to
keep. The flat timing's worst hold path lies inside a tile in both releases.

What stays open
~~~~~~~~~~~~~~~

The known limitations of 1.0 below hold for 1.1 as well, but for the views,
which are now read back. In addition:

- Sign-off has no crosstalk analysis, and the top's nets over the tiles are
  no longer buffered against noise, so they are unchecked for it.
- The particle ingest and candidate port registers keep 1,331 hold cells.
  Their budgets count from the registers' mean clock arrival, and at SS the
  derates of the two clock paths open about 45 ps that their arrival cannot
  absorb without delaying the rest of the tree.
- No router has read the top's abstract, the Liberty check leaves out the
  scan, reset and clock ports, and the tile's Liberty views still rest on
  the layout tool's extraction.

Rebuilding 1.1
~~~~~~~~~~~~~~

Check out ``v1.1`` and make ``build`` a link to an empty folder, then run
``make -j2 release`` and ``make handoff`` as for 1.0 below. The release run
took 51 minutes. A checkout of ``v1.0`` still builds and signs off
release 1.0.

Release 1.0
-----------

Release 1.0 of Waitara-ISO is commit 4ffec86 (tag ``v1.0``). It is signed
off: one ``make release`` run from a clean checkout of that commit gave
SIGNOFF PASS at both levels under the sign-off's release bars, and every own
check passed (``runs/release.rst``).

Contents
~~~~~~~~

The release holds one isolation engine, hardened as two levels in ASAP7:

- the comparator tile ``iso_tile``, 97.74 x 48.87 um, routed on M1 to M5;
- the top ``iso_top``, 451.494 x 184.680 um, routed on M1 to M7, with eight
  tiles, eight ``fakeram7_64x256`` particle buffer macros and the engine's own
  logic, and with tracks 0 to 15 of every 48 on M7 left to the chip.

``make handoff`` writes for each level the GDS (the top's with the tiles'), a
LEF abstract, Liberty at SS, TT and FF, the final netlist, SPEF, and the
constraints of the functional and scan shift modes. The integration notes
(``integration.rst``) say how to connect the block, what the chip must feed
and which views a check has read.

The RTL is frozen at commit 7ff2805. Compared with the earlier signed-off
layouts, 1.0 has a new supply grid in the top: wider M7 straps in more of the
free groups, and M6 straps placed so that the chip's feed rows land on
via stacks (``runs/iso_top_ir.rst``). The tile's layout is unchanged.

Measured figures
~~~~~~~~~~~~~~~~

Every figure is from the release run unless the source column says
otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Tile
     - Top
     - Source
   * - Region interval
     - 8 cycles
     -
     - 8 cycles
     - bench ``test=workload``
   * - Latency, first buffer read to last result
     - at most 40 cycles, the same for every region
     -
     - 33 cycles for every region
     - ``make region-latency``
   * - Setup slack at SS, 891 ps
     - no violation
     - +44.7 ps
     - +44.5 ps
     - sign-off
   * - Hold slack at SS and FF, both modes
     - no violation
     - +7.0 ps
     - +12.6 ps
     - sign-off
   * - Flat timing across both levels
     - no violation
     -
     - setup +34.9 ps, hold +10.5 ps
     - ``make flat-timing``
   * - Static IR drop
     - 3% per rail, shared 1% and 2%
     - 0.21% of 1%
     - 1.43% of 2% (estimate)
     - sign-off
   * - SLVT share of cells
     - at most 28%
     - 0%
     - 6.1%
     - ``make measure``
   * - Die area
     - tile 4,690 to 4,850 um2, top at most 83,400 um2
     - 4,776.6 um2
     - 83,381.9 um2
     - sign-off goals
   * - Reserved M7 tracks
     - no signal shape
     -
     - none of 16,025 M7 shapes
     - ``make iso_top-m7-check``
   * - Power on the workload
     -
     - 8.0 mW
     - 145.3 mW (estimate)
     - sign-off
   * - Placed cells
     - tile about 25,000, top about 20,000 of its own
     - 17,858
     - 59,597
     - ``make measure``

Known limitations
~~~~~~~~~~~~~~~~~

- The particle buffer macro has a typical view only. Timing through the
  SRAMs, the top's power and its IR drop are estimates.
- The top's IR drop assumes that the chip feeds every M7 strap at the four
  rows that the integration notes give.
- Sign-off's DRC ran on the windows that it draws, not on the whole layout,
  and rules that the kit's stock blocks break too are not judged.
- LVS traced the GDS to the cells' pins. The kit has no LVS deck, so no
  device was extracted.
- The top's Liberty views, both SPEF files, the written constraints and the
  handed-off netlist files have not been read by any check, and no placer or
  router has read the top's abstract.
- Four tile mutants in load enables survive the top's bench, and two top
  mutants survive too. The tile's own bench catches the tile's four.
- Static timing does not cover the release order of the reset synchronizer
  copies. A unit bench releases them on different edges instead.

Rebuilding
~~~~~~~~~~

Clone the repository, check out ``v1.0`` and make ``build`` a link to an empty
folder on a scratch disk. Then run::

    make -j2 release
    make handoff

``make release`` builds both levels from the RTL to GDS, runs the sign-off at
each level under the release bars, and runs the own checks. It took
55 minutes in the release run. ``make handoff`` then collects the views
in ``build/handoff/``. The tools are listed in the README and in
``tools/README.rst``.

Commits after 1.0 change only records and documents unless they carry a new
version, so ``make signoff`` on a later commit rebuilds the same layouts.
