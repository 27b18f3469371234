Least pT ECO on the routed 1.1 top
==================================

Run: ``make iso_top_pt_min-eco THREADS=8`` and ``make endpoint-compare`` on
the working tree of commit cfd1f59, then ``signoff run
signoff/iso_top_pt_min.toml -j 8 --record``. The start is the routed top of
release 1.1, rebuilt from the frozen sources (its GDS is release 1.1's,
``ed60e6d7892befdd``). Figures marked "layout tool" are the ECO stage's own
reading. The others are the sign-off's or the endpoint comparison's, on
OpenROAD's extraction.

.. image:: iso_top_pt_min_eco.png
   :alt: Placement of the ECO's top, north up, with the new cells in red

How the change was brought in
-----------------------------

The patched RTL was synthesized with the top's settings (32,591 cells against
release 1.1's 30,497). That netlist is the reference of the sign-off's
equivalence check. The layout tool's netlist update, given this netlist as it
stands, turned 10,212 scan flops back into plain flops and removed 1,024
cells, among them the scan enable's buffers and the hold cells on the chains,
since synthesis has no scan. So the ECO copies the changed cones instead and
lets the update take the result:

- ``scripts/eco_splice.py`` reads the routed netlist, the 1.1 synthesis and
  the new synthesis. A sink of the start changes where its cone in the new
  synthesis reaches a new register or gate. 30 sinks change (16 present bits
  of the read register and 14 bits of the register port's read data), and 480
  registers and clock gates are new. The script copies the 2,513 gates of
  their cones, matches registers, memories and ports by name, and sweeps the
  179 start gates that drive nothing then. Comparing the structure of the two
  syntheses alone would have called 3,754 more sinks changed, since two
  syntheses differ far from any change.
- The layout tool's netlist update takes that netlist into the routed
  database (``tools/function_eco_hooks.tcl``). It added 2,590 cells and
  removed 66, and moved or resized none. Given the routed netlist itself it
  changed nothing.

The ECO script (``flow/eco/pt_min.tcl``) then works on the new cells alone:

1. New cells are legalized with every start cell locked.
2. Each clock gate's 14 registers are gathered at the one nearest their
   middle, and the gate, sized up to ICGx4, is placed in their middle. The
   update had placed the snapshot registers of one class up to 54 um apart,
   with a clock slew of 102 ps at TT against the limit of 60 ps.
3. Each gate is hung on the nearest leaf of the clock tree, one gate to a
   leaf.
4. The 448 new scan flops are stitched in groups in front of their nearest
   start scan flop on the compute clock.
5. Every start net that new cells load gets a buffer beside its driver (585
   nets), so that the start's own paths see one more pin rather than the new
   wires.
6. The changed nets are routed again. The new logic is repaired on global
   routes with every start cell kept as it is, then on the routed wires at
   the ends that miss, as at the start's own routing (setup aim 55 ps, hold
   12 ps).

The RTL gives every new register a clock gate, one a class, so that the ECO
hangs 32 gate inputs on the tree and no register. With the register file's
112 new registers on the leaves, the leaves' own registers took their clock
later, and the register file's threshold registers lost up to 40 ps of hold.

Cells and nets
--------------

===================================  ==============
Figure                               ECO
===================================  ==============
Start's placed cells (1.1)           38,637
cells_added (sign-off)               4,151
cells_removed                        66
cells_resized                        35
cells_moved                          16
nets_rerouted                        5,693
Start cells kept, master and place   99.70%
New registers and clock gates        448 and 32
Buffers beside start drivers         585
Hold cells added                     50
===================================  ==============

The cells added are those of the netlist update, the 585 buffers beside
start drivers, and the buffers and hold cells of the repair. The 66 removed
and 16 moved start cells are listed under ``except`` in the ECO's sign-off
configuration, with the reason.

Timing
------

The comparison with the start (``make endpoint-compare``) times both designs
in each mode at SS and FF. New paths are those through a new or changed cell
or pin.

================================  ==========  ===============  =========
New paths                         Bar         Worst            Endpoints
================================  ==========  ===============  =========
Setup, func, SS                   +44.5 ps    +59.1 ps         1,689
Hold, func, SS                    +10 ps      +41.3 ps         1,689
Hold, func, FF                    +10 ps      +12.1 ps         1,689
Setup, shift, SS                  +44.5 ps    +424.4 ps        752
Hold, shift, FF                   +10 ps      +23.1 ps         752
================================  ==========  ===============  =========

::

   func  ss     setup       1689   44.5      0      59.1  u_part_buffer.beat_data[531]$_DFF_P_/D
   func  ff     hold        1689     10      0      12.1  u_threshold_sender.pt_min_snapshot[43]$_DFF_P_/SI

Paths through no new or changed cell miss the bar of 5 ps. In func at SS,
2,839 of 23,522 compared endpoints lost more than 5 ps of setup, the worst 69
ps (``u_part_buffer.beat_data[190]``, 601.5 ps to 532.2 ps), and 1,023 lost
more than 5 ps of hold at SS, the worst 84 ps (a threshold register, 201.1 ps
to 117.4 ps). At FF 375 lost more than 5 ps of hold, the worst 41 ps
(``g_column[2].u_feeder.thr_data[3]``, scan input, 66.1 ps to 24.7 ps). Every
one of them still meets the sign-off and the new paths' bars.

The shifts come from loads, not from cells. A start gate whose net gains new
loads is slower, a start net that loses a swept gate is faster, and a clock
leaf that takes a gate's input takes its clock later. The comparison counts a
path through such a gate as untouched, as the target reads. Three attempts
each cut the count, and none met it:

===========================================================  ====================
Attempt                                                      Setup, SS, > 5 ps
===========================================================  ====================
Register file's new registers on the clock leaves            3,482
Every new register behind a gate, one gate to a leaf         3,133
and a buffer beside every start driver with new loads        2,839
===========================================================  ====================

The worst remaining path runs from the bank select register through a bank
mux gate whose buffer for the new test was pushed 10 um away by legalization
in the full rows of the north strip, so the gate's load went from 1.3 fF to
9.2 fF. This stays open as ``endpoint_compare`` in ``signoff/pending``.

Run time
--------

In the release run of 1.2, on 8 threads and beside the tile's sign-off and a
CI run, the start's own layout took 236 s from the floorplan to the final
database (18:11:42 to 18:15:38 in the run's log). After the start, the ECO
took 202 s: 39 s of splice and 163 s of the ECO stage, with the synthesis of
the patched RTL (under 15 s) run beside the start's floorplan. Alone on the
machine the ECO stage took about 60 s. The layout tool builds the whole top
so quickly that the ECO saves little time. What it keeps is the start's
placement, clock tree and wiring. The sign-off of either top takes over 20
minutes.
