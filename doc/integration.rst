Integration notes
=================

Waitara-ISO is delivered to the correlator chip as one hardened block,
``iso_top``, which contains eight copies of the hardened comparator tile
``iso_tile`` and eight ``fakeram7_64x256`` macros. Releases 1.0, 1.1 and
1.2 are described in the release notes (``release_notes.rst``). Release 1.2
adds a least pT per particle class, made as an ECO on the routed top of 1.1
(``iso_top_pt_min`` in the sign-off), so the top's views of 1.2 come from the
ECO's layout. The tile is that of 1.1. ``make handoff`` writes the views of
both levels to ``build/handoff/``. The figures below come from the release
run of release 1.1, commit ccc01ac (``runs/release.rst``), unless a section
says otherwise.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - ``iso_top``
     - ``iso_tile``
   * - Layout
     - ``iso_top.gds``, with the tiles' layouts included
     - ``iso_tile.gds``
   * - Abstract
     - ``iso_top.lef``
     - ``iso_tile.lef``
   * - Timing
     - ``iso_top_ss.lib``, ``iso_top_tt.lib``, ``iso_top_ff.lib``, or the
       netlist with ``iso_top.spef``
     - ``iso_tile_ss.lib``, ``iso_tile_tt.lib``, ``iso_tile_ff.lib``, or the
       netlist with ``iso_tile.spef``
   * - Netlist
     - ``iso_top.v`` (tiles and macros as instances, no filler cells)
     - ``iso_tile.v``
   * - Constraints
     - ``iso_top_func.sdc``, ``iso_top_shift.sdc``
     - ``iso_tile_func.sdc``, ``iso_tile_shift.sdc``

