Release notes
=============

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