Each Liberty view is written at its own corner (SS at 0.63 V and 100 C, TT,
FF) in a session of its own, from the functional constraints without port
drivers, so that your own drivers take their place. The timer leaves out of
the model the exceptions that name ``-through`` or ``-to`` points (the scan
outputs' bound and the bounds between ``clk`` and ``reg_clk``), so the top's
model can be tighter than the block itself. The SPEF is OpenROAD's
extraction of the routed layout with the platform's rules and via
resistances, as the sign-off extracts it, at one corner, and the top's
Liberty views are timed on the same extraction. The written constraints are
the timer's own expansion of the project's constraints, with the clocks
propagated.

Every view has been read by a check. The table says by which. For the
GDS, LEF and Liberty files, the layout flow and sign-off read the files in
the build folders, of which ``make handoff`` puts copies in
``build/handoff/``. The checks of the views read those copies, and
``make handoff`` and ``make signoff`` run them (``runs/iso_handoff_views.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - Read by
   * - ``iso_tile.gds``
     - The tile's sign-off (drc, lvs), and the top's sign-off, which merges it
       into the top's layout
   * - ``iso_tile.lef``
     - The top's layout flow and the top's sign-off, and the placer in
       ``make view-abstract``
   * - ``iso_tile_ss.lib``, ``iso_tile_ff.lib``
     - The top's layout flow, the top's sign-off and ``make measure``
   * - ``iso_tile_*.lib``
     - The top's sign-off, and ``make view-timing-iso_top``, which times the
       top with the tiles by these views
   * - ``iso_top.gds``
     - The top's sign-off (drc, lvs), and ``make view-abstract``, which
       compares its outline, pin labels and M7 shapes with the abstract
   * - ``iso_top.lef``
     - ``scripts/abstract_m7.py``, which writes its M7 obstruction and checks
       its pins, and ``make view-abstract``, which places the engine by it in OpenROAD's
       placer and checks it against the GDS and the reserved tracks
   * - ``iso_top_*.lib``
     - ``make view-liberty``, which compares each corner with flat timing
       at the ports
   * - ``iso_top.v``, ``iso_tile.v``, both SPEF files, the written SDC files
     - ``make view-timing-iso_tile`` and ``make view-timing-iso_top``, which
       time each level from these files in OpenSTA and compare the worst
       slack with the sign-off's in every mode at every corner

The Liberty views hold the engine's 5% derates in their setup and hold
constraints but not in their clock-to-output arcs. Apply your own
cell-delay derate to the views as to any cell, and no derate on checks.
The written constraints name the SS library for the port drivers, so read
them in a session that defines the corners their header lists, with the
SS cells loaded.

Outline and pins
----------------

The top is 451.494 x 184.680 um. The ``part_*`` pins are on the north edge,
the ``cand_*`` pins on the west edge, and the ``res_*``, ``reg_*``, clock,
reset and scan pins on the east edge. Signal pins lie on M4 and M5.

The engine routes on M1 to M7. M8 and above are free over the whole
outline.

Reserved M7 tracks
------------------

Counting M7 tracks (pitch 64 nm) from the die's west edge, tracks 0 to 15
of every group of 48 are left free for your routes between neighbouring
engines, which is 1.024 um of every 3.072 um. No shape of the engine, signal
or supply, lies on them. ``make iso_top-m7-check`` shows it on the routed
top for the signal wires, the supply straps and the pins on M7.

The top's abstract blocks M1 to M6 whole. On M7 it blocks only the engine's
own tracks, 16 to 47 of every group of 48, so that the reserved tracks stay
open to your router.

Power
-----

The supplies are ``VDD`` and ``VSS``. The engine's grid ends in M7 straps,
which are its supply pins. There are 49 straps of each supply, 0.544 um wide,
one pair in every third group of 48 tracks (a pitch of 9.216 um): ``VSS`` on
track 22 and ``VDD`` on track 38 of the group.

Feed the straps from your M8 straps at four rows across the die height,
centred at 23.085, 69.255, 115.425 and 161.595 um from the south edge
(46.17 um apart, the outer rows 23.085 um from the north and south edges),
and connect every M7 strap at every row. The engine's M6 straps are placed
so that both supplies have M6 to M7 vias within 0.25 um of each of those
rows, so the current from your straps enters the engine's grid without
running along the M7 straps first.

The specification's static IR drop limit of 3% per rail covers the engine
from its M7 straps down: 2% in the top down to the tile pins and 1% inside
each tile. The drop in your own grid above the M7 straps comes on top of it.

.. list-table::
   :header-rows: 1

   * - Feed
     - ``VDD``
     - ``VSS``
     - Source
   * - Four rows, as above
     - 1.18%
     - 1.15%
     - Release run
   * - Three rows, centred at 30.78, 92.34 and 153.90 um
     - 1.55%
     - 1.50%
     - The same layout, ``--only power,ir`` (``runs/release.rst``)

Both figures are estimates, since the SRAM has a typical view only
(see Estimates below). Three rows meet the top's 2% with 0.45% in hand,
but four leave more, so plan for four. No other feed has been analysed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock port
     - Period
     - Insertion delay at the registers (earliest to latest)
   * - ``clk``
     - 891 ps in ``func``, 5 ns in ``shift``
     - 396 to 437 ps at SS, 230 to 259 ps at FF
   * - ``reg_clk``
     - 10 ns in ``func``, 5 ns in ``shift``, asynchronous to ``clk``
     - 116 to 122 ps at SS, 63 to 68 ps at FF

The insertion delays come from ``make measure`` on the final top, with
extracted wires and no derates. Balance your own tree to ``clk`` against
them. The port budgets count from the clock arrival at the port registers,
so your launch and capture registers can be timed against these figures.

The resets ``rst_n`` and ``reg_rst_n`` are low active. Each asserts
asynchronously and is released through a synchronizer in its own domain,
so both clocks must run while a reset is asserted. A compute reset
(``rst_n``) drops ``part_ready`` and ``cand_ready`` at once, clears the
datapath, the queues, the result output and the status registers, and
leaves the thresholds and the register port alone. A register reset
(``reg_rst_n``) drops ``reg_ack`` at once, returns the thresholds to their
reset values and aborts the access in flight. After either reset, the
sources restart on a region boundary, and the register access is made again.
The interface specification gives the full rules (sections "Resets" and
"Register port").

Register port
-------------

The register port is a request/acknowledge port on ``reg_clk``. Raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and hold them
steady until ``reg_ack`` rises. ``reg_ack`` is high for one ``reg_clk`` cycle,
with ``reg_rdata`` valid in that cycle. An access takes 3 to 6 ``reg_clk``
cycles. The register map is in the interface specification.

Release 1.2 adds eight registers and changes ``ID``:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset value
     - Use
   * - 0x000
     - ``ID``
     - 0x4953_4F02
     - 0x4953_4F01 in releases 1.0 and 1.1. Read it first if your software
       must run on both.
   * - 0x018 + c
     - ``PT_MIN_c``
     - 0
     - Least pT of particle class ``c`` in bits [13:0], in the particle word's
       units of 0.25 GeV. A particle below it adds nothing to any cone.

With every ``PT_MIN_c`` at 0, which the register reset restores, every output
is that of release 1.1. A write of ``PT_MIN_c`` applies to regions by the same
windows as a threshold write.

Port budgets
------------

In the functional mode the engine meets these budgets. Every input is taken
to be driven by a ``BUFx2_ASAP7_75t_R`` and every output to load 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``part_valid``, ``part_data``
     - input delay up to 360 ps
   * - ``cand_valid``, ``cand_data``
     - input delay up to 445 ps
   * - ``part_ready``, ``cand_ready``, ``res_*``
     - output delay up to 445 ps
   * - ``reg_*``
     - input and output delay up to 5 ns, against ``reg_clk``

In the shift mode every port is constrained at half the 5 ns shift period.

Scan
----

Scan has nine chains, with ports ``scan_in[8:0]``, ``scan_out[8:0]`` and the
common enable ``scan_en``, all on the east edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Contents
   * - 0 to 7
     - ``clk``
     - 4,417 or 4,418
     - One tile's four chains of 788 or 789 flops each, and part of the
       top's own ``clk`` flops
   * - 8
     - ``reg_clk``
     - 77
     - The ``reg_clk`` side of the register bridge

The reset synchronizers and the clock-crossing synchronizers are not
scanned. ASAP7's scan flop has only an inverted output, so a chain inverts
the data once for every inverting stage it passes. ``make scan-flush`` traces
each chain in the final netlist and shifts a pattern through it with the
right polarity. Hold ``scan_en`` at 0 in normal operation. It also holds the
clock gates' test enables.

Crosstalk
---------

The sign-off times the block without crosstalk, and the top's wires have no
crosstalk repair. ``make crosstalk`` bounds what coupling can do: each level
is extracted with its coupling capacitance, and late paths read the coupling
doubled while early paths read it removed, in one session per mode and
corner (``runs/crosstalk.rst``). Under that bound the top of release 1.2
loses up to 397 ps of setup at SS (-337.9 ps against +59.1 ps) and 107 ps of
hold at FF (-95.6 ps against +11.0 ps). The failing nets are long repeater
chains beside each other, the new logic's nets and the clock trunks on M6,
and 699 of the 2,546 failing hold endpoints at FF are the port budgets'.
The tile fails hold at FF by 6.5 ps on 19 input ports. The bound ignores
timing windows, so it overstates the effect, and glitch noise is not
analysed. Where your flow analyses crosstalk, time the block flat with the
netlists and SPEF of ``make handoff``, whose SPEF keeps the coupling
capacitors, and leave margin on paths into and out of the top.

Estimates
---------

The particle buffer's ``fakeram7_64x256`` has a typical view only. These
figures rest on it and are estimates:

- timing through the SRAMs, at every corner, with a 10% derate on the SRAM's
  delays and 50 ps of hold at its inputs;
- the top's power on the workload, 141.2 mW in the release run, with 3.5 mW
  added to each SRAM's own power;
- the top's static IR drop, at that power;
- the top's Liberty views wherever a path passes an SRAM.

The tile contains no SRAM, so none of its figures rests on the SRAM's view.
